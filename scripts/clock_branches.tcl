# ============================================================================
# clock_branches.tcl : clk register latency by gated branch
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
foreach name {BRANCH_ODB BRANCH_LIBS BRANCH_SDC BRANCH_RC BRANCH_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set spef ""
if {[info exists ::env(BRANCH_SPEF)]} {
    set spef $::env(BRANCH_SPEF)
}
set cap_scale ""
if {[info exists ::env(BRANCH_CAP_SCALE)]} {
    set cap_scale $::env(BRANCH_CAP_SCALE)
}
if {$cap_scale ne "" && ![string is double -strict $cap_scale]} {
    stop "BRANCH_CAP_SCALE is $cap_scale, not a number"
}
if {$cap_scale ne "" && $spef eq ""} {
    stop "BRANCH_CAP_SCALE is set without BRANCH_SPEF"
}
set inputs [list $::env(BRANCH_ODB) $::env(BRANCH_SDC) $::env(BRANCH_RC) {*}$::env(BRANCH_LIBS)]
if {$spef ne ""} {
    lappend inputs $spef
}
foreach file $inputs {
    if {![file isfile $file] || ![file readable $file]} {
        stop "cannot read $file"
    }
}
if {![file writable [file dirname $::env(BRANCH_REPORT)]]} {
    stop "cannot write $::env(BRANCH_REPORT)"
}

# ---------------------------------------------------------------- design and timing
foreach lib $::env(BRANCH_LIBS) {
    read_liberty $lib
}
read_db $::env(BRANCH_ODB)
set block [ord::get_db_block]

# Sign-off extracts a copy of the database in which the escaped slashes of
# the tree builder's names are made plain, and its SPEF names the nets so.
# Those names are made plain here too, or the gated branches' clock nets
# would be read without parasitics.
set spef_text ""
set renamed 0
if {$spef ne ""} {
    set in [open $spef r]
    set spef_text [read $in]
    close $in
    if {![regexp -line {^\*DIVIDER (\S)$} $spef_text line divider]} {
        stop "no *DIVIDER line in $spef"
    }
    if {![regexp -line {^\*C_UNIT .*$} $spef_text cap_unit]} {
        stop "no *C_UNIT line in $spef"
    }
    if {[string first "\\/" $spef_text] < 0} {
        foreach object [concat [$block getInsts] [$block getNets]] {
            if {[regsub -all {\\/} [$object getName] / plain] && [$object rename $plain]} {
                incr renamed
            }
        }
    }
}

read_sdc $::env(BRANCH_SDC)
set_propagated_clock [all_clocks]

set ::parasitics_corner slow
source $::env(BRANCH_RC)
if {$spef eq ""} {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    if {$cap_scale ne ""} {
        if {[regsub -line {^\*C_UNIT 1 PF$} $spef_text "*C_UNIT $cap_scale PF" spef_text] != 1} {
            stop "no '*C_UNIT 1 PF' line in $spef to scale"
        }
        set scaled [file join [file dirname $::env(BRANCH_REPORT)] slow_scaled.spef]
        set out [open $scaled w]
        puts -nonewline $out $spef_text
        close $out
        set read_file $scaled
        set parasitics "SPEF $spef, capacitance x $cap_scale"
    } else {
        set read_file $spef
        set parasitics "SPEF $spef as written ($cap_unit)"
    }
    unset spef_text
    sta::set_path_divider $divider
    read_spef $read_file
    sta::set_path_divider /
    if {$renamed} {
        append parasitics ", $renamed escaped names made plain"
    }
    # The report escapes the names that get_full_name gives plain, so both
    # are compared without backslashes.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set unannotated [dict create]
    foreach line [split [sta::redirect_string_end] \n] {
        if {[regexp {^\s+(\S+)$} $line match pin]} {
            dict set unannotated [string map {\\ ""} $pin] 1
        }
    }
}
say "clock_branches.tcl: $::env(BRANCH_ODB), clk, slow corner, parasitics $parasitics"

# ---------------------------------------------------------------- clock paths
# The path to a clock pin is the list of cells from the clk port, each
# {instance master input-pin output-pin output-fanout}, found once per net.
proc plain {name} {
    return [string map {\\ ""} $name]
}

proc load_count {net} {
    set count 0
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "input" && [get_property [$pin instance] ref_name] ne "sg13g2_antennanp"} {
            incr count
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output"} {
            incr count
        }
    }
    return $count
}

set net_paths [dict create]
set root_fanout 0
proc clock_path {pin} {
    global net_paths root_fanout
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {[dict exists $net_paths $name]} {
        return [dict get $net_paths $name]
    }
    set driver ""
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq "output"} {
            set driver $other
        }
    }
    if {$driver eq ""} {
        set ports [get_ports -quiet -of_objects $net]
        if {[llength $ports] != 1 || [get_full_name $ports] ne "clk"} {
            stop "clock net [plain $name] of [plain [get_full_name $pin]] is driven neither by a cell nor by the clk port"
        }
        set root_fanout [load_count $net]
        dict set net_paths $name {}
        return {}
    }
    set inst   [$driver instance]
    set master [get_property $inst ref_name]
    if {[regexp {^sg13g2_(buf_\d+|dlygate\w+|inv_\d+)$} $master]} {
        set input A
    } elseif {$master in {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
        set input CLK
    } else {
        stop "clock net [plain $name] is driven by [plain [get_full_name $inst]] ($master), not a buffer or clock gate"
    }
    set input_pin [get_pins -of_objects $inst -filter "lib_pin_name == $input"]
    set path [concat [clock_path $input_pin] \
        [list [list [get_full_name $inst] $master $input_pin $driver [load_count $net]]]]
    dict set net_paths $name $path
    return $path
}

# Late arrival of the clk rising edge, which is a falling one behind an odd
# number of inverters
proc arrival {pin inverted} {
    return [get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
}

proc inverters {path} {
    set count 0
    foreach stage $path {
        incr count [regexp {^sg13g2_inv_} [lindex $stage 1]]
    }
    return $count
}

proc nearest_gate {path} {
    for {set i [expr {[llength $path] - 1}]} {$i >= 0} {incr i -1} {
        if {[lindex $path $i 1] in {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
            return [lindex $path $i]
        }
    }
    return ""
}

# Cells on a path whose instance names match a pattern: the tree builder's
# delay buffers (delaybuf_*) and the skew trim's (clk_skew_*)
proc named_cells {path pattern} {
    set count 0
    foreach stage $path {
        incr count [regexp $pattern [lindex $stage 0]]
    }
    return $count
}

proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# ---------------------------------------------------------------- leaves by branch
if {[llength [get_clocks -quiet clk]] == 0} {
    stop "no clock clk in $::env(BRANCH_SDC)"
}
set registers {}
set macros {}
foreach pin [all_registers -clock clk -clock_pins] {
    set path [clock_path $pin]
    set latency [arrival $pin [expr {[inverters $path] % 2}]]
    if {![string is double -strict $latency]} {
        stop "no arrival at [plain [get_full_name $pin]]"
    }
    set entry [list [get_full_name $pin] $latency $path]
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend macros $entry
    } else {
        lappend registers $entry
    }
}
if {![llength $registers]} {
    stop "no register clock pin on clk"
}
if {![llength $macros]} {
    stop "no macro clock pin on clk"
}

if {$spef ne ""} {
    set missing {}
    dict for {name path} $net_paths {
        foreach stage $path {
            set driver [plain [get_full_name [lindex $stage 3]]]
            if {[lindex $stage 4] > 0 && [dict exists $unannotated $driver]} {
                lappend missing $driver
            }
        }
    }
    set missing [lsort -unique $missing]
    if {[llength $missing]} {
        stop "[llength $missing] clk tree drivers without parasitics in $spef, first [lindex $missing 0]"
    }
}

set branch_gate    [dict create]
set branch_latency [dict create]
set branch_levels  [dict create]
set branch_delays  [dict create]
set branch_trims   [dict create]
foreach entry $registers {
    lassign $entry name latency path
    set gate [nearest_gate $path]
    set key [expr {$gate eq "" ? "ungated" : [lindex $gate 0]}]
    dict set     branch_gate    $key $gate
    dict lappend branch_latency $key $latency
    dict lappend branch_levels  $key [llength $path]
    dict lappend branch_delays  $key [named_cells $path {(^|/)delaybuf_\d+_}]
    dict lappend branch_trims   $key [named_cells $path {^clk_skew_\d+$}]
}

proc span {values} {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [expr {$low == $high ? $low : "$low-$high"}]
}

set nested 0
set rows {}
dict for {key gate} $branch_gate {
    set latencies [dict get $branch_latency $key]
    set levels    [dict get $branch_levels $key]
    set delays    [dict get $branch_delays $key]
    set trims     [dict get $branch_trims $key]
    if {$gate eq ""} {
        set master "-"
        set clock_in "-"
        set clock_out "-"
    } else {
        lassign $gate inst master input_pin output_pin
        set gate_path [clock_path $input_pin]
        set inverted [expr {[inverters $gate_path] % 2}]
        set clock_in  [format %.3f [arrival $input_pin $inverted]]
        set clock_out [format %.3f [arrival $output_pin $inverted]]
        incr nested [expr {[nearest_gate $gate_path] ne ""}]
    }
    lappend rows [list [plain $key] $master [llength $latencies] [span $levels] [span $delays] [span $trims] \
        [tcl::mathfunc::min {*}$latencies] [mean $latencies] [tcl::mathfunc::max {*}$latencies] \
        $clock_in $clock_out]
}

say ""
say "Register leaves of clk by gated branch, sorted by mean latency (ns)"
set width [tcl::mathfunc::max 20 {*}[lmap row $rows {string length [lindex $row 0]}]]
set row_format "%-${width}s %-14s %5s %6s %6s %4s %7s %7s %7s %7s %7s"
say [format $row_format "branch (clock gate)" master regs levels delays trim min mean max CLK GCLK]
foreach row [lsort -real -index 7 $rows] {
    lassign $row key master count levels delays trims low average high clock_in clock_out
    say [format $row_format $key $master $count $levels $delays $trims \
        [format %.3f $low] [format %.3f $average] [format %.3f $high] $clock_in $clock_out]
}
say "levels count cells from the clk port, delays the tree builder's delaybuf_* and trim the skew trim's clk_skew_*"
say "gated branches: [expr {[dict size $branch_gate] - [dict exists $branch_gate ungated]}], gates behind another gate: $nested"

# ---------------------------------------------------------------- overall
set latencies [lmap entry $registers {lindex $entry 1}]
set minimum   [tcl::mathfunc::min {*}$latencies]
set maximum   [tcl::mathfunc::max {*}$latencies]
set average   [mean $latencies]
say ""
say [format "%-12s %8s %8s %8s %8s %8s" clock leaves "min ns" "mean ns" "max ns" "skew ns"]
say [format "%-12s %8d %8.3f %8.3f %8.3f %8.3f" clk [llength $latencies] \
    $minimum $average $maximum [expr {$maximum - $minimum}]]

# ---------------------------------------------------------------- earliest and latest
set ranked [lsort -real -index 1 $registers]
foreach {title entry} [list earliest [lindex $ranked 0] latest [lindex $ranked end]] {
    lassign $entry name latency path
    set gate [nearest_gate $path]
    say ""
    say [format "%s register %s, %.3f ns, branch %s, %d levels" $title [plain $name] $latency \
        [expr {$gate eq "" ? "ungated" : [plain [lindex $gate 0]]}] [llength $path]]
    set width [tcl::mathfunc::max [string length [plain $name]] {*}[lmap stage $path {string length [plain [lindex $stage 0]]}]]
    set stage_format "  %5s %-${width}s %-14s %7s %7s %6s"
    say [format $stage_format level instance master "in ns" "out ns" fanout]
    say [format $stage_format 0 clk port - - $root_fanout]
    set inverted 0
    set level 0
    foreach stage $path {
        lassign $stage inst master input_pin output_pin fanout
        set in [arrival $input_pin $inverted]
        set inverted [expr {$inverted ^ [regexp {^sg13g2_inv_} $master]}]
        say [format $stage_format [incr level] [plain $inst] $master \
            [format %.3f $in] [format %.3f [arrival $output_pin $inverted]] $fanout]
    }
    say [format $stage_format "" [plain $name] "clock pin" [format %.3f $latency] "" ""]
}

# ---------------------------------------------------------------- macro clocks
say ""
say [format "%-44s %6s %10s %8s" "macro clock pin" levels "latency ns" "lead ns"]
foreach entry [lsort -index 0 $macros] {
    lassign $entry name latency path
    say [format "%-44s %6d %10.3f %8.3f" [plain $name] [llength $path] $latency [expr {$average - $latency}]]
}

set file [open $::env(BRANCH_REPORT) w]
puts $file [join $report_lines "\n"]
close $file
