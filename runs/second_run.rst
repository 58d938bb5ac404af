.. Run record: second routed run

Second routed run
=================

Flow: the flow of commit b159c6b with its defaults (commit c47778f later
changed only how the two picture steps call KLayout) (``GRT_ANTENNAS = 0``,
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

From the global route database without antenna repair, 6 threads, 45 min:

::

    [INFO DRT-0199]   Number of violations = 21085.   (pass 0)
    [INFO DRT-0199]   Number of violations = 5346.
    [INFO DRT-0199]   Number of violations = 4907.
    [INFO DRT-0199]   Number of violations = 110.
    [INFO DRT-0199]   Number of violations = 21.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    Total number of vias = 382614.

The flow's antenna check after routing found 284 nets (332 pins) over the
kit's ratios; no repair follows in the default flow.

4. Final stage and own checks
-----------------------------

``make signoff FLOW_CORES=8 SIGNOFF_ARGS=--record`` ran the final stage
(fill, final report, GDS, routed picture), the own checks and the whole
sign-off run. Placed cells 61,577 (886,447 um2) besides 212,397 fill cells
and the six macros; 7,796 repair buffers, 1,705 clock buffers, 278 clock
inverters, 42 clock gates.

Own checks on 6_final.odb and 6_final.v: scan flush of all eight chains
(633 and 634 flops, three lockup latches) passes; the four-state reset
simulation passes; the stall freeze on the final netlist passes; each
planted fault is seen. The clock report fails:

::

    clock          leaves   min ns  mean ns   max ns  skew ns   nets   fanout
    clk              4863    2.290    2.609    4.768    2.478   1644        8
    s_axi_aclk        207    2.481    2.500    2.532    0.052     75        8
    macro clocks -0.403 (Gram, BOC kernel) to +0.131 ns (tap bank 2) ahead

5. Sign-off
-----------

::

    SIGNOFF OPEN berneray_mme (not signed off): 24 passed; open: antenna, slack, clocks, electrical, goals;
    not applicable: frozen, rebuilt, levels, faults, record

==============================  ===================  ===================
Figure (sign-off)               signoff_first        signoff_second
==============================  ===================  ===================
Setup WNS, slow                 -5.806 ns            -5.200 ns
Setup TNS, slow                 -1,459 ns            -1,710 ns
Failing setup endpoints, slow   1,350                1,398
Setup WNS, typical              -0.475 ns            -0.085 ns
Hold WNS slow / typ / fast      -1.457 / -0.877 /    -0.552 / -0.479 /
                                -0.523 ns            -0.380 ns
Failing hold endpoints, fast    124                  14
Port register skew              0.513 ns (fail)      passes
Clock pin slew, typical         509 ps               418.5 ps
Slew / capacitance pins, slow   464 / not kept       453 / 130
Antenna nets                    238                  284
Power, IR drop                  63.6 mW, 0.18%       63.6 mW, 0.18%
Cell area, wire                 878,376 um2, 3.55 m  886,447 um2, 3.56 m
DRC, LVS, router violations     clean, clean, 0      clean, clean, 0
==============================  ===================  ===================

The worst setup path now runs in the pair evaluator: a Gram operand flop
(``gram[25]``, sg13g2_sdfrbpq_1) drives 0.63 pF (2.84 ns) and two
single-drive gates of the cost tree drive 0.26 pF each, on nets that
cross the Gram memory (review finding SR-5). The next is in the rounder,
launched by the late hold branch (SR-7). Hold is down to 7 to 14
endpoints, all into the rounder's hold registers behind that branch.
Slew is worst at the memories' data inputs (``A_DIN``, 4.1 ns at the slow
corner), driven over routes far longer than their global routes.

6. Next
-------

- Make the rounder's hold branch arrive on time (SR-7): the driver placed
  after legalization (section 7) helped the first route but not the
  repaired one.
- Hold the pair evaluator's Gram operand registers and cost tree on one
  side of the Gram memory without pushing the register file out of the
  south (SR-5, runs/pair_region.rst).
- Size the macro branch on routed parasitics: it arrives about 1.15 ns
  later than placement estimated.
- The repair on extracted parasitics (``ROUTED_ECO = 1``) once its reroute
  converges; more room in the macro channels for antenna diodes.

7. Trials after this run (not kept)
-----------------------------------

Clock gate driver placed after legalization (scratch copy of
flow/clock_tree.tcl with a ``detailed_placement`` ahead of the gate
measure, 8 threads, from the same placement): the hold gate's load was
then 137 um away on the legal placement and the driver stood beside the
gate. At global route the first route improved (setup WNS -5.74 ns, TNS
-983 ns, against -6.48 and -1,259) but after repair the result was worse
(-3.33 ns, -546 ns, hold -0.53 ns, against -2.55, -411 and -0.40), so the
change is not adopted without a look at the paths; SR-7 stays open.

Repair on the extracted parasitics of this run's route (flow/routed_eco.tcl
as committed, 6 threads, scratch folder): before the repair setup WNS
-4.30 ns and TNS -1,017 ns, hold -0.45 ns (flow's view); repair_design 87
buffers and 35 resized cells, setup sizing 564 cells and 241 pin swaps
(estimate -3.44 ns, -274 ns), 49 hold buffers. The new detailed route went
19,862, 5,100, 4,515, 445, 424, 370, 345 over its first seven passes and
was stopped at the end of the session.
