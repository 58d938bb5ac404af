.. ===========================================================================
.. design_review.rst : review findings and their cover
.. ===========================================================================

===========================
Berneray-MME design review
===========================

1 Scope
=======

The plan was reviewed before any design work by readings that had only the
requirements and the plan, each working concrete cases through it. The
specification was then reviewed in the same way, and a second review of the
plan added the cases marked R2. Each finding below gives the failing case,
its severity, the fix or the reason for none, and the test or run that
covers it. Test names are the testbench runs (``+test=NAME``) and the
project's own checks.

2 Findings
==========

The findings are listed below in the order in which they were raised. The
rows C-1 to C-7 come from the records of run signoff_second. The rows FR-1
to FR-9 come from a review of the floorplan of section 7.2 by a reading
that had no part in it and was given the requirements, the specification
and the placed picture of the clean run of 75698cd. The rows R1-1 to R1-4
come from a review of release 1.0 and its records, the rows R2-1 to
R2-3 from a review of release 1.1 and its records, the rows R3-1 to
R3-5 from a review of release 1.2 and a rebuild of its commit, the
rows R4-1 to R4-6 from a review of release 1.3, and the row R5-1 from
release 1.4, whose fix is an ECO.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - DR-1
     - Winner ``d1 = 20``, ``m = 6``: the pair is evaluated near cycle 230,
       but ``y(20)`` has left the window long before the solver runs near
       cycle 542, so the solver has no operands. Every winner with
       ``d1 < 40`` fails.
     - high
     - The running minimum, per lane and across lanes, carries ``r1``,
       ``r2`` and the Gram word (specification, section 3.6).
     - ``directed`` (winners at ``d1`` = 0, 3, 20 and 47); ``workload``
       compared bit for bit
   * - DR-2
     - Channel 5 (BOC, exponent 9) followed at once by channel 6 (BPSK,
       exponent 7): a kernel select or exponent read from shared state in
       channel 5's tail gives channel 6's values.
     - high
     - A context tag latched at the first tap read travels with the data to
       the result (section 3.7).
     - ``stalls``: back-to-back channels with alternating kernels and
       exponents, 40-cycle stalls around channel boundaries with next-epoch
       words written during them
   * - DR-3
     - With a positive definite inverse Gram matrix the cost is negative for
       every pair with non-zero correlations, so a residual built from the
       cost alone is always 0.
     - medium
     - Tap energy over the 32 taps, scaled to the cost, plus the cost,
       shifted and saturated to 14 bits (section 2.6).
     - ``directed``: pure two-path case with residual near 0 and a noisy case
       with a large residual, against the model
   * - DR-4
     - A receiver that raises ``res_ready`` only after ``res_valid``: the
       registered ready is 0 after reset, the pipeline never runs and the
       vector input stops too.
     - medium
     - The interface requires ``res_ready`` to be driven without waiting for
       ``res_valid`` (interface, section 3).
     - ``ready``: the ready generator under an assertion
   * - DR-5
     - ``s_axi_aresetn`` falls 0.5 ns before the ``clk`` edge of a channel
       start and RUN clears asynchronously, so core registers see different
       values and the channel runs twice or half. A table write seen while
       the AXI side has not yet seen a core reset is answered OKAY and lost.
     - medium
     - Registers read across domains reset synchronously from their own
       domain's synchronized reset, each domain sees the other's reset
       through a synchronizer, and table access is answered by the core's
       acknowledgement or SLVERR (specification, section 5.2).
     - ``crossings``: AXI reset in 16 ``clk`` phases around a channel start,
       core and AXI reset in each cycle of a table write with read-back;
       ``resets``: both resets at minimum length, alone and together
   * - DR-6
     - A core reset empties the input buffer after words 5 and 6 of channel
       9; the sender resumes at word 7 and word 15 makes channel 9 pending
       with stale taps. A repeated word 15 gives a second result.
     - medium
     - A 4-bit next-word count per channel; an out-of-order word is dropped
       with a sticky error and the channel waits for a new word 0 (interface,
       section 2).
     - ``words``: resume after reset, repeated word 15, word 15 before word
       14, channel 48 and above
   * - DR-7
     - The first estimate made the nearest-to-33,000 rule pick three lanes,
       whose eight macros do not fit the core's height.
     - medium
     - The estimate is 35,900 cells at two lanes; the core is at least as
       tall as the macro column plus 40 um (specification, section 7.1).
     - Cell counts at one, two and three lanes from the first synthesis; the
       floorplan check holds the column inside the core
   * - DR-8
     - The macros' input hold reaches 1.05 to 1.08 ns on data and 1.38 ns on
       address at the slow corner, so a 0.3 ns early macro clock misses by
       about 0.5 ns on each of about 700 inputs.
     - low
     - Macro clocks about 0.8 ns ahead of the register leaves and hold
       buffers at the macro pins (specification, section 6).
     - Clock report (scripts/clock_report.tcl) on the clock tree database:
       macro clock pins 0.73 to 0.86 ns ahead of the mean register leaf at
       the slow corner; hold repair after the tree needed 279 buffers, the
       worst macro input at -0.19 ns before it. Routed hold is judged by
       the sign-off run (runs/)
   * - R2-1
     - Tap energy scaled by ``2^-e`` while the cost scales by ``2^-2e``: a
       channel fitted exactly at exponent ``e`` and sent again with doubled
       taps at ``e + 1`` reports its whole energy as residual. The model
       followed the same rule, so the comparison passed.
     - high
     - The scaled energy is ``E 2^(F - 2e)`` with ``F`` = 31 fraction bits
       (specification, section 2.6 and section 9, item S-1).
     - ``directed``: one fitted channel at exponents ``e - 1``, ``e`` and
       ``e + 1`` with equal residuals
   * - SR-1
     - Sixteen-bit inverse Gram coefficients cannot hold both the
       well-separated pairs (about 3,000 at ``F`` = 31 for the BPSK kernel)
       and the pairs one grid step apart (over 450,000). The host saturates
       the latter, which keeps them from winning but costs their fit.
     - low
     - None in the block: ``F`` is chosen for the separable pairs, which
       decide the estimate (section 2.8). The host's table generator
       saturates and the model uses the same table.
     - Workload and directed cases use saturated tables
   * - SR-2
     - A third result could arrive while two wait in the result buffer and
       be lost.
     - low
     - None needed: results are at least 352 unstalled cycles apart and
       every unstalled cycle follows one in which ``res_ready`` was high, so
       the buffer drains first (specification, section 4).
     - ``ready`` and ``stalls``: no result lost or duplicated
   * - SR-3
     - The plan budgets 16 cycles for the last group's pair slots, which
       leaves a thin margin to the 600-cycle bound.
     - low
     - The slot order runs offsets from 16 down to 1 and interleaves the
       lane's two delays, so the last group ends after 7 slots (section
       3.5).
     - ``workload``: latency figure
   * - SR-4
     - The first synthesis counts 37,839 cells at one lane and 56,887 at two,
       so the rule of the plan puts the default at one lane, while the locked
       goals (24,700 cycles per epoch, 600 cycles of latency) are the
       two-lane figures.
     - medium
     - Closed. The default is one lane, as the rule requires (specification,
       section 8), and the sign-off limits now hold the one-lane goals of at
       most 49,320 cycles an epoch and 1,120 cycles of latency.
     - ``workload``: 49,204 and 1,076 cycles against the one-lane bounds of
       49,320 and 1,120
   * - SR-5
     - The floorplan lets the placer spread a pair evaluator on both sides of
       the Gram memory. Its cost nets then cross the memory, which blocks
       Metal1 to Metal4, and route at four times their placed length: the
       first global route read -6.47 ns on one of them.
     - high
     - Closed by C-1. A region holding the pair evaluator south of the Gram
       memory was tried first and not kept (it doubled the negative slack).
       With the macros in pairs the Gram memory's pins face the channel it
       shares with the BOC kernel, its back edge faces the logic region,
       and the pair evaluator lies south of it without a region.
     - Pair region record and trial floorplan_pairs (runs/)
   * - SR-6
     - The tree builder moves every clock gate next to its registers, so the
       gate enables, the stall among them, grow hundreds of microns long
       after placement had timed them short.
     - medium
     - The clock tree step repairs the enable nets electrically after the
       tree and before timing repair (specification, section 7.4).
     - First clock tree runs (runs/): -3.04 ns before, 0.00 ns after
   * - SR-7
     - Where a clock gate's registers lie on both sides of a macro, the tree
       builder puts the gate at their centre, inside the macro, and the
       legalizer moves the gate to one side and the root buffer of its gated
       tree to the other. In the first routed run the rounder's hold gate
       (a single-drive cell) then drove 0.35 pF round a tap bank, its
       branch arrived 2.2 ns late and the clock slew reached 2.2 ns.
     - high
     - Closed by C-4. Every clock gate is moved to the centre of its
       registers and legalized before the tree is built, and the driver
       check after the tree measures legal positions (specification,
       section 7.4). In the trial floorplan_gates one gate of 48 still
       needed a driver (its load 85 um away).
     - Second routed run and trial floorplan_gates (runs/)
   * - C-1
     - The six macros stood in one column flush east, each over a channel
       of about 125 um, so two thirds of the core width was macro rows and
       narrow channels. Units that read a memory spread on both sides of
       it, and their nets, blocked on Metal1 to Metal4, routed at several
       times their placed length: -0.07 ns at placement became -6.48 ns at
       the first global route of run signoff_second.
     - high
     - The macros stand in three face-to-face pairs (R0 over MX) flush in
       the north-east corner, each pair sharing one channel of 22 rows
       sized from its interface registers, pairs back to back, so that the
       logic forms one region west and south of them (specification,
       section 7.2). The floorplan check holds the pairs, orientations,
       channel height and the outline.
     - Trials floorplan_pairs and floorplan_gates: repaired global route
       -2.55 ns, TNS -411 ns, 94 overflows before, -0.82 ns, -25.6 ns and
       none after (runs/). Run signoff_third: setup -1.715 ns at sign-off,
       was -5.200 ns
   * - C-2
     - Memory pins were driven and loaded from afar: ``A_DOUT`` nets carried
       365 fF against 64 fF and ``A_DIN`` slews reached 4.1 ns in run
       signoff_second, because write data and address registers served
       several memories and the table port's capture mux loaded every read
       bit.
     - high
     - Every memory has its own address, enable, write, data and mask
       registers and its own read-capture registers, duplicated in the RTL
       after freeze (specification, section 6.1), and a placement script
       fixes them at their pins through global placement (section 7.2).
       The floorplan check measures each register's distance to its pins.
     - Bench, coverage, mutants and stall freeze on the new RTL; floorplan
       check (every register within 70 um of its pins). Run signoff_third:
       11 slew and 14 capacitance pins over, was 453 and 130, none of them
       at a memory pin. Run signoff_seventh, with the routed repair's
       sizing and buffering of every pin within 10% of a limit: no slew or
       capacitance pin over at any corner
   * - C-3
     - The macro clock lead of 0.8 ns was set for the memories' input hold,
       but the routed lead came out -0.40 to +0.13 ns in run
       signoff_second.
     - medium
     - The lead is derived again from the Liberty figures with the
       registers at the pins (specification, section 7.4): at least 0.5 ns
       for input hold, at most 1.1 ns for the write and enable paths. The
       clock report holds every macro to that window on the extracted
       parasitics.
     - Open. The clock report of run signoff_third read 0.79 to 0.87 ns
       against 0.8 to 1.3 ns, 0.13 to 0.20 ns under the tree's estimate.
       Run signoff_fourth, aimed at 1.15 ns, read 1.01 to 1.03 ns at four
       macros and 0.73 and 0.76 ns at the two at the far end of the
       branch's spine (FR-2). Closed in run signoff_fifth: with the branch
       in one leg a macro, all six 0.842 to 0.967 ns ahead, hold met
   * - C-4
     - The clock trees were not balanced: routed ``clk`` skew 2.478 ns, the
       rounder's hold branch at 4.77 ns, clock pin slew 418.5 ps against
       150 ps (run signoff_second).
     - high
     - Clock gates at the centre of their registers after legalization
       (SR-7), a rule of twice the width and spacing on the clock trunks,
       and a register skew limit of 0.40 ns in the clock report
       (specification, section 7.4).
     - Run signoff_third: clock pin slew 140.0 ps and port register skew
       0.173 ns, both pass; register skew 0.871 ns on the clock report,
       open. Run signoff_fourth: 123.5 ps, 0.244 ns and 0.553 ns. Run
       signoff_fifth, with the skew trim: 92.2 ps, 0.167 ns and 0.509 ns;
       the register skew stays open. Run sixth_b, with a second trim on
       the extracted parasitics: 0.427 ns, but setup -1.123 ns through the
       hold repair, so that trim is off by default. Run signoff_seventh:
       120.5 ps, 0.158 ns and 0.469 ns. Run release_1_2 (release 1.2):
       100.3 ps, 0.237 ns and 0.425 ns; the register skew stays open
   * - C-5
     - Global route left 87 to 94 overflows to the detailed router, and the
       detailed routes came out far longer than the global routes, which
       turned -2.55 ns at global route into -5.2 ns at sign-off.
     - high
     - With the pairs, the trial floorplan_gates and run signoff_third
       routed globally with no overflow. The detailed routes of
       floorplan_gates stalled at 300 violations, and those of
       signoff_third at 21, all where nets cross from one kernel's channel
       to the other's over both kernel memories and drop to Metal4 among
       their supply pins. Open: the routes still come out longer than the
       global routes there.
     - Trial floorplan_gates; run signoff_third (21 violations after 20
       passes). Run signoff_fourth, with the macros 1.8 um apart and 40
       passes allowed: no violation after the sixth pass, DRC and LVS
       clean
   * - C-6
     - 284 antenna nets remained, and three repairs each stalled the
       detailed router in the crowded channels.
     - medium
     - Open. Antenna repair on the global routes with diodes is to be
       tried again now that the channels hold only interface registers.
     - Run signoff_third: 168 nets, was 284. Diodes on the global routes
       of the paired floorplan (trial antenna_pairs) stalled the router at
       about 650 Metal4 shorts; open, 157 nets in run signoff_fifth. Diodes
       by script ahead of the routed repair's reroute (runs sixth_a to
       sixth_c): 39 to 45 nets, but setup -0.386 ns, so off by default.
       The repair on the global routes again with the memories' Metal4
       obstruction (trial antenna_grt_obstructed): 441 router violations
       after 10 passes, Metal4 shorts at the kernel memories' pin edges;
       with diodes only (trial antenna_grt_diodes_obstructed) 859 after 8
       passes. The item stays open after seven repairs, 180 nets in run
       signoff_seventh
   * - C-7
     - The detailed route of run signoff_second was made in a scratch
       folder and copied into the build.
     - medium
     - Closed. Every figure of record comes from ``make signoff`` on a clean
       checkout. Trials made on scratch copies are recorded as trials.
     - Run signoff_third, a clean clone of 562f033
   * - FR-1
     - At the slews of a register at its pin the macros' data and mask
       inputs need 1.01 to 1.02 ns of hold at the slow corner, and the
       address about 0.87 ns, not the 0.60 and 0.74 ns first used. The
       lead of 0.650 ns of the clean run of 75698cd misses by about
       0.1 ns, and by 0.3 ns with on-chip variation on the two branches,
       on about 780 pins.
     - high
     - The lead target is 1.0 ns and the clock report's window 0.8 to
       1.3 ns (specification, section 7.4).
     - Clock report and hold of run signoff_third
   * - FR-2
     - The macro branch is sized on placement parasitics from two trial
       lengths, and its stages lie on a straight line from the ``clk`` pin,
       some over the kernel memories. The lead came out at 0.650 ns
       against 0.80 ns, and the routed chain may arrive later still.
     - high
     - Closed. The chain runs up the west edge of the macro block to a
       hub, and each macro has its own leg with the same number of buffers
       and no net over about 300 um (specification, section 7.4).
     - Clock report of run signoff_fifth: 0.842 to 0.967 ns
   * - FR-3
     - One stall register near the result buffer drives 48 clock-gate
       enables and the memory enables up to 1.4 mm away, and a gate's
       clock arrives about 0.5 ns before its leaves. In the trial
       floorplan_gates the stall to a pair evaluator gate read -0.298 ns
       at global route.
     - high
     - Closed without copies of the ready register: with the parasitics
       of sign-off in every stage and the repair on the routed database,
       the stall paths meet setup (-0.130 ns in run signoff_fourth, met in
       run signoff_fifth).
     - Setup of run signoff_fifth (+0.111 ns)
   * - FR-4
     - The Gram memory stood MX with its pins facing north into the third
       channel, while its only engine reader, the pair evaluator, lies
       south of it, so its read nets ran about 1,230 um where 520 um would
       do.
     - medium
     - Closed. The Gram memory stands R0 with its pins and registers facing
       south (specification, section 7.2).
     - Floorplan check; run signoff_third
   * - FR-5
     - The bank select from three capture registers in two channels ran
       into the tap energy's carry-save tree in one cycle: -0.123 ns at
       placement with ideal clocks, -0.79 ns at global route in the trial.
     - medium
     - Closed. A select stage registers the tap word and the kernel
       entries (specification, section 3.2). Placement of run
       signoff_third reads +0.213 ns with no endpoint under zero.
     - Bench; placement of run signoff_third
   * - FR-6
     - The count of about 180 nets a channel came from the RTL with 299
       port registers. With 1,110 registers the second channel has about
       295 nets through its mouth against about 300 tracks, and the third
       channel was 72% full, most of it with register file and table port
       cells.
     - medium
     - Closed in part. The channels are 30 rows high and other logic may
       fill at most half of them during global placement. A scripted
       count of the nets at each channel mouth is not done.
     - Global route of run signoff_third (no overflow)
   * - FR-7
     - About 190 tap capture nets of about 1.4 mm, 176 table read nets and
       AXI write nets of 1.6 to 2.3 mm are long enough to break the kit's
       antenna ratio, and antenna repair is off by default.
     - medium
     - Open (C-6).
     - Antenna check of run signoff_third
   * - FR-8
     - A channel enable of the register file reaches the far tap address
       register with a slew of 1.30 ns at an ``a21oi_1`` (+0.432 ns at
       placement, -0.268 ns at global route in the trial).
     - low
     - Open. Registering the next address in the sequencer and buffering
       the enable's fanout are proposed.
     - Slew and setup of run signoff_third
   * - FR-9
     - 2,400 of the vector input's 4,267 cells lie south of y = 600 um, far
       from its head word in the north-west.
     - low
     - Open. No region holds the unit; its paths met timing at
       placement (+0.213 ns) in run signoff_third.
     - Setup of run signoff_third
   * - R1-1
     - Every antenna repair of release 1.0 added diodes or jumpers after
       the nets were long and into full rows. 134 of the 180 nets of run
       signoff_seventh end at scan flops, most of them registers ahead of
       the memories' pins in the channels, and nothing cut or protected
       those long nets before routing.
     - high
     - Closed in release 1.2 (row R2-1). Diodes go in ahead of the
       detailed route where the long nets end: beside each register ahead
       of a memory's pins, with its site kept from global placement, and
       at each gate over 0.3 of the ratio on the global routes
       (specification, section 7.6). Three attempts in release 1.1 missed:
       the last left no antenna net at sign-off, but setup at -0.59 ns and
       clock pin slew at 289 ps, because nets held off TopMetal1 over the
       memories went round them. With TopMetal1 on the kit's pitch and the
       diodes counted as sign-off counts them, run release_1_2 left no
       antenna net and met setup, hold and the clock pin slew.
     - antenna_ports_a, antenna_ports_c, antenna_ports_f (runs/antenna_ports.rst),
       release_1_2 (runs/antenna_causes.rst)
   * - R1-2
     - The timing models carried no derate. Their setup and hold arcs were
       0.11 to 0.18 ns short of the derated block at the slow corner, and
       the early clock-to-output needed a derate at the top level.
     - medium
     - Closed. A late and an early model for each mode and corner, each arc
       at least as pessimistic as the block's own derated timing, with the
       block's input transition and output load limits (integration notes,
       section 10). The Liberty check compares every arc with the derated
       block and fails on a model with a setup arc 50 ps short, a delay
       50 ps long in the early model, or a transition limit above the
       signed-off one.
     - views_pessimistic, views_release_1_1
   * - R1-3
     - No slow or fast parasitics were delivered.
     - medium
     - Closed. Slow and fast SPEF beside the typical one, made from the one
       extraction with the capacitance scaled by 1.12 and 0.88 as sign-off
       scales it, and a check that each differs from the typical one only
       in that unit and that the timing netlist holds every instance that
       they name, diodes included (integration notes, section 10.3).
     - views_pessimistic, views_release_1_1
   * - R1-4
     - The record of the final run named its slack but no worst path.
     - low
     - Closed. Each recorded sign-off run keeps the worst setup and hold
       path of the slow corner in each mode and what limits it.
     - runs/seventh_run.rst, section 6; runs/antenna_ports.rst, section 4
   * - R2-1
     - The three antenna attempts of release 1.1 were one remedy, diodes
       ahead of the detailed route, and changed neither cause that the
       diagnosis named: every violating net was 237 um or longer, and the
       nets to the channels had only Metal5 and TopMetal1 over memories
       standing back to back.
     - high
     - Closed in release 1.2. One attempt was made at each cause and
       judged on the global routes first. Repeaters every 160 um with the
       ends of the nets over the memories protected left 128 and 81
       antenna nets on the guides and setup at -0.50 and -0.97 ns.
       TopMetal1 on the kit's pitch of 3.28 um, on which the crossings fit
       at 67% of the busiest strap gap without holding the layer back,
       with the diodes ahead of the detailed route, left no antenna net at
       sign-off and met the clock pin slew, but setup after the routed
       repair was -0.81 ns, because the flow's timer counted the diodes
       as loads (88 nets over the fanout limit of 8, none without them)
       and the repair split them with the smallest buffers. The flow now
       reads Liberty copies in which a diode counts as capacitance and not
       as fanout, as sign-off counts it, and the routed repair finds pins
       whose names hold brackets and sets setup right on its own reroute
       (specification, sections 7.3, 7.5 and 7.6). That flow is the
       default of release 1.2: no antenna net, setup and hold met at
       every corner in both modes, clock pin slew within its limit.
     - long_nets_a, long_nets_b, track_grid_a, release_1_2_a to
       release_1_2_d, eco_fanout_b, eco_setup_b, release_1_2
       (runs/antenna_causes.rst, sections 6, 8 and 9)
   * - R2-2
     - The worst setup path of signoff_seventh (+0.103 ns) began with a
       hold delay cell of 0.64 ns (``hold19682``) behind
       ``u_engine/u_sequencer/candidate[1]``, on a load that it shared.
     - medium
     - Closed in release 1.2. After each hold repair every delay cell
       under 0.5 ns of setup slack is taken out and the hold repair runs
       again without leave to break setup (specification, section 7.5).
       On signoff_seventh's global routes this took out ``hold19682`` and
       moved setup on those parasitics from -0.612 to -0.194 ns, with hold
       at +0.050 ns. The step is in the default flow of release 1.2, and
       the own check ``make hold-cells``, which failed on signoff_seventh's
       database (-0.076 ns), passes on release_1_2_d (least 4.564 ns) and
       on the release run.
     - release_1_2_b, release_1_2_c, release_1_2_d, release_1_2,
       hold-cells (runs/antenna_causes.rst, sections 7 and 9)
   * - R2-3
     - The delivered SDC views sourced the sign-off command's SDC helper,
       which is not delivered, so a receiver's timer stopped at their first
       line.
     - medium
     - Closed. The views name the register clock pins that the helper
       chose as the port delays' references and read in plain OpenSTA with
       the delivered netlist, SPEF and the kit's Liberty. The views check
       reads them that way, compares every port and mode slack with the
       signed-off constraints at each corner within 1 ps, and fails on a
       view with the helper line restored and on one with a reference left
       out (integration notes, section 10.4).
     - views_sdc (runs/sdc_view.rst)
   * - R3-1
     - The flow did not repeat: a rebuild of release 1.2's commit from a
       checkout in another folder placed the block differently, because
       ``flow/placement.tcl`` took the memories in the order of their
       object handles, whose text is an address, with address-space
       randomization on.
     - high
     - Closed in release 1.3. Every order in the flow and the own scripts
       that rested on handles or hash order is taken by name (the memories
       and their registers, the SDC views' references), and the thread
       count is part of every stage's hash (specification, section 7.7).
       Two clean checkouts of 26d0684 in different folders, built side by
       side at 7 threads with randomization on, gave equal stage databases,
       router passes and sign-off figures, compared by ``make
       compare-builds``, which fails on one moved cell.
     - rebuild_1_2, release_1_3_a, release_1_3_b (runs/release_1_3.rst)
   * - R3-2
     - The electrical judgement was not the last step that changed a net:
       the routed repair's setup and antenna rounds changed cells and
       routes after it, and the rebuild left a register output at
       304.1 fF against 300 fF.
     - high
     - Closed in release 1.3. After the last change the routed repair
       extracts and judges slew, capacitance, setup, hold and antenna
       again, repairs what it finds with the electrical step's 10% margin
       and reroutes, until an extraction finds nothing (specification,
       section 7.5). In run repeat_a the first round put a buffer at two
       sg13g2_nand3_1 outputs at 95% of the slew limit and the second found
       nothing. That run's write came after the second round's extraction,
       which drops the router's patches, and left 9,452 minimum-area
       violations; the database is now written ahead of each judging
       extraction.
     - last_rounds_a, release_1_3_a, release_1_3_b (runs/release_1_3.rst)
   * - R3-3
     - The README was 280 lines, and its targets table began after about
       100 lines of release narrative.
     - medium
     - Closed. The README holds the design, one picture, the targets
       against results, what is closed and open, the tools and the
       commands; the release history is in the runs' records and the
       flow's settings in the specification.
     - README
   * - R3-4
     - The rule that no clock leaf net spans a memory (specification,
       section 7.4) had no check.
     - low
     - Closed. The own clock report counts the leaf nets with two pins on
       either side of a memory over its width and fails on one; a planted
       fault moves a leaf register across a memory and must fail it for
       that reason. On release 1.3 it finds one net, which drives a
       leaf buffer across the Gram memory, listed in signoff/pending.
     - clock-report, clock-report-fault, release_1_3_a
   * - R3-5
     - ``make -j2 views views-check views-check-fault`` raced, because
       ``make views`` emptied the views folder while the checks' inputs
       were made.
     - low
     - Closed. The views folder is emptied once, by a stamp of the views'
       settings that every writer depends on, and the checks depend on the
       view files they read. ``make -j3`` on release_1_2's database gave
       views equal to the serial run's, and every check and fault passed.
     - views_parallel, views_release_1_3
   * - R4-1
     - ``clknet_6_55_0_clk_regs`` drove registers on one side of the Gram
       memory and the leaf buffer ``clkbuf_leaf_120_clk_regs`` on the
       other, because the split step moved registers and gates across a
       memory but left clock buffers. Such a net routes round the macro
       block (289 ps of pin slew in trial antenna_ports_f).
     - high
     - Closed. The split moves every load across a memory from its
       driver, buffers included, on each clock net that drives a register
       or a gate, and repeats until nothing changes; the own clock report
       counts any pair of pins on such a net across a memory, buffers and
       gates included (specification, section 7.4).
     - clock_trial_b, release_1_4_a, release_1_4_b (runs/release_1_4.rst)
   * - R4-2
     - The Gram memory led the register leaves by 0.773 ns, under the
       0.8 ns bound, and the other five by 0.818 to 0.902 ns, because the
       macro branch stood at its least length and the lead was whatever
       the register trees' latency turned out to be. It fell by about
       0.19 ns from placement to route, 0.279 ns of the registers' fall
       coming from the tree builder's 1 mm root net, which the macro
       branch never crosses.
     - high
     - Closed. Where the macro branch at its least length leads too
       little, a chain beside the ``clk`` pin delays every register leaf
       alike, sized from the measured lead, against a target of 1.20 ns
       on placement parasitics that allows for the routed fall
       (specification, section 7.4).
     - clock_trial_b, release_1_4_a, release_1_4_b
   * - R4-3
     - The ``clk`` register skew was 0.536 ns against 0.40 ns, with its
       cause not measured on release 1.3's layout; the same spread fed the
       hold repair (1,002 delay cells).
     - high
     - Measured (runs/release_1_4.rst, section 1): the skew lies between
       gated branches, set by where each gate taps the main tree, and
       routing widens it because the placement estimate weights long
       clock nets more than their routes and short ones less. A fourth
       attempt, a trim on the global routes, missed at global route (the
       arrivals move by 0.1 to 0.2 ns with each whole reroute) and was not
       taken to a full run. The row stays in signoff/pending with the
       release's figure, 0.406 ns. On release 1.4's routed database, the
       routed repair's trim of section 7.4 with a goal of 0.38 ns (trial
       skew_eco_a, four buffers) gave 0.329 ns with every own check and
       every sign-off item but the record passing; it is not part of
       release 1.4.
     - skew_grt_a, skew_grt_b, skew_grt_c, skew_eco_a, release_1_4_a
   * - R4-4
     - Six cells of release 1.3's final database drove nothing: four
       ``sg13g2_buf_16`` emptied by the split step and two
       ``sg13g2_buf_1`` left driving only a port diode, which the global
       route stage put back on its register's data net. The tree builder
       left 405 dummy loads, with no weighing of their skew benefit
       against their power.
     - medium
     - Closed. The split moves a driver whose loads are all across, the
       global route stage removes a buffer left driving nothing, and the
       dummy loads are left out after a measurement with and without them
       (specification, section 7.4). The own check ``make dead-cells``
       fails on any cell that drives nothing and on its planted fault.
     - clock_trial_b, dead-cells, dead-cells-fault, release_1_4_a
   * - R4-5
     - The span fault of ``make clock-report-fault`` took a net with no
       load as a leaf on release 1.3 and stopped with a Tcl error, while
       the records said every planted fault passed.
     - medium
     - Closed. A net with no register load is no leaf, a fault script
       that cannot plant its fault fails by name, and ``make own-checks``
       writes and prints the exit of every own check. Release 1.3's
       record is corrected (its section 6).
     - clock-report-fault on release_1_3_a's and on a placed database,
       release_1_4_a
   * - R4-6
     - No data transition limit below the Liberty table edge of 2.507 ns:
       on release_1_3_a's final database 217 driver pins switched slower
       than 1.0 ns at the slow corner, the slowest at 2.23 ns.
     - medium
     - Closed. Both modes' constraints set 1.00 ns, derived in the
       specification (section 5.4); the repairs of placement, clock tree,
       global route and routed repair meet it, and sign-off judges it
       (``max_slew_ns``).
     - release_1_4_a, release_1_4_b
   * - R5-1
     - A table read whose acknowledgement is followed in the next ``clk``
       cycle by a core reset is answered OKAY with data 0, and a read of
       TABLE_DATA_HI advances TABLE_ADDR. The read data register loaded in
       every cycle from the table choice, which the core reset clears,
       while the AXI side sees the reset two ``s_axi_aclk`` edges later.
       The cover of DR-5 reset the core in each cycle of a table write but
       never of a read.
     - high
     - The read word loads only in the select state and holds until the
       next table read, in an ECO patch of the table port (interface,
       section 4.3), laid out by the ECO of the specification, section
       7.8, which is the delivered layout.
     - ``table_resets``: each table and half read with a core reset of
       minimum length in each ``clk`` cycle from the take to the answer,
       which fails on the frozen RTL

