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

Dummy loads. The tree builder's 405 dummy loads are left out (section 5,
specification section 7.4).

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
