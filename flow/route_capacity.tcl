# ============================================================================
# route_capacity.tcl : global-route capacity after the clock tree
# ============================================================================

# Placement keeps Metal2 and Metal3 mostly free for pin access. At global
# routing the overflow lies on Metal3 to Metal5 along the west edge of the
# macro column and in the channel above the Gram memory, where signals climb
# to the layers that cross the macros, so those layers get more capacity.
# TopMetal1 gets no reduction: on its own pitch of 3.28 um a gcell of
# 7.2 um holds two tracks, which any reduction would round down to one.
set_global_routing_layer_adjustment Metal1           0.80
set_global_routing_layer_adjustment Metal2           0.60
set_global_routing_layer_adjustment Metal3           0.35
set_global_routing_layer_adjustment Metal4-Metal5    0.05
set_global_routing_layer_adjustment TopMetal1        0.00

# ---------------------------------------------------------------- clock nets
# The clock trunks, the nets whose loads are all clock buffers or clock
# gates, route with twice the width on Metal3 to Metal5 and twice the
# spacing on Metal2 to Metal5, which halves their resistance and most of
# their coupling (specification, section 7.4). The leaf nets keep the
# default rule: with the rule on every clock net the global router gave it
# up on congested nets and then stopped with GRT-0183. The tree builder's
# own rule on its root nets gives way to this one.
if {[[ord::get_db_block] findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk \
        -width   {Metal2 0.20 Metal3 0.40 Metal4 0.40 Metal5 0.40} \
        -spacing {Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42}
}
set trunk_rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
set trunks 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set trunk 1
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            if {[$iterm isOutputSignal]} {
                continue
            }
            incr loads
            if {![regexp {^sg13g2_(buf|slgcp|lgcp|inv)} [[[$iterm getInst] getMaster] getName]]} {
                set trunk 0
            }
        }
    }
    if {$trunk && $loads} {
        $net setNonDefaultRule $trunk_rule
        incr trunks
    }
}
puts "route_capacity.tcl: clock trunk rule on $trunks nets"
