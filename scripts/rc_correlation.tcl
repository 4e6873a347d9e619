# ----------------------------------------------------------------------------
# rc_correlation.tcl    Setup endpoint slacks of a routed DEF on a SPEF
# ----------------------------------------------------------------------------
# One corner, one mode, loaded in the order sign-off uses: parasitics
# before the constraints, whose port budgets follow the clock arrivals.
set out   $::env(LLE_RC_ENDPOINTS)
set count $::env(LLE_RC_COUNT)

# ============================================================================
# Design
# ============================================================================
define_corners slow
foreach lib $::env(LLE_RC_LIBS) {
    read_liberty -corner slow $lib
}
foreach lef $::env(LLE_RC_LEFS) {
    read_lef $lef
}
read_def $::env(LLE_RC_DEF)
read_spef $::env(LLE_RC_SPEF)

set ::clock_tree_built 1
read_sdc $::env(LLE_RC_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ============================================================================
# Endpoints
# ============================================================================
set file [open $out w]
puts $file [format "wns %.4f" [worst_slack -max]]
puts $file [format "tns %.4f" [total_negative_slack -max]]
close $file
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -format end -digits 4 >> $out
