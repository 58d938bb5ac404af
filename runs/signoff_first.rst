.. Run record: first whole sign-off run

First whole sign-off run
========================

1. Run
------

The flow of commit 171b96e took the design from the clock tree database
through the own global route step, detailed routing on 14 threads (1,020 s,
no violation left), fill cells, the final report and the GDS. The whole
``signoff run signoff/berneray_mme.toml`` then ran on that database and GDS
in about 18 minutes, and ``make own-checks`` ran beside it. The verdict was
SIGNOFF FAIL. Apart from the pending rows of checks that had never run
before, which now pass and are dropped, the failures are those below.

2. Passed
---------

lock, design, bench (13 of 13, on the RTL), coverage (100% of lines and
branches), mutants (30 of 30, 20 of 20), gatesim (the bench on the
synthesized and the final netlist, from random and all-ones starts), size,
equiv, rtl, structure, crossings, placement, macros, grid, routing (no
router marker, 3.55 m of wire, 383,849 vias), power (63.6 mW on the
workload), ir (0.18%, 2.2 mV), drc (no marker of the kit's main rules), lvs,
corners, parasitics, sdc, constrained and exceptions.

3. Failed
---------

=============  ===========================================================
Check          Figure
=============  ===========================================================
slack          setup -5.806 ns slow (1,350 of 10,786 endpoints), -0.475 ns
               typical; hold -1.457 ns slow, -0.877 ns typical, -0.523 ns
               fast
clocks         port register skew 0.513 ns (limit 0.5); clock pin slew
               509 ps typical (limit 150) on 102 pins
electrical     464 pins over their slew limit at the slow corner; SRAM read
               data loads up to 335 fF (limit 64 fF)
antenna        238 nets over the kit's ratios
goals          49,204 and 1,076 cycles against the two-lane 24,700 and 600
record         no row yet (recorded after this run)
=============  ===========================================================

4. Diagnosis
------------

The worst setup path starts at the rounder's held register, whose clock
comes through the rounder's hold clock gate:

::

    u_engine/rounder[0].u_rounder/u_hold_gate/u_cell/GCLK (sg13g2_slgcp_1)  cap 0.31 pF  slew 1.97 ns  1.48 ns
    u_engine/rounder[0].u_rounder/held_i[11]$_DFF_P_/CLK                      4.73 ns
    u_engine/rounder[0].u_rounder/value_i[11]$_SDFF_PP0_/D                     slack -5.81 ns

The clock gate, the smallest of the kit's, drives a long net to the root
buffer of its branch, so that branch reaches its registers at 4.7 to 4.9 ns
against a mean of 2.58 ns. The same skew gives the worst hold paths, from
the correlators into those registers. The clock report on the flow's
extracted parasitics shows the macro branch at 3.0 to 3.1 ns, behind the
registers rather than 0.8 ns ahead of them, because its long chain routes
slower than placement estimated. The remaining setup misses are the pair
evaluator's nets that cross the Gram memory (global route record).

The electrical misses sit at the macro pins: the read data of each SRAM
drives its capture register across the channel, and the address and data
inputs are driven from the logic west of the column.

5. Recorded run
---------------

With the pending list narrowed to the checks that fail, the whole run was
repeated with ``--record``, which wrote runs/signoff.csv. Its verdict:

::

    SIGNOFF OPEN berneray_mme (not signed off): 24 passed; open: antenna, slack, clocks, electrical, goals;
    not applicable: frozen, rebuilt, levels, faults, record

Every figure equalled the first run's (setup -5.8059 ns, hold -1.4569 ns,
63.622 mW, 3.5548 m of wire).

6. Next
-------

Hold the pair evaluator and the capture registers to their side of each
macro (regions or placement blockages, review finding SR-5), give each clock
gate a buffer at its output before the tree is built, size the macro branch
on the global-route parasitics, and repair antennas after global routing
with a margin.

7. Replay from a clean checkout
-------------------------------

A clean clone of commit a426f10 (which records this run) ran
``make signoff FLOW_CORES=6`` from synthesis to the end, with no build
folder: about 2 h 35 min beside other runs. Its own checks passed the scan
flush of all eight chains (633 and 634 flops), the four-state reset
simulation and the stall freeze on the final netlist, each planted fault
was seen, and the clock report failed as listed in signoff/pending (macros
-0.474 to +0.042 ns ahead, ``clk`` skew 2.560 ns). The whole sign-off run
gave the same verdict,

::

    SIGNOFF OPEN berneray_mme (not signed off): 24 passed; open: antenna, slack, clocks, electrical, goals;
    not applicable: lock, frozen, rebuilt, levels, faults

and every figure it printed equals this run's (setup -5.8059 ns, hold
-1.4569 ns, 63.622 mW, 3.5548e+06 um of wire, 8.7838e+05 um2 of cells),
although this run used 8 threads up to global routing and 14 for detailed
routing.
