# ----------------------------------------------------------------------------
# lle_views_common.sdc    Mode constraints without port drivers, for views
# ----------------------------------------------------------------------------
# The chip top drives the ports with its own cells, so the views carry no
# port driver and every port switches with an ideal edge. A driving cell on
# the clock port, counted into every arc of a timing model, would hide hold
# at the top. The mode file sets lle_mode before sourcing this file.
rename set_driving_cell lle_views_driving_cell
proc set_driving_cell {args} {}
try {
    source [file join [file dirname [info script]] lle_common.sdc]
} finally {
    rename set_driving_cell {}
    rename lle_views_driving_cell set_driving_cell
}
