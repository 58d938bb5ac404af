# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

# execute_dft_plan adds no lockup latches and may end a chain on a
# synchronizer's first stage, so the chains are stitched here instead.

set ::scan_block [ord::get_db_block]
set ::scan_db    [ord::get_db]
set ::scan_dbu   [$::scan_block getDbUnitsPerMicron]

# Clock port that reaches a pin through clock gates and buffers
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set next ""
        foreach name {CLK A} {
            set input [$inst findITerm $name]
            if {$input ne "NULL"} {
                set next $input
                break
            }
        }
        if {$next eq ""} {
            break
        }
        set net [$next getNet]
    }
    utl::error FLW 921 "scan_stitch.tcl: no clock port reaches [[$iterm getInst] getName]"
}

# Net on the inner side of a port's buffer. Where buffer_ports put none
# (an input that the RTL leaves unread, as scan_in is before stitching), a
# buffer is placed 10 um inside the pin: in run signoff_fourth four scan
# inputs had none and failed sign-off's port-buffer rule.
proc scan_port_net {name} {
    set bterm [$::scan_block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::scan_block $name]
        $bterm connect $net
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] findITerm X] ne "NULL"} {
            set output [[$iterm getInst] findITerm X]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $::scan_block "${name}_internal"]
            }
            return [$output getNet]
        }
    }
    set pin [$bterm getFirstPinLocation]
    set buffer [scan_new_cell sg13g2_buf_2 "[string map {[ _ ] {}} $name]_port_buffer" \
        [expr {[lindex $pin 1] / double($::scan_dbu)}] [expr {[lindex $pin 2] / double($::scan_dbu) + 10.0}]]
    [$buffer findITerm A] connect $net
    set inner [odb::dbNet_create $::scan_block "${name}_internal"]
    [$buffer findITerm X] connect $inner
    return $inner
}

# Net on the output pin, made if the pin is open
proc scan_output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $::scan_block "[$inst getName]_${pin}_scan"]
    }
    return [$iterm getNet]
}

proc scan_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc scan_location {inst} {
    return [lmap value [$inst getLocation] {expr {$value / double($::scan_dbu)}}]
}

proc scan_new_cell {master_name name x y} {
    set inst [odb::dbInst_create $::scan_block [$::scan_db findMaster $master_name] $name]
    $inst setLocation [expr {round($x * $::scan_dbu)}] [expr {round($y * $::scan_dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# ---------------------------------------------------------------- scan flops
set flops {}
foreach inst [$::scan_block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
        lappend flops $inst
        set domain($inst) [scan_clock_root [$inst findITerm CLK]]
    }
}
set chain_count $::env(SCAN_CHAINS)
if {[llength $flops] < $chain_count} {
    utl::error FLW 922 "scan_stitch.tcl: [llength $flops] scan flops for $chain_count chains"
}

# ---------------------------------------------------------------- synchronizer stages
# A flop whose Q feeds nothing but the D pin of one flop in its own domain,
# directly or through buffers, is shifted straight into that flop. A
# synchronizer's first stage is then never last in a chain and feeds only
# its second stage, even after repair has taken its buffers out.
proc scan_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
            lappend sinks {*}[scan_sinks [$output getNet]]
        } else {
            lappend sinks $iterm
        }
    }
    if {[llength [$net getBTerms]]} {
        lappend sinks port
    }
    return $sinks
}

foreach inst $flops {
    set loads {}
    foreach pin {Q Q_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend loads {*}[scan_sinks [$iterm getNet]]
        }
    }
    if {[llength $loads] != 1 || [lindex $loads 0] eq "port"} {
        continue
    }
    set load [lindex $loads 0]
    set target [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [info exists domain($target)] && $domain($target) eq $domain($inst)
            && $target ne $inst && ![info exists previous($target)]} {
        set next($inst) $target
        set previous($target) $inst
    }
}

# Units of flops that stay together, in shift order
set units {}
foreach inst $flops {
    if {[info exists previous($inst)]} {
        continue
    }
    set unit [list $inst]
    set member $inst
    while {[info exists next($member)]} {
        set member $next($member)
        lappend unit $member
    }
    lappend units $unit
}
set placed_count 0
foreach unit $units {
    incr placed_count [llength $unit]
}
if {$placed_count != [llength $flops]} {
    utl::error FLW 923 "scan_stitch.tcl: a ring of flops has no first stage"
}

# ---------------------------------------------------------------- chains by location
# Units are taken north to south, so each chain covers one band of the
# core. Each band holds its share of flops, within one.
set ranked {}
foreach unit $units {
    lassign [scan_location [lindex $unit 0]] x y
    lappend ranked [list $y $x $unit]
}
set ranked [lsort -real -decreasing -index 0 $ranked]

set remaining [llength $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set target [expr {round(double($remaining) / ($chain_count - $chain))}]
    set members {}
    set size 0
    while {$size < $target && [llength $ranked]} {
        set pick 0
        set length [llength [lindex $ranked 0 2]]
        if {$size + $length > $target} {
            # Take a unit that fits from further down instead.
            for {set index 1} {$index < [llength $ranked]} {incr index} {
                if {$size + [llength [lindex $ranked $index 2]] <= $target} {
                    set pick $index
                    break
                }
            }
        }
        lappend members [lindex $ranked $pick]
        incr size [llength [lindex $ranked $pick 2]]
        set ranked [lreplace $ranked $pick $pick]
    }
    set band($chain) $members
    set remaining [expr {$remaining - $size}]
}

# ---------------------------------------------------------------- order within a chain
# Core clock flops first, AXI clock flops last, each domain in a serpentine
# through strips 20 um high.
proc scan_serpentine {members} {
    set strips {}
    foreach member $members {
        lassign $member y x unit
        dict lappend strips [expr {int($y / 20.0)}] $member
    }
    set order {}
    set eastward 1
    foreach strip [lsort -integer -decreasing [dict keys $strips]] {
        set row [lsort -real -index 1 [dict get $strips $strip]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        set eastward [expr {!$eastward}]
        foreach member $row {
            lappend order {*}[lindex $member 2]
        }
    }
    return $order
}

set domain_order {clk s_axi_aclk}
foreach inst $flops {
    if {$domain($inst) ni $domain_order} {
        utl::error FLW 924 "scan_stitch.tcl: [$inst getName] is clocked from $domain($inst)"
    }
}

set scan_enable [scan_port_net scan_en]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %6s %6s  %-40s %s" chain flops latches first last]

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order {}
    foreach clock $domain_order {
        set members {}
        foreach member $band($chain) {
            if {$domain([lindex $member 2 0]) eq $clock} {
                lappend members $member
            }
        }
        lappend order {*}[scan_serpentine $members]
    }

    # ------------------------------------------------------------ stitch
    set shift_net [scan_port_net "scan_in\[$chain\]"]
    set latches 0
    set last_domain ""
    foreach inst $order {
        if {$last_domain ne "" && $domain($inst) ne $last_domain} {
            # The lockup latch holds the last core flop's bit through the
            # low phase of its clock, so the AXI flop's later edge still
            # takes it. RESET_B is tied high.
            lassign [scan_location $source] x y
            set latch [scan_new_cell sg13g2_dllrq_1 "scan_lockup_$chain" [expr {$x + 8.0}] $y]
            set tie   [scan_new_cell sg13g2_tiehi "scan_lockup_tie_$chain" [expr {$x + 16.0}] $y]
            scan_connect $latch D $shift_net
            scan_connect $latch GATE_N [[$source findITerm CLK] getNet]
            scan_connect $latch RESET_B [scan_output_net $tie L_HI]
            set shift_net [scan_output_net $latch Q]
            incr latches
        }
        scan_connect $inst SCD $shift_net
        scan_connect $inst SCE $scan_enable
        set shift_net [scan_output_net $inst Q]
        set source $inst
        set last_domain $domain($inst)
    }

    # ------------------------------------------------------------ scan output
    # The RTL ties the port low. The tie cell gives way to the chain's last
    # Q, through the port buffer if buffer_ports put one there, else
    # through a new buffer at the pin.
    set bterm [$::scan_block findBTerm "scan_out\[$chain\]"]
    set port_net [$bterm getNet]
    set driver [scan_driver $port_net]
    if {$driver ne "" && [$driver findITerm A] ne "NULL"} {
        set buffer $driver
        set tie_net [[$buffer findITerm A] getNet]
    } else {
        set buffer ""
        set tie_net $port_net
    }
    set tie [scan_driver $tie_net]
    if {$tie eq "" || ([$tie findITerm L_LO] eq "NULL" && [$tie findITerm L_HI] eq "NULL")} {
        utl::error FLW 925 "scan_stitch.tcl: scan_out\[$chain\] is not tied off"
    }
    odb::dbInst_destroy $tie
    if {$buffer eq ""} {
        set pin [$bterm getFirstPinLocation]
        set buffer [scan_new_cell sg13g2_buf_2 "scan_out_buffer_$chain" \
            [expr {[lindex $pin 1] / double($::scan_dbu)}] [expr {[lindex $pin 2] / double($::scan_dbu) + 10.0}]]
        scan_connect $buffer X $port_net
    } else {
        [$buffer findITerm A] disconnect
    }
    if {![llength [$tie_net getITerms]] && ![llength [$tie_net getBTerms]]} {
        odb::dbNet_destroy $tie_net
    }
    scan_connect $buffer A $shift_net

    puts $report [format "%-6d %6d %6d  %-40s %s" $chain [llength $order] $latches \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

puts "scan_stitch.tcl: [llength $flops] flops in $chain_count chains"
