# ============================================================================
# floorplan_fault.tcl : placed database with a known floorplan fault
# ============================================================================

# Reads FAULT_IN and writes FAULT_OUT with tap bank 1 moved 60 um north,
# into the channel below tap bank 0, vec_data[3] and vec_data[4] swapped
# on the west edge, a read-capture register of tap bank 2 moved 200 um
# west of its pins, and a scan chain cut short to end on the first stage of
# the core reset synchronizer. check_floorplan.tcl must fail on it.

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

# ---------------------------------------------------------------- chain ending on a first stage
# Input pins and ports that a net reaches through buffers
proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend found {*}[sinks [[$inst findITerm X] getNet]]
        } else {
            lappend found $iterm
        }
    }
    lappend found {*}[$net getBTerms]
    return $found
}

foreach inst [$block getInsts] {
    if {[string match {u_reset_core[./]first_stage*} [$inst getName]]} {
        set first_stage $inst
    }
}
set net [[$first_stage findITerm Q] getNet]

# follow the chain from the first stage to its scan_out port
set shift $net
set cut ""
set port ""
while {$port eq ""} {
    set step ""
    foreach sink [sinks $shift] {
        if {[string match *dbBTerm* $sink]} {
            if {[string match scan_out* [$sink getName]]} {
                set port $sink
            }
            continue
        }
        set inst [$sink getInst]
        set pin [[$sink getMTerm] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq* [[$inst getMaster] getName]])} {
            if {$cut eq ""} {
                set cut $sink
            }
            set step [[$inst findITerm Q] getNet]
        }
    }
    set shift $step
}

# the port's buffer takes the first stage, and the rest of the chain is cut off
foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set output_buffer [$iterm getInst]
    }
}
$cut disconnect
[$output_buffer findITerm A] disconnect
[$output_buffer findITerm A] connect $net

# one register of tap bank 2 away from its pins
set members {}
set in [open $::env(FAULT_MEMBERS)]
foreach line [split [string trim [read $in]] "\n"] {
    lassign $line macro_name register_name
    lappend members [list [$block findInst $macro_name] [$block findInst $register_name]]
}
close $in
foreach entry $members {
    lassign $entry macro register
    if {[string match {u_tap_bank_2[./]*} [$macro getName]]} {
        lassign [$register getLocation] x y
        $register setLocation [expr {$x - 200 * $dbu}] $y
        break
    }
}

write_db $::env(FAULT_OUT)
