# ----------------------------------------------------------------------------
# lle_views_shift.sdc    Scan shift mode for the hand-off views
# ----------------------------------------------------------------------------
set lle_mode shift
source [file join [file dirname [info script]] lle_views_common.sdc]
