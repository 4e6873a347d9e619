# ----------------------------------------------------------------------------
# check_views_timing.tcl    Flat port timing to compare with a timing model
# ----------------------------------------------------------------------------
set output $::env(LLE_CHECK_OUT)

# ============================================================================
# Design
# ============================================================================
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(TECH_MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(LLE_CHECK_LIBS) {
    read_liberty $lib
}
read_def $::env(LLE_CHECK_DEF)
read_spef $::env(LLE_CHECK_SPEF)

# ============================================================================
# Constraints
# ============================================================================
# A timing model's arcs carry no clock uncertainty, port delay or path
# exception, so these stay out; clocks, case analysis, loads and derates are
# kept. A command of neither list stops the check.
set kept    {current_design create_clock create_generated_clock set_propagated_clock set_case_analysis
             set_load set_timing_derate set_disable_timing set_clock_sense set_logic_zero set_logic_one
             set_max_transition set_max_capacitance set_max_fanout}
set dropped {set_input_delay set_output_delay set_clock_uncertainty set_max_delay set_min_delay
             set_false_path set_multicycle_path set_clock_groups set_driving_cell set_input_transition}
set file [open $::env(LLE_CHECK_SDC)]
set text [string map [list "\\\n" " "] [read $file]]
close $file
foreach line [split $text \n] {
    set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
    if {$command eq "" || [string index $command 0] eq "#" || $command in $dropped} {
        continue
    }
    if {$command ni $kept} {
        error "unexpected command in $::env(LLE_CHECK_SDC): $command"
    }
    eval $line
}
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Clock ports and ports held constant by the mode have no port paths
set clock_ports [get_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]]
set data_inputs {}
foreach port [all_inputs] {
    if {$port ni $clock_ports && [sta::pin_case_logic_value [sta::get_port_pin $port]] eq "X"} {
        lappend data_inputs $port
    }
}

# ============================================================================
# Port paths
# ============================================================================
# Ports switch at the clock edge with no delay, and outputs are timed up to
# the port, as a model states its arcs; a line is setup, hold,
# clock_to_output (late) or clock_to_output_min (early) in ns. One clock at a
# time launches and captures, with paths to and from the other clock cut, so
# that a port's slack belongs to that clock alone. With port delays of zero,
# an input's setup is the period less its late slack and its hold the
# negated early slack; an output's late delay is the period less its late
# slack and its early delay its early slack.
proc write_ports {late early ports clock period} {
    foreach port $ports {
        foreach edge {rise fall} {
            set slack [get_property $port slack_max_$edge]
            if {$slack ne "" && $slack ne "INF" && abs($slack) < 1e6} {
                puts $::out [format "%s %s %s %s %.6f" $late [get_full_name $port] $clock $edge [expr {$period - $slack}]]
            }
            set slack [get_property $port slack_min_$edge]
            if {$slack ne "" && $slack ne "INF" && abs($slack) < 1e6} {
                set value [expr {$early eq "hold" ? -$slack : $slack}]
                puts $::out [format "%s %s %s %s %.6f" $early [get_full_name $port] $clock $edge $value]
            }
        }
    }
}

set out [open $output w]
foreach clock [all_clocks] {
    set name   [get_name $clock]
    set period [get_property $clock period]
    set others [lsearch -all -inline -not [all_clocks] $clock]

    # Setup at the inputs
    set_input_delay 0 -clock $clock $data_inputs
    if {[llength $others]} {
        set_false_path -from $clock -to $others
    }
    write_ports setup hold $data_inputs $name $period
    unset_input_delay -clock $clock $data_inputs
    if {[llength $others]} {
        unset_path_exceptions -from $clock -to $others
    }

    # Clock to output
    set_output_delay 0 -clock $clock [all_outputs]
    if {[llength $others]} {
        set_false_path -from $others -to $clock
    }
    write_ports clock_to_output clock_to_output_min [all_outputs] $name $period
    unset_output_delay -clock $clock [all_outputs]
    if {[llength $others]} {
        unset_path_exceptions -from $others -to $clock
    }
}
close $out
