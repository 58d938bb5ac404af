# ============================================================================
# clock_report_fault.tcl : macro clock moved onto a register leaf net
# ============================================================================

# openroad -exit scripts/clock_report_fault.tcl, with FAULT_ODB (database
# with a built tree), FAULT_OUT (database written) and FAULT_PLANTED (file
# that names the moved pin, the leaf net and its new load count).

read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

# ---------------------------------------------------------------- leaf net
# The clk net with the most loads among those that feed register clock pins
# straight from a clock buffer.
set port [$block findBTerm clk]
set pending [list [$port getNet]]
set seen [dict create]
set leaf_net ""
set leaf_loads 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
    }
    dict set seen $net 1
    set loads 0
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf_\d+|inv_\d+)$} $master]} {
            set output [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
            lappend pending [[$inst findITerm $output] getNet]
        } elseif {[$inst findITerm GCLK] ne "NULL"} {
            lappend pending [[$inst findITerm GCLK] getNet]
        } elseif {[$inst findITerm SCD] ne "NULL"} {
            incr registers
        }
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getMaster]
        }
    }
    if {$driver ne "" && [string match sg13g2_buf_* [$driver getName]] && $registers == $loads
            && $loads > $leaf_loads} {
        set leaf_net $net
        set leaf_loads $loads
    }
}
if {$leaf_net eq ""} {
    puts "FAIL  no clk net from a clock buffer to register clock pins alone: no tree is built"
    exit 1
}

# ---------------------------------------------------------------- macro
# the first macro by name
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] $inst
    }
}
if {![dict size $macros]} {
    puts "FAIL  no macro in the database"
    exit 1
}
set macro [dict get $macros [lindex [lsort [dict keys $macros]] 0]]

# ---------------------------------------------------------------- fault
set clock_pin [$macro findITerm A_CLK]
$clock_pin disconnect
$clock_pin connect $leaf_net

set pin_name [string map {\\ ""} "[$macro getName]/A_CLK"]
set net_name [string map {\\ ""} [$leaf_net getName]]
set file [open $::env(FAULT_PLANTED) w]
puts $file $pin_name
puts $file $net_name
puts $file [expr {$leaf_loads + 1}]
close $file
puts "clock_report_fault.tcl: $pin_name moved onto $net_name, now [expr {$leaf_loads + 1}] loads"

write_db $::env(FAULT_OUT)
