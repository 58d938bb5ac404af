# ============================================================================
# floorplan_fault.tcl : placed database with a known floorplan fault
# ============================================================================

# Reads FAULT_IN and writes FAULT_OUT with tap bank 1 moved 60 um north,
# into the channel below tap bank 0, and vec_data[3] and vec_data[4]
# swapped on the west edge. check_floorplan.tcl must fail on it.

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- macro into a channel
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match {u_tap_bank_1[./]*} [$inst getName]]} {
        set macro $inst
    }
}
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation $x [expr {$y + 60 * $dbu}]
$macro setPlacementStatus FIRM

# ---------------------------------------------------------------- pins out of order
proc pin_origin {name} {
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
    return [list [$box xMin] [$box yMin] [$box yMax]]
}
lassign [pin_origin {vec_data[3]}] x3 y3
lassign [pin_origin {vec_data[4]}] x4 y4
foreach {name y} [list {vec_data[3]} $y4 {vec_data[4]} $y3] {
    place_pin -pin_name $name -layer Metal3 -location [list [expr {$x3 / double($dbu)}] [expr {$y / double($dbu) + 0.15}]] \
        -pin_size {1.0 0.30} -force_to_die_boundary
}

write_db $::env(FAULT_OUT)
