# ----------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains linked by placement order
# ----------------------------------------------------------------------------
# Runs after the first global placement. Chains 0 to 14 take the clk domain
# in a serpentine order of the flops, cut into lengths that differ by at
# most one; chain 15 takes the reg_clk domain.
# The flow sources hooks inside a procedure: shared names are global.
uplevel #0 [list source $::env(LLE_TECH_DIR)/tech.tcl]

set ::stitch_core_chains 15
set ::stitch_band_um     20.0

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ============================================================================
# Netlist queries
# ============================================================================
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[[$driver getInst] getMaster] getName]
        if {$master eq $::tech_clock_gate} {
            set net [[[$driver getInst] findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# A synchronizer's first stage: its D comes straight from a flop of the
# other clock, or it is a reset synchronizer's flop loading a constant
# while its clear comes straight from a port.
proc first_stage {inst domain domains} {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} {
        return 0
    }
    set driver [driver_of $data]
    if {$driver ne "NULL"} {
        set source [$driver getInst]
        if {[dict exists $domains $source] && [dict get $domains $source] ne $domain} {
            return 1
        }
        set constant [regexp {^sg13g2_tie} [[$source getMaster] getName]]
    } else {
        set constant 0
    }
    set clear [[$inst findITerm RESET_B] getNet]
    if {$constant && $clear ne "NULL" && [llength [$clear getBTerms]]} {
        return 1
    }
    return 0
}

# The flop that a first stage feeds, which must follow it in its chain
proc second_stage {inst} {
    set output [[$inst findITerm Q] getNet]
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] ne $inst} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# ============================================================================
# Flops by clock domain
# ============================================================================
set domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::tech_scan_flops} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {clk reg_clk}} {
        utl::error FLW 921 "scan_stitch: [$inst getName] is clocked from '$port', not clk or reg_clk"
    }
    dict set domains $inst $port
}

# Serpentine order: bands of rows, alternating direction
proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($::stitch_band_um * [[ord::get_db_block] getDbUnitsPerMicron]))}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $key [$inst getName] $inst]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
    return [lmap row $keyed { lindex $row 3 }]
}

# Units: a first stage and its second stage travel together
proc units_of {insts domain domains} {
    set seconds {}
    set pairs {}
    foreach inst $insts {
        if {[first_stage $inst $domain $domains]} {
            set next [second_stage $inst]
            if {$next eq "NULL" || [dict get $domains $next] ne $domain} {
                utl::error FLW 922 "scan_stitch: first stage [$inst getName] feeds no flop of its domain"
            }
            dict set pairs $inst $next
            dict set seconds $next 1
        }
    }
    set units {}
    foreach inst [serpentine $insts] {
        if {[dict exists $seconds $inst]} continue
        if {[dict exists $pairs $inst]} {
            lappend units [list $inst [dict get $pairs $inst]]
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}

# Cut units into chains whose lengths differ by at most one. A pair that
# a cut would split trades places with the next single flop.
proc cut_chains {units count} {
    set total 0
    foreach unit $units {
        incr total [llength $unit]
    }
    set flops [concat {*}$units]
    set chains {}
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set length [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
        set end [expr {$start + $length}]
        while {$end < [llength $flops] && [lsearch -exact $::stitch_paired [lindex $flops [expr {$end - 1}]]] >= 0} {
            set single [expr {$end + 1}]
            while {$single < [llength $flops] && ([lsearch -exact $::stitch_paired [lindex $flops $single]] >= 0
                                                   || [lsearch -exact $::stitch_seconds [lindex $flops $single]] >= 0)} {
                incr single
            }
            if {$single >= [llength $flops]} {
                utl::error FLW 923 "scan_stitch: no single flop left to balance chain $chain"
            }
            set moved [lindex $flops $single]
            set flops [linsert [lreplace $flops $single $single] [expr {$end - 1}] $moved]
        }
        lappend chains [lrange $flops $start [expr {$end - 1}]]
        set start $end
    }
    return $chains
}

# ============================================================================
# Chains
# ============================================================================
set core_flops     {}
set register_flops {}
dict for {inst port} $domains {
    if {$port eq "clk"} {
        lappend core_flops $inst
    } else {
        lappend register_flops $inst
    }
}

set ::stitch_paired  {}
set ::stitch_seconds {}
set core_units     [units_of $core_flops clk $domains]
set register_units [units_of $register_flops reg_clk $domains]
foreach unit [concat $core_units $register_units] {
    if {[llength $unit] == 2} {
        lappend ::stitch_paired  [lindex $unit 0]
        lappend ::stitch_seconds [lindex $unit 1]
    }
}

set chains [cut_chains $core_units $::stitch_core_chains]
lappend chains [concat {*}$register_units]

# ============================================================================
# Wiring
# ============================================================================
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 924 "scan_stitch: the design has no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The tie cell that held a scan output low goes with its net
proc free_output {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    set driver [driver_of $net]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && $driver ne "NULL"
        && [regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
    }
}

set report {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SCD] disconnect
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    free_output "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
    set last [lindex $flops end]
    if {[lsearch -exact $::stitch_paired $last] >= 0} {
        utl::error FLW 925 "scan_stitch: chain $chain ends on first stage [$last getName]"
    }
    lappend report [format "chain %2d  %-7s %6d flops  %s .. %s" $chain [dict get $domains [lindex $flops 0]] \
        [llength $flops] [[lindex $flops 0] getName] [$last getName]]
}

# Lengths of the clk chains
set lengths [lmap flops [lrange $chains 0 end-1] { llength $flops }]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    utl::error FLW 926 "scan_stitch: clk chains are unbalanced: $lengths"
}
set file [open $::env(LLE_SCAN_REPORT) w]
puts $file [join $report \n]
close $file
utl::info FLW 927 "scan_stitch: [llength $chains] chains, [dict size $domains] flops, [llength $::stitch_paired] synchronizer pairs kept together"
