# ============================================================================
# eco_setup.tcl : setup repair on the extraction of the routed repair's
#                 own reroute
# ============================================================================

# Sourced by flow/routed_eco.tcl after its whole reroute. The routed
# repair sizes gates on the extraction of the first detailed route and
# then routes every signal net again, so its last slack is that of other
# wires: in trial eco_fanout_b the repair took setup to +0.074 ns on the
# first extraction and the reroute to -0.021 ns at sign-off (one clock
# gate enable). Here the reroute is extracted, and while the worst setup
# slack of the slow corner is under ECO_SETUP_GOAL, gates are sized up
# and pins swapped towards that goal, hold is repaired without leave to
# break it, the changed cells alone are legalized, and every net of a
# changed cell is routed again (specification, section 7.5). In trial
# eco_setup_b, on the same routed database, one round sized one gate,
# swapped the pins of one and put in two hold buffers, one of them at a
# memory's pin, so that the memory's 609 nets were routed again (clean
# after four passes); the next extraction read +0.063 ns and the round
# ended.

# Master and pin nets of every instance, to tell the cells that the repair
# changed.
proc eco_setup_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] $pins]
    }
    return $state
}

proc eco_setup_worst {} {
    return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

# One round. Returns the number of changed cells, 0 when the slack was
# already at the goal or the repair changed nothing. A cell counts as
# changed when its master or the net on any of its pins changed.
proc eco_setup_round {goal iterations hold_margin round route_args} {
    set block [ord::get_db_block]
    extract_and_load setup_$round
    set worst [eco_setup_worst]
    puts [format "eco_setup: round %d, worst setup slack %.3f ns on the extraction, goal %.3f ns" $round $worst $goal]
    if {$worst >= $goal} {
        return 0
    }
    set before [eco_setup_state]
    global_route -start_incremental
    repair_timing -setup -setup_margin $goal -sequence sizeup,swap \
        -repair_tns 100 -max_iterations $iterations -verbose
    repair_timing -hold -setup_margin $goal -hold_margin $hold_margin -verbose
    return [eco_route_changed $before "setup round $round" $route_args 0]
}

# Legalizes the cells changed since state before, with every other cell
# locked, ends the incremental global route and routes every net of a
# changed, new or removed cell again. Fill cells, when filled is 1, come
# out only once a cell has changed. Returns the number of changed cells.
proc eco_route_changed {before title route_args filled} {
    set block [ord::get_db_block]
    set after [eco_setup_state]
    set changed [dict create]
    set nets [dict create]
    dict for {name entry} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $entry} {
            continue
        }
        dict set changed $name 1
        foreach {pin net} [lindex $entry 1] {
            if {$net ne ""} {
                dict set nets $net 1
            }
        }
    }
    dict for {name entry} $before {
        if {[dict exists $after $name] && [dict get $after $name] eq $entry} {
            continue
        }
        dict set changed $name 1
        foreach {pin net} [lindex $entry 1] {
            if {$net ne ""} {
                dict set nets $net 1
            }
        }
    }
    puts "eco_setup: $title changed [dict size $changed] cells on [dict size $nets] nets"
    if {[dict size $changed] == 0} {
        global_route -end_incremental -allow_congestion
        return 0
    }
    if {$filled} {
        remove_fillers
    }

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
    check_placement -verbose
    global_route -end_incremental -allow_congestion

    set rerouted 0
    dict for {name -} $nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "eco_setup: wires of $rerouted nets taken out for detailed routing"
    detailed_route {*}$route_args
    if {![design_is_routed]} {
        error "eco_setup: the design has unrouted nets after $title"
    }
    return [dict size $changed]
}

# ---------------------------------------------------------------- last judgement
# The setup and antenna rounds change cells and wires after the electrical
# step has judged the pins: in a rebuild of release 1.2 a register output
# that the flow's last report listed at its limit (0.30 pF) reached
# 304.1 fF at sign-off. Every change is therefore followed by an
# extraction on which slew, capacitance, setup, hold and the antenna
# ratios are judged again. Pins within margin of a limit get a stronger
# driver (flow/eco_electrical.tcl), setup and hold misses are repaired
# with no leave to break the other, gates over the antenna ratios get a
# diode, and the changed cells are legalized and their nets routed again.
# Returns the number of changed cells, 0 when the extraction was clean.
proc eco_last_round {margin iterations round route_args} {
    extract_and_load last_$round
    report_state "extracted parasitics ahead of last round $round"
    set setup [eco_setup_worst]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set antenna_report $::env(REPORTS_DIR)/5_4_eco_antennas_last_$round.rpt
    set antenna_nets [check_antennas -report_file $antenna_report]
    puts [format "eco_setup: last round %d, setup %.3f ns, hold %.3f ns, %d antenna nets" \
        $round $setup $hold $antenna_nets]

    set before [eco_setup_state]
    global_route -start_incremental
    if {$setup < 0} {
        repair_timing -setup -setup_margin 0.0 -sequence sizeup,swap \
            -repair_tns 100 -max_iterations $iterations -verbose
    }
    if {$hold < 0} {
        repair_timing -hold -hold_margin 0.0 -verbose
    }
    eco_electrical_repair $margin
    if {$antenna_nets > 0} {
        eco_antenna_diodes $antenna_report 1.0 eco_antenna_last_$round
    }
    return [eco_route_changed $before "last round $round" $route_args 1]
}
