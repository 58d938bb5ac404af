# ============================================================================
# clock_skew.tcl : delay for the earliest register leaves of clk
# ============================================================================

# Sourced by flow/clock_tree.tcl once the trees, the macro branch and the
# AXI root chain are built. The tree builder balances gated branches
# against free ones only coarsely: in run signoff_fourth the clk register
# leaves spread over 0.553 ns on the extracted parasitics, the pair
# evaluator's earliest by 0.28 ns under the mean (specification, section
# 7.4). The registers of each leaf net whose registers' mean latency lies
# more than skew_goal under the latest register leaf move to a chain of
# buffers hung on that net, sized from an assumed delay of a stage, and the
# measure is taken again after each round.

set skew_goal     0.30
set skew_master   [[ord::get_db] findMaster sg13g2_buf_4]
set skew_rounds   3
set skew_added    0

# Mean slow-corner latency of the registers on each clk leaf net, in ns,
# and the latest register latency. The register clock pins of each leaf
# net are left in ::leaf_pins.
proc clk_leaf_nets {} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set sums [dict create]
    set ::leaf_pins [dict create]
    set latest 0.0
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set latency [expr {[dict get $corners slow] * 1e9}]
        set latest [expr {max($latest, $latency)}]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set net [$iterm getNet]
        dict lappend ::leaf_pins [$net getName] $iterm
        dict update sums [$net getName] entry {
            if {![info exists entry]} {
                set entry {0.0 0}
            }
            lassign $entry sum count
            set entry [list [expr {$sum + $latency}] [expr {$count + 1}]]
        }
    }
    set means [dict create]
    dict for {name entry} $sums {
        lassign $entry sum count
        dict set means $name [expr {$sum / $count}]
    }
    return [list $means $latest]
}

set stage_delay 0.09
for {set round 0} {$round < $skew_rounds} {incr round} {
    lassign [clk_leaf_nets] means latest
    set floor [expr {$latest - $skew_goal}]
    set early 0
    dict for {name mean} $means {
        if {$mean >= $floor} {
            continue
        }
        set leaf [$block findNet $name]
        set pins [dict get $::leaf_pins $name]
        set stages [expr {int(round(($floor - $mean) / $stage_delay))}]
        if {$stages < 1} {
            continue
        }
        incr early
        # The chain hangs on the leaf net and drives only its registers, so
        # that nothing else on the net is delayed.
        set sum_x 0.0
        set sum_y 0.0
        foreach pin $pins {
            lassign [instance_point [$pin getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            $pin disconnect
        }
        set x [expr {$sum_x / [llength $pins]}]
        set y [expr {$sum_y / [llength $pins]}]
        set net $leaf
        for {set stage 0} {$stage < $stages} {incr stage} {
            set cell [new_cell $skew_master clk_skew_${skew_added} $x $y]
            [$cell findITerm A] connect $net
            set net [odb::dbNet_create $block clk_skew_net_${skew_added}]
            $net setSigType CLOCK
            [$cell findITerm X] connect $net
            incr skew_added
        }
        foreach pin $pins {
            $pin connect $net
        }
    }
    puts $report [format "%-34s %3d leaf nets under %.3f ns (latest %.3f ns), %d buffers in all" \
        "skew round $round" $early $floor $latest $skew_added]
    if {$early == 0} {
        break
    }
    set_placement_padding -global \
        -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement
}
lassign [clk_leaf_nets] means latest
set earliest $latest
dict for {name mean} $means {
    set earliest [expr {min($earliest, $mean)}]
}
puts $report [format "%-34s %8.3f ns (leaf net means %.3f to %.3f ns)" \
    "clk leaf spread after trim" [expr {$latest - $earliest}] $earliest $latest]
