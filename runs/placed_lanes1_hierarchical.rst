.. Run record: placed runs at LANES = 1, flat against hierarchical synthesis

Placed runs at LANES = 1
========================

1. Runs
-------

Four runs took the design at its default of one lane through make place,
while the engine's RTL was still landing. Each gives functional-mode
timing at the slow corner with estimated placement parasitics and ideal
clocks (flow/placed_timing.tcl).

==========================  =====================================================
Run                         Change from the run before
==========================  =====================================================
placed_lanes1_flat          Own setup repair without buffer moves, density limit
                            only during global placement (see
                            placed_lanes2_rebuffer.rst)
placed_lanes1_flat_rtl      Engine RTL with prefix carries in its span adders
placed_lanes1_abc5          ABC target of 5.0 ns in place of 7.3 ns
placed_lanes1_hierarchical  Hierarchical synthesis, constants carried across
                            the boundaries, flat netlist in OpenROAD
==========================  =====================================================

2. Diagnosis
------------

The rebuffer chains were gone after the first change, but three runs in a
row stopped near -1.1 to -1.3 ns. Their worst paths carried little wire.
They were long chains of two-input gates, the shape of a ripple carry
(placed_lanes1_abc5, into a correlator's accumulator)::

    2  0.018  0.083  0.212   3.164 ^ _48300_/X (sg13g2_and2_2)
    1  0.004  0.051  0.080   3.245 v _48315_/Y (sg13g2_nand2_2)
    2  0.014  0.058  0.158   3.403 v _48318_/X (sg13g2_and2_2)
    ...
                                     -1.068   slack (VIOLATED)

The RTL builds that sum as a 3:2 compressor and a carry-select adder whose
carries come from Sklansky prefix trees, so the chain came from synthesis.
A lower ABC target left it in place. Counted at synthesis with no wire,
the flat netlist had 74 levels and 8.1 ns into ``sum_i[30]`` of correlator
0, and a hierarchical synthesis of the same RTL 29 levels and 3.3 ns. The
pair evaluator's cost (70 against 35 levels), the solver's product (48
against 30) and the CORDIC's x (69 against 31) looked the same. Flat
synthesis maps the whole block in Yosys's generic ABC pass before the
Liberty mapping, and rebuilt the adders there. Leaving that pass out
(SYNTH_ARGS = -noabc) made the Liberty mapping fail on an ABC assertion
(aigDup.c:602), so it was not an option.

3. Fix
------

Synthesis is now hierarchical (SYNTH_HIERARCHICAL = 1) with constants
carried across module boundaries (SYNTH_OPT_HIER = 1), which took the
synthesized area from 1.31 to 1.21 mm2 with the macros. OpenROAD links
the netlist flat, so sign-off and the SDC see leaf cells as before. Cell
names now keep their module path, which the unit reports use. The ABC
target of 5.0 ns stays, because ABC times gates alone.

4. Figures
----------

The table below gives each run's placed figures.

==========================  =========  =========  ==============  =======  ============
Run                         WNS (ns)   TNS (ns)   Hold WNS (ns)   Cells    Area (um2)
==========================  =========  =========  ==============  =======  ============
placed_lanes1_flat          -1.306     -39.0      -0.382          48,250   702,421
placed_lanes1_flat_rtl      -1.291     -43.3      -0.562          46,158   682,243
placed_lanes1_abc5          -1.068     -25.0      -0.427          46,532   687,930
placed_lanes1_hierarchical  +0.010     0.0        -0.353          57,974   775,144
==========================  =========  =========  ==============  =======  ============

Hold is shown with ideal clocks and no hold repair, which waits for the
clock tree. The core grew from 1,119.8 x 1,791.7 um to 1,173.1 x
1,878.7 um with the larger netlist, at the same 52% starting utilization.

5. Left open
------------

The last run meets the placed target with 10 ps to spare. Its nearest
paths are in the vector input, where ``head_channel`` selects one of 48
entries of the per-channel tables (460 endpoints within 0.5 ns). The
tables are placed beside the sequencer at the south, 1.2 mm from the
input buffer at the north-west, and the select net needs 1.7 ns of
buffers. No clock tree, routing or extraction was run, and the flow-mode
view (scan_en free, both corners) still shows -0.029 ns on scan_en's
paths to the scan enables, which are timed at the functional period there.

6. Later runs
-------------

The flow was run four more times while the engine's RTL kept changing,
with no change to the flow that affects placement. The figures stay
within the placed target of -0.37 ns and move with the RTL.

=====================================  =========  =========  ==============  =======  ============
Run                                    WNS (ns)   TNS (ns)   Hold WNS (ns)   Cells    Area (um2)
=====================================  =========  =========  ==============  =======  ============
placed_lanes1_hierarchical_rtl1904     -0.062     -0.062     -0.362          58,249   775,877
placed_lanes1_scan_buffers             +0.017     0.0        not kept        ..       not kept
placed_lanes1_rtl_f736cff              -0.056     -0.118     -0.405          57,916   776,035
placed_lanes1_flow_1f5eca2             -0.070     -0.073     -0.574          57,746   776,380
=====================================  =========  =========  ==============  =======  ============

In placed_lanes1_rtl_f736cff the worst path runs from
``u_engine/multiply_bank[1]`` through the tap-word select and the tap
energy's squaring rows into ``u_engine/u_tap_energy/carry_save[60]``, about
2.2 ns of select and buffering ahead of 4.1 ns of rows and tree. The
vector input's 48-entry table select from ``head_channel`` comes next
(+0.055 ns, 371 endpoints within 0.5 ns), then the registered res_ready
into the vector input's ``head_channel`` (+0.106 ns).

runs/placed.png shows that run, with the standard cells coloured by unit:
vector input blue, sequencer and capture cyan, correlators green, rounders
light green, tap energy olive, window orange, pair evaluator red, minimum
compare pink, solver purple, CORDIC lilac, result buffer brown, register
file and tables light pink, macros grey. Cells that synthesis left
unnamed take the unit of a register that they drive
(flow/placed_picture.tcl).

A static drop analysis of the placed_lanes1_hierarchical database
(OpenROAD's analyze_power_grid, typical corner, default switching
activity, the TopMetal1 straps as sources) gave a worst drop of 12.3 mV on
VDD and 17.1 mV on VSS, 1.0% and 1.4% of 1.2 V. It is an estimate with
estimated activity and no clock tree, and the drop of the die grid above
comes on top.
