# ============================================================================
# placed_picture.tcl : picture of the placed block, cells by unit
# ============================================================================

read_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- unit of a named cell
proc unit_of_name {name} {
    foreach {pattern unit} {
        {u_engine[./]correlator*}          correlators
        {u_engine[./]rounder*}             rounders
        {u_engine[./]u_window[./]*}        window
        {u_engine[./]pair*}                "pair evaluators"
        {u_engine[./]u_minimum[./]*}       "minimum compare"
        {u_engine[./]u_tap_energy[./]*}    "tap energy"
        {u_engine[./]*}                    "sequencer and capture"
        {u_vector_input[./]*}              "vector input"
        {u_solver[./]*}                    solver
        {u_cordic_*}                       CORDIC
        {u_result_buffer[./]*}             "result buffer"
        {u_regfile[./]*}                   "registers and tables"
        {u_table_port[./]*}                "registers and tables"
        {u_reset_*}                        "registers and tables"
        {u_tap_bank_*}                     "memory ports"
        {u_kernel_*}                       "memory ports"
        {gram_lane*}                       "memory ports"
    } {
        if {[string match $pattern $name]} {
            return $unit
        }
    }
    return ""
}

# ---------------------------------------------------------------- units of the other cells
# Flat synthesis names only registers and clock gates. Every other cell
# takes the unit of a cell that it drives, found backwards from the
# registers.
set queue {}
foreach inst [$block getInsts] {
    set unit [unit_of_name [$inst getName]]
    if {$unit ne ""} {
        set unit_of($inst) $unit
        lappend queue $inst
    }
}
while {[llength $queue]} {
    set next {}
    foreach inst $queue {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach driver [[$iterm getNet] getITerms] {
                set source [$driver getInst]
                if {[$driver isOutputSignal] && ![info exists unit_of($source)]} {
                    set unit_of($source) $unit_of($inst)
                    lappend next $source
                }
            }
        }
    }
    set queue $next
}

# ---------------------------------------------------------------- boxes
set boxes [open $::env(REPORTS_DIR)/placed_boxes.txt w]
set die [$block getDieArea]
puts $boxes "die 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set unit macro
    } elseif {[info exists unit_of($inst)]} {
        set unit $unit_of($inst)
    } else {
        set unit other
    }
    set box [$inst getBBox]
    puts $boxes [format "%s|%.2f %.2f %.2f %.2f" $unit [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $boxes [format "density limit|%.2f %.2f %.2f %.2f" [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $boxes

# KLayout's Qt layer sometimes prints a timer warning on standard error as
# the program ends, which Tcl's exec would take for a failure. A non-zero
# exit still fails the step, and so does a missing picture.
file delete -force $::env(REPORTS_DIR)/placed.png
exec -ignorestderr $::env(PYTHON_EXE) $::env(FLOW_DIR)/placed_picture.py \
    $::env(REPORTS_DIR)/placed_boxes.txt $::env(REPORTS_DIR)/placed.png
if {![file exists $::env(REPORTS_DIR)/placed.png]} {
    error "placed_picture.tcl: no picture was written"
}
puts "placed_picture.tcl: wrote $::env(REPORTS_DIR)/placed.png"
