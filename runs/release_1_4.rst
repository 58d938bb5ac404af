.. Run record: clock trees and transitions closed, and release 1.4

Clock trees and transitions closed, and release 1.4
===================================================

1 The clock trees of release 1.3, measured
------------------------------------------

Release 1.3's databases of run release_1_3_a were measured before any
change: the ``clk`` register leaves grouped by the clock gate above them
(``make clock-branches``, ``scripts/clock_branches.tcl``) after the tree
on placement parasitics (``4_1_cts.odb``) and after the route on
sign-off's slow extraction (``6_final.odb``), and the hold delay cells
by the paths that they delay (``make hold-classes``,
``scripts/hold_classes.tcl``). The routed figures equal those of the own
clock report (2.100, 2.309 and 2.636 ns, skew 0.536 ns). Every gate is a
``sg13g2_slgcp_1`` and none lies behind another.

The table gives the earliest and latest branches of each. Levels count
the cells from the ``clk`` pin, delays the tree builder's ``delaybuf_*``
cells on the way, and CLK the arrival at the gate's clock pin.

=====================================  =====  ======  ======  ==============  ==============  =============
Branch (clock gate)                    Regs   Levels  Delays  Mean, placed    Mean, routed    CLK, routed
=====================================  =====  ======  ======  ==============  ==============  =============
pair evaluator ``u_partial_gate``      273    14      0       2.578           2.128           0.868
``lane_minimum[0].u_best_gate``        148    14-15   2       2.601           2.165           1.085
``u_table_port/u_gram_capture_gate``   48     15      5       2.568           2.184           1.409
``u_window/u_shift_gate``              919    14-15   1       2.570           2.210           0.960
ungated                                1,346  17-18   5       2.594           2.354           (none)
``kernel_capture[1].u_gate``           20     17      7       2.811           2.543           1.901
``u_sequencer/u_step_gate``            81     15      3       2.793           2.576           1.505
``tap_capture[2].u_gate``              64     16      5       2.840           2.623           1.736
``kernel_port[0].u_capture_gate``      64     16      5       2.850           2.627           1.736
All ``clk`` registers                  5,742  14-19   0-9     2.628, skew     2.309, skew
                                                              0.366           0.536
=====================================  =====  ======  ======  ==============  ==============  =============

The skew lies between the branches: their routed means run from 2.128 to
2.627 ns, 0.499 of the 0.536 ns, and no branch spreads over more than
0.12 ns. Where a gate taps the main tree decides it. The early gates tap
the west half after five to seven cells, whose nets are long (about
400 um from ``clkbuf_1_0_2_clk`` to ``clkbuf_leaf_8_clk``, 330 um on to
the partial gate). The late gates tap the north half behind the tree
builder's chain ``delaybuf_25/24/23`` of short nets. The earliest
register (``best_index[5]``, 14 levels) and the latest
(``step_exponent[0]``, 15 levels, behind the split buffer
``clk_leaf_split_4``) follow those two paths.

Routing widens the spread from 0.366 to 0.536 ns, because the placement
estimate weights long clock nets more than their routes do, and short
ones less. The early gates' clock pins arrive 0.32 to 0.39 ns earlier
routed than estimated, the late gates' only about 0.20 ns; the chain of
short nets of the latest path is slower routed (``delaybuf_24_clk``
0.183 ns against 0.148 ns). Calibrating the estimate's clock wire
resistance and capacitance to the routed clock nets (0.6 to
1.83 ohm/um, 0.137 to 0.150 fF/um) moved the mean error from 0.321 to
between -0.061 and 0.116 ns but left its spread over the registers at
0.060 to 0.067 ns (standard deviation). The global routes of the same
run rank the registers better: their error was 0.306 ns on average with
a standard deviation of 0.033 ns, 0.226 to 0.392 ns for 98% of the
registers.

The memories' leads fall for a different reason. Routed, the mean
register latency drops by 0.319 ns, and 0.279 ns of that is the tree's
root: the clk pin drives ``clkbuf_0_clk`` over one net of about 1 mm,
which arrives at 0.335 ns on the estimate and at 0.151 ns routed, and
whose slow edge inflates that cell's delay (0.286 against 0.191 ns). The
macro branch starts at the pin and never crosses that net, so only the
registers speed up, and the leads fall by about 0.19 ns.

=====================================  =================  ==================
Memory clock pin                       Lead, placed (ns)  Lead, routed (ns)
=====================================  =================  ==================
``gram_lane[0].u_gram``                0.959              0.773
``u_kernel_boc``                       1.045              0.843
``u_kernel_bpsk``                      1.116              0.902
``u_tap_bank_0``                       1.017              0.818
``u_tap_bank_1``                       1.039              0.846
``u_tap_bank_2``                       1.109              0.859
=====================================  =================  ==================

The 1,002 hold delay cells of release 1.3 (all ``sg13g2_dlygate4sd3_1``,
none in a chain) fall into these classes:

=============================================  =====
Class                                          Cells
=============================================  =====
Register to memory pin (``A_DIN``, ``A_BM``)   400
Register to memory pin and register            47
Register to register                           511
Input port to register                         44
Register to output port                        0
=============================================  =====

The memory pins take a hold of about 1.05 ns at sharp edges in the kit's
slow Liberty, more than the 0.77 to 0.90 ns lead. Of the register to
register cells, 187 delay paths into the ``u_winner_gate`` branch
(2.339 ns), 134 of them launched from the ``u_best_gate`` branch
(2.165 ns), and 43 paths into ``kernel_port[0].u_capture_gate``
(2.627 ns) from ungated registers (2.354 ns): they follow the branch
imbalance above.

2 Changes
---------

Six changes answer the review of release 1.3. They were judged on the
trials of section 3, which share one placed database, before the release
runs.

Clock nets across a memory. The split step of the clock tree
(``flow/clock_leaves.tcl``) moved registers and gates across a memory to
a sibling of their leaf buffer but left clock buffers where they were, so
that ``clknet_6_55_0_clk_regs`` drove registers on one side of the Gram
memory and ``clkbuf_leaf_120_clk_regs`` on the other. It now moves every
load across the memory from its driver, clock buffers included, on each
clock net that drives a register or a clock gate. Where every load lies
across, the driver itself moves to them. A moved buffer can make its own
input net span the memory, so the pass repeats until nothing changes.

Buffers that drive nothing. The same split had emptied four
``sg13g2_buf_16`` of release 1.3: ``clkbuf_4_8_0``, ``clkbuf_4_10_0`` and
``clkbuf_4_11_0`` of the sequencer's step tree (five registers each,
moved across ``u_tap_bank_2``) and ``u_engine/delaybuf_10_clk`` (two
clock gates across the kernel memories). The move of the driver above
stops that. The two ``sg13g2_buf_1`` ``place14531`` and ``place14532``
were put in by the timing-driven global placement between a memory port
register's data net and its port diode, and the global route stage, which
puts each port diode back on its register's data net, left them driving
nothing. That stage now removes such a buffer with its net. A new own
check, ``make dead-cells``, fails on any cell of a database whose outputs
drive no load, dummy loads included, and its planted fault (a buffer
whose loads are moved onto its input net) must fail it by name.

Dummy loads. The tree builder's 405 dummy loads are left out
(specification, section 7.4).

Memory clock lead. Where the macro branch at its least length still leads
by too little, a chain of ``sg13g2_buf_8`` beside the ``clk`` pin now
delays every register leaf alike, sized from the measured lead, and the
lead's target on placement parasitics is 1.20 ns, so that the routed
leads, which come out about 0.15 to 0.2 ns lower (section 1), sit in the
middle of the 0.8 to 1.3 ns window.

Data transitions. Both modes' constraints set a transition limit of
1.00 ns (specification, section 5.4), which the repairs of placement,
clock tree, global route and routed repair meet, and sign-off's
configuration names it (``max_slew_ns``).

Planted faults. The span fault of the clock report took a net without a
register load as a leaf and stopped with a Tcl error (release 1.3's
record, section 6). A net without a register load is no leaf now, every
fault script that cannot plant its fault fails by name, and ``make
own-checks`` prints the exit of every own check.

3 Trials
--------

The trials ran from clean clones of main with their own build folders
(``make grt`` at the default 7 threads, empty HOME). Trial clock_trial_a
made the placed database that the others started from; synthesis,
floorplan and placement were the same for all, since no input of those
stages changed between them. Each was judged at the clock tree on
placement parasitics (kit Liberty, ``make clock-branches``) and at the
end of the global route stage on its routes (``make grt-judge``), beside
release_1_3_a's databases judged the same way.

- clock_trial_a: the transition limit, the first split with buffer
  loads, and a first register root chain that ran from the ``clk`` pin
  towards ``clkbuf_0_clk``. Its end drove the tree builder's
  ``delaybuf_62_clk`` near the pin over about 850 um, which delayed part
  of the ungated tree: 778 hold buffers at the clock tree (479 in
  release 1.3), 500 of them into ungated registers. The chain was moved
  beside the pin.
- clock_trial_b: the flow of release 1.4 (chain beside the pin, the split
  that moves drivers, no dummy loads, the port-diode buffer removal).
- clock_trial_c: clock_trial_b with ``clock_tree_synthesis
  -balance_levels``. Its clock tree report equalled clock_trial_b's
  line by line, so the option does nothing on this tree, and the trial
  was stopped after the clock tree.
- skew_grt_a, skew_grt_b, skew_grt_c: the fourth attempt at the register
  skew (section 4).

The table compares them. Skew and leads at the clock tree are on
placement parasitics with the kit's Liberty; at global route they are on
the global routes with the flow's Liberty copies, where release 1.3's
routed leads came out 0.09 to 0.11 ns lower.

==========================  ============  ==============  ==============  ==============
Figure                      release_1_3   clock_trial_a   clock_trial_b   skew_grt_c
==========================  ============  ==============  ==============  ==============
Skew, clock tree            0.366         0.710           0.375           0.375
Hold buffers, clock tree    479           778             425             425
Setup, global route         -0.253        -0.122          -0.133          -0.048
Hold, global route          -0.183        -0.053          -0.030          -0.009
Skew, global route          0.575         0.664           0.440           0.473
Leads, global route         0.863-1.013   1.291-1.396     1.092-1.227     1.397-1.508
Delay cells, global route   907           1,367           645             617
Cells, global route         63,615        65,128          64,312          65,728
==========================  ============  ==============  ==============  ==============

4 Fourth attempt at the register skew: a trim on the global routes
------------------------------------------------------------------

The three attempts that missed were made on release 1.2's layouts: the
clock gates moved to their registers, a trim of the early leaves on
placement estimates, and a trim on the extracted parasitics in the
routed repair, which the hold repair then undid. Section 1 shows that the
placement estimate ranks the gated branches wrongly, and that the global
routes rank them far better (an error spread of 0.033 ns against
0.066 ns). The fourth attempt therefore trimmed on the global routes,
ahead of the setup and hold repair of that stage, with a goal of 0.25 ns
and a guard that keeps 0.10 ns of setup slack on the paths that a
delayed register launches (``flow/grt_skew.tcl``, ``GRT_SKEW_GOAL``).

- skew_grt_a trimmed in the global route session after its first route.
  Planned at 0.09 ns a stage, its first round put in 3,048 buffers on
  1,020 leaf nets and overshot: the spread grew to 1.150 ns, and the
  repair that followed stopped with ``EST-0104 inconsistent parasitics
  state``.
- skew_grt_b trimmed after the stage's repair and second route. Its
  chains took 0.187 ns a stage, 436 buffers brought the leaf nets within
  0.347 ns, and the hold repair after it stopped with EST-0104 again. A
  small test on clock_trial_b's database showed that ``repair_timing``
  stops so after any netlist change made through the database between
  two estimates on global routes, with or without an incremental route.
- skew_grt_c trimmed in a session of its own (``flow/grt_skew_step.tcl``),
  whose database the global route stage then read afresh. Three rounds
  put in 1,499 buffers. Each whole reroute moved the latest leaf (3.319,
  3.238, 3.127 and 3.199 ns in turn), so the trim chased a moving
  target and ended with the leaf nets 0.485 ns apart. At the end of the
  stage the register skew was 0.473 ns on the global routes against
  0.440 ns without the trim (clock_trial_b), and the chains lifted the
  mean register latency so far that the leads stood at 1.40 to 1.51 ns.

The attempt missed at global route, so it was not taken to a full run,
and ``GRT_SKEW_GOAL`` stays 0. The register skew stays in
signoff/pending with the figure of the release runs (section 6).

5 Release 1.4: runs release_1_4_a and release_1_4_b
---------------------------------------------------

Release 1.4's layout is 5453dbe. Runs release_1_4_a and release_1_4_b
built it from two clean checkouts of main in folders of different path
lengths (``/work/rel14a`` and ``/work/release-1.4-b-second-checkout``),
each with an empty build folder and an empty HOME, ``make signoff`` side
by side at 7 threads with ``kernel.randomize_va_space = 2``, started at
21:43 and ended after 2 h 44 min and 2 h 43 min, while the trials of
sections 3 and 4 shared the machine at a lower priority. Both printed

    SIGNOFF FAIL berneray_mme (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

because ``runs/signoff.csv`` still held release 1.3's figures (power
71.309 mW against 68.571 mW). Every figure of both runs equalled those
of run clock_trial_b, built from the same stage inputs in another folder,
but the RTL simulation's time, so the record of clock_trial_b (``signoff
run --record`` on its build) became ``runs/signoff.csv`` in 41c9ccc,
which changes nothing else that a stage reads. Both checkouts were then
moved to 41c9ccc, and ``make signoff`` in each found every stage up to
date, ran the own checks and the sign-off again and printed

    SIGNOFF PASS berneray_mme: 30 passed; not applicable: frozen, rebuilt, levels, faults

in 20 min, with ``make`` exiting 2 on the own clock report.

The own checks exited as below in every one of these runs (``make
own-checks``, ``build/own-work/exits.txt``).

=========================  ====
Own check                  Exit
=========================  ====
scan-flush                 0
scan-flush-fault           0
reset-x                    0
reset-x-fault              0
clock-report-fault         0
dead-cells                 0
dead-cells-fault           0
clock-report               2
hold-cells                 0
hold-cells-fault           0
stall-freeze-netlist       0
=========================  ====

The clock report fails on one item, the register skew of ``clk``
(0.406 ns against 0.40 ns), listed in signoff/pending, so ``make
signoff`` ends with an error. Its other items pass: the memory leads lie
at 1.018 to 1.115 ns, no clock net spans a memory (0 of 1,164), the
largest clock fanout is 8, and every register clock pin has a clock.

``make compare-builds`` found all 109 items of the two builds equal:
every stage database, netlist and result, the router's passes, the flow's
reports and metrics, the own checks' reports and the sign-off figures
(runs/compare_release_1_4.txt). Run with the release run's folder of
release_1_4_a in place, it found 109 of 110, the 110th being that folder's
report, which the other build does not hold.

``signoff run signoff/berneray_mme.toml --release -j 6 --out
build/signoff-release`` in release_1_4_a's checkout at 41c9ccc printed

    SIGNOFF PASS berneray_mme: 30 passed; not applicable: frozen, rebuilt, levels, faults

in 16.3 min.

and ``make -j3 views views-check views-check-fault VIEWS_THREADS=2`` there
(run views_release_1_4, 24.5 min, at 5453dbe, whose views inputs are
those of 41c9ccc) wrote all 22 views; the LEF, pin order, twelve Liberty
models, parasitics and both SDC checks passed, each failed on its planted
faults, and the pin file equals ``runs/berneray_mme.pins``. Its figures
are transcribed in the integration notes, sections 10 and 11.

6 Before and after
------------------

The table compares release_1_3_a with release_1_4_a on sign-off's
figures and the own checks, at the slow corner unless it names another.

==================================  ======================  ======================
Figure                              release_1_3_a           release_1_4_a
==================================  ======================  ======================
Setup, func, slow / typ / fast      +0.108 / +2.216 /       +0.089 / +2.523 /
                                    +2.681 ns               +2.853 ns
Hold, func, slow / typ / fast       +0.055 / +0.061 /       +0.097 / +0.094 /
                                    +0.023 ns               +0.044 ns
Setup, shift, slow                  +17.846 ns              +18.368 ns
Hold, shift, fast                   +0.023 ns               +0.044 ns
Placed setup, ideal clocks          +0.179 ns               +0.454 ns
Register skew of ``clk`` (own)      0.536 ns                0.406 ns
Clock skew (sign-off figure)        0.507 ns                0.385 ns
Mean ``clk`` register latency       2.309 ns                2.401 ns
Memory clock leads                  0.773 to 0.902 ns       1.018 to 1.115 ns
Clock nets across a memory          1                       0
Cells that drive nothing            6, and 405 dummy loads  0
Clock pin slew, typical             62.5 ps                 70.1 ps
Port register skew                  0.139 ns                0.176 ns
Driver pins over 1.0 ns             217, slowest 2.229 ns   none, slowest 0.880 ns
Hold delay cells                    1,002, least 4.127 ns   713, least 3.369 ns
Placed cells                        63,729                  64,394
Cell area                           949,468 um2             962,169 um2
Power, workload                     68.57 mW                71.31 mW
Clock network power                 31.92 mW                34.58 mW
Static IR drop                      0.157%                  0.138%
==================================  ======================  ======================

The hold delay cells fall by 289. Those at the memory pins go (447 to
none), because every lead is now over 1.0 ns, against the memories' hold
of about 1.05 ns at sharp edges less the clock-to-output and wire of the
port register in front. Those between registers rise
from 511 to 621, 221 of them into ungated registers (61 before), and
those behind input ports from 44 to 92. The skew trim of the clock tree
step (``flow/clock_skew.tcl``) now puts in 774 buffers where it put 57:
342 on the new placement with dummy loads (clock_trial_a) and 774 on the
tree without them. A delayed leaf captures later, so more paths into it
need delay. The same buffers, the register root chain and the longer
``s_axi_aclk`` root chain (19 stages against 16) raise the clock
network's power by 2.66 mW, more than the 1.24 mW that leaving out the
dummy loads saved.

Setup at the slow corner gives up 19 ps. The worst path is now another:
``u_vector_input/head_select[38]`` to ``u_vector_input/exponents[18]``
through the vector input's exponent select, whose launching leaf got a
trim buffer (``clk_skew_662``, 0.117 ns). Release 1.3's worst path, the
table port's write-mask decode, is no longer among the worst. Hold gains
at every corner, and the least hold is an internal scan path, no longer
an input port.

The hold classes of release 1.4 are listed below.

=============================================  =====
Class                                          Cells
=============================================  =====
Register to memory pin (``A_DIN``, ``A_BM``)   0
Register to memory pin and register            0
Register to register                           621
Input port to register                         92
Register to output port                        0
=============================================  =====

7 Worst paths
-------------

The worst paths of each mode (release_1_4_a) are listed below.

=======  ======  =====  ==========  ==================================================  ===========================================
Mode     Corner  Check  Slack (ns)  Path                                                What limits it
=======  ======  =====  ==========  ==================================================  ===========================================
func     slow    setup  +0.089      ``u_vector_input/head_select[38]`` to               the vector input's exponent select: two
                                    ``u_vector_input/exponents[18]``                    sg13g2_buf_2 driving about 200 fF each, and
                                                                                        a trim buffer on the launching leaf
func     slow    hold   +0.097      ``u_table_port/gram_port[0].write_data[0]`` to      the Gram memory's data hold against its
                                    ``gram_lane[0].u_gram/u_macro`` ``A_DIN[0]``        clock lead (1.018 ns)
func     fast    hold   +0.044      ``u_solver/gram_q[34]`` to the scan input of        a scan path from the earliest branch
                                    ``u_vector_input/exponents[73]``                    (solver, 2.252 ns) with no delay cell
shift    slow    setup  +18.368     ``scan_lockup_4`` to ``u_regfile/table_select[1]``  the 40 ns shift period
shift    fast    hold   +0.044      as in func                                          as in func
=======  ======  =====  ==========  ==================================================  ===========================================

8 Not done or unchecked
-----------------------

- The register skew of ``clk`` is 0.406 ns against 0.40 ns. The fourth
  attempt (section 4) missed at global route and was not taken to a full
  run; the row stays in signoff/pending, and ``make signoff`` exits with
  an error on the own clock report.
  A fifth trial, skew_eco_a, ran the routed repair's trim of
  specification section 7.4 (``ECO_SKEW_GOAL``, the third attempt's
  mechanism) with a goal of 0.38 ns on clock_trial_b's routed database
  (``make signoff ECO_SKEW_GOAL=0.38`` in a copy of its checkout and build,
  routed repair onward). It put one chain of four buffers ahead of one
  element and brought the register skew to 0.329 ns; every own check
  exited 0, and sign-off failed only on the record (setup +0.085 ns, hold
  +0.030 ns at the fast corner, 773 hold delay cells, 71.35 mW). It is not
  part of release 1.4, which would need another pair of clean builds, and
  is the next change to make.
- The memory leads were set on placement parasitics against a target
  that allows for the routed fall measured on release 1.3 (about 0.15 to
  0.2 ns). The routed leads came out 1.018 to 1.115 ns, 0.22 ns from the
  lower bound and 0.19 ns from the upper one, but the fall itself is an
  observation of two layouts, not a model.
- Setup at the slow corner gave up 19 ps (section 6), the clock network's
  power rose by 2.66 mW and the hold delay cells between registers by
  110, all with the 774 trim buffers of the clock tree step.
- The ``s_axi_aclk`` leaves come 0.357 ns after the mean ``clk`` leaf once
  routed (0.16 ns in release 1.3), because its root chain is sized on
  placement parasitics. The crossings pass at every corner.
- The dummy loads were weighed on release 1.3's placed database with
  placement parasitics and the power tool's default activity, once for
  each case; clock gates were taken to pass the full clock rate.
- The comparison of the placement and global-route estimates with the
  routed arrivals (section 1: error spread, calibrated wire figures) was
  made with short scripts outside the repository, on release_1_3_a's
  final database; only ``make clock-branches`` and ``make hold-classes``
  are part of the project. Their own weaknesses: the branch table counts
  the tree builder's delay buffers and the trim's buffers by name, the
  hold classes follow structural cones without case analysis, and a cell
  whose cone reaches several kinds of endpoint gets a mixed class.
- ``clock_tree_synthesis -balance_levels`` made no change to this tree
  (clock_trial_c) and was not examined further.
- The repeatability was shown again on one machine at one thread count.
