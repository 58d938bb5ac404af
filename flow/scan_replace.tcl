# ============================================================================
# scan_replace.tcl : scan flops from the first placement
# ============================================================================

# Swapped before the power grid is built, because scan_replace crashes on
# IHP once the grid exists. Stitching follows global placement.
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing clock_mix
scan_replace

set flops 0
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential]} {
        incr flops
        if {[$inst findITerm SCD] ne "NULL"} {
            incr scan_flops
        }
    }
}
puts "scan_replace.tcl: $scan_flops of $flops sequential cells are scan flops"
