# ============================================================================
# grt_skew.tcl : delay for the earliest clk leaves on the global routes
# ============================================================================

# Sourced by flow/global_route.tcl after the first route. The trim of
# flow/clock_skew.tcl works on placement estimates, which rank the gated
# branches wrongly: on release 1.3's final database the routed latency of
# a register lay 0.17 to 0.48 ns under its placement estimate, by branch,
# and only 0.21 to 0.39 ns under its global-route estimate (99% of the
# registers). Here the registers of each leaf net whose mean latency on the
# global routes lies more than the goal under the latest register move to
# a chain of buffers hung on that net, ahead of the setup and hold repair
# of this stage, which then see the new arrivals. A chain is cut short
# where the paths that its registers launch would keep under
# grt_skew_setup_floor of setup slack.

set grt_skew_master      [[ord::get_db] findMaster sg13g2_buf_4]
set grt_skew_setup_floor 0.10
set grt_skew_added       0

# Mean slow-corner latency of the registers of each clk leaf net, their
# clock pins in ::grt_leaf_pins, and the latest register latency.
proc grt_leaf_means {} {
    set sums [dict create]
    set ::grt_leaf_pins [dict create]
    set latest 0.0
    foreach pin [all_registers -clock clk -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set latency [get_property $pin arrival_max_rise]
        set latest [expr {max($latest, $latency)}]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set name [[$iterm getNet] getName]
        dict lappend ::grt_leaf_pins $name $iterm
        dict update sums $name entry {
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

# The least setup slack of the paths that the registers of a leaf launch.
proc grt_launch_slack {iterms} {
    set least 1e9
    foreach iterm $iterms {
        set inst [$iterm getInst]
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            set pin [get_pins -quiet [string map {\\ ""} "[$inst getName]/[[$output getMTerm] getName]"]]
            if {$pin eq ""} {
                continue
            }
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack]} {
                set least [expr {min($least, $slack)}]
            }
        }
    }
    return $least
}

proc grt_skew_trim {goal rounds} {
    global grt_skew_master grt_skew_setup_floor grt_skew_added
    set block [ord::get_db_block]
    # A stage drives the next one or the leaf's registers, so that the
    # first round plans with a long stage and undershoots, and later rounds
    # plan with the delay that the chains of the round before took.
    set stage_delay 0.15
    for {set round 0} {$round < $rounds} {incr round} {
        lassign [grt_leaf_means] means latest
        set floor [expr {$latest - $goal}]
        set plans {}
        set guarded 0
        dict for {name mean} $means {
            if {$mean >= $floor} {
                continue
            }
            set pins [dict get $::grt_leaf_pins $name]
            set stages [expr {int(floor(($floor - $mean) / $stage_delay))}]
            set room [expr {int(floor(([grt_launch_slack $pins] - $grt_skew_setup_floor) / $stage_delay))}]
            if {$room < $stages} {
                incr guarded
                set stages $room
            }
            if {$stages >= 1} {
                lappend plans [list $name $stages $mean]
            }
        }
        set first_pins [dict create]
        foreach plan $plans {
            lassign $plan name stages mean
            set pins [dict get $::grt_leaf_pins $name]
            dict set first_pins $name [lindex $pins 0]
            set sum_x 0.0
            set sum_y 0.0
            foreach pin $pins {
                set box [[$pin getInst] getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
                $pin disconnect
            }
            set x [expr {int($sum_x / [llength $pins])}]
            set y [expr {int($sum_y / [llength $pins])}]
            set net [$block findNet $name]
            for {set stage 0} {$stage < $stages} {incr stage} {
                set cell [odb::dbInst_create $block $grt_skew_master clk_grt_skew_$grt_skew_added]
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
                [$cell findITerm A] connect $net
                set net [odb::dbNet_create $block clk_grt_skew_net_$grt_skew_added]
                $net setSigType CLOCK
                [$cell findITerm X] connect $net
                incr grt_skew_added
            }
            foreach pin $pins {
                $pin connect $net
            }
        }
        puts [format "grt_skew: round %d, %d leaf nets under %.3f ns (latest %.3f ns), %d held by setup, %d buffers in all" \
            $round [llength $plans] $floor $latest $guarded $grt_skew_added]
        if {![llength $plans]} {
            break
        }
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![string match clk_grt_skew_* [$inst getName]]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        route_all

        # the delay that this round's chains took, a stage
        lassign [grt_leaf_means] after latest_after
        set added 0.0
        set count 0
        foreach plan $plans {
            lassign $plan name stages mean
            set chain_net [[dict get $first_pins $name] getNet]
            set moved [dict get $after [$chain_net getName]]
            set added [expr {$added + ($moved - $mean) / $stages}]
            incr count
        }
        if {$count} {
            set stage_delay [expr {max(0.05, $added / $count)}]
        }
        puts [format "grt_skew: round %d chains took %.3f ns a stage" $round $stage_delay]
    }
    lassign [grt_leaf_means] means latest
    set earliest $latest
    dict for {name mean} $means {
        set earliest [expr {min($earliest, $mean)}]
    }
    puts [format "grt_skew: clk leaf spread %.3f ns on the global routes (leaf net means %.3f to %.3f ns)" \
        [expr {$latest - $earliest}] $earliest $latest]
}
