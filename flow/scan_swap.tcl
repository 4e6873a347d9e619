# ----------------------------------------------------------------------------
# scan_swap.tcl    Plain flops replaced by their scan twins
# ----------------------------------------------------------------------------
# Synthesis maps registers to plain flops because it cannot map a register
# with a clear to a scan flop. Each one is rebuilt here under its own name
# as the scan twin, with SCE on scan_en. SCD is looped to the flop's own Q
# until scan_stitch.tcl links the chains after the first placement.
source $::env(LLE_TECH_DIR)/tech.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Flops to swap
set plain {}
foreach inst [$block getInsts] {
    if {[dict exists $tech_scan_twins [[$inst getMaster] getName]]} {
        lappend plain $inst
    }
}

# Rebuild each one under its name
foreach inst $plain {
    set name   [$inst getName]
    set twin   [$db findMaster [dict get $tech_scan_twins [[$inst getMaster] getName]]]
    set joined {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend joined [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $joined {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable

    set output [[$scan findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_scan_q"]
        [$scan findITerm Q] connect $output
    }
    [$scan findITerm SCD] connect $output
}
global_connect

# No plain flop may stay
set left 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?df} $master] && $master ni $tech_scan_flops} {
        incr left
    }
}
if {$left} {
    utl::error FLW 901 "scan_swap: $left flip-flops are not scan flops"
}
utl::info FLW 902 "scan_swap: [llength $plain] flops swapped for scan flops"
