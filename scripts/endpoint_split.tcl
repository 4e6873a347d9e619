# ----------------------------------------------------------------------------
# endpoint_split.tcl    Setup endpoints split into clock and data
# ----------------------------------------------------------------------------
# A placed stage is timed as its stage report times it, from its database.
# A final layout is timed as the correlation times it, from its DEF in
# OpenROAD: extracted parasitics, func mode, propagated clocks, OCV,
# recovery and clock-gating checks.
set stage $::env(LLE_SPLIT_STAGE)
set count $::env(LLE_SPLIT_COUNT)
source $::env(LLE_TECH_DIR)/tech.tcl

# ============================================================================
# Design
# ============================================================================
define_corners slow
foreach lib $::env(TECH_SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
if {[info exists ::env(LLE_SPLIT_DEF)]} {
    foreach lef $::env(LLE_SPLIT_LEFS) {
        read_lef $lef
    }
    read_def $::env(LLE_SPLIT_DEF)
} else {
    read_db $::env(LLE_SPLIT_ODB)
}

if {$stage eq "final"} {
    read_spef $::env(LLE_SPLIT_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(LLE_SPLIT_SDC)
    set_propagated_clock [all_clocks]
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
} else {
    if {$stage ne "place"} {
        set ::clock_tree_built 1
    }
    read_sdc $::env(LLE_SPLIT_SDC)
    source $::env(LLE_TECH_DIR)/rc.tcl
    if {[info exists ::env(LLE_SPLIT_MODEL)] && $::env(LLE_SPLIT_MODEL) ne ""} {
        source $::env(LLE_SPLIT_MODEL)
    }
    if {$stage eq "grt"} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

# ============================================================================
# Endpoints
# ============================================================================
# The clock network delays of launch and capture stand in each path. With
# a list of endpoint pins, each of them gets its worst path.
set file [open $::env(LLE_SPLIT_OUT) w]
puts $file [format "stage %s" $stage]
puts $file [format "wns %.4f" [worst_slack -max]]
close $file
if {[info exists ::env(LLE_SPLIT_ENDPOINTS)]} {
    set file [open $::env(LLE_SPLIT_ENDPOINTS)]
    set names [split [string trim [read $file]] \n]
    close $file
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        set out [open $::env(LLE_SPLIT_OUT) a]
        puts $out "Requested: $name"
        close $out
        if {$pin eq ""} {
            continue
        }
        report_checks -path_delay max -to $pin -format full_clock -digits 4 >> $::env(LLE_SPLIT_OUT)
    }
} else {
    report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
        -format full_clock -digits 4 >> $::env(LLE_SPLIT_OUT)
}
