.. Run record: antenna diodes ahead of routing

Antenna diodes ahead of routing
===============================

1 Diagnosis
-----------

Run signoff_seventh (the default flow of d36a3a4) left 180 nets and 219
gate pins over the kit's cumulative antenna ratio of 200. Its sign-off
antenna report was read against the final database by
``scripts/antenna_diagnose.py``, which lists each violating pin with its
net's driver and sink units, the sink cell and gate area, the worst ratio
and layer, the routed length on each layer and where the sink stands. The
pins fall into the classes below (routed length of the whole net).

=============== ================= ==== ============== ============ ===============================
Sink stands     Sink              Pins Length, median Ratio, worst Units
=============== ================= ==== ============== ============ ===============================
memory channel  register D        67   1,600 um       700          table port 39, vector input 28
memory channel  logic gate        61   816 um         653          engine 24, table port 19
open rows       logic gate        52   656 um         683          register file 16, engine 10
open rows       register D        29   1,486 um       487          table port 19, pair evaluator 5
open rows       register SCD      6    367 um         300          engine, pair evaluator
memory channel  register SCD      3    644 um         279          engine, table port
over a macro    memory clock pin  1    292 um         245          Gram memory
=============== ================= ==== ============== ============ ===============================

Every violating net is at least 237 um long (median 1,020 um, longest
3,090 um), and 84 of them use TopMetal1. The gate areas are 0.18 to
0.48 um2, so 36 to 96 um2 of metal, 180 to 480 um of a minimum-width
wire on Metal2 to Metal5, may reach a gate before the driver does. Of the
Metal2 to Metal5 metal on the final routes, 6,870 gates on 2,106 nets
could break the rule on some route and 219 did. Two remedies that make
every route safe were counted on those routes and not taken: repeaters
every 180 um would be 5,136 buffers on 2,465 nets, and one diode at every
gate that could break the rule would be 6,870 diodes.

The global route of the same run predicts the violators. A check on its
guides gave 166 nets, and the pins it put over a fraction of the limit
were:

======== ========== ===================================
Fraction Pins       Of the 219 over the limit when routed
======== ========== ===================================
1.0      211        182
0.5      481        193
0.3      899        200
0.2      1,633      200
======== ========== ===================================

The 19 pins that no fraction catches read 0.007 to 0.05 of the limit on
the guides, mostly scan inputs and short logic nets of the engine and the
register file in open rows.

2 Fix
-----

- Port diodes. Placement puts one ``sg13g2_antennanp`` beside each
  register ahead of a memory's pins (654 of the 1,110 interface
  registers), on the register's D net, and fixes both through global
  placement, so the site is kept. Repair after placement buffered some
  of these nets and moved some registers, so before global routing each
  diode goes back on its register's D net and beside it (73 and 278 in
  run antenna_ports_e).
- Diodes on the guides. After the global route's repair and second route,
  every gate over 0.3 of the limit on the guides gets a diode, the diodes
  are legalized and the block is routed again as a whole, for at most
  three rounds. A last round takes the gates that are still over the
  limit with every other cell locked and an incremental route.
- TopMetal1 over the memories (run antenna_ports_f only, 1b97fc4). The
  global router may fill 70% of TopMetal1 over the memories rather than
  95%.
- Rounds after the routed repair's reroute. Each gate still over the limit
  gets a diode and only those nets are routed again, for at most two
  rounds of at most 40 nets (``ECO_ANTENNA_ROUNDS = 2``).

3 Runs
------

Each run below started from the stages of run signoff_seventh that its
inputs left unchanged. All were judged at global route before the
detailed route was let go on.

================ ========================== =====================================================
Run              Flow                       Outcome
================ ========================== =====================================================
antenna_ports_a  7932e77, 6 threads         654 port diodes (not put back), 736 diodes on the
                                            guides and a whole route: 28 nets over the limit on
                                            the guides; setup -0.10 ns, hold -0.06 ns (global
                                            route view). Detailed route 0 violations after 35
                                            passes (19,275, 5,341, 4,728, 279, 95, then one to
                                            five markers from pass 9 to 34); 31 nets and 32 pins
                                            over the limit on it. The routed repair's reroute
                                            went 21,423, 5,777, 4,872, 371, 290, 253, 249, 244,
                                            244, 234 and 215, Metal4, Metal5 and TopMetal1
                                            shorts over the kernel memories (x 800 to 850 um,
                                            y 1,080 to 1,200 um), where the first route's last
                                            markers also stood. Stopped
antenna_ports_b  7932e77 with               2,035 diodes at gates whose net's metal on the guides
                 GRT_DIODE_NET_RATIO=600,   exceeds 600 times the gate area, then 416 at 0.3 and
                 5 threads                  a whole route: 24 nets over the limit on the guides,
                                            setup -0.79 ns. Stopped at global route
antenna_ports_c  c9bbbda, 5 threads         Diodes in incremental rounds, every other cell
                                            locked: 736, 65, 23, 16, 12 and 12 diodes, 2 nets
                                            left, but setup -2.04 ns (TNS -119.5 ns): the
                                            rerouted long nets detoured, with 0.13 to 0.20 pF
                                            on single-drive gates between the sequencer and the
                                            kernel address registers. Stopped at global route
antenna_ports_d  2d9ea4b, 5 threads         At 5 threads placement and the clock tree differ
                                            from the 6-thread runs: setup -1.28 ns and 895 hold
                                            endpoints at the first global route, against
                                            -0.68 ns and 400. Stopped, and run again at 6
                                            threads as antenna_ports_e
antenna_ports_e  2d9ea4b, 6 threads         73 port diodes put back on their register's net and
                                            278 beside it; 720, 175 and 101 diodes in whole
                                            routes, then 9 in the incremental round: 1 net over
                                            the limit on the guides, setup -0.36 ns (TNS
                                            -2.0 ns), hold -0.02 ns. Detailed route 20,410,
                                            5,453, 4,659, 238, 53, 26, 13, 13, 3, 2, then one
                                            marker from pass 11 to pass 35, over the kernel
                                            memories. Stopped for antenna_ports_f
antenna_ports_f  1b97fc4, 6 threads, on     802, 211 and 128 diodes in whole routes and 17 in
                 antenna_ports_e's clock    the incremental round, 1,812 with the port diodes:
                 tree                       no net over the limit on the guides, setup -0.01 ns,
                                            hold -0.18 ns. Detailed route 0 violations after 6
                                            passes (21,834, 6,113, 5,010, 137, 3, 0). 8 nets
                                            over the limit on it. Routed repair: 117 buffers
                                            from repair_design, 13 drivers sized and 16
                                            buffers by the electrical step, 16 hold buffers;
                                            reroute 0 violations after 8 passes; 9 nets over
                                            the limit, 9 diodes in one round, 0 violations
                                            after 4 passes, no net over the limit. The repair's
                                            view: setup -0.99 ns before it and -0.59 ns after
================ ========================== =====================================================

The incremental rounds of antenna_ports_c legalized their diodes a median
2.9 um from the gate (90% within 11.3 um); the port diodes of
antenna_ports_a, not put back, stood a median 16.8 um from their
registers after placement repair.

4 Sign-off of antenna_ports_f
-----------------------------

``signoff run signoff/berneray_mme.toml --record`` on the final database
of antenna_ports_f (its own output folder) ended::

    SIGNOFF FAIL berneray_mme (not signed off): 26 passed; failed: antenna, slack, clocks; not applicable: frozen, rebuilt, levels, faults, record

- Antenna: no violating net. The item failed only because its pending row
  had nothing left to cover.
- Slack: setup -0.592 ns at the slow corner, 103 of 12,483 endpoints, TNS
  -15.11 ns (typical +2.495 ns, fast +2.860 ns). Hold +0.036 ns slow,
  +0.095 ns typical, +0.052 ns fast. Shift setup +18.268 ns, hold
  +0.036 ns.
- Clocks: clock pin slew 289.2 ps at the typical corner against 150 ps, 16
  pins of one leaf net.
- Everything else passed, with 64,378 cells, 958,105 um2 of cells, 69.5 mW
  and 0.15% IR drop. Routing, DRC and LVS are clean.

The worst paths of the slow corner are listed below.

=====  =====  ==============================================  ===================================  ==========
Mode   Check  Startpoint                                      Endpoint                             Slack
=====  =====  ==============================================  ===================================  ==========
func   setup  ``u_vector_input/head_select[40]``              ``u_vector_input/tail_exponent[4]``  -0.592 ns
func   hold   ``u_table_port/kernel_port[1].write_mask[35]``  ``u_kernel_boc/u_macro``             +0.036 ns
shift  setup  ``scan_lockup_3``                               ``u_regfile/transaction_data[7]``    +18.268 ns
shift  hold   ``u_table_port/kernel_port[1].write_mask[35]``  ``u_kernel_boc/u_macro``             +0.036 ns
=====  =====  ==============================================  ===================================  ==========

The functional setup path is the vector input's exponent search, 31 cells
from 2.229 ns to 9.546 ns. It carries two nets of 255 and 276 fF on
sg13g2_buf_4 drivers and four fanout buffers with slews of 0.22 to
0.57 ns, so it is limited by wire: with less of TopMetal1 over the
memories, the vector input's nets to the tap banks go round the macros
through the west rows that this logic also uses. The clock slew is at the
leaf net ``clknet_4_12_0_u_engine/u_sequencer/step_clk``, whose buffer
north of the kernel memories drives two registers south of them: with
TopMetal1 over the memories held at 70% it routes round them, 1,442 um of
wire with four diodes on it. The hold path is a kernel memory's write mask,
limited by the memory clock's lead, as in run signoff_seventh.

5 Outcome
---------

Three attempts at the cause were made, each with diodes placed ahead of
the detailed route where the long nets end:

=================  =================================  ===================================
Attempt            What it changed                    What limits it
=================  =================================  ===================================
antenna_ports_a    port diodes, diodes on the         the routed repair's reroute stalled
                   guides with whole routes           at 215 violations over the kernel
                                                      memories
antenna_ports_c    diodes on the guides with          setup -2.04 ns at global route, the
                   incremental routes                 long nets detoured
antenna_ports_f    port diodes put back, whole and    antenna closed, but setup -0.59 ns
                   last incremental routes,           and clock pin slew 289 ps, because
                   TopMetal1 over the memories at     nets round the memories took the
                   70%, rounds after the reroute      west rows
=================  =================================  ===================================

Run antenna_ports_f is the first to leave no antenna net at sign-off, so
the diodes ahead of routing cure the class. The routes over the memories
are what limits it: with TopMetal1 there filled as before, the detailed
router does not clear the shorts over the kernel memories, and held back,
the nets that go round them cost setup and clock slew. The default flow
therefore stays that of run signoff_seventh, which meets setup and hold,
and the diode flow is kept in the history at 1b97fc4 with its settings.
The antenna item stays open with 180 nets. A next attempt would need
room for the crossings over the memories, for example wider gaps between
the macro rows or a memory pair turned so that the sequencer's nets do not
cross both kernel memories, and a clock tree that does not cluster
registers on both sides of a memory pair.

6 Release 1.1
-------------

Release commit: 82d19cd, whose stage inputs equal those of run
signoff_seventh (d36a3a4), with the timing models and parasitics of the
integration notes, section 10. From a clean clone of it under the
project's parent folder, with an empty HOME and ``build`` linked to
signoff_seventh's build:

- ``make signoff`` (run release_1_1_signoff, 12.7 min): every stage
  reused from its content stamp. Own checks: scan flush of 8 chains,
  four-state reset and stall freeze on the final netlist pass, and each
  planted fault is caught; the clock report fails on register skew,
  0.469 ns against 0.40 ns. Sign-off printed ``SIGNOFF OPEN berneray_mme
  (not signed off): 29 passed; open: antenna; not applicable: frozen,
  rebuilt, levels, faults``.
- ``signoff run signoff/berneray_mme.toml --release`` (run release_1_1,
  13.6 min, ``-j 6``, its own output folder) printed::

    SIGNOFF FAIL berneray_mme (not signed off): 29 passed; failed: antenna; not applicable: frozen, rebuilt, levels, faults

  Setup +0.103 ns and hold +0.038 ns at the slow corner, 75.7 mW, every
  figure equal to signoff_seventh's.
- ``make -j2 views VIEWS_THREADS=4``, then ``views-check`` and
  ``views-check-fault`` (run views_release_1_1, 21 min): all 22 views
  written; LEF, pin order, the six Liberty checks (late and early model of
  each mode and corner) and the parasitics check pass, and each fails on
  its planted faults; the pin order file equals ``runs/berneray_mme.pins``.

Release 1.1 is therefore made but not signed off, with the antenna item
(180 nets) and the register skew (0.469 ns) listed.
