.. Run record: a flow that repeats, and release 1.3

A flow that repeats, and release 1.3
====================================

1 Release check of 1.2: rebuild_1_2
-----------------------------------

Run rebuild_1_2 was a release check of release 1.2 as a receiver makes
it: a clean checkout of 1ca049b (release 1.2's flow with documents on
top) in a new folder, an empty build folder and an empty HOME, and
``make signoff`` at the default 7 threads. It took 2 h 31 min and ended

    SIGNOFF FAIL berneray_mme (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

with ``fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
u_table_port/access_table[0]$_DFFE_PN0P_/Q 304.1 fF (at most 300)``, the
same in ``shift``. The flow's own final report had listed that pin at
0.30 of 0.30 pF. Its build folder is not kept on this machine; the
figures below are those of its reports. The other figures were those of
another layout:

The table compares it with run release_1_2, made from 0811ee2 with the
same stage inputs.

===============================  ====================  =====================
Figure                           release_1_2           rebuild_1_2
===============================  ====================  =====================
Placed setup, ideal clocks       +0.369 ns             +0.018 ns
Setup, slow                      +0.110 ns             +0.159 ns
Hold, slow                       +0.008 ns             +0.051 ns
Register skew of ``clk``         0.425 ns              0.648 ns
Macro clock lead                 0.885 to 1.007 ns     0.815 to 0.917 ns
Hold delay cells                 751, least 4.501 ns   1,116, least 3.652 ns
Cell area                        955,857 um2           962,880 um2
Power                            72.68 mW              71.34 mW
===============================  ====================  =====================

Release 1.2 therefore failed its release check: rebuilt from its own
commit it is not signed off. Release 1.2 stays as it was made, and the
fix is release 1.3.

2 Cause: an order taken from object handles
-------------------------------------------

Two more clean checkouts of 1ca049b, in folders of their own, were built
through ``make place``. Their synthesized netlists were equal but for the
paths in their ``src`` attributes, and their logs and databases were equal
up to the I/O placement (``3_2_place_iop.odb``). The global placement
differed from its first iteration (initial-placement residuals
0.00310306, 0.00283785 and 0.00294510). The build folders of these
checks are not kept on this machine, and the figures of this section and
the last come from their reports. The placer itself repeats on
equal input: on one of those databases ``global_placement
-skip_nesterov_place`` gave equal residuals twice with address-space
randomization and twice without.

What differed was the input that ``flow/placement.tcl`` gave it. The
step took the memories as ``lsort -unique`` of their OpenDB handles, and a
handle's text is the object's address, so the memories, their interface
registers and the port diodes (``antenna_port_N``) were taken in an order
that followed the process's address layout: ``memory_registers.rpt``
listed the memories in a different order in each of the three builds.
Address-space randomization was on (``kernel.randomize_va_space = 2``).
Runs release_1_2_d and release_1_2 had repeated each other exactly
(equal stage databases, compared by ``scripts/compare_builds.py``), from
clones at paths of the same length, but rebuild_1_2, from another path,
took another order.

The flow and the project's own scripts were then read for every order that
rests on handles, addresses or hash order:

- ``flow/placement.tcl``: the memories are taken by name (was by handle).
- ``flow/memory_ports.tcl``: the registers found behind each memory pin
  are returned by name (was ``lsort -unique`` of handles). The registers
  of each memory were already in name order, and the sort by their pins'
  mean x is stable, so ties keep that order.
- ``flow/sdc_view.tcl``: the clock references are written in sorted order
  (was Tcl array order, which is hash order of the names).
- Every other loop in ``flow/`` runs in database order, in the order of
  a timer's report, or over dicts filled in one of those orders; dicts
  keyed by handles there are only looked up or iterated in insertion
  order. The flow's Python (``flow/flow_liberty.py``, the pictures)
  iterates no set. The own checks under ``scripts/`` sort by name or by
  value where they sort at all, and the order of a report line does not
  reach the design.

The thread count is now part of every stage's hash (``FLOW_CORES``), so
that a stage built at another count is built again rather than reused.

3 The last change to a net is judged
------------------------------------

In rebuild_1_2 the routed repair's electrical step judged the pins, and
its setup rounds and antenna rounds then changed cells, diodes and routes
after it; the pin that sign-off found at 304.1 fF was never judged again.
The electrical step also read the timer's report at two digits, so a pin
at 0.304 pF read as 0.30 against 0.30.

After its antenna rounds the routed repair now makes rounds of
judgement on a new extraction (``flow/eco_setup.tcl``,
``eco_last_round``, at most ``ECO_LAST_ROUNDS`` = 3): setup, hold, the
antenna ratios and every pin within ``ECO_ELECTRICAL_MARGIN`` (10%) of its
slew or capacitance limit, read at four digits. A setup or hold miss is
repaired with no leave to break the other, a pin in the margin gets a
stronger driver or a buffer, a gate over the ratio gets a diode, and the
changed cells alone are legalized and their nets routed again. The rounds
end when an extraction finds nothing to change, so the last judgement is
made on the wires as delivered (specification, section 7.5).

The step was tried twice before the release runs. Loaded from
release_1_2's final database, one round found nothing to change (setup
+0.110 ns, hold +0.008 ns, no antenna net, no pin within 10%); with the
margin raised to 20% for the trial it found 39 pins, sized 15 drivers,
put in 10 buffers and legalized the 35 changed cells, and its detailed
route then stopped on DRT-1010 (non-orthogonal wires at the memories'
off-grid pins), because a router started on a database read back from
disk cannot read its own wires to those pins. In the flow the rounds run
in the session of the whole reroute, as the setup and antenna rounds do.
Trial last_rounds_a ran the whole routed repair that way on
release_1_2's filled database (``5_3_fillcell.odb``) at 4 threads, with
the last rounds' margin at 20% for the trial: the setup round read
+0.093 ns and changed nothing, the first antenna round put 11 diodes on
11 nets, and the first last round read setup +0.111 ns and hold
+0.004 ns, found 43 pins within 20%, sized 12 drivers, put in 11 buffers
and changed 34 cells, whose reroute went from 1,350 violations to none in
four passes. The trial was stopped in the second round's extraction.

4 The flow repeats: runs repeat_a and repeat_b
----------------------------------------------

Runs repeat_a and repeat_b built d391919 (the order fixed, the last
judgement added) from two clean checkouts of main in folders of
different path lengths (``/work/r13a`` and
``/work/release-1.3-second-checkout``), each with an empty build folder
and an empty HOME, ``make signoff`` side by side at 7 threads with
``kernel.randomize_va_space = 2``. Each took 2 h 13 min.

``make compare-builds`` found all 107 items equal: the DEF of each of the
26 stage databases with paths taken out, both netlists, the detailed
router's violation counts pass by pass (the first route 20,343, 5,398,
5,064, 262, 23, 6, 1, 1, 0; the routed repair's whole reroute 21,352,
5,439, 5,245, 254, 0, its two antenna rounds 553, 29, 14, 0 and 156, 9,
0, and its first last round 34, 15, 11, 1, 0), the flow's reports and
metrics, the own checks' reports and every sign-off figure. The planted fault (one inverter of
``3_5_place_dp`` moved one site, ``make compare-builds-fault``) failed
the comparison at that stage alone.

The routed repair's last rounds worked as intended: the first read setup
+0.108 ns and hold +0.048 ns on its extraction, found two
sg13g2_nand3_1 outputs at 95% of the slew limit and put a sg13g2_buf_4
at each, and the second found nothing to change. Sign-off then printed

    SIGNOFF FAIL berneray_mme (not signed off): 27 passed; failed: routing, drc, record; not applicable: frozen, rebuilt, levels, faults

in both. Routing failed on 9,452 minimum-area violations on Metal2 to
Metal4 and 15 Metal2 spacing violations, and DRC on 6 M2.b markers,
where the router had reported none: the second round's extraction came
between the last detailed route and the write of the database, and the
extraction drops the router's patches, as it had in run fifth_c. The
routed repair now writes the filled database ahead of each judging
extraction, and the copy written ahead of the round that finds nothing
is the result (25e1bcf). The record failed on power, 68.571 mW against
the recorded 72.676 mW of release_1_2_d, because the layout is a new one.
Every other item passed: setup +0.108 ns and hold +0.055 ns at the slow
corner, hold +0.023 ns at the fast corner, clock pin slew 62.5 ps, no
antenna net, every slew and capacitance pin within its limit.

The own clock report failed on three items (make signoff exits 2 on it):

- register skew of ``clk`` 0.536 ns against 0.40 ns (0.425 ns in
  release_1_2, 0.648 ns in rebuild_1_2);
- the Gram memory's clock lead 0.773 ns against the lower bound of
  0.8 ns (specification, section 7.4); the other five memories lead by
  0.818 to 0.902 ns;
- one clock net across a memory: ``clknet_6_55_0_clk_regs``, which
  drives registers and the leaf buffer ``clkbuf_leaf_120_clk_regs``
  across the Gram memory. The split step of the clock tree moves only
  registers and gates across a memory, not clock buffers.

Scan flush, four-state reset, stall freeze and hold delay cells (1,002
cells, the least at 4.127 ns of setup slack) passed, and so did every
planted fault except the clock report's span fault, which stopped with a
Tcl error (section 6).

5 Release 1.3: runs release_1_3_a and release_1_3_b
---------------------------------------------------

Release 1.3 is 26d0684: 25e1bcf's write ahead of each judging
extraction, with ``runs/signoff.csv`` recorded on repeat_a's build
(``signoff run --record``) and the pending list of section 4. Runs
release_1_3_a and release_1_3_b built it from two clean checkouts of
main in folders of different path lengths (``/work/rel13a`` and
``/work/release-1.3-b-second-checkout``), each with an empty build
folder and an empty HOME, ``make signoff`` side by side at 7 threads with
``kernel.randomize_va_space = 2``, in 2 h 9 min and 2 h 10 min. Both printed

    SIGNOFF PASS berneray_mme: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` then ended with an error in both, because the own clock
report fails on the three items of section 4, listed in signoff/pending,
and because the clock report's span fault stopped with a Tcl error
(section 6). Scan flush, four-state reset, stall freeze, hold delay cells
and the other planted faults passed. ``make compare-builds`` found all 107 items equal (the full
table is runs/compare_release_1_3.txt). Up to the routed repair's last
round the stage databases equal those of repeat_a; the router's pass counts of both detailed routes are equal to
repeat_a's too, and the databases from ``5_4_eco`` on differ from
repeat_a's, because those of the release keep the router's patches.
Every sign-off figure of release_1_3_a equals the one recorded from
repeat_a, so the record item passed.

``signoff run signoff/berneray_mme.toml --release`` in release_1_3_a's
checkout, with its own output folder (15.3 min at 6 jobs), printed

    SIGNOFF PASS berneray_mme: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make -j3 views views-check views-check-fault VIEWS_THREADS=2`` in the
same checkout (run views_release_1_3, 24.5 min, beside the sign-off of
the make signoff run) wrote all 22 views; the LEF, pin order, six
Liberty pair, parasitics and both SDC checks passed, each of the five
planted faults was caught, and the pin file equals
``runs/berneray_mme.pins``.

The worst paths of each mode (release_1_3_a) are listed below.

=======  ======  =====  ==========  ==================================================  ===========================================
Mode     Corner  Check  Slack (ns)  Path                                                What limits it
=======  ======  =====  ==========  ==================================================  ===========================================
func     slow    setup  +0.108      ``u_regfile/transaction_index[3]`` (s_axi_aclk)     the table port's write-mask decode: nets of
                                    to ``u_table_port/kernel_port[0].``                 138 fF on a sg13g2_nor2b_1 and 262 fF (16
                                    ``write_mask[10].value``                            loads) on a sg13g2_buf_1
func     slow    hold   +0.055      ``u_table_port/kernel_port[1].write_data[32]``      the BOC kernel memory's clock lead
                                    to ``u_kernel_boc/u_macro`` ``A_DIN[32]``           (0.843 ns) against its data hold
func     fast    hold   +0.023      ``vec_data[19]`` to                                 the input's hold budget at the port
                                    ``u_vector_input/port_data[19]``
shift    slow    setup  +17.846     ``scan_lockup_4`` to ``u_regfile/table_select[1]``  the 40 ns shift period
shift    fast    hold   +0.023      as in func                                          as in func
=======  ======  =====  ==========  ==================================================  ===========================================

6 Correction
------------

An earlier text of this record and of the README said that every planted
fault passed in runs repeat_a, release_1_3_a and release_1_3_b. That was
wrong. In all three runs the span fault of ``make clock-report-fault``
took the first leaf net of its walk, ``u_engine/delaynet_10_clk``, whose
buffer the clock tree's split step had left without a load. The test
"every load is a register" then held at zero loads, and the script
stopped with

    Error: clock_report_fault.tcl, 180 Empty command name ""

so that ``make own-checks`` failed for this as well as for the clock
report. The logs show it, and the records were written from the summary
lines of the checks that ran. From release 1.4 on, a net with no
register load is no leaf, a fault that cannot be planted fails by name,
and ``make own-checks`` writes the exit of every own check to
``build/own-work/exits.txt`` and prints them.

