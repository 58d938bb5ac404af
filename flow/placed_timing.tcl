# ============================================================================
# placed_timing.tcl : functional timing of the placed block by unit
# ============================================================================

# Slow corner alone, the functional mode as sign-off reads it (scan and test
# mode held off), parasitics estimated from placement, ideal clocks.
unset -nocomplain ::env(FLOW_SCAN_FREE)

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
read_sdc $::env(MODE_SDC_FILE)
set ::parasitics_corner slow
source $::env(FLOW_DIR)/parasitics.tcl
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/placed_timing.rpt w]

# ---------------------------------------------------------------- summary
set block [ord::get_db_block]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
        incr cells
    }
}

set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns  [sta::worst_slack_cmd min]
puts $report [format "%-24s %10.3f ns" "setup WNS" [sta::time_sta_ui $setup_wns]]
puts $report [format "%-24s %10.3f ns" "setup TNS" [sta::time_sta_ui $setup_tns]]
puts $report [format "%-24s %10.3f ns" "hold WNS (ideal clocks)" [sta::time_sta_ui $hold_wns]]
puts $report [format "%-24s %10d" "standard cells" $cells]
puts $report [format "%-24s %10.0f um2" "standard cell area" $cell_area]

# ---------------------------------------------------------------- worst paths by unit
# Endpoints within 0.5 ns of failing, grouped by the units at both ends.
# The unit is the first part of a register's hierarchical name.
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^([^./]+(\[\d+\])?)[./]} $name -> unit]} {
        return $unit
    }
    return "(top)"
}

set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max 0.5 -sort_by_slack]
set groups [dict create]
foreach path $paths {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set key "[unit_of $start] -> [unit_of $end]"
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 [$path slack] [get_full_name $start] [get_full_name $end]]
        set worst_pins($key) [list $start $end]
    }
    dict set groups $key [lreplace [dict get $groups $key] 0 0 [expr {[lindex [dict get $groups $key] 0] + 1}]]
}

puts $report ""
puts $report [format "%-44s %9s %9s  %s" "units (start -> end)" "under 0.5" "worst ns" "worst path"]
set ranked {}
dict for {key value} $groups {
    lappend ranked [list $key {*}$value]
}
foreach entry [lsort -real -index 2 $ranked] {
    lassign $entry key count slack start end
    puts $report [format "%-44s %9d %9.3f  %s -> %s" $key $count [sta::time_sta_ui $slack] $start $end]
}

# ---------------------------------------------------------------- the worst path of each pair of units
puts $report ""
close $report
foreach entry [lrange [lsort -real -index 2 $ranked] 0 11] {
    lassign $worst_pins([lindex $entry 0]) start end
    report_checks -from $start -to $end -path_delay max -format full -fields {fanout cap slew} \
        -digits 3 >> $::env(REPORTS_DIR)/placed_timing.rpt
}

puts "placed_timing.tcl: setup WNS [format %.3f [sta::time_sta_ui $setup_wns]] ns, TNS [format %.1f [sta::time_sta_ui $setup_tns]] ns"
