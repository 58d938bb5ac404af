# ============================================================================
# routed_eco.tcl : repair on extracted parasitics and incremental route
# ============================================================================

# The routed database is extracted with the kit's OpenRCX rules, repaired
# for slew, capacitance, setup and hold on those parasitics at the slow and
# fast corners, and routed again where the repair changed it. Cells that the
# repair does not touch stay where they are; new and resized cells are
# legalized around them. Reads 5_3_fillcell.odb and writes 5_4_eco.odb,
# which the flow copies to 5_route.odb for the final stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set rules $::env(ECO_RCX_RULES)
if {![file readable $rules]} {
    error "routed_eco: cannot read the extraction rules $rules"
}

define_process_corner -ext_model_index 0 X
source $::env(FLOW_DIR)/eco_antennas.tcl

# Extracts the whole block and loads the result at every corner, with the
# slow corner's capacitance 12% over the extraction and the fast corner's
# 12% under it, as flow/parasitics.tcl sets for the estimates. The via
# resistances are the kit's, which flow/parasitics.tcl has written into the
# database.
proc extract_and_load {tag} {
    extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
    set spef $::env(RESULTS_DIR)/5_4_eco_$tag.spef
    write_spef $spef
    set in [open $spef r]
    set text [read $in]
    close $in
    foreach corner $::env(CORNERS) {
        set scale [dict get $::capacitance_scale $corner]
        set corner_spef $::env(RESULTS_DIR)/5_4_eco_${tag}_$corner.spef
        set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]
        if {$count != 1} {
            error "routed_eco: no '*C_UNIT 1 PF' line in $spef"
        }
        set out [open $corner_spef w]
        puts -nonewline $out $scaled
        close $out
        read_spef -corner $corner $corner_spef
    }
}

proc report_state {title} {
    puts "routed_eco: $title"
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -max_fanout -format slack_only
}

# ---------------------------------------------------------------- before
extract_and_load before
report_state "extracted parasitics before the repair"

# ---------------------------------------------------------------- repair
# Fill cells come out so that new and resized cells find room. Setup
# repair sizes gates and swaps pins only: with extracted parasitics the
# resizer could not build a buffer tree for any net in a trial (RSZ-0075
# on every attempt), and its removal of a buffer stopped run eco_first on
# a net whose global route it could not read back (RSZ-0074). Electrical
# and hold repair insert buffers.
remove_fillers
array set master_before {}
foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
}

# Every edit from here on is taken into the incremental global route, so
# that new and changed nets get guides: with the skew trim ahead of this
# line, run sixth_b's detailed route left the trim's nets unrouted.
global_route -start_incremental

# ---------------------------------------------------------------- register skew
# Delay for early clk branches on the extracted parasitics, ahead of the
# repair so that hold repair sees the new clock arrivals
# (flow/eco_skew.tcl; off when ECO_SKEW_GOAL is 0). Its buffers are new
# cells, so they are legalized with the repair's: taken in before the list
# of cells above, they were locked where they were put, on top of the
# clock buffers, and legalization failed (DPL-0033) in run sixth_b.
if {$::env(ECO_SKEW_GOAL) > 0} {
    source $::env(FLOW_DIR)/eco_skew.tcl
}

# The last buffer of each register skew chain (flow/clock_skew.tcl) is a
# sg13g2_buf_4 at the centre of up to 8 registers; in run fifth_c one of
# them drove its six registers with a clock pin slew of 164.7 ps at the
# typical corner, against the 150 ps limit. Each such buffer becomes a
# sg13g2_buf_8 here, and is legalized with the other changed cells.
set skew_master [[ord::get_db] findMaster sg13g2_buf_8]
set skew_sized 0
foreach inst [$block getInsts] {
    if {![string match clk_skew_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_4"} {
        continue
    }
    set drives_registers 0
    foreach load [[[$inst findITerm X] getNet] getITerms] {
        if {[$load isInputSignal] && ![regexp {^sg13g2_buf_} [[[$load getInst] getMaster] getName]]} {
            set drives_registers 1
        }
    }
    if {$drives_registers} {
        $inst swapMaster $skew_master
        incr skew_sized
    }
}
puts "routed_eco: $skew_sized last buffers of skew chains sized to sg13g2_buf_8"

# Electrical repair aims 15% inside the slew and capacitance limits: on the
# extracted parasitics of run fifth_c it left 10 slew and 4 capacitance
# pins over at sign-off, all within 13% of their limits, where its own
# view had found only 4 and 3.
repair_design -slew_margin 15 -cap_margin 15 -verbose
# What repair_design leaves within ECO_ELECTRICAL_MARGIN of a limit gets a
# stronger driver or a buffer (flow/eco_electrical.tcl): in run
# signoff_sixth one slew net and four capacitance pins passed the limits
# at sign-off, all of which its view had listed before the repair.
source $::env(FLOW_DIR)/eco_electrical.tcl
eco_electrical_repair $::env(ECO_ELECTRICAL_MARGIN)
repair_timing -setup -setup_margin 0.0 -sequence sizeup,swap \
    -repair_tns 100 -max_iterations $::env(ECO_SETUP_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations -verbose
source $::env(FLOW_DIR)/hold_apart.tcl
hold_apart $hold_setup_floor
repair_timing -hold -setup_margin $hold_setup_floor -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# ---------------------------------------------------------------- antennas
# A diode beside each gate whose cumulative antenna ratio on the detailed
# route exceeds ECO_ANTENNA_MARGIN times the kit's limit
# (flow/eco_antennas.tcl). The whole reroute below follows the same global
# routes but not the same tracks: the margin covers gates that the new
# detailed routes take over the limit. On run signoff_fifth's route, 188
# gates on 157 nets were over the limit, 513 gates on 394 nets over half
# of it and 939 on 680 nets over 0.3 of it. In run sixth_a, with a margin
# of 0.5, the reroute left 39 nets over the limit, and a round after it
# for those nets stalled the router at about 120 violations, so no round
# follows by default (ECO_ANTENNA_ROUNDS = 0). With 0.3 (957 diodes) the
# reroute of run sixth_b converged in 8 passes against 26 and left 45
# nets.
#
# With a margin of 0 (the default) no diode goes in: in runs sixth_b and
# sixth_c the diodes' wires and the longer reroute took setup after
# the repair from +0.11 ns (run signoff_fifth, no diodes) to -0.39 ns.
if {$::env(ECO_ANTENNA_MARGIN) > 0} {
    check_antennas -verbose -report_file $::env(REPORTS_DIR)/5_4_eco_antennas_0.rpt
    eco_antenna_diodes $::env(REPORTS_DIR)/5_4_eco_antennas_0.rpt $::env(ECO_ANTENNA_MARGIN) eco_antenna_0
    file delete $::env(REPORTS_DIR)/5_4_eco_antennas_0.rpt
}

# Cells that the repair left as they were are locked while the new and
# resized ones are legalized around them.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists master_before($name)]
        && $master_before($name) eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "routed_eco: [llength $locked] cells locked, [expr {[llength [$block getInsts]] - [llength $locked]}] free"
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# The detailed router is then run on every signal net again. On the first
# trial it was given only the changed nets and the nets of the memory and
# port pins, with all other wires kept: it could not read back its own
# wires to the off-grid pins (DRT-1010) and, with those nets rerouted too,
# its first pass reached 119,147 violations at 30%, against 3,394 for the
# whole first route. The global routes of unchanged nets stay as guides.
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# ---------------------------------------------------------------- route
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
puts "routed_eco: wires of $rerouted nets taken out for detailed routing"
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
if {![design_is_routed]} {
    error "routed_eco: the design has unrouted nets after the repair"
}

# ---------------------------------------------------------------- setup again
# The reroute's own wires, extracted: while setup is under ECO_SETUP_GOAL,
# at most ECO_SETUP_ROUNDS rounds of sizing, with only the changed cells'
# nets routed again (flow/eco_setup.tcl). The antenna rounds below then
# take any gate that those routes leave over the ratios.
source $::env(FLOW_DIR)/eco_setup.tcl
for {set round 1} {$round <= $::env(ECO_SETUP_ROUNDS)} {incr round} {
    if {[eco_setup_round $::env(ECO_SETUP_GOAL) $::env(ECO_SETUP_ITERATIONS) \
            $::env(HOLD_SLACK_MARGIN) $round $route_args] == 0} {
        break
    }
}

# ---------------------------------------------------------------- antennas again
# Gates still over the antenna ratios after the reroute get a diode each,
# legalized with every other cell locked, and only the nets that gained a
# diode are routed again, for at most ECO_ANTENNA_ROUNDS rounds and only
# while at most ECO_ANTENNA_ROUND_NETS nets are left: on run
# signoff_fifth's routed database, such a round for all 157 nets (188
# diodes) went from 5,311 router violations to 172 over 12 passes and had
# not converged when it was stopped (runs/antenna_trial.rst).
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
    set report $::env(REPORTS_DIR)/5_4_eco_antennas_$round.rpt
    set left [check_antennas -report_file $report]
    if {$left == 0} {
        break
    }
    if {$left > $::env(ECO_ANTENNA_ROUND_NETS)} {
        puts "routed_eco: $left nets over the antenna ratios, more than ECO_ANTENNA_ROUND_NETS; no further round"
        break
    }
    global_route -start_incremental
    set touched [eco_antenna_diodes $report 1.0 eco_antenna_$round]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_antenna_${round}_* [$inst getName]]} {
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
    global_route -end_incremental -allow_congestion
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route {*}$route_args
    if {![design_is_routed]} {
        error "routed_eco: the design has unrouted nets after antenna round $round"
    }
}

# ---------------------------------------------------------------- last judgement
# Rounds of judgement on the extraction and repair, until an extraction
# finds nothing to change (flow/eco_setup.tcl), for at most
# ECO_LAST_ROUNDS rounds. The filled database is written ahead of each
# round's extraction, because the extraction drops the router's patches:
# in run fifth_c, written after it, sign-off found 9,476 Metal2 to Metal4
# minimum-area violations, 9 Metal2 spacing violations and 4 M2.b markers
# where the router had reported none, and in run repeat_a, whose
# last round's extraction came between the last route and the write,
# 9,452 minimum-area and 15 Metal2 spacing violations. The copy written
# ahead of the round that finds nothing to change is the result.
proc write_filled {} {
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    orfs_write_db  $::env(RESULTS_DIR)/5_4_eco.odb
    orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
}

set last_clean 0
for {set round 1} {$round <= $::env(ECO_LAST_ROUNDS)} {incr round} {
    write_filled
    if {[eco_last_round $::env(ECO_ELECTRICAL_MARGIN) $::env(ECO_SETUP_ITERATIONS) $round $route_args] == 0} {
        set last_clean 1
        break
    }
}
if {$last_clean} {
    puts "routed_eco: last round $round found nothing to change; the database written ahead of it is the result"
} else {
    puts "routed_eco: every one of $::env(ECO_LAST_ROUNDS) last rounds changed cells; the extraction below judges the last"
    write_filled
}

set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.rpt]
puts "routed_eco: $antenna_nets nets over the antenna ratios after the repair"

# ---------------------------------------------------------------- after
extract_and_load after
report_state "extracted parasitics after the repair"
