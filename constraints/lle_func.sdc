# ----------------------------------------------------------------------------
# lle_func.sdc    Functional mode constraints
# ----------------------------------------------------------------------------
set lle_mode func
source [file join [file dirname [info script]] lle_common.sdc]
