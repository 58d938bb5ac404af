.. Run record: the fifth round of closure, trials and runs

Fifth round of closure
======================

This round worked from the records of run signoff_fourth
(runs/fourth_run.rst): setup -0.762 ns at the slow corner on 207
endpoints, hold -0.274 ns at two memories whose clocks came out late, 47
slew and 14 capacitance pins, 178 antenna nets and the rtl item. Trials
ran in scratch folders on signoff_fourth's databases; the full runs are
``make signoff`` on clean clones, with an emptied environment.

1 Findings from signoff_fourth's database
------------------------------------------

- Setup. 200 of the 207 misses started at the vector input's
  ``head_channel`` register and ran through the 6-to-48 channel decoder and
  its fanout buffers (about 1.0 ns) into the next-word and pending lookups,
  the buffer's pop and load, the 240 exponent registers and the clock gates
  of the tap banks' port registers. The others: a register file
  ``transaction_index`` bit to the table port's kernel mask registers
  (-0.257 ns, an ``sg13g2_inv_1`` driving 177 fF) and ``ready_q`` to four
  clock gates (-0.130 ns, an ``sg13g2_nor3_1`` driving 159 fF with a
  3.07 ns slew).
- Hold at the BOC kernel and Gram memories. The macro branch's spine net
  reached their leaf buffers late: the leaf buffer delay was 0.526 ns at
  the BOC kernel against 0.257 ns at tap bank 0 on sign-off's parasitics,
  and the registers at those pins were also early leaves of the register
  tree (2.089 ns against a mean of about 2.45 ns).
- Flow against sign-off. The flow's own extraction read the worst setup
  path at -0.41 ns where sign-off read -0.762 ns. The platform's
  parasitics file sets via resistances of 2 ohm a cut and writes them into
  the database, against 20 ohm in the kit's technology LEF, and sign-off's
  slow corner reads 12% more capacitance than the extraction.
- rtl. Synthesis removed 21 registers of the pair evaluator's compressor
  rows whose next state is constant (Booth sign-extension constants); the
  RTL's copies of them start free in the comparison.
- Electrical. Four ``scan_in`` ports had no port buffer: the RTL leaves
  them unread, so buffer_ports put none there before stitching.

2 Trials on signoff_fourth's databases
--------------------------------------

======================  ==========================================================
Trial                   Result
======================  ==========================================================
eco_first               Repair on the routed database stopped in setup repair's
                        buffer removal (RSZ-0074); removal left out
                        (runs/routed_repair_trial.rst)
eco_second              Full reroute after the repair reached no violation at the
                        ninth pass, 30 min at 8 threads; ROUTED_ECO = 1 became
                        the default
cts_legs                Macro branch in legs (flow/clock_tree.tcl) on
                        signoff_fourth's placement: macros 1.066 ns ahead, within
                        0.14 ns of each other (placement parasitics)
cts_trim                The skew trim added: 99 leaf nets, 115 buffers, leaf-net
                        means within 0.345 ns
antenna_pairs           Diode-only antenna repair on the global routes: the
                        detailed router stalled at about 650 violations, Metal4
                        shorts with the memories' supply pins
                        (runs/antenna_trial.rst)
======================  ==========================================================

3 Full runs
-----------

Each run is a clean clone of its commit through ``make signoff``.

fifth_a (7d17e2e, 8 threads). First run with the decoded head select,
the macro legs, the sign-off parasitics in every stage, the skew trim and
the repair on the routed database. Placed +0.409 ns (ideal clocks); the
trim took 184 leaf nets and 196 buffers; macros 1.066 ns ahead after the
tree; global route with no overflow, repaired to setup -0.27 ns (TNS
-1.37 ns) and hold -0.16 ns, against -0.68 ns, -19.5 ns and -0.44 ns in
signoff_fourth. The detailed router went 19,480, 5,837, 5,264, 454, 245,
211, 191, 186, 170, 167 and 167 over eleven passes, nearly all Metal4
shorts and spacing with VDD and VSS over the kernel memories (x 810 to
913 um, y 1,079 to 1,315 um), where signal wires squeezed between the
memories' Metal4 supply pins. It was stopped. A Metal4 routing obstruction
over each memory followed (c2b3605).

fifth_b (9a5c2fe, 7 threads). As fifth_a, with the pair evaluator's
constant bits wired. The trim took 899 leaf nets and 1,883 buffers;
repaired global route -0.50 ns (TNS -2.88 ns), hold -0.06 ns. It was
stopped in the second pass of the detailed route, to free its threads for
the run below, since it lacked the Metal4 obstruction.

fifth_c (c2b3605, 8 threads, 109 min to the verdict). As fifth_b, with the
Metal4 obstruction and the scan input buffers. Placed +0.373 ns. The trim
took 662 leaf nets and 1,471 buffers, since the latest leaf (2.924 ns) set
its floor near the mean; macros 1.072 ns ahead after the tree. Global
route with no overflow, first -1.42 ns (TNS -152 ns), repaired -0.57 ns
(TNS -10.24 ns), hold -0.12 ns. The detailed router reached no violation
at its fourteenth pass. The repair on the routed database read setup
-0.24 ns (5 endpoints) and hold -0.02 ns on its extraction, sized 2 gates
and inserted 62 hold buffers and one electrical buffer; its full reroute
again reached no violation at the fourteenth pass.

Sign-off: SIGNOFF FAIL, 21 passed; failed rtl, routing, drc, slack and
clocks; open antenna and electrical. The slack and rtl checks found
nothing to fail: setup +0.099 ns slow, +2.348 ns typical, hold +0.050 ns
slow, +0.075 ns typical, +0.048 ns fast; they failed only because their
pending rows had nothing left under them. Routing failed on 9,476
minimum-area violations on Metal2 to Metal4 and 9 Metal2 spacing
violations, and DRC on 4 M2.b markers: the repair stage wrote its
database after its extraction, which drops the router's patches. The
clock pin slew was 164.7 ps at the typical corner on the six registers
behind one skew chain's ``sg13g2_buf_4`` (limit 150 ps). 10 slew pins
(worst 2.822 ns against 2.507 ns) and 4 capacitance pins (318 fF against
300 fF) were over, and 155 antenna nets. Own checks: scan flush,
four-state reset and stall freeze passed with their faults; the clock
report failed on register skew, 0.506 ns against 0.40 ns, with all six
macros 0.877 to 0.991 ns ahead (was 0.734 to 1.030 ns). 63,460 placed
cells, 73.2 mW on the workload (clock 36.5 mW, was 28.9 mW).

fifth_d (eef8d90, 7 threads). As fifth_c with the trim measured from the
99th percentile of the register latencies: 632 leaf nets and 951
buffers; repaired global route -0.19 ns (TNS -0.63 ns), hold -0.03 ns;
the detailed router reached no violation at its 34th pass. It was stopped
in the repair's reroute to free its threads, and the trim's reference went
back to the latest leaf, so that run fifth_c's clone could redo only the
routed repair (4581a62).

4 Run of record: signoff_fifth
------------------------------

Run fifth_c's clone took commit 4581a62, which changed only the repair on
the routed database (database written before its extraction, the skew
chains' last buffers sized to ``sg13g2_buf_8``, electrical repair 15%
inside the limits) and put the skew trim's reference back to the latest
leaf as in c2b3605. ``make signoff FLOW_CORES=8 SIGNOFF_ARGS=--record`` in
that clone found every earlier stage's inputs unchanged by content and
redid the repair, the final stage, the own checks and sign-off, in 60
minutes. Its pending rows were those of commit 71b508b.

The repair read setup -0.24 ns and hold -0.02 ns on its extraction, sized
662 chain buffers, repaired 34 nets for slew and capacitance, sized 2
gates for setup and inserted 105 hold buffers; 784 cells were free in
legalization. The reroute of all signal nets reached no violation at its
fourteenth pass.

Verdict: SIGNOFF OPEN, 26 passed; open antenna and electrical, each on its
pending row. Routing, DRC, LVS, rtl, slack and clocks pass.

============================  ==============  ==============  ==============
Figure (sign-off)             signoff_fourth  fifth_c         signoff_fifth
============================  ==============  ==============  ==============
Setup WNS, slow               -0.762 ns       +0.099 ns       +0.111 ns
Setup WNS, typical            +2.336 ns       +2.348 ns       +2.325 ns
Hold WNS, slow                -0.274 ns       +0.050 ns       +0.049 ns
Hold WNS, typical             -0.177 ns       +0.075 ns       +0.078 ns
Hold WNS, fast                -0.106 ns       +0.048 ns       +0.047 ns
Clock pin slew, typical       123.5 ps        164.7 ps        92.2 ps
Port register skew            0.244 ns        0.185 ns        0.167 ns
Slew pins over, slow          47              10              10
Capacitance pins over, slow   14              4               2
Antenna nets                  178             155             157
Router violations             0               9,485           0
DRC markers                   0               4               0
Placed cells                  61,089          63,460          63,506
Power on the workload         65.2 mW         73.2 mW         75.7 mW
Clock power                   28.9 mW         36.5 mW         39.0 mW
Static IR drop, VDD           0.17%           0.19%           0.17%
============================  ==============  ==============  ==============

Own checks: scan flush of the 8 chains (743 flops each), four-state reset
and stall freeze on the final netlist pass, each with its fault seen. The
clock report fails on register skew alone: 0.509 ns against 0.40 ns (min
2.318, mean 2.542, max 2.827 ns), with the six macro clocks 0.842 to
0.967 ns ahead. The clock power rose by about 10 mW with the 1,471 skew
buffers and the buffers at the chains' ends.

Run views_fifth then ran ``make views``, ``make views-check`` and ``make
views-check-fault`` on this database in the same clone (71b508b, 8
minutes at 4 threads): every view written, the LEF, pin order and all six
Liberty checks pass, and each fails on its planted fault. The pin order
equals runs/berneray_mme.pins.

5 Release bars, as a check (release_check)
-------------------------------------------

``signoff run signoff/berneray_mme.toml --release --out
build/signoff-release`` on the database of run signoff_fifth, in its clone
at 71b508b, 12 minutes. It printed: SIGNOFF FAIL berneray_mme (not signed
off): 26 passed; failed: antenna, electrical, record; not applicable:
lock, frozen, rebuilt, levels, faults. Under the release bars the pending
rows do not hold antenna and electrical open, and the check record failed
because that clone's runs/signoff.csv still held run signoff_fourth's
figures (cell area, hold slack and power differ); runs/signoff.csv now
holds signoff_fifth's. This is not release 1.0: it was not made from a
fresh clone of a release commit.

6 Not run
---------

``make signoff`` on a fresh clone of the final commit, and release 1.0,
were not made in this round.
