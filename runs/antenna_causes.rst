.. Run record: antenna class at its causes, and release 1.2

Antenna class at its causes: net length and room over the memories
==================================================================

1 Starting point
----------------

The diagnosis of run signoff_seventh (runs/antenna_ports.rst, section 1)
named two causes of its 180 antenna nets: every violating net was 237 um
or longer, and the nets that reach the channels from the south and west
logic cross the memories on Metal5 and TopMetal1 only. The diode trials
antenna_ports_a to _f changed neither. This round made one attempt at
each cause, judged on the global routes first, and split the clock leaves
that spanned a memory. Both attempts also carry the step that keeps hold
delay cells off setup-critical loads (specification, section 7.5).

The trials were judged by ``scripts/grt_judge.tcl`` on their
``5_1_grt.odb``: worst setup and hold on the global routes' parasitics at
the flow's two corners, the highest clock pin slew at the slow corner on
those parasitics (sign-off's limit of 150 ps is at the typical corner, so
the figure serves for comparison only), the delay cells on paths with
less than 0.5 ns of setup slack, and the check of the guides against the
kit's antenna ratios.

2 Demand over the memories
--------------------------

``scripts/route_demand.py`` read the guides and the router's own gcell
capacity of each global-routed database. Over a memory only TopMetal1
runs upright, between supply straps of 3.0 um every 37.62 um, and every
crossing used it alone. The table gives the nets across each memory row
(signal and clock) and its busiest strap gap: guides, the router's
capacity and the wires that fit on the layer's tracks.

================  ==============  ==========  =================  ======  ====  ====
Run               Memory row      Nets        Busiest gap (um)   Guides  Cap.  Fits
================  ==============  ==========  =================  ======  ====  ====
signoff_seventh   Tap banks 1, 2  31 + 7      673 to 710         4       10    7
signoff_seventh   Kernel pair     81 + 4      823 to 861         7       11    7
signoff_seventh   Kernel pair     81 + 4      414 to 447 (west)  7       8     6
signoff_seventh   Gram memory     48 + 7      974 to 1,011       5       10    7
antenna_ports_f   Kernel pair     22 + 0      898 to 936         5       5     7
antenna_ports_f   Gram memory     7 + 7       710 to 748         2       6     7
track_grid_a      Tap banks 1, 2  37 + 7      673 to 710         4       11    9
track_grid_a      Kernel pair     78 + 5      786 to 823         6       10    9
track_grid_a      Gram memory     47 + 7      1,011 to 1,049     5       11    9
================  ==============  ==========  =================  ======  ====  ====

On the platform's TopMetal1 grid of 2.28 um two neighbouring tracks never
both carry a wire of 1.64 um at its spacing of 1.64 um, so 7 wires fit in
a gap where the router counted 8 to 11, and 146 across a 784 um memory.
On the kit's pitch of 3.28 um every track can carry one: 9 to 10 a gap
and 192 across. The hold-back of antenna_ports_f (70%) applied only to
its first global route, because the routed repair's reroute runs in a
session of its own without ``flow/route_capacity.tcl``: on the guides of
its final database 25 more nets crossed the kernel memories and 32 more
the Gram memory.

Each of the 81 nets across the BOC kernel memory also crossed the BPSK
kernel memory, with pins in the channels on both sides (39 join the BOC
channel to the BPSK half of the channel above, 23 of them also reach the
rows south of the macro block, 13 join those rows to the BPSK half). A
gap between the pairs could not end any of them, and 21 of them are the
sequencer's (17 driven from the BOC channel, 4 from the south rows), all
bound for the tap bank 2 and BPSK channel.

3 Attempt at length: trials long_nets_a and long_nets_b
-------------------------------------------------------

The bound of specification section 7.6 is 1,000 um of minimum-width wire
for each um2 of gate, 180 um at the common input gate of 0.18 um2. After
detailed placement, ``repair_design -max_wire_length 160`` put a repeater
at least every 160 um of estimated wire, 10% under the bound for the
routes' detours, and buffer removal was taken out of every setup repair so
that the repeaters stayed. The nets that cross a memory pair cannot be
split over the macros; each gate that still ended a net longer than its
own gate area allows was protected, a buffer by the next size with enough
gate area, any other gate by a diode beside it (``flow/long_nets.tcl``,
commit 1a426a3).

Trial long_nets_a (1a426a3, 5 threads for placement and clock tree, 4 for
the global route) put 4,737 repeaters on 2,230 nets, sized 95 sink
buffers and added 70 diodes. The resizer warned that its own best repeater
spacing on this layer stack is 1,388 um (RSZ-0065), and setup after
placement fell from +0.004 to -0.040 ns. On the global routes 128 nets
and 130 pins broke the rule, and 114 of the 130 were the inputs of the
repeaters themselves (sg13g2_buf_2, 0.21 um2): the sinks had been judged
before legalization, which moved repeaters from the macros into the
channels and the west rows and so lengthened their nets. Trial
long_nets_b (02dbb86, 2 threads) judged the sinks after legalization and
sized 457 sink buffers and added 231 diodes. On its global routes 81 nets
and 82 pins still broke the rule, 68 of them at repeater inputs, 31 of
those already sized to sg13g2_buf_4: the routes of the nets between
repeaters ran well beyond the half-perimeter on which the sinks were
judged, round the macros and through the channel mouths. Setup on the
global routes was -0.97 ns at a clock gate enable of the tap energy unit
and -0.58 ns in the pair evaluator, so the repeaters cost more time than
the routes they shortened gave back. Both trials were stopped at global
route.

4 Attempt at room: trial track_grid_a
-------------------------------------

TopMetal1 tracks were put on the kit's pitch of 3.28 um (offset 1.64 um),
with no capacity reduction of TopMetal1 at global routing and no hold-back
over the memories, on the diode flow of 1b97fc4: a diode beside each
register ahead of a memory's pins, and rounds of diodes at the gates over
0.3 of the limit on the guides, each with a whole global route, then one
incremental round (c7da938, 5 threads). The global route converged with
no overflow. The diode rounds found 94, 29, 25 and 15 nets on the guides
and put in 718, 207, 145 and 15 diodes, and 1 net was left.

5 Global-route figures
----------------------

The table compares the trials and the full runs of section 6 with the
global route of signoff_seventh (release_1_2_a from its flow log, since it
was stopped).

================  ============  ========  ========  ========  ==========  ======
Run               Antenna       Overflow  Setup     Hold      Clock pin   Cells
                  nets (pins)             (ns)      (ns)      slew (ns)
================  ============  ========  ========  ========  ==========  ======
signoff_seventh   166 (211)     0         -0.612    -0.043    0.291       63,452
long_nets_a       128 (130)     0         -0.496    -0.033    0.261       69,220
long_nets_b       81 (82)       0         -0.972    -0.297    0.253       69,233
track_grid_a      1 (1)         0         -0.520    -0.230    0.319       63,621
release_1_2_a     not judged    0         -0.30     -0.06     not judged  not judged
release_1_2_b     1 (1)         0         -0.251    -0.263    0.205       64,670
release_1_2_c     162 (199)     0         -0.264    -0.111    0.315       64,026
================  ============  ========  ========  ========  ==========  ======

The worst setup paths of track_grid_a end at the sequencer's kernel
address registers (``kernel_port[1].address[3]``, -0.52 ns), whose nets
cross the kernel memories.

6 Full runs from clean clones
-----------------------------

Two full runs, ``make signoff`` in clean clones under the project's parent
folder with empty build folders and an empty HOME, 7 threads each, were
started side by side: run release_1_2_a on the flow of signoff_seventh
with the clock leaves split and the hold delays kept apart (73e63a9),
and run release_1_2_b on the flow of trial track_grid_a (c7da938).

Run release_1_2_a reached -0.30 ns of setup (TNS -0.84 ns) and -0.06 ns
of hold on its global routes, against -0.61 ns and -12.17 ns in
signoff_seventh, but its detailed route stalled: 240 violations after the
fourth pass and 197 after the tenth, 133 of them shorts, most of them
sequencer nets (``u_engine/u_sequencer/net14790`` and its neighbours)
against VDD and VSS on Metal4 and Metal5 over the BOC kernel memory at
x = 818 to 820 um, in the strap gap that the guides of signoff_seventh
had filled to 7 of 7. It was stopped after 55 minutes of routing, and a
third run, release_1_2_c, took the same flow with TopMetal1 on the kit's
pitch (b380499). Stopping release_1_2_a also stopped release_1_2_b, which
had been started from the same shell, during the first pass of its routed
repair's reroute. ``make signoff`` in the same clone resumed it from its
detailed route (0 violations after 31 minutes), since the stage hashes
were unchanged and the routed repair starts from that database.

Both remaining runs' detailed routes ended with no violation, and so did
their routed repairs' reroutes. Their sign-off
(``make signoff``, the sign-off command without ``--record``) ended:

    SIGNOFF FAIL berneray_mme (not signed off): 27 passed; failed: antenna, slack, record; not applicable: frozen, rebuilt, levels, faults

for release_1_2_b, and

    SIGNOFF FAIL berneray_mme (not signed off): 26 passed; failed: slack, electrical, record; open: antenna; not applicable: frozen, rebuilt, levels, faults

for release_1_2_c. The record item failed in both because their figures
moved from those of runs/signoff.csv (signoff_seventh). The figures are
listed below.

=========================  =================  ==================  ==================
Item                       signoff_seventh    release_1_2_b       release_1_2_c
=========================  =================  ==================  ==================
Antenna nets               180                0                   158
Setup, slow (ns)           +0.103             -0.805 (523 ends)   -0.224 (17 ends)
Setup TNS, slow (ns)       0                  -126.5              -2.249
Hold, slow (ns)            +0.038             +0.025              +0.038
Electrical                 passed             passed              1 pin, 304.7 fF
Clock pin slew             passed             passed              passed
Register skew (own check)  0.469 ns           0.479 ns            0.451 ns
Macro clock lead           0.844 to 0.949 ns  0.946 to 1.087 ns   0.782 to 0.893 ns
Clock fanout (own check)   at most 8          9 at one skew net   at most 8
Delay cells under 0.5 ns   1 (hold19682)      0 (least 0.830)     0 (least 4.244)
Cell area (um2)            967,347            969,180             982,820
Power (mW)                 75.7               75.0                78.5
=========================  =================  ==================  ==================

In release_1_2_b the antenna item failed only on its pending row, which
had nothing left to cover: no net breaks the kit's ratios. Its routed
repair found 19 nets over the ratio after its reroute, put in 22 diodes,
then 1, and left none. Its setup fell from -0.27 ns on the extracted
parasitics before the routed repair to -0.81 ns after it: the worst path
runs from the sequencer's ``step_valid`` through its fanout, four nets of
140 to 192 fF on sg13g2_buf_1, sg13g2_buf_2 and sg13g2_nand2_2 drivers
with slews of 0.6 to 1.1 ns, to ``step_channel[5]``, and the routed
repair, which can only size gates, added fanout buffers of the smallest
size there. The cause lies in the diodes: on release_1_2_b's detailed
route (``scripts/diode_fanout.py`` on ``5_3_fillcell.odb``) 88 nets had more than the 8 loads of the fanout limit when its
diodes were counted and none without them (release_1_2_c: none either
way), and the routed repair's electrical step put 99 fanout buffers on
115 nets for them, the buffers on the sequencer's control nets among
them. The hold path is a Gram memory's write data, limited by the
memory clock's lead. In release_1_2_c setup went from +0.03 ns before the
routed repair to -0.22 ns after it, worst from
``u_regfile/transaction_index[5]`` to the table port's kernel write mask
register ``kernel_port[0].write_mask[60]``, a net that crosses the macro
rows, and its Gram memory clock led by 0.782 ns, under the 0.8 ns of the
specification. The routed layout of release_1_2_b, drawn by the flow's
``flow/routed_picture.py``, is ``runs/routed_release_1_2_b.png``; its
macro arrangement is that of signoff_seventh. Neither full run is better
than signoff_seventh on every item, so the default flow stays that of signoff_seventh, and the flows of
release_1_2_b (c7da938) and release_1_2_c (b380499) stay in the history.

7 Hold delays off the setup-critical loads
------------------------------------------

The worst setup path of signoff_seventh began with ``hold19682``, a
sg13g2_dlygate4sd3_1 of 0.64 ns that the global route's hold repair had
put behind ``u_engine/u_sequencer/candidate[1]`` for the scan input of
``last_started[2]`` (+0.32 ns of hold with the cell on the global
routes) and the functional input of ``step_exponent[2]`` (+0.60 ns), both
through the fanout buffer that also carries the next address into a tap
channel. Taken out on the global routes of signoff_seventh, the worst
setup slack on those parasitics went from -0.612 to -0.194 ns, and the
hold repair without leave to break setup then brought hold to +0.050 ns
with no delay cell under 0.5 ns of setup slack.

The own check ``make hold-cells`` times every delay cell's output at the
slow corner on the final extraction. It fails on signoff_seventh's
database (1,096 delay cells, ``hold19682`` at -0.076 ns on the kit's
Liberty, against +0.103 ns at sign-off on the platform's) and on a delay
cell planted before the worst setup endpoint, and passes on
release_1_2_b (1,052 cells, least 0.830 ns) and release_1_2_c (1,247
cells, least 4.244 ns). With the default flow back at signoff_seventh's,
the check fails on the recorded database and is listed as pending.

8 Release 1.2: the diodes counted as sign-off counts them
----------------------------------------------------------

Sign-off counts an antenna diode as capacitance and not as fanout (its
electrical check says so in a note), while the kit's Liberty gives the
library a default fanout load of 1 and the diode none of its own, so the
flow's timer counted every diode as a load. On the filled database of
release_1_2_b, OpenROAD's ``report_check_types -max_fanout`` listed 88
violators with the kit's slow Liberty and none with a copy in which the
diode's pin A has ``fanout_load : 0``, and ``repair_design`` on the same
database found 88 fanout violations and put in 97 buffers with the kit's
file and found none with the copy. The flow now reads the standard cells
from such copies of the kit's slow and fast files, written into the build
folder by ``flow/flow_liberty.py`` (5eb7025). The own clock report counts
a diode on a clock net as capacitance too: release_1_2_b's one fanout miss
there, ``clk_skew_net_295`` with 9 loads, was 5 registers and 4 diodes.

Three runs followed, each ``make signoff`` with an empty HOME at 7
threads:

- Trial eco_fanout_b: the routed repair and sign-off of 5eb7025 on a copy
  of release_1_2_b's build, its stages up to the detailed route kept. The
  repair's electrical step found no fanout violation (88 in
  release_1_2_b) and put in 3 buffers for slew and capacitance, setup went
  from -0.27 ns to +0.074 ns on the first extraction, 106 hold buffers
  went in, and the reroute ended at -0.021 ns at sign-off on one clock gate
  enable (``u_result_buffer/ready_q`` to
  ``u_vector_input/tap_port[1].u_gate``): SIGNOFF FAIL, 28 passed; failed:
  antenna (the pending row only: no antenna net) and slack.
- Trial eco_setup_b: the same, with the setup rounds of
  ``flow/eco_setup.tcl`` after the reroute (5eb7025 with the rounds of
  87309bc, in a scratch clone):
  the first round read -0.019 ns on the reroute's extraction, sized one
  gate, swapped the pins of one and put in two hold buffers, one at a
  memory's pin, so that 609 nets were routed again (clean after four
  passes); the second read +0.063 ns and ended. Sign-off: setup +0.070 ns,
  hold +0.050 ns, SIGNOFF FAIL, 29 passed; failed: antenna (the pending
  row only).
- Run release_1_2_d: a clean clone of 5eb7025 with an empty build folder.
  Synthesis gave the same netlist as release_1_2_b; from global placement
  on the runs differ, since the port diodes no longer counted as loads
  (868 fanout violations in global placement's repair against 914). Its
  global routes read -0.54 ns of setup and -0.01 ns of hold with 3 nets
  over the ratios on the guides after 1,032 diodes in four rounds. The
  routed repair's first extraction read -1.08 ns of setup, with one clock
  gate enable (``u_engine/kernel_capture[0].u_gate``) at 2.96 ns of slew
  against 2.51 ns; after its electrical step the setup repair began at
  -0.193 ns and ended at +0.096 ns, and 306 hold buffers went in, and its first antenna round put 15 diodes on 14 nets
  and left none. Sign-off (``make signoff``):

      SIGNOFF FAIL berneray_mme (not signed off): 27 passed; failed: antenna, electrical, record; not applicable: frozen, rebuilt, levels, faults

  with no antenna net (the item failed on its pending row), setup +0.134
  ns and hold +0.006 ns at the slow corner, clock pin slew 95.9 ps, and
  register skew 0.419 ns in the own clock report. Electrical failed on two
  register outputs, ``u_regfile/table_address[0]`` and
  ``table_address[6]`` (332.2 and 302.1 fF against 300 fF), which the
  routed repair's electrical step had listed and left as "not a cell
  pin", because the timer prints the instance names without the escapes
  that the database keeps before their brackets; record failed on power
  (72.68 mW against 75.74 mW). ``signoff run --record`` on its build wrote
  runs/signoff.csv (0811ee2).

The routed repair of 87309bc looks such pins up with the brackets escaped
and carries the setup rounds of eco_setup_b. Release 1.2 is 0811ee2 (that
flow and the record of release_1_2_d); its runs follow in section 9.


9 Release 1.2 runs
------------------

Run release_1_2_d_eco moved release_1_2_d's checkout to 0811ee2 and ran
``make signoff`` again, 7 threads: the stage hashes up to the detailed
route were unchanged, so it made the routed repair onward. The repair's
electrical step now found ``table_address[0]``, ``[6]`` and ``[4]`` and
sized them to sg13g2_sdfrbpq_2 (9 drivers sized and 7 buffers in all),
the setup round read +0.114 ns on the reroute's extraction and changed
nothing, and the first antenna round put 12 diodes on 12 nets and the
second found none. Sign-off printed

    SIGNOFF PASS berneray_mme: 30 passed; not applicable: frozen, rebuilt, levels, faults

with setup +0.110 ns and hold +0.008 ns at the slow corner. The own
checks passed but for the clock report (register skew 0.425 ns against
0.40 ns); ``make hold-cells`` found 751 delay cells, the least at 4.501 ns
of setup slack.

Run release_1_2 is the release: a clean clone of 0811ee2 under the
project's parent folder, an empty build folder and an empty HOME,
``make signoff`` at 7 threads. It built every stage in 1 h 49 min
(the detailed route's violation counts, pass by pass, equal those of
release_1_2_d, and the routed repair's log those of release_1_2_d_eco),
and sign-off printed

    SIGNOFF PASS berneray_mme: 30 passed; not applicable: frozen, rebuilt, levels, faults

with every figure equal to release_1_2_d_eco's (the report's items and
figures compared one by one; only the RTL simulation's run time
differs). ``make signoff`` then ended with an error, because the own
clock report fails on the register skew of ``clk`` (0.425 ns against
0.40 ns), listed in signoff/pending; scan flush, four-state reset, stall
freeze and hold delay cells passed, each with its planted fault. ``signoff run
signoff/berneray_mme.toml --release`` in the same checkout, with its own
output folder (12.9 min at 6 jobs), printed

    SIGNOFF PASS berneray_mme: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make views views-check views-check-fault`` in the same checkout (run
views_release_1_2, one command without ``-j``, 44.5 min) wrote all 22
views, and every check passed and failed on its planted faults; its log
equals, line for line but for the clone's path, that of the same command
on release_1_2_d_eco's database. A first try of that preview with
``make -j2 views views-check views-check-fault`` failed, because
``make views`` empties the views folder while the checks' prerequisites
were being made beside it.

The worst paths of the slow corner (release_1_2):

=======  =====  ==========  =====================================================  ==========================================
Mode     Check  Slack (ns)  Path                                                   What limits it
=======  =====  ==========  =====================================================  ==========================================
func     setup  +0.110      ``u_vector_input/head_select[35]`` to the clock gate   13 cells of the vector input's tap port
                            enable of ``u_vector_input/tap_port[1].u_gate``        select, with nets of 194 and 256 fF on
                                                                                   sg13g2_buf_2 and sg13g2_buf_4 drivers; the
                                                                                   gate's own setup is 0.226 ns
func     hold   +0.008      ``u_table_port/kernel_port[1].write_data[41]`` to      the BOC kernel memory's clock lead
                            ``u_kernel_boc/u_macro/A_DIN[41]``                     (0.910 ns) against its data hold
shift    setup  +18.024     ``scan_lockup_4`` to ``u_regfile/table_select[0]``     the 40 ns shift period
                            (scan input)
shift    hold   +0.008      as in func                                             as in func
=======  =====  ==========  =====================================================  ==========================================
