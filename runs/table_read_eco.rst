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
script now takes the clock trunk nets along as in this trial. Its final
stage, the other own checks and the ECO's sign-off were not run on it.

5 Not run or not met
--------------------

- The ECO's final stage, sign-off, own checks but the clock report,
  hand-off views and picture were not made: run table_read_eco_a stopped,
  and trial table_read_eco_b ended with this session. ``make eco-final``
  from the committed script repeats trial table_read_eco_b's commands.
- The ECO's goals (cells added, removed and moved, nets rerouted) are
  derived in the specification, section 7.8, but not yet in the ECO's
  configuration, since no run has measured them.
- ``make compare-builds`` was not run on rebuild_1_4_c: its equality with
  release 1.4 rests on the 15 recorded figures and the own-check exits.
- The new run of the patched RTL (trial patched_rtl_a) was stopped in its
  detailed route and gives no figures.
