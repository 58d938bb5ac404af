.. Run record: first placed run at LANES = 2

First placed run at LANES = 2
=============================

1. Run
------

The run took the RTL of the engine and tail as first landed, at LANES = 2,
through synthesis, floorplan, global placement with the scan chains
stitched, repair_design, detailed placement and ORFS's own post-placement
repair_timing (make place). Timing is the functional mode at the slow
corner with estimated placement parasitics and ideal clocks
(flow/placed_timing.tcl).

2. Result
---------

The run reached placement, but the placed timing was far from the target.

========================  ============
Figure                    Value
========================  ============
Setup WNS                 -5.891 ns
Setup TNS                 -1067.1 ns
Hold WNS, ideal clocks    0.043 ns
Standard cells            76,096
Standard cell area        1,054,827 um2
========================  ============

3. Diagnosis
------------

The worst path ran from ``u_solver.step[0]`` to
``u_solver.product_high[8]`` and held 37 ``rebuffer*`` cells of
sg13g2_buf_1 in series, 5.0 ns of the 12.6 ns arrival::

    1  0.005  0.058  0.238   7.054 ^ rebuffer35200/X (sg13g2_buf_1)
    ...
    1  0.008  0.063  0.119  11.897 ^ rebuffer35160/X (sg13g2_buf_1)
                                     -5.891   slack (VIOLATED)

ORFS's repair_timing had strung them on a side path, and the detailed
placement that follows it left them on the critical one (314 rebuffer
cells in the block). The same run also emptied the density zone in the
middle of the western strip. Global placement had filled it to 30%, under
its 50% limit, but the detailed placer takes any blockage as a hard one
and moved every cell out of it.

4. Fix
------

Two changes went into the next run. The flow's own repair step
(flow/placed_repair.tcl) runs setup repair with the moves unbuffer,
sizeup, swap and clone (SETUP_MOVE_SEQUENCE), so that no buffer chains
are made. The density limit is taken off right after global placement
(flow/after_global_place.tcl), so that legalization keeps what global
placement made of it. The next run was also made at LANES = 1, which the
design took as its default after the cell counts of this synthesis
(runs/cell_counts.rst).

5. Not checked
--------------

No clock tree, routing or hold repair was run. The flow files were not
yet committed when this run was made.
