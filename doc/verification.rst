.. ===========================================================================
.. verification.rst : Berneray-MME testbench, mutants and coverage
.. ===========================================================================

==========================
Berneray-MME verification
==========================

1 Testbench
===========

Berneray-MME is verified at its ports by one self-checking SystemVerilog
testbench, ``tb/berneray_mme_tb.sv``, written from the specification and the
interface description. Verilator builds it once with the RTL, and each run is
chosen by ``+test=NAME``. Every run starts from both resets, drives ``clk``
at 7.30 ns and ``s_axi_aclk`` at 14.6 ns with aligned rising edges, loads the
kernel and inverse Gram tables over AXI4-Lite and ends with ``BENCH PASS`` or
``BENCH FAIL``. A watchdog ends a run after 400,000 ``clk`` cycles.

The testbench never reads inside the design. Outputs are sampled 0.1 ns ahead
of each ``clk`` edge and inputs change 0.2 ns after it. The result ready is
drawn from a plan made before the run and never waits for ``res_valid``.

The RTL and testbench of the frozen design are kept as they are. The table
read ECO (design review, row R5-1) changes both by patches, which
``make eco-source`` applies to a copy of the sources. Its testbench patch adds the run
``table_resets`` and requires a write to ID to be answered OKAY (interface,
section 4.1), where the frozen testbench accepted OKAY or SLVERR. The two
sign-off configurations run the testbenches as listed below.

=================================  ==================  ========================  =================================
Configuration                      Testbench           Runs                      Design simulated
=================================  ==================  ========================  =================================
``signoff/berneray_mme.toml``      Frozen              Nine, all of section 3    Frozen RTL, and its synthesized
                                                       but ``table_resets``      and final netlists
``signoff/berneray_mme_eco.toml``  With the ECO patch  Ten, all of section 3     Patched RTL, and its synthesized
                                                                                 and final netlists
=================================  ==================  ========================  =================================

The gate-level results of the ECO come from its sign-off run
(eco_signoff_b, section 8).

2 Reference results
===================

Every expected result comes from the reference model. ``tests/gen_cases.py``
builds the kernel and inverse Gram tables, the vectors of every case with its
channel, exponent and kernel select, and the 80-bit result that the model
gives for each, and writes them to ``tests/cases/``. The testbench reads
these files and types in no result of its own.

When word 15 of a vector is transferred, the testbench applies the word rules
of the interface (section 2) to find whether the channel becomes pending, then
looks up the case whose channel, exponent, kernel select and 16 words equal
what was sent, and queues its result for the channel. A result at the port
must equal the first queued result of its channel. Results of one channel
leave in order, and a result with nothing queued is a duplicate and fails. A
vector cut by a reset or by a cleared enable has its entry removed or marked
as one that may be lost. ``make cases-check`` fails when the committed cases
differ from what the generator writes.

3 Runs
======

The runs are listed below with the review finding or the section of the
specification (S) or interface (I) that each covers.

.. list-table::
   :header-rows: 1
   :widths: 12 34 34 20

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - 48 channels of random two-path vectors, ready always high, then seven
       single channels on an idle engine
     - Every result bit for bit, round-robin order, epoch and latency against
       the one-lane bounds (``FIGURE`` lines)
     - DR-1, SR-3, SR-4
   * - ``stalls``
     - Back-to-back channels of alternating kernel and exponent, 40-cycle
       stalls swept across each channel boundary, next epoch's words and
       kernel selects written during them, then a random ready
     - Exact results, none lost or repeated, ``res_data`` stable while held
     - DR-2, SR-2, S 4
   * - ``ready``
     - Workload under a random ready, gaps between words, next epoch's words
       waiting behind pending channels
     - Exact results, ready never waits for ``res_valid``
     - DR-4, SR-2
   * - ``resets``
     - Core, AXI, both and staggered resets of minimum length in random
       traffic, access offered at the release
     - Ready and valid outputs low during and after each reset, CORE_RESET
       seen, access taken after the release, exact results afterwards
     - DR-5, S 5.2
   * - ``crossings``
     - AXI reset in 16 ``clk`` phases around a channel start, core and AXI
       reset in each cycle of a table write
     - One result or none, never two; a write answered OKAY was done
     - DR-5, I 4.3
   * - ``tables``
     - Table loads and read-back, strobes, address wrap, table 3, refused
       accesses, RUN cleared in mid-channel, sticky bits, and a word of the
       next vector offered to each of the 48 channels while it is pending
     - Register and table values and responses; at most three words taken for
       a pending channel; W1C against a new error
     - I 2, I 4, I 5
   * - ``tail_resets``
     - A core reset in each of the 40 cycles ahead of a result, on an idle
       engine, then a core reset with all 48 channels pending and RUN clear
     - No result after the reset, STATUS.IDLE high in every poll after it,
       no channel started once RUN is set again, exact results of seven
       vectors afterwards
     - S 5.2, I 4.2
   * - ``words``
     - Word streams: resume after a core reset, repeated word 15, word 15
       before word 14, channels 48 and above, interleaved channels
     - Results and sticky bits of each step
     - DR-6, I 2
   * - ``directed``
     - Winners at ``d1`` = 0, 3, 20 and 47, residual, exponent scaling,
       ties, saturation, exponent edges and the compare cases of section 4,
       once with ready high and once with a random ready
     - Exact results; equal residuals at ``e - 1``, ``e`` and ``e + 1``
     - DR-1, DR-3, R2-1, SR-1, S 3.6
   * - ``table_resets``
     - Reads of each table and half, of words whose halves are both
       non-zero, on an idle engine with RUN clear and RREADY high. A core
       reset of minimum length falls in each ``clk`` cycle from the take to 4
       cycles past the latest answer (at least to cycle 14), at 0.04, 0.5
       and 0.9 of the cycle
     - One response within 14 ``clk`` cycles of the take. OKAY carries the
       word's half and SLVERR carries 0, and both outcomes occur.
       TABLE_ADDR advances only after an OKAY read of TABLE_DATA_HI. The
       next read returns its own word
     - R5-1, S 5.2, I 4.3, I 5

Every run also polls STATUS right after the first reset release, and
STATUS.IDLE must read 1 in each poll. The nine runs of the frozen testbench
simulate 821,635 ``clk`` cycles together, and ``table_resets`` adds 55,335.

4 Directed compare cases
========================

The minimum compare orders pairs by cost and then by pair index (specification,
section 3.6). Three cases exercise the lowest bits of that order. Their
exponents are far above the tracking exponent, so that the rounded
correlations are a few units and costs come close or tie. The generator
asserts each property from the model's costs and the slot order of section
3.5 at one lane.

==============================  =======  ========  ============================================
Case                            Channel  Exponent  Property
==============================  =======  ========  ============================================
Costs differ in bit 2           24       23        The two lowest costs differ in bit 2 alone,
                                                   and the winner is evaluated after the other
Tie won by a later pair         25       26        Two pairs tie, and the lower index is
                                                   evaluated later
Tie across the low index byte   26       14        Two pairs tie with indices equal in bits
                                                   9:8, the later pair has a 0 in bits 7:0
                                                   where the winner has a 1
==============================  =======  ========  ============================================

5 Mutants
=========

The mutant and bench figures below were given by the frozen configuration:

::

    signoff run signoff/berneray_mme.toml --only lock,design,bench,mutants -j 3

The figures are listed below.

=============================  ==================  ==================
Figure                         Before these tests  With these tests
=============================  ==================  ==================
Bench runs passing             8 of 8              9 of 9
Mutants caught, all modules    29 of 30            30 of 30 (100%)
Mutants caught, control logic  17 of 20            20 of 20 (100%)
Simulation, all runs           8.8 s               14.7 s
=============================  ==================  ==================

The simulation time is the command's ``rtl_simulation_s`` on a machine
shared with physical design runs. The second figure includes the new run and
was taken under a heavier load. The four mutants that had survived, and the
run that now catches each, are listed below.

==================================================  ================  ============================================
Mutant                                              Caught by         How it shows at the ports
==================================================  ================  ============================================
``mme_less_than``: ``bit_generate[12]`` stuck at 1  ``directed``      Channel 24 and 25 results name the pair
                                                                      evaluated first
``mme_prefix``: span 1 propagate lost in the        ``directed``      Channel 25 and 26 results name the later
compare's span prefix                                                 pair of a tie
``mme_vector_input``: held-word select of           ``tables``        Five words of channel 21's next vector are
channel 21                                                            taken while it is pending
``mme_cordic``: ``turning`` not reset               ``tail_resets``,  The direct CORDIC runs 16 steps after the
                                                    start polls       reset and STATUS.IDLE reads 0
==================================================  ================  ============================================

The reset of the CORDIC's turn flag shows only when a core reset lands in the
one cycle in which the flag is set, which the ``tail_resets`` run reaches 20
cycles ahead of the result. From an all-ones or random start it also shows
after the first reset of every run.

Another draw of mutants, given by the same command with ``--only mutants
--seed 2``, catches 28 of 30 over all modules and 17 of 20 in control logic.
It first showed that a core reset with channels pending was not tested,
which the ``tail_resets`` run now covers. Its five survivors are listed in
section 9.

6 Coverage
==========

The coverage figures below were given by the frozen configuration:

::

    signoff run signoff/berneray_mme.toml --only coverage -j 3

with the exclusions of section 7 in the block's configuration, and without
them for the first column.

============  ============================  ============================
Figure        Without exclusions            With exclusions
============  ============================  ============================
Lines         100% (710 of 710)             100% (702 of 702)
Branches      98.98% (292 of 295)           100% (289 of 289)
============  ============================  ============================

7 Coverage exclusions
=====================

Three branches cannot be reached in the functional mode with a master that
keeps to AXI4-Lite. Each exclusion below also drops the covered arm of the
same line.

=========================  ====================================  ==============================================
Module                     Line                                  Reason
=========================  ====================================  ==============================================
``mme_regfile``            ``if (write_offered) begin``          AXI4-Lite keeps AWVALID and WVALID high until
                                                                 their readies. The slave enters this state
                                                                 only with both high, so both are still high
                                                                 in it.
``mme_regfile``            ``if (s_axi_arvalid) begin``          AXI4-Lite keeps ARVALID high until ARREADY.
                                                                 The slave enters this state only with ARVALID
                                                                 high, so it is still high in it.
``mme_reset_sync``         ``test_mode ? reset_n :               test_mode is high only in the shift mode,
                           second_stage``                        which the scan shift simulation runs. The
                                                                 functional mode, which the bench runs, holds
                                                                 it low.
=========================  ====================================  ==============================================

8 Table read ECO
================

The ECO configuration was run as ``make eco-bench`` (run eco_bench_a):

::

    signoff run signoff/berneray_mme_eco.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff-eco-bench

Its lock, design, bench, coverage and mutant checks passed. Its fault check
failed because the configuration named the bench item ``test=table_resets``
instead of ``run/test=table_resets``, although the planted fault made that
run fail. With the name corrected, run eco_fault_a gave the fault result:

::

    signoff run signoff/berneray_mme_eco.toml --only bench,faults --out build/signoff-eco-fault

The planted fault ``frozen_table_read`` applies the testbench patch alone,
so the ten runs meet the frozen RTL, and it must make ``table_resets``
fail. The results of the ECO configuration are listed below.

=================================  ===========  ==============================
Figure                             Run          Result
=================================  ===========  ==============================
Bench items passing                eco_bench_a  14 of 14 (ten runs, ``dut``,
                                                both clocks and ``rst_n``)
Lines, with exclusions             eco_bench_a  100% (706 of 706)
Branches, with exclusions          eco_bench_a  100% (291 of 291)
Mutants caught, all modules        eco_bench_a  30 of 30 (100%)
Mutants caught, control logic      eco_bench_a  20 of 20 (100%)
Simulation, all runs               eco_bench_a  10.6 s
Bench items passing                eco_fault_a  14 of 14
Planted faults caught              eco_fault_a  1 of 1
=================================  ===========  ==============================

Coverage uses the exclusions of section 7, and the simulation time is the
command's ``rtl_simulation_s`` as in section 5. Two mutants of the draw were
set aside by the command's rule and redrawn: the Gram port 0 enable without
its reset, which changes only a memory's pins while it is idle, and a clock
gate's scan enable stuck at 0, which shows only when the test pin rises.

Each table and half of ``table_resets`` is swept over core reset offsets 0
to 18, and the latest answer came 14 ``clk`` cycles after the take. The
outcomes on the frozen RTL (the planted fault of run eco_fault_a) and on the
patched RTL (runs eco_bench_a and eco_fault_a) are listed below, with the
count of one sweep in parentheses.

=================================  ==================  ==================
Figure                             Frozen RTL          Patched RTL
=================================  ==================  ==================
Trials                             342 (57)            342 (57)
Answered SLVERR                    144 (24)            144 (24)
Answered OKAY                      198 (33)            198 (33)
Failed trials                      18 (3)              0
Run result                         BENCH FAIL          BENCH PASS
=================================  ==================  ==================

On the frozen RTL every failure is a read answered OKAY with data 0 after a
core reset 8 ``clk`` cycles after the take, at each of the three points of
the cycle, in every table and half. The first is reported as

::

    BENCH FAIL table 0 word 71 low half, core reset 8 cycles and 0.29 ns after the take: OKAY with data 00000000, expected 4200cc46 (cycle 16959)

The ECO's sign-off run on its final database (run eco_signoff_b) gave the
gate-level results below. Each gate-level run passed from each of the
four start states that the sign-off command names (seed1, seed2, seed3
and ones).

=================================  =============  ==============================
Figure                             Run            Result
=================================  =============  ==============================
Bench runs, synthesized netlist    eco_signoff_b  10 of 10, ``table_resets`` and
                                                  ``workload`` among them
Bench runs, final netlist          eco_signoff_b  10 of 10
Equivalence, final to synthesized  eco_signoff_b  5,944 of 5,944 registers,
                                                  123 of 123 outputs
Lines and branches                 eco_signoff_b  100% and 100%
Mutants caught                     eco_signoff_b  30 of 30, 20 of 20
Planted faults caught              eco_signoff_b  1 of 1
Stall freeze, final netlist        eco_own_b      STALL FREEZE PASS
=================================  =============  ==============================

9 Known weaknesses
==================

- The order conditions of the compare cases hold at one lane. At two or
  three lanes the pairs are split over the lanes and the merge, so the cases
  still check results but may not reach the same key bits.
- The ``tail_resets`` window is placed from the latency measured on an idle
  engine. Resets earlier in a channel are reached only at random, in the
  ``resets`` run.
- The held-word sweep checks holding by the count of words taken. Only
  channel 9's held words are followed through to a result.
- Each run uses one seed of the testbench's own random generator.
- The stall freeze of every pipeline register is checked at the ports here.
  The register-level check is the stall-freeze test.
- ``scan_en`` and ``test_mode`` stay low. The scan paths are left to the scan
  shift simulation.
- Line and branch coverage says little about the arithmetic, which is mostly
  continuous assignments. The mutants and the bit-exact comparison against
  the model measure it instead.
- Five mutants of the second draw survive. From the RTL, none of the first
  four can be seen at the ports. The read enable of tap bank 2 stuck at 1
  only adds reads whose data no register takes. The table read capture
  loading in every cycle (two mutants) changes nothing that an AXI read
  returns, because the macro output holds between accesses. The inverted
  wait for a falling acknowledgement delays a table response by one cycle,
  and the response time is not specified. It would also take a stale
  acknowledgement, but the acknowledgement falls long before the next
  request. A CORDIC pre-rotation bit
  stuck at 1 shows only for a negative amplitude whose 25 low bits are zero,
  which the project's Gram table cannot give, so it needs a case with a table
  of its own.
- ``table_resets`` holds RREADY high, so a read response that waits on a
  low RREADY while the core is reset is not tested. Table writes under a
  core reset are covered by ``crossings``.
