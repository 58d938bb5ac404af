# ============================================================================
# grt_diodes.tcl : antenna diodes at the gates of long global routes
# ============================================================================

# Sourced by flow/global_route.tcl. A gate breaks the kit's rule when the
# metal on Metal1 to Metal5 that reaches it before the driver does exceeds
# 200 times its gate area (ANTENNACUMAREARATIO). That piece is never more
# than the net's own metal below TopMetal1, so a gate whose net stays under
# the ratio as a whole is safe on any detailed route, and every other gate
# gets a diode before the last global route (specification, section 7.5).
# The global router's guides overstate the routed length (1.06 times or
# more on 99% of the nets over 200 um in run signoff_seventh), so the
# guides serve as the net's length.

# ---------------------------------------------------------------- gate areas
proc antenna_gate_areas {lef} {
    set areas [dict create]
    set macro ""
    set pin ""
    set in [open $lef r]
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            set pin ""
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area]} {
            if {$macro eq "" || $pin eq ""} {
                close $in
                error "grt_diodes: ANTENNAGATEAREA outside a pin in $lef"
            }
            if {[dict exists $areas "$macro/$pin"]} {
                dict set areas "$macro/$pin" [expr {[dict get $areas "$macro/$pin"] + $area}]
            } else {
                dict set areas "$macro/$pin" $area
            }
        }
    }
    close $in
    if {[dict size $areas] == 0} {
        error "grt_diodes: no ANTENNAGATEAREA in $lef"
    }
    return $areas
}

# ---------------------------------------------------------------- net metal
# Metal area of a net's guides on Metal1 to Metal5, each guide taken along
# its longer side at its layer's minimum width, in um2.
proc antenna_guide_area {net dbu} {
    set area 0.0
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        if {[$layer getName] eq "TopMetal1"} {
            continue
        }
        set box [$guide getBox]
        set length [expr {max([$box dx], [$box dy])}]
        set area [expr {$area + double($length) * [$layer getWidth] / ($dbu * $dbu)}]
    }
    return $area
}

# ---------------------------------------------------------------- diodes
proc antenna_guard_diodes {lef ratio tag} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    if {$diode eq "NULL"} {
        error "grt_diodes: no sg13g2_antennanp master"
    }
    if {![grt::have_routes]} {
        error "grt_diodes: the database has no global routes"
    }
    set areas [antenna_gate_areas $lef]
    set count 0
    set guarded 0
    set nets 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set metal [antenna_guide_area $net $dbu]
        if {$metal < $ratio * 0.1} {
            continue
        }
        set diodes {}
        set gates {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master eq "sg13g2_antennanp"} {
                lappend diodes [$inst getLocation]
                continue
            }
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set key "$master/[[$iterm getMTerm] getName]"
            if {[dict exists $areas $key] && $metal > $ratio * [dict get $areas $key]} {
                lappend gates $inst
            }
        }
        set added 0
        foreach inst $gates {
            lassign [$inst getLocation] x y
            set near 0
            foreach spot $diodes {
                if {abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y) < 10 * $dbu} {
                    set near 1
                    break
                }
            }
            if {$near} {
                incr guarded
                continue
            }
            set cell [odb::dbInst_create $block $diode ${tag}_$count]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            [$cell findITerm A] connect $net
            lappend diodes [list $x $y]
            incr count
            set added 1
        }
        incr nets $added
    }
    puts "grt_diodes: $count diodes on $nets nets, $guarded gates with a diode beside them already"
    return $count
}
