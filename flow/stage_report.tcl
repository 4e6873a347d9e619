# ----------------------------------------------------------------------------
# stage_report.tcl    Timing, legality and supply checks of a stage
# ----------------------------------------------------------------------------
# Reads one stage's database, writes its DEF and reports, and exits non-zero
# on an unconstrained endpoint, an illegal placement or an open supply, and
# once routed on an unrouted net, a router marker or an antenna violation.
set stage   $::env(LLE_STAGE)
set odb     $::env(LLE_STAGE_ODB)
set out     $::env(LLE_STAGE_DIR)
file mkdir $out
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
read_db $odb
set placed [expr {$stage ne "floorplan"}]
set routed [expr {$stage in {route eco final}}]
if {$stage ni {floorplan place}} {
    set ::clock_tree_built 1
}
read_sdc $::env(LLE_FLOW_SDC)
source $::env(LLE_TECH_DIR)/rc.tcl
write_def $out/$::env(LLE_LEVEL).def
file copy -force $odb $out/$::env(LLE_LEVEL).odb

# Parasitics: placement, global routes or extraction. An extracted stage is
# timed as sign-off times it: one nominal extraction, and at each corner
# the wire capacitance scaled by that corner's factor.
if {$routed} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set nominal $out/extracted.spef
    write_spef $nominal
    foreach corner {slow fast} {
        set factor $::env(LLE_CAPACITANCE_[string toupper $corner])
        set scaled $out/extracted_$corner.spef
        exec sed "1,/^\\*NAME_MAP/s/^\\*C_UNIT 1 PF\$/*C_UNIT $factor PF/" $nominal > $scaled
        set file [open $scaled]
        set header [read $file 4096]
        close $file
        if {![regexp -line "^\\*C_UNIT $factor PF\$" $header]} {
            puts "FAIL: $corner: the extraction's C_UNIT is not 1 PF, so it cannot be scaled by $factor"
            exit 1
        }
        read_spef -corner $corner $scaled
        file delete $scaled
    }
    file delete $nominal
} elseif {$stage eq "grt"} {
    estimate_parasitics -global_routing
} elseif {$placed} {
    estimate_parasitics -placement
}

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}

# ============================================================================
# Timing
# ============================================================================
set report [open $out/timing.rpt w]
foreach corner {slow fast} {
    puts $report [format "corner %-4s  setup WNS %8.3f  TNS %10.3f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]]
    puts $report [format "corner %-4s  hold  WNS %8.3f  TNS %10.3f" $corner \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $report
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -digits 3 >> $out/timing.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 >> $out/timing.rpt

# SRAM paths: writes end at the macros' inputs, reads start at their clocks
set macros [get_cells -quiet -filter "ref_name =~ RM_IHPSG13*" *]
if {[llength $macros]} {
    set inputs  [get_pins -of_objects $macros -filter "direction == input"]
    set outputs [get_pins -of_objects $macros -filter "direction == output"]
    report_checks -path_delay max -corner slow -to $inputs  -group_path_count 5 -digits 3 > $out/sram_write.rpt
    report_checks -path_delay max -corner slow -through $outputs -group_path_count 5 -digits 3 > $out/sram_read.rpt
    report_checks -path_delay min -corner slow -to $inputs -group_path_count 5 -digits 3 > $out/sram_hold.rpt

    # Hold still owed at SRAM inputs, worst over both corners
    set short 0
    set owed 0.0
    set worst 1e30
    foreach pin $inputs {
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack > 1e20} continue
        set worst [expr {min($worst, $slack)}]
        set missing [expr {$::env(HOLD_SLACK_MARGIN) - $slack}]
        if {$missing > 0} {
            incr short
            set owed [expr {$owed + $missing}]
        }
    }
    set hold [open $out/sram_hold_need.txt w]
    puts $hold [format "SRAM input pins %d, short of the %.2f ns hold margin %d, hold owed %.2f ns, worst slack %.3f ns" \
        [llength $inputs] $::env(HOLD_SLACK_MARGIN) $short $owed $worst]
    close $hold
}

# Unconstrained endpoints
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $out/check_setup.txt
set file [open $out/check_setup.txt]
set text [read $file]
close $file
foreach line [split $text \n] {
    if {[regexp {^Warning} $line]} {
        fail "check_setup: $line"
    }
}

# ============================================================================
# Placement and supplies
# ============================================================================
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
        fail "macro [$inst getName] is not placed"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
        }
    }
}
if {$placed && [catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid $net: $message"
    }
}

# ============================================================================
# Routing
# ============================================================================
set markers 0
set antennas 0
if {$routed} {
    if {![design_is_routed -verbose]} {
        fail "the design has unrouted nets"
    }
    set antennas [check_antennas -report_file $out/antennas.rpt]
    if {$antennas} {
        fail "$antennas antenna violations"
    }
    set file [open $::env(LLE_STAGE_DRC)]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    if {$markers} {
        fail "$markers router markers in $::env(LLE_STAGE_DRC)"
    }
}

# ============================================================================
# Figures
# ============================================================================
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($units * $units)}]
set figures [open $out/figures.txt w]
puts $figures "stage $stage"
puts $figures [format "setup_wns %.3f" [worst_slack -max -corner slow]]
puts $figures [format "setup_tns %.3f" [total_negative_slack -max -corner slow]]
puts $figures [format "hold_wns_slow %.3f" [worst_slack -min -corner slow]]
puts $figures [format "hold_wns_fast %.3f" [worst_slack -min -corner fast]]
puts $figures [format "cell_area %.0f" $cell_area]
puts $figures [format "utilization %.4f" [expr {($cell_area + $macro_area) / $core_area}]]
puts $figures "max_slew_violations [sta::max_slew_violation_count]"
puts $figures "max_capacitance_violations [sta::max_capacitance_violation_count]"
puts $figures "max_fanout_violations [sta::max_fanout_violation_count]"
puts $figures "router_markers $markers"
puts $figures "antennas $antennas"

# ============================================================================
# Stage model and margin
# ============================================================================
# Placement, clock tree and global route read too well or too badly against
# the extracted final layout. Under the stage model the stage's margin turns
# its WNS into the final slack it predicts, and the flow stops at a stage
# that predicts a miss. The model comes last, since it changes the timing.
set file [open [file join [file dirname [info script]] stage_margins.json]]
set text [read $file]
close $file
if {![regexp {"margins_ns": *\{([^\}]*)\}} $text -> margins]} {
    fail "stage_margins.json has no margins_ns"
} elseif {[regexp "\"$stage\": *(-?\[0-9.\]+)" $margins -> margin]} {
    source [file join [file dirname [info script]] stage_model.tcl]
    set modelled [worst_slack -max -corner slow]
    set predicted [expr {$modelled - $margin}]
    puts $figures [format "setup_wns_model %.3f" $modelled]
    puts $figures [format "setup_wns_predicted %.3f" $predicted]
    report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > $out/timing_model.rpt
    if {$predicted < 0} {
        fail [format "stage %s predicts a final setup WNS of %.3f ns with its margin of %.3f ns" \
            $stage $predicted $margin]
    }
}
close $figures

set summary [open $out/checks.txt w]
puts $summary "stage $stage"
puts $summary "failures [llength $failures]"
foreach failure $failures {
    puts $summary "  $failure"
}
close $summary
if {[llength $failures]} {
    exit 1
}
