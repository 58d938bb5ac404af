# ============================================================================
# hold_classes.tcl : hold delay cells by the paths they delay
# ============================================================================

set report_lines {}
proc say {line} {
    global report_lines
    puts $line
    lappend report_lines $line
}
proc stop {message} {
    puts "FAIL  $message"
    exit 1
}

# ---------------------------------------------------------------- inputs
foreach name {HOLD_ODB HOLD_LIBS HOLD_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach file [list $::env(HOLD_ODB) {*}$::env(HOLD_LIBS)] {
    if {![file isfile $file] || ![file readable $file]} {
        stop "cannot read $file"
    }
}
if {![file writable [file dirname $::env(HOLD_REPORT)]]} {
    stop "cannot write $::env(HOLD_REPORT)"
}

foreach lib $::env(HOLD_LIBS) {
    read_liberty $lib
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
say "hold_classes.tcl: $::env(HOLD_ODB)"

proc plain {name} {
    return [string map {\\ ""} $name]
}

set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}
if {![dict size $registers]} {
    stop "no register in $::env(HOLD_ODB)"
}

# ---------------------------------------------------------------- clock branches
# The branch of a register is its nearest clock gate upstream, or the
# ungated part of its clock, found by walking each clock from its port.
set gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set branch_of [dict create]
foreach clock {clk s_axi_aclk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        stop "no clock port $clock"
    }
    set ungated [expr {$clock eq "clk" ? "ungated" : "$clock tree"}]
    set pending [list [list [$port getNet] $ungated]]
    set seen [dict create]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net branch
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $master] && $pin eq "A"} {
                set next [list [[$inst findITerm X] getNet] $branch]
            } elseif {[regexp {^sg13g2_inv_\d+$} $master] && $pin eq "A"} {
                set next [list [[$inst findITerm Y] getNet] $branch]
            } elseif {$master in $gate_masters && $pin eq "CLK"} {
                set next [list [[$inst findITerm GCLK] getNet] [plain [$inst getName]]]
            } else {
                dict set branch_of [$inst getName] $branch
                continue
            }
            if {[lindex $next 0] ne "NULL"} {
                lappend pending $next
            }
        }
    }
}

# ---------------------------------------------------------------- delay cells
# repair_timing -hold names its cells hold<N>, under the module of the
# driver. Clock buffers of the rounder's hold branch (hold_clk) are not
# matched.
set delay_cells {}
set masters [dict create]
set unnamed [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
        lappend delay_cells $inst
        dict incr masters $master
    } elseif {[string match sg13g2_dlygate* $master]} {
        dict incr unnamed $master
    }
}
if {![llength $delay_cells]} {
    stop "no cell named hold<N> in $::env(HOLD_ODB)"
}

say ""
say "Delay cells named hold<N>, by master"
foreach master [lsort [dict keys $masters]] {
    say [format "  %-24s %6d" $master [dict get $masters $master]]
}
say [format "  %-24s %6d" total [llength $delay_cells]]
dict for {master count} $unnamed {
    say [format "  %-24s %6d not named hold<N>, left out" $master $count]
}

# ---------------------------------------------------------------- cones
# Both walks stop at registers, memories, clock gates and ports. Each net's
# result is kept, as the cones of neighbouring delay cells overlap.
set ends_memo [dict create]
proc cone_ends {net} {
    global ends_memo registers branch_of gate_masters
    set key [$net getName]
    if {[dict exists $ends_memo $key]} {
        return [dict get $ends_memo $key]
    }
    set ends [dict create]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            dict set ends [$bterm getName] [list "output port" [$bterm getName] [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        set pin  [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            dict set ends $name/$pin [list "memory pin" [plain $name] $pin]
        } elseif {[dict exists $registers $name]} {
            set branch [expr {[dict exists $branch_of $name] ? [dict get $branch_of $name] : "no clock"}]
            dict set ends $name/$pin [list register $branch $pin]
        } elseif {[[$inst getMaster] getName] in $gate_masters} {
            dict set ends $name/$pin [list "clock gate" [plain $name] $pin]
        } else {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set ends [dict merge $ends [cone_ends [$output getNet]]]
                }
            }
        }
    }
    dict set ends_memo $key $ends
    return $ends
}

set starts_memo [dict create]
proc cone_starts {net} {
    global starts_memo registers gate_masters
    set key [$net getName]
    if {[dict exists $starts_memo $key]} {
        return [dict get $starts_memo $key]
    }
    set starts [dict create]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            dict set starts [$bterm getName] [list "input port" [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[[$inst getMaster] isBlock]} {
            dict set starts $name [list memory [plain $name]]
        } elseif {[dict exists $registers $name]} {
            dict set starts $name [list register [plain $name]]
        } elseif {[[$inst getMaster] getName] in $gate_masters} {
            dict set starts $name [list "clock gate" [plain $name]]
        } else {
            set inputs 0
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    incr inputs
                    set starts [dict merge $starts [cone_starts [$input getNet]]]
                }
            }
            if {!$inputs} {
                dict set starts $name [list constant [plain $name]]
            }
        }
    }
    if {![dict size $starts]} {
        dict set starts $key [list undriven [plain $key]]
    }
    dict set starts_memo $key $starts
    return $starts
}

proc kinds {entries} {
    return [lsort -unique [lmap entry $entries {lindex $entry 0}]]
}

# ---------------------------------------------------------------- classes
# A delay cell is classed by the kinds of its cone's starts and ends.
# Delay cells in series are one chain, counted at the cell that starts it.
set delay_names [dict create]
foreach inst $delay_cells {
    dict set delay_names [$inst getName] 1
}

set classes [dict create]
set port_cells [dict create]
set pin_cells  [dict create]
foreach inst $delay_cells {
    set input  ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {$input in {"" NULL} || $output in {"" NULL}} {
        stop "delay cell [plain [$inst getName]] is not connected"
    }
    set ends   [cone_ends $output]
    set starts [cone_starts $input]

    set from [join [kinds [dict values $starts]] " and "]
    set to   [join [kinds [dict values $ends]] " and "]
    set memories {}
    set branches {}
    foreach end [dict values $ends] {
        switch [lindex $end 0] {
            "memory pin" { lappend memories [lindex $end 1] }
            register     { lappend branches [lindex $end 1] }
        }
    }
    set memories [lsort -unique $memories]
    set branches [lsort -unique $branches]
    set class "$from to [expr {$to eq "" ? "nothing" : $to}]"
    if {[llength $memories]} {
        append class ", [join $memories {, }]"
    }
    # Input port paths are not split by branch.
    if {[llength $branches] > 1 && $from ne "input port"} {
        append class ", [llength $branches] branches"
    } elseif {[llength $branches] && $from ne "input port"} {
        append class ", [lindex $branches 0]"
    }

    set head 1
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [dict exists $delay_names [[$iterm getInst] getName]]} {
            set head 0
        }
    }
    dict update classes $class entry {
        if {![info exists entry]} {
            set entry [dict create chains 0 cells 0 ends {} pins {}]
        }
        dict incr entry chains $head
        dict incr entry cells
        dict set entry ends [dict merge [dict get $entry ends] $ends]
        foreach end [dict values $ends] {
            regsub {\[\d+\]$} [lindex $end 2] "" pin
            dict set entry pins $pin 1
        }
    }
    set reached [dict create]
    foreach end [dict values $ends] {
        regsub {\[\d+\]$} [lindex $end 2] "" pin
        dict set reached "[lindex $end 0] $pin" 1
    }
    foreach pin [dict keys $reached] {
        dict incr pin_cells $pin
    }
    if {"input port" in [kinds [dict values $starts]]} {
        foreach start [dict values $starts] {
            if {[lindex $start 0] eq "input port"} {
                regsub {\[\d+\]$} [lindex $start 1] {[*]} port
                dict lappend port_cells $port [$inst getName]
            }
        }
    }
}

# ---------------------------------------------------------------- report
set rows {}
dict for {class entry} $classes {
    lappend rows [list $class [dict get $entry chains] [dict get $entry cells] \
        [dict size [dict get $entry ends]] [join [lsort [dict keys [dict get $entry pins]]] " "]]
}
set width [tcl::mathfunc::max 20 {*}[lmap row $rows {string length [lindex $row 0]}]]
set row_format "%-${width}s %6s %6s %9s  %s"
say ""
say "Delay cells by class, sorted by cell count"
say [format $row_format class chains cells endpoints "endpoint pins"]
set chains 0
set cells 0
foreach row [lsort -integer -decreasing -index 2 [lsort -index 0 $rows]] {
    say [format $row_format {*}$row]
    incr chains [lindex $row 1]
    incr cells  [lindex $row 2]
}
say [format $row_format total $chains $cells "" ""]

say ""
say "Delay cells by the endpoint pins that they reach"
say [format "  %-24s %6s" pin cells]
foreach pin [lsort [dict keys $pin_cells]] {
    say [format "  %-24s %6d" $pin [dict get $pin_cells $pin]]
}

if {[dict size $port_cells]} {
    say ""
    say "Input ports in the input cone of delay cells"
    say [format "  %-24s %6s" port cells]
    foreach port [lsort [dict keys $port_cells]] {
        say [format "  %-24s %6d" $port [llength [lsort -unique [dict get $port_cells $port]]]]
    }
}

set file [open $::env(HOLD_REPORT) w]
puts $file [join $report_lines "\n"]
close $file
