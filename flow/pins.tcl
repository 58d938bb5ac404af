# ============================================================================
# pins.tcl : pin sides and order
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_west   [expr {[$die xMin] / double($dbu)}]
set die_south  [expr {[$die yMin] / double($dbu)}]
set die_north  [expr {[$die yMax] / double($dbu)}]
set core_east  [expr {[$core xMax] / double($dbu)}]

# Ports of a bus, lowest bit first, or the single port of that name
proc port_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set bterm_name [$bterm getName]
        if {$bterm_name eq $name} {
            return [list $bterm_name]
        }
        if {[regexp {^(.*)\[(\d+)\]$} $bterm_name -> base index] && $base eq $name} {
            lappend bits [list $index $bterm_name]
        }
    }
    if {![llength $bits]} {
        utl::error FLW 911 "pins.tcl: no port $name"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# ---------------------------------------------------------------- west edge
# The tracking block's order from the north end. The pitch brings
# res_ready, the source of the stall, to the middle of the edge, so that
# the stall register has the shortest reach to the whole block.
set west_ports {
    vec_data vec_channel vec_word vec_exponent vec_valid vec_ready
    res_data res_valid res_ready
}
set west_pins {}
foreach name $west_ports {
    lappend west_pins {*}[port_bits $name]
}

set first_y    [expr {$die_north - 30.0}]
set last_y     [expr {($die_north + $die_south) / 2.0}]
set west_pitch [expr {($first_y - $last_y) / ([llength $west_pins] - 1)}]
set index 0
foreach pin $west_pins {
    set y [expr {round(($first_y - $index * $west_pitch) / 0.42) * 0.42}]
    place_pin -pin_name $pin -layer Metal3 -location [list $die_west $y] \
        -pin_size {1.0 0.30} -force_to_die_boundary
    incr index
}

# ---------------------------------------------------------------- south edge
# Test ports at the west end. Clocks and resets at the middle of the edge,
# where the logic strip meets the macro column, so that both trees start
# central. AXI4-Lite to the east of them, under the register file.
set column_width 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set column_width [expr {max($column_width, [$master getWidth] / double($dbu))}]
    }
}
set strip_east [expr {$core_east - $column_width}]

set test_ports  {scan_en test_mode scan_in scan_out}
set clock_ports {rst_n clk s_axi_aclk s_axi_aresetn}
set axi_ports {
    s_axi_awaddr s_axi_awvalid s_axi_awready
    s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_wready
    s_axi_bresp s_axi_bvalid s_axi_bready
    s_axi_araddr s_axi_arvalid s_axi_arready
    s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready
}

set south_groups [list \
    $test_ports  [expr {$die_west + 40.0}]     9.60 \
    $clock_ports [expr {$strip_east - 30.0}]  20.16 \
    $axi_ports   [expr {$strip_east + 60.0}]   4.80]

foreach {names start pitch} $south_groups {
    set index 0
    foreach name $names {
        foreach pin [port_bits $name] {
            set x [expr {round(($start + $index * $pitch) / 0.48) * 0.48}]
            place_pin -pin_name $pin -layer Metal2 -location [list $x $die_south] \
                -pin_size {0.30 1.0} -force_to_die_boundary
            incr index
        }
    }
}

# ---------------------------------------------------------------- every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    utl::error FLW 912 "pins.tcl: no side for [join $unplaced {, }]"
}
