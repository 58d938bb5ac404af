# ============================================================================
# check_liberty.tcl : late and early models against the derated block
# ============================================================================

set failures 0
proc fail {message} {
    global failures
    puts "FAIL  $message"
    incr failures
}

foreach name {CHECK_ODB CHECK_LIBS CHECK_SDC CHECK_SIGNED_SDC CHECK_LATE CHECK_EARLY CHECK_MODE CHECK_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
foreach file [list $::env(CHECK_ODB) $::env(CHECK_SDC) $::env(CHECK_SIGNED_SDC) $::env(CHECK_LATE) $::env(CHECK_EARLY) \
                  {*}$::env(CHECK_LIBS)] {
    if {![file readable $file]} {
        puts "FAIL  cannot read $file"
        exit 1
    }
}

# ---------------------------------------------------------------- limits
# An arc may be pessimistic by any amount and optimistic by none. The
# tolerance covers the report's sixth digit. A transition limit must lie
# within 1 ps below the signed-off transition, and a load limit within the
# model's last digit of the pin's own wire and the signed-off load.
set tolerance       0.00001
set transition_band 0.001
set cap_tolerance   0.0001

# ---------------------------------------------------------------- block timing
# The same libraries, database, parasitics and constraints as the models'
# own session, with the constraints' loads kept, and the analysis set up as
# sign-off sets it.
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)

# The timer keeps each net's reduced model from before the SDC, which its
# set_load does not reach, so the parasitics are read again after every
# change of load.
proc load_parasitics {} {
    if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
        sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(CHECK_SPEF)] 1]
        read_spef $::env(CHECK_SPEF)
        sta::set_path_divider /
        return [file tail $::env(CHECK_SPEF)]
    }
    source $::env(CHECK_RC)
    estimate_parasitics -placement
    return "placement estimate"
}
load_parasitics
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set parasitics [load_parasitics]

# The derates stay and the clock uncertainty goes, because the top level
# applies its own clocks' uncertainty to the models' checks.
set_clock_uncertainty 0 [all_clocks]

set mode $::env(CHECK_MODE)
puts "check_liberty.tcl: [file tail $::env(CHECK_LATE)] and [file tail $::env(CHECK_EARLY)] against\
    $::env(CHECK_ODB), $mode mode, $::env(CHECK_CORNER) corner, parasitics $parasitics, derated, no clock uncertainty"

set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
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
set inputs  [signal_ports input]
set outputs [signal_ports output]

set clock_of {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_of [get_full_name $source] [get_full_name $clock]
    }
}

# ---------------------------------------------------------------- model parsing
# Text of the group that opens at index start, braces included
proc group_at {text start} {
    set open [string first "\{" $text $start]
    set depth 0
    for {set i $open} {$i < [string length $text]} {incr i} {
        switch -- [string index $text $i] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    return [string range $text $open $i]
                }
            }
        }
    }
    return ""
}

proc numbers {text} {
    return [split [string map {" " ""} $text] ,]
}

# Each model as a dict by pin: capacitance, limit, and its arcs as
# {type related table index values}
proc read_model {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set model {}
    foreach {whole name} [regexp -all -inline {pin\("([^"]+)"\) \{} $text] {
        set pin [group_at $text [string first $whole $text]]
        set entry [dict create capacitance "" max_transition "" max_capacitance "" arcs {}]
        foreach key {capacitance max_transition max_capacitance} {
            if {[regexp "\\n\\s*$key : (\[\\d.\]+);" $pin -> value]} {
                dict set entry $key $value
            }
        }
        set start 0
        while {[set start [string first "timing()" $pin $start]] >= 0} {
            set group [group_at $pin $start]
            incr start
            set related ""
            set type ""
            regexp {related_pin : "([^"]*)"} $group -> related
            regexp {timing_type : (\w+);} $group -> type
            foreach {whole table body} [regexp -all -inline {(\w+)\([^)]*\) \{([^\}]*)\}} $group] {
                set table [lindex [regexp -inline {^\w+} $table] 0]
                set index {}
                set values {}
                regexp {index_1\("([^"]*)"\)} $body -> index
                if {![regexp {values\("([^"]*)"\)} $body -> values]} {
                    fail "[file tail $file]: a $table table of $name has no values"
                    continue
                }
                dict lappend entry arcs [list $type $related $table [numbers $index] [numbers $values]]
            }
        }
        dict set model $name $entry
    }
    if {![dict size $model]} {
        fail "no pins in [file tail $file]"
    }
    return $model
}

set models [dict create late [read_model $::env(CHECK_LATE)] early [read_model $::env(CHECK_EARLY)]]

# Linear in the load index, between and beyond the points, as the timer
# reads a table
proc table_value {index values load} {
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

proc model_arcs {side port} {
    set model [dict get $::models $side]
    if {![dict exists $model $port]} {
        return {}
    }
    return [dict get $model $port arcs]
}
proc model_field {side port key} {
    set model [dict get $::models $side]
    if {![dict exists $model $port]} {
        return ""
    }
    return [dict get $model $port $key]
}

# ---------------------------------------------------------------- report parsing
proc report {args} {
    sta::redirect_string_begin
    report_checks {*}$args -format full -digits 6
    return [sta::redirect_string_end]
}

# Each path of a report as a dict: group, clock edge times, input arrival,
# data arrival and required time
proc paths {text} {
    set found {}
    foreach chunk [split [regsub -all {\nStartpoint:} "\n$text" "\x01"] "\x01"] {
        if {![string match "*data arrival time*" $chunk]} {
            continue
        }
        set times [dict create edges {} group ""]
        regexp {Path Group: ([^\n]*)} $chunk -> group
        dict set times group [string trim $group]
        foreach line [split $chunk "\n"] {
            if {[regexp {(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> time clock]} {
                dict lappend times edges [list $clock $time]
            } elseif {[regexp {(-?[\d.]+)\s+[v^]?\s*input external delay} $line -> time]} {
                dict set times input $time
            } elseif {[regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> time] && ![dict exists $times arrival]} {
                dict set times arrival $time
            } elseif {[regexp {^\s*(-?[\d.]+)\s+data required time} $line -> time] && ![dict exists $times required]} {
                dict set times required $time
            }
        }
        lappend found $times
    }
    return $found
}

# Setup or hold requirement of a port from the clock edge at its clock
# pin, the worst over the path groups. A path bounded by set_max_delay
# -ignore_clock_latency has no capture edge in its report and counts to
# the next edge, one period of its clock.
proc block_requirement {kind port edge clock} {
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    set worst ""
    foreach times [paths [report -${edge}_from [get_ports $port] -rise_to [get_clocks $clock] -path_delay $delay]] {
        if {![dict exists $times input] || ![dict exists $times required]} {
            fail "cannot read the $kind path of $port ($edge)"
            continue
        }
        set data [expr {[dict get $times arrival] - [dict get $times input]}]
        if {[dict get $times group] eq "path delay"} {
            set capture [expr {[[get_clocks $clock] period] * 1e9}]
        } else {
            set capture [lindex [dict get $times edges] end 1]
        }
        set needed [expr {[dict get $times required] - $capture}]
        set value [expr {$kind eq "setup" ? $data - $needed : $needed - $data}]
        if {$worst eq "" || $value > $worst} {
            set worst $value
        }
    }
    return $worst
}

# Late or early delay from the rising edge at the clock pin to an output
proc block_delay {side port edge clock} {
    set delay [expr {$side eq "late" ? "max" : "min"}]
    set times [lindex [paths [report -rise_from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $delay]] 0]
    if {$times eq "" || ![llength [dict get $times edges]]} {
        return ""
    }
    return [expr {[dict get $times arrival] - [lindex [dict get $times edges] 0 1]}]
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
    return {}
}

# ---------------------------------------------------------------- margins
# The least margin of each kind, model minus block for a late figure and
# block minus model for an early one
set margins {}
set widest {}
proc margin {side kind what margin} {
    global margins widest tolerance
    set key [list $side $kind]
    if {![dict exists $margins $key] || $margin < [lindex [dict get $margins $key] 0]} {
        dict set margins $key [list $margin $what]
    }
    if {![dict exists $widest $key] || $margin > [dict get $widest $key]} {
        dict set widest $key $margin
    }
    if {$margin < -$tolerance} {
        fail [format "%s %s is optimistic by %.5f ns" $side $what [expr {-$margin}]]
    }
}

# Pins at no transition or at the late model's limit, data and clock pins
# apart
proc set_transitions {data clock} {
    foreach port $::inputs {
        set limit [model_field late $port max_transition]
        if {$limit eq ""} {
            continue
        }
        set kind [expr {[dict exists $::clock_of $port] ? $clock : $data}]
        set_input_transition [expr {$kind eq "limit" ? $limit : 0.0}] [get_ports $port]
    }
}

# ---------------------------------------------------------------- structure
foreach port [concat $inputs $outputs] {
    foreach side {late early} {
        if {![dict exists [dict get $models $side] $port]} {
            fail "no pin $port in the $side model"
        }
    }
    set constraints {}
    foreach side {late early} {
        dict set constraints $side [lsearch -all -inline -not -index 0 [model_arcs $side $port] rising_edge]
    }
    if {[dict get $constraints late] ne [dict get $constraints early]} {
        fail "the late and early models differ at $port in other arcs than clock-to-output"
    }
    foreach side {late early} {
        foreach arc [model_arcs $side $port] {
            lassign $arc type related
            if {$type ni {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}} {
                fail "$side model: $port has a $type arc, which this check does not compare"
            } elseif {$related ne "" && ![dict exists $clock_of $related]} {
                fail "$side model: $port has an arc from $related, which is no clock pin"
            }
        }
    }
}

# ---------------------------------------------------------------- pin capacitance
# The block's own wire and pins on each port net, without the SDC's load.
# A constant output is named by its tie cell's net.
set signed_load {}
foreach port $outputs {
    dict set signed_load $port [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e12}]
}

set capacitance_misses 0
foreach port [concat $inputs $outputs] {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no net at $port in the block"
        continue
    }
    sta::redirect_string_begin
    report_net -digits 6 [[$bterm getNet] getName]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance:\s*(?:[\d.]+-)?([\d.]+)} $text -> total]} {
        fail "no capacitance of $port in the block"
        continue
    }
    set external [expr {[lsearch -exact $outputs $port] >= 0 ? [dict get $signed_load $port] : 0.0}]
    set block [expr {$total - $external}]
    foreach side {late early} {
        set model [model_field $side $port capacitance]
        if {$model eq "" || abs($model - $block) > $cap_tolerance} {
            incr capacitance_misses
            fail [format "capacitance of %s is %s pF in the %s model and %.5f pF in the block" $port $model $side $block]
        }
    }
}

# ---------------------------------------------------------------- constraint arcs and insertion delays
set measured {}
foreach data {none limit} {
    foreach clock {none limit} {
        set_transitions $data $clock
        set scenario "data $data, clock $clock"
        foreach side {late early} {
            foreach port $inputs {
                foreach arc [model_arcs $side $port] {
                    lassign $arc type related table index values
                    if {$type in {setup_rising hold_rising}} {
                        set kind [lindex [split $type _] 0]
                        set edge [lindex [split $table _] 0]
                        set key [list $scenario $kind $port $edge $related]
                        if {![dict exists $measured $key]} {
                            dict set measured $key [block_requirement $kind $port $edge [dict get $clock_of $related]]
                        }
                        set block [dict get $measured $key]
                        if {$block eq ""} {
                            fail "$side model: $kind arc of $port ($edge) has no path in the block"
                            continue
                        }
                        margin $side $kind "$kind arc of $port ($edge, $related)" [expr {[lindex $values 0] - $block}]
                    } elseif {$type in {min_clock_tree_path max_clock_tree_path}} {
                        set edge [lindex [split $table _] 1]
                        lassign [clock_latency [dict get $clock_of $port] $edge] early late
                        if {$early eq ""} {
                            fail "no $edge latency of $port in the block"
                            continue
                        }
                        if {$type eq "min_clock_tree_path"} {
                            margin $side "least insertion" "least insertion delay of $port ($edge)" \
                                [expr {$early - [lindex $values 0]}]
                        } else {
                            margin $side "greatest insertion" "greatest insertion delay of $port ($edge)" \
                                [expr {[lindex $values 0] - $late}]
                        }
                    }
                }
            }
        }
    }
}

# Every path of the block has its arc: each input, edge and clock with a
# setup or hold path, at no transition
set_transitions none none
foreach port $inputs {
    if {[dict exists $clock_of $port]} {
        continue
    }
    foreach kind {setup hold} {
        set delay [expr {$kind eq "setup" ? "max" : "min"}]
        foreach edge {rise fall} {
            foreach clock [lsort [dict values $clock_of]] {
                set paths [find_timing_paths -${edge}_from [get_ports $port] -rise_to [get_clocks $clock] \
                               -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
                set pin [lindex [dict keys [dict filter $clock_of value $clock]] 0]
                set found 0
                foreach arc [model_arcs late $port] {
                    lassign $arc type related table
                    if {$type eq "${kind}_rising" && $related eq $pin && $table eq "${edge}_constraint"} {
                        set found 1
                    }
                }
                if {[llength $paths] && !$found} {
                    fail "$port has a $kind path for a $edge to $clock in the block and no arc in the models"
                }
            }
        }
    }
}

# ---------------------------------------------------------------- clock-to-output arcs
# With no load, half and all of the signed-off load, each with the clock
# pins at no transition and at their limit. The top level's timer adds the
# model's pin capacitance to its own load, and so does this check.
foreach share {0.0 0.5 1.0} {
    foreach port $outputs {
        set_load [expr {$share * [dict get $signed_load $port]}] [get_ports $port]
    }
    load_parasitics
    foreach clock {none limit} {
        set_transitions none $clock
        foreach side {late early} {
            foreach port $outputs {
                foreach arc [model_arcs $side $port] {
                    lassign $arc type related table index values
                    if {$type ne "rising_edge" || $table ni {cell_rise cell_fall}} {
                        continue
                    }
                    set edge [lindex [split $table _] 1]
                    set block [block_delay $side $port $edge [dict get $clock_of $related]]
                    if {$block eq ""} {
                        fail "$side model: delay to $port ($edge) has no path in the block"
                        continue
                    }
                    set load [expr {[model_field $side $port capacitance] + $share * [dict get $signed_load $port]}]
                    set model [table_value $index $values $load]
                    set difference [expr {$side eq "late" ? $model - $block : $block - $model}]
                    margin $side delay "delay to $port ($edge, $related)" $difference
                }
            }
        }
    }
}

# ---------------------------------------------------------------- every port
# A port with a timed path in the block needs arcs in the models, and a port
# without one must have none.
set without {}
foreach port [concat $inputs $outputs] {
    if {[dict exists $clock_of $port]} {
        continue
    }
    set direction [expr {[lsearch -exact $inputs $port] >= 0 ? "from" : "to"}]
    set timed [llength [find_timing_paths -$direction [get_ports $port] -path_delay min_max]]
    set arcs_found [llength [model_arcs late $port]]
    if {$timed && !$arcs_found} {
        fail "$port has a timed path in the block and no arc in the models"
    } elseif {!$timed && $arcs_found} {
        fail "$port has arcs in the models and no timed path in the block"
    } elseif {!$timed} {
        lappend without $port
    }
}

# ---------------------------------------------------------------- pin limits
# The signed-off constraints again, driving cells and loads included, give
# the transition and load with which the block was closed.
read_sdc $::env(CHECK_SIGNED_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
load_parasitics
set widest_gap 0.0
foreach port $inputs {
    set signed 0.0
    foreach edge {rise fall} {
        set signed [expr {max($signed, [get_property [get_ports $port] slew_max_$edge])}]
    }
    foreach side {late early} {
        set limit [model_field $side $port max_transition]
        if {$limit eq ""} {
            fail "$side model: no max_transition at $port"
        } elseif {$limit > $signed + $tolerance || $limit < $signed - $transition_band} {
            fail [format "%s max_transition of %s is %s ns, and the block was closed with %.5f ns" $side $port $limit $signed]
        } else {
            set widest_gap [expr {max($widest_gap, $signed - $limit)}]
        }
    }
}
foreach port $outputs {
    set signed [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e12}]
    foreach side {late early} {
        set limit [model_field $side $port max_capacitance]
        set own   [model_field $side $port capacitance]
        if {$limit eq "" || $own eq ""} {
            fail "$side model: no max_capacitance or capacitance at $port"
        } elseif {abs($limit - $own - $signed) > $cap_tolerance} {
            fail [format "%s max_capacitance of %s is %s pF, and the block was closed with %.4f pF on its %s pF" \
                      $side $port $limit $signed $own]
        }
    }
}

# ---------------------------------------------------------------- summary
puts ""
puts "Least and greatest margin of each kind over four transition cases and, for delays, three loads"
puts ""
puts [format "%-6s %-19s %12s %12s  %s" model kind "least ns" "greatest ns" "least at"]
foreach side {late early} {
    foreach kind {setup hold delay "least insertion" "greatest insertion"} {
        if {![dict exists $margins [list $side $kind]]} {
            fail "no $kind arc compared in the $side model"
            continue
        }
        lassign [dict get $margins [list $side $kind]] value what
        puts [format "%-6s %-19s %12.5f %12.5f  %s" $side $kind $value [dict get $widest [list $side $kind]] $what]
    }
}
puts ""
puts [format "transition limits at most %.4f ns below the signed-off transitions, on %d inputs" $widest_gap [llength $inputs]]
puts [format "load limits equal to the pin's own wire and the signed-off load, on %d outputs" [llength $outputs]]
puts "pin capacitances within $cap_tolerance pF of the block on [expr {[llength $inputs] + [llength $outputs]}] ports,\
    $capacitance_misses misses"
puts "ports without a timed path, and without arcs: [join $without {, }]"

# ---------------------------------------------------------------- verdict
puts ""
if {$failures} {
    puts "check_liberty.tcl: FAIL, $failures misses"
    exit 1
}
puts "check_liberty.tcl: PASS"
