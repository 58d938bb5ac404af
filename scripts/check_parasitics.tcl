# ============================================================================
# check_parasitics.tcl : delivered parasitics against netlist and scaling
# ============================================================================

set failures 0
proc fail {message} {
    global failures
    puts "FAIL  $message"
    incr failures
}

foreach name {CHECK_LIBS CHECK_NETLIST CHECK_SPEFS CHECK_SCALES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
set spefs  $::env(CHECK_SPEFS)
set scales $::env(CHECK_SCALES)
foreach file [list $::env(CHECK_NETLIST) {*}$::env(CHECK_LIBS) {*}[dict values $spefs]] {
    if {![file readable $file]} {
        puts "FAIL  cannot read $file"
        exit 1
    }
}
if {![dict exists $spefs typ] || [lsort [dict keys $spefs]] ne [lsort [dict keys $scales]]} {
    puts "FAIL  the parasitics and their scales name different corners"
    exit 1
}
puts "check_parasitics.tcl: [file tail $::env(CHECK_NETLIST)] with [join [lmap file [dict values $spefs] {file tail $file}] {, }]"

# ---------------------------------------------------------------- scaling
# Each corner's SPEF must be the typical extraction line for line, with its
# capacitance unit as sign-off scales it and nothing else changed.
proc unit_line {corner} {
    return [format "*C_UNIT %s PF" [dict get $::scales $corner]]
}

set typical [open [dict get $spefs typ]]
set typical_lines 0
while {[gets $typical line] >= 0} {
    incr typical_lines
}
close $typical

puts ""
puts [format "%-6s %10s %-16s %-14s %s" corner lines "capacitance unit" "resistance unit" "other lines changed"]
dict for {corner file} $spefs {
    set typical [open [dict get $spefs typ]]
    set scaled  [open $file]
    set number 0
    set changed 0
    set units {}
    while {[gets $typical reference] >= 0} {
        incr number
        if {[gets $scaled line] < 0} {
            fail "$corner parasitics end at line $number, before the typical ones"
            break
        }
        if {[regexp {^\*(C|R)_UNIT} $line]} {
            dict set units [string index $line 1] [lrange $line 1 end]
        }
        if {$line eq $reference} {
            continue
        }
        if {[string match "*DATE *" $line] && [string match "*DATE *" $reference]} {
            continue
        }
        if {$reference eq "*C_UNIT 1 PF" && $line eq [unit_line $corner]} {
            continue
        }
        incr changed
        if {$changed <= 3} {
            fail "$corner parasitics differ from the typical ones at line $number: $line"
        }
    }
    if {[gets $scaled line] >= 0} {
        fail "$corner parasitics run on after line $number of the typical ones"
    }
    close $typical
    close $scaled
    if {$number != $typical_lines || $number == 0} {
        fail "$corner parasitics were not read to their end"
    }
    foreach {unit expected} [list C [lrange [unit_line $corner] 1 end] R {1 OHM}] {
        if {![dict exists $units $unit] || [dict get $units $unit] ne $expected} {
            fail "$corner parasitics have no *${unit}_UNIT $expected"
        }
    }
    puts [format "%-6s %10d %-16s %-14s %d" $corner $number \
              [expr {[dict exists $units C] ? [dict get $units C] : "none"}] \
              [expr {[dict exists $units R] ? [dict get $units R] : "none"}] $changed]
}

# ---------------------------------------------------------------- netlist
# The timing netlist and the typical SPEF read as a top level reads them.
# Every instance that the SPEF names must be in the netlist, antenna diodes
# included, and every driver with a load must be annotated.
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design berneray_mme

set spef [dict get $spefs typ]
set file [open $spef]
set names {}
set instances {}
set divider ""
while {[gets $file line] >= 0} {
    if {[regexp {^\*DIVIDER (\S+)} $line -> divider]} {
        continue
    }
    if {[regexp {^\*(\d+) (\S+)$} $line -> key name]} {
        dict set names $key $name
        continue
    }
    if {[regexp {^\*I (\S+):\S+ } $line -> instance]} {
        if {[regexp {^\*(\d+)$} $instance -> key]} {
            set instance [dict get $names $key]
        }
        dict set instances $instance 1
    }
}
close $file
if {$divider eq "" || ![dict size $instances]} {
    fail "no divider or no instance pins in [file tail $spef]"
}

# The netlist is flat, so a slash in a SPEF name is part of the instance
# name, and the SPEF's escapes are dropped before the look-up.
set missing 0
foreach instance [dict keys $instances] {
    set plain [regsub -all {\\(.)} $instance {\1}]
    if {[sta::find_instance [string map {/ \\/} $plain]] eq "NULL" && [sta::find_instance $plain] eq "NULL"} {
        incr missing
        if {$missing <= 10} {
            fail "the netlist has no instance $plain"
        }
    }
}

set diodes [llength [get_cells -quiet -filter "ref_name == sg13g2_antennanp" *]]

sta::redirect_string_begin
read_spef $spef
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
        fail "reading [file tail $spef]: $line"
    }
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
    fail "cannot read the annotation report"
    set unannotated 0
}
set loaded 0
foreach line [split $report "\n"] {
    if {![regexp {^ (\S+)$} $line -> driver]} {
        continue
    }
    set port [expr {[get_ports -quiet $driver] ne ""}]
    set net [expr {$port ? [get_nets -quiet $driver] : [[get_pins $driver] net]}]
    if {$net in {"" NULL}} {
        continue
    }
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] - !$port}]
    if {!$port && [get_ports -quiet [get_full_name $net]] ne ""} {
        incr loads
    }
    if {$loads > 0} {
        incr loaded
        if {$loaded <= 10} {
            fail "$driver drives a load and has no parasitics"
        }
    }
}

puts ""
puts [format "%-44s %d" "instances named in the typical parasitics" [dict size $instances]]
puts [format "%-44s %d" "of them missing from the netlist" $missing]
puts [format "%-44s %d" "antenna diodes in the netlist" $diodes]
puts [format "%-44s %d" "unannotated drivers, none with a load" $unannotated]

# ---------------------------------------------------------------- verdict
puts ""
if {$failures} {
    puts "check_parasitics.tcl: FAIL, $failures misses"
    exit 1
}
puts "check_parasitics.tcl: PASS"
