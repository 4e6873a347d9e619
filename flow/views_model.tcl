# ----------------------------------------------------------------------------
# views_model.tcl    Liberty timing model of one mode at one corner
# ----------------------------------------------------------------------------
# Each corner gets a session of its own with only its libraries and its
# parasitics loaded, so that no arc can take another corner's delay. A fast
# model with the slow corner's clock-to-output hides hold misses at the top.
set mode   $::env(LLE_VIEWS_MODE)
set corner $::env(LLE_VIEWS_CORNER)

foreach lib $::env(LLE_VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(LLE_VIEWS_ODB)
read_spef $::env(LLE_VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LLE_VIEWS_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(LLE_LEVEL)_${mode}_${corner} -cell_name $::env(LLE_VIEW_CELL) $::env(LLE_VIEWS_LIB)
