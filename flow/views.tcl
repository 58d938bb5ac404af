# ============================================================================
# views.tcl : hand-off views of the final block
# ============================================================================

proc require {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            puts "views: $name is not set"
            exit 1
        }
    }
}
proc readable {files} {
    foreach file $files {
        if {![file readable $file]} {
            puts "views: cannot read $file"
            exit 1
        }
    }
}

require {VIEW_PART VIEW_ODB VIEW_DIR}
readable [list $::env(VIEW_ODB)]
set top berneray_mme
file mkdir $::env(VIEW_DIR)

# ---------------------------------------------------------------- layout views
if {$::env(VIEW_PART) eq "layout"} {
    require {VIEW_ABSTRACT}
    read_db $::env(VIEW_ODB)
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]

    write_abstract_lef -bloat_occupied_layers $::env(VIEW_ABSTRACT)

    # Only cells without a signal pin (fill and decap) leave the timing
    # netlist. Antenna diodes and tie cells stay, because the parasitics
    # name their pins.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach mterm [$master getMTerms] {
                incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
            }
            if {!$signals} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(VIEW_DIR)/${top}.v
    write_verilog -include_pwr_gnd $::env(VIEW_DIR)/${top}_physical.v
    set used {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {$name in $physical && $name ni $used} {
            lappend used $name
        }
    }
    puts "views: left out of ${top}.v: [join [lsort $used] {, }]"

    # Pin order along each edge
    set rows {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            set box   [lindex [$bpin getBoxes] 0]
            set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] <= [$die xMin]} {
                set side west
                set along [expr {-$y}]
            } elseif {[$box xMax] >= [$die xMax]} {
                set side east
                set along [expr {-$y}]
            } elseif {[$box yMin] <= [$die yMin]} {
                set side south
                set along $x
            } else {
                set side north
                set along $x
            }
            lappend rows [list $side $along [$bterm getName] [$bterm getIoType] $layer $x $y]
        }
    }
    set out [open $::env(VIEW_DIR)/${top}.pins w]
    puts $out "# Pin order of $top: side, port, direction, layer, centre x and y (um)."
    puts $out "# West and east edges run north to south, south and north edges west to east."
    puts $out "# Written by flow/views.tcl from [file tail $::env(VIEW_ODB)]."
    foreach side {west south east north} {
        foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $side]] {
            lassign $row side along name direction layer x y
            puts $out [format "%-6s %-24s %-7s %-9s %10.3f %10.3f" $side $name $direction $layer $x $y]
        }
    }
    close $out
    puts "views: wrote ${top}.v, ${top}_physical.v, ${top}.pins ([llength $rows] pins) and the abstract"
    exit 0
}

# ---------------------------------------------------------------- timing sessions
require {VIEW_MODE VIEW_CORNER VIEW_LIBS VIEW_SDC VIEW_LIMITS}
readable [list $::env(VIEW_SDC) {*}$::env(VIEW_LIBS)]
set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

set supplies {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies [$bterm getName]
    }
}
proc signal_ports {direction} {
    set names {}
    foreach port [all_${direction}s] {
        set name [get_full_name $port]
        if {$name ni $::supplies} {
            lappend names $name
        }
    }
    return [lsort $names]
}

# A SPEF is read with its own divider, as sign-off reads its parasitics.
# Without a SPEF the placement estimate stands in, for a trial on a
# database that has no routes yet.
proc load_parasitics {} {
    if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
        readable [list $::env(VIEW_SPEF)]
        sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(VIEW_SPEF)] 1]
        read_spef $::env(VIEW_SPEF)
        sta::set_path_divider /
        return [file tail $::env(VIEW_SPEF)]
    }
    require {VIEW_RC}
    source $::env(VIEW_RC)
    estimate_parasitics -placement
    return "placement estimate"
}

# Timing as sign-off sets it up: the built tree, no source latency, on-chip
# variation, recovery, removal and clock gating checks. The timer keeps each
# net's reduced model from before the SDC, which its set_load does not
# reach, so the parasitics are read again after it.
load_parasitics
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set parasitics [load_parasitics]

# ---------------------------------------------------------------- pin limits
# The transition that the constraints' driving cell gives at each input and
# the load at each output, with which the block was closed. They become the
# models' max_transition and, with the pin's own wire, max_capacitance.
if {$::env(VIEW_PART) eq "limits"} {
    set out [open $::env(VIEW_LIMITS) w]
    foreach port [signal_ports input] {
        set slew 0.0
        foreach edge {rise fall} {
            set slew [expr {max($slew, [get_property [get_ports $port] slew_max_$edge])}]
        }
        puts $out [list set transition($port) [format %.4f [expr {floor($slew * 1e4) / 1e4}]]]
    }
    foreach port [signal_ports output] {
        set load [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e12}]
        puts $out [list set load($port) [format %.4f $load]]
    }
    close $out
    puts "views: wrote [file tail $::env(VIEW_LIMITS)] ($mode mode, $corner corner, $parasitics)"
    exit 0
}

source $::env(VIEW_LIMITS)
set clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
set clock_ports {}
foreach clock $clocks {
    foreach source [get_property [get_clocks $clock] sources] {
        dict set clock_ports [get_full_name $source] $clock
    }
}

# ---------------------------------------------------------------- nominal model
# The model writer clears the derates and times every pin with an ideal
# transition, so its model gives only the pins, the arcs and the shape of
# each output table. The values follow from the derated block below.
set raw $::env(VIEW_DIR)/${top}_${mode}_${corner}.raw.lib
write_timing_model -library_name ${top}_${mode}_${corner} -cell_name $top $raw
set file [open $raw]
set text [read $file]
close $file
file delete $raw

proc group_end {text open} {
    set depth 0
    for {set i $open} {$i < [string length $text]} {incr i} {
        switch -- [string index $text $i] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    return $i
                }
            }
        }
    }
    puts "views: unbalanced group in the model"
    exit 1
}

# Pin groups as {port start end}, inner timing groups as {start end}
proc pin_groups {text} {
    set found {}
    foreach match [regexp -all -inline -indices {pin\("([^"]+)"\) \{} $text] {
        lappend found $match
    }
    set pins {}
    foreach {whole name} $found {
        set open [expr {[lindex $whole 1]}]
        lappend pins [list [string range $text {*}$name] [lindex $whole 0] [group_end $text $open]]
    }
    return $pins
}
proc timing_groups {pin} {
    set groups {}
    set start 0
    while {[set start [string first "timing() \{" $pin $start]] >= 0} {
        set end [group_end $pin [string first "\{" $pin $start]]
        lappend groups [list $start $end]
        set start $end
    }
    return $groups
}
proc table_pattern {table what} {
    return [string map [list TABLE $table WHAT $what] {TABLE\([^)]*\) \{[^\}]*WHAT\("([^"]*)"\)}]
}
proc table_values {group table} {
    if {![regexp [table_pattern $table values] $group -> values]} {
        return {}
    }
    return [split [string map {" " ""} $values] ,]
}
proc table_index {group table} {
    if {![regexp [table_pattern $table index_1] $group -> index]} {
        return {}
    }
    return [split [string map {" " ""} $index] ,]
}
proc set_table_values {group table values} {
    set text [join [lmap value $values {format %.5f $value}] ,]
    set pattern [string map [list TABLE $table] {(TABLE\([^)]*\) \{[^\}]*values\(")[^"]*}]
    if {![regsub $pattern $group "\\1$text" group]} {
        puts "views: no table $table to write"
        exit 1
    }
    return $group
}

# Linear in the load, between and beyond the table's points, as the timer
# reads it
proc table_at {index values load} {
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    for {set i 0} {$i < [llength $index] - 2} {incr i} {
        if {$load <= [lindex $index [expr {$i + 1}]]} {
            break
        }
    }
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# The arcs of the nominal model by pin, each {type related tables}
set arcs {}
set capacitance {}
foreach pin_group [pin_groups $text] {
    lassign $pin_group port start end
    set pin [string range $text $start $end]
    regexp {capacitance : ([\d.]+);} $pin -> value
    dict set capacitance $port $value
    foreach range [timing_groups $pin] {
        set group [string range $pin {*}$range]
        set related ""
        regexp {related_pin : "([^"]*)"} $group -> related
        regexp {timing_type : (\w+);} $group -> type
        if {$type ni {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}} {
            puts "views: $port has a $type arc, which the views cannot derate"
            exit 1
        }
        if {$related ne "" && ![dict exists $clock_ports $related]} {
            puts "views: $port has an arc from $related, which is no clock pin"
            exit 1
        }
        dict lappend arcs $port [list $type $related]
    }
}

# ---------------------------------------------------------------- derated block
# The derates stay, as signed off. The clock uncertainty is left to the top
# level, which adds its own to every check of the model.
set_clock_uncertainty 0 [all_clocks]

proc ns {seconds} {
    return [expr {$seconds * 1e9}]
}

# Setup or hold requirement at a port from the clock edge at its clock pin.
# A path bounded by set_max_delay -ignore_clock_latency counts from the port
# to the next edge, one period of its clock, without the capture latency.
proc requirement {kind port edge clock} {
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    set worst ""
    foreach end [find_timing_paths -${edge}_from [get_ports $port] -rise_to [get_clocks $clock] \
                     -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set data [ns [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]]
        if {[$end is_path_delay]} {
            if {$kind ne "setup"} {
                puts "views: a path delay bounds the hold of $port"
                exit 1
            }
            set required [expr {[ns [$end data_required_time]] - [ns [[get_clocks $clock] period]]}]
            set value [expr {$data - $required}]
        } elseif {$kind eq "setup"} {
            set value [expr {$data + [ns [$end margin]] - [ns [$end target_clk_delay]]}]
        } else {
            set value [expr {[ns [$end target_clk_delay]] + [ns [$end margin]] - $data}]
        }
        if {$worst eq "" || $value > $worst} {
            set worst $value
        }
    }
    return $worst
}

# Late or early delay from the rising clock edge at the clock pin to an
# output
proc output_delay {side port edge clock} {
    set delay [expr {$side eq "late" ? "max" : "min"}]
    set end [lindex [find_timing_paths -rise_from [get_clocks $clock] -${edge}_to [get_ports $port] \
                         -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 0]
    if {$end eq ""} {
        return ""
    }
    return [ns [expr {[$end data_arrival_time] - [lindex [[get_clocks $clock] waveform] 0]}]]
}

proc clock_latency {clock edge} {
    sta::redirect_string_begin
    report_clock_latency -clocks $clock -digits 6
    set text [sta::redirect_string_end]
    set section ""
    foreach line [split $text "\n"] {
        if {[regexp {^(rise|fall) -> } $line -> section]} {
            continue
        }
        if {$section eq $edge && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $line -> early late]} {
            return [list $early $late]
        }
    }
    puts "views: no $edge latency of $clock"
    exit 1
}

proc merge {name value side} {
    upvar $name store
    if {![info exists store] || ($side eq "max" ? $value > $store : $value < $store)} {
        set store $value
    }
}

# Every pin at no transition or at its limit, data and clock pins apart:
# setup is worst with slow data and a fast clock, hold the other way round.
proc set_transitions {data clock} {
    foreach port [signal_ports input] {
        set limit [expr {[dict exists $::clock_ports $port] ? $clock : $data}]
        set_input_transition [expr {$limit eq "limit" ? $::transition($port) : 0.0}] [get_ports $port]
    }
}

# At the signed-off loads, then with half and with none, each output's
# table is measured at both ends and the middle of its range.
foreach loading {limit half none} {
    foreach port [signal_ports output] {
        set_load [expr {[dict get {limit 1.0 half 0.5 none 0.0} $loading] * $load($port)}] [get_ports $port]
    }
    load_parasitics
    foreach data {none limit} {
        foreach clock {none limit} {
            if {$loading ne "limit" && $data eq "limit"} {
                continue
            }
            set_transitions $data $clock
            dict for {port list} $arcs {
                foreach arc $list {
                    lassign $arc type related
                    set clock_name [expr {$related eq "" ? "" : [dict get $clock_ports $related]}]
                    foreach edge {rise fall} {
                        switch $type {
                            setup_rising -
                            hold_rising {
                                if {$loading ne "limit"} {
                                    continue
                                }
                                set kind [lindex [split $type _] 0]
                                set found [requirement $kind $port $edge $clock_name]
                                if {$found eq ""} {
                                    continue
                                }
                                merge required($port,$type,$edge) $found max
                            }
                            rising_edge {
                                foreach side {late early} {
                                    set found [output_delay $side $port $edge $clock_name]
                                    if {$found eq ""} {
                                        puts "views: no $side path to $port ($edge)"
                                        exit 1
                                    }
                                    merge delays($port,$side,$edge,$loading) $found [expr {$side eq "late" ? "max" : "min"}]
                                }
                            }
                            min_clock_tree_path -
                            max_clock_tree_path {
                                lassign [clock_latency [dict get $clock_ports $port] $edge] early late
                                merge latencies($port,early,$edge) $early min
                                merge latencies($port,late,$edge) $late max
                            }
                        }
                    }
                }
            }
        }
    }
}

# ---------------------------------------------------------------- late and early models
# Constraints and late delays are rounded up and early delays down, so that
# no arc is optimistic by its last digit. An output table moves by a
# correction that is linear in the load and meets the block at both ends of
# its range. The delay bends between them by up to 0.2 ps, so the
# correction is raised (or, early, lowered) by the shortfall in the middle.
proc round_to {value side} {
    set scaled [expr {$value * 1e5}]
    return [expr {($side eq "up" ? ceil($scaled - 1e-6) : floor($scaled + 1e-6)) / 1e5}]
}

proc model_text {text side} {
    global arcs capacitance load transition clock_ports required delays latencies supplies
    set pieces {}
    set done 0
    foreach pin_group [pin_groups $text] {
        lassign $pin_group port start end
        if {$port in $supplies} {
            continue
        }
        set pin [string range $text $start $end]
        set groups [timing_groups $pin]
        set new ""
        set last 0
        foreach range $groups arc [expr {[dict exists $arcs $port] ? [dict get $arcs $port] : {}}] {
            lassign $range group_start group_end
            lassign $arc type related
            set group [string range $pin $group_start $group_end]
            foreach edge {rise fall} {
                switch $type {
                    setup_rising -
                    hold_rising {
                        if {[table_values $group ${edge}_constraint] eq ""} {
                            continue
                        }
                        if {![info exists required($port,$type,$edge)]} {
                            puts "views: the block has no [lindex [split $type _] 0] path for a $edge at $port"
                            exit 1
                        }
                        set group [set_table_values $group ${edge}_constraint \
                                       [list [round_to $required($port,$type,$edge) up]]]
                    }
                    rising_edge {
                        set index  [table_index $group cell_$edge]
                        set values [table_values $group cell_$edge]
                        set low    [dict get $capacitance $port]
                        set high   [expr {$low + $load($port)}]
                        set at_low  [expr {$delays($port,$side,$edge,none) - [table_at $index $values $low]}]
                        set at_high [expr {$delays($port,$side,$edge,limit) - [table_at $index $values $high]}]
                        set slope   [expr {$high > $low ? ($at_high - $at_low) / ($high - $low) : 0.0}]
                        set middle  [expr {($low + $high) / 2.0}]
                        set short   [expr {$delays($port,$side,$edge,half) - [table_at $index $values $middle] \
                                               - $at_low - $slope * ($middle - $low)}]
                        set guard   [expr {$side eq "late" ? max(0.0, $short) : min(0.0, $short)}]
                        set moved {}
                        foreach x $index y $values {
                            lappend moved [round_to [expr {$y + $at_low + $slope * ($x - $low) + $guard}] \
                                               [expr {$side eq "late" ? "up" : "down"}]]
                        }
                        set group [set_table_values $group cell_$edge $moved]
                    }
                    min_clock_tree_path {
                        set group [set_table_values $group cell_$edge [list [round_to $latencies($port,early,$edge) down]]]
                    }
                    max_clock_tree_path {
                        set group [set_table_values $group cell_$edge [list [round_to $latencies($port,late,$edge) up]]]
                    }
                }
            }
            append new [string range $pin $last [expr {$group_start - 1}]] $group
            set last [expr {$group_end + 1}]
        }
        append new [string range $pin $last end]

        # Pin limits beside the pin's capacitance
        if {[info exists transition($port)]} {
            set limit [format "max_transition : %.4f;" $transition($port)]
        } elseif {[info exists load($port)]} {
            set limit [format "max_capacitance : %.4f;" [expr {[dict get $capacitance $port] + $load($port)}]]
        } else {
            puts "views: no limit for $port"
            exit 1
        }
        if {![regsub {(\n(\s*)capacitance : [\d.]+;)} $new "\\1\n\\2$limit" new]} {
            puts "views: no capacitance at $port"
            exit 1
        }
        lappend pieces [string range $text $done [expr {$start - 1}]] $new
        set done [expr {$end + 1}]
    }
    lappend pieces [string range $text $done end]
    return [join $pieces ""]
}

# ---------------------------------------------------------------- supply pins and area
# The model writer lists VDD and VSS as signal inputs and leaves the area
# without its semicolon. The supplies become pg_pins at the corner's
# voltage, and the area is the outline's.
regexp {nom_voltage\s*:\s*([\d.]+)} $text -> volts
set dbu     [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set outline [expr {[$die dx] / double($dbu) * [$die dy] / double($dbu)}]

foreach side {late early} {
    set model [model_text $text $side]
    regsub {library \(([^)]*)\)} $model "library (\\1_$side)" model
    set map "  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0.0);\n"
    regsub {(nom_voltage\s*:[^\n]*\n)} $model "\\1$map" model
    foreach {name type} {VDD primary_power VSS primary_ground} {
        set pin "pg_pin (\"$name\") \{\n      voltage_name : $name;\n      pg_type : $type;\n    \}"
        if {![regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $model $pin model]} {
            puts "views: no $name pin in the model"
            exit 1
        }
    }
    if {![regsub {(\n\s*area\s*:\s*)[\d.]+\s*\n} $model [format "\\1%.3f;\n" $outline] model]} {
        puts "views: no area in the model"
        exit 1
    }
    set lib $::env(VIEW_DIR)/${top}_${mode}_${corner}_${side}.lib
    set file [open $lib w]
    puts -nonewline $file $model
    close $file
    puts "views: wrote [file tail $lib] ($mode mode, $corner corner, $side analysis, $parasitics)"
}
