# ----------------------------------------------------------------------------
# eco_rev_b.tcl    Functional ECO of revision B on the routed lle
# ----------------------------------------------------------------------------
# Settings come from the environment that tools.mk sets up.
source $::env(LLE_TECH_DIR)/tech.tcl
set out $::env(LLE_ECO_DIR)
set fanout_limit 8

proc fail {message} {
    utl::error FLW 951 "eco_rev_b: $message"
}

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
read_db $::env(LLE_ECO_START)
set ::clock_tree_built 1
read_sdc $::env(LLE_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(LLE_TECH_DIR)/rc.tcl
set_dont_use $::env(TECH_DONT_USE)

set db    [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source $::env(LLE_ECO_PATCH)

# The router follows every edit from here on
source $::env(LLE_ROOT)/flow/fastroute.tcl
global_route -start_incremental

# ============================================================================
# Start state
# ============================================================================
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc is_filler {inst} {
    return [string match "sg13g2_fill_*" [[$inst getMaster] getName]]
}

# Connections of every net, to find the nets whose pins change
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

set start_pins      {}
set start_place     {}
set start_status    {}
set registers       {}
set instances       {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set start_pins [$net getName] [net_pins $net]
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set instances [plain $name] $inst
    if {![is_filler $inst]} {
        dict set start_place $name [$inst getLocation]
    }
    if {[[$inst getMaster] getName] in $tech_scan_flops} {
        dict set registers [lindex [split [plain $name] \$] 0] $inst
    }
}
utl::info FLW 952 "eco_rev_b: start has [dict size $start_place] cells besides fill, [dict size $registers] flops"

# ============================================================================
# Net queries
# ============================================================================
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match "sg13g2_antenna*" [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [regexp {^sg13g2_inv_} [[$inst getMaster] getName]]
}

# The net that a tree of buffers and inverters starts from, with the number
# of inversions on the way modulo 2
proc root_net {net} {
    set parity 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [list $net $parity]
        }
        set inst [$driver getInst]
        if {[is_inverter $inst]} {
            set parity [expr {1 - $parity}]
        } elseif {![is_buffer $inst]} {
            return [list $net $parity]
        }
        set net [[$inst findITerm A] getNet]
    }
    fail "buffer chain without end at [$net getName]"
}

# An input port through the buffers that the flow put behind it
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm [escaped $name]]
    if {$bterm eq "NULL"} {
        set bterm [[ord::get_db_block] findBTerm $name]
    }
    if {$bterm eq "NULL"} {
        fail "no port $name"
    }
    set net [$bterm getNet]
    while {1} {
        set loads [loads_of $net]
        if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
            return $net
        }
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
}

proc location_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ============================================================================
# Patch nets
# ============================================================================
# Nets inside the copied cones take an eco1_ prefix, so that no name meets
# one of the released layout.
set touched {}
set tie_count 0

proc patch_net {name} {
    set wanted "eco1_[string map {. _ [ _ ] _ \$ _} [string trim $name _]]"
    set net [[ord::get_db_block] findNet $wanted]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $wanted]
    }
    return $net
}

proc source_net {entry} {
    global block registers instances
    if {[dict exists $entry net]} {
        return [patch_net [dict get $entry net]]
    }
    if {[dict exists $entry register]} {
        set key [dict get $entry register]
        if {![dict exists $registers $key]} {
            fail "no register $key in the released layout"
        }
        set net [[[dict get $registers $key] findITerm [dict get $entry pin]] getNet]
        if {$net eq "NULL"} {
            fail "register $key has no net on [dict get $entry pin]"
        }
        return $net
    }
    if {[dict exists $entry port]} {
        return [port_net [dict get $entry port]]
    }
    if {[dict exists $entry constant]} {
        set master [expr {[dict get $entry constant] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set pin    [expr {[dict get $entry constant] ? "L_HI" : "L_LO"}]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco1_tie_[incr ::tie_count]"]
        set net [odb::dbNet_create $block "eco1_tie_net_$::tie_count"]
        [$tie findITerm $pin] connect $net
        lappend ::new_cells $tie
        return $net
    }
    if {[dict exists $entry instance]} {
        set name [dict get $entry instance]
        if {![dict exists $instances $name]} {
            fail "no instance $name in the released layout"
        }
        return [[[dict get $instances $name] findITerm [dict get $entry pin]] getNet]
    }
    fail "patch entry without a source: $entry"
}

proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "[$inst getName] has no pin $pin"
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
}

# ============================================================================
# Cones
# ============================================================================
# New flops first, scan twins with the synthesized names, so that the cones
# find their outputs
set new_cells {}
set new_flops {}
foreach register [dict get $patch registers] {
    set synthesized [dict get $register master]
    if {![dict exists $tech_scan_twins $synthesized]} {
        fail "no scan twin for $synthesized"
    }
    set flop [odb::dbInst_create $block [$db findMaster [dict get $tech_scan_twins $synthesized]] \
        [escaped [dict get $register name]]]
    lappend new_flops $flop
    dict set flop_entry $flop $register
    dict set registers [dict get $register key] $flop
    join_pin $flop Q [source_net [dict get $register pins Q]]
}

foreach cell [dict get $patch cells] {
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
        fail "no master [dict get $cell master]"
    }
    set inst [odb::dbInst_create $block $master "eco1[string map {. _ [ _ ] _ \$ _} [dict get $cell name]]"]
    lappend new_cells $inst
    dict set cell_entry $inst $cell
}
foreach inst $new_cells {
    if {![dict exists $cell_entry $inst]} continue
    dict for {pin entry} [dict get [dict get $cell_entry $inst] pins] {
        join_pin $inst $pin [source_net $entry]
    }
}

foreach flop $new_flops {
    dict for {pin entry} [dict get [dict get $flop_entry $flop] pins] {
        if {$pin in {CLK RESET_B Q}} continue
        join_pin $flop $pin [source_net $entry]
    }
}

# Changed register inputs move to the new cones
set detached {}
foreach entry [dict get $patch rewired] {
    set key [dict get $entry register]
    set iterm [[dict get $registers $key] findITerm [dict get $entry pin]]
    set old [$iterm getNet]
    $iterm disconnect
    if {$old ne "NULL"} {
        lappend detached $old
        dict set touched [$old getName] 1
    }
    $iterm connect [source_net $entry]
    dict set touched [[$iterm getNet] getName] 1
}

# ============================================================================
# Sweep
# ============================================================================
# Gates left without a load go, and then their own inputs are looked at.
proc sweepable {inst} {
    set master [[$inst getMaster] getName]
    if {$master in $::tech_scan_flops || $master eq $::tech_clock_gate || [string match "RM_*" $master]} {
        return 0
    }
    return [expr {![$inst isFixed] || [$inst getPlacementStatus] eq "PLACED"}]
}

set swept {}
set queue [lmap net $detached { $net getName }]
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    if {[llength [loads_of $net]] || [llength [$net getBTerms]]} continue
    set driver [driver_of $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            set antenna [$iterm getInst]
            lappend swept [$antenna getName]
            odb::dbInst_destroy $antenna
        }
    }
    if {$driver ne "NULL" && [sweepable [$driver getInst]]} {
        set inst [$driver getInst]
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
                lappend queue [$input getName]
                dict set touched [$input getName] 1
            }
        }
        lappend swept [$inst getName]
        odb::dbInst_destroy $inst
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
utl::info FLW 953 "eco_rev_b: [llength $new_cells] cone cells and [llength $new_flops] flops added, [llength $swept] cells swept"

# ============================================================================
# Clock of the new flops
# ============================================================================
# Each flop takes the gated clock that it has in the resynthesized netlist,
# at a free place of a leaf of that clock under the fanout limit, the leaves
# nearest the unit's own flops first. When the leaves are full, a new leaf
# buffer of the tree's leaf size hangs on the nearest branch with room.
# Each flop starts at the mean of its leaf's sinks.
proc free_places {net} {
    return [expr {$::fanout_limit - [llength [loads_of $net]]}]
}

proc leaves_of {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks 0
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend queue [[$inst findITerm X] getNet]
            } else {
                incr sinks
            }
        }
        if {$sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}

# The mean place of a net's sinks, from the first places of new cells that
# are not placed yet
proc sinks_mean {net} {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[dict exists $::placed $inst]} {
            lassign [dict get $::placed $inst] x y
        } elseif {[$inst isPlaced]} {
            lassign [location_of $inst] x y
        } else {
            continue
        }
        incr xs $x
        incr ys $y
        incr count
    }
    if {$count == 0} {
        fail "net [$net getName] has no placed sink"
    }
    return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

set placed {}
foreach inst [$block getInsts] {
    if {[dict exists $start_place [$inst getName]]} {
        dict set placed $inst [location_of $inst]
    }
}

set leaf_report {}
set new_buffers {}
foreach flop $new_flops {
    lassign [root_net [source_net [dict get [dict get $flop_entry $flop] pins CLK]]] root parity
    if {$parity} {
        fail "the clock of [$flop getName] is inverted on its way from the gate"
    }
    set leaves [leaves_of $root]
    set unit {0 0}
    foreach leaf $leaves {
        lassign [sinks_mean $leaf] x y
        set unit [list [expr {[lindex $unit 0] + $x / [llength $leaves]}] [expr {[lindex $unit 1] + $y / [llength $leaves]}]]
    }
    set best ""
    foreach leaf $leaves {
        if {[free_places $leaf] <= 0} continue
        set gap [distance $unit [sinks_mean $leaf]]
        if {$best eq "" || $gap < $best_gap} {
            set best $leaf
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        set branch ""
        foreach leaf $leaves {
            set candidate [[[[driver_of $leaf] getInst] findITerm A] getNet]
            if {[free_places $candidate] <= 0} continue
            set gap [distance $unit [sinks_mean $leaf]]
            if {$branch eq "" || $gap < $branch_gap} {
                set branch $candidate
                set branch_gap $gap
                set master [[[driver_of $leaf] getInst] getMaster]
                set where [sinks_mean $leaf]
            }
        }
        if {$branch eq ""} {
            fail "no branch of [$root getName] has room for a new leaf buffer"
        }
        set buffer [odb::dbInst_create $block $master "eco1_clkbuf_leaf_[llength $new_buffers]"]
        set best [odb::dbNet_create $block "eco1_clknet_leaf_[llength $new_buffers]"]
        join_pin $buffer A $branch
        join_pin $buffer X $best
        dict set placed $buffer $where
        lappend new_buffers $buffer
    }
    if {[llength [loads_of $best]]} {
        dict set placed $flop [sinks_mean $best]
    } else {
        dict set placed $flop [dict get $placed [[driver_of $best] getInst]]
    }
    join_pin $flop CLK $best
    lappend leaf_report "[$flop getName] [$best getName]"
}

# ============================================================================
# First places of the cone cells
# ============================================================================
# Each new cell starts at the mean of the placed cells it connects to, and
# cells joined only to new cells follow in later passes.
proc neighbours_mean {inst placed} {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![dict exists $placed $neighbour]} continue
            lassign [dict get $placed $neighbour] x y
            incr xs $x
            incr ys $y
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

set pending $new_cells
set first {}
for {set pass 0} {$pass < 20 && [llength $pending]} {incr pass} {
    set left {}
    foreach inst $pending {
        set mean [neighbours_mean $inst $placed]
        if {$mean eq {}} {
            lappend left $inst
        } else {
            dict set first $inst $mean
        }
    }
    dict for {inst mean} $first {
        dict set placed $inst $mean
    }
    set pending $left
}
if {[llength $pending]} {
    fail "[llength $pending] new cells have no placed neighbour"
}

# ============================================================================
# Reset and scan enable of the new flops
# ============================================================================
# Each takes the nearest net of the same source with a free place.
proc net_location {net} {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        return [location_of [$driver getInst]]
    }
    return [location_of [[lindex [$net getITerms] 0] getInst]]
}

proc nets_with_pin {pin} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach iterm [loads_of $net] {
            if {[[$iterm getMTerm] getName] eq $pin} {
                lappend found $net
                break
            }
        }
    }
    return $found
}
set candidates [dict create RESET_B [nets_with_pin RESET_B] SCE [nets_with_pin SCE]]

proc nearest_free {flop pin root} {
    global placed candidates
    set where [dict get $placed $flop]
    set best ""
    foreach net [dict get $candidates $pin] {
        if {[free_places $net] <= 0} continue
        if {[root_net $net] ne $root} continue
        set gap [distance $where [net_location $net]]
        if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    if {$best ne "" && $best_gap < 100 * $::units} {
        return $best
    }

    # A new buffer of the nearest net's driver size, on the nearest branch
    # above it with room
    set nearest ""
    foreach net [dict get $candidates $pin] {
        if {[root_net $net] ne $root} continue
        set gap [distance $where [net_location $net]]
        if {$nearest eq "" || $gap < $nearest_gap} {
            set nearest $net
            set nearest_gap $gap
        }
    }
    set net $nearest
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || !([is_buffer [$driver getInst]] || [is_inverter [$driver getInst]])} {
            fail "no branch of [[lindex $root 0] getName] has room for a buffer to [$flop getName]/$pin"
        }
        set master [[$driver getInst] getMaster]
        set net [[[$driver getInst] findITerm A] getNet]
        if {[free_places $net] > 0} break
    }
    set count [llength $::new_buffers]
    set buffer [odb::dbInst_create [ord::get_db_block] $master "eco1_buf_[string tolower $pin]_$count"]
    set output [odb::dbNet_create [ord::get_db_block] "eco1_net_[string tolower $pin]_$count"]
    join_pin $buffer A $net
    join_pin $buffer X $output
    dict set placed $buffer $where
    lappend ::new_buffers $buffer
    dict lappend candidates $pin $output
    return $output
}

set reset_root [root_net [source_net [dict get [dict get $flop_entry [lindex $new_flops 0]] pins RESET_B]]]
set enable_root [port_net scan_en]
set enable_root [root_net $enable_root]
foreach flop $new_flops {
    set reset_entry [dict get [dict get $flop_entry $flop] pins RESET_B]
    if {[root_net [source_net $reset_entry]] ne $reset_root} {
        fail "new flops have different resets"
    }
    join_pin $flop RESET_B [nearest_free $flop RESET_B $reset_root]
    join_pin $flop SCE [nearest_free $flop SCE $enable_root]
}

# ============================================================================
# Fillers out around the change, placement
# ============================================================================
# Every filler leaves, so that the legalizer finds each new cell the free
# site nearest its first place. Filling again gives the same fillers
# wherever nothing changed.
set placed_new [concat $new_cells $new_flops $new_buffers]
set start_fill 0
foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
        incr start_fill
    }
}
remove_fillers

foreach cell $placed_new {
    lassign [dict get $placed $cell] x y
    $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] [expr {$y - [[$cell getMaster] getHeight] / 2}]
    $cell setPlacementStatus PLACED
}
global_connect

# Unchanged cells are locked while the new ones are legalized
set held {}
proc new_cell {inst} {
    return [expr {![dict exists $::start_place [$inst getName]] && ![is_filler $inst]}]
}

foreach inst [$block getInsts] {
    if {[new_cell $inst]} continue
    dict set held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $held {
    $inst setPlacementStatus $status
}

# Largest move of a new cell from its first place, for the record
set largest 0
set largest_cell ""
foreach cell $placed_new {
    set gap [distance [dict get $placed $cell] [location_of $cell]]
    if {$gap > $largest} {
        set largest $gap
        set largest_cell [$cell getName]
    }
}
utl::info FLW 954 "eco_rev_b: largest move of a new cell from its first place [format %.1f [expr {$largest / double($units)}]] um, $largest_cell"

# A new leaf buffer moves to the middle of its flops once they are legal,
# so that its net stays short and its slew within the clock's limit
set leaf_buffers {}
foreach buffer $new_buffers {
    if {[string match "eco1_clkbuf_leaf_*" [$buffer getName]]} {
        set xs 0
        set ys 0
        set loads [loads_of [[$buffer findITerm X] getNet]]
        foreach iterm $loads {
            lassign [location_of [$iterm getInst]] x y
            incr xs $x
            incr ys $y
        }
        set x [expr {$xs / [llength $loads]}]
        set y [expr {$ys / [llength $loads]}]
        $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        dict set leaf_buffers $buffer 1
    }
}
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $leaf_buffers $inst]} continue
    dict set held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $held {
    $inst setPlacementStatus $status
}
check_placement

# ============================================================================
# Scan
# ============================================================================
# The clk chains are traced from their ports, and each new flop is linked
# in ahead of the nearest flop of a chain that still owes flops, so that
# the chains differ by at most one flop.
proc next_flop {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $inst
            }
            if {[is_buffer $inst]} {
                lappend queue [[$inst findITerm X] getNet]
            } elseif {[is_inverter $inst]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return NULL
}

set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
    set flops {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        set flop [next_flop $net]
        if {$flop eq "NULL"} break
        lappend flops $flop
        set net [[$flop findITerm Q] getNet]
    }
    lappend chains $flops
}

set lengths [lmap flops [lrange $chains 0 14] { llength $flops }]
set total [expr [join $lengths +] + [llength $new_flops]]
set base  [expr {$total / 15}]
set extra [expr {$total % 15}]

# Chains that get one more than the others: the longest now, and of those
# the ones that pass nearest to the new flops
set order {}
for {set chain 0} {$chain < 15} {incr chain} {
    set gap ""
    foreach flop [lindex $chains $chain] {
        set here [distance [location_of $flop] [location_of [lindex $new_flops 0]]]
        if {$gap eq "" || $here < $gap} {
            set gap $here
        }
    }
    lappend order [list $chain [lindex $lengths $chain] $gap]
}
set order [lsort -integer -index 2 $order]
set order [lsort -integer -decreasing -index 1 $order]
set owed {}
set rank 0
foreach row $order {
    lassign $row chain length
    set target [expr {$base + ($rank < $extra ? 1 : 0)}]
    if {$target < $length} {
        fail "chain $chain is already longer than $target"
    }
    dict set owed $chain [expr {$target - $length}]
    incr rank
}

# Pairs of new flop and chain, nearest first
proc first_stage_pair {flop} {
    set scan [[$flop findITerm SCD] getNet]
    set data [[$flop findITerm D] getNet]
    return [expr {$scan ne "NULL" && [lindex [root_net $scan] 0] eq $data}]
}

set pairs {}
foreach flop $new_flops {
    for {set chain 0} {$chain < 15} {incr chain} {
        set nearest ""
        foreach member [lindex $chains $chain] {
            if {[first_stage_pair $member]} continue
            set gap [distance [location_of $member] [location_of $flop]]
            if {$nearest eq "" || $gap < $nearest_gap} {
                set nearest $member
                set nearest_gap $gap
            }
        }
        lappend pairs [list $nearest_gap $flop $chain $nearest]
    }
}
set linked {}
set chain_report {}
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair gap flop chain member
    if {[dict exists $linked $flop] || [dict get $owed $chain] <= 0} continue
    set scan [[$member findITerm SCD] getNet]
    [$member findITerm SCD] disconnect
    join_pin $flop SCD $scan
    join_pin $member SCD [[$flop findITerm Q] getNet]
    dict set touched [$scan getName] 1
    dict incr owed $chain -1
    dict set linked $flop $chain
    lappend chain_report "[$flop getName] chain $chain ahead of [$member getName] [format %.1f [expr {$gap / double($units)}]] um"
}
if {[dict size $linked] != [llength $new_flops]} {
    fail "only [dict size $linked] of [llength $new_flops] new flops were linked into chains"
}

# ============================================================================
# Timing repair on new cells
# ============================================================================
# Unchanged cells keep their size and place, and only nets that reach a
# new cell may be buffered.
set before_repair {}
foreach inst [$block getInsts] {
    if {[new_cell $inst]} {
        dict set before_repair $inst 1
    }
}

foreach inst [$block getInsts] {
    if {![new_cell $inst]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set reaches 0
    foreach iterm [$net getITerms] {
        if {[new_cell [$iterm getInst]]} {
            set reaches 1
            break
        }
    }
    if {!$reaches} {
        $net setDoNotTouch 1
    }
}

# Released cells are also locked through the repair, whose placement of a
# new buffer otherwise nudged a held neighbour by a site.
set held {}
foreach inst [$block getInsts] {
    if {[new_cell $inst]} continue
    dict set held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $out/repair_before.rpt
report_worst_slack -min -digits 3 >> $out/repair_before.rpt
repair_design
repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_worst_slack -max -digits 3 > $out/repair_after.rpt
report_worst_slack -min -digits 3 >> $out/repair_after.rpt
detailed_placement
dict for {inst status} $held {
    $inst setPlacementStatus $status
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# ============================================================================
# Routing
# ============================================================================
# Nets whose pins changed lose their wires and are routed again; the rest
# keep theirs.
proc changed_nets {} {
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $::start_pins $name] || [dict get $::start_pins $name] ne [net_pins $net]} {
            lappend changed $net
        }
    }
    return $changed
}

proc route_changed {tag} {
    set rerouted 0
    foreach net [changed_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::out/router_drc_$tag.rpt -verbose 0
    return $rerouted
}

set rerouted [route_changed first]

# Antennas of the new wires, repaired and routed again until none is left
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    global_route -start_incremental
    repair_antennas
    set held {}
    foreach inst [$block getInsts] {
        if {[new_cell $inst]} continue
        dict set held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    dict for {inst status} $held {
        $inst setPlacementStatus $status
    }
    set rerouted [route_changed antenna_$round]
}
check_antennas -report_file $out/antennas.rpt

# ============================================================================
# Fill and checks
# ============================================================================
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
drt::check_drc -output_file $out/router_drc.rpt

# ============================================================================
# Record
# ============================================================================
set added {}
set kept {}
foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    set name [$inst getName]
    if {[dict exists $start_place $name]} {
        dict set kept $name 1
        if {[dict get $start_place $name] ne [$inst getLocation]} {
            lappend moved $name
        }
    } else {
        lappend added "$name [[$inst getMaster] getName]"
    }
}
set removed {}
dict for {name location} $start_place {
    if {![dict exists $kept $name]} {
        lappend removed $name
    }
}
set file [open $out/changes.txt w]
puts $file "cells_added    [llength $added]"
puts $file "cells_removed  [llength $removed]"
puts $file "cells_moved    [expr {[info exists moved] ? [llength $moved] : 0}]"
puts $file "nets_rerouted  $rerouted"
set end_fill 0
foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
        incr end_fill
    }
}
puts $file "fillers        $start_fill before, $end_fill after"
foreach line $added {
    puts $file "added    $line"
}
foreach name $removed {
    puts $file "removed  $name"
}
if {[info exists moved]} {
    foreach name $moved {
        puts $file "moved    $name"
    }
}
foreach line $leaf_report {
    puts $file "clock    $line"
}
foreach line $chain_report {
    puts $file "scan     $line"
}
close $file

# Chains as the scan checks read them
set file [open $out/scan_chains.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
    set flops {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        set flop [next_flop $net]
        if {$flop eq "NULL"} break
        lappend flops $flop
        set net [[$flop findITerm Q] getNet]
    }
    set domain [expr {$chain < 15 ? "clk" : "reg_clk"}]
    puts $file [format "chain %2d  %-7s %6d flops  %s .. %s" $chain $domain [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $file

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_tns -digits 3 > $out/after.rpt
report_wns -digits 3 >> $out/after.rpt
report_worst_slack -min -digits 3 >> $out/after.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/after.rpt

write_db $::env(LLE_ECO_OUT)
