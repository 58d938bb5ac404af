.. Run record: first clock tree runs

First clock tree runs
=====================

1. Runs
-------

The clock tree step (flow/clock_tree.tcl) was run four times on the placed
database of commit a1ab234's flow (placed WNS -0.070 ns). Each run takes the
SRAM clock pins off ``clk``, builds the register trees with at most 8 loads
on a net, adds the macro branch and the ``s_axi_aclk`` root chain, reads the
constraints again with the tree built, and repairs at both corners.

2. Stock tree
-------------

With the macros left on the tree and no branch of their own, the tree
builder put the macros at 0.64 ns and the registers between 0.97 and 2.81 ns
at the slow corner. The tree builder added about 1 ns of delay buffers
ahead of the ungated registers to balance them against the 42 gated
branches. A single buffer from the ``clk`` pin to the six macros put them
2 ns ahead, with 0.42 ns of slew at the macro pins.

3. Clock gates moved by the tree builder
----------------------------------------

The first run with the macro branch reported a setup slack of -3.04 ns on
the stall path into the tap energy's clock gate:

::

    u_result_buffer/ready_q$_DFF_PN0_/CLK   2.418
    u_engine/_0978_/Y (sg13g2_nor4_1)       10.574   cap 0.172 pF, slew 4.399 ns
    u_engine/u_tap_energy/u_multiply_gate/u_cell/GATE    -3.044 slack

The same path had 1.906 ns of slack on the placed database, where the NOR4
drove 0.041 pF. The tree builder had moved all 42 clock gates next to their
registers (this one from 431.5, 895.9 um to 333.8, 1549.8 um), so the
enable nets became hundreds of microns long and no step repaired them. The
clock tree step now runs repair_design before repair_timing, which buffers
those nets.

4. Test ports in the flow
-------------------------

The flow reads the functional constraints with ``scan_en`` and
``test_mode`` free. After the tree, 848 endpoints failed setup by a few
tens of picoseconds on scan enable and on the reset bypass of test mode,
and the recovery check through the bypass failed by 0.82 ns. Sign-off never
times either path at 7.3 ns: func holds both ports, and shift times at
40 ns with the resets held high. constraints/flow_test_ports.sdc gives these
paths four ``clk`` cycles in the flow only. A first version of that file set
``-hold 3`` without ``-end``, which moved the hold check of the
``clk`` to ``s_axi_aclk`` paths by three ``clk`` cycles and gave a hold
slack of -21.5 ns. Both multicycles now count in end clock cycles.

5. Result
---------

The fourth run met setup and hold at both corners with placement
parasitics.

=====================================  =========  ==========
Figure (slow corner, placement RC)     First run  Fourth run
=====================================  =========  ==========
Setup WNS                              -3.044 ns  0.003 ns
Setup violations after the tree        848        24 (then 0)
Hold violations, then buffers          754, --    388, 279
Mean ``clk`` register latency          2.36 ns    2.36 ns
Macro clock lead (9 stages)            0.754 ns   0.754 ns
``s_axi_aclk`` latency (19 stages)     2.35 ns    2.35 ns
=====================================  =========  ==========

The register skew of ``clk`` is 0.50 ns (2.23 to 2.73 ns, clock report of
scripts/clock_report.tcl on 4_1_cts.odb), most of it between the gated and
the ungated branches. It was left as it is: setup and hold met after repair.

6. After routing
----------------

On the extracted parasitics of the final database the clock report
(``make own-checks``) read a register skew of 2.56 ns for ``clk`` (2.318 to
4.878 ns) and the macro clock pins 0.47 ns behind to 0.04 ns ahead of the
mean register leaf. The rounder's hold clock gate drives a 0.31 pF net with
1.97 ns of slew, and the macro branch's long chain routes slower than
placement estimated (first sign-off run record).
