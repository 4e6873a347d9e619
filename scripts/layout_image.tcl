# ----------------------------------------------------------------------------
# layout_image.tcl    Picture of a layout from its DEF
# ----------------------------------------------------------------------------
# Run in openroad with QT_QPA_PLATFORM=offscreen; the LEFs come in the
# environment as LLE_IMAGE_LEFS, technology first.
foreach lef $::env(LLE_IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(LLE_IMAGE_DEF)

# Cells, macros and signal wires at about 1000 pixels across. The picture
# is drawn only once the viewer stands, so the drawing is handed to it.
proc draw {} {
    set block [ord::get_db_block]
    set width [ord::dbu_to_microns [[$block getDieArea] dx]]
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution [expr {$width / 1000.0}] $::env(LLE_IMAGE_PNG)
}
gui::show "draw" false
