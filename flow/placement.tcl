# ============================================================================
# placement.tcl : memory interface registers at the macro pins
# ============================================================================

source $::env(FLOW_DIR)/memory_ports.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- Metal4 over the memories
# The memories' supply pins and obstructions run upright on Metal4 over
# their whole height, about 3 um apart. The global router counts those gaps
# as room, and the detailed router of trial fifth_a (runs/fifth_run.rst) then
# squeezed signal wires through them, next to the kernel memories' pin
# edges, and kept about 170 Metal4 shorts and spacing violations with VDD
# and VSS there from its eighth pass on. A routing obstruction on Metal4
# over each memory keeps signals crossing the memories on Metal5 and
# above; the memories' signal pins are on Metal2 at their edges, and the
# supply grid is already built. (Specification, section 7.3.)
set metal4 [[ord::get_db_tech] findLayer Metal4]
set memory_obstructions 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr memory_obstructions
    }
}
puts "placement.tcl: Metal4 obstructions over $memory_obstructions memories"

# ---------------------------------------------------------------- channel rows
# The rows of a memory's half of the shared channel, nearest the pins first,
# each with its distance from the pins.
proc channel_rows {macro} {
    set box [$macro getBBox]
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
            continue
        }
        if {[$macro getOrient] eq "R0"} {
            set gap [expr {[$box yMin] - [$row_box yMax]}]
        } else {
            set gap [expr {[$row_box yMin] - [$box yMax]}]
        }
        if {$gap >= 0 && $gap < 40000} {
            lappend rows [list $gap $row]
        }
    }
    return [lsort -integer -index 0 $rows]
}

# ---------------------------------------------------------------- packing
# Each register goes to the free site nearest the mean x of its pins, counted
# across and up, in its memory's half of the channel. They are fixed through global
# placement, so that the logic between them and their units gathers along
# the channel, and freed again after it.
array set ::taken {}
proc free_x {row target width} {
    upvar #0 taken taken
    set box   [$row getBBox]
    set site  [[$row getSite] getWidth]
    set x0    [$box xMin]
    set x1    [expr {[$box xMax] - $width}]
    set start [expr {$x0 + round(double($target - $x0) / $site) * $site}]
    set key   [$row getName]
    if {![info exists taken($key)]} {
        set taken($key) {}
    }
    for {set step 0} {$step < 400} {incr step} {
        foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
            if {$x < $x0 || $x > $x1} {
                continue
            }
            set clear 1
            foreach span $taken($key) {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return $x
            }
        }
    }
    return ""
}

set registers [memory_registers]
set macros    [by_name [lmap entry $registers {lindex $entry 0}]]

# ---------------------------------------------------------------- port diodes
# The nets into the registers ahead of the memory pins come from the
# units west of the macros and run 0.3 to 2.3 mm, the last of it in the
# packed channel rows. One sg13g2_antennanp (2.02 um2 of diffusion) on the
# D net beside each such register lifts the kit's cumulative ratio from
# 200 to over 40,000 for the register's gate, wherever the router puts the
# net's layers, so its site is taken here with the register's and kept
# through global placement (specification, section 7.5).
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
    utl::error FLW 922 "placement.tcl: no sg13g2_antennanp master"
}
set diode_width [$diode_master getWidth]
set port_diodes 0

set report [open $::env(REPORTS_DIR)/memory_registers.rpt w]
set fixed 0
foreach macro $macros {
    set members {}
    foreach entry $registers {
        lassign $entry owner inst mean
        if {$owner eq $macro} {
            lappend members [list $mean $inst]
        }
    }
    set rows [channel_rows $macro]
    set worst 0
    foreach entry [lsort -real -index 0 $members] {
        lassign $entry target inst
        set data_net "NULL"
        set data_pin [$inst findITerm D]
        if {$::memory_register_side([$inst getName]) eq "in" && $data_pin ne "NULL"} {
            set data_net [$data_pin getNet]
        }
        set width [[$inst getMaster] getWidth]
        if {$data_net ne "NULL"} {
            set width [expr {$width + $diode_width}]
        }
        set target [expr {int($target - $width / 2)}]
        set spot ""
        set best ""
        foreach candidate $rows {
            lassign $candidate gap row
            if {$best ne "" && $gap >= $best} {
                break
            }
            set x [free_x $row $target $width]
            if {$x ne "" && ($best eq "" || abs($x - $target) + $gap < $best)} {
                set best [expr {abs($x - $target) + $gap}]
                set spot [list $row $x]
            }
        }
        if {$spot eq ""} {
            utl::error FLW 921 "placement.tcl: no site near [$inst getName] in the channel of [$macro getName]"
        }
        lassign $spot row x
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        if {$data_net ne "NULL"} {
            set diode [odb::dbInst_create $block $diode_master antenna_port_$port_diodes]
            $diode setOrient [$row getOrient]
            $diode setLocation [expr {$x + [[$inst getMaster] getWidth]}] [[$row getBBox] yMin]
            $diode setPlacementStatus FIRM
            [$diode findITerm A] connect $data_net
            odb::dbStringProperty_create $diode antenna_gate [$inst getName]
            incr port_diodes
        }
        lappend ::taken([$row getName]) [list $x [expr {$x + $width}]]
        set worst [expr {max($worst, $best)}]
        incr fixed
    }
    puts $report [format "%-40s %4d registers, %6.1f um furthest from their pins" \
        [$macro getName] [llength $members] [expr {$worst / double($dbu)}]]
}
close $report
puts "placement.tcl: $fixed memory interface registers fixed at the macro pins"
global_connect
puts "placement.tcl: $port_diodes antenna diodes beside the registers ahead of the pins"

# ---------------------------------------------------------------- channel density
# Other logic may use the channels, but at most half of their area, so that
# the rows by the pins and the tracks out of the channel stay free for the
# interface registers' nets. The limit ends with global placement.
set stack [lsort -integer -decreasing -index 0 [lmap macro $macros {list [[$macro getBBox] yMax] $macro}]]
set core_east [[$block getCoreArea] xMax]
set channels 0
foreach upper_entry [lrange $stack 0 end-1] lower_entry [lrange $stack 1 end] {
    set upper [[lindex $upper_entry 1] getBBox]
    set lower [[lindex $lower_entry 1] getBBox]
    if {[$upper yMin] - [$lower yMax] < 10 * $dbu} {
        continue
    }
    set west [expr {max([$upper xMin], [$lower xMin]) / double($dbu)}]
    create_blockage -region [list $west [expr {[$lower yMax] / double($dbu)}] \
        [expr {$core_east / double($dbu)}] [expr {[$upper yMin] / double($dbu)}]] -max_density 50
    incr channels
}
puts "placement.tcl: density at most 50% in $channels channels"
