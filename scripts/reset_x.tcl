# ============================================================================
# reset_x.tcl : gate-level netlist and register list for reset-x
# ============================================================================

# openroad -exit scripts/reset_x.tcl, with RESET_WORK (output folder) and
# either RESET_ODB (database) or RESET_NETLIST with RESET_LEFS in the
# environment.

# ---------------------------------------------------------------- design
set work $::env(RESET_WORK)
file mkdir $work

if {[info exists ::env(RESET_ODB)] && $::env(RESET_ODB) ne ""} {
    if {![file readable $::env(RESET_ODB)]} {
        puts "FAIL  no database $::env(RESET_ODB)"
        exit 1
    }
    read_db $::env(RESET_ODB)

    # fill, decap and antenna cells carry no logic
    set idle_masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
                lappend idle_masters [$master getName]
            }
        }
    }
    write_verilog -remove_cells $idle_masters $work/netlist.v
} elseif {[info exists ::env(RESET_NETLIST)] && [file readable $::env(RESET_NETLIST)]} {
    foreach lef $::env(RESET_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(RESET_NETLIST)
    link_design berneray_mme
} else {
    puts "FAIL  neither RESET_ODB nor a readable RESET_NETLIST is given"
    exit 1
}
set block [ord::get_db_block]

# ---------------------------------------------------------------- registers
# One line per flop and latch, for the count of unknown registers. They are
# told apart by their pins, because a netlist read with LEF views alone
# marks no cell as sequential. Clock gates have no Q and macros are left
# out. The database escapes brackets in names, which a Verilog escaped name
# must not.
set header [open $work/registers.vh w]
puts $header "// registers of the netlist"
set registers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set clocked [expr {[$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"
                       || [$master findMTerm GATE_N] ne "NULL"}]
    set output ""
    foreach pin {Q Q_N} {
        if {[$master findMTerm $pin] ne "NULL"} {
            set output $pin
            break
        }
    }
    if {!$clocked || $output eq ""} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    puts $header "if (dut.\\$name .$output === 1'bx) unknown = unknown + 1;"
    incr registers
}
puts $header "register_count = $registers;"
close $header

puts "reset_x.tcl: $registers registers listed"
