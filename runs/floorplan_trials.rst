.. Run record: macro pairs and clock gates at their registers

Macro pairs, clock gates at their registers (trials)
====================================================

Aim: take away the cause under most open classes of run signoff_second.
Its six macros stood in one column, each over a channel of about 125 um,
so that units spread on both sides of the memories they read and their
nets, blocked by the macros on Metal1 to Metal4, routed at several times
their placed length (review finding C-1).

Both trials ran on scratch copies of the flow with the RTL of 77d1b51
(before the memory port registers), 10 and then 8 threads, and were judged
at global route. Figures are the flow's own (slow corner with the fast
corner loaded, scan enable free, global-route parasitics).

Trial floorplan_pairs
---------------------

Change: the macros in three face-to-face pairs (R0 over MX) flush in the
north-east corner with one 22-row channel each, pairs back to back; each
memory's own interface registers (299 with this RTL) fixed at its pins
through global placement; the outline locked at the RTL freeze
(specification, section 7.2). Clock tree and routing as in run
signoff_second.

Trial floorplan_gates
---------------------

Change on top of floorplan_pairs, from the same placement: every clock gate
moved to the centre of its registers and legalized before the tree is
built; the clock trunks routed with twice the width and spacing
(specification, section 7.4). A first attempt with the rule on every clock
net stopped the global router: it dropped the rule on congested nets one at
a time and then stopped with ``GRT-0183`` (heap underflow) on
``clknet_5_27_0_clk_regs``. With the rule on the 740 trunk nets only it
routed.

Results
-------

The table below compares the trials with run signoff_second.

================================  ==============  ===============  ===============
Figure                            signoff_second  floorplan_pairs  floorplan_gates
================================  ==============  ===============  ===============
Placed setup WNS                  -0.07 ns        -0.095 ns        -0.095 ns
Macro clock lead after the tree   not recorded    0.810 ns         0.805 ns
First global route, WNS           -6.48 ns        -2.32 ns         -1.32 ns
First global route, TNS           -1,259 ns       -745 ns          -229 ns
First global route, overflow      not recorded    127              0
Repaired global route, WNS        -2.55 ns        -1.64 ns         -0.82 ns
Repaired global route, TNS        -411 ns         -319 ns          -25.6 ns
Repaired global route, overflow   94              130              0
Repaired global route, hold WNS   -0.40 ns        -0.24 ns         -0.03 ns
================================  ==============  ===============  ===============

In floorplan_pairs the overflow lay on horizontal layers over the west
ends of the macros of pair 2 (x 400 to 500 um, y 1,300 to 1,550 um) and
round the west end of the Gram memory. Only about 915 nets cross the west
edge of the macro block, at most about 180 of them in one channel, so the
channel mouths themselves had room. In floorplan_gates that overflow was
gone.

The worst paths of floorplan_gates at its repaired global route, read again
in functional mode alone at the slow corner, are listed below.

=============================================  ======  ========================================
Units                                          WNS ns  Worst path
=============================================  ======  ========================================
engine to engine (331 endpoints within 0.5)    -0.787  ``multiply_bank[0]`` to the tap energy's
                                                       carry-save register
result buffer to engine (6)                    -0.298  the stall to a pair evaluator clock gate
register file to engine (10)                   -0.268  a channel enable to the sequencer
vector input to vector input (428)             -0.016  head channel to the tail buffer
=============================================  ======  ========================================

The first path selects the step's tap word from the three tap capture
registers, which now stand at their memories' pins in two channels, and
then runs the tap energy's carry-save tree in the same cycle. That made
the case for a pipeline stage after the capture.

Decision: both changes are kept (commits a9df718 and 75698cd).

Clean run of 75698cd (stopped)
------------------------------

A clean clone of 75698cd, with the memory port registers of section 6.1
(1,110 interface registers), ran ``make signoff`` at 6 threads. Placement
read -0.123 ns (TNS -1.3 ns, 58,276 cells), the worst path again the bank
select into the tap energy. After the tree the macro branch came out at
0.650 ns ahead: the chain length taken from two trial lengths overshot,
and hold buffers (``sg13g2_dlygate4sd3_1``, 0.62 ns) went onto memory data
pins. The first global route was still removing overflow after 25 minutes
of extra iterations, with 441 registers in the 18 free rows of the third
channel, and the run was stopped there.

The detailed route of trial floorplan_gates was stopped at the same time,
at 300 violations after ten passes: 204 Metal4 shorts and 18 Metal4
spacing violations, nearly all at x 700 to 900 um over the two kernel
memories, where the table port's and the sequencer's nets crossing from
one kernel's channel to the other's on TopMetal1 dropped to Metal4 at the
macro edges, among the macros' Metal4 supply pins.

Changes for the next run (562f033): a select stage after the capture,
channels of 30 rows with a density limit of 50% during global placement,
the Gram memory R0 with its registers below it, a macro lead of 1.0 ns
with a corrected branch length, and a bound of 20 detailed-route passes.
