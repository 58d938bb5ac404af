# ============================================================================
# clock_report.tcl : clock tree latency, skew, fanout and memory spans
# ============================================================================

# openroad -exit scripts/clock_report.tcl, with CLOCK_ODB (database with a
# built tree), CLOCK_LIBS (slow-corner Liberty files), CLOCK_SDC
# (functional constraints), CLOCK_RC (layer resistance and capacitance),
# CLOCK_REPORT (report file) and optionally CLOCK_SPEF in the environment.
# Exits 1 on any miss.

set failures 0
set report_lines {}
proc say {line} {
    global report_lines
    puts $line
    lappend report_lines $line
}
proc fail {message} {
    global failures
    say "FAIL  $message"
    incr failures
}

# ---------------------------------------------------------------- limits
# The specification asks for macro clocks 0.8 to 1.3 ns ahead of the
# register leaves at the slow corner, a register skew of at most 0.40 ns on
# each clock, and a clock fanout of at most 8.
set ahead_min   0.8
set ahead_max   1.3
set skew_max    0.40
set fanout_max  8
set clock_names {clk s_axi_aclk}

# ---------------------------------------------------------------- design and timing
foreach name {CLOCK_ODB CLOCK_SDC CLOCK_RC CLOCK_REPORT CLOCK_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
foreach file [list $::env(CLOCK_ODB) $::env(CLOCK_SDC) $::env(CLOCK_RC) {*}$::env(CLOCK_LIBS)] {
    if {![file readable $file]} {
        puts "FAIL  cannot read $file"
        exit 1
    }
}

foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_db $::env(CLOCK_ODB)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# The slow corner's wires: flow/parasitics.tcl scales the estimates, and a
# SPEF, which the flow extracts at the typical corner, is read with its
# capacitance scaled by CLOCK_CAP_SCALE (1.12 for slow, as sign-off's slow
# corner reads the same extraction).
set ::parasitics_corner slow
source $::env(CLOCK_RC)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    if {![info exists ::env(CLOCK_CAP_SCALE)] || ![string is double -strict $::env(CLOCK_CAP_SCALE)]} {
        puts "FAIL  CLOCK_CAP_SCALE is not set to a number"
        exit 1
    }
    set in [open $::env(CLOCK_SPEF) r]
    set text [read $in]
    close $in
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::env(CLOCK_CAP_SCALE) PF" text] != 1} {
        puts "FAIL  no '*C_UNIT 1 PF' line in $::env(CLOCK_SPEF)"
        exit 1
    }
    set scaled [file join [file dirname $::env(CLOCK_REPORT)] slow_scaled.spef]
    set out [open $scaled w]
    puts -nonewline $out $text
    close $out
    read_spef $scaled
    set parasitics "SPEF $::env(CLOCK_SPEF), capacitance x $::env(CLOCK_CAP_SCALE)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

set block [ord::get_db_block]
say "clock_report.tcl: $::env(CLOCK_ODB), slow corner, parasitics $parasitics"

# ---------------------------------------------------------------- clock nets
# Walk each clock from its port through buffers, inverters and clock gates.
# Every other input on a clock net is a leaf.
proc clock_output {inst} {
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

set largest_fanout 0
set clock_diodes 0
set leaf_nets [dict create]
set over_limit {}
set buffer_count 0
foreach clock $clock_names {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "no clock port $clock"
        continue
    }
    set pending [list [$port getNet]]
    set seen [dict create]
    set fanout($clock) 0
    set nets($clock) 0
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        incr nets($clock)
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            # An antenna diode is capacitance on the net, which the
            # parasitics carry, and not fanout: sign-off counts it so, and
            # so does the flow's Liberty (flow/flow_liberty.py).
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
                incr clock_diodes
                continue
            }
            incr loads
            set output [clock_output $inst]
            if {$output ne "" && [[$iterm getMTerm] getName] in {A CLK}} {
                set next [[$inst findITerm $output] getNet]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
                if {$output ne "GCLK"} {
                    incr buffer_count
                }
            } elseif {![[$inst getMaster] isBlock]} {
                dict set leaf_nets $net 1
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                incr loads
            }
        }
        set fanout($clock) [expr {max($fanout($clock), $loads)}]
        if {$loads > $fanout_max} {
            lappend over_limit [list $loads [string map {\\ ""} [$net getName]] $clock]
        }
    }
    set largest_fanout [expr {max($largest_fanout, $fanout($clock))}]
}

# ---------------------------------------------------------------- leaves
# Latency is the late arrival of the rising clock edge at each clock pin.
proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]] == 0} {
        lappend unclocked [get_full_name $pin]
    }
}

foreach clock $clock_names {
    set register_latency($clock) {}
    set register_pins($clock) {}
    set macro_pins($clock) {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set latency [get_property $pin arrival_max_rise]
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            lappend macro_pins($clock) [list [get_full_name $pin] $latency]
        } else {
            lappend register_latency($clock) $latency
            lappend register_pins($clock) [list [get_full_name $pin] $latency]
        }
    }
}

# ---------------------------------------------------------------- report
say ""
say [format "%-12s %8s %8s %8s %8s %8s %6s %8s" clock leaves "min ns" "mean ns" "max ns" "skew ns" nets fanout]
foreach clock $clock_names {
    set values $register_latency($clock)
    if {![llength $values]} {
        fail "no register leaf on $clock"
        continue
    }
    set minimum [tcl::mathfunc::min {*}$values]
    set maximum [tcl::mathfunc::max {*}$values]
    set average($clock) [mean $values]
    say [format "%-12s %8d %8.3f %8.3f %8.3f %8.3f %6d %8d" $clock [llength $values] \
        $minimum $average($clock) $maximum [expr {$maximum - $minimum}] $nets($clock) $fanout($clock)]
    set skew($clock) [expr {$maximum - $minimum}]
}
foreach clock $clock_names {
    if {![info exists skew($clock)]} {
        continue
    }
    set ranked [lsort -real -index 1 $register_pins($clock)]
    foreach entry [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]] {
        say [format "  %-10s %-60s %8.3f ns" $clock [lindex $entry 0] [lindex $entry 1]]
    }
    if {$skew($clock) > $skew_max} {
        fail [format "%s register skew %.3f ns, over %.2f ns" $clock $skew($clock) $skew_max]
    }
}
say "clock buffers and inverters in the trees: $buffer_count"
if {$buffer_count == 0} {
    fail "no buffer on any clock net, so no tree is built"
}

say ""
say [format "%-44s %-12s %10s %10s" "macro clock pin" clock "latency ns" "ahead ns"]
foreach clock $clock_names {
    foreach entry [lsort -index 0 $macro_pins($clock)] {
        lassign $entry pin latency
        if {![info exists average($clock)]} {
            continue
        }
        set ahead [expr {$average($clock) - $latency}]
        say [format "%-44s %-12s %10.3f %10.3f" $pin $clock $latency $ahead]
        if {$clock eq "clk" && ($ahead < $ahead_min || $ahead > $ahead_max)} {
            fail [format "macro clock %s is %.3f ns ahead of the mean clk register leaf, outside %.1f to %.1f ns" \
                $pin $ahead $ahead_min $ahead_max]
        }
    }
}
if {![llength $macro_pins(clk)]} {
    fail "no macro clock pin on clk"
}

say ""
if {[llength $over_limit]} {
    set ranked [lsort -integer -decreasing -index 0 $over_limit]
    foreach entry [lrange $ranked 0 9] {
        lassign $entry loads net clock
        fail "clock net $net ($clock) drives $loads loads, more than $fanout_max"
    }
    if {[llength $ranked] > 10} {
        fail "[expr {[llength $ranked] - 10}] more clock nets drive more than $fanout_max loads"
    }
}
say "largest clock net fanout: $largest_fanout"
say "antenna diodes on clock nets, counted as capacitance and not as fanout: $clock_diodes"

if {[llength $unclocked]} {
    foreach pin [lrange [lsort $unclocked] 0 9] {
        fail "register clock pin $pin is reached by no clock"
    }
    if {[llength $unclocked] > 10} {
        fail "[expr {[llength $unclocked] - 10}] more register clock pins are reached by no clock"
    }
}
say "register clock pins without a clock: [llength $unclocked] of [llength [all_registers -clock_pins]]"

# ---------------------------------------------------------------- memory spans
# Two pins of a leaf net span a memory when the macro lies between them in
# y and both lie over its width, the test that flow/clock_leaves.tcl splits
# nets by. Macro clock pins and antenna diodes are not counted as loads.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [string map {\\ ""} [$inst getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc macro_between {macros x0 y0 x1 y1} {
    set low  [expr {min($y0, $y1)}]
    set high [expr {max($y0, $y1)}]
    foreach entry $macros {
        lassign $entry name left bottom right top
        if {$low < $bottom && $high > $top && $x0 > $left && $x0 < $right && $x1 > $left && $x1 < $right} {
            return $name
        }
    }
    return ""
}

set spans {}
foreach net [dict keys $leaf_nets] {
    set drivers {}
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} {
                lappend drivers [list [$bterm getName] $x $y]
            }
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            continue
        }
        set point [list [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"] $x $y]
        if {[$iterm isOutputSignal]} {
            lappend drivers $point
        } elseif {[$iterm isInputSignal]} {
            lappend loads $point
        }
    }
    set points [concat $drivers $loads]

    set span {}
    for {set i 0} {$i < [llength $points] && ![llength $span]} {incr i} {
        lassign [lindex $points $i] first x0 y0
        for {set j [expr {$i + 1}]} {$j < [llength $points]} {incr j} {
            lassign [lindex $points $j] second x1 y1
            set macro [macro_between $macros $x0 $y0 $x1 $y1]
            if {$macro ne ""} {
                set span [list [string map {\\ ""} [$net getName]] $first $second $macro]
                break
            }
        }
    }
    if {[llength $span]} {
        lappend spans $span
    }
}

say ""
foreach span [lsort -index 0 $spans] {
    lassign $span net first second macro
    fail "clock leaf net $net spans memory $macro, from $first to $second"
}
say "clock leaf nets across a memory: [llength $spans] of [dict size $leaf_nets]"

# ---------------------------------------------------------------- verdict
if {$failures} {
    say "clock report: FAIL, $failures misses"
} else {
    say "clock report: PASS"
}
set file [open $::env(CLOCK_REPORT) w]
puts $file [join $report_lines "\n"]
close $file
exit [expr {$failures ? 1 : 0}]
