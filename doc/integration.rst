.. ===========================================================================
.. integration.rst : Berneray-MME hand-off views and integration notes
.. ===========================================================================

============================
Berneray-MME integration
============================

1 Block
=======

``berneray_mme`` is one flat hard macro on IHP SG13G2 with an outline of
1,218.72 x 1,931.58 um, its long side on the west. It routes on Metal1 to
TopMetal1 and leaves TopMetal2 to the die grid. The core clock ``clk`` runs
at 7.30 ns and the AXI4-Lite clock ``s_axi_aclk`` at 14.60 ns from the same
source.

The delivered layout is the table read ECO on release 1.4's final database
(Berneray-MME specification, section 7.8). The ECO places 64
``sg13g2_mux2_1`` hold multiplexers in front of the table read word
registers and a select tree of one ``sg13g2_buf_4`` and eight
``sg13g2_buf_2``, 73 cells in all, and routes the 202 nets that it touches
and the 1,758 clock trunk nets again. No cell of release 1.4 is removed,
resized or moved, and the ports, pins, pin order, outline, cell placement
and clock tree cells are release 1.4's (frozen check of run eco_signoff_b).
The ECO mends a table read that the core had acknowledged just before a
core reset, which release 1.4 answered OKAY with data 0. The run
``test=table_resets`` passes 342 of 342 trials on the patched RTL (run
eco_bench_a), and it passes on the synthesized and final netlists in the
gate simulation of run eco_signoff_b.

The sign-off command passes on the delivered layout, the layout of commit
189c118 (run eco_signoff_b: SIGNOFF PASS), and every own check passes on
it (run eco_own_b). ``make signoff`` at commit 7cc6056 on the same builds
repeated both and exited 0 (run eco_make_signoff_a). These runs used a rebuild of release 1.4 in the
working checkout (run rebuild_1_4_c), and no clean checkout has built the
ECO. The register skew of ``clk`` in the clock report of run eco_own_b is 0.392 ns
against the specification's 0.40 ns (release 1.4: 0.406 ns). The known
limitations are listed in section 12.

Every figure names the run that gave it. Runs eco_signoff_b, eco_own_b,
views_table_read_eco and eco_crossing_a were made on the delivered layout
with the ECO's own sign-off configuration, ``make eco-own-checks``, ``make
-j3 views views-check views-check-fault`` and ``make crossing-margins``.
Release 1.4 (41c9ccc) is the ECO's start. Runs signoff_seventh,
views_seventh, views_pessimistic and views_sdc were made on the database of
releases 1.0 and 1.1, which was not signed off (180 antenna nets), and run
views_pairs on the trial floorplan_pairs with placement parasitics. Their
figures are kept where they are named and were not measured again.

``make views`` writes the hand-off views of the delivered layout to
``build/views``, and ``make views-check`` checks them (section 11).
``VIEWS_ODB`` and ``VIEWS_GDS`` in the frozen design's results folder make
the views of release 1.4 instead. The views are listed below.

==========================================  ===================================================
File                                        Content
==========================================  ===================================================
``berneray_mme.gds``                        Layout with filler cells, top cell ``berneray_mme``
``berneray_mme.v``                          Netlist for timing, without filler cells
``berneray_mme_physical.v``                 Netlist for LVS, every cell with its supply pins
``berneray_mme.lef``                        Abstract with pins, obstructions, supply pins and
                                            antenna areas
``berneray_mme.pins``                       Pin order with side, layer and centre of every pin
``berneray_mme_typ.spef``                   Parasitics of the typical corner, as extracted
``berneray_mme_slow.spef``                  Parasitics of the slow corner (section 10.3)
``berneray_mme_fast.spef``                  Parasitics of the fast corner (section 10.3)
``berneray_mme_func.sdc``                   Constraints of the functional mode, as signed off
``berneray_mme_shift.sdc``                  Constraints of the scan shift mode, as signed off
``berneray_mme_MODE_CORNER_late.lib``       Timing model for late analysis (setup), for each
                                            mode (``func``, ``shift``) and corner (``slow``
                                            1.08 V 125 C, ``typ`` 1.20 V 25 C, ``fast``
                                            1.32 V -40 C)
``berneray_mme_MODE_CORNER_early.lib``      Timing model for early analysis (hold), for the
                                            same modes and corners
==========================================  ===================================================

Tie cells and antenna diodes stay in both netlists, because the parasitics
name their pins. Only cells without a signal pin leave the timing netlist,
which in this database are the filler cells. The netlists
and the parasitics carry the flattened hierarchy in their names, so a name
such as ``u_engine/u_window/...`` is one instance name with slashes in it.

2 Pins
======

Every signal pin is a 0.30 x 1.00 um rectangle that touches the outline. The
west edge carries the tracking block's interface in its order from the north
end, and the south edge carries AXI4-Lite, the clocks, the resets and the
scan ports. The pin groups are listed below, with positions from the pin
order of run views_table_read_eco. They are the positions of run
signoff_second, which runs signoff_third, views_fifth and views_seventh
repeat exactly, and the ECO changes no pin (frozen check of run
eco_signoff_b).

.. list-table::
   :header-rows: 1
   :widths: 40 8 9 24 11

   * - Pins, in order
     - Edge
     - Layer
     - Centres (um)
     - Pitch (um)
   * - ``vec_data[0]`` to ``vec_data[63]``
     - West
     - Metal3
     - y 1,901.76 to 1,537.62
     - 5.46, 5.88
   * - ``vec_channel``, ``vec_word``, ``vec_exponent``, ``vec_valid``,
       ``vec_ready``
     - West
     - Metal3
     - y 1,531.74 to 1,439.34
     - 5.46, 5.88
   * - ``res_data[0]`` to ``res_data[79]``, ``res_valid``, ``res_ready``
     - West
     - Metal3
     - y 1,433.88 to 966.00
     - 5.46, 5.88
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - South
     - Metal2
     - x 39.84 to 203.04
     - 9.60
   * - ``rst_n``, ``clk``, ``s_axi_aclk``, ``s_axi_aresetn``
     - South
     - Metal2
     - x 384.00 to 444.48
     - 20.16
   * - AXI4-Lite, ``s_axi_awaddr[0]`` to ``s_axi_rready``
     - South
     - Metal2
     - x 474.24 to 978.24
     - 4.80

Every bus runs from bit 0. The west pitch follows the 0.42 um Metal3 grid,
so it alternates between 5.46 and 5.88 um. The pin order file gives the
exact centre of each pin, so that the tracking block can place its own pins
opposite them and join each pair by one straight Metal3 route. The north and
east edges have no pins.

3 Clocks
========

``clk`` and ``s_axi_aclk`` must come from one source, with ``s_axi_aclk``
divided by two outside the block and its rising edges on every second rising
edge of ``clk``. The block times the crossings between the two as
synchronous paths, with no synchronizer (Berneray-MME specification, section
5.1). The top level must therefore deliver both clocks with their rising
edges aligned at the block's pins, because any skew between the two pins
counts fully against those paths. The least slack of the functional
register paths between the two clocks sets the skew that they tolerate,
on top of the constraints' uncertainty. The table below gives it at each
corner (run eco_crossing_a, ``make crossing-margins`` on the delivered
layout and the extraction of the ECO's layout step).

======  =====================  =====================  =====================  =====================
Corner  ``clk`` to AXI setup   ``clk`` to AXI hold    AXI to ``clk`` setup   AXI to ``clk`` hold
======  =====================  =====================  =====================  =====================
slow    +2.036 ns              +0.422 ns              +0.236 ns              +0.586 ns
typ     +4.045 ns              +0.240 ns              +2.945 ns              +0.325 ns
fast    +5.189 ns              +0.118 ns              +4.409 ns              +0.179 ns
======  =====================  =====================  =====================  =====================

A late ``s_axi_aclk`` pin takes from the hold slack of the paths into the
AXI domain and from the setup slack of the paths out of it, so it may lag
``clk`` by at most 0.118 ns (fast corner). An early one takes from the
other two, so it may lead by at most 0.179 ns (fast corner). In shift mode
the tester drives both pins at 40 ns in phase.

Inside the block the ``s_axi_aclk`` tree is brought to the mean latency of
the ``clk`` tree, so both clocks reach their registers at about the same time
after their pins. The insertion delays at the slow corner are listed below,
from the clock report of run eco_own_b on extracted parasitics (with the
slow corner's capacitance), with the constraints' ``sg13g2_buf_8`` driving
each clock pin.

==============  ===============  ========  =========  ========
Clock           Register leaves  Min (ns)  Mean (ns)  Max (ns)
==============  ===============  ========  =========  ========
``clk``         5,741            2.267     2.407      2.659
``s_axi_aclk``  207              2.615     2.759      2.796
==============  ===============  ========  =========  ========

The six memory clock pins of ``clk`` lie at 1.287 to 1.382 ns in the same
report, 1.025 to 1.120 ns ahead of the mean register leaf. Each timing
model gives the least early and the greatest late insertion delay of each
clock from its pin at its own corner, derated as in section 10.1
(``min_clock_tree_path`` and ``max_clock_tree_path``). The top level should
balance the registers that exchange data with the block against the mean
register latency, because every port budget of section 4 counts from it.

4 Port budgets
==============

Each port delay counts from the mean arrival of its clock at the block's
registers, not from the clock pin. An input budget of 2.9 ns therefore means
that the neighbour's launch, its wire and the block's pin together take at
most 2.9 ns after the clock edge reaches the block's registers, and a minimum
of 0.0 ns means that the input must not change before that edge. The budgets
of the functional mode are listed below, from the sign-off limits and the
functional constraints.

==================================================  ============  ========  ========  =============  ======
Ports                                               Clock         Max (ns)  Min (ns)  Driver         Load
==================================================  ============  ========  ========  =============  ======
``vec_*`` inputs and ``res_ready``                  ``clk``       2.9       0.0       sg13g2_buf_4   ..
``vec_ready``, ``res_data``, ``res_valid``          ``clk``       2.9       0.0       ..             10 fF
``s_axi_*`` inputs                                  s_axi_aclk    8.0       0.0       sg13g2_buf_4   ..
``s_axi_*`` outputs                                 s_axi_aclk    8.0       0.0       ..             20 fF
``scan_in``                                         ``clk``       2.9       0.0       sg13g2_buf_4   ..
``scan_out``                                        ``clk``       2.9       0.0       ..             10 fF
``rst_n``                                           ``clk``       2.9       ..        sg13g2_buf_4   ..
``s_axi_aresetn``                                   s_axi_aclk    8.0       ..        sg13g2_buf_4   ..
``clk``, ``s_axi_aclk``                             ..            ..        ..        sg13g2_buf_8   ..
==================================================  ============  ========  ========  =============  ======

The 2.9 ns budgets assume that the tracking block abuts the west edge, and
the 8.0 ns budgets that the AXI4-Lite fabric is far. In the functional mode
``scan_en`` and ``test_mode`` must be held low. In the shift mode every input
has 10.0 ns and every output 10.0 ns outside the block at 40 ns, with
``scan_en``, ``test_mode`` and both resets held high.

5 Resets
========

Each clock domain has its own active-low reset, ``rst_n`` for ``clk`` and
``s_axi_aresetn`` for ``s_axi_aclk``. Each is asserted asynchronously and
released through a two-stage synchronizer in its own domain, so the top
level need not align either release to a clock edge. Either reset may be
asserted alone, and the release order of the two is free. What each reset
alone does is specified in the Berneray-MME specification, section 5.2.

A reset must last at least 8 ``clk`` cycles (58.4 ns), which is four
``s_axi_aclk`` cycles. ``vec_ready`` stays low over at least the first four
rising edges of ``clk`` after ``rst_n`` rises and is high by the sixth unless
the input buffer is full. The AXI4-Lite readies and valids behave in the same
way after ``s_axi_aresetn`` (Berneray-MME interface, sections 2 and 4.1).

The block bounds the path from each reset pin to its synchronizer to one
period of its clock, with the input delay of section 4 included. In test mode
the synchronizers are bypassed, so both resets act straight from their pins,
and the tester holds both high while it shifts.

6 Result handshake and stall
============================

A result is transferred at a rising edge of ``clk`` at which ``res_valid``
and ``res_ready`` are both high, and ``res_data`` holds while ``res_valid``
is high and ``res_ready`` low. Results leave in the order in which their
channels started (Berneray-MME interface, section 3).

``res_ready`` is registered at the west edge and is also the run enable of
the whole pipeline. In the cycle after the registered ready falls, every
pipeline register holds its value, and a two-entry result buffer keeps the
result that was in flight, so no result is lost or sent twice (Berneray-MME
specification, section 4). The receiver must drive ``res_ready`` without
waiting for ``res_valid``. The registered ready is low after reset, so a
receiver that waits for ``res_valid`` stops the block for good.

7 Scan and memory test
======================

Every register is a scan flop on one of eight chains from ``scan_in[i]`` to
``scan_out[i]``. The chains hold 743 flops each, with lockup latches where
a chain passes from ``clk`` to ``s_axi_aclk`` (run eco_own_b, scan flush
on the final netlist, 5,944 scan flops). ``scan_en`` shifts the chains and
also drives the test enable of every clock gate, and
``test_mode`` bypasses the reset synchronizers. The chains shift at 25 MHz
with both clocks in phase.

The memories are not on the chains and have no test access at the block's
pins. Each memory wrapper ties the macro's BIST port inactive, as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 60 8 32

   * - Macro pins
     - Tie
     - Reason
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``,
       ``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - 0
     - BIST port unused
   * - ``A_DLY``
     - 1
     - As the macro's datasheet asks

The six macros are ``u_tap_bank_0`` to ``u_tap_bank_2``, ``u_kernel_bpsk``,
``u_kernel_boc`` and ``gram_lane[0].u_gram``, each with its macro at
``u_macro``. The kernel and inverse Gram tables can be written and read back
over AXI4-Lite while the engine is idle. The tap banks are written by the
vector input only and cannot be read back (Berneray-MME interface, section
4.3).

8 Power
=======

The grid runs from Metal1 rails through Metal5 straps over the memories to
TopMetal1 straps, which are the block's only supply pins (Berneray-MME
specification, section 7.3). The die grid must cross them with its TopMetal2
straps and join them with TopVia2 at the crossings. The straps are listed
below, from the abstract of run views_table_read_eco.

=====  =========  ==========  ==========================  ==========  =====  ======================
Net    Layer      Width (um)  First centre x (um)         Pitch (um)  Count  y (um)
=====  =========  ==========  ==========================  ==========  =====  ======================
VSS    TopMetal1  3.00        33.16                       75.24       16     22.05 to 1,909.12
VDD    TopMetal1  3.00        70.78                       75.24       15     22.46 to 1,909.53
=====  =========  ==========  ==========================  ==========  =====  ======================

The five western VDD straps reach y = 1,909.53 um, and the other ten end at
1,909.12 um.

Static IR drop adds across the levels, so the block and the die grid share
the limit of 3% on each rail. The block's own drop at 71.3 mW on the workload
was 0.14% (1.66 mV) on the worse rail (run eco_signoff_b, typical corner), with
each strap fed along its whole length. That leaves the die grid 2.86% of the
supply down to the TopMetal1 straps. With feed points only at the TopMetal2
crossings the block's own share grows with the distance between them, which
has not been measured.

9 Outline, obstructions and keep-outs
=====================================

The abstract obstructs Metal1 to TopMetal1 over the whole core and up to the
west and south edges, so no top-level route may cross the block below
TopMetal2. TopMetal2 is free over the whole block for the die grid. The
block's cells, macros and straps lie inside its core, 20.16 um inside the
outline on the west and east and 22.68 um on the south and north. The block
needs no halo of its own, but the strips along the west and south edges must
leave room for the routes to its pins (163 on the west, 128 on the south).

The GDS holds filler cells and no density fill. The die's fill covers the
block's area.

10 Timing models, parasitics and constraints
============================================

10.1 Timing models
------------------

Each mode and corner has two timing models of the cell ``berneray_mme``.
The late model is read for late analysis (setup checks and the late
clock-to-output delays) and the early model for early analysis (hold checks
and the early delays), for example with ``read_liberty -max`` and
``read_liberty -min`` in OpenSTA. The two models hold the same setup and
hold arcs, insertion delays, pin capacitances and pin limits, and differ
only in their clock-to-output tables. A single table cannot be both, since
an output's early delay at the slow corner lies about 0.36 ns below its
late one (``res_valid``, run views_pessimistic).

Both models are written in one OpenROAD session for each mode and corner,
from the final database, that corner's parasitics, one mode's constraints
and the libraries that sign-off times with. The clocks are propagated from
the pins with no source latency, and the analysis is set up as in sign-off:
on-chip variation with the constraints' 5% derates on cells and nets, early
and late, and recovery, removal and clock gating checks. OpenSTA's
``write_timing_model`` gives the pins, the arcs and the shape of each
output table, but it clears the derates. Every value is therefore taken
again from the derated block in the same session, as follows.

* A setup or hold arc is the block's worst requirement at that port and
  edge over four cases: data and clock pins each at no transition or at
  their limit of section 10.2.
* A clock-to-output table is moved by a correction that is linear in the
  load, so that it meets the block's late (or early) derated delay with no
  load outside the pin and with the signed-off load, the clock pins at no
  transition and at their limit. The correction is then raised (early,
  lowered) by the shortfall at half the load, which was below 0.2 ps in
  run views_pessimistic.
* The least insertion delay is the least early latency and the greatest
  the greatest late latency over the same cases.
* Requirements and late delays are rounded up to the table's fifth
  decimal, early delays down.

The clock uncertainty is left out, because the top level applies its own
clocks' uncertainty to every check of the model (the block was signed off
with 0.22 ns for setup and 0.05 ns for hold). The derates are in the
models, so a top level that derates the block's instance again only adds
pessimism and may set the instance's derates to 1.0.

The reset inputs are bounded by ``set_max_delay -ignore_clock_latency``
(section 5). Their setup arc counts that bound from the pin to the next
edge of the clock, without the capture latency, and at the slow corner it
is about 2 ns larger than an arc against the synchronizer's clock pin
would be (run views_pessimistic). The block's own requirement is kept as signed off.

The models list the supplies as ``pg_pin`` groups at the corner's voltage,
and the cell area is the outline's. An output table runs over the whole
load at its driver, and the model gives the block's own wire on that port
as the pin's capacitance, which the top level's timer adds to its own load.
The output transition tables are those of the model writer, because
sign-off does not derate transitions either.

A few ports have no timed path and so no arcs. They are the unread address
bits ``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]``, the constant response
bits ``s_axi_bresp[0]`` and ``s_axi_rresp[0]``, and ``scan_en`` and
``test_mode``, which both modes hold by case analysis. In the shift models
the two resets, which the tester holds high, have none either.

10.2 Pin limits
---------------

The arcs hold within the conditions with which the block was closed, and
the models give these as limits. Every input carries a ``max_transition``,
the transition that the constraints' driving cell (``sg13g2_buf_4``, on
the clocks ``sg13g2_buf_8``) gives at that pin, rounded down to 0.1 ps.
Every output carries a ``max_capacitance`` of its own wire and the
signed-off load (10 fF, 20 fF on the AXI4-Lite outputs). The transition
limits of the functional models are listed below by corner (run
views_table_read_eco).

===============================  =================  =================  =================
Inputs                           Slow (ns)          Typical (ns)       Fast (ns)
===============================  =================  =================  =================
``clk``                          0.0356             0.0226             0.0154
``s_axi_aclk``                   0.0304             0.0191             0.0125
``vec_*`` and ``res_ready``      0.0331 to 0.0658   0.0203 to 0.0396   0.0137 to 0.0246
``s_axi_*``                      0.0284 to 0.1587   0.0173 to 0.0938   0.0118 to 0.0558
Scan, test and reset inputs      0.0337 to 0.1038   0.0206 to 0.0616   0.0139 to 0.0374
===============================  =================  =================  =================

A top level that drives a pin harder than this is within the models. A
slower transition, or a larger load, is outside what was signed off, and
the top level's timer reports it against these limits.

10.3 Parasitics
---------------

The kit ships one set of extraction rules, the typical one, and all three
SPEF files come from that one extraction of the final database. The slow
and fast corners are timed in sign-off on the same extraction with every
capacitance scaled and the resistance as extracted, and the delivered slow
and fast files are made in exactly that way. Each is the typical file with
its unit line changed, as listed below.

==============================  ================  ===============  ===========
File                            Capacitance unit  Resistance unit  Rule set
==============================  ================  ===============  ===========
``berneray_mme_typ.spef``       1 pF              1 ohm            typical
``berneray_mme_slow.spef``      1.12 pF           1 ohm            typical
``berneray_mme_fast.spef``      0.88 pF           1 ohm            typical
==============================  ================  ===============  ===========

The factors 1.12 and 0.88 are the spread of the kit's other rule sets,
which are written for Magic and are not used for extraction. The via
resistances are the technology LEF's, as in sign-off. The timing netlist
contains every instance that the parasitics name, so a top level that
times the block flat reads ``berneray_mme.v`` with the SPEF of its corner.

10.4 Constraints
----------------

Each mode has one SDC view, ``berneray_mme_func.sdc`` and
``berneray_mme_shift.sdc``, with the constraints with which sign-off timed
that mode. It reads in a plain OpenSTA session with nothing but the timing
netlist, a SPEF and the kit's Liberty. The reader propagates the clocks and
reads the SPEF again after the SDC, because the timer keeps the reduced
model of each net from before the SDC's ``set_load``.

The block's own constraint files refer their port delays to
``at_mean_arrival`` of the sign-off command's SDC helper, which is not
delivered. On a built tree the helper returns ``-clock CLOCK
-reference_pin PIN`` for the register clock pin whose arrival lies nearest
the mean of the clock's registers (memories left out) at every corner of
the session. The views flow (``flow/sdc_view.tcl``) reads each signed-off
file with the helper on the final database with the slow, typical and fast
corners loaded together, and writes the view without the helper's
``source`` line and with that pin named, so one view serves every corner.
A pin is kept rather than a latency figure, because its arrival follows
the corner and the early or late analysis. The pins are listed below with
their distance from the mean (run views_table_read_eco).

==============  ======================================================================  ======================
Clock           Reference pin                                                           Slow, typ, fast (ps)
==============  ======================================================================  ======================
``clk``         ``u_engine/pair[0].u_pair_evaluator/product_reflected[9]$_DFF_P_/CLK``  +2.4, -1.9, -3.0
``s_axi_aclk``  ``u_regfile/transaction_data[28]$_DFFE_PP_/CLK``                        +4.6, +4.0, +4.3
==============  ======================================================================  ======================

Sign-off picks the register at each corner alone, so the view's port
slacks can differ from sign-off's by a few picoseconds: up to 3.95 ps at
the slow corner and 4.34 ps at the typical one on the database of run
signoff_seventh (run views_sdc). This difference was not measured again
on the delivered layout. With the slow, typical and fast corners loaded in
plain OpenSTA, the views give the worst slacks below, the same to 0.001 ps as
the signed-off constraints with the helper in that session (run
views_table_read_eco) and equal to the worst slacks of run eco_signoff_b.

=========  ======  ================  ===============
Mode       Corner  Worst setup (ns)  Worst hold (ns)
=========  ======  ================  ===============
``func``   slow    +0.096192         +0.121761
``func``   typ     +2.526882         +0.109463
``func``   fast    +2.857278         +0.045857
``shift``  slow    +18.372225        +0.121738
``shift``  typ     +18.876884        +0.109421
``shift``  fast    +19.207281        +0.045854
=========  ======  ================  ===============

11 Checks of the views
======================

Five checks of the project's own cover the views, and each is shown to fail
on a copy of its view with planted faults (``make views-check-fault``). They
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Check
     - What it compares
     - Planted faults, each reported
   * - ``views-check-lef``
     - Outline, and every pin's direction, layer and rectangle against the
       database. Supply pins on TopMetal1 alone, obstructions on Metal1 to
       TopMetal1 over the core and none on TopMetal2, antenna areas on every
       pin that reaches a gate or has a driver.
     - An input without antenna areas, an obstruction on TopMetal2, no VDD
       pin, an output 2 um from its placed pin
   * - ``views-check-pins``
     - Pin order file against the abstract and the placed pins (side,
       layer, centre), the west order from the north end, and every other
       pin on the south edge.
     - ``vec_data[5]`` and ``vec_data[6]`` swapped
   * - ``views-check-liberty``
     - Every setup and hold arc and insertion delay of both models against
       the derated block without clock uncertainty, in a session with the
       same database, parasitics and corner, in the four transition cases of
       section 10.1. Every clock-to-output table at no load, half and all
       of the signed-off load, late against the late delay and early
       against the early one. An arc fails when it is optimistic by more
       than 0.01 ps. Every transition and load limit against the block
       under the signed-off constraints, every pin capacitance within
       0.1 fF, and every port with a timed path has arcs, and no other.
     - In the slow functional models: a setup arc of ``vec_data[0]`` 50 ps
       short (late), the delay to ``res_valid`` 50 ps long (early), the
       transition limit of ``vec_valid`` 50 ps high
   * - ``views-check-parasitics``
     - Each corner's SPEF against the typical one line for line, with only
       its capacitance unit changed by sign-off's factor. The timing netlist
       and the typical SPEF read in a plain OpenSTA session: every instance
       that the SPEF names is in the netlist, the reader gives no warning,
       and every unannotated driver has no load.
     - A netlist without one instance that the SPEF names (an antenna diode
       where the netlist has one, else a tie cell), slow parasitics with the
       resistance scaled as well
   * - ``views-check-sdc``
     - Each SDC view read in plain OpenSTA with the timing netlist, the three
       SPEF files and the kit's Liberty, every ``source`` refused, against the
       signed-off constraints with the helper on the database at the same
       three corners. The view reads with no warning, and the worst setup
       and hold slack of the mode and of every port agree within 1 ps.
     - In the functional view: the helper's ``source`` line restored, the
       ``clk`` reference pin left out

The least margins of the models against the derated block are listed below
for each mode and corner, from run views_table_read_eco (``make -j3 views
views-check views-check-fault`` on the delivered layout). A margin is the
model's figure less the block's for a late figure and the reverse for an
early one. The least margin over every arc, case and load is given first,
and then the greatest margin of the setup arcs, hold arcs, late delays and
early delays, which shows how far the scalar arcs exceed the block in the
most favourable case.

==========  ======  ============  ============  ============  ============  ============
Mode        Corner  Least (ns)    Setup (ns)    Hold (ns)     Late (ns)     Early (ns)
==========  ======  ============  ============  ============  ============  ============
``func``    slow    0.000         0.094         0.088         0.022         0.020
``func``    typ     0.000         0.050         0.047         0.012         0.011
``func``    fast    0.000         0.024         0.023         0.007         0.006
``shift``   slow    0.000         0.094         0.088         0.022         0.020
``shift``   typ     0.000         0.050         0.047         0.012         0.011
``shift``   fast    0.000         0.024         0.023         0.007         0.006
==========  ======  ============  ============  ============  ============  ============

The least margins print as -0.00000 ns, under 0.005 ps. Every transition
limit lay within 0.1 ps below the signed-off transition on 160 inputs,
every load limit equalled the pin's own wire and the signed-off load on
131 outputs, and every pin capacitance was within 0.1 fF of the block on
291 ports. The parasitics check read 2,426,535 lines in each SPEF with
only the capacitance unit changed, and all 64,473 instances that the
typical SPEF names were found in the timing netlist, 1,682 antenna diodes
among them. The 4 unannotated drivers have no load. The LEF check
passed (291 signal pins, 156 with gate area, 181 with diffusion area, 15
VDD and 16 VSS straps on TopMetal1), the pin order check passed (163 west
pins in the tracking block's order), and each check failed on its planted
faults. Both SDC views read alone in plain OpenSTA and agreed with the
signed-off constraints to 0.001 ps at every corner, on 281 ports in the
functional mode and 279 in shift. Run views_release_1_4 had passed the
same checks on release 1.4's final database. Runs views_sdc,
views_pessimistic, views_seventh and views_fifth had passed these checks,
or the earlier ones, on the databases of runs signoff_seventh and
signoff_fifth, and run views_pairs ran them on the trial floorplan_pairs
with placement parasitics.

12 Known limitations
====================

The known limitations of the views and of the block are listed below with
their figures and the run that gave each.

.. list-table::
   :header-rows: 1
   :widths: 50 34 16

   * - Limitation
     - Figure
     - Run
   * - There is no slow or fast extraction. The slow and fast parasitics
       are the typical extraction with scaled capacitance, as in sign-off.
     - Capacitance x 1.12 and x 0.88, resistance unscaled
     - views_table_read_eco
   * - The arcs are scalars at the worst transition case, so they are
       pessimistic at any other transition. The clock pin's transition range
       was the largest part of this until release 1.3. Since release 1.4
       the ``clk`` pin drives two buffers beside it.
     - Up to 0.094 ns at the slow corner (section 11)
     - views_table_read_eco
   * - The clock-to-output tables are measured at three loads within the
       load limit. Between the table's points and beyond the limit they
       follow the model writer's shape.
     - ..
     - ..
   * - ``scan_en`` and ``test_mode`` have no arcs in either mode, so the
       top level times the change of ``scan_en`` between shift and capture
       on its own.
     - ..
     - ..
   * - The models hold no power.
     - ..
     - ..
   * - The obstructions cover whole layers. The wire areas of the pins
       leave out the router's patches and the cuts.
     - ..
     - ..
   * - The SDC views name one reference register for all corners, where
       sign-off picks one at each corner, so their port slacks differ from
       sign-off's (section 10.4).
     - Up to 4.34 ps; the worst slack of each mode is the same
     - views_sdc
   * - The ``s_axi_aclk`` leaves come after the mean ``clk`` leaf inside
       the block, because its root chain is sized on placement
       parasitics. The crossings are timed paths and pass at every corner.
     - 0.352 ns between the two means
     - eco_own_b

Setup and hold are met at every corner in both modes (setup +0.096 ns at
the slow corner, hold +0.046 ns at the fast corner at worst, run
eco_signoff_b), every pin is within its slew and capacitance limits and
within the data transition limit of 1.00 ns, no net breaks the kit's
antenna ratios, and routing, DRC and LVS are clean.

The models describe the block at its ports. Its internal paths were
signed off with the clock uncertainty of the sign-off limits (50 ps for
hold). The least hold slack is +0.046 ns at the fast corner, on a scan
path from ``u_engine/correlator[0].u_correlator/sum_i[16]`` into
``u_engine/select_entries[13]``, and +0.122 ns at the slow corner, at the
data pin ``A_DIN[32]`` of ``u_tap_bank_1`` (run eco_signoff_b). A top level
that adds clock variation at the block's clock pins beyond that
uncertainty should time the block flat with the netlist and the SPEF.
