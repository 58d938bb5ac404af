.. Run record: second routed run

Second routed run
=================

Flow: this commit's flow with its defaults (``GRT_ANTENNAS = 0``,
``ROUTED_ECO = 0``), from the placement of run signoff_first (placement
inputs unchanged, so make kept that stage). Synthesis to global routing by
``make route FLOW_CORES=8``. That make run had been started with the
antenna repair on the global routes (runs/antenna_trial.rst); when its
detailed route stalled, the detailed route was run again from the same
global route database without the repair, by the flow's own route targets
with the route stage's settings (plain fill cells, no antenna repair after
routing) at 6 threads in a scratch folder. Its results were copied into
the build folder, make's hash rules rewrote the global-route and route
stamps for ``GRT_ANTENNAS = 0``, and ``make signoff`` ran from there.

1. Clock tree
-------------

What changed: a ``sg13g2_buf_16`` at the output of each clock gate whose
load lies more than 60 um away (specification, section 7.4).

::

    clock gate driver    u_engine/rounder\[0\].u_rounder/u_hold_gate/u_cell, load 61 um away
    macro branch         9 stages    0.754 ns ahead (0.055 ns a stage)
    s_axi_aclk root chain  19 stages   -0.008 ns behind clk
    after repair, clk mean                2.357 ns
    after repair, macros ahead            0.741 ns

One gate got a driver. The gate stood inside tap bank 2 when the distance
was taken (the tree builder puts a gate at the centre of its registers,
which here straddle that memory); the legalizer then moved the gate south
of the memory, next to its tree's root buffer, and the driver north of it.
At global route the gate drove 0.113 pF to its own driver across the
memory (0.99 ns), so the branch still arrived late, by less than before
(hold branch at 3.87 ns against 2.42 ns for the launching correlator
branch on one hold path). The step must legalize before it measures
(review finding SR-7).

2. Global route
---------------

==========================  ==================  ==================
Figure (flow's view)        signoff_first       This run
==========================  ==================  ==================
First route, setup WNS      -6.47 ns            -6.48 ns
First route, setup TNS      -929 ns             -1,259 ns
After repair, setup WNS     -3.70 ns            -2.55 ns
After repair, setup TNS     -461 ns             -411 ns
After repair, hold WNS      -0.83 ns            -0.40 ns
Overflow after reroute      87                  94
==========================  ==================  ==================

The worst setup endpoints after repair were the address of tap bank 1
(-2.53 ns), the rounder's rounded values behind its hold clock (-2.34 ns)
and the pair evaluator's partial rows (-2.31 ns); the worst hold, a
rounder register behind the late hold branch (-0.40 ns at the fast
corner).

3. Detailed route
-----------------

(figures below)
