# ============================================================================
# reset_x_fault.tcl : control output flop without reset, in a netlist copy
# ============================================================================

# openroad -exit scripts/reset_x_fault.tcl, with FAULT_ODB (database) or
# FAULT_NETLIST with FAULT_LEFS, FAULT_PORT (a control output) and
# FAULT_OUT (netlist written) in the environment.

# ---------------------------------------------------------------- design
if {[info exists ::env(FAULT_ODB)] && $::env(FAULT_ODB) ne ""} {
    read_db $::env(FAULT_ODB)
} else {
    foreach lef $::env(FAULT_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(FAULT_NETLIST)
    link_design berneray_mme
}
set block [ord::get_db_block]

# ---------------------------------------------------------------- flop behind the port
set port [$block findBTerm $::env(FAULT_PORT)]
if {$port eq "NULL"} {
    puts "FAIL  no port $::env(FAULT_PORT)"
    exit 1
}
set net [$port getNet]
set flop ""
for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        break
    }
    if {[$driver findITerm RESET_B] ne "NULL"} {
        set flop $driver
        break
    }
    if {![regexp {^sg13g2_(buf_\d+|dlygate\w+)$} [[$driver getMaster] getName]]} {
        break
    }
    set net [[$driver findITerm A] getNet]
}
if {$flop eq ""} {
    puts "FAIL  no flop with a reset drives $::env(FAULT_PORT) through buffers"
    exit 1
}

# ---------------------------------------------------------------- fault
set tie  [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] reset_fault_tie]
set high [odb::dbNet_create $block reset_fault_high]
[$tie findITerm L_HI] connect $high
set reset [$flop findITerm RESET_B]
$reset disconnect
$reset connect $high
puts [string map {\\ ""} "reset_x_fault.tcl: reset of [$flop getName], which drives $::env(FAULT_PORT), tied inactive"]

# ---------------------------------------------------------------- netlist
set idle_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
            lappend idle_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $idle_masters $::env(FAULT_OUT)
