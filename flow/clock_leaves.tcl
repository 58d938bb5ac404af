# ============================================================================
# clock_leaves.tcl : no clock leaf net across a memory
# ============================================================================

# A leaf net whose buffer stands on one side of a memory and some of whose
# registers stand on the other routes round the macro block: in run
# antenna_ports_f one such net of u_engine/u_sequencer ran 1,442 um and
# reached 289 ps of slew. The registers across get a buffer of their own,
# of the leaf buffer's cell and driven from its input, at their centre.

# True when a macro stands between the two points, with both of them over
# its width: the macros stand flush with the east edge, so such a pair is
# joined only across the macro or round the west end of its row
proc macro_between {macros x0 y0 x1 y1} {
    set low  [expr {min($y0, $y1)}]
    set high [expr {max($y0, $y1)}]
    foreach box $macros {
        lassign $box left bottom right top
        if {$low < $bottom && $high > $top && $x0 > $left && $x0 < $right && $x1 > $left && $x1 < $right} {
            return 1
        }
    }
    return 0
}

# The loads of a clock net on the far side of a memory from its driver,
# buffers included, or an empty list where the net drives only clock
# buffers, which are the tree's trunks.
proc loads_across {macros net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
        return {}
    }
    lassign [$driver getAvgXY] found x0 y0
    set sinks 0
    set across {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || [$master isBlock] || [$master getName] eq "sg13g2_antennanp"} {
            continue
        }
        if {![regexp {^sg13g2_(buf_|inv_|dlygate)} [$master getName]]} {
            incr sinks
        }
        lassign [$iterm getAvgXY] found x1 y1
        if {[macro_between $macros $x0 $y0 $x1 $y1]} {
            lappend across $iterm
        }
    }
    if {!$sinks} {
        return {}
    }
    return [list $driver $across]
}

proc centre_of {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {int($sum_x / [llength $iterms])}] [expr {int($sum_y / [llength $iterms])}]]
}

# Loads across go to a sibling of the driver, of its cell and driven from
# its input, so that they stay on the same level of the tree. Where every
# load is across, the driver itself moves to them, to avoid leaving it
# without a load. Moved buffers can make their input net span a memory, so
# the pass repeats until no net is changed.
proc split_clock_leaves {} {
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set split 0
    set moved 0
    set drivers_moved 0
    for {set round 0} {$round < 6} {incr round} {
        set changed 0
        set nets {}
        foreach net [$block getNets] {
            if {[$net getSigType] eq "CLOCK"} {
                lappend nets $net
            }
        }
        foreach net $nets {
            lassign [loads_across $macros $net] driver across
            if {![llength $across]} {
                continue
            }
            set leaf [$driver getInst]
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                    incr loads
                }
            }
            lassign [centre_of $across] x y
            if {[llength $across] == $loads} {
                $leaf setLocation $x $y
                $leaf setPlacementStatus PLACED
                puts [format "clock_leaves.tcl: %s, every load across a memory, %s moved to them" \
                    [$net getName] [$leaf getName]]
                incr drivers_moved
                incr changed
                continue
            }
            set input [[$leaf findITerm A] getNet]
            if {[llength [$input getITerms]] > 8} {
                puts "clock_leaves.tcl: [$input getName] goes over the fanout limit with a sibling of [$leaf getName]"
            }
            set buffer [odb::dbInst_create $block [$leaf getMaster] clk_leaf_split_$split]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $block clk_leaf_split_net_$split]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $input
            [$buffer findITerm X] connect $output
            foreach iterm $across {
                $iterm disconnect
                $iterm connect $output
            }
            puts [format "clock_leaves.tcl: %s, %d loads across a memory to %s" \
                [$net getName] [llength $across] [$buffer getName]]
            incr split
            incr moved [llength $across]
            incr changed
        }
        if {!$changed} {
            break
        }
    }
    set left 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [llength [lindex [loads_across $macros $net] 1]]} {
            puts "clock_leaves.tcl: [$net getName] still spans a memory"
            incr left
        }
    }
    return [list $split $moved $drivers_moved $left]
}
