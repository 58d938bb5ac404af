# ============================================================================
# clock_tree.tcl : register trees, early macro clock, repair
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
source /opt/signoff/sdc.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block  [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/clock_tree.rpt w]

set stage_master  [[ord::get_db] findMaster sg13g2_buf_8]
set root_master   [[ord::get_db] findMaster sg13g2_buf_16]
set macro_ahead   1.15
set ahead_window  0.10

# ---------------------------------------------------------------- macro clock pins
# The SRAMs leave the register tree before it is built. They get a branch of
# their own from the clk pin afterwards, timed to reach them 1.15 ns ahead
# of the register leaves on placement parasitics, so that about 1.0 ns is
# left on the extracted parasitics of the route: in run signoff_third the
# lead fell from 0.99 ns after the tree to 0.79 to 0.87 ns extracted
# (specification, section 7.4).
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm A_CLK]
        lappend macro_pins $pin
        $pin disconnect
    }
}

# ---------------------------------------------------------------- clock gates
# Each clock gate goes to the centre of the registers that it gates, so
# that the tree builder's root buffer of its branch, which lands there
# too, stands beside it after legalization (specification, section 7.4).
# The enable net grows instead, and timing repair buffers it.
set gates_moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load getInst] eq $inst} {
            continue
        }
        set box [[$load getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr sinks
    }
    if {$sinks} {
        $inst setLocation [expr {int($sum_x / $sinks)}] [expr {int($sum_y / $sinks)}]
        incr gates_moved
    }
}
set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
puts $report [format "%-34s %3d" "clock gates at their registers" $gates_moved]

# ---------------------------------------------------------------- register trees
# Liberty's fanout limit of 8 binds clock nets too.
log_cmd clock_tree_synthesis \
    -sink_clustering_enable \
    -sink_clustering_size     $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -repair_clock_nets
detailed_placement

# ---------------------------------------------------------------- geometry
proc port_point {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + 5000}]]
}

proc instance_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# A chain of buffers from one point to another, evenly spaced, between
# the net in and a new net out. Returns the chain's cells.
proc add_chain {prefix stages from to net_in net_out} {
    global stage_master
    lassign $from x0 y0
    lassign $to   x1 y1
    set cells {}
    set net $net_in
    for {set stage 0} {$stage < $stages} {incr stage} {
        set fraction [expr {($stage + 0.5) / $stages}]
        set inst [new_cell $stage_master ${prefix}_$stage \
            [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
        [$inst findITerm A] connect $net
        if {$stage == $stages - 1} {
            set net $net_out
        } else {
            set net [odb::dbNet_create [ord::get_db_block] ${prefix}_net_$stage]
            $net setSigType CLOCK
        }
        [$inst findITerm X] connect $net
        lappend cells $inst
    }
    return $cells
}

# ---------------------------------------------------------------- clock gate outputs
# Each clock gate (sg13g2_slgcp_1, the kit's only one with a test enable)
# drives the root buffers of its gated tree. Where legalization still left
# them further than gate_reach from the gate, a strong buffer at the gate's
# output drives that net. In the first routed run the rounder's hold gate
# drove 0.35 pF round a tap bank, and its branch arrived 2.2 ns late.
set gate_reach  60000
set gate_driven 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
        continue
    }
    set out [$inst findITerm GCLK]
    set gated [$out getNet]
    lassign [instance_point $inst] gate_x gate_y
    set reach 0
    foreach load [$gated getITerms] {
        if {[[$load getInst] getName] eq [$inst getName]} {
            continue
        }
        lassign [instance_point [$load getInst]] load_x load_y
        set reach [expr {max($reach, abs($load_x - $gate_x) + abs($load_y - $gate_y))}]
    }
    if {$reach <= $gate_reach} {
        continue
    }
    set driver [new_cell $root_master clk_gate_drive_$gate_driven $gate_x $gate_y]
    set short [odb::dbNet_create $block clk_gate_drive_net_$gate_driven]
    $short setSigType CLOCK
    $out disconnect
    $out connect $short
    [$driver findITerm A] connect $short
    [$driver findITerm X] connect $gated
    puts $report [format "%-34s %s, load %.0f um away" "clock gate driver" [$inst getName] [expr {$reach / 1000.0}]]
    incr gate_driven
}
puts $report [format "%-34s %3d" "clock gate drivers" $gate_driven]

# ---------------------------------------------------------------- clock arrival
# Mean latency of the register leaves and the latency of each macro clock
# pin, at the slow corner, in ns.
proc leaf_latencies {} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set result [dict create]
    dict for {clock pins} [::clock_arrival::latencies] {
        set sum 0.0
        set count 0
        dict for {pin corners} $pins {
            set latency [expr {[dict get $corners slow] * 1e9}]
            if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
                dict set result macro [get_full_name $pin] $latency
                continue
            }
            set sum [expr {$sum + $latency}]
            incr count
        }
        dict set result $clock [expr {$sum / $count}]
    }
    return $result
}

# ---------------------------------------------------------------- macro branch
# A chain from the clk pin to a point in the middle of the macro column
# sets the delay. Its last buffer drives one buffer at each macro's clock
# pin.
set clock_net [[$block findBTerm clk] getNet]
set column_x 0
set column_y 0
foreach pin $macro_pins {
    set box [$pin getBBox]
    set column_x [expr {$column_x + (([$box xMin] + [$box xMax]) / 2) / double([llength $macro_pins])}]
    set column_y [expr {$column_y + (([$box yMin] + [$box yMax]) / 2) / double([llength $macro_pins])}]
}

proc build_macro_branch {stages} {
    global macro_pins clock_net root_master stage_master column_x column_y
    set block [ord::get_db_block]
    set spine [odb::dbNet_create $block clk_macro_spine]
    $spine setSigType CLOCK
    set cells [add_chain clk_macro_delay $stages [port_point clk] [list $column_x $column_y] $clock_net $spine]

    set index 0
    foreach pin $macro_pins {
        set box [$pin getBBox]
        set leaf [new_cell $stage_master clk_macro_leaf_$index [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - 8000}]]
        set net [odb::dbNet_create $block clk_macro_$index]
        $net setSigType CLOCK
        [$leaf findITerm A] connect $spine
        [$leaf findITerm X] connect $net
        $pin connect $net
        lappend cells $leaf
        incr index
    }
    return $cells
}

proc remove_macro_branch {} {
    global macro_pins
    set block [ord::get_db_block]
    foreach pin $macro_pins {
        $pin disconnect
    }
    foreach inst [$block getInsts] {
        if {[string match clk_macro_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    foreach net [$block getNets] {
        if {[string match clk_macro_* [$net getName]]} {
            odb::dbNet_destroy $net
        }
    }
}

proc macro_ahead_of {latencies} {
    set sum 0.0
    dict for {pin latency} [dict get $latencies macro] {
        set sum [expr {$sum + $latency}]
    }
    return [expr {[dict get $latencies clk] - $sum / [dict size [dict get $latencies macro]]}]
}

# The first branch measures the delay of one stage, the second is sized
# from it.
set stages 6
set branch [build_macro_branch $stages]
set latencies [leaf_latencies]
set ahead [macro_ahead_of $latencies]
puts $report [format "%-34s %3d stages %8.3f ns ahead" "macro branch, first" $stages $ahead]

set trial_ahead $ahead
remove_macro_branch
set branch [build_macro_branch 2]
set short_ahead [macro_ahead_of [leaf_latencies]]
set stage_delay [expr {($short_ahead - $trial_ahead) / ($stages - 2)}]
set stages [expr {max(1, 2 + int(round(($short_ahead - $macro_ahead) / $stage_delay)))}]

# The chain's ends load it unevenly, so the length is corrected until the
# lead is within one stage of its target.
for {set round 0} {$round < 4} {incr round} {
    remove_macro_branch
    set branch [build_macro_branch $stages]
    set latencies [leaf_latencies]
    set ahead [macro_ahead_of $latencies]
    puts $report [format "%-34s %3d stages %8.3f ns ahead (%.3f ns a stage)" "macro branch" $stages $ahead $stage_delay]
    set correction [expr {int(round(($ahead - $macro_ahead) / $stage_delay))}]
    if {$correction == 0} {
        break
    }
    set stages [expr {max(1, $stages + $correction)}]
}

# ---------------------------------------------------------------- AXI clock root
# The s_axi_aclk tree is small and would reach the register file about 2 ns
# before clk reaches the core, which costs hold buffers on every crossing.
# A chain at its root brings its leaves to the mean clk latency.
set axi_net   [[$block findBTerm s_axi_aclk] getNet]
set axi_loads [$axi_net getITerms]
set axi_root  [[lindex $axi_loads 0] getInst]
set axi_tree  [odb::dbNet_create $block s_axi_aclk_tree]
$axi_tree setSigType CLOCK
foreach load $axi_loads {
    $load disconnect
    $load connect $axi_tree
}
# The delay of a stage is measured on a first chain, and the chain is then
# sized from it, twice.
set axi_start [dict get $latencies s_axi_aclk]
set axi_stages 16
for {set round 0} {$round < 3} {incr round} {
    add_chain s_axi_aclk_delay $axi_stages [port_point s_axi_aclk] [instance_point $axi_root] $axi_net $axi_tree
    set latencies [leaf_latencies]
    set axi_gap [expr {[dict get $latencies clk] - [dict get $latencies s_axi_aclk]}]
    set axi_stage_delay [expr {([dict get $latencies s_axi_aclk] - $axi_start) / $axi_stages}]
    puts $report [format "%-34s %3d stages %8.3f ns behind clk" "s_axi_aclk root chain" $axi_stages [expr {-$axi_gap}]]
    if {abs($axi_gap) < $axi_stage_delay || $round == 2} {
        break
    }
    foreach inst [$block getInsts] {
        if {[string match s_axi_aclk_delay_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    foreach net [$block getNets] {
        if {[string match s_axi_aclk_delay_* [$net getName]]} {
            odb::dbNet_destroy $net
        }
    }
    set axi_stages [expr {max(1, $axi_stages + int(round($axi_gap / $axi_stage_delay)))}]
}


puts $report [format "%-34s %8.3f ns" "clk mean register latency" [dict get $latencies clk]]
puts $report [format "%-34s %8.3f ns" "s_axi_aclk mean register latency" [dict get $latencies s_axi_aclk]]
dict for {pin latency} [dict get $latencies macro] {
    puts $report [format "%-34s %8.3f ns" $pin $latency]
}
flush $report

set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# ---------------------------------------------------------------- timing repair
# Port budgets follow the tree, so the constraints are read again now that
# it is built.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC_FILE)
read_sdc $::env(FLOW_DIR)/../constraints/flow_test_ports.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree builder moves each clock gate to its registers, which leaves
# some enable nets hundreds of microns long. Electrical repair buffers them
# before timing repair.
repair_design_helper
estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_metrics 4 "cts final"

set latencies [leaf_latencies]
puts $report [format "%-34s %8.3f ns" "after repair, clk mean" [dict get $latencies clk]]
puts $report [format "%-34s %8.3f ns" "after repair, macros ahead" [macro_ahead_of $latencies]]
close $report

orfs_write_db  $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_cts.sdc
