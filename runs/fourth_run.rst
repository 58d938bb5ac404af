.. Run record: signoff_fourth

Run signoff_fourth
==================

A clean clone of cd35054 ran ``make signoff FLOW_CORES=12
SIGNOFF_ARGS=--record`` with an emptied environment, from synthesis to the
sign-off verdict, in 56 minutes. It differs from run signoff_third
(runs/third_run.rst) in three points: back-to-back macros stand 1.8 um
apart for the N-well rule, the macro lead is aimed at 1.15 ns on placement
parasitics, and the detailed route may take 40 passes. It is the best
routed database of the block so far.

1 Flow
------

The table below gives the flow's own figures at each stage (slow corner
with the fast corner loaded).

==================================  ===========  ==========  ========
Stage                               Setup WNS    Setup TNS   Overflow
==================================  ===========  ==========  ========
Placement (ideal clocks)            +0.286 ns    0           not run
First global route                  -1.71 ns     -49.2 ns    0
Repaired global route               -0.68 ns     -19.5 ns    0
==================================  ===========  ==========  ========

The hold WNS after the global-route repair was -0.44 ns. The macro branch
came out 1.170 ns ahead after the tree and 1.138 ns after repair. The
detailed router went from 19,436 violations to 110 in three passes and to
none after the sixth.

2 Sign-off
----------

The verdict was SIGNOFF OPEN, 24 passed; open rtl, antenna, slack and
electrical, each on its pending row. Routing, DRC and LVS are clean, and
the clock checks pass. The table below compares it with the two runs
before it.

============================  ==============  ==============  ==============
Figure (sign-off)             signoff_second  signoff_third   signoff_fourth
============================  ==============  ==============  ==============
Setup WNS, slow               -5.200 ns       -1.715 ns       -0.762 ns
Setup endpoints missed, slow  1,398           417             207
Setup TNS, slow               -1,710 ns       -323 ns         -15.4 ns
Setup WNS, typical            -0.085 ns       +1.865 ns       +2.336 ns
Hold WNS, slow                -0.552 ns       -0.105 ns       -0.274 ns
Hold endpoints missed, slow   7 to 14         53              129
Hold WNS, typical             -0.479 ns       -0.034 ns       -0.177 ns
Hold WNS, fast                -0.380 ns       +0.001 ns       -0.106 ns
Clock pin slew, typical       418.5 ps        140.0 ps        123.5 ps
Port register skew            passes          0.173 ns        0.244 ns
Slew pins over, slow          453             11              47
Capacitance pins over, slow   130             14              14
Antenna nets                  284             168             178
Router violations             0               23              0
DRC markers                   0               2,732           0
Placed cells                  61,577          61,473          61,089
Power on the workload         63.6 mW         67.5 mW         65.2 mW
Static IR drop, VDD           0.16%           0.25%           0.17%
============================  ==============  ==============  ==============

The worst setup path runs inside the vector input, from ``head_channel``
to the clock gate of tap bank 2's port registers. The hold misses lie on
the mask and data pins of the BOC kernel and the Gram memory, whose clocks
came out 0.76 and 0.73 ns ahead on the extracted parasitics, against 1.01
to 1.03 ns at the four other macros. At the tree the same two pins were
1.16 and 1.19 ns ahead: their leaf buffers hang on the far end of the
branch's spine, and the routed spine reaches them about 0.3 ns later than
the placement estimate. The worst slew pins are the table port's kernel
address registers (3.13 ns against 2.51 ns), and the worst capacitance a
buffer and a register file ``table_address`` bit at 470 to 493 fF against
300 fF. The rtl check found the same 13 pair evaluator registers as in run
signoff_third.

3 Own checks
------------

Scan flush (8 chains), four-state reset and stall freeze on the final
netlist passed, each with its fault seen. The clock report failed: clk
register skew 0.553 ns against 0.40 ns (was 0.871 ns), and the Gram and
BOC kernel clocks 0.734 and 0.763 ns ahead against 0.8 to 1.3 ns.

4 Not run
---------

The hand-off views were not made again from this database; run
views_third made them from the database of run signoff_third. No repair on
the routed database and no antenna repair were run.
