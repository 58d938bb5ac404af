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
