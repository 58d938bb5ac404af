# ============================================================================
# global_route.tcl : global routing and repair of the clock tree database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
# The clock tree database, or that of the skew trim on the global routes
# (flow/grt_skew_step.tcl, GRT_SKEW_GOAL above 0).
load_design $::env(GRT_START).odb $::env(GRT_START).sdc
source $::env(FLOW_DIR)/route_capacity.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Ten congestion iterations leave a few dozen single-track overflows on
# Metal3 and Metal5 at the west ends of the macro channels. The detailed
# router takes those, and sign-off's routing check judges the result. An
# incremental reroute would stop on that residue, so each reroute here is
# a whole one.
proc route_all {} {
    pin_access
    global_route -congestion_iterations 10 -allow_congestion -verbose \
        -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
    estimate_parasitics -global_routing
}

# ---------------------------------------------------------------- port diodes
# Repair after placement buffers some register data nets and moves some
# registers, so each diode that placement put beside a register ahead of a
# memory's pins goes back onto that register's D net and beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
set reconnected 0
set buffers_removed 0
foreach diode [$block getInsts] {
    set property [odb::dbStringProperty_find $diode antenna_gate]
    if {$property eq "NULL"} {
        continue
    }
    set register [$block findInst [$property getValue]]
    if {$register eq "NULL"} {
        error "global_route: register [$property getValue] of diode [$diode getName] is gone"
    }
    set data_net [[$register findITerm D] getNet]
    set pin [$diode findITerm A]
    if {$data_net ne "NULL" && [$pin getNet] ne $data_net} {
        set old_net [$pin getNet]
        $pin disconnect
        $pin connect $data_net
        incr reconnected
        # Placement's repair can put a buffer between the D net and the
        # diode alone, which the move back leaves driving nothing.
        if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
            set buffer [[lindex [$old_net getITerms] 0] getInst]
            if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
                puts "global_route: [$buffer getName] drove only the diode of [$register getName], removed"
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $old_net
                incr buffers_removed
            }
        }
    }
    lassign [$register getLocation] x y
    lassign [$diode getLocation] diode_x diode_y
    if {abs($diode_x - $x) + abs($diode_y - $y) > [[$register getMaster] getWidth] + 2 * $dbu} {
        $diode setLocation [expr {$x + [[$register getMaster] getWidth]}] $y
        incr moved
    }
}
puts "global_route: $reconnected port diodes put back on their register's D net, $moved moved beside it, $buffers_removed buffers removed"

# ---------------------------------------------------------------- first route
set_propagated_clock [all_clocks]
route_all
report_tns
report_wns


# ---------------------------------------------------------------- repair
# The routes of the pair evaluator and the minimum compare near the Gram
# memory are far longer than placement estimated (0.14 to 0.23 pF on single
# drive gates, -6.47 ns), so the design is repaired on the routed
# parasitics and routed again. Those nets cross the Gram memory on Metal5
# or go round it, so setup repair may buffer them, and it stops after a
# bounded number of iterations: what remains is a floorplan matter.
# Slew and capacitance are repaired 25% inside their limits: in run
# signoff_fifth a nand3_1 whose 300 um net had passed here reached 2.867 ns
# of slew against 2.507 on the extracted parasitics, and two nets 10% and
# 2% over their capacitance limits, which the routed repair could only
# size, not buffer (specification, section 7.5).
repair_design -slew_margin 25 -cap_margin 25 -verbose
repair_timing -setup -setup_margin 0.0 -sequence unbuffer,sizeup,swap,buffer,clone \
    -repair_tns 20 -max_iterations 400 -match_cell_footprint -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations \
    -match_cell_footprint -verbose
source $::env(FLOW_DIR)/hold_apart.tcl
hold_apart $hold_setup_floor
repair_timing -hold -setup_margin $hold_setup_floor -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -match_cell_footprint -verbose
set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- second route
route_all

report_tns
report_wns
report_worst_slack -min


# ---------------------------------------------------------------- antenna diodes
# Diodes go in before the detailed route. A gate whose net's metal on the
# guides exceeds GRT_DIODE_NET_RATIO times its gate area gets one
# (flow/grt_diodes.tcl), and so does each gate whose cumulative ratio on
# the guides exceeds GRT_DIODE_MARGIN times the kit's limit
# (flow/eco_antennas.tcl). On the guides of run signoff_seventh a margin
# of 0.3 flagged 899 gates, among them 200 of the 219 that its detailed
# route left over the limit.
#
# Each round legalizes the diodes and routes the block again as a whole,
# because an incremental route of the diodes' nets alone detoured the long
# nets among them (setup -2.04 ns against -0.10 ns after a whole route in
# trials antenna_ports_c and antenna_ports_a). A whole route moves some
# other nets over the margin, so rounds go on, at most GRT_DIODE_ROUNDS,
# and a last incremental round takes the nets over the kit's limit itself.
source $::env(FLOW_DIR)/grt_diodes.tcl
source $::env(FLOW_DIR)/eco_antennas.tcl

proc antenna_legalize {tag} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match ${tag}_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
    check_placement -verbose
}

if {$::env(GRT_DIODE_NET_RATIO) > 0} {
    antenna_guard_diodes $::env(SC_LEF) $::env(GRT_DIODE_NET_RATIO) antenna_net
    detailed_placement
    global_connect
    check_placement -verbose
    route_all
}
if {$::env(GRT_DIODE_MARGIN) > 0} {
    for {set round 0} {$round < $::env(GRT_DIODE_ROUNDS)} {incr round} {
        set report $::env(REPORTS_DIR)/5_1_1_grt_antennas_$round.rpt
        check_antennas -verbose -report_file $report
        if {[dict size [eco_antenna_violations $report $::env(GRT_DIODE_MARGIN)]] == 0} {
            file delete $report
            break
        }
        eco_antenna_diodes $report $::env(GRT_DIODE_MARGIN) antenna_grt_$round
        file delete $report
        detailed_placement
        global_connect
        check_placement -verbose
        route_all
    }
    set report $::env(REPORTS_DIR)/5_1_1_grt_antennas_last.rpt
    if {[check_antennas -report_file $report] > 0} {
        global_route -start_incremental
        eco_antenna_diodes $report 1.0 antenna_grt_last
        antenna_legalize antenna_grt_last
        global_route -end_incremental -allow_congestion
        estimate_parasitics -global_routing
    }
    file delete $report
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_1_1_grt_antennas.rpt]
puts "global_route: $antenna_nets nets over the antenna ratios on the guides"
report_tns
report_wns
report_worst_slack -min

# Antennas are repaired in a session of their own (flow/grt_antennas.tcl).
orfs_write_db  $::env(RESULTS_DIR)/5_1_1_grt_routed.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_1_grt_routed.sdc
