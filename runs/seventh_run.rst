.. Run record: seventh round (electrical closure and release 1.0)

Seventh round: the last slew and capacitance pins, and release 1.0
==================================================================

1 Starting point
----------------

Run signoff_sixth (flow of f16a538: global route repair 25% inside the
limits, no antenna diodes, no skew trim) was finished on its own build in
this round: ``make signoff`` in the same clone at 396fde1, whose stage
inputs equal f16a538's, reused every stage and ran the own checks and
sign-off (runs/sixth_run.rst). It ended SIGNOFF OPEN, 26 passed, open on
antenna (169 nets) and electrical: 2 slew pins on one net,
``u_engine/_0752_/Y`` (sg13g2_nand3_1) to ``u_engine/_0753_/B`` 300 um
north, 2.524 ns against 2.507 ns, and 4 capacitance pins,
``u_vector_input/_3473_/X`` and ``_3463_/X`` (sg13g2_mux2_1, 335.3 and
303.3 fF against 300 fF) and ``place17571/X`` and
``u_table_port/place17573/X`` (sg13g2_buf_2, at their 600 fF). Setup
+0.058 ns and hold +0.040 ns at the slow corner; clock report register
skew 0.468 ns.

2 Finding
---------

The routed repair's log showed the cause. Its ``repair_design`` works on
the extracted parasitics; it warned EST-0027 (no estimated parasitics,
wire load models for new nets), listed 12 slew and 10 capacitance pins
inside its 15% margin, resized 5 gates and inserted no buffer. Every pin
that sign-off found over was in its view before the repair, over or
within 3% of the limit: the repair could size a sg13g2_mux2_1 or a
sg13g2_buf_2 but did not, and the kit has no stronger sg13g2_nand3.

Fix (d36a3a4): ``flow/eco_electrical.tcl`` after ``repair_design``. Every
pin within ``ECO_ELECTRICAL_MARGIN`` (default 0.10) of its slew or
capacitance limit at either corner, from ``report_check_types`` (each line
of the report must be understood, and a list cut at its count must end
beyond the margin), is taken to its net's driver; the driver gets the next
drive strength of its cell, or, with none in the kit, a sg13g2_buf_4 at the
driver takes over the net. On signoff_sixth's routed database the step
found 9 pins and, with legalization of the changed cells, placed them
all (unit trial elec_unit, 4 threads, no reroute).

3 Runs
------

===============  ===========================  ==================================================
Run              Flow                         Outcome
===============  ===========================  ==================================================
seventh_a        d36a3a4, routed repair       11 pins within the margin: 5 drivers sized
                 onward in a copy of          (2 sg13g2_mux2_1 to _2, 2 sg13g2_buf_2 to _4,
                 signoff_sixth's build        a sg13g2_buf_1 to _2), 3 sg13g2_buf_4 on the
                 (7 threads)                  three sg13g2_nand3_1 nets. Reroute 0 violations
                                              after 27 passes (15 in signoff_sixth). The
                                              repair's view after the reroute: setup
                                              +0.10 ns, hold +0.04 ns, every slew and
                                              capacitance pin within its limit. Sign-off:
                                              SIGNOFF FAIL, 26 passed; electrical passes on
                                              every item and fails only because its pending
                                              row had nothing left to cover; antenna open
                                              (180 nets). Setup +0.103 ns slow, +2.427
                                              typical; hold +0.038 slow, +0.063 typical,
                                              +0.043 fast; clock pin slew 120.5 ps; port
                                              skew 0.158 ns; 63,551 cells, 75.7 mW, IR drop
                                              0.17%; routing, DRC, LVS, rtl pass. Clock
                                              report: register skew 0.469 ns (fails 0.40),
                                              macro clocks 0.844 to 0.949 ns ahead. 66 min
                                              from the routed repair through sign-off,
                                              beside another 7-thread run
signoff_seventh  d36a3a4, clean clone, empty  Every stage made by ``make signoff`` (7 threads,
                 HOME, 7 threads              2 h 12 min to the verdict, beside other runs).
                                              First detailed route 0 violations after 12
                                              passes, the routed repair's reroute after 27,
                                              each pass count equal to those of sixth_b and
                                              seventh_a. Sign-off equal to seventh_a in every
                                              figure: SIGNOFF FAIL, 26 passed; electrical
                                              passes every item and fails only on its stale
                                              pending row, which 7576f5e removed; antenna
                                              open (180 nets). Setup +0.103 ns, hold
                                              +0.038 ns; 63,551 cells; 75.7 mW. Clock
                                              report: register skew 0.469 ns (fails 0.40),
                                              ``clk`` leaves 2.319 to 2.788 ns (mean 2.537),
                                              ``s_axi_aclk`` 2.719 to 2.897 ns (mean
                                              2.865), macro clocks 0.844 to 0.949 ns ahead.
                                              Its figures are those of runs/signoff.csv
===============  ===========================  ==================================================

The stages up to the detailed route of seventh_a are those of run
sixth_b's clean clone of 540442d (7 threads), whose inputs are the same in
content at d36a3a4.

Run views_seventh: ``make views views-check views-check-fault`` in
signoff_seventh's clone on its final database (9 min at 4 threads). Every
view written; LEF check PASS (291 signal pins, 156 with gate area, 131
with diffusion area); pin order check PASS (163 west pins in the tracking
block's order, 128 south); Liberty check PASS in both modes at all three
corners, every arc within 1 ps of the block's own report; each check
failed on its planted fault.

4 Release 1.0
-------------

Release commit: f4520cd. From a clean clone of it under the project's
parent folder (so that ``signoff lock`` compares the locked limits), with
an empty HOME and ``build`` linked to run signoff_seventh's build, whose
stage inputs are equal in content:

- ``make signoff`` (run release_signoff, 16.5 min): every stage reused
  from its content stamp; own checks and sign-off run again. Own checks:
  scan flush of 8 chains, four-state reset and stall freeze on the final
  netlist pass, and each planted fault is caught; the clock report fails
  on register skew, 0.469 ns against 0.40 ns (macro clocks 0.844 to
  0.949 ns ahead pass). Sign-off printed ``SIGNOFF OPEN berneray_mme (not
  signed off): 29 passed; open: antenna; not applicable: frozen, rebuilt,
  levels, faults``. Lock, electrical and record pass; every figure equals
  signoff_seventh's.
- ``signoff run signoff/berneray_mme.toml --release`` (run release_1_0,
  14.8 min, ``-j 7``, its own output folder) printed::

    SIGNOFF FAIL berneray_mme (not signed off): 29 passed; failed: antenna; not applicable: frozen, rebuilt, levels, faults

  The release bars fail any open item, so the antenna item (180 nets)
  fails there; every other check passes, the record check with all 17
  figures within its bounds of runs/signoff.csv. The kit's extra DRC rules
  were not run (a release of over 10,000 cells) and density was not
  checked, as the DRC check notes.
- ``make views views-check views-check-fault`` (run views_release, 9 min
  at 4 threads): every view written again; LEF, pin order and the six
  Liberty checks pass, each fails on its planted fault; the pin order file
  equals ``runs/berneray_mme.pins``.

Release 1.0 is therefore made but not signed off: the block leaves with
one sign-off item open (antenna, six repairs missed,
runs/antenna_trial.rst) and one own check failing (register skew, three
attempts missed, runs/sixth_run.rst).

5 Antenna trials of the round
-----------------------------

Two more antenna repairs were tried on signoff_seventh's build up to the
clock tree, both on the global routes now that the memories carry a Metal4
routing obstruction: the stock repair with jumpers and diodes (trial
antenna_grt_obstructed, 441 router violations after 10 passes) and diodes
only (trial antenna_grt_diodes_obstructed, 859 after 8 passes). Both were
stopped, with most violations Metal4 shorts over the kernel memories'
pin edges (runs/antenna_trial.rst). Seven antenna repairs have now
missed; the item stays open.

6 Worst paths of run signoff_seventh
------------------------------------

The worst paths of the slow corner in sign-off's timing reports are listed
below. Sign-off adds 0.22 ns of setup and 0.05 ns of hold uncertainty and
times with 5% on-chip variation.

=====  =====  ==========================================  ===============================================  =========
Mode   Check  Startpoint                                  Endpoint                                         Slack
=====  =====  ==========================================  ===============================================  =========
func   setup  ``u_engine/u_sequencer/candidate[1]``       ``u_engine/u_sequencer/tap_port[0].address[1]``  +0.103 ns
func   hold   ``u_table_port/kernel_port[1].write_data``  ``u_kernel_boc/u_macro``, ``A_DIN[44]``          +0.038 ns
shift  setup  ``scan_lockup_4``                           ``u_regfile/enable[33]``                         +18.155 ns
shift  hold   ``u_table_port/kernel_port[1].write_data``  ``u_kernel_boc/u_macro``, ``A_DIN[44]``          +0.038 ns
=====  =====  ==========================================  ===============================================  =========

The functional setup path runs 6.46 ns through 24 cells from the
sequencer's candidate register to a tap bank's address register in its
channel, launched at 2.416 ns and captured at 2.248 ns after the edge::

    2.4164 ^ u_engine/u_sequencer/candidate[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    3.4335 ^ u_engine/u_sequencer/hold19682/X (sg13g2_dlygate4sd3_1)
    6.4225 ^ u_engine/u_sequencer/rebuffer19211/X (sg13g2_buf_8)   186.3 fF
    8.2312 v u_engine/u_sequencer/place14290/X (sg13g2_buf_4)      191.4 fF
    8.8751 ^ u_engine/u_sequencer/tap_port[0].address[1]$_DFFE_PN0P_/D
   -0.3818   library setup time
    0.1025   slack (MET)

It is limited by the two long nets of 186 and 191 fF that carry the next
address from the sequencer into the channel, by a hold delay cell of
0.64 ns at its start and by the capture clock, 0.17 ns earlier than the
launch. The hold path in both modes is the kernel memory's write data: the
register's clock arrives at 2.342 ns and the memory's at 1.643 ns, and the
memory's hold time is 0.948 ns, so the memory clock's lead of about 0.7 ns
over its port registers binds it (specification, section 7.4). The shift
mode's setup path is a lockup latch into the AXI clock domain, with half a
period to spare.
