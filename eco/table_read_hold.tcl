# ============================================================================
# table_read_hold.tcl : hold muxes for the table read word
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_start.odb 5_5_eco_start.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

# ---------------------------------------------------------------- registers
# The 64 read word registers, and the one-hot state register of the select
# state, which synthesis gave its own flip-flop.
set word_registers [dict create]
set select_register NULL
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_table_port/table_read_data\\\[(\d+)\\\]\$_DFF_P_$} $name -> bit]} {
        dict set word_registers $bit $inst
    } elseif {$name eq {u_table_port/state\[4\]$_DFF_PN0_}} {
        set select_register $inst
    }
}
if {[dict size $word_registers] != 64} {
    error "table_read_hold: [dict size $word_registers] read word registers found, not 64"
}
if {$select_register eq "NULL"} {
    error "table_read_hold: no register of the select state"
}

# The select state follows the capture state in every access, so the
# register must load from the capture state's register.
set select_net [[$select_register findITerm Q] getNet]
set capture_net [[$select_register findITerm D] getNet]
if {[$capture_net getName] ne "u_table_port/capture_state"} {
    error "table_read_hold: the select state register loads [$capture_net getName], not the capture state"
}

# ---------------------------------------------------------------- edit
# Cells and nets as they stand, to count the change
set cells_before [llength [$block getInsts]]
remove_fillers
global_route -start_incremental

set mux_master [[ord::get_db] findMaster sg13g2_mux2_1]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set root_master [[ord::get_db] findMaster sg13g2_buf_4]

# Each register's data now passes a multiplexer that keeps its own output
# outside the select state. A new net never takes the name of a new cell:
# the written Verilog netlist and SPEF hold both in one scope.
set new_cells {}
set touched_nets [list $select_net]
dict for {bit register} $word_registers {
    set data_pin [$register findITerm D]
    set data_net [$data_pin getNet]
    set word_net [[$register findITerm Q] getNet]
    set mux [odb::dbInst_create $block $mux_master eco_table_hold_$bit]
    set hold_net [odb::dbNet_create $block eco_table_hold_net_$bit]
    $data_pin disconnect
    $data_pin connect $hold_net
    [$mux findITerm A0] connect $word_net
    [$mux findITerm A1] connect $data_net
    [$mux findITerm X] connect $hold_net
    lassign [$register getLocation] x y
    $mux setLocation $x $y
    $mux setPlacementStatus PLACED
    lappend new_cells $mux
    lappend touched_nets $data_net $word_net $hold_net
}

# ---------------------------------------------------------------- select tree
# 64 select pins against the kit's fanout limit of 8: the multiplexers are
# split in halves across the wider side of their spread until eight groups
# of eight are left, each fed by a buffer at its centre, and a root buffer
# at the centre of those eight drives them.
proc split_groups {cells size} {
    if {[llength $cells] <= $size} {
        return [list $cells]
    }
    set xs {}
    set ys {}
    foreach cell $cells {
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set keyed {}
    foreach cell $cells {
        lappend keyed [list [lindex [$cell getLocation] $axis] [$cell getName] $cell]
    }
    set sorted {}
    foreach entry [lsort -index 0 -integer [lsort -index 1 $keyed]] {
        lappend sorted [lindex $entry 2]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [split_groups [lrange $sorted $half end] $size]]
}

proc centre_of {cells} {
    set sum_x 0
    set sum_y 0
    foreach cell $cells {
        lassign [$cell getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

set root [odb::dbInst_create $block $root_master eco_table_select_root]
set root_net [odb::dbNet_create $block eco_table_select_root_net]
[$root findITerm A] connect $select_net
[$root findITerm X] connect $root_net
lappend new_cells $root
lappend touched_nets $root_net

set group_buffers {}
set group 0
foreach cells [split_groups [lrange $new_cells 0 63] 8] {
    set buffer [odb::dbInst_create $block $buffer_master eco_table_select_$group]
    set group_net [odb::dbNet_create $block eco_table_select_net_$group]
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm X] connect $group_net
    foreach mux $cells {
        [$mux findITerm S] connect $group_net
    }
    lassign [centre_of $cells] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend group_buffers $buffer
    lappend new_cells $buffer
    lappend touched_nets $group_net
    incr group
}
lassign [centre_of $group_buffers] x y
$root setLocation $x $y
$root setPlacementStatus PLACED
puts "table_read_hold: [llength $new_cells] cells added, $group select groups"

# ---------------------------------------------------------------- legalize
# Every cell of the frozen design is locked, so that only the new cells
# move into free sites next to their registers.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose
foreach cell $new_cells {
    lassign [$cell getLocation] x y
    puts [format "table_read_hold: %-28s at %.2f %.2f" [$cell getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# ---------------------------------------------------------------- route
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/table_read_hold_congestion.rpt
set rerouted [dict create]
foreach net $touched_nets {
    dict set rerouted [$net getName] $net
}

# The clock trunk nets, which carry a non-default rule, are routed again
# from their own guides too. Kept as they were, the router's later passes
# cut the register clock root net (314 um of its 1,099 um left, a hold miss
# of 0.220 ns at a memory input in run table_read_eco_a).
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set rerouted [$net getName] $net
    }
}
foreach name [lsort [dict keys $rerouted]] {
    set net [dict get $rerouted $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "table_read_hold: [dict size $rerouted] nets routed again"
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_table_read_hold_drc.rpt -verbose 1
if {![design_is_routed]} {
    error "table_read_hold: the design has unrouted nets after the edit"
}

# ---------------------------------------------------------------- write
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db  $::env(RESULTS_DIR)/5_5_table_read_hold.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_table_read_hold.sdc

# ---------------------------------------------------------------- judgement
# The extraction comes after the write. On wires read from a database, an
# extraction ahead of the detailed route made the router stop on the wires
# to the off-grid memory and port pins (DRT-1010), so no repair and reroute
# follows it here, and any miss stops the step instead.
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
set spef $::env(RESULTS_DIR)/5_5_table_read_hold.spef
write_spef $spef
set in [open $spef r]
set text [read $in]
close $in
foreach corner $::env(CORNERS) {
    set scale [dict get $::capacitance_scale $corner]
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
        error "table_read_hold: no '*C_UNIT 1 PF' line in $spef"
    }
    set corner_spef $::env(RESULTS_DIR)/5_5_table_read_hold_$corner.spef
    set out [open $corner_spef w]
    puts -nonewline $out $scaled
    close $out
    read_spef -corner $corner $corner_spef
}

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -format slack_only
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
set fanout [sta::max_fanout_violation_count]
set antenna [check_antennas -report_file $::env(REPORTS_DIR)/5_5_table_read_hold_antennas.rpt]
puts [format "table_read_hold: setup %.3f ns, hold %.3f ns, %d slew, %d capacitance, %d fanout, %d antenna misses" \
          $setup $hold $slew $capacitance $fanout $antenna]
if {$setup < 0 || $hold < 0 || $slew + $capacitance + $fanout + $antenna > 0} {
    error "table_read_hold: the extraction after the edit finds a miss"
}
puts "table_read_hold: [expr {[llength [$block getInsts]] - $cells_before}] cells more than the frozen design, fill included"
