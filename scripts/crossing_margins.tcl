# ============================================================================
# crossing_margins.tcl : slack of the paths between clk and s_axi_aclk
# ============================================================================

# openroad -exit scripts/crossing_margins.tcl, with MARGIN_ODB (final
# database), MARGIN_SPEF (its extraction), MARGIN_CAP_SCALE, MARGIN_LIBS
# (one corner's Liberty files), MARGIN_SDC and MARGIN_CORNER in the
# environment, and MARGIN_REPORT for the result. One corner a session, as
# sign-off times them.

foreach name {MARGIN_ODB MARGIN_SPEF MARGIN_CAP_SCALE MARGIN_LIBS MARGIN_SDC MARGIN_CORNER MARGIN_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
foreach file [list $::env(MARGIN_ODB) $::env(MARGIN_SPEF) $::env(MARGIN_SDC) {*}$::env(MARGIN_LIBS)] {
    if {![file readable $file]} {
        puts "FAIL  cannot read $file"
        exit 1
    }
}

# ---------------------------------------------------------------- design and timing
foreach lib $::env(MARGIN_LIBS) {
    read_liberty $lib
}
read_db $::env(MARGIN_ODB)
read_sdc $::env(MARGIN_SDC)
set_propagated_clock [all_clocks]

# The flow extracts at the typical corner, and the slow and fast corners
# read the same extraction with the capacitance scaled by its unit line.
set in [open $::env(MARGIN_SPEF) r]
set text [read $in]
close $in
if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::env(MARGIN_CAP_SCALE) PF" scaled] != 1} {
    puts "FAIL  no '*C_UNIT 1 PF' line in $::env(MARGIN_SPEF)"
    exit 1
}
set spef [file join [file dirname $::env(MARGIN_REPORT)] crossing_$::env(MARGIN_CORNER).spef]
set out [open $spef w]
puts -nonewline $out $scaled
close $out
read_spef $spef

# ---------------------------------------------------------------- crossings
# Functional paths between registers only: the scan data pins keep their
# checks with scan_en held low, and ports are timed against budgets, not
# against the other clock's pin.
proc functional_end {end} {
    set pin [get_property $end endpoint]
    if {[get_property $pin is_port]} {
        return 0
    }
    return [expr {[get_property $pin lib_pin_name] ni {SCD SCE}}]
}

set lines {}
foreach {launch capture} {clk s_axi_aclk s_axi_aclk clk} {
    set line [format "%-5s %-10s to %-10s" $::env(MARGIN_CORNER) $launch $capture]
    foreach {delay label} {max setup min hold} {
        set found ""
        foreach end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                         -path_delay $delay -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
            if {[functional_end $end]} {
                set found $end
                break
            }
        }
        if {$found eq ""} {
            puts "FAIL  no functional $label path from $launch to $capture"
            exit 1
        }
        append line [format "  %s %+.3f ns at %s" $label [get_property $found slack] \
                         [get_full_name [get_property $found endpoint]]]
    }
    puts $line
    lappend lines $line
}

set out [open $::env(MARGIN_REPORT) w]
puts $out [join $lines \n]
close $out
