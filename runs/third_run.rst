.. Run record: signoff_third

Run signoff_third
=================

A clean clone of 562f033 ran ``make signoff FLOW_CORES=10
SIGNOFF_ARGS=--record`` with an emptied environment, from synthesis to the
sign-off verdict, in 72 minutes. It is the first run of record made by
``make`` alone (review finding C-7). Its RTL holds the memory port
registers (specification, section 6.1) and the select stage (section 3.2),
and its floorplan the macro pairs with 30-row channels and the Gram memory
facing south (section 7.2).

1 Flow
------

Placement met timing on placement parasitics (setup WNS +0.213 ns, TNS 0,
58,112 cells). The tree step moved all 48 clock gates to their registers,
needed no gate driver, and sized the macro branch to 1.020 ns ahead, 0.994
ns after repair. The global route had no overflow.

The table below gives the flow's own figures at each stage (slow corner
with the fast corner loaded).

==================================  ===========  ==========  ========
Stage                               Setup WNS    Setup TNS   Overflow
==================================  ===========  ==========  ========
Placement (ideal clocks)            +0.213 ns    0           not run
First global route                  -0.70 ns     -9.2 ns     0
Repaired global route               -0.96 ns     -89.3 ns    0
==================================  ===========  ==========  ========

Repair on the global routes made the route worse: the hold repair and the
second route added 80 ns of negative slack. The detailed router went from
20,164 violations to 399 in three passes and to 21 after twelve, and was
stopped at 21 by the bound of 20 passes. Those violations lie at x 867 to
886 um, y 1,213 to 1,281 um, over the two kernel memories, on nets of the
table port and the sequencer that cross from one kernel's channel to the
other's.

2 Sign-off
----------

The verdict was SIGNOFF FAIL, 20 passed; failed rtl, routing, drc, lvs and
clocks; open antenna, slack and electrical. The clocks check failed only
because its pending row (clock pin slew) no longer matched a miss. The
table below compares it with run signoff_second.

============================  ==================  ==================
Figure (sign-off)             signoff_second      signoff_third
============================  ==================  ==================
Setup WNS, slow               -5.200 ns           -1.715 ns
Setup endpoints missed, slow  1,398               417
Setup TNS, slow               -1,710 ns           -323 ns
Setup WNS, typical            -0.085 ns           +1.865 ns
Hold WNS, slow                -0.552 ns           -0.105 ns
Hold WNS, typical             -0.479 ns           -0.034 ns
Hold WNS, fast                -0.380 ns           +0.001 ns
Clock pin slew, typical       418.5 ps            140.0 ps
Port register skew            passes              0.173 ns, passes
Slew pins over, slow          453                 11
Capacitance pins over, slow   130                 14
Antenna nets                  284                 168
Router violations             0                   23
DRC markers                   0                   2,732
Placed cells                  61,577              61,473
Power on the workload         63.6 mW             67.5 mW
Static IR drop                0.18%               0.25%
============================  ==================  ==================

The worst setup paths run from the stall register to the three clock
gates of the vector input's port registers: the stall reaches them through
a ``nor2b_1`` on 172 fF (1.75 ns) and a ``nor2b_2`` on 225 fF (1.11 ns),
and a gate's clock arrives about 1 ns before its leaves (review finding
FR-3). The hold misses are on the BOC kernel's mask and data pins, whose
macro clock came out 0.80 ns ahead against the 1.0 ns that section 7.4
asks for.

DRC found 2,726 NW.b1 markers along the two places where macros stand back
to back 0.58 um apart (tap banks 1 and 2, the two kernels): the kit wants
1.8 um between their N-wells. The other six markers, the routing check and
the one short of LVS come from the 21 router violations.

The rtl check found 13 registers of the pair evaluator (``cross_product[12]``
to ``[24]``) whose next states differ from the RTL from matching start
states. Equivalence with the synthesized netlist passes, and all nine bench
runs pass on the final netlist. Synthesis left out ``cross_rows[76]`` to
``[99]``, whose next state is constant, so the difference is thought to lie
in their value before the first load. That was not proved.

3 Own checks
------------

Scan flush (8 chains), four-state reset and stall freeze on the final
netlist (201 registers and 6 memory outputs, 40,819 stalled cycles, no
violation) passed, each with its fault seen. The clock report failed: clk
register skew 0.871 ns against 0.40 ns (latest leaves the BOC kernel's
capture registers at 2.96 ns, earliest the select stage at 2.09 ns), and
the Gram memory's clock 0.794 ns ahead against 0.8 to 1.3 ns; the other
macros were 0.80 to 0.87 ns ahead.

4 Changes for the next run
--------------------------

Commit cd35054: back-to-back macros 1.8 um apart, the macro lead aimed at
1.15 ns on placement parasitics, and a bound of 40 detailed-route passes.

5 Views
-------

Run views_third made every hand-off view of section 1 of the integration
notes from this run's final database with the views of 15d0b5f (``make
views-files views-check views-check-fault`` with the database named, 2
threads, 9 minutes): the GDS top-cell check, the LEF check, the pin order
check and the Liberty check of each mode and corner passed, and each check
failed on its planted fault. The pin order equals that of run
signoff_second.
