# ============================================================================
# hold_cells.tcl : no hold delay cell on a setup-critical path
# ============================================================================

# openroad -exit scripts/hold_cells.tcl, with HOLD_ODB (final database),
# HOLD_SPEF (typical extraction), HOLD_CAP_SCALE (1.12 for the slow
# corner), HOLD_LIBS (slow-corner Liberty), HOLD_SDC, HOLD_REPORT and,
# for the planted fault, HOLD_FAULT=1. Exits 1 when a delay cell's output
# has less than 0.5 ns of setup slack (specification, section 7.5).

set floor 0.5

foreach name {HOLD_ODB HOLD_SPEF HOLD_CAP_SCALE HOLD_LIBS HOLD_SDC HOLD_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
foreach file [list $::env(HOLD_ODB) $::env(HOLD_SPEF) $::env(HOLD_SDC) {*}$::env(HOLD_LIBS)] {
    if {![file readable $file]} {
        puts "FAIL  cannot read $file"
        exit 1
    }
}

foreach lib $::env(HOLD_LIBS) {
    read_liberty $lib
}
read_db $::env(HOLD_ODB)
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- slow parasitics
set in [open $::env(HOLD_SPEF) r]
set text [read $in]
close $in
if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::env(HOLD_CAP_SCALE) PF" text] != 1} {
    puts "FAIL  no '*C_UNIT 1 PF' line in $::env(HOLD_SPEF)"
    exit 1
}
set scaled [file join [file dirname $::env(HOLD_REPORT)] slow_scaled.spef]
set out [open $scaled w]
puts -nonewline $out $text
close $out
read_spef $scaled

# ---------------------------------------------------------------- planted fault
# A delay cell in front of the data input of the worst setup endpoint
if {[info exists ::env(HOLD_FAULT)] && $::env(HOLD_FAULT) eq "1"} {
    set endpoint ""
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_property $pin lib_pin_name] eq "D"} {
            set endpoint $pin
            break
        }
    }
    if {$endpoint eq ""} {
        puts "FAIL  no register data input among the worst setup endpoints"
        exit 1
    }
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $endpoint \
        -buffer_name hold_fault -net_name hold_fault_net
    puts "hold_cells.tcl: planted sg13g2_dlygate4sd3_1 hold_fault before [get_full_name $endpoint]"
}

# ---------------------------------------------------------------- delay cells
set report [open $::env(HOLD_REPORT) w]
set cells 0
set tight 0
set worst ""
foreach inst [get_cells *] {
    if {![string match sg13g2_dlygate* [get_property $inst ref_name]]} {
        continue
    }
    incr cells
    set slack [get_property [get_pins -of_objects $inst -filter "direction == output"] slack_max]
    if {![string is double -strict $slack]} {
        puts "FAIL  no setup slack at [get_full_name $inst]"
        exit 1
    }
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
    if {$slack < $floor} {
        incr tight
        set line [format "FAIL  %s (%s): %.3f ns of setup slack at its output" \
            [get_full_name $inst] [get_property $inst ref_name] $slack]
        puts $line
        puts $report $line
    }
}
set line [format "hold_cells.tcl: %d delay cells, %d under %.1f ns of setup slack, least %.3f ns" \
    $cells $tight $floor [expr {$worst eq "" ? 0.0 : $worst}]]
puts $line
puts $report $line
close $report
if {$cells == 0 || $tight} {
    exit 1
}
