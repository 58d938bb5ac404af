.. Run record: the sixth round of closure, trials and runs

Sixth round of closure
======================

This round worked from the records of run signoff_fifth
(runs/fifth_run.rst), which left antenna (157 nets), electrical (10 slew
pins on one engine net, 2 capacitance pins) and the clock report's register
skew (0.509 ns against 0.40 ns) open. The full runs are ``make signoff``
on clean clones in /var/cache, with an emptied environment (``env -i
HOME=... PATH=...``) and 7 threads each, two side by side.

1 Findings from signoff_fifth's database
-----------------------------------------

- Electrical. The 10 slew pins were one net, an ``sg13g2_nand3_1``
  (``u_engine/_0700_``) driving one ``sg13g2_nand2_2`` input 300 um away
  (212 fF, 2.867 ns against 2.507 ns). The capacitance pins were an
  ``sg13g2_inv_1`` in the sequencer driving two clock gate enables 600 um
  apart (329.8 fF) and a table port buffer driving five write-data
  registers spread over 420 um (612.1 fF). All three nets had passed the
  repair at global route; the repair after the detailed route could size
  but not buffer them. Cure: repair at global route 25% inside the limits
  (``flow/global_route.tcl``).
- Antenna. 157 nets, 188 gate pins, ratios up to 736 against 200 (110 on
  Metal4, 70 on Metal3, 47 on Metal5), most on long nets of the table port,
  the vector input and the engine. One ``sg13g2_antennanp`` (2.02 um2 of
  diffusion) on a net raises the kit's cumulative limit from 200 to about
  40,000. Trials antenna_routed_stock and antenna_routed_round
  (runs/antenna_trial.rst): the stock repair failed to legalize its
  diodes; a scripted round for all 157 nets inside the finished route had
  172 router violations after 12 passes. Cure tried: diodes by script
  ahead of the routed repair's whole reroute, with a margin
  (``flow/eco_antennas.tcl``).
- Register skew. The registers of ``clk`` spread from 2.318 to 2.827 ns
  (slow corner, extracted parasitics), but each gated branch lay within
  about 0.02 ns: the vector input's three tap-port branches were latest
  (2.79 to 2.83 ns), the solver, CORDIC, Gram capture and pair evaluator
  Gram branches earliest (2.32 to 2.40 ns). The trim at the clock tree
  step works on placement estimates; the branches moved apart in routing.
  Trial skew_probe: the new trim on extracted parasitics
  (``flow/eco_skew.tcl``) on signoff_fifth's final database, without a
  reroute, predicted 0.509 -> 0.416 ns with 26 buffers at a setup guard of
  0.05 ns; the earliest branch left (the sequencer's candidate registers,
  2.385 ns) launches the worst setup path and is held by the guard. A
  first version without the setup guard reached 0.321 ns but took setup to
  -0.20 ns. That trial also showed stale arrivals after netlist edits
  (worst slack -10.17 ns where no endpoint was under +0.12 ns), so the
  trim recomputes delays and arrivals before each measure.

2 Full runs
-----------

==============  ===========================  ==================================================
Run             Commit and settings          Outcome
==============  ===========================  ==================================================
sixth_a         540442d, defaults            Global route 0 overflow, repaired setup -0.61 ns
                (antenna margin 0.5, two     (TNS -12.2 ns, 53 buffers, 9 resized by the
                rounds of at most 40 nets,   electrical repair). Detailed route 0 violations
                no skew trim)                after 12 passes. Routed repair: 508 diodes on 375
                                             nets, reroute 0 violations after 26 passes, then
                                             39 nets over the antenna ratios; the round for
                                             them (48 diodes) went 2,754, 344, 349, 137, 130,
                                             129, 122, 121, 118 and had not converged
                                             when the run was stopped to free its
                                             threads
sixth_b         540442d with                 Same global and detailed route as sixth_a. The
                ECO_ANTENNA_MARGIN=0.3 and   trim's 18 buffers were locked where they were put
                ECO_SKEW_GOAL=0.33           and legalization stopped (DPL-0033)
sixth_b (2nd)   91069d9, same settings,      957 diodes on 678 nets; reroute 0 violations after
                routed repair onward         8 passes, but the trim's nets had no guides (it
                                             ran ahead of the incremental global route) and
                                             stayed unrouted
sixth_b (3rd)   213f48a (defaults then:      Trim: 18 buffers, 0.486 -> 0.426 ns predicted;
                margin 0.3, no round, skew   hold repair 181 endpoints, 144 delay cells (7 in
                goal 0.33 ns), routed        sixth_a). Reroute 0 violations after 8 passes.
                repair onward                Sign-off: SIGNOFF FAIL, 24 passed; setup -1.123 ns
                                             slow (654 endpoints, TNS -431.5 ns, from the
                                             sequencer's candidate registers through a
                                             0.65 ns hold delay cell and an
                                             ``sg13g2_nand2_1`` driving 323 fF), hold
                                             +0.011 ns, clock pin slew 207.9 ps (3 pins),
                                             45 antenna nets, 15 slew pins (worst at a diode,
                                             3.236 ns) and 7 capacitance pins; routing, DRC,
                                             LVS, rtl pass. Clock report: register skew
                                             0.427 ns (was 0.509), two clock nets with 11
                                             and 9 loads. The trim is off by default since
                                             843c390
sixth_c         843c390 (margin 0.3, no      900 diodes on 645 nets; reroute 0 violations
                round, no trim), routed      after 50 passes. Sign-off: SIGNOFF FAIL, 24
                repair onward in a copy of   passed; setup -0.386 ns slow (480 endpoints, TNS
                sixth_b's build              -74.8 ns, ``ready_q`` to the vector input's tap
                                             port clock gate), hold +0.006 ns, clock pin slew
                                             87.0 ps, 45 antenna nets, 4 slew pins (worst
                                             2.622 ns, at a diode) and 5 capacitance pins
                                             (616 fF against 600 at a table port buffer);
                                             routing, DRC, LVS, rtl pass; 64,444 cells,
                                             75.9 mW. Clock report: register skew 0.556 ns.
                                             The routed repair's own view after the reroute:
                                             setup -0.39 ns, where signoff_fifth's (no
                                             diodes) read +0.11 ns from the same start
                                             (-0.24 ns). Diodes are off by default since
                                             f16a538
sixth_d trial   843c390 with a scratch       957 diodes put in ahead of the repair, 207 of
                change: diodes ahead of the  them taken out after legalization as more than
                electrical repair, and any   10 um from their gates; reroute 0 violations
                diode legalized more than    after 10 passes; 82 antenna nets left. The
                10 um from its gate taken    repair's own view after the reroute: setup
                out                          -2.02 ns (TNS -160 ns), worst slew 3.68 ns
                                             at a table port register. Sign-off
                                             was stopped before DRC and LVS, with slack
                                             failing; not kept
signoff_sixth   f16a538 (default: no         Routed repair onward in a copy of sixth_b's
                diodes, no trim), routed     build. Reroute 0 violations after 15 passes;
                repair onward                169 antenna nets. The repair's own view after
                                             the reroute: setup +0.06 ns, hold +0.04 ns,
                                             worst slew 2.52 ns against 2.507
                                             (``u_engine/_0753_/B``), worst capacitance
                                             0.34 pF against 0.30 (``u_vector_input/_3473_``).
                                             Stopped during the own checks at the end of a
                                             session (the final stage had finished); in the
                                             next session ``make signoff`` in the same
                                             clone at 396fde1 (same stage inputs) reused
                                             every stage and ran the own checks and
                                             sign-off: SIGNOFF OPEN, 26 passed, open
                                             antenna (169 nets) and electrical (2 slew
                                             pins on the ``u_engine/_0752_`` nand3_1 net,
                                             2.524 ns against 2.507; 4 capacitance pins,
                                             worst ``u_vector_input/_3473_`` 335.3 fF
                                             against 300); setup +0.058 ns slow, +2.416
                                             typical; hold +0.041 slow, +0.067 typical,
                                             +0.040 fast; clock pin slew 116.9 ps; port
                                             skew 0.153 ns; 63,544 cells, 75.7 mW, IR
                                             drop 0.17%; routing, DRC, LVS, rtl pass.
                                             Clock report: register skew 0.468 ns (fails
                                             the 0.40 ns), macro clocks 0.849 to
                                             0.958 ns ahead
==============  ===========================  ==================================================

The stages up to the detailed route of each sixth_b try and of sixth_c
are those of sixth_b's clean clone of 540442d, whose inputs are the same in content at
the later commits, so ``make signoff`` redid only the routed repair and
the stages after it.

3 Outcome of the round
----------------------

- Antenna (the fifth repair). Diodes ahead of the routed repair's reroute
  cut the antenna nets from 157 to 39 (margin 0.5, sixth_a) and 45
  (margin 0.3, sixth_b and sixth_c), but a diode that legalization puts
  away from its gate and the longer reroute cost setup (-0.39 ns in
  sixth_c against +0.11 ns without diodes from the same start) and left
  the worst slew pins at diodes. A round for the nets left after the
  reroute stalled the router (sixth_a). Five repairs have now missed; the
  item stays open and the diodes are off by default.
- Electrical. Repair at global route 25% inside the limits is in the
  default flow; with diodes on, sixth_c still had 4 slew and 5
  capacitance pins over. It has not yet been measured without diodes.
- Register skew (the third attempt). The trim on extracted parasitics
  brought the register skew to 0.427 ns (sixth_b) but broke setup through
  the hold repair; it is off by default, and the item stays open with
  signoff_fifth's 0.509 ns as the figure of the default flow.
- Best database. signoff_fifth's (flow of 4581a62) stays the best routed
  database: SIGNOFF OPEN with setup and hold met. The default flow of
  f16a538 (global route repair with margin, no diodes, no trim) reached
  the end of its routed repair in run signoff_sixth (setup +0.06 ns in the
  repair's own view, one slew and one capacitance pin still over there,
  169 antenna nets) and was stopped before sign-off. Its sign-off, run in
  the next session on the same build, ended SIGNOFF OPEN with setup
  +0.058 ns and hold +0.040 ns, open on antenna (169 nets) and electrical
  (2 slew and 4 capacitance pins), and a register skew of 0.468 ns in the
  clock report (runs/seventh_run.rst).
