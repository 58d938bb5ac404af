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

proc split_clock_leaves {} {
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend nets $net
        }
    }

    set split 0
    set moved 0
    foreach net $nets {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [$driver getAvgXY] found x0 y0
        set across {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || [$master isBlock] || [regexp {^sg13g2_buf_} [$master getName]]} {
                continue
            }
            lassign [$iterm getAvgXY] found x1 y1
            if {[macro_between $macros $x0 $y0 $x1 $y1]} {
                lappend across $iterm
            }
        }
        if {![llength $across]} {
            continue
        }

        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $across {
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set leaf [$driver getInst]
        set input [[$leaf findITerm A] getNet]
        set buffer [odb::dbInst_create $block [$leaf getMaster] clk_leaf_split_$split]
        $buffer setLocation [expr {int($sum_x / [llength $across])}] [expr {int($sum_y / [llength $across])}]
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
    }
    return [list $split $moved]
}
