# ----------------------------------------------------------------------------
# rows.tcl    Placement rows cut around the macro halos
# ----------------------------------------------------------------------------
# The halo keeps logic off the SRAMs' pin edges and closes the channels
# between macros to cells, so they carry wires only.
source $::env(LLE_FLOORPLAN_DIR)/macros.tcl
cut_rows -halo_width_x $lle_macro_halo -halo_width_y $lle_macro_halo
