# ----------------------------------------------------------------------------
# eco.tcl    Timing ECO on the routed lle database
# ----------------------------------------------------------------------------
# Settings come from the environment that tools.mk sets up.
set out $::env(LLE_ECO_DIR)
source $::env(LLE_TECH_DIR)/tech.tcl

# ============================================================================
# Design
# ============================================================================
define_corners slow fast
foreach lib $::env(TECH_SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(TECH_FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(LLE_ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(LLE_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(LLE_TECH_DIR)/rc.tcl
set_dont_use $::env(TECH_DONT_USE)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# ============================================================================
# Repair
# ============================================================================
# Fillers leave first so that new and resized cells find room; each round
# is routed and extracted again, and a round that loses is taken back.
remove_fillers
extract_parasitics -for_timing -ext_model_file $rules
report_tns -digits 3 > $out/before.rpt
report_wns -digits 3 >> $out/before.rpt
report_worst_slack -min -digits 3 >> $out/before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/before.rpt

repair_routed_timing -rounds 3 -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -output_drc $out/router_drc_rounds.rpt -verbose 0]

# ============================================================================
# Fill and checks
# ============================================================================
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
drt::check_drc -output_file $out/router_drc.rpt

extract_parasitics -for_timing -ext_model_file $rules
report_tns -digits 3 > $out/after.rpt
report_wns -digits 3 >> $out/after.rpt
report_worst_slack -min -digits 3 >> $out/after.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/after.rpt

write_db $::env(LLE_ECO_OUT)
