# ============================================================================
# check_sdc.tcl : delivered constraints against the signed-off timing
# ============================================================================

set failures 0
proc fail {message} {
    global failures
    puts "FAIL  $message"
    incr failures
}

foreach name {CHECK_PART CHECK_SDC CHECK_FIGURES CHECK_CORNERS CHECK_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
set part    $::env(CHECK_PART)
set corners $::env(CHECK_CORNERS)
set sdc     $::env(CHECK_SDC)
set figures $::env(CHECK_FIGURES)
if {$part ni {reference view}} {
    puts "FAIL  CHECK_PART is $part, not reference or view"
    exit 1
}
set design [expr {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne "" ? $::env(CHECK_ODB) : $::env(CHECK_NETLIST)}]
set inputs [list $sdc $design]
foreach corner $corners {
    lappend inputs {*}$::env(CHECK_LIBS_$corner) $::env(CHECK_SPEF_$corner)
}
if {$part eq "view"} {
    lappend inputs $figures
}
foreach file $inputs {
    if {![file readable $file]} {
        puts "FAIL  cannot read $file"
        exit 1
    }
}

# ---------------------------------------------------------------- limits
# Every slack of the view within 1 ps of the signed-off constraints
set tolerance 0.001

# ---------------------------------------------------------------- design
# The reference is timed on the database, as sign-off times it, and the
# view on the delivered netlist, as a receiver times it.
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(CHECK_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
if {[string match *.odb $design]} {
    read_db $design
} else {
    read_verilog $design
    link_design berneray_mme
}

# The timer keeps each net's reduced model from before the SDC, which its
# set_load does not reach, so the parasitics are read again after it.
proc load_parasitics {} {
    foreach corner $::corners {
        set spef $::env(CHECK_SPEF_$corner)
        sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
        read_spef -corner $corner $spef
        sta::set_path_divider /
    }
}
load_parasitics

# ---------------------------------------------------------------- constraints
# The signed-off constraints are read with the tree built, as sign-off
# reads them. The view must read with no file but itself, because a
# receiver has the views alone, so any source in it is refused.
if {$part eq "reference"} {
    set ::clock_tree_built 1
    read_sdc $sdc
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        regexp {^([^,]+),(.*)$} $key -> clock pin
        puts "check_sdc.tcl: the helper refers $clock to $pin"
    }
} else {
    rename ::source ::tcl_source
    proc ::source {args} {
        error "sources [lindex $args end], which is no delivered view"
    }
    sta::redirect_string_begin
    set status [catch {read_sdc $sdc} message]
    set messages [sta::redirect_string_end]
    rename ::source {}
    rename ::tcl_source ::source
    foreach line [split $messages "\n"] {
        if {[regexp {^(Warning|Error)} $line]} {
            fail "reading [file tail $sdc]: $line"
        }
    }
    if {$status} {
        set where ""
        if {[regexp {^Error: \S+, (\d+) (.*)$} $message -> number message]} {
            set where "line $number "
        }
        fail "[file tail $sdc] does not read alone: $where$message"
        puts ""
        puts "check_sdc.tcl: FAIL, $failures misses"
        exit 1
    }
}

foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
load_parasitics

# ---------------------------------------------------------------- slacks
# The worst setup and hold slack of each corner, and of the paths from
# each input and to each output that has any
proc worst {args} {
    set least ""
    foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [$end slack]
        if {$least eq "" || $slack < $least} {
            set least $slack
        }
    }
    if {$least eq ""} {
        return none
    }
    return [format %.6f [expr {$least * 1e9}]]
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set found {}
foreach corner $corners {
    set scene [get_scenes $corner]
    foreach {kind delay} {setup max hold min} {
        dict set found [list $corner $kind *] [worst -path_delay $delay -scenes $scene]
    }
    foreach {direction ports} [list from [all_inputs] to [all_outputs]] {
        foreach port $ports {
            set name [get_full_name $port]
            if {$name in $clock_ports} {
                continue
            }
            set setup [worst -$direction $port -path_delay max -scenes $scene]
            set hold  [worst -$direction $port -path_delay min -scenes $scene]
            if {$setup eq "none" && $hold eq "none"} {
                continue
            }
            dict set found [list $corner setup $name] $setup
            dict set found [list $corner hold $name] $hold
        }
    }
}

if {$part eq "reference"} {
    set file [open $figures w]
    dict for {key value} $found {
        puts $file [join [list {*}$key $value] "\t"]
    }
    close $file
    puts "check_sdc.tcl: wrote [file tail $figures] from [file tail $sdc], $::env(CHECK_MODE) mode,\
        [join $corners {, }] corners, [dict size $found] slacks"
    exit 0
}

# ---------------------------------------------------------------- comparison
set reference {}
set file [open $figures]
while {[gets $file line] >= 0} {
    lassign [split $line "\t"] corner kind name value
    dict set reference [list $corner $kind $name] $value
}
close $file

puts "check_sdc.tcl: [file tail $sdc] in plain OpenSTA against [file tail $figures], $::env(CHECK_MODE) mode,\
    [join $corners {, }] corners"

set missed 0
set largest {}
dict for {key value} $found {
    lassign $key corner kind name
    if {![dict exists $reference $key]} {
        incr missed
        if {$missed <= 10} {
            fail "$corner $kind slack of [expr {$name eq "*" ? "the mode" : $name}] is $value ns in the view and has no reference"
        }
        continue
    }
    set expected [dict get $reference $key]
    if {$value eq "none" || $expected eq "none"} {
        set difference [expr {$value eq $expected ? 0.0 : 1e9}]
    } else {
        set difference [expr {abs($value - $expected)}]
    }
    if {![dict exists $largest $corner] || $difference > [lindex [dict get $largest $corner] 0]} {
        dict set largest $corner [list $difference $kind $name]
    }
    if {$difference > $tolerance} {
        incr missed
        if {$missed <= 10} {
            fail "$corner $kind slack of [expr {$name eq "*" ? "the mode" : $name}] is $value ns in the view\
                and $expected ns signed off"
        }
    }
}
dict for {key value} $reference {
    if {![dict exists $found $key]} {
        incr missed
        if {$missed <= 10} {
            fail "[lindex $key 0] [lindex $key 1] slack of [lindex $key 2] is $value ns signed off and none in the view"
        }
    }
}
if {$missed > 10} {
    fail "[expr {$missed - 10}] more slacks differ"
}

puts ""
puts [format "%-6s %14s %14s %14s %14s %6s %12s  %s" corner "setup signed" "setup view" "hold signed" "hold view" \
          ports "largest ps" "at"]
foreach corner $corners {
    set row [list $corner]
    foreach kind {setup hold} {
        foreach side [list $reference $found] {
            set key [list $corner $kind *]
            if {[dict exists $side $key]} {
                lappend row [dict get $side $key]
            } else {
                lappend row none
            }
        }
    }
    lassign [expr {[dict exists $largest $corner] ? [dict get $largest $corner] : {0.0 - -}}] difference kind name
    set ports 0
    foreach key [dict keys $found] {
        incr ports [expr {[lindex $key 0] eq $corner && [lindex $key 1] eq "setup" && [lindex $key 2] ne "*"}]
    }
    set shown none
    if {$difference < 1e9} {
        set shown [format %.3f [expr {$difference * 1e3}]]
    }
    puts [format "%-6s %14s %14s %14s %14s %6d %12s  %s" {*}$row $ports $shown "$kind $name"]
}

# ---------------------------------------------------------------- verdict
puts ""
if {$failures} {
    puts "check_sdc.tcl: FAIL, $failures misses"
    exit 1
}
puts "check_sdc.tcl: PASS"
