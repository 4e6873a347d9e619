# ----------------------------------------------------------------------------
# check_clock_tree.tcl    Insertion delay, skew and slew of the clk tree
# ----------------------------------------------------------------------------
# One session for each mode, with both corners. Each corner is timed on the
# views' extraction with its own wire capacitance, as sign-off times it. A
# sink's arrival is taken midway between its early and late arrival, as for
# the port budgets, so the 5% derates do not count as skew. Every failure is
# printed with FAIL and the script exits non-zero.
set mode       $::env(LLE_CHECK_MODE)
set report     $::env(LLE_CHECK_REPORT)
set clock_name clk
set corners    {slow fast}

set max_insertion 3.0
set max_skew      0.6
set max_lead      0.3

# ============================================================================
# Design
# ============================================================================
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(TECH_MACRO_LEFS) {
    read_lef $lef
}
define_corners {*}$corners
foreach lib $::env(TECH_SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(TECH_FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_def $::env(LLE_CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(LLE_CHECK_SDC)
set_propagated_clock [all_clocks]

set failures 0
set out [open $report w]
proc note {text} {
    puts $::out $text
    puts $text
}
proc fail {text} {
    incr ::failures
    note "FAIL: $text"
}

# Wire capacitance of each corner: the SPEF file's unit must carry the
# corner's factor
foreach corner $corners {
    set spef $::env(LLE_CHECK_SPEF_[string toupper $corner])
    set expected "$::env(LLE_CAPACITANCE_[string toupper $corner]) PF"
    set file [open $spef]
    set unit ""
    while {[gets $file line] >= 0 && ![string match "\\*NAME_MAP*" $line]} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value scale]} {
            set unit "$value $scale"
        }
    }
    close $file
    if {$unit ne $expected} {
        fail "$corner: [file tail $spef] has C_UNIT '$unit', not '$expected'"
        close $out
        exit 1
    }
    read_spef -corner $corner $spef
    note "$corner  wire capacitance unit $unit, [file tail $spef]"
}

# ============================================================================
# Sinks
# ============================================================================
# Register clock pins and SRAM clock pins on clk; clock gates are part of
# the tree, not sinks.
set flops {}
set srams {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
    set cell [$pin instance]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {1 in [lmap output $outputs { sta::is_clock $output }]} continue
    if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
        lappend srams $pin
    } else {
        lappend flops $pin
    }
}
if {![llength $flops] || ![llength $srams]} {
    fail "no sinks found: [llength $flops] flop and [llength $srams] SRAM clock pins"
}

proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 5 $pin]
    if {![regexp "\\($::clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        fail "no arrival of $::clock_name at [get_full_name $pin] ($corner)"
        return 0.0
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Registers that write to an SRAM or read from it
proc sram_registers {pin} {
    set cell [$pin instance]
    set inputs  [get_pins -of_objects $cell -filter "direction == input && is_register_clock == 0"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set found {}
    foreach start [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $start is_register_clock]} {
            lappend found $start
        }
    }
    foreach end [get_fanout -from $outputs -endpoints_only] {
        lappend found {*}[get_pins -quiet -of_objects [$end instance] -filter "is_register_clock == 1"]
    }
    set found [lsort -unique $found]
    return [lsearch -all -inline -not -exact $found $pin]
}

# ============================================================================
# Insertion delay, skew and SRAM lead
# ============================================================================
note "mode $mode, clock $clock_name: [llength $flops] flop and [llength $srams] SRAM clock pins"
foreach corner $corners {
    set times {}
    foreach pin [concat $flops $srams] {
        dict set times $pin [arrival $pin $corner]
    }
    set values [dict values $times]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    set flop_mean [mean [lmap pin $flops { dict get $times $pin }]]
    note [format "%-4s  insertion %.3f ns, skew %.3f ns, earliest %.3f ns, flop mean %.3f ns" \
        $corner $latest [expr {$latest - $earliest}] $earliest $flop_mean]
    if {$latest > $max_insertion} {
        fail [format "%s: insertion delay %.3f ns is over %.1f ns" $corner $latest $max_insertion]
    }
    if {$latest - $earliest > $max_skew} {
        fail [format "%s: skew %.3f ns is over %.1f ns" $corner [expr {$latest - $earliest}] $max_skew]
    }

    foreach pin $srams {
        set registers [sram_registers $pin]
        if {![llength $registers]} {
            fail "[get_full_name $pin]: no register writes or reads the SRAM"
            continue
        }
        set own [mean [lmap register $registers { arrival $register $corner }]]
        set lead [expr {$own - [dict get $times $pin]}]
        note [format "%-4s  %-48s arrival %.3f ns, lead %+.3f ns over %d registers" \
            $corner [get_full_name $pin] [dict get $times $pin] $lead [llength $registers]]
        if {$lead > $max_lead} {
            fail [format "%s: %s leads its registers by %.3f ns, over %.1f ns" $corner [get_full_name $pin] $lead $max_lead]
        }
    }
}

# ============================================================================
# Slew on the tree
# ============================================================================
# A limit on clock paths counts only where the constraints set one; the
# tree's pins are then read one by one.
set constraints [file join [file dirname $report] constraints_$mode.sdc]
write_sdc -no_timestamp $constraints
set file [open $constraints]
set limit ""
foreach line [split [read $file] \n] {
    if {[regexp {set_max_transition\s+([0-9.]+).*-clock_path} $line -> value]} {
        set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
    }
}
close $file

set tree_pins {}
foreach net [get_nets -hierarchical *] {
    set pins [get_pins -quiet -of_objects $net]
    if {![llength $pins] || ![sta::is_clock [lindex $pins 0]]} continue
    lappend tree_pins {*}$pins
}
set worst 0.0
set worst_pin ""
foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
        fail [format "slew %.3f ns at %s is over the clock-path limit %.3f ns" $slew [get_full_name $pin] $limit]
    }
}
if {$limit eq ""} {
    note [format "the constraints set no clock-path slew limit; worst slew on the tree %.3f ns at %s (%d pins)" \
        $worst $worst_pin [llength $tree_pins]]
} else {
    note [format "clock-path slew limit %.3f ns; worst slew on the tree %.3f ns at %s (%d pins)" \
        $limit $worst $worst_pin [llength $tree_pins]]
}

note "failures $failures"
close $out
exit [expr {$failures ? 1 : 0}]
