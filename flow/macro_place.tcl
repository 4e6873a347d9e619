# ----------------------------------------------------------------------------
# macro_place.tcl    SRAM groups placed in their floorplan slots
# ----------------------------------------------------------------------------
# Each group's instances are found by master and name; the index in the
# name picks the slot that floorplan.py laid out for it.
source $::env(LLE_FLOORPLAN_DIR)/macros.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set placed 0
dict for {group spec} $lle_macro_groups {
    set slots [dict get $spec slots]
    set found 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne [dict get $spec master]} continue
        # Names keep the netlist's escapes before brackets
        set name [string map {\\ ""} [$inst getName]]
        if {![regexp [dict get $spec pattern] $name -> index]} continue
        if {$index eq ""} {
            set index 0
        }
        set slot [lsearch -inline -index 0 $slots $index]
        if {$slot eq ""} {
            utl::error FLW 911 "macro_place: [$inst getName] has no slot in group $group"
        }
        lassign $slot -> x y orient
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
        $inst setPlacementStatus FIRM
        incr found
    }
    if {$found != [llength $slots]} {
        utl::error FLW 912 "macro_place: group $group has $found of [llength $slots] macros"
    }
    incr placed $found
}

# Every macro of the netlist must have found a slot
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
        utl::error FLW 913 "macro_place: [$inst getName] is in no group"
    }
}
utl::info FLW 914 "macro_place: $placed macros placed"
