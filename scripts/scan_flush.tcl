# ============================================================================
# scan_flush.tcl : gate-level netlist and scan chains for the flush
# ============================================================================

# openroad -exit scripts/scan_flush.tcl, with SCAN_WORK (output folder) and
# either SCAN_ODB (database) or SCAN_NETLIST with SCAN_LEFS (netlist and
# its LEF files) in the environment. Exits 1 if a chain is broken.

set failures 0
proc fail {message} {
    global failures
    puts "FAIL  $message"
    incr failures
}

# ---------------------------------------------------------------- design
set work $::env(SCAN_WORK)
file mkdir $work

if {[info exists ::env(SCAN_ODB)] && $::env(SCAN_ODB) ne ""} {
    if {![file readable $::env(SCAN_ODB)]} {
        puts "FAIL  no database $::env(SCAN_ODB)"
        exit 1
    }
    read_db $::env(SCAN_ODB)

    # fill, decap and antenna cells carry no logic
    set netlist $work/netlist.v
    set idle_masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
                lappend idle_masters [$master getName]
            }
        }
    }
    write_verilog -remove_cells $idle_masters $netlist
} elseif {[info exists ::env(SCAN_NETLIST)] && [file readable $::env(SCAN_NETLIST)]} {
    foreach lef $::env(SCAN_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(SCAN_NETLIST)
    link_design berneray_mme
    set netlist $::env(SCAN_NETLIST)
} else {
    puts "FAIL  neither SCAN_ODB nor a readable SCAN_NETLIST is given"
    exit 1
}
set block [ord::get_db_block]

# ---------------------------------------------------------------- cell kinds
# Buffers, delay cells and inverters pass a shifted bit on. Repair and hold
# fixing may put any of them into a chain link.
proc pass_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $master]} {
        return buffer
    }
    if {[regexp {^sg13g2_inv_\d+$} $master]} {
        return inverter
    }
    return ""
}

proc is_scan_flop {inst} {
    return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}]
}

# Told apart by their pins, because a netlist read with LEF views alone
# marks no cell as sequential
proc is_latch {inst} {
    return [expr {[$inst findITerm D] ne "NULL" && [$inst findITerm Q] ne "NULL"
                  && ([$inst findITerm GATE] ne "NULL" || [$inst findITerm GATE_N] ne "NULL")}]
}

# Shift inputs that a net reaches through pass cells: scan inputs of flops,
# latch inputs and scan output ports, each with its inversion count.
proc shift_sinks {net inversions depth} {
    set found {}
    if {$depth > 64} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        set kind [pass_kind $inst]
        if {$pin eq "SCD" && [is_scan_flop $inst]} {
            lappend found [list flop $inst $inversions]
        } elseif {$pin eq "D" && [is_latch $inst]} {
            lappend found [list latch $inst $inversions]
        } elseif {$kind ne ""} {
            set output [[$inst getMaster] findMTerm [expr {$kind eq "buffer" ? "X" : "Y"}]]
            set output_iterm [$inst findITerm [$output getName]]
            if {[$output_iterm getNet] ne "NULL"} {
                lappend found {*}[shift_sinks [$output_iterm getNet] \
                    [expr {$inversions + ($kind eq "inverter")}] [expr {$depth + 1}]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm $inversions]
        }
    }
    return $found
}

# Shift inputs after a flop or latch, from Q and from an inverted Q_N
proc next_sinks {inst inversions} {
    set found {}
    set open 1
    foreach {pin extra} {Q 0 Q_N 1} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set open 0
            lappend found {*}[shift_sinks [$iterm getNet] [expr {$inversions + $extra}] 0]
        }
    }
    return [expr {$open ? "open" : $found}]
}

# names without the database's escapes
proc plain {name} {
    return [string map {\\ ""} $name]
}

# ---------------------------------------------------------------- trace
set scan_flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        lappend scan_flops $inst
    }
}

set chain_count 8
set on_chain [dict create]
set lengths {}
set header [open $work/chains.vh w]
puts $header "// chains traced from the netlist"
puts [format "%-6s %6s %8s %10s  %s" chain flops latches inversions end]

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "chain $chain: scan_in\[$chain\] is missing or open"
        lappend lengths 0
        continue
    }
    set sinks [shift_sinks [$port getNet] 0 0]
    set flops 0
    set latches 0
    set inversions 0
    set last "scan_in\[$chain\]"
    set problem ""
    set end ""
    while {$problem eq "" && $end eq ""} {
        if {$sinks eq "open"} {
            set problem "ends at $last, whose outputs are open"
            break
        }
        if {[llength $sinks] == 0} {
            set problem "ends at $last without reaching scan_out\[$chain\]"
            break
        }
        if {[llength $sinks] > 1} {
            set names [lmap sink $sinks {plain [[lindex $sink 1] getName]}]
            set problem "forks after $last into [join $names {, }]"
            break
        }
        lassign [lindex $sinks 0] kind sink inversions
        if {$kind eq "port"} {
            if {[$sink getName] eq "scan_out\[$chain\]"} {
                set end [$sink getName]
            } else {
                set problem "reaches [$sink getName] instead of scan_out\[$chain\]"
            }
            break
        }
        if {[dict exists $on_chain $sink]} {
            set problem "meets [plain [$sink getName]] a second time, on chain [dict get $on_chain $sink]"
            break
        }
        dict set on_chain $sink $chain
        if {$kind eq "latch"} {
            incr latches
        } else {
            incr flops
        }
        set last [plain [$sink getName]]
        set sinks [next_sinks $sink $inversions]
    }
    if {$problem ne ""} {
        fail "chain $chain: $problem ($flops flops before it)"
        lappend lengths 0
        continue
    }
    lappend lengths $flops
    puts [format "%-6d %6d %8d %10d  %s" $chain $flops $latches $inversions $end]
    puts $header "chain_length\[$chain\]   = $flops;"
    puts $header "chain_latches\[$chain\]  = $latches;"
    puts $header "chain_inverted\[$chain\] = [expr {$inversions % 2}];"
}
close $header

# ---------------------------------------------------------------- balance
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
    fail "chains of $shortest to $longest flops, not balanced within one"
}

set chained_flops 0
foreach inst [dict keys $on_chain] {
    incr chained_flops [is_scan_flop $inst]
}
set lost [expr {[llength $scan_flops] - $chained_flops}]
if {$lost > 0} {
    fail "$lost of [llength $scan_flops] scan flops are on no chain"
}

puts "scan_flush.tcl: [llength $scan_flops] scan flops, chains of $shortest to $longest, netlist $netlist"
if {$failures} {
    puts "scan_flush.tcl: $failures structural failures"
    exit 1
}
