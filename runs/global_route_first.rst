.. Run record: first global route

First global route
==================

The first global route of the clock tree database ran with the placement's
capacity settings (Metal1 0.80, Metal2 0.65, Metal3 0.50, Metal4 to
TopMetal1 0.15). After 30 iterations it still had overflow and began to
drop the clock nets' non-default rules one net at a time, each followed by
another 30 iterations of about 20 s. The run was stopped after three such
rounds (about 25 minutes).

A trial with the rules removed and overflow allowed showed 121 overflows in
106 places, all small:

::

    Layer         Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    Metal3          280791   134356      47.85%        1 /  0 / 15
    Metal4          387970   103841      26.77%        1 /  5 / 14
    Metal5          528028   110770      20.98%        2 /  0 / 84

They lay along the west edge of the macro column (x 400 to 500 um, y 850 to
1,600 um) and in the channel above the Gram memory, where it is narrower
than the others (x 550 to 650 um, y 550 to 700 um). There, signals climb to
Metal5 and TopMetal1, the only layers that cross the macros.
flow/route_capacity.tcl raises the capacity of Metal3 (0.35) and of Metal4
to TopMetal1 (0.05) at global routing only, and the same trial then ended
with no overflow on any layer (total usage 26%, wire length 4.12 m).

The first flow run with the new capacity still began with the clock nets'
non-default rules. It dropped two of them, 30 iterations each, and then
stopped after 21 minutes:

::

    [ERROR GRT-0183] Net u_engine/rounder\[0\].u_rounder/hold_clk: heap underflow during 3D maze routing.

The same script now takes the rule off every clock net before global
routing, as the trial did.

Without the rule the flow's 30 iterations ended with 13 overflows of one
track each, 11 on Metal5 and 2 on Metal3, at the west ends of the channel
between tap banks 1 and 2 (x 439 to 490 um, y 1,368 to 1,526 um) and along
the Gram memory's west edge (x 590 to 612 um, y 547 to 734 um), and the
step stopped with GRT-0116. Global routing now allows that residue and
leaves it to the detailed router, with 10 congestion iterations.

With the flow's own repair at global routing left out, the global route
report read a setup WNS of -6.47 ns and a TNS of -929 ns, where the clock
tree step had ended at 0.00 ns on placement parasitics. The worst path ran
from the pair evaluator's Gram operand through its cost tree, with single
drive gates on 0.14 to 0.23 pF:

::

    u_engine/pair[0].u_pair_evaluator/u_cross_cost_rows/_1352_/Y (sg13g2_o21ai_1)   cap 0.23  slew 3.43  2.92 ns
    u_engine/pair[0].u_pair_evaluator/u_cost_tree/_5789_/Y (sg13g2_o21ai_1)         cap 0.14  slew 2.06  1.61 ns
    u_engine/pair[0].u_pair_evaluator/partial_rows[100]$_DFF_P_/D                    slack -6.47 ns

flow/global_route.tcl therefore routes, repairs on the routed parasitics
(repair_design, then repair_timing at both corners), legalizes, and routes
the whole block again, since an incremental reroute stops on the residual
overflow.

The three worst nets were read at both estimates on the unrepaired route:

==============================================  ================  ==============
Net (u_engine/pair[0].u_pair_evaluator/...)     Placement, pF     Global route, pF
==============================================  ================  ==============
u_cross_cost_rows/_0687_ (o21ai_1, 6 loads)     0.057             0.230
u_cost_tree/_1758_ (o21ai_1, 2 loads)           0.039             0.138
u_cost_tree/_3488_ (nand2_1, 2 loads)           0.050             0.208
==============================================  ================  ==============

Each joins cells near x = 1,000 um just below the Gram memory (y 422 to
452 um) with cells just above it (y 591 to 664 um). The memory spans x 602
to 1,198 um and y 465 to 584 um and blocks Metal1 to Metal4, so the route
either climbs to Metal5 over it or goes round its west end, 400 um each
way, while placement counts the straight 200 um. The placer spread the
pair evaluator on both sides of the Gram memory. Repair after global
routing could size gates only, and stopped at -3.008 ns after 1,200
iterations, so it now may also buffer and is bounded to 400 iterations.
The cure is in the floorplan: the pair evaluator must stay on one side of
the Gram memory, or the nets that cross it must be planned on Metal5.
