# ============================================================================
# eco_skew.tcl : delay for early clk branches, on the extracted parasitics
# ============================================================================

# Sourced by flow/routed_eco.tcl once the detailed route is extracted, when
# ECO_SKEW_GOAL is above zero. The tree step trims the register skew of clk
# on placement estimates (flow/clock_skew.tcl); in run signoff_fifth the
# routed registers then spread over 0.509 ns at the slow corner against
# the 0.40 ns of the specification, section 7.4. The spread lay between
# whole gated branches, each within about 0.02 ns: the vector input's tap
# port branches were latest (2.81 to 2.83 ns), the solver, CORDIC and Gram
# capture branches earliest (2.32 to 2.40 ns).
#
# Each clock buffer or clock gate of clk, from the root down, is judged by
# the registers under it: if the earliest lies more than ECO_SKEW_GOAL
# under the latest register of clk, and the whole subtree can be delayed by
# the shortfall without its latest register passing the latest of clk, a
# chain of buffers goes in ahead of that element's clock input, at the
# element, provided that the paths its registers launch keep
# ECO_SKEW_SLACK of setup slack after the delay. Otherwise the element's
# clock loads are judged in turn. A
# subtree that holds a memory clock pin is never delayed, since the memory
# leads are set on their own branch (flow/clock_tree.tcl). The chain's nets
# are a few microns long and are timed without parasitics until the
# reroute; the nets that the repair does not touch keep their extracted
# parasitics, so the measure after each round stands for the routed tree.

# A sg13g2_buf_4 stage ahead of a clock buffer added 0.11 to 0.12 ns at
# the slow corner on run signoff_fifth's database, so chains are sized at
# 0.11 ns a stage and a subtree is delayed only if 0.13 ns a stage keeps
# its latest register at or under the latest of clk.
set eco_skew_master [[ord::get_db] findMaster sg13g2_buf_4]
set eco_skew_stage  0.11
set eco_skew_bound  0.13
set eco_skew_added  0

# The clock output of a clock tree element, or "" for a leaf.
proc eco_skew_output {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $master]} {
        return X
    }
    if {[regexp {^sg13g2_inv_\d+$} $master]} {
        return Y
    }
    if {[$inst findITerm GCLK] ne "NULL"} {
        return GCLK
    }
    return ""
}

# The clock input of a clock tree element.
proc eco_skew_input {inst} {
    if {[$inst findITerm GCLK] ne "NULL"} {
        return [$inst findITerm CLK]
    }
    return [$inst findITerm A]
}

# Slow-corner latency (ns) of every register clock pin of clk, keyed by
# instance name; memory clock pins get the key macro. The worst setup
# slack of the paths that each register launches goes to ::eco_skew_launch.
proc eco_skew_latencies {} {
    # After the netlist edits, the incremental timing update left stale
    # arrivals in a trial (worst slack -10.17 ns where every endpoint had
    # +0.12 ns or more), so the delays and arrivals are computed afresh.
    sta::delays_invalid
    sta::arrivals_invalid
    set result [dict create]
    set ::eco_skew_launch [dict create]
    foreach pin [all_registers -clock clk -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        set latency [expr {[get_property $pin arrival_max_rise] + 0.0}]
        if {[[$inst getMaster] isBlock]} {
            dict set result [$inst getName] macro
            continue
        }
        dict set result [$inst getName] $latency
        set slack 1e9
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
            set value [get_property $output slack_max]
            if {[string is double -strict $value]} {
                set slack [expr {min($slack, $value)}]
            }
        }
        dict set ::eco_skew_launch [$inst getName] $slack
    }
    return $result
}

# Earliest and latest register latency under a clock net, whether a
# memory lies under it, and the worst setup slack that its registers
# launch: {min max has_macro launch_slack}.
proc eco_skew_span {net latencies} {
    set low 1e9
    set high -1e9
    set macro 0
    set launch 1e9
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [eco_skew_output $inst]
        if {$output ne "" && [[$iterm getMTerm] getName] in {A CLK}} {
            set next [[$inst findITerm $output] getNet]
            if {$next ne "NULL"} {
                lassign [eco_skew_span $next $latencies] l h m s
                set low  [expr {min($low, $l)}]
                set high [expr {max($high, $h)}]
                set macro [expr {$macro || $m}]
                set launch [expr {min($launch, $s)}]
            }
            continue
        }
        set name [$inst getName]
        if {[dict exists $latencies $name]} {
            set value [dict get $latencies $name]
            if {$value eq "macro"} {
                set macro 1
            } else {
                set low  [expr {min($low, $value)}]
                set high [expr {max($high, $value)}]
                set launch [expr {min($launch, [dict get $::eco_skew_launch $name])}]
            }
        }
    }
    return [list $low $high $macro $launch]
}

# A chain of stages buffers ahead of the clock input of inst.
proc eco_skew_chain {inst stages} {
    global eco_skew_master eco_skew_added
    set block [ord::get_db_block]
    set input [eco_skew_input $inst]
    set parent [$input getNet]
    lassign [$inst getLocation] x y
    $input disconnect
    set net $parent
    for {set stage 0} {$stage < $stages} {incr stage} {
        set cell [odb::dbInst_create $block $eco_skew_master eco_skew_$eco_skew_added]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        set net [odb::dbNet_create $block eco_skew_net_$eco_skew_added]
        $net setSigType CLOCK
        [$cell findITerm X] connect $net
        incr eco_skew_added
    }
    $input connect $net
}

# Judges the clock elements on net, from the root down, and delays each
# early subtree that can take it. Returns the number of chains added.
proc eco_skew_trim {net latencies floor latest} {
    global eco_skew_stage eco_skew_bound
    set chains 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [eco_skew_output $inst]
        if {$output eq "" || [[$iterm getMTerm] getName] ni {A CLK}} {
            continue
        }
        set next [[$inst findITerm $output] getNet]
        if {$next eq "NULL"} {
            continue
        }
        lassign [eco_skew_span $next $latencies] low high macro launch
        if {$low >= $floor} {
            continue
        }
        set need [expr {$floor - $low}]
        set stages [expr {max(1, int(round($need / $eco_skew_stage)))}]
        set delay [expr {$stages * $eco_skew_bound}]
        if {!$macro && $high + $delay <= $latest && $launch - $delay >= $::env(ECO_SKEW_SLACK)} {
            puts [format "eco_skew: %d stages ahead of %s (registers %.3f to %.3f ns, launch slack %.3f ns)" \
                $stages [$inst getName] $low $high $launch]
            eco_skew_chain $inst $stages
            incr chains
        } else {
            set added [eco_skew_trim $next $latencies $floor $latest]
            if {$added == 0 && $::env(ECO_SKEW_VERBOSE)} {
                puts [format "eco_skew: %s left early (registers %.3f to %.3f ns, launch slack %.3f ns, memory %d)" \
                    [$inst getName] $low $high $launch $macro]
            }
            incr chains $added
        }
    }
    return $chains
}

set eco_skew_root [[[ord::get_db_block] findBTerm clk] getNet]
for {set eco_skew_round 0} {$eco_skew_round < 2} {incr eco_skew_round} {
    set latencies [eco_skew_latencies]
    set values {}
    dict for {name value} $latencies {
        if {$value ne "macro"} {
            lappend values $value
        }
    }
    set latest   [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    set floor [expr {$latest - $::env(ECO_SKEW_GOAL)}]
    puts [format "eco_skew: round %d, clk registers %.3f to %.3f ns (skew %.3f ns), floor %.3f ns" \
        $eco_skew_round $earliest $latest [expr {$latest - $earliest}] $floor]
    if {$earliest >= $floor} {
        break
    }
    set chains [eco_skew_trim $eco_skew_root $latencies $floor $latest]
    puts "eco_skew: round $eco_skew_round added $chains chains, $eco_skew_added buffers in all"
    if {$chains == 0} {
        break
    }
}
set latencies [eco_skew_latencies]
set values {}
dict for {name value} $latencies {
    if {$value ne "macro"} {
        lappend values $value
    }
}
puts [format "eco_skew: after the trim, clk registers %.3f to %.3f ns (skew %.3f ns) before the reroute" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
