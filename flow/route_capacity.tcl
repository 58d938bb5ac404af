# ============================================================================
# route_capacity.tcl : global-route capacity after the clock tree
# ============================================================================

# Placement keeps Metal2 and Metal3 mostly free for pin access. At global
# routing the overflow lies on Metal3 to Metal5 along the west edge of the
# macro column and in the channel above the Gram memory, where signals climb
# to the layers that cross the macros, so those layers get more capacity.
set_global_routing_layer_adjustment Metal1           0.80
set_global_routing_layer_adjustment Metal2           0.60
set_global_routing_layer_adjustment Metal3           0.35
set_global_routing_layer_adjustment Metal4-TopMetal1 0.05

# Clock nets route with the default rule. With the tree's wide-spacing rule
# the router dropped it one net at a time near the macro column, 30
# iterations a net, and then stopped with GRT-0183 on a clock net.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
