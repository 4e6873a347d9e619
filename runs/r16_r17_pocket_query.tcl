# ----------------------------------------------------------------------------
# r16_r17_pocket_query.tcl    Query of lle_1lane's north-west pocket
# ----------------------------------------------------------------------------
# The pocket is the part of the core west of the upper row-buffer row and
# north of the west macro column. The query lists its cells, what their
# nets reach outside it, the position delay lines that pass through it and,
# on the final layout, the slack through its cells. Its output is quoted in
# section 4 of the record "R16 and R17 First layouts of lle_1lane".
#
# Final layout, in OpenROAD (timing at the slow corner on the extraction):
#   POCKET_DEF=build/lle_1lane/final/lle_1lane.def
#   POCKET_SPEF=build/lle_1lane/correlation/rcx_slow.spef
#   POCKET_SDC=constraints/lle_func.sdc
#   POCKET_LEFS="<technology LEF> <cell LEF> <macro LEFs>"
#   TECH_SLOW_LIB_FILES="<slow Liberty of the cells and macros>"
#   openroad -no_init -exit runs/r16_r17_pocket_query.tcl
# A placement database of the flow, in the layout tool (cells only):
#   POCKET_ODB=build/lle_1lane/orfs/results/.../3_1_place_gp_skip_io.odb
# Any missing input, or a pocket without cells, stops the query with an
# error.

set final [expr {![info exists ::env(POCKET_ODB)]}]
if {$final} {
    define_corners slow
    foreach lib $::env(TECH_SLOW_LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lef $::env(POCKET_LEFS) {
        read_lef $lef
    }
    read_def $::env(POCKET_DEF)
    read_spef $::env(POCKET_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(POCKET_SDC)
    set_propagated_clock [all_clocks]
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
} else {
    read_db $::env(POCKET_ODB)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
proc um {value} {
    return [expr {$value / $::dbu}]
}

# ============================================================================
# Pocket: west of the upper row-buffer row, north of the west macro column
# ============================================================================
set pocket_east 1e12
set pocket_south 0
set row_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    if {[string match *u_linebuf* [$inst getName]]} {
        set row_top [expr {max($row_top, [$box yMax])}]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    if {[string match *u_linebuf* [$inst getName]] && [$box yMax] == $row_top} {
        set pocket_east [expr {min($pocket_east, [$box xMin])}]
    }
    if {[um [$box xMin]] < 20.0} {
        set pocket_south [expr {max($pocket_south, [$box yMax])}]
    }
}
if {$pocket_east == 1e12 || $pocket_south == 0} {
    error "pocket: no row-buffer row or west macro column found"
}
set core [$block getCoreArea]
set pocket_area [expr {[um [expr {$pocket_east - [$core xMin]}]] * [um [expr {[$core yMax] - $pocket_south}]]}]
puts [format "pocket   x %.2f to %.2f um, y %.2f to %.2f um, %.0f um2" \
    [um [$core xMin]] [um $pocket_east] [um $pocket_south] [um [$core yMax]] $pocket_area]

# Neighbours: the band between the row-buffer rows, under the westmost
# row-buffer macros, and the channel east of the upper west macro
set row_west {}
set west_upper {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    if {[string match *u_linebuf* [$inst getName]] && [$box xMin] == $pocket_east} {
        lappend row_west $box
    }
    if {[um [$box xMin]] < 20.0 && [$box yMax] == $pocket_south} {
        set west_upper $box
    }
}
if {[llength $row_west] != 2 || $west_upper eq ""} {
    error "pocket: no westmost row-buffer pair or upper west macro"
}
lassign [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $row_west] lower upper
set windows [list \
    pocket  [list [$core xMin] $pocket_south $pocket_east [$core yMax]] \
    band    [list [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]] \
    channel [list [$west_upper xMax] [$west_upper yMin] $pocket_east $pocket_south]]
array set window_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {fill|decap} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach {name window} $windows {
        lassign $window x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set window_area($name) [expr {[info exists window_area($name)] ? $window_area($name) : 0.0}]
            set window_area($name) [expr {$window_area($name) + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
}
# Density over the area open to placement: less the macros and their
# placement blockages (halos), sampled on a 2 um grid
set closed {}
foreach blockage [$block getBlockages] {
    lappend closed [$blockage getBBox]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend closed [$inst getBBox]
    }
}
set step [expr {2.0 * $dbu}]
foreach {name window} $windows {
    lassign $window x0 y0 x1 y1
    set open 0
    set points 0
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {set x [expr {$x + $step}]} {
        for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {set y [expr {$y + $step}]} {
            incr points
            set free 1
            foreach box $closed {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    set free 0
                    break
                }
            }
            incr open $free
        }
    }
    set area [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
    set open_area [expr {$area * $open / double($points)}]
    set cells [expr {[info exists window_area($name)] ? $window_area($name) : 0.0}]
    puts [format "density %-8s x %.2f to %.2f um, y %.2f to %.2f um: %.0f um2 open to placement, cell density %.3f" $name \
        [um $x0] [um $x1] [um $y0] [um $y1] $open_area [expr {$cells / $open_area}]]
}
puts "         ([llength [$block getBlockages]] placement blockages)"

proc in_pocket {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    return [expr {$x < $::pocket_east && $y > $::pocket_south}]
}
proc physical {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] ni {CORE BLOCK} || [regexp {fill|decap|tap|antenna} [$master getName]]}]
}
proc flop {inst} {
    return [regexp {dfr|sdf} [[$inst getMaster] getName]]
}
proc signal {net} {
    return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}]
}
proc port_net {net} {
    return [expr {[llength [$net getBTerms]] > 0}]
}
# Unit and register of a flop, from its name
proc register {name} {
    if {[regexp {^u_lle\.(?:g_lane\\?\[\d+\\?\]\.)?(u_[a-z_]+)\.([A-Za-z_0-9]+)} $name -> unit reg]} {
        return "$unit.$reg"
    }
    if {[regexp {^u_lle\.(u_[a-z_]+)} $name -> unit]} {
        return "$unit"
    }
    return "top"
}
# Cell group: flops, tie cells, port buffers, clock tree, and the other
# logic by the step that made it (hold and repair buffers, synthesis)
proc group {inst} {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[flop $inst]} {
        return "flop"
    }
    if {[string match sg13g2_tie* $master]} {
        return "tie cell"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[signal $net] && [$net getSigType] ne "CLOCK" && [port_net $net]} {
            return "port buffer"
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[signal $net] && [$net getSigType] eq "CLOCK" && $master in {sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_slgcp_1}} {
            return "clock tree"
        }
    }
    if {[string match hold* $name]} {
        return "hold buffer"
    }
    if {[regexp {^(rebuffer|fanout|split|remap|input|output)} $name]} {
        return "repair buffer"
    }
    return "synthesized logic"
}

set cells {}
array set in {}
foreach inst [$block getInsts] {
    if {[physical $inst] || ![in_pocket $inst]} {
        continue
    }
    lappend cells $inst
    set in([$inst getName]) 1
}
if {![llength $cells]} {
    error "pocket: no cells"
}

# ============================================================================
# Cells
# ============================================================================
set area 0.0
array set groups {}
array set registers {}
array set units {}
foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    lappend groups([group $inst]) $inst
    if {[flop $inst]} {
        set reg [register [$inst getName]]
        incr registers($reg)
        incr units([lindex [split $reg .] 0])
    }
}
puts [format "cells    %d, %.0f um2 of cells, density %.3f" [llength $cells] $area [expr {$area / $pocket_area}]]
foreach name [lsort [array names groups]] {
    puts [format "  %-20s %5d" $name [llength $groups($name)]]
}
puts "flops by unit"
foreach name [lsort [array names units]] {
    puts [format "  %-20s %5d" $name $units($name)]
}
puts "flops by register"
foreach name [lsort [array names registers]] {
    puts [format "  %-28s %5d" $name $registers($name)]
}
if {!$final} {
    exit
}

# ============================================================================
# Connections leaving the pocket
# ============================================================================
# From each net of a pocket cell that reaches outside, through buffers and
# inverters, to the registers, macros, ports and logic gates that it meets.
proc half_perimeter {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set xy [$iterm getAvgXY]
        if {[lindex $xy 0]} {
            lappend xs [lindex $xy 1]
            lappend ys [lindex $xy 2]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    return [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
# A net that a pocket cell drives is followed forward, one that drives a
# pocket cell backward, through buffers and inverters only. Scan and reset
# pins are named as such.
proc far_ends {net} {
    set ends {}
    set drives 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[info exists ::in([[$iterm getInst] getName])]} {
            if {[$iterm isOutputSignal]} {
                set drives 1
            } else {
                set loads 1
            }
        }
    }
    foreach {follow direction} [list $drives forward $loads backward] {
        if {$follow} {
            lappend ends {*}[trace $net $direction]
        }
    }
    return [lsort -unique $ends]
}
proc trace {net direction} {
    set ends {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            lappend ends "port [regsub {\[.*} [$bterm getName] {}]"
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[info exists ::in([$inst getName])] || [physical $inst]} {
                continue
            }
            set output [$iterm isOutputSignal]
            if {($direction eq "forward") == $output} {
                continue
            }
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master getType] eq "BLOCK"} {
                lappend ends "macro [regsub {\.u_ram.*|\.u_macro} [$inst getName] {}]"
            } elseif {[flop $inst]} {
                set kind [dict get {SCD {scan chain} SCE {scan enable} RESET_B reset D data Q data} $pin]
                lappend ends "register [register [$inst getName]] $kind"
            } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
                foreach other [$inst getITerms] {
                    set next [$other getNet]
                    if {[signal $next] && $next ne $net && [$other isOutputSignal] == ($direction eq "forward")} {
                        lappend queue $next
                    }
                }
            } elseif {[string match sg13g2_tie* [$master getName]]} {
                lappend ends "tie cell"
            } else {
                lappend ends "logic gate"
            }
        }
    }
    return $ends
}
set total 0.0
set inside 0.0
set leaving 0.0
set leaving_count 0
array set reached {}
array set reached_length {}
foreach net [$block getNets] {
    if {![signal $net]} {
        continue
    }
    set length [half_perimeter $net]
    set total [expr {$total + $length}]
    if {[$net getSigType] eq "CLOCK"} {
        continue
    }
    set touches 0
    set leaves [port_net $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[physical $inst]} {
            continue
        }
        if {[info exists in([$inst getName])]} {
            set touches 1
        } else {
            set leaves 1
        }
    }
    if {!$touches} {
        continue
    }
    if {!$leaves} {
        set inside [expr {$inside + $length}]
        continue
    }
    set leaving [expr {$leaving + $length}]
    incr leaving_count
    foreach end [far_ends $net] {
        incr reached($end)
        set reached_length($end) [expr {[info exists reached_length($end)] ? $reached_length($end) + $length : $length}]
    }
}
puts [format "half-perimeter wire: all signal nets %.0f um; nets within the pocket %.0f um; %d nets leaving it %.0f um" \
    $total $inside $leaving_count $leaving]
# By unit and pin: ports, macros, registers (data, scan chain, scan enable,
# reset), gates; then the registers reached through data pins
array set by_unit {}
array set by_unit_length {}
foreach end [array names reached] {
    if {[regexp {^register ([^. ]+)[^ ]* (.*)$} $end -> unit kind]} {
        set key "register $unit, $kind"
    } else {
        set key $end
    }
    incr by_unit($key) $reached($end)
    set by_unit_length($key) [expr {[info exists by_unit_length($key)] ? $by_unit_length($key) + $reached_length($end) : $reached_length($end)}]
}
puts "far ends of the nets leaving the pocket (nets, their half-perimeter)"
foreach end [lsort [array names by_unit]] {
    puts [format "  %-40s %4d %8.0f um" $end $by_unit($end) $by_unit_length($end)]
}
# with the box of each register's flops outside the pocket
puts "registers reached through data pins (nets, half-perimeter, flops outside the pocket)"
array set reg_box {}
foreach inst [$block getInsts] {
    if {![flop $inst] || [info exists in([$inst getName])]} {
        continue
    }
    set reg [register [$inst getName]]
    set key "register $reg data"
    if {![info exists reached($key)]} {
        continue
    }
    set b [$inst getBBox]
    if {![info exists reg_box($reg)]} {
        set reg_box($reg) [list [$b xMin] [$b yMin] [$b xMin] [$b yMin]]
    }
    lassign $reg_box($reg) x0 y0 x1 y1
    set reg_box($reg) [list [expr {min($x0, [$b xMin])}] [expr {min($y0, [$b yMin])}] \
        [expr {max($x1, [$b xMin])}] [expr {max($y1, [$b yMin])}]]
}
foreach end [lsort [array names reached]] {
    if {[regexp {^register (.*) data$} $end -> reg]} {
        set where "all in the pocket"
        if {[info exists reg_box($reg)]} {
            lassign $reg_box($reg) x0 y0 x1 y1
            set where [format "x %.0f to %.0f um, y %.0f to %.0f um" [um $x0] [um $x1] [um $y0] [um $y1]]
        }
        puts [format "  %-32s %4d %8.0f um  %s" $reg $reached($end) $reached_length($end) $where]
    }
}

# ============================================================================
# Position delay lines
# ============================================================================
# Each bit of the pair and row tags runs through the convolution array
# (v, open, h, win stages) and on through the ridge solver (tag_q, row_q).
proc position {name} {
    foreach suffix {{$_DFF_P_} {$_DFFE_PP_}} {
        set inst [$::block findInst "$name$suffix"]
        if {$inst ne "NULL"} {
            set box [$inst getBBox]
            return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] [in_pocket $inst]]
        }
    }
    error "delay line: no flop $name"
}
set conv {u_lle.u_conv}
set ridge {u_lle.g_lane\[0\].u_ridge}
set pair_w 10
set ahead 3
foreach {kind ridge_reg stages} {pair tag_q 20 row row_q 17} {
    set path 0.0
    set direct 0.0
    set staged 0
    set bits 0
    set first {0 0}
    set last {0 0}
    set hop {0.0 ""}
    for {set b 0} {$b < $pair_w} {incr b} {
        set names {}
        for {set k 1} {$k <= 3} {incr k} {
            lappend names "$conv.v_$kind\\\[[expr {($k - 1) * $pair_w + $b}]\\\]"
        }
        for {set k $ahead} {$k >= 1} {incr k -1} {
            lappend names "$conv.open_$kind\\\[[expr {($k - 1) * $pair_w + $b}]\\\]"
        }
        for {set k 0} {$k <= 3} {incr k} {
            lappend names "$conv.h_$kind\\\[[expr {$k * $pair_w + $b}]\\\]"
        }
        lappend names "$conv.win_$kind\\\[$b\\\]"
        for {set k 1} {$k <= $stages} {incr k} {
            lappend names "$ridge.$ridge_reg\\\[$k\\\]\\\[$b\\\]"
        }
        set points {}
        foreach name $names {
            lappend points [position $name]
        }
        for {set i 1} {$i < [llength $points]} {incr i} {
            lassign [lindex $points [expr {$i - 1}]] ax ay
            lassign [lindex $points $i] bx by
            set step [expr {abs($bx - $ax) + abs($by - $ay)}]
            set path [expr {$path + $step}]
            if {$step > [lindex $hop 0]} {
                set hop [list $step [format "bit %d, stage %d (%.0f, %.0f) to %d (%.0f, %.0f) um" $b $i $ax $ay [expr {$i + 1}] $bx $by]]
            }
        }
        lassign [lindex $points 0] ax ay
        lassign [lindex $points end] bx by
        set direct [expr {$direct + abs($bx - $ax) + abs($by - $ay)}]
        set first [list [expr {[lindex $first 0] + $ax / $pair_w}] [expr {[lindex $first 1] + $ay / $pair_w}]]
        set last [list [expr {[lindex $last 0] + $bx / $pair_w}] [expr {[lindex $last 1] + $by / $pair_w}]]
        foreach point $points {
            incr staged [lindex $point 2]
        }
        incr bits
    }
    puts [format "delay line %-4s %2d bits x %d stages, %3d stages in the pocket; first stage at (%.0f, %.0f), last at (%.0f, %.0f) um; stage to stage %.0f um, first to last %.0f um" \
        $kind $bits [llength $names] $staged {*}$first {*}$last $path $direct]
    puts [format "           longest hop %.0f um: %s" {*}$hop]
}

# ============================================================================
# Slack through the pocket (slow corner, extracted)
# ============================================================================
# Over the data pins of the pocket's cells: the clock pins of flops and the
# pins of the clock tree carry the slack of the paths that they clock.
puts [format "design   setup WNS %.3f ns, hold WNS %.3f ns" [worst_slack -max] [worst_slack -min]]
foreach name [lsort [array names groups]] {
    if {$name eq "clock tree"} {
        continue
    }
    set setup 1e30
    set hold 1e30
    set setup_pin ""
    set hold_pin ""
    set pins 0
    foreach inst $groups($name) {
        set cell [get_cells [$inst getName]]
        if {$cell eq ""} {
            error "timing: no cell [$inst getName]"
        }
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_clock] || [get_property $pin lib_pin_name] eq "CLK"} {
                continue
            }
            incr pins
            set slack [get_property $pin slack_max]
            if {$slack ne "INF" && $slack < $setup} {
                set setup $slack
                set setup_pin $pin
            }
            set slack [get_property $pin slack_min]
            if {$slack ne "INF" && $slack < $hold} {
                set hold $slack
                set hold_pin $pin
            }
        }
    }
    if {$setup_pin eq ""} {
        puts [format "  %-20s %4d pins, no timed path" $name $pins]
        continue
    }
    puts [format "  %-20s %4d pins, setup %+.3f ns at %s, hold %+.3f ns at %s" $name $pins \
        $setup [get_full_name $setup_pin] $hold [get_full_name $hold_pin]]
    report_checks -through $setup_pin -path_delay max -format summary
    report_checks -through $hold_pin -path_delay min -format summary
}

# Clock arrival at the flops of clk, in the pocket and in the whole block
set all {}
set pocket {}
foreach inst [$block getInsts] {
    if {![flop $inst]} {
        continue
    }
    set pin [get_pins [$inst getName]/CLK]
    if {[get_full_name [lindex [get_property $pin clocks] 0]] ne "clk"} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    lappend all $arrival
    if {[info exists in([$inst getName])]} {
        lappend pocket $arrival
    }
}
foreach {name list} [list block $all pocket $pocket] {
    puts [format "clk at %-6s %4d flops, mean %.3f ns, %.3f to %.3f ns" $name [llength $list] \
        [expr {[tcl::mathop::+ {*}$list] / [llength $list]}] [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list]]
}
