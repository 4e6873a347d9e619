# ----------------------------------------------------------------------------
# lle_views_func.sdc    Functional mode for the hand-off views
# ----------------------------------------------------------------------------
set lle_mode func
source [file join [file dirname [info script]] lle_views_common.sdc]
