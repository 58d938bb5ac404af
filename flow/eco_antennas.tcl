# ============================================================================
# eco_antennas.tcl : antenna diodes at the gates that the detailed routes
#                    leave over the kit's ratios
# ============================================================================

# Sourced by flow/routed_eco.tcl. The kit's rule for each gate is a
# cumulative metal-to-gate area ratio of 200 on Metal2 to TopMetal1, which a
# diffusion area of 0.16 um2 or more on the net raises to 3,200 and over
# (ANTENNACUMDIFFAREARATIO in the technology LEF). One sg13g2_antennanp
# (2.02 um2 of diffusion) at the gate therefore clears its pin on every
# layer, wherever the net's long wires run.
#
# The stock repair (repair_antennas) was tried on the routed database of
# run signoff_fifth: it found the 157 nets, but its own legalization of the
# 328 diodes failed on every one (DPL-0036), while the same legalizer
# placed a diode put by script at a gate of that database. The diodes are
# therefore put here by script, at the instance of each violating gate pin
# that check_antennas reports, and legalized with the other new cells.

# Gate pins of a check_antennas report that break a rule, or whose
# cumulative ratio on some layer exceeds margin times its limit (with
# -verbose the report holds every net), as a dict of net name to a list of
# instance names, both without the escapes that the report writes in some
# names and not in others.
proc eco_antenna_violations {report margin} {
    set found [dict create]
    set net ""
    set pin ""
    set ratio ""
    set in [open $report r]
    while {[gets $in line] >= 0} {
        set flagged 0
        if {[regexp {^Net:\s+(\S+)} $line -> net]} {
            set net [string map {\\ ""} $net]
            set pin ""
            continue
        }
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
            set pin [string map {\\ ""} $pin]
            continue
        }
        if {[regexp {^\s+Cumulative area ratio:\s+(\S+)} $line -> ratio]} {
            continue
        }
        if {[regexp {^\s+Required ratio:\s+(\S+)\s+\(Cumulative area\)} $line -> limit]} {
            if {$ratio ne "" && $limit > 0 && $ratio > $margin * $limit} {
                set flagged 1
            }
            set ratio ""
        }
        if {[string match *VIOLATED* $line]} {
            set flagged 1
        }
        if {$flagged} {
            if {$net eq "" || $pin eq ""} {
                close $in
                error "eco_antennas: a flagged ratio before its net and pin in $report"
            }
            set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
            if {![dict exists $found $net] || $inst ni [dict get $found $net]} {
                dict lappend found $net $inst
            }
        }
    }
    close $in
    return $found
}

# Puts one diode at each violating gate of the report and connects it to
# the gate's net. Returns the dbNet objects that gained a diode. Every net
# and instance named in the report must be found, or the stage stops.
proc eco_antenna_diodes {report margin tag} {
    set block [ord::get_db_block]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    if {$diode eq "NULL"} {
        error "eco_antennas: no sg13g2_antennanp master"
    }
    set violations [eco_antenna_violations $report $margin]
    set insts [dict create]
    foreach inst [$block getInsts] {
        dict set insts [string map {\\ ""} [$inst getName]] $inst
    }
    set nets [dict create]
    foreach net [$block getNets] {
        dict set nets [string map {\\ ""} [$net getName]] $net
    }
    set touched {}
    set count 0
    dict for {net_name gates} $violations {
        if {![dict exists $nets $net_name]} {
            error "eco_antennas: net $net_name of $report is not in the database"
        }
        set net [dict get $nets $net_name]
        foreach gate $gates {
            if {![dict exists $insts $gate]} {
                error "eco_antennas: instance $gate of $report is not in the database"
            }
            lassign [[dict get $insts $gate] getLocation] x y
            set cell [odb::dbInst_create $block $diode ${tag}_$count]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            [$cell findITerm A] connect $net
            incr count
        }
        lappend touched $net
    }
    puts "eco_antennas: $count diodes on [llength $touched] nets from $report"
    return $touched
}
