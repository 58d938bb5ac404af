# ============================================================================
# write_netlist.tcl : Verilog netlist of a database, without physical cells
# ============================================================================

# usage: NETLIST_ODB=in.odb NETLIST_OUT=out.v openroad -exit write_netlist.tcl

read_db $::env(NETLIST_ODB)

# fill, decap and tap cells carry no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}

set used {}
foreach instance [[ord::get_db_block] getInsts] {
    set name [[$instance getMaster] getName]
    if {$name in $physical} {
        dict incr used $name
    }
}
puts "write_netlist: removed [dict size $used] physical cell types: $used"

write_verilog -remove_cells [dict keys $used] $::env(NETLIST_OUT)
