.. Run record: the table read ECO on release 1.4's final database

The table read ECO on release 1.4's final database
==================================================

1 Fault and mend
----------------

Release 1.4 answered a table read with OKAY and data 0 when a core reset
arrived in the ``clk`` cycle after the core's acknowledgement. The read
word register loaded in every cycle from a select that the core reset
clears at once (the table choice), while the acknowledgement and its
status have no reset and the AXI side sees the core reset only two
``s_axi_aclk`` edges later through its synchronizer. A TABLE_DATA_HI read
also advanced TABLE_ADDR, as after any OKAY. The mend loads the word only
in the select state, so that it holds until the next table read
(specification, section 6.1; interface, section 4.3). It is an RTL patch
of the table port, applied by ``make`` to a copy of the frozen RTL.

The testbench patch adds run ``test=table_resets``: a read of each table
and each half with a core reset of the minimum length (8 ``clk`` cycles)
asserted in each ``clk`` cycle from the take to four cycles past the
latest answer, at three phases, 342 trials. On the frozen RTL with only
the testbench patch (run eco_fault_a, the configuration's planted fault)
it printed

::

    BENCH FAIL table 0 word 71 low half, core reset 8 cycles and 0.29 ns after the take: OKAY with data 00000000, expected 4200cc46 (cycle 16959)
    table resets: 342 trials, 144 SLVERR, 198 OKAY
    BENCH FAIL 18 failures in test table_resets

and all 18 failures lie at offset 8, for every table, both halves and all
three phases. With the mend every sweep ends with 0 failures and the run
prints BENCH PASS (run eco_bench_a: 14 bench items, 100% of lines and
branches, 30 of 30 and 20 of 20 mutants).

2 Rehearsal on the detailed route
---------------------------------

The ECO script (specification, section 7.8) was first run on a copy of
the frozen build's ``5_3_fillcell.odb`` (trial eco_rehearsal_a, 4
threads). Its extraction ahead of the edit made the detailed router stop
at the start of its first pass:

::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.96, 1040.76) end=(28.32, 1040.34), layer Metal3 on net res_data[68]
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(605.52, 845.25) end=(606.24, 843.36), layer Metal2 on net table_gram_data\[0\]

Each of the 30 wires named begins at a port of the west or south edge or
in a memory's pin row. Without the extraction (trial eco_rehearsal_b) the same route
went from 1,632 violations after the first pass to 0 after the fifth, in
about 20 minutes at 4 threads beside two other runs. The step therefore
extracts only after the database is written, and any miss on that
extraction stops it. The rehearsal's own judgement found the misses of
the database before the routed repair (82 slew pins, 13 antenna nets),
none on a new net.

A new run of the patched RTL from synthesis (trial patched_rtl_a, 7
threads, at low priority) was started beside the rebuild as a fallback in
case the ECO could not be closed. It was stopped in its detailed route
once the second rehearsal had routed clean.

3 Rebuild of release 1.4
------------------------

The frozen design was built again from every stage in the working
checkout (run rebuild_1_4_c, 7 threads, stage inputs as at 265563c and
since, beside the other runs of this record). ``signoff run
signoff/berneray_mme.toml`` printed

::

    SIGNOFF PASS berneray_mme: 30 passed; not applicable: frozen, rebuilt, levels, faults

in 22.5 minutes, and all 15 figures of ``runs/signoff.csv`` came out equal
(setup +0.089314 ns, hold +0.044449 ns, power 71.309 mW, 55,513
synthesized cells). ``make own-checks`` gave the exits of release 1.4:
every check 0 but the clock report, 2, on the ``clk`` register skew of
0.406 ns. ``make crossing-margins`` on its final database gave the
margins of the integration notes, section 3.

4 The ECO on the final database
-------------------------------

Run table_read_eco_a ran ``make eco-final`` on rebuild_1_4_c's
``6_final.odb`` (7 threads, beside the frozen sign-off and own checks). The
edit added the 73 cells and the legalizer moved only them. The detailed
route of the 202 touched nets needed its stubborn-tile passes:

=========  ==========
Pass       Violations
=========  ==========
0          1,867
1          1,211
2          1,217
3          47
4          4
5          3
6          3
7          0
=========  ==========

Its extraction then stopped the step:

::

    table_read_hold: setup 0.095 ns, hold -0.220 ns, 0 slew, 0 capacitance, 0 fanout, 0 antenna misses
    Error: table_read_hold.tcl, 232 table_read_hold: the extraction after the edit finds a miss

The hold miss is at the Gram memory's ``A_DIN[0]`` at the slow corner, from
``u_table_port/gram_port[0].write_data[0]``, whose clock arrived at
1.89 ns against 2.22 ns in the frozen design. The register clock root net
``clk_regs_root`` from ``clk_root_delay_0`` lost its vertical segment of
about 790 um between y = 215 um and y = 1,003 um: its wire is 314 um long
against 1,099 um, its ends still at both pins, and its capacitance read
0.05 pF against 0.16 pF. ``clknet_2_3_1_clk_regs`` (599 um against
864 um) and ``clknet_6_53_0_clk_regs`` (388 um against 573 um) shortened
too. The router counts no open as a violation, so it ended with 0. Their
guides are the frozen design's, so the incremental global route did not
change them. In the rehearsal on the detailed route the same root net kept
its 1,101 um.

The second trial (table_read_eco_b, the same start database and 7
threads) also took out the wires of the 1,758 clock trunk nets that carry
a non-default rule, so that the router lays them again from their own
guides, 1,960 nets in all. The route went from 7,004 violations after the
first pass to 1,420, 921, 97 and 0 after the fifth, and the extraction
found no miss:

::

    table_read_hold: setup 0.096 ns, hold 0.046 ns, 0 slew, 0 capacitance, 0 fanout, 0 antenna misses

``make clock-report`` on that database and its extraction printed
``clock report: PASS``: ``clk`` register skew 0.392 ns (0.406 ns in
release 1.4), ``s_axi_aclk`` 0.181 ns, memory clocks 1.025 to 1.120 ns
ahead, fanout 8 at most and no clock leaf net across a memory. The ECO's
script takes the clock trunk nets along as in this trial.

5 The ECO's final stage and sign-off
------------------------------------

Run table_read_eco_c was the first ``make eco-final`` from the committed
script (7 threads, on rebuild_1_4_c's ``6_final.odb``). Its route went
through the same passes as trial table_read_eco_b (7,004, 1,420, 921, 97
and 0 violations) to the same extraction, and its final stage wrote the
database, GDS, netlist and parasitics. ``make eco-own-checks`` and
``signoff run signoff/berneray_mme_eco.toml`` on it then stopped on the
names: the script had given each new net the name of its new cell, and
the written Verilog netlist declares both in one scope.

::

    final.v:70922: ERROR: Cannot add cell `\eco_table_hold_0' because a signal with the same name was already created at final.v:63029.7-63029.23!

Yosys and Icarus Verilog stopped on the netlist (equiv, rtl, structure,
crossings, frozen, power, ir and the gate simulation; the scan flush,
four-state reset and stall freeze checks), and the parasitics check found
44 loaded nets without parasitics (the new nets, whose SPEF names map to
the cells). Its other checks passed, DRC and LVS among them. The script's
new nets now take names of their own (``eco_table_hold_net_N``,
``eco_table_select_root_net``, ``eco_table_select_net_N``; commit 189c118).

Run table_read_eco_d repeated ``make eco-final`` with that script (7
threads, the same start). Its route went through the same five passes to
0 violations, and its extraction gave

::

    table_read_hold: setup 0.096 ns, hold 0.046 ns, 0 slew, 0 capacitance, 0 fanout, 0 antenna misses

On its final database:

- ``make eco-own-checks`` (run eco_own_b): every own check exits 0, the
  scan flush through the eight chains, the four-state reset, the stall
  freeze on the final netlist, the dead-cell and hold delay cell checks,
  each fault check, and the clock report:

  ::

      clock          leaves   min ns  mean ns   max ns  skew ns   nets   fanout
      clk              5741    2.267    2.407    2.659    0.392   2855        8
      s_axi_aclk        207    2.615    2.759    2.796    0.181     73        8
      clock report: PASS

  with the memory clocks 1.025 to 1.120 ns ahead, fanout 8 at most, 41
  antenna diodes on clock nets and no clock leaf net across a memory. The
  ``clk`` register skew is 0.392 ns against 0.406 ns in release 1.4: the
  clock trunk nets that the router laid again from their guides.
- ``signoff run signoff/berneray_mme_eco.toml --record`` (run
  eco_signoff_b, beside the own checks and views) printed

  ::

      SIGNOFF PASS berneray_mme_eco: 31 passed; not applicable: rebuilt, levels, record

  and wrote its 15 figures to ``runs/signoff.csv`` (setup +0.096192 ns,
  hold +0.045854 ns, power 71.316 mW, 55,685 synthesized cells). Its
  frozen check kept ports, pins, pin order, outline, placement and clock
  trees and measured 73 cells added, 0 removed, resized or moved, and
  1,633 nets rerouted; the equivalence check proved the final netlist
  against the ECO's synthesis (5,944 of 5,944 registers, 123 of 123
  outputs, 1,628 of 1,628 memory inputs, with scan off), and the gate
  simulation passed the ten bench runs, the 48-channel workload and
  ``table_resets`` among them, on the synthesized and the final netlist,
  each from four start states. The
  goals of the change (specification, section 7.8) were added after this
  run from those figures' meaning, with bounds from the patch alone.

=======================================  ==============  ====================
Figure                                   Run             Result
=======================================  ==============  ====================
Setup, slow, typical, fast (``func``)    eco_signoff_b   +0.096, +2.527, +2.857 ns
Hold, slow, typical, fast (``func``)     eco_signoff_b   +0.122, +0.109, +0.046 ns
Scan shift setup (slow), hold (fast)     eco_signoff_b   +18.372, +0.046 ns
Clock pin slew (typical)                 eco_signoff_b   70.1 ps
Port register skew                       eco_signoff_b   0.172 ns
Placed cells, logic cells, registers     eco_signoff_b   64,467, 48,289, 5,944
Power on the workload                    eco_signoff_b   71.316 mW
Static IR drop                           eco_signoff_b   0.14% (1.66 mV)
Router and DRC violations                eco_signoff_b   0, 0
Cells added, removed, resized, moved     eco_signoff_b   73, 0, 0, 0
Nets rerouted                            eco_signoff_b   1,633
``clk`` register skew (own report)       eco_own_b       0.392 ns
=======================================  ==============  ====================

6 make signoff on the ECO
-------------------------

Run eco_make_signoff_a was ``make signoff`` at 7cc6056 (the goals of
section 5 in the ECO's configuration, the recorded figures committed, the
target as it now stands) in the working checkout, on the builds of runs
rebuild_1_4_c and table_read_eco_d, 54 minutes beside the views and the
crossing margins. Every stage was up to date by its content hash, so no
stage ran again. It printed

::

    SIGNOFF PASS berneray_mme: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own check exits: every one 0
    SIGNOFF PASS berneray_mme_eco: 32 passed; not applicable: rebuilt, levels

and exited 0. The ECO's record check passed on all 17 items and its goals
check on all nine, among them 73 cells added (at least and at most 73), 0
removed, resized and moved, and 1,633 nets rerouted (at most 1,960).

``make -j3 views views-check views-check-fault`` with ``VIEWS_ODB`` and
``VIEWS_GDS`` in the ECO's results folder (run views_table_read_eco)
wrote all 22 views of the ECO's database, every check passed, and each
failed on its planted fault. ``make crossing-margins`` on the ECO's
database and extraction (run eco_crossing_a) gave the margins of the
integration notes, section 3, within 8 ps of rebuild_1_4_c's, and the
same tolerated skew (0.118 ns late, 0.179 ns early, fast corner).

7 Not run or not met
--------------------

- No clean checkout has built and signed off the ECO. Its runs used the
  working checkout's build of run rebuild_1_4_c, and a clean build of
  every stage takes about four hours at 7 threads before the ECO's hour.
- ``make compare-builds`` was run on neither rebuild_1_4_c nor the ECO.
  The ECO's layout was laid twice from one start (table_read_eco_c and
  table_read_eco_d) with the same router passes and the same extraction,
  but the two differ in the new nets' names and were not compared.
- The ``clk`` register skew of 0.392 ns is 8 ps inside its limit, and it
  comes from the clock trunk nets routed again, not from a change to the
  tree. Another route of those nets can move it back over 0.40 ns.
- The views were made with the views folders' defaults overridden, before
  ``make views`` took the ECO's database by default. The commands are the
  same.
- The new run of the patched RTL (trial patched_rtl_a) was stopped in its
  detailed route and gives no figures.
