# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

# openroad -exit scripts/check_floorplan.tcl, with CHECK_ODB (placed
# database) and CHECK_CONFIG (flow/config.mk) in the environment. Exits 1
# on any miss.

set failures 0
proc fail {message} {
    global failures
    puts "FAIL  $message"
    incr failures
}
proc pass {message} {
    puts "ok    $message"
}

foreach name {CHECK_ODB CHECK_CONFIG} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL  $name does not name a readable file"
        exit 1
    }
}

# ---------------------------------------------------------------- flow settings
set config [open $::env(CHECK_CONFIG)]
set settings [dict create]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $config

proc setting {name} {
    global settings
    if {![dict exists $settings $name]} {
        fail "flow/config.mk sets no $name"
        return ""
    }
    return [dict get $settings $name]
}

set chain_target [setting SCAN_CHAINS]

foreach {name expected} {MIN_ROUTING_LAYER Metal1 MAX_ROUTING_LAYER TopMetal1} {
    if {[setting $name] eq $expected} {
        pass "$name is $expected"
    } else {
        fail "$name is '[setting $name]', not $expected"
    }
}
if {$chain_target == 8} {
    pass "eight scan chains asked for"
} else {
    fail "$chain_target scan chains asked for, not 8"
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_west  [um [$core xMin]]
set core_east  [um [$core xMax]]
set core_south [um [$core yMin]]
set core_north [um [$core yMax]]
set core_width  [expr {$core_east - $core_west}]
set core_height [expr {$core_north - $core_south}]

# ---------------------------------------------------------------- macros
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
}

# ---------------------------------------------------------------- outline
# The outline was fixed at RTL freeze and is a sign-off goal since.
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
if {abs($die_width - 1218.72) < 0.005 && abs($die_height - 1931.58) < 0.005} {
    pass [format "die %.2f x %.2f um, the outline of the RTL freeze" $die_width $die_height]
} else {
    fail [format "die %.2f x %.2f um, not the 1218.72 x 1931.58 um of the RTL freeze" $die_width $die_height]
}

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match sg13g2_fill* [$master getName]]} {
        set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
puts [format "info  placed utilization %.2f%%" [expr {100.0 * ($placed_area + $macro_area) / ($core_width * $core_height)}]]

# ---------------------------------------------------------------- macro pairs
# Three pairs from the north edge of the core down, flush east. The first
# memory of a pair is R0 and the second MX, so that their pins face one
# channel of 30 rows, except the Gram memory at the bottom, which is R0
# with its pins to the south. Pairs stand back to back, 1.8 um apart for
# the N-well spacing rule and less than two rows.
set row_height 3.78
set channel_expected [expr {30 * $row_height}]
set pair_order {
    {u_tap_bank_0[./]* R0 u_tap_bank_1[./]*  MX}
    {u_tap_bank_2[./]* R0 u_kernel_bpsk[./]* MX}
    {u_kernel_boc[./]* R0 gram_lane*         R0}
}
if {[llength $macros] != 6} {
    fail "[llength $macros] macros, the pairs name 6"
}

proc find_macro {pattern} {
    global macros
    foreach inst $macros {
        if {[string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    return ""
}

set above [um [$core yMax]]
set index 0
foreach pair $pair_order {
    incr index
    lassign $pair upper_pattern upper_orientation lower_pattern lower_orientation
    set upper [find_macro $upper_pattern]
    set lower [find_macro $lower_pattern]
    if {$upper eq "" || $lower eq ""} {
        fail "pair $index: no macro matches $upper_pattern or $lower_pattern"
        continue
    }
    set misses 0
    foreach inst [list $upper $lower] orientation [list $upper_orientation $lower_orientation] {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orientation} {
            fail "$name is [$inst getOrient], not $orientation"
            incr misses
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "$name is [$inst getPlacementStatus], not fixed"
            incr misses
        }
        if {abs([um [$box xMax]] - $core_east) > 0.01} {
            fail [format "%s ends at x %.2f, the core at %.2f" $name [um [$box xMax]] $core_east]
            incr misses
        }
        if {[um [$box yMax]] > $core_north + 0.01 || [um [$box yMin]] < $core_south - 0.01} {
            fail "$name lies outside the core"
            incr misses
        }
    }
    set upper_box [$upper getBBox]
    set lower_box [$lower getBBox]
    set back_gap [expr {$above - [um [$upper_box yMax]]}]
    set gap_min  [expr {$index == 1 ? -0.01 : 1.8 - 0.005}]
    if {$back_gap < $gap_min || $back_gap >= 1.5 * $row_height + 1.8} {
        fail [format "%s stands %.2f um below the pair or edge above it, not 1.8 um to under two rows" [$upper getName] $back_gap]
        incr misses
    }
    set channel [expr {[um [$upper_box yMin]] - [um [$lower_box yMax]]}]
    if {abs($channel - $channel_expected) > 0.01} {
        fail [format "channel below %s is %.2f um, not %.2f" [$upper getName] $channel $channel_expected]
        incr misses
    }
    if {!$misses} {
        pass [format "pair %d: %s %s over %s %s, flush east, channel %.2f um" $index \
            [$upper getName] $upper_orientation [$lower getName] $lower_orientation $channel]
    }
    set above [um [$lower_box yMin]]
}

# keep-out: no standard cell within 5 um of a macro
set keepout [expr {round(5.0 * $dbu) - 1}]
set intrusions 0
foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $keepout}]
    set y1 [expr {[$box yMin] - $keepout}]
    set x2 [expr {[$box xMax] + $keepout}]
    set y2 [expr {[$box yMax] + $keepout}]
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} {
            continue
        }
        set cbox [$cell getBBox]
        if {[$cbox xMax] > $x1 && [$cbox xMin] < $x2 && [$cbox yMax] > $y1 && [$cbox yMin] < $y2} {
            incr intrusions
        }
    }
}
if {$intrusions} {
    fail "$intrusions standard cells inside the 5 um macro keep-out"
} else {
    pass "no standard cell inside the 5 um macro keep-out"
}

# ---------------------------------------------------------------- memory registers
# Each memory's own address, control, write-data and read-capture registers
# stand at its pins, in its half of the shared channel: within half the
# channel's height and two register widths across. The registers are those
# that placement fixed, found on the floorplan's netlist (CHECK_MEMBERS),
# because repair after placement clones and buffers gates, and on its
# netlist a register that placement left free can reach one memory alone.
source [file join [file dirname [info script]] .. flow memory_ports.tcl]
set reach_limit 80.0
foreach inst $macros {
    set count($inst) 0
    set worst($inst) 0.0
    set total($inst) 0.0
}
set members {}
if {[info exists ::env(CHECK_MEMBERS)]} {
    set in [open $::env(CHECK_MEMBERS)]
    foreach line [split [string trim [read $in]] "\n"] {
        lassign $line macro_name register_name pin_x
        set macro [$block findInst $macro_name]
        set register [$block findInst $register_name]
        if {$macro eq "NULL" || $register eq "NULL"} {
            fail "memory register $register_name of $macro_name is not in the placed database"
            continue
        }
        lappend members [list $macro $register $pin_x]
    }
    close $in
} else {
    set members [memory_registers]
}
foreach entry $members {
    lassign $entry macro register pin_x
    set box  [$macro getBBox]
    set edge [expr {[$macro getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
    set cell [$register getBBox]
    set distance [um [expr {abs(([$cell xMin] + [$cell xMax]) / 2 - $pin_x) + abs(([$cell yMin] + [$cell yMax]) / 2 - $edge)}]]
    incr count($macro)
    set total($macro) [expr {$total($macro) + $distance}]
    if {$distance > $worst($macro)} {
        set worst($macro) $distance
        set furthest($macro) [$register getName]
    }
}
foreach inst $macros {
    set name [$inst getName]
    if {$count($inst) == 0} {
        fail "$name has no register of its own"
    } elseif {$worst($inst) > $reach_limit} {
        fail [format "%s: register %s stands %.1f um from its pins, over %.0f um" $name $furthest($inst) $worst($inst) $reach_limit]
    } else {
        pass [format "%-36s %4d registers at its pins, mean %5.1f um, furthest %5.1f um" $name $count($inst) \
            [expr {$total($inst) / $count($inst)}] $worst($inst)]
    }
}

# ---------------------------------------------------------------- pins
proc bus_bits {block name} {
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] eq $name} {
            return [list $bterm]
        }
        if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base index] && $base eq $name} {
            lappend bits [list $index $bterm]
        }
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc pin_box {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return $box
        }
    }
    return ""
}

set west_order {}
foreach name {vec_data vec_channel vec_word vec_exponent vec_valid vec_ready res_data res_valid res_ready} {
    lappend west_order {*}[bus_bits $block $name]
}
set south_names {clk rst_n s_axi_aclk s_axi_aresetn scan_en test_mode scan_in scan_out}
foreach bterm [$block getBTerms] {
    if {[string match s_axi_* [$bterm getName]]} {
        lappend south_names [$bterm getName]
    }
}

set side_misses 0
set last_y ""
set order_misses 0
foreach bterm $west_order {
    set box [pin_box $bterm]
    if {$box eq "" || [$box xMin] != [$die xMin]} {
        incr side_misses
        continue
    }
    if {$last_y ne "" && [$box yMin] >= $last_y} {
        incr order_misses
    }
    set last_y [$box yMin]
}
foreach name [lsort -unique $south_names] {
    foreach bterm [bus_bits $block $name] {
        set box [pin_box $bterm]
        if {$box eq "" || [$box yMin] != [$die yMin]} {
            incr side_misses
        }
    }
}
set counted [expr {[llength $west_order]}]
foreach name [lsort -unique $south_names] {
    incr counted [llength [bus_bits $block $name]]
}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
if {$side_misses || $counted != $signal_ports} {
    fail "$side_misses pins off their edge, [expr {$signal_ports - $counted}] ports with no side"
} else {
    pass "[llength $west_order] pins on the west edge, [expr {$counted - [llength $west_order]}] on the south edge"
}
if {$order_misses} {
    fail "$order_misses west pins out of order from the north end"
} else {
    pass "west pins in order from vec_data\[0\] at the north end to res_ready"
}

# ---------------------------------------------------------------- routing layers
set top_metal [$tech findLayer TopMetal2]
set top_uses 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq $top_metal} {
                incr top_uses
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] ne "END_DECODE"} {
            if {[$decoder getLayer] eq $top_metal} {
                incr top_uses
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $top_metal} {
                incr top_uses
            }
        }
    }
}
if {$top_uses} {
    fail "$top_uses shapes on TopMetal2"
} else {
    pass "nothing on TopMetal2"
}

set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
}
if {[lsort -unique $supply_layers] eq "TopMetal1"} {
    pass "supply pins on TopMetal1 only"
} else {
    fail "supply pins on [lsort -unique $supply_layers], expected TopMetal1"
}

# ---------------------------------------------------------------- scan chains
# Each chain is traced from its scan_in port through buffers, flops and
# lockup latches to its scan_out port.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                foreach name {CLK A} {
                    if {[[$other getInst] findITerm $name] ne "NULL"} {
                        set next [[$other getInst] findITerm $name]
                        break
                    }
                }
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

proc is_buffer {inst} {
    return [expr {[$inst findITerm A] ne "NULL" && [$inst findITerm X] ne "NULL"
                  && [string match {sg13g2_buf_*} [[$inst getMaster] getName]]}]
}

# The scan input, latch input or port that a net shifts into, through buffers
proc shift_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq* [[$inst getMaster] getName]])} {
            lappend found $iterm
        } elseif {$pin eq "A" && [is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
            lappend found {*}[shift_loads [[$inst findITerm X] getNet]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found $bterm
        }
    }
    return $found
}

# Input pins that a net reaches through buffers, scan inputs left out
proc functional_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
            continue
        }
        if {[is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
            lappend sinks {*}[functional_sinks [[$inst findITerm X] getNet]]
        } else {
            lappend sinks $iterm
        }
    }
    if {[llength [$net getBTerms]]} {
        lappend sinks port
    }
    return $sinks
}

# The cell that drives a net, through buffers
proc functional_source {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_buffer $driver]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend scan_flops $inst
    }
}

set chains {}
set on_chain [dict create]
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "scan_in\[$chain\] missing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set latches 0
    set problem ""
    set last_domain ""
    set last_flop ""
    while {1} {
        set loads [shift_loads $net]
        if {[llength $loads] != 1} {
            set problem "[llength $loads] scan loads after [expr {$last_flop eq "" ? "scan_in" : [$last_flop getName]}]"
            break
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            if {[$load getName] ne "scan_out\[$chain\]"} {
                set problem "ends on [$load getName]"
            }
            break
        }
        set inst [$load getInst]
        if {[$inst findITerm SCD] eq "NULL"} {
            # lockup latch
            if {$last_flop eq "" || [clock_root [$inst findITerm GATE_N]] ne $last_domain} {
                set problem "lockup latch [$inst getName] not on the clock of the flop before it"
                break
            }
            set tie [$inst findITerm RESET_B]
            set tie_driver ""
            foreach iterm [[$tie getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set tie_driver [[$iterm getInst] getMaster]
                }
            }
            if {$tie_driver eq "" || [$tie_driver getName] ne "sg13g2_tiehi"} {
                set problem "lockup latch [$inst getName] has RESET_B not tied high"
                break
            }
            incr latches
            set net [[$inst findITerm Q] getNet]
            set latch_seen 1
            continue
        }
        if {[dict exists $on_chain $inst]} {
            set problem "[$inst getName] is on two chains"
            break
        }
        dict set on_chain $inst $chain
        set domain [clock_root [$inst findITerm CLK]]
        if {$last_domain ne "" && $domain ne $last_domain && ![info exists latch_seen]} {
            set problem "no lockup latch from $last_domain to $domain before [$inst getName]"
            break
        }
        unset -nocomplain latch_seen
        set last_domain $domain
        set last_flop $inst
        incr length
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            set problem "[$inst getName] has an open Q"
            break
        }
    }
    if {$length > 0} {
        set stitched 1
    }
    if {$problem ne ""} {
        fail "chain $chain: $problem"
        continue
    }

    # The last flop must not be a synchronizer's first stage: a flop whose
    # D comes from a tie cell or from a flop of the other clock, and whose
    # Q feeds, through buffers, the D pin of one flop alone.
    set functional [lsearch -all -inline -not [functional_sinks [[$last_flop findITerm Q] getNet]] port]
    set source [functional_source [[$last_flop findITerm D] getNet]]
    set foreign [expr {$source ne "" && ([string match sg13g2_tie* [[$source getMaster] getName]]
                       || ([$source findITerm CLK] ne "NULL" && [clock_root [$source findITerm CLK]] ne $last_domain))}]
    if {$foreign && [llength $functional] == 1 && [[[lindex $functional 0] getMTerm] getName] eq "D"} {
        fail "chain $chain ends on [$last_flop getName], the first stage of a synchronizer"
    }
    lappend chains [list $chain $length $latches]
}

if {!$stitched} {
    fail "no scan chain is stitched"
} elseif {[llength $chains] == 8} {
    set lengths [lmap entry $chains {lindex $entry 1}]
    set longest  [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest - $shortest > 1} {
        fail "chains of $shortest to $longest flops, not balanced within one"
    } else {
        pass "8 chains of $shortest to $longest flops, [tcl::mathop::+ {*}[lmap entry $chains {lindex $entry 2}]] lockup latches"
    }
    if {[dict size $on_chain] != [llength $scan_flops]} {
        fail "[expr {[llength $scan_flops] - [dict size $on_chain]}] scan flops on no chain"
    } else {
        pass "all [llength $scan_flops] scan flops on a chain"
    }
}

# scan enable on every scan flop
set enable_misses 0
foreach inst $scan_flops {
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || [clock_root [$inst findITerm SCE]] ne "scan_en"} {
        incr enable_misses
    }
}
if {$enable_misses} {
    fail "$enable_misses scan flops without scan_en"
} else {
    pass "scan_en reaches every scan flop"
}

# ---------------------------------------------------------------- verdict
if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
exit 0
