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
set macro_ahead   1.20

# ---------------------------------------------------------------- macro clock pins
# The SRAMs leave the register tree before it is built. They get a branch of
# their own from the clk pin afterwards, timed to reach them 1.20 ns ahead
# of the register leaves on placement parasitics. The routed register trees
# come out faster than their estimate (in release 1.3 the mean lead fell
# from 0.980 to 0.840 ns), which brings the routed lead to the middle of the
# 0.8 to 1.3 ns window (specification, section 7.4).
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
# Liberty's fanout limit of 8 binds clock nets too. The tree builder's
# dummy loads are left out: on release 1.3's placement they changed the
# skew within a gated branch by 0.01 ns at most and cost 1.24 mW of clock
# power (specification, section 7.4).
log_cmd clock_tree_synthesis \
    -dont_use_dummy_load \
    -sink_clustering_enable \
    -sink_clustering_size     $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -repair_clock_nets

# ---------------------------------------------------------------- leaves across memories
source $::env(FLOW_DIR)/clock_leaves.tcl
lassign [split_clock_leaves] leaves_split loads_moved drivers_moved spans_left
puts $report [format "%-34s %3d nets, %d loads" "clock leaves split at memories" $leaves_split $loads_moved]
puts $report [format "%-34s %3d" "clock drivers moved to loads" $drivers_moved]
puts $report [format "%-34s %3d" "clock nets still across" $spans_left]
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

# ---------------------------------------------------------------- register skew
# The earliest register leaves get delay (flow/clock_skew.tcl), before the
# macro branch and the AXI root chain are sized from the mean latency.
source $::env(FLOW_DIR)/clock_skew.tcl

# ---------------------------------------------------------------- macro branch
# A chain from the clk pin runs north along the west edge of the macro
# block to a hub level with the middle of the macros' pin channels. From the
# hub each macro gets a leg of its own: north or south along the same edge,
# then east along its pin channel to its clock pin, with the same number of
# buffers on every leg and no net longer than about a fifth of the longest
# leg. In run signoff_fourth one spine net drove a buffer at each macro
# clock pin across the macro block; routed, it reached the two southern
# macros 0.27 ns later than the northern ones (0.526 ns against 0.257 ns in
# their leaf buffers' delay), and their leads fell to 0.73 and 0.76 ns.
set clock_net [[$block findBTerm clk] getNet]

# The point in each macro's pin channel below or above its clock pin, 8 um
# off the macro edge.
set macro_points {}
set macro_west 1e12
foreach pin $macro_pins {
    set box  [$pin getBBox]
    set mbox [[$pin getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMax] >= [$mbox yMax] - 1000} {
        set y [expr {[$box yMax] + 8000}]
    } else {
        set y [expr {[$box yMin] - 8000}]
    }
    lappend macro_points [list $x $y]
    set macro_west [expr {min($macro_west, [$mbox xMin])}]
}
set hub_x [expr {$macro_west - 20000}]
set hub_y 0.0
foreach point $macro_points {
    set hub_y [expr {$hub_y + [lindex $point 1] / double([llength $macro_points])}]
}

# The legs' paths: along the west edge to the channel, then east.
set leg_paths {}
set longest 0
foreach point $macro_points {
    lassign $point x y
    set path [list [list $hub_x $hub_y] [list $hub_x $y] [list $x $y]]
    lappend leg_paths $path
    set longest [expr {max($longest, abs($y - $hub_y) + abs($x - $hub_x))}]
}
set leg_stages [expr {max(1, int(ceil($longest / 300000.0)))}]

# The chain from the clk pin has a buffer at least every 300 um too, so that
# no net of the branch is long enough for its routed delay to stray far
# from the placement estimate.
lassign [port_point clk] port_x port_y
set chain_least [expr {max(1, int(ceil((abs($hub_x - $port_x) + abs($hub_y - $port_y)) / 300000.0)))}]

# Buffers along a path of straight pieces, the first at its start and the
# rest evenly spaced, between the net in and a new net out.
proc add_path_chain {prefix stages path net_in net_out} {
    global stage_master
    set pieces {}
    set total 0.0
    for {set i 1} {$i < [llength $path]} {incr i} {
        lassign [lindex $path [expr {$i - 1}]] x0 y0
        lassign [lindex $path $i] x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        lappend pieces [list $x0 $y0 $x1 $y1 $length]
        set total [expr {$total + $length}]
    }
    set cells {}
    set net $net_in
    for {set stage 0} {$stage < $stages} {incr stage} {
        set along [expr {$total * $stage / double($stages)}]
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1 length
            if {$along <= $length || $piece eq [lindex $pieces end]} {
                set fraction [expr {$length > 0 ? min(1.0, $along / $length) : 0.0}]
                set x [expr {$x0 + ($x1 - $x0) * $fraction}]
                set y [expr {$y0 + ($y1 - $y0) * $fraction}]
                break
            }
            set along [expr {$along - $length}]
        }
        set inst [new_cell $stage_master ${prefix}_$stage $x $y]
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

puts $report [format "%-34s %3d stages, hub at %.0f %.0f um" "macro legs" $leg_stages [expr {$hub_x / 1000.0}] [expr {$hub_y / 1000.0}]]
puts $report [format "%-34s %3d stages" "macro chain, least" $chain_least]

proc build_macro_branch {stages} {
    global macro_pins clock_net leg_paths leg_stages hub_x hub_y
    set block [ord::get_db_block]
    set hub [odb::dbNet_create $block clk_macro_hub]
    $hub setSigType CLOCK
    lassign [port_point clk] port_x port_y
    set cells [add_path_chain clk_macro_delay $stages \
        [list [list $port_x $port_y] [list $hub_x $port_y] [list $hub_x $hub_y]] $clock_net $hub]
    set index 0
    foreach pin $macro_pins path $leg_paths {
        set net [odb::dbNet_create $block clk_macro_$index]
        $net setSigType CLOCK
        lappend cells {*}[add_path_chain clk_macro_leg_${index} $leg_stages $path $hub $net]
        $pin connect $net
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
set stages [expr {max($chain_least, 2 + int(round(($short_ahead - $macro_ahead) / $stage_delay)))}]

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
    set next [expr {max($chain_least, $stages + $correction)}]
    if {$next == $stages} {
        break
    }
    set stages $next
}

# ---------------------------------------------------------------- register root delay
# At its least length the macro branch can still lead by too little, and
# the lead is then whatever the register trees' latency happens to be. A
# chain beside the clk pin, ahead of the register trees' root net, delays
# every register leaf alike, sized from the measured lead as the macro
# branch is.
proc build_root_chain {stages} {
    global clock_net
    set block [ord::get_db_block]
    set root [odb::dbNet_create $block clk_regs_root]
    $root setSigType CLOCK
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal] && ![string match clk_macro_* [[$iterm getInst] getName]]} {
            $iterm disconnect
            $iterm connect $root
        }
    }
    lassign [port_point clk] x y
    return [add_chain clk_root_delay $stages [list $x $y] [list $x [expr {$y + 40000}]] $clock_net $root]
}

proc remove_root_chain {} {
    global clock_net
    set block [ord::get_db_block]
    set root [$block findNet clk_regs_root]
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $clock_net
        }
    }
    foreach inst [$block getInsts] {
        if {[string match clk_root_delay_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    foreach net [$block getNets] {
        if {[string match clk_root_delay_* [$net getName]]} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbNet_destroy $root
}

set root_stages 0
if {$stages == $chain_least && $ahead < $macro_ahead - $stage_delay} {
    set root_start $ahead
    set root_stages 4
    build_root_chain $root_stages
    set latencies [leaf_latencies]
    set ahead [macro_ahead_of $latencies]
    set root_stage_delay [expr {max(0.02, ($ahead - $root_start) / $root_stages)}]
    puts $report [format "%-34s %3d stages %8.3f ns ahead (%.3f ns a stage)" "register root chain, first" $root_stages $ahead $root_stage_delay]
    for {set round 0} {$round < 3} {incr round} {
        set next [expr {max(1, $root_stages + int(round(($macro_ahead - $ahead) / $root_stage_delay)))}]
        if {$next == $root_stages} {
            break
        }
        remove_root_chain
        set root_stages $next
        build_root_chain $root_stages
        set latencies [leaf_latencies]
        set ahead [macro_ahead_of $latencies]
        puts $report [format "%-34s %3d stages %8.3f ns ahead" "register root chain" $root_stages $ahead]
    }
}
puts $report [format "%-34s %3d stages" "register root chain" $root_stages]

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

# ---------------------------------------------------------------- hold delays apart
source $::env(FLOW_DIR)/hold_apart.tcl
hold_apart $hold_setup_floor
repair_timing -hold -setup_margin $hold_setup_floor -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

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
