# ----------------------------------------------------------------------------
# lle_shift.sdc    Scan shift mode constraints
# ----------------------------------------------------------------------------
set lle_mode shift
source [file join [file dirname [info script]] lle_common.sdc]
