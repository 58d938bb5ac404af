# ============================================================================
# memory_ports.tcl : each memory's own interface registers, found by netlist
# ============================================================================

# A register belongs to a memory when it reaches that memory's pins, and no
# other memory's, through logic alone: its address, enable, write-data and
# mask registers ahead of the pins and its read-capture registers behind
# them. Registers shared with other memories, such as the stall, stay with
# the placer.
proc is_register {inst} {
    return [regexp {^sg13g2_(s?df|dl)} [[$inst getMaster] getName]]
}

proc walk {iterm direction depth} {
    set found {}
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $depth > 8} {
        return $found
    }
    foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {$direction eq "in" && [$other isOutputSignal]} {
            if {[is_register $inst]} {
                lappend found $inst
            } else {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        lappend found {*}[walk $input in [expr {$depth + 1}]]
                    }
                }
            }
        } elseif {$direction eq "out" && [$other isInputSignal]} {
            if {[is_register $inst]} {
                lappend found $inst
            } else {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend found {*}[walk $output out [expr {$depth + 1}]]
                    }
                }
            }
        }
    }
    return [by_name $found]
}

# Instances once each, in the order of their names. A handle's text is the
# object's address, so a list sorted by handle changes with the address
# layout of the process.
proc by_name {insts} {
    set named [dict create]
    foreach inst $insts {
        dict set named [$inst getName] $inst
    }
    return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

# Returns a list of {macro register mean-pin-x} in database units, for every
# register that serves exactly one memory. ::memory_register_side holds
# "in" for a register ahead of the pins and "out" for one behind them.
proc memory_registers {} {
    set block [ord::get_db_block]
    set interface_pins {^A_(ADDR|DIN|BM|MEN|WEN|REN|DOUT)(\[\d+\])?$}
    array set reaches {}
    array set pin_x   {}
    array set insts   {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        foreach iterm [$macro getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            if {![regexp $interface_pins $pin_name]} {
                continue
            }
            set direction [expr {[string match A_DOUT* $pin_name] ? "out" : "in"}]
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            foreach register [walk $iterm $direction 0] {
                set key [$register getName]
                set insts($key) $register
                set ::memory_register_side($key) $direction
                if {![info exists reaches($key)] || $macro ni $reaches($key)} {
                    lappend reaches($key) $macro
                }
                lappend pin_x($key,[$macro getName]) $x
            }
        }
    }
    set result {}
    foreach key [lsort [array names reaches]] {
        if {[llength $reaches($key)] != 1} {
            continue
        }
        set macro [lindex $reaches($key) 0]
        set xs $pin_x($key,[$macro getName])
        set sum 0.0
        foreach x $xs {
            set sum [expr {$sum + $x}]
        }
        lappend result [list $macro $insts($key) [expr {int($sum / [llength $xs])}]]
    }
    return $result
}
