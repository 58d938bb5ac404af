# ============================================================================
# scan_flush_fault.tcl : broken scan link planted in a netlist copy
# ============================================================================

# openroad -exit scripts/scan_flush_fault.tcl, with FAULT_ODB (database) or
# FAULT_NETLIST with FAULT_LEFS, FAULT_KIND and FAULT_OUT (netlist written)
# in the environment. FAULT_KIND is one of
#   skip     a scan flop shifts from two flops back, so one flop drops out
#   enable   a scan flop's scan enable is tied low, so it never shifts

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
set kind  $::env(FAULT_KIND)

# ---------------------------------------------------------------- chain neighbours
proc is_scan_flop {inst} {
    return [expr {$inst ne "" && [$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}]
}

# The cell that drives a net, through buffers and delay cells
proc source_cell {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf_\d+|dlygate\w+)$} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc scan_source {inst} {
    set net [[$inst findITerm SCD] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    return [source_cell $net]
}

# The first scan flop by name that has two scan flops ahead of it
set by_name [dict create]
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        dict set by_name [$inst getName] $inst
    }
}
set target ""
foreach name [lsort [dict keys $by_name]] {
    set inst [dict get $by_name $name]
    set previous [scan_source $inst]
    if {![is_scan_flop $previous]} {
        continue
    }
    set before [scan_source $previous]
    if {[is_scan_flop $before]} {
        set target $inst
        break
    }
}
if {$target eq ""} {
    puts "FAIL  no scan flop with two scan flops ahead of it"
    exit 1
}

# ---------------------------------------------------------------- fault
set scan_input [$target findITerm SCD]
switch -- $kind {
    skip {
        $scan_input disconnect
        $scan_input connect [[$before findITerm Q] getNet]
        [$previous findITerm SCD] disconnect
        puts [string map {\\ ""} "scan_flush_fault.tcl: [$target getName] shifts from [$before getName],\
            so [$previous getName] drops out of its chain"]
    }
    enable {
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_fault_tie]
        set low [odb::dbNet_create $block scan_fault_low]
        [$tie findITerm L_LO] connect $low
        set enable [$target findITerm SCE]
        $enable disconnect
        $enable connect $low
        puts [string map {\\ ""} "scan_flush_fault.tcl: scan enable of [$target getName] tied low"]
    }
    default {
        puts "FAIL  unknown FAULT_KIND '$kind'"
        exit 1
    }
}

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
