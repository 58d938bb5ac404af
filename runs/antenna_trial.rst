.. Run record: antenna repair on the global routes

Antenna repair on the global routes (trial, not kept)
=====================================================

Aim: clear the 238 antenna nets of run signoff_first before detailed
routing, where the repair after detailed routing had stalled
(runs/route_first.rst). Script: flow/grt_antennas.tcl, enabled by
``GRT_ANTENNAS = 1``.

Stand-alone trial on the global route of run signoff_first (4 threads):
263 nets over the ratios; 294 jumpers on 217 nets, then 93 and 2 diodes;
no violation left after 51 s.

The same repair inside the global route session, right after the second
route and with its 94 overflows still in memory, reran the router's
congestion iterations for every reroute (``rerouting 333 nets``, about a
minute a pass) and was stopped. The repair therefore runs in a session of
its own on the written global routes.

Second routed run, with the repair (8 threads): the global route had 316
nets and 371 pins over the ratios; the repair inserted 311 jumpers on 221
nets, 207 diodes, then 5 jumpers and 1 diode, and left no violation. The
global-route slack was unchanged (setup WNS -2.53 ns, TNS -358 ns, hold
-0.40 ns, flow's view, slow and fast corners).

The detailed router then did not converge:

=========  =========  ==================
Pass       This run   First routed run
=========  =========  ==================
0          19,878     19,926
1          5,707      5,128
2          5,159      4,569
3          580        60
4          504        2
5          485        2
6          479        0
7          470        --
=========  =========  ==================

At the fifth pass 348 of the 485 violations were shorts and 112 metal
spacing, 336 of them on Metal4 and 83 on Metal5, most against VDD or VSS
at y 700 to 800 um and 1,500 to 1,600 um, just below the BOC kernel and
tap bank 1 memories, whose supply pins run upright on Metal4. The jumpers
lift the last segment of a net into Metal4 and Metal5 at the memories' pin
edges, where the router then meets the memories' supply. The run was
stopped, and the default flow leaves the repair out (``GRT_ANTENNAS = 0``).
A diode-only repair (``repair_antennas -diode_only``) has not been tried.

Diode-only repair
-----------------

The same global route with ``repair_antennas -iterations 5 -ratio_margin 30
-diode_only`` in place of the stock call (a scratch copy of the script, 8
threads): 659, 20, 1 and 1 diodes, no violation left; flow's global-route
slack -2.41 ns setup, -307 ns TNS, -0.58 ns hold. The detailed router
went 19,352, 6,211, 5,611, 1,608, 1,449 over its first five passes, where
the route without repair was at 110 and 21, and was stopped. Three
attempts at antenna repair (after detailed routing, on the global routes
with jumpers and diodes, on the global routes with diodes only) have each
left the detailed route far from converging in the crowded channels, so
the antenna item stays open: the cure is more room in the channels, not
another repair setting.

Diode-only repair on the paired floorplan (trial antenna_pairs)
---------------------------------------------------------------

The global route of run signoff_fourth (paired floorplan, flow of
cd35054) in a scratch folder, 4 threads, with ``repair_antennas
-iterations 5 -ratio_margin 10 -diode_only`` in place of the stock call:
182 nets and 214 pins over the ratios, then 366, 62, 8 and 3 diodes and
no violation left. The detailed router went 21,857, 7,289, 6,160, 856,
731, 687, 675 and 653 over its first eight passes (the same route without
the repair: 19,436, then 110 at the third pass and none at the sixth), and
was stopped. Of the 687 violations written after the fifth pass, 540 were
shorts and 131 metal spacing, nearly all on Metal4 against VDD or VSS over
the kernel and tap memories (x 600 to 1,000 um, y 1,000 to 1,300 um and
1,500 to 1,650 um), where the memories' supply pins run upright on Metal4:
the rerouted long nets of the vector input cross the memories there. This
is the fourth attempt, and the antenna item stays open.

Repair on the routed database (trials antenna_routed_stock and antenna_routed_round)
------------------------------------------------------------------------------------

Both start from the routed repair's database of run signoff_fifth
(``5_4_eco.odb``, fill cells taken out), in stand-alone OpenROAD sessions
at 8 threads. ``check_antennas`` found the 157 nets and 188 gate pins of
sign-off's report.

- antenna_routed_stock: ``repair_antennas -iterations 5 -ratio_margin 10``
  (the stock repair, in its detailed-route mode) inserted 328 diodes and
  then failed to legalize every one of them (DPL-0034 on 328 instances,
  DPL-0036). In the same database a diode created by script at a gate's
  location was legalized 2.4 um away, so the diodes of the default flow are
  put by script (``flow/eco_antennas.tcl``).
- antenna_routed_round: one diode by script at each of the 188 gates,
  legalized with every other cell locked (9 s with the incremental global
  route), the wires of the 157 nets destroyed and ``detailed_route`` run on
  the routed database. The router went 5,311, 1,864, 1,863, 345, 289, 281,
  279, 257, 248, 203, 182 and 172 over its first twelve passes (45 min, on
  a machine also running two other jobs) and was stopped. Rerouting that
  many long nets inside a finished route converges slowly, so the default
  flow puts the diodes in ahead of the routed repair's whole reroute (which
  converged in 14 passes in run signoff_fifth), with a margin: every gate
  over half the kit's ratio (513 gates on 394 nets of that route), and runs
  such a round after the reroute only while at most 40 nets are left.

This is the fifth antenna repair. Its outcome in a full run is recorded in
``runs/sixth_run.rst``.

Repair on the global routes with the memories obstructed (trial antenna_grt_obstructed)
---------------------------------------------------------------------------------------

The four repairs before the routed one each stalled the detailed router at
Metal4 shorts with the memories' supply pins, and all ran before the
Metal4 routing obstruction over each memory (specification, section 7.3)
was in the flow. This trial ran the repair on the global routes again with
the obstruction in place: ``make signoff GRT_ANTENNAS=1`` at 7576f5e in a
copy of run signoff_seventh's build up to the clock tree (7 threads).

``flow/grt_antennas.tcl`` found 166 nets and 211 pins over the ratios with
its 30% margin, inserted 225 jumpers on 137 nets, 157 diodes, then 38
jumpers, 13 diodes, 5 jumpers, 4 diodes and 1 jumper, and left no
violation; the flow's global-route view read setup -0.33 ns (TNS
-5.40 ns) and hold -0.06 ns after it. The detailed router went 24,166,
8,412, 7,635, 1,240, 803, 671, 638, 557, 510 and 441 over its first ten
passes (the same route without the repair: 20,443, 5,924, 5,457, 389, 96
and 30, and no violation at the twelfth), and was stopped. From the fifth
pass on, 221 to 227 of the violations were Metal4 shorts with VDD, VSS and
the memory obstruction at the kernel memories' pin edges (x 600 to
900 um, y 1,000 to 1,300 um), and about 120 were TopMetal1 spacing and
shorts above them: the jumpers lift segments to Metal4 and above where
the global router counts the gaps between the memories' supply pins as
room. This is the sixth antenna repair, and it missed like the others.

Diodes only on the global routes with the memories obstructed (trial antenna_grt_diodes_obstructed)
---------------------------------------------------------------------------------------------------

The same as antenna_grt_obstructed with a scratch change of
``flow/grt_antennas.tcl``: ``repair_antennas -iterations 5 -ratio_margin 30
-diode_only`` in place of the stock call, so that no segment is lifted to
an upper layer (``make route GRT_ANTENNAS=1`` at ff19ed4 in a copy of run
signoff_seventh's build up to the clock tree, 7 threads). The repair
inserted 429, 88, 18 and 1 diodes and left no violation on the global
routes; the flow's global-route view read setup -0.49 ns (TNS -5.39 ns),
hold -0.05 ns. The detailed router went 26,054, 8,736, 7,941, 1,696, 1,279,
989, 903 and 859 over its first eight passes and was stopped. At the
eighth pass 296 violations were Metal4 shorts, 170 TopMetal1 spacing and
123 Metal5 shorts, over the kernel memories (x 800 to 900 um, y 800 to
1,300 um), and 126 Metal2 spacing and shorts at x 300 to 400 um, y 1,000
to 1,200 um: the diodes and their nets crowd the cell rows beside the
memories' pin edges, and the nets pushed out of them climb over the
memories. This is the seventh antenna repair, and it missed.
