.. Run record: repair on the routed database, trials

Repair on the routed database (trials)
======================================

Aim: repair slew, capacitance, setup and hold on extracted parasitics after
detailed routing, where the routes of the first routed run were far longer
than their global routes (runs/signoff_first.rst). Script:
flow/routed_eco.tcl. All trials read the routed and filled database of run
signoff_first (5_3_fillcell.odb, flow of 171b96e) in a scratch folder, 8
threads (6 for the last).

Parasitics before the repair (kit OpenRCX rules, flow's view of the
functional constraints with scan free): setup WNS -4.81 ns, TNS -903 ns,
hold WNS -1.27 ns, 159 slew and 87 capacitance violations; worst
capacitance at the SRAM read data, ``u_tap_bank_1/u_macro/A_DOUT[39]``,
0.30 pF against 0.06.

Repair
------

``repair_design`` resized 29 cells and inserted 81 buffers on 242 nets.
Setup repair with buffering failed on every net it tried (RSZ-0075,
makeBufferedNet failed, over 1,000 times): with extracted parasitics the
resizer cannot build a buffer tree, so setup repair sizes gates and swaps
pins only. It resized 527 cells and swapped pins on 225 and took the flow's
estimate from -4.05 ns and -568 ns TNS to -3.37 ns and -325 ns; the worst
path, in the rounder behind its late hold clock, is a clock matter. Hold
repair inserted 317 buffers. OpenSTA reports EST-0027 after the first
change: changed nets are timed without wire until the next extraction.

Legalization and routing
------------------------

============  ========================================================  =================================
Trial         What happened                                             Change for the next trial
============  ========================================================  =================================
1             All cells locked before the repair; resized cells         Lock only the cells whose
              stayed locked and overlapped their neighbours             master did not change, after
              (DPL-0033, 260 overlaps)                                  the repair
2             826 new and resized cells legalized (max 86 um);          Reroute the nets of memory and
              2,023 changed nets rerouted with all other wires          port pins too
              kept; the router could not read back its own wires to
              off-grid memory and port pins (DRT-1010, non-orthogonal
              wire) and stopped
3             3,989 nets rerouted; the first router pass reached        Take every signal wire out and
              119,147 violations at 30% (the whole first route:         route again on the updated
              3,394)                                                    global routes
4             All 59,590 signal nets routed again: 19,730               Stopped at the 11th iteration
              violations after the first pass (first route 19,926),     after about 50 minutes
              then 5,034, 4,385, 390, 299, 268, 211, 181, 167, 137
============  ========================================================  =================================

The first route reached no violation at its sixth pass; the repaired one
kept 137 after ten, in the places where the 398 new buffers went into
the crowded channels. The repair on the routed database was kept in the
flow as a stage of its own (``make eco``), but it had not produced a
routed database without violations, so the runs up to signoff_fourth took
their final stage from the detailed route (ROUTED_ECO = 0).

On the floorplan of run signoff_fourth
--------------------------------------

Two trials read the routed and filled database of run signoff_fourth
(flow of cd35054) in a scratch folder, 8 threads.

- eco_first: the setup repair's buffer removal stopped the stage on a net
  whose global route it could not read back (RSZ-0074, net14030 in the
  vector input). Setup repair now sizes and swaps pins only.
- eco_second: before the repair the stage's own extraction read setup WNS
  -0.41 ns, TNS -0.75 ns and hold -0.23 ns, with 6 slew and 6 capacitance
  pins over. Repair resized 11 cells for slew and setup, swapped pins on
  4 and inserted 152 hold buffers; 168 cells were free in legalization.
  All 61,041 signal nets were routed again: 19,992, 5,450, 4,889, 204,
  23, 16, 4, 4 and 0 violations over nine passes, 30 minutes in all.
  After the repair the stage read setup +0.07 ns and hold +0.05 ns, with
  one capacitance pin over (``u_regfile/table_address[7]``, 0.39 pF
  against 0.30).

The stage's extraction read the worst path 0.35 ns better than sign-off
did on the same database (-0.41 against -0.76 ns): the platform's
parasitics file sets the via resistances to a tenth of the kit's and
writes them into the database, and sign-off's slow corner reads 12% more
capacitance. flow/parasitics.tcl now sets both for every stage, and the
stage scales each corner's SPEF. With the reroute converging on this
floorplan, ROUTED_ECO = 1 is the default from commit 296dcfd's successor
on.
