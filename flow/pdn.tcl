# ============================================================================
# pdn.tcl : power grid from Metal1 to TopMetal1
# ============================================================================

# ---------------------------------------------------------------- connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# The TopMetal1 straps are the block's supply pins, and the die grid joins
# them from TopMetal2. The rails reach them through via stacks at every
# crossing. The pitch of 75.24 um is 22.9 TopMetal1 tracks of 3.28 um.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.00 -pitch 75.24 -offset 13.00
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ---------------------------------------------------------------- SRAM grid
# The SRAMs' supply pins run upright on Metal4. Metal5 straps cross them and
# meet the TopMetal1 straps above, and leave most of Metal5 over the macros
# to the signals that cross the column.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $sram_masters} {
        lappend sram_masters [$master getName]
    }
}

define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 14.00 -offset 4.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
