# ============================================================================
# long_nets.tcl : repeaters and end protection on long nets
# ============================================================================

# Gate area of every standard-cell input pin, from the kit's cell LEF
proc gate_areas {} {
    set areas [dict create]
    set lef [open $::env(SC_LEF)]
    set macro ""
    set pin ""
    while {[gets $lef line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
            set pin ""
        } elseif {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
        } elseif {$pin ne "" && [regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
            dict set areas $macro $pin $area
        }
    }
    close $lef
    return $areas
}

# Signal nets and the half perimeter of their pins, in um
proc net_span {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    if {$x1 < $x0} {
        return 0.0
    }
    return [expr {($x1 - $x0 + $y1 - $y0) / double($dbu)}]
}

# Every gate that still ends a net longer than the metal its own gate area
# allows gets protection: a buffer sink is sized up until its gate area
# covers the net, any other sink gets an antenna diode beside it. The
# bound is the kit's ratio of 200 on a minimum-width wire of 0.20 um, so
# 1,000 um of wire for each um2 of gate (specification, section 7.6).
proc protect_long_ends {prefix} {
    set block  [ord::get_db_block]
    set db     [ord::get_db]
    set dbu    [$block getDbUnitsPerMicron]
    set areas  [gate_areas]
    set diode  [$db findMaster sg13g2_antennanp]
    set buffers {}
    foreach size {1 2 4 8 16} {
        set master [$db findMaster sg13g2_buf_$size]
        lappend buffers [list $master [dict get $areas sg13g2_buf_$size A]]
    }

    set sized 0
    set diodes 0
    set index 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
            continue
        }
        set span [net_span $net]
        if {$span < 100.0} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {![dict exists $areas $master $pin]} {
                continue
            }
            if {[dict get $areas $master $pin] * 1000.0 >= $span} {
                continue
            }
            if {[regexp {^sg13g2_buf_\d+$} $master]} {
                set swapped 0
                foreach entry $buffers {
                    lassign $entry candidate area
                    if {$area * 1000.0 >= $span} {
                        $inst swapMaster $candidate
                        incr sized
                        set swapped 1
                        break
                    }
                }
                if {$swapped} {
                    continue
                }
            }
            set box [$inst getBBox]
            set cell [odb::dbInst_create $block $diode ${prefix}_$index]
            $cell setLocation [$box xMax] [$box yMin]
            $cell setOrient [$inst getOrient]
            $cell setPlacementStatus PLACED
            [$cell findITerm A] connect $net
            incr diodes
            incr index
        }
    }
    puts [format "long_nets.tcl: %d buffer sinks sized up, %d diodes at long net ends" $sized $diodes]
    return [list $sized $diodes]
}
