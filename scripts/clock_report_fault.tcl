# ============================================================================
# clock_report_fault.tcl : clock faults planted on a register leaf net
# ============================================================================

# openroad -exit scripts/clock_report_fault.tcl, with FAULT_ODB (database
# with a built tree), FAULT_KIND, FAULT_OUT (database written) and
# FAULT_PLANTED (file that names what was planted). FAULT_KIND macro moves
# a macro clock pin onto the fullest leaf net and names the pin, the net
# and its new load count. FAULT_KIND span moves one register of a leaf net
# across a memory from its buffer and names the register clock pin, the
# net and the memory.

set kind $::env(FAULT_KIND)
if {$kind ni {macro span}} {
    puts "FAIL  FAULT_KIND is $kind, not macro or span"
    exit 1
}

read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

# ---------------------------------------------------------------- leaf net
# The clk net with the most loads among those that feed register clock pins
# straight from a clock buffer. A net that drives no register is no leaf:
# a buffer left without loads would otherwise pass for one.
set port [$block findBTerm clk]
set pending [list [$port getNet]]
set seen [dict create]
set leaf_net ""
set leaf_loads 0
set leaf_nets {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
    }
    dict set seen $net 1
    set loads 0
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf_\d+|inv_\d+)$} $master]} {
            set output [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
            lappend pending [[$inst findITerm $output] getNet]
        } elseif {[$inst findITerm GCLK] ne "NULL"} {
            lappend pending [[$inst findITerm GCLK] getNet]
        } elseif {[$inst findITerm SCD] ne "NULL"} {
            incr registers
        }
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getMaster]
        }
    }
    if {$driver ne "" && [string match sg13g2_buf_* [$driver getName]] && $registers > 0 && $registers == $loads} {
        lappend leaf_nets $net
        if {$loads > $leaf_loads} {
            set leaf_net $net
            set leaf_loads $loads
        }
    }
}
if {$leaf_net eq ""} {
    puts "FAIL  cannot plant the $kind fault: no clk net from a clock buffer to register clock pins alone"
    exit 1
}

# ---------------------------------------------------------------- macros
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] $inst
    }
}
if {![dict size $macros]} {
    puts "FAIL  no macro in the database"
    exit 1
}

# ---------------------------------------------------------------- macro clock
# the first macro by name
if {$kind eq "macro"} {
    set macro [dict get $macros [lindex [lsort [dict keys $macros]] 0]]
    set clock_pin [$macro findITerm A_CLK]
    $clock_pin disconnect
    $clock_pin connect $leaf_net

    set pin_name [string map {\\ ""} "[$macro getName]/A_CLK"]
    set net_name [string map {\\ ""} [$leaf_net getName]]
    set file [open $::env(FAULT_PLANTED) w]
    puts $file $pin_name
    puts $file $net_name
    puts $file [expr {$leaf_loads + 1}]
    close $file
    puts "clock_report_fault.tcl: $pin_name moved onto $net_name, now [expr {$leaf_loads + 1}] loads"
}

# ---------------------------------------------------------------- register across a memory
# The first leaf net of the walk whose buffer lies over a macro's width,
# with room for a register 10 um beyond the macro's far edge inside the core
# and clear of every macro. The net's first register moves there, over the
# macro's middle.
if {$kind eq "span"} {
    set core [$block getCoreArea]
    set gap [expr {10 * [$block getDbUnitsPerMicron]}]
    set boxes {}
    foreach name [lsort [dict keys $macros]] {
        set box [[dict get $macros $name] getBBox]
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set planted {}
    foreach net $leaf_nets {
        set registers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found x0 y0
            } elseif {[$iterm isInputSignal]} {
                lappend registers [$iterm getInst]
            }
        }
        if {![llength $registers]} {
            puts "FAIL  cannot plant the span fault: leaf net [$net getName] has no register"
            exit 1
        }
        set register [lindex $registers 0]
        set width  [[$register getMaster] getWidth]
        set height [[$register getMaster] getHeight]

        foreach box $boxes {
            lassign $box name left bottom right top
            if {$x0 <= $left || $x0 >= $right} {
                continue
            }
            if {$y0 < $bottom} {
                set y [expr {$top + $gap}]
            } elseif {$y0 > $top} {
                set y [expr {$bottom - $gap - $height}]
            } else {
                continue
            }
            set x [expr {($left + $right - $width) / 2}]
            set clear [expr {$y >= [$core yMin] && $y + $height <= [$core yMax]}]
            foreach other $boxes {
                lassign $other other_name other_left other_bottom other_right other_top
                if {$x < $other_right && $x + $width > $other_left && $y < $other_top && $y + $height > $other_bottom} {
                    set clear 0
                }
            }
            if {$clear} {
                set planted [list $net $register $name $x $y]
                break
            }
        }
        if {[llength $planted]} {
            break
        }
    }
    if {![llength $planted]} {
        puts "FAIL  cannot plant the span fault: no leaf buffer over a macro's width with room beyond the macro"
        exit 1
    }

    lassign $planted net register macro_name x y
    $register setLocation $x $y
    $register setPlacementStatus PLACED

    set pin_name [string map {\\ ""} "[$register getName]/CLK"]
    set net_name [string map {\\ ""} [$net getName]]
    set macro_name [string map {\\ ""} $macro_name]
    set file [open $::env(FAULT_PLANTED) w]
    puts $file $pin_name
    puts $file $net_name
    puts $file $macro_name
    close $file
    puts "clock_report_fault.tcl: $pin_name of $net_name moved across $macro_name"
}

write_db $::env(FAULT_OUT)
