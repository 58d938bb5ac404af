# ============================================================================
# grt_judge.tcl : a global-routed trial's timing, clocks and antennas
# ============================================================================

# Run in the flow's own session (ORFS 'run' target, RUN_SCRIPT) with
# 5_1_grt.odb and 5_1_grt.sdc in RESULTS_DIR. Prints JUDGE lines and writes
# the antenna check of the guides to REPORTS_DIR/judge_antennas.rpt.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
if {![grt::have_routes]} {
    error "grt_judge: the database has no global routes"
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# ---------------------------------------------------------------- slack
puts [format "JUDGE setup %.3f hold %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}]]
report_tns
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

# ---------------------------------------------------------------- clock pins
set worst 0.0
set worst_pin ""
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "JUDGE clock pin slew (slow) %.3f at %s" $worst $worst_pin]

# ---------------------------------------------------------------- clk leaves
# Late rising arrival at each clk register clock pin and each memory clock
# pin, at the slow corner.
set registers {}
set macros {}
foreach pin [all_registers -clock clk -clock_pins] {
    set latency [get_property $pin arrival_max_rise]
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        lappend macros [list [get_full_name $pin] $latency]
    } else {
        lappend registers $latency
    }
}
set mean [expr {[tcl::mathop::+ 0.0 {*}$registers] / [llength $registers]}]
set earliest [tcl::mathfunc::min {*}$registers]
set latest [tcl::mathfunc::max {*}$registers]
puts [format "JUDGE clk registers %d min %.3f mean %.3f max %.3f skew %.3f" \
    [llength $registers] $earliest $mean $latest [expr {$latest - $earliest}]]
foreach entry [lsort -index 0 $macros] {
    lassign $entry pin latency
    puts [format "JUDGE memory clock %s latency %.3f lead %.3f" $pin $latency [expr {$mean - $latency}]]
}

# ---------------------------------------------------------------- delay cells
set delays 0
set tight 0
foreach inst [get_cells *] {
    if {![string match sg13g2_dlygate* [get_property $inst ref_name]]} {
        continue
    }
    incr delays
    if {[get_property [get_pins -of_objects $inst -filter "direction == output"] slack_max] < 0.5} {
        incr tight
    }
}
puts "JUDGE delay cells $delays, on paths under 0.5 ns setup slack $tight"

# ---------------------------------------------------------------- antennas
check_antennas -report_file $::env(REPORTS_DIR)/judge_antennas.rpt
puts "JUDGE cells [llength [get_cells *]]"
