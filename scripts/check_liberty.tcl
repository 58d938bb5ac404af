# ============================================================================
# check_liberty.tcl : timing model arcs against the block's own timing
# ============================================================================

set failures 0
proc fail {message} {
    global failures
    puts "FAIL  $message"
    incr failures
}

foreach name {CHECK_ODB CHECK_LIBS CHECK_SDC CHECK_MODEL CHECK_MODE CHECK_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
foreach file [list $::env(CHECK_ODB) $::env(CHECK_SDC) $::env(CHECK_MODEL) {*}$::env(CHECK_LIBS)] {
    if {![file readable $file]} {
        puts "FAIL  cannot read $file"
        exit 1
    }
}

# ---------------------------------------------------------------- limits
# The model gives times to 5 decimals and pin capacitance to 4.
set time_tolerance 0.002
set cap_tolerance  0.0001

# Ports whose arcs are compared in each mode
set arcs(func) {
    setup vec_data[0]
    hold  vec_data[0]
    setup res_ready
    hold  res_ready
    setup s_axi_wdata[0]
    hold  s_axi_wdata[0]
    clock res_valid
    clock s_axi_rvalid
}
set arcs(shift) {
    setup scan_in[0]
    hold  scan_in[0]
    clock scan_out[0]
}
set capacitances(func)  {vec_data[0] res_ready clk s_axi_aclk res_valid s_axi_rvalid}
set capacitances(shift) {scan_in[0] clk s_axi_aclk}
set clocks {clk s_axi_aclk}

# ---------------------------------------------------------------- block timing
# The same libraries, database, parasitics and constraints as the model's
# own session, with the constraints' loads kept.
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)

# The timer keeps each net's reduced model from before the SDC, which its
# set_load does not reach, so the parasitics are read again after it.
proc load_parasitics {} {
    if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
        read_spef $::env(CHECK_SPEF)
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
set parasitics [load_parasitics]

set mode $::env(CHECK_MODE)
puts "check_liberty.tcl: [file tail $::env(CHECK_MODEL)] against $::env(CHECK_ODB), $mode mode,\
    $::env(CHECK_CORNER) corner, parasitics $parasitics"

# ---------------------------------------------------------------- report parsing
proc report {args} {
    sta::redirect_string_begin
    report_checks {*}$args -format full -digits 6
    return [sta::redirect_string_end]
}

# Launch and capture edges, port arrival, data arrival and required time of
# the one path in a report
proc path_times {text} {
    set times [dict create edges {}]
    foreach line [split $text "\n"] {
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
    return $times
}

# Setup and hold constraints at an input, and the late or early
# clock-to-output delay, as the model defines them: from the clock edge at
# the block's clock pin.
proc block_arc {kind port edge} {
    set direction [expr {$kind in {clock early} ? "to" : "from"}]
    set delay [expr {$kind in {hold early} ? "min" : "max"}]
    set text [report -${edge}_$direction [get_ports $port] -path_delay $delay]
    set times [path_times $text]
    if {![dict exists $times arrival]} {
        return {}
    }
    lassign [lindex [dict get $times edges] 0] launch_clock launch
    lassign [lindex [dict get $times edges] end] capture_clock capture
    set arrival [dict get $times arrival]
    switch $kind {
        setup {
            set value [expr {($arrival - [dict get $times input]) - ([dict get $times required] - $capture)}]
            return [list $capture_clock $value]
        }
        hold {
            set value [expr {([dict get $times required] - $capture) - ($arrival - [dict get $times input])}]
            return [list $capture_clock $value]
        }
        clock -
        early {
            return [list $launch_clock [expr {$arrival - $launch}]]
        }
    }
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

# The port net's capacitance inside the block, without the SDC's load
proc net_capacitance {port} {
    sta::redirect_string_begin
    report_net -digits 6 $port
    set text [sta::redirect_string_end]
    if {[regexp {Total capacitance:\s*(?:[\d.]+-)?([\d.]+)} $text -> value]} {
        return [expr {$value - [external_load $port]}]
    }
    return {}
}

# ---------------------------------------------------------------- model parsing
set file [open $::env(CHECK_MODEL)]
set liberty [read $file]
close $file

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

proc model_pin {port} {
    global liberty
    set start [string first "pin(\"$port\")" $liberty]
    if {$start < 0} {
        return ""
    }
    return [group_at $liberty $start]
}

proc timing_groups {pin} {
    set groups {}
    set start 0
    while {[set start [string first "timing()" $pin $start]] >= 0} {
        lappend groups [group_at $pin $start]
        incr start
    }
    return $groups
}

proc model_table {pin type table} {
    foreach group [timing_groups $pin] {
        if {![regexp "timing_type : $type;" $group]} {
            continue
        }
        set related ""
        regexp {related_pin : "([^"]*)"} $group -> related
        set start [string first "$table\(" $group]
        if {$start < 0} {
            continue
        }
        set body [group_at $group $start]
        set index {}
        regexp {index_1\("([^"]*)"\)} $body -> index
        regexp {values\("([^"]*)"\)} $body -> values
        return [list $related [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
    }
    return {}
}

# Linear in the table's load index, as the timer reads it between points
proc table_value {index values load} {
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    for {set i 0} {$i < [llength $index] - 2} {incr i} {
        if {$load <= [lindex $index [expr {$i + 1}]]} {
            break
        }
    }
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# The model's tables run over the whole load at the port's driver. It gives
# the block's own wire on the port net as the pin's capacitance, which the
# top level's timer adds to its own load.
proc model_capacitance {port} {
    set value 0.0
    regexp {capacitance : ([\d.]+);} [model_pin $port] -> value
    return $value
}

proc external_load {port} {
    return [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e12}]
}

proc model_arc {kind port edge} {
    set pin [model_pin $port]
    switch $kind {
        setup { set found [model_table $pin setup_rising ${edge}_constraint] }
        hold  { set found [model_table $pin hold_rising ${edge}_constraint] }
        clock { set found [model_table $pin rising_edge cell_$edge] }
    }
    if {![llength $found]} {
        return {}
    }
    lassign $found related index values
    set load 0.0
    if {$kind eq "clock"} {
        set load [expr {[external_load $port] + [model_capacitance $port]}]
    }
    return [list $related [table_value $index $values $load]]
}

# ---------------------------------------------------------------- derated view
# The model writer leaves out the derates and the clock uncertainty. Their
# share is measured first and only shown, then both are cleared so that the
# block is timed as the model was written.
foreach {kind port} $arcs($mode) {
    foreach edge {rise fall} {
        set derated($kind,$port,$edge) [lindex [block_arc $kind $port $edge] 1]
        if {$kind eq "clock"} {
            set early_output($port,$edge) [lindex [block_arc early $port $edge] 1]
        }
    }
}

set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay
set_clock_uncertainty 0 [all_clocks]

# ---------------------------------------------------------------- arcs
puts ""
puts [format "%-6s %-18s %-5s %-11s %10s %10s %10s %12s" arc port edge clock "model ns" "block ns" "diff ns" "derated ns"]
foreach {kind port} $arcs($mode) {
    foreach edge {rise fall} {
        set block [block_arc $kind $port $edge]
        set model [model_arc $kind $port $edge]
        if {![llength $block]} {
            fail "no $kind path for a $edge at $port in the block"
            continue
        }
        if {![llength $model]} {
            fail "no $kind arc for a $edge at $port in the model"
            continue
        }
        lassign $block block_clock block_value
        lassign $model model_clock model_value
        set difference [expr {$model_value - $block_value}]
        puts [format "%-6s %-18s %-5s %-11s %10.5f %10.5f %10.5f %12.5f" $kind $port $edge $block_clock \
            $model_value $block_value $difference $derated($kind,$port,$edge)]
        if {$model_clock ne $block_clock} {
            fail "$kind arc of $port ($edge) relates to $model_clock in the model and to $block_clock in the block"
        }
        if {abs($difference) > $time_tolerance} {
            fail [format "%s arc of %s (%s) is %.5f ns in the model and %.5f ns in the block" \
                $kind $port $edge $model_value $block_value]
        }
    }
}

# The model holds one clock-to-output delay, as timed without derates. The
# derated early one, which the top level's hold checks need, is shown
# beside it and beside the model under the early cell derate.
puts ""
puts [format "%-18s %-5s %10s %10s %10s %12s" port edge "model ns" "early ns" "diff ns" "model x 0.95"]
foreach {kind port} $arcs($mode) {
    foreach edge {rise fall} {
        set model [lindex [model_arc $kind $port $edge] 1]
        if {$kind ne "clock" || $model eq "" || $early_output($port,$edge) eq ""} {
            continue
        }
        puts [format "%-18s %-5s %10.5f %10.5f %10.5f %12.5f" $port $edge $model $early_output($port,$edge) \
            [expr {$early_output($port,$edge) - $model}] [expr {0.95 * $model}]]
    }
}

# ---------------------------------------------------------------- insertion delays
puts ""
puts [format "%-11s %-5s %10s %10s %10s %10s" clock edge "model min" "block min" "model max" "block max"]
foreach clock $clocks {
    set pin [model_pin $clock]
    foreach edge {rise fall} {
        set block [clock_latency $clock $edge]
        set early [lindex [model_table $pin min_clock_tree_path cell_$edge] 2 0]
        set late  [lindex [model_table $pin max_clock_tree_path cell_$edge] 2 0]
        if {![llength $block] || $early eq "" || $late eq ""} {
            fail "no $edge insertion delay of $clock in the model or the block"
            continue
        }
        lassign $block block_early block_late
        puts [format "%-11s %-5s %10.5f %10.5f %10.5f %10.5f" $clock $edge $early $block_early $late $block_late]
        if {abs($early - $block_early) > $time_tolerance || abs($late - $block_late) > $time_tolerance} {
            fail [format "%s insertion delay (%s) is %.5f to %.5f ns in the model and %.5f to %.5f ns in the block" \
                $clock $edge $early $late $block_early $block_late]
        }
    }
}

# ---------------------------------------------------------------- pin capacitance
# On the placement estimate the model writer gives an output no wire of its
# own, so output capacitance is compared on extracted parasitics only.
puts ""
puts [format "%-18s %10s %10s" port "model pF" "block pF"]
foreach port $capacitances($mode) {
    if {$parasitics eq "placement estimate" && [get_property [get_ports $port] direction] eq "output"} {
        puts [format "%-18s %s" $port "not compared on the placement estimate"]
        continue
    }
    set block [net_capacitance $port]
    if {![regexp {capacitance : ([\d.]+);} [model_pin $port] -> model_value] || $block eq ""} {
        fail "no capacitance of $port in the model or the block"
        continue
    }
    puts [format "%-18s %10.4f %10.5f" $port $model_value $block]
    if {abs($model_value - $block) > $cap_tolerance} {
        fail [format "capacitance of %s is %.4f pF in the model and %.5f pF in the block" $port $model_value $block]
    }
}

# ---------------------------------------------------------------- every port
# A port with a timed path in the block needs arcs in the model, and a port
# without one must have none.
set without {}
foreach port [lsort [lmap object [concat [all_inputs] [all_outputs]] {get_full_name $object}]] {
    if {$port in $clocks || [get_property [get_ports $port] direction] ni {input output}} {
        continue
    }
    set pin [model_pin $port]
    if {$pin eq ""} {
        if {$port ni {VDD VSS}} {
            fail "no pin $port in the model"
        }
        continue
    }
    set direction [expr {[get_property [get_ports $port] direction] eq "input" ? "from" : "to"}]
    set timed [llength [find_timing_paths -$direction [get_ports $port] -path_delay min_max]]
    set arcs_found [llength [timing_groups $pin]]
    if {$timed && !$arcs_found} {
        fail "$port has a timed path in the block and no arc in the model"
    } elseif {!$timed && $arcs_found} {
        fail "$port has arcs in the model and no timed path in the block"
    } elseif {!$timed} {
        lappend without $port
    }
}
puts ""
puts "ports without a timed path, and without arcs: [join $without {, }]"

# ---------------------------------------------------------------- verdict
puts ""
if {$failures} {
    puts "check_liberty.tcl: FAIL, $failures misses"
    exit 1
}
puts "check_liberty.tcl: PASS"
