.. ===========================================================================
.. specification.rst : Berneray-MME block specification
.. ===========================================================================

===========================
Berneray-MME specification
===========================

1 Design
========

Berneray-MME estimates a direct and a reflected signal path for each
tracking channel of a geodetic GNSS receiver. Each 1 ms epoch the tracking
block writes 48 channels of 32 complex correlator taps. For every channel the
block correlates the taps with a replica kernel at 64 candidate delays,
searches the 768 pairs of a direct delay and a reflected offset for the best
two-path least-squares fit, solves the complex amplitudes of the winning pair
and returns their magnitudes and phases with the residual of the fit.

The block is one flat hard macro, ``berneray_mme``, on IHP SG13G2. The core
clock ``clk`` runs at 137 MHz (7.30 ns) and the AXI4-Lite clock
``s_axi_aclk`` at half that rate from the same source. The block contains
five 256 x 64 SRAM macros and one 256 x 48 SRAM macro for each lane. The
plan's size was two lanes, seven macros and about 33,000 standard cells; the
first synthesis set the default to one lane (section 8).

The size parameter ``LANES`` (legal values 1 to 3, default 1) sets the number
of search lanes. A lane holds two correlation delays, each with an I and a Q
multiply-accumulate, one pair evaluator and one inverse Gram memory. The main
figures follow from ``LANES`` as listed below.

===========================================  ==========  ==========  ==========
Figure                                       LANES = 1   LANES = 2   LANES = 3
===========================================  ==========  ==========  ==========
Delays per group (2 x LANES)                 2           4           6
Groups per channel                           32          16          11
Cycles per channel                           1,024       512         352
Result bound from first tap read (cycles)    1,120       600         450
Epoch of 48 channels at 7.30 ns              360 us      180 us      124 us
Inverse Gram memories                        1           2           3
===========================================  ==========  ==========  ==========

The ports, registers and the outcome of colliding requests are specified in
the interface description (Berneray-MME interface, all sections). The review
of the plan and of this specification is kept in the Berneray-MME design
review.

2 Function
==========

This section defines every result bit. The reference model
(``model/mme_model.py``) implements the same steps in integer arithmetic, and
the block matches it bit for bit. All shifts of signed values are arithmetic,
so a right shift rounds toward minus infinity.

2.1 Taps and vector words
-------------------------

A channel's vector is 16 words of 64 bits. Word ``w`` carries taps ``2w`` and
``2w+1`` as signed 16-bit values, laid out as shown below.

======  =====================
Bits    Field
======  =====================
15:0    I of tap 2w
31:16   Q of tap 2w
47:32   I of tap 2w+1
63:48   Q of tap 2w+1
======  =====================

The channel's block exponent ``e`` (0 to 31) is the one given with word 15.

2.2 Kernel correlation
----------------------

A kernel is 188 signed 10-bit entries ``h[0]`` to ``h[187]``. The complex
correlation at delay ``d`` (0 to 63) is

.. math::

   y(d) = \sum_{k=0}^{31} x[k] \cdot h[4k - d + 63]

computed separately for I and Q. A product is 26 bits and the sum of 32
products fits 31 bits signed, so the accumulators never overflow.

The kernel memory word at address ``w`` (0 to 187) holds ``h[w]``,
``h[w-1]`` up to ``h[w-5]`` in bits 9:0, 19:10 and so on to 59:50, with 0
in place of an entry whose index is below 0, and bits 63:60 zero. One read
at ``w = 4k - 2 LANES g + 63`` gives the entries of all delays of group
``g`` at tap ``k``, and the table is the same for every value of ``LANES``.

2.3 Rounding
------------

Each correlation is shifted right by the channel's exponent, rounded half up
and saturated to 12 bits:

.. math::

   r = \mathrm{sat}_{12}\left(\left\lfloor \frac{y + 2^{e-1}}{2^e} \right\rfloor\right)
   \quad (e > 0), \qquad r = \mathrm{sat}_{12}(y) \quad (e = 0)

where ``sat12`` limits to -2048 .. 2047. The sum ``y + 2^(e-1)`` needs 32
bits at ``e = 31``.

2.4 Pair search
---------------

A pair is a direct delay ``d1`` (0 to 47) and an offset ``m`` (1 to 16), with
reflected delay ``d2 = d1 + m`` and pair index ``p = 16 d1 + m - 1`` (0 to
767). Its inverse Gram word is read at address

.. math::

   a = 64 \cdot \mathit{kernel\_select} + 4 (m - 1) + (d_1 \bmod 4)

and holds ``g11`` in bits 15:0, ``g22`` in 31:16 and ``g12`` in 47:32, each
signed. The coefficients are the inverse of the pair's 2 x 2 Gram matrix
scaled by ``2^F`` with ``F`` = 31 fraction bits (section 2.8), so
``g11`` belongs to the direct delay and ``g22`` to the reflected one. The
table is written by the host, which computes it from the kernel and
saturates any coefficient beyond 16 bits. The coefficients depend only on
the kernel, the offset and the grid phase ``d1 mod 4``. This holds for a
kernel that is zero outside entries 63 to 124, which lie inside the replica
of every delay (section 2.2).

With ``r1 = r(d1)`` and ``r2 = r(d2)`` the cost of a pair is

.. math::

   P_1 = I_1^2 + Q_1^2, \quad P_2 = I_2^2 + Q_2^2, \quad X = I_1 I_2 + Q_1 Q_2

   C = -\left(g_{11} P_1 + g_{22} P_2 + 2 g_{12} X\right)

``P`` is at most 2^23 (24 bits unsigned), ``X`` fits 25 bits signed and ``C``
fits 42 bits signed. The pair of lowest cost wins. On equal cost the lower
pair index wins, whatever the order in which pairs are evaluated. A channel
whose correlations are all zero therefore returns pair 0 (``d1 = 0``,
``d2 = 1``).

2.5 Solver and CORDIC
---------------------

The complex amplitudes of the winning pair are

.. math::

   a_1 = g_{11} r_1 + g_{12} r_2, \qquad a_2 = g_{12} r_1 + g_{22} r_2

for I and Q separately (29 bits signed each). Each amplitude goes through a
vectoring CORDIC of 16 iterations on 32-bit signed ``x`` and ``y`` and a
16-bit angle ``z`` in units of 2^-16 turn:

1. If ``x < 0``, then ``x = -x``, ``y = -y`` and ``z = 32768``; else ``z = 0``.
2. For ``i = 0`` to 15: if ``y >= 0``, then ``x' = x + (y >> i)``,
   ``y' = y - (x >> i)`` and ``z' = z + A[i]``; else ``x' = x - (y >> i)``,
   ``y' = y + (x >> i)`` and ``z' = z - A[i]``. Both updates use the old
   ``x`` and ``y``.
3. The magnitude field is ``min(x >> 12, 4095)``. The phase field is
   ``((z + 8) >> 4) mod 4096``, a binary angle with 4096 units to the turn.

The angle table ``A[i] = round(65536 atan(2^-i) / 2 pi)`` is listed below.

====  =====  =====  =====  =====  =====  =====  =====  =====
i     0      1      2      3      4      5      6      7
A[i]  8192   4836   2555   1297   651    326    163    81
i     8      9      10     11     12     13     14     15
A[i]  41     20     10     5      3      1      1      0
====  =====  =====  =====  =====  =====  =====  =====  =====

The magnitude carries the CORDIC gain of 1.64676. It is left in the result,
and the host removes it together with the other fixed scale factors
(section 2.8).

2.6 Tap energy and residual
---------------------------

The tap energy ``E = sum (I^2 + Q^2)`` over the 32 taps is at most 2^36 (37
bits unsigned). It is brought to the scale of the cost as

.. math::

   S = \min\left(\left\lfloor E \cdot 2^{F - 2e} \right\rfloor,\; 2^{41} - 1\right)

that is, a left shift by ``31 - 2e`` where ``2e <= 31`` and a right shift by
``2e - 31`` otherwise. The exponent enters twice because the cost is
quadratic in the rounded correlations, which carry ``2^-e``, while the Gram
coefficients carry ``2^F`` (section 9, item S-1). The clamp changes no
result, because ``|C| <= 2^40`` and any ``S`` at the clamp saturates the
residual.

The residual field is

.. math::

   \mathit{residual} = \min\left(\max\left(0, \lfloor (S + C) / 2^{18} \rfloor\right),\; 16383\right)

For a channel that one pair fits exactly, ``S + C`` is zero apart from
rounding, at any exponent.

2.7 Result word
---------------

The 80-bit result word of a channel is laid out as shown below.

======  ==================================================
Bits    Field
======  ==================================================
5:0     Channel number
11:6    Direct delay ``d1`` (0 to 47)
17:12   Reflected delay ``d2`` (1 to 63)
29:18   Direct magnitude, unsigned
41:30   Reflected magnitude, unsigned
53:42   Direct phase, binary angle
65:54   Reflected phase, binary angle
79:66   Residual, unsigned, saturated
======  ==================================================

2.8 Fixed-point constants
-------------------------

The constants below are design parameters of the RTL and the model. They
were chosen with the reference model on BPSK and BOC(1,1) kernels of 511 peak
at a tap spacing of 0.15 chip, so that the coefficients of well separated
pairs keep about 12 significant bits and a full-scale path gives a magnitude
near 2,500.

=======================  =======  ==========================================
Constant                 Value    Use
=======================  =======  ==========================================
Gram fraction bits F     31       ``g = round(G^-1 2^F)``, saturated
CORDIC iterations        16       Section 2.5
Magnitude shift          12       Magnitude field ``x >> 12``
Residual shift           18       Residual field ``(S + C) >> 18``
Energy clamp             2^41-1   Section 2.6
=======================  =======  ==========================================

A path of complex amplitude ``alpha`` (in kernel units) at the winning delay
reads back as magnitude ``1.64676 |alpha| 2^(F - e - 12)``.

3 Architecture
==============

3.1 Units
---------

The block is one pipeline behind a single sequencer. The units and their
modules are listed below.

======================  ======================  ==============================================
Unit                    Module                  Function
======================  ======================  ==============================================
Vector input            ``mme_vector_input``    Port register, two-entry buffer, tap-bank
                                                writes, pending bit, next-word count and
                                                exponent of each channel
Sequencer               ``mme_sequencer``       Round-robin channel choice, context latch,
                                                group and tap counters, memory addresses
Correlator              ``mme_correlator``      I and Q multiply-accumulate of one delay
Tap energy              ``mme_tap_energy``      Energy of group 0's taps, scaled energy
Rounder                 ``mme_rounder``         Exponent shift, round, saturate, power
Correlation window      ``mme_window``          Last 16 + 2 x LANES rounded delays
Pair evaluator          ``mme_pair_evaluator``  Cost of one pair per cycle
Minimum compare         ``mme_minimum``         Running minimum with its operands
Solver                  ``mme_solver``          Complex amplitudes of the winning pair
CORDIC                  ``mme_cordic``          Magnitude and phase of one amplitude
Result buffer           ``mme_result_buffer``   Two-entry buffer at the result port
Register file           ``mme_regfile``         AXI4-Lite slave, registers, table requests
Table port              ``mme_table_port``      Core-side table reads and writes
Wrappers                ``mme_sram_256x64``,    SRAM macros, clock gate, reset
                        ``mme_sram_256x48``,    synchronizer
                        ``mme_clock_gate``,
                        ``mme_reset_sync``
======================  ======================  ==============================================

3.2 Group schedule
------------------

A channel is processed in ``G = ceil(64 / (2 LANES))`` groups of
``2 LANES`` consecutive delays. Group ``g`` holds delays ``2 LANES g`` to
``2 LANES g + 2 LANES - 1``, and lane ``l`` takes delays
``2 LANES g + 2l`` and ``2 LANES g + 2l + 1``. At ``LANES = 3`` the last
group's delays 64 and 65 are computed and never used.

Each group takes 32 cycles, one tap per cycle in order ``k = 0`` to 31. The
tap word ``k >> 1`` of the channel is read from its tap bank in the cycle of
every even ``k`` and held beside the memory. The kernel word
``4k - 2 LANES g + 63`` is read every cycle from the kernel memory that the
channel's kernel select names. The next group starts in the following cycle
and the next channel in the cycle after the last group's tap 31, so the
engine runs without bubbles while channels are pending.

After the sequencer's read, each tap step takes one cycle in each of four
stages: capture, select, multiply and accumulate. The capture registers
stand at the memory pins. The select stage takes the step's tap from the
word of its bank and the entries from the word of its kernel, and registers
both beside the correlators and the tap energy unit. Its tags (valid, tap
parity, first and last tap, bank, kernel, group, channel and exponent) move
with the data, and it is frozen by the stall like the other stages. The
select stage was added after RTL freeze, because the global route of the
trial floorplan_gates showed the path from the bank select through the tap
select to the tap energy's carry-save register as the block's worst path
(-0.79 ns at the slow corner). In that floorplan the five capture registers
are spread over three channels of about 800 um each.

The correlator of delay ``2 LANES g + j`` takes entry ``j`` of the kernel
word. Its accumulator loads the first product of a group and adds the rest,
and its sum is handed to the rounder in the cycle after the last product.

3.3 Tap energy
--------------

While group 0 is read, the tap energy unit adds ``I^2 + Q^2`` of each tap
into a 37-bit sum. After the group it forms the scaled energy ``S`` of
section 2.6 with the channel's exponent. ``S`` joins the channel's context
tag.

3.4 Rounders and correlation window
-----------------------------------

Each group's ``2 LANES`` complex sums are rounded (section 2.3) and the
power ``P = I^2 + Q^2`` of each rounded value is formed. Each lane has one
rounder, which takes the lane's two delays one cycle apart; the second sum
is held meanwhile, because its accumulator restarts with the next group. The
window holds I, Q and P of the last ``16 + 2 LANES`` delays and shifts by one
group when a group's rounded values arrive. Every slot reads the window in
the first stage of the pair evaluator, so all 32 slots of a group have read
it before the next group loads, and no overlap entries are needed.

3.5 Pair slots
--------------

During the 32 cycles after group ``g`` has been rounded, lane ``l`` evaluates
every pair whose reflected delay is one of its two delays, one pair per
cycle. In slot ``s`` (0 to 31) it takes

.. math::

   d_2 = 2\,\mathrm{LANES}\,g + 2l + (s \bmod 2), \qquad
   m = 16 - \lfloor s / 2 \rfloor, \qquad d_1 = d_2 - m

A slot whose ``d1`` lies outside 0 to 47, or whose ``d2`` exceeds 63, is
masked and takes no part in the minimum. Every pair is evaluated exactly once
per channel, by the lane that holds its reflected delay. The direct
correlation comes from the window and the reflected one from the lane's own
rounded values. Each lane reads its own copy of the inverse Gram table, one
word per cycle, at the pair's address with the channel's kernel select from
the context tag.

The offsets run from 16 down to 1, so that the valid pairs of the last group
come first. At ``LANES = 2`` and 3 the last group's last valid slot is slot
6, and at ``LANES = 1`` it is slot 2. The channel's minimum is final once
that slot has passed the minimum compare, and the remaining slots of the last
group are not waited for.

The pair evaluator's cross product is a Booth multiplier whose compressor
tree ends in four rows of 25 bits, held in a register before the final sum.
30 of those 100 bits are the same for every operand pair (the Booth rows'
sign-extension constants and the zeros beside them); they are wired as
constants and not stored. This change was made after the RTL freeze: in
runs signoff_third and signoff_fourth synthesis removed 21 of those
registers, which have no reset and a constant next state, and the
comparison of the final netlist with the RTL then found 13 cross-product
registers whose next state differed from matching start states. The
constant bits (mask ``fffd55400007e000007800000``, value
``d558000000000000001800000``, bit 99 first) were read from Yosys's
constant propagation of the Booth rows and compressor alone, and 200,000
operand pairs in simulation gave the same. Function and latency are
unchanged.

3.6 Minimum compare
-------------------

Each lane keeps a running minimum of (cost, pair index), ordered by cost and
then by index, so that a tie goes to the lower index whatever the evaluation
order. The minimum carries the pair's rounded correlations ``r1`` and
``r2`` (48 bits) and its Gram word (48 bits), because the window has long
since dropped the delays of an early winner. The lane minima are merged by
the same order once the channel's last valid slot has passed, and the winner
goes to the solver with the context tag. The running minima restart at the
channel's first valid slot.

3.7 Context tag
---------------

A channel's context is latched at its first tap read: channel number,
exponent, kernel select, and later its scaled energy. It travels with the
channel's data through the rounders, the Gram addressing, the minimum
compare, the solver, the CORDIC and the result buffer. The next channel
starts in the cycle after the last group is read, while the previous
channel's tail is still in the pipeline, so no unit after the sequencer reads
a per-channel value from a shared register or table.

3.8 Solver, CORDIC and result
-----------------------------

The solver forms the two complex amplitudes of section 2.5 and the residual
of section 2.6. Two CORDIC units, one for each amplitude, run their 16
iterations in parallel. The result word then enters the result buffer.

3.9 Latency
-----------

The budget below counts cycles at ``LANES = 2`` from a channel's first tap
read to the cycle in which its result is valid at the port. The
requirement's bound of 600 cycles counts from the same first tap read.
Extra pipeline stages must not spend the remaining margin.

=======================================================  ======
Step                                                     Cycles
=======================================================  ======
16 groups of correlation                                 512
Memory, select, multiply, accumulate, rounding, window   9
Last group's valid slots (slots 0 to 6)                  7
Pair evaluator pipeline and minimum compare              8
Lane merge and solver                                    8
CORDIC (16 iterations)                                   18
Result buffer                                            2
Total, at most                                           564
=======================================================  ======

At one lane the same steps give at most 1,080 cycles, and at three lanes at
most 404. The select stage of section 3.2 adds one cycle to each of these
figures.

A channel that starts at once (engine idle, RUN set) has its first tap read
5 cycles after the transfer of its word 15. From that transfer its result is
therefore valid within the budget plus 5 cycles: 1,086 at one lane, 570 at
two and 410 at three.

3.10 Vector input and pending table
-----------------------------------

Each accepted word is written into the channel's tap bank: channel ``c`` in
bank ``c mod 3`` at address ``16 (c div 3) + w``. A word is written in a
cycle in which the engine is not reading that bank, which is at least every
second cycle. The per-channel state is a pending bit, a 4-bit next-word count
and a 5-bit exponent (48 x 10 bits).

The words of a channel must arrive in order 0 to 15. Word 0 is always taken
and restarts the channel. A word whose index is not the expected one is
accepted, dropped and flagged in a sticky status bit, and the channel's count
returns to 0, so that it waits for a new word 0. A channel becomes pending
when its word 15 arrives in order and it is enabled, and its exponent is the
one given with that word. A word for a channel of 48 or more is accepted,
dropped and flagged in its own sticky bit.

A word for a channel that is pending, or whose groups are being read, is
held at the head of the buffer, with ``vec_ready`` low once the buffer is
full, until the channel's last group has been read. A disabled channel never
becomes pending, and clearing a channel's enable also clears its pending bit,
so a held word cannot wait forever.

The head of the buffer holds its channel twice: as a 6-bit number and as 48
decoded select bits, both loaded when the head loads. The state lookups (next-word
count, pending bit) that decide whether the head is written, held or dropped
start from the select register. This change was made after the RTL freeze:
in run signoff_fourth 200 of the 207 setup misses at the slow corner
started at ``head_channel``, the worst of them -0.762 ns into tap bank 2's
port clock gate, and about 1.0 ns of each such path lay in the 6-to-48 decoder and
its fanout buffers. Function and latency are unchanged.

3.11 Sequencer
--------------

While RUN is set the sequencer takes the next pending, enabled channel in
round-robin order after the last one started, clears its pending bit and
latches its context. After a core reset the lowest pending channel starts
first. The choice for the next channel is made ahead, so that it starts in
the cycle after the current channel's last tap read. A channel is in the
choice for a start when its word 15 has been transferred at least 5 cycles
before that start's first tap read, with no word waiting ahead of it in the
input buffer. A channel that becomes pending later may wait for the
following start. With RUN clear no new channel starts, and a channel that
has started runs to its result.

4 Stall
=======

The result port's ``res_ready`` is registered at the west edge. In the cycle
after that register falls, every pipeline register holds its value: the
sequencer and its counters, the memory read enables, the read-data capture
registers, correlators, tap energy, rounders, window, pair evaluators,
minimum compare, solver and CORDIC. The freeze acts through the clock gates
of the pipeline stages and through the memory enables, so the stall net
reaches 42 gate enables and the six memories (at one lane) rather than every
flop.
A memory that has been read keeps its output while the stall lasts, because
no read is issued.

The vector input, the pending table, the register file, the table port and
the result buffer keep working, since they are ports and not pipeline
stages. The result buffer has two entries, so the result produced in the
cycle in which the stall is not yet in force is kept, and no result is lost
or sent twice. A third result cannot arrive while two wait, because results
are at least 352 unstalled cycles apart and every unstalled cycle follows a
cycle in which ``res_ready`` was high.

The receiver must drive ``res_ready`` without waiting for ``res_valid``.
After reset the registered ready is low, so a receiver that waits for
``res_valid`` would never see one.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The core clock ``clk`` runs at 7.30 ns. The AXI clock ``s_axi_aclk`` runs at
14.6 ns from the same source, divided outside the block, with rising edges
aligned to every second ``clk`` edge. The two are timed together as
synchronous clocks, so the crossings between them carry no synchronizers. A
signal from ``clk`` to ``s_axi_aclk`` is held for at least two ``clk``
cycles, because a one-cycle pulse can fall between ``s_axi_aclk`` edges. A
signal from ``s_axi_aclk`` to ``clk`` is held for a whole ``s_axi_aclk``
cycle, which is two ``clk`` cycles, and the core domain acts on its level.
The one exception is the W1C clear of the sticky STATUS bits, which acts in
the first core cycle of its level only, so that an error set at the end of
that cycle is not cleared in the next.

5.2 Resets
----------

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and
``s_axi_aresetn`` for ``s_axi_aclk``. Each is asserted asynchronously and
released through a two-stage synchronizer in its own domain. A register
whose output is read in the other domain takes its reset synchronously from
its own domain's synchronized reset, so it changes only on its own clock's
edges and every crossing stays timed. The AXI domain learns of the core
reset through a two-stage synchronizer (STATUS.CORE_RESET). The core domain
has no synchronizer of the AXI reset and sees it through the registers that
the AXI reset clears synchronously: RUN, the channel enables and the table
request. In test mode the synchronizers are bypassed, so that both resets
are controlled from their ports.

A reset must last at least 8 ``clk`` cycles (four ``s_axi_aclk`` cycles).
That covers the two synchronizer stages of the other domain, one full
``s_axi_aclk`` cycle for the synchronous resets of the AXI registers, and two
cycles of margin for the release.

A core reset alone (``rst_n``) returns the engine, the vector input, the
pending table and the result buffer to idle. Words in flight are lost, every
channel's next-word count returns to 0, and ``vec_ready`` and ``res_valid``
are low while it lasts. Register accesses go on, and table accesses end with
SLVERR and no effect, except one that the core acknowledged before the
reset, which ends with OKAY (Berneray-MME interface, section 4.3). STATUS
shows the core reset.

An AXI reset alone (``s_axi_aresetn``) holds every AXI ready and valid low
and returns the registers to their reset values. RUN and all channel enables
then read 0, so every pending bit clears and the engine starts no new
channel. A channel already started runs to its result. A table request in
progress is withdrawn, and the core drops its acknowledgement.

With both resets together the block starts from its reset state. The release
order of the two resets is free.

5.3 Modes
---------

The block has two modes. In ``func`` the clocks run at 7.30 and 14.6 ns with
``scan_en`` and ``test_mode`` low. In ``shift`` both clock ports run at 40 ns
(25 MHz) from the tester with ``scan_en`` and ``test_mode`` high. Every
register is a scan flop on one of eight chains, balanced within one flop. A
chain that passes from one clock to the other has a lockup latch at the
change. The clock gates take ``scan_en`` on their test enable, so every
register shifts.

5.4 Electrical limits
---------------------

The constraints of both modes hold every net to 8 loads, the kit's fanout
limit, and every pin to a transition of at most 1.00 ns. The kit gives no
data transition limit of its own below the edge of its slow-corner tables
(2.507 ns, its default limit). The tables are characterised at 0.641,
1.263 and 2.507 ns of input transition, so a delay beyond 1.26 ns is read
from the widest step of the table, and the flops' setup and hold tables
step from 1.263 to 2.507 ns as well. The limit is set at 1.00 ns, 14% of
the ``clk`` period, inside the step below.

The flow has no crosstalk analysis, and the delay that a switching
neighbour adds to an edge grows with the edge's transition. On the
sign-off extraction of run release_1_3_a, coupling is 40% of the wire
capacitance of the median net above 50 fF and 73% at the 99th percentile,
so slow edges are where such a delay would hide. With no limit set, 217
driver pins of that run switched slower than 1.0 ns at the slow corner,
48 slower than 1.5 ns and 6 slower than 2.0 ns (the slowest
``u_engine/_0765_/Y``, a ``sg13g2_nand3_1``, at 2.23 ns). Placement, the
clock tree step and the repair after routing repair to the limit, and the
sign-off reads it from the constraints (``max_slew_ns`` of its
configuration).

6 Memories
==========

The memories are the kit's single-port macros, each behind a wrapper that
ties the BIST pins inactive and ``A_DLY`` high. They are listed below.

===================  ===================================  =====  ==============================  =======================
Memory               Macro                                Count  Contents                        Access
===================  ===================================  =====  ==============================  =======================
Tap banks 0 to 2     ``RM_IHPSG13_1P_256x64_c2_bm_bist``  3      Channel c in bank c mod 3 at    Read every second cycle,
                                                                 16 (c div 3) + word             written by vector input
Kernel BPSK, BOC     ``RM_IHPSG13_1P_256x64_c2_bm_bist``  2      188 kernel words                Read every cycle, table
                                                                                                 access while idle
Inverse Gram         ``RM_IHPSG13_1P_256x48_c2_bm_bist``  LANES  128 words, the same in each     Read every cycle, all
                                                                                                 copies written at once
===================  ===================================  =====  ==============================  =======================

The read data of every macro arrives about 5.45 ns after its clock at the
slow corner, even into a single register, which leaves under 2 ns of the
cycle. Each macro's read data is therefore captured in registers placed at
its pins, and the macro clocks lead the register leaves by about 1.0 ns,
which also covers the macros' input hold times (section 7.4).

6.1 Port registers
------------------

Every memory has its own address, enable, write, data and mask registers
ahead of its pins and its own capture registers behind them, so that each
of them can be placed at that memory's pins. The address, data and mask at
a memory's pins come from that memory's registers alone, and every capture
register loads from one memory's output alone. The enables, and with them
the choice between the engine's address and the writer's, still depend on
shared registers such as the stall. The registers were duplicated after RTL
freeze, because the routed run signoff_second measured loads of 365 fF on
``A_DOUT`` nets against the macro's limit of 64 fF and slews of up to
4.1 ns on ``A_DIN``, where one register had driven several memories from
afar. The engine's tap and kernel capture registers feed only the select
stage of section 3.2, whose registers stand beside the correlators.

Every access takes place in the same cycle as before. The sequencer's copies
load with their memory's read enable, and the vector input's copies load
only a word for their own bank. The table port's copies load in every cycle
from the AXI request, which is held until it is acknowledged. A table read
is captured behind its memory and selected into the AXI read data one cycle
later, which delays its acknowledgement by one cycle. The selected word is
loaded only then and held until the next table read. The vector input's
copies and the table port's capture registers have six clock gates of their
own, which are not stage gates and do not take the stall. The ``keep``
attribute on the processes of the copies stops synthesis from merging
registers that load the same value. Every mask bit has a register of its
own, because Yosys shortens a register whose top bits repeat the bit below
even when it is kept.

The registers of each memory are listed below, with ``N`` the tap bank,
``K`` the kernel (0 for BPSK, 1 for BOC), ``L`` the lane and ``B`` the bit.
A row with ``B`` stands for one register a bit. The names are instance paths
below ``berneray_mme``, and the widths are those at one lane.

==============  ====================================================  =====  ======================================
Memory          Register                                              Width  Source
==============  ====================================================  =====  ======================================
Tap bank N      ``u_engine.u_sequencer.tap_enable[N]``                1      Sequencer step, read enable
Tap bank N      ``u_engine.u_sequencer.tap_port[N].address``          8      Sequencer step, with the read enable
Tap bank N      ``u_vector_input.tap_port[N].address``                8      Head word of the input buffer, for
                                                                             bank N only
Tap bank N      ``u_vector_input.tap_port[N].write_data``             64     Head word of the input buffer, for
                                                                             bank N only
Tap bank N      ``u_engine.tap_capture[N].word``                      64     ``A_DOUT``, engine reads
Kernel K        ``u_engine.u_sequencer.kernel_enable[K]``             1      Sequencer step, read enable
Kernel K        ``u_engine.u_sequencer.kernel_port[K].address``       8      Sequencer step, with the read enable
Kernel K        ``u_table_port.kernel_port[K].enable``                1      Table request for kernel K
Kernel K        ``u_table_port.kernel_port[K].write``                 1      AXI request
Kernel K        ``u_table_port.kernel_port[K].address``               8      AXI request
Kernel K        ``u_table_port.kernel_port[K].write_data``            64     AXI write data in both halves
Kernel K        ``u_table_port.kernel_port[K].write_mask[B].value``   64     AXI byte strobes in the half written
Kernel K        ``u_engine.kernel_capture[K].word``                   20     ``A_DOUT``, the entries of one group
Kernel K        ``u_table_port.kernel_port[K].capture``               64     ``A_DOUT``, table reads
Inverse Gram L  ``u_engine.pair[L].u_pair_evaluator.address``         8      Pair slot
Inverse Gram L  ``u_table_port.gram_port[L].enable``                  1      Table request for the Gram table
Inverse Gram L  ``u_table_port.gram_port[L].write``                   1      AXI request
Inverse Gram L  ``u_table_port.gram_port[L].address``                 8      AXI request
Inverse Gram L  ``u_table_port.gram_port[L].write_data``              48     AXI write data, bits 15 to 0 also
                                                                             in bits 47 to 32
Inverse Gram L  ``u_table_port.gram_port[L].write_mask[B].value``     48     AXI byte strobes in the half written
Inverse Gram L  ``u_engine.pair[L].u_pair_evaluator.gram``            48     ``A_DOUT``, engine reads
Inverse Gram L  ``u_table_port.gram_capture``                         48     ``A_DOUT`` of lane 0, table reads
==============  ====================================================  =====  ======================================

7 Floorplan and clocking
========================

7.1 Outline
-----------

The outline was fixed at RTL freeze from the measured areas of the first
synthesis: 618,357 um2 of cells and 536,753 um2 of macros (five 784.48 x
118.78 um and one 596.48 x 118.78 um) at a starting utilization of 52% and
an aspect of about 1.6:1 give a core of 1,178.40 x 1,886.22 um and a die of
1,218.72 x 1,931.58 um. The die area of 2,354,100 um2 is a sign-off goal
since then, so later changes of the netlist leave the outline as it is.

7.2 Macro pairs and channels
----------------------------

Every macro has all its pins on one long edge, and the data pins are spread
over the whole 784 um (596 um for the Gram memory) at a pitch of about
12 um. A column of single macros, each over a channel of its own, cut the
logic into narrow strips round them, and units that read a memory then
spread on both sides of it with their nets blocked by the macros on Metal1
to Metal4. The macros therefore stand in three face-to-face pairs in the
north-east corner, flush with the east edge of the core. The first macro of
a pair is placed R0 with its pins on its south edge, the second MX with its
pins on its north edge, and the two share one channel. The Gram memory, the
second of the last pair, stands R0 instead, so that its pins and registers
face the pair evaluator south of it, and the BOC kernel has the channel
above it to itself. Pairs stand back to back 1.8 um to 4.4 um apart, the least that the
kit's N-well spacing rule (NW.b1) allows on the row grid, with no row
between them, so the macro block is one solid rectangle with three
channels, and the
standard cells form one region west and south of it. The pairs follow the
data flow from north to south, as listed below with their positions from
the floorplan stage of run signoff_fourth.

==========  =======================  ===========  ==================
Pair        Macro                    Orientation  Origin (um)
==========  =======================  ===========  ==================
1           Tap bank 0               R0           414.08, 1,787.94
1           Tap bank 1               MX           414.08, 1,555.76
2           Tap bank 2               R0           414.08, 1,432.62
2           Kernel BPSK              MX           414.08, 1,200.44
3           Kernel BOC               R0           414.08, 1,077.30
3           Inverse Gram, lane 0     R0           602.08, 845.12
==========  =======================  ===========  ==================

A channel holds the interface registers of its memories (section 6.1) and
the logic between them and the pins. At one lane the channels hold 292,
377 and 231 such registers of 16.8 um (scan flops), and the Gram memory's
210 stand in the rows below it. The 5 um keep-out round each macro takes
two rows at each side. With 22 rows a channel held up to 441 registers in
its 18 free rows, and the first global route of the clean run on that
floorplan did not converge. A channel of 30 rows (113.40 um) leaves 26
rows, of which the registers take at most about 8, with their clock gates,
the address, enable and mask logic and the hold buffers at the pins on
top. Other logic may use the channels during global placement up to half
of their area. At the channel's west end the signals between the
registers and their units leave on Metal3 and Metal5.

The interface registers are found from the macro pins by the netlist, as
the registers that reach one memory's pins, and no other memory's, through
logic alone. Each is fixed, before global placement, at the free site
nearest the mean position of its pins in its own memory's half of the
channel, so that the logic between the registers and their units gathers
at the channel. The registers are freed after global placement and then
move only as far as legalization and repair take them. The floorplan check
requires every interface register to lie within 80 um of its pins, counted
across and up, which is half the channel's height and two register widths.

The units then fall in the regions listed below, from the placement of
the trial floorplan_pairs (the 10th to 90th percentile of their cells).

====================  ==================  ===================  =================================
Unit                  x (um)              y (um)               Neighbour in the data flow
====================  ==================  ===================  =================================
Vector input          284 to 873          123 to 1,767         West pins, tap bank channels
Correlators           88 to 276           943 to 1,654         Tap and kernel channels
Tap energy            298 to 482          1,011 to 1,571       Tap bank channels
Rounders              137 to 348          191 to 1,204         Correlators, window
Window                416 to 629          108 to 501           Rounders, pair evaluator
Pair evaluator        480 to 1,108        399 to 841           South of the Gram memory
Minimum compare       381 to 963          728 to 939           Pair evaluator
Solver                240 to 682          501 to 886           Minimum compare, CORDIC
CORDIC                52 to 180           304 to 845           Solver, result buffer
Result buffer         32 to 115           981 to 1,276         Result pins on the west edge
Register file, table  635 to 899          51 to 1,121          AXI pins on the south edge
====================  ==================  ===================  =================================

The vector input spreads over the whole height, because its pending table
and exponents feed the sequencer in the south while its write data reach
the tap banks in the north. No region holds the units, since a region for
the pair evaluator alone doubled the negative slack in an earlier floorplan
(review finding SR-5).

The west edge carries, from the north end, ``vec_data[0]`` to
``vec_data[63]``, ``vec_channel``, ``vec_word``, ``vec_exponent``,
``vec_valid``, ``vec_ready``, then ``res_data[0]`` to ``res_data[79]``,
``res_valid`` and ``res_ready``. The south edge carries the AXI4-Lite port,
the clocks, the resets and the scan ports.

7.3 Power and routing
---------------------

The grid uses Metal1 rails, Metal5 straps across the macros' Metal4 supply
pins, and TopMetal1 straps that are also the block's supply pins. TopMetal2
is not used, because it belongs to the die grid. Signal and clock routing
uses Metal1 to TopMetal1, and signals cross the macros on Metal5 and
TopMetal1 only. A routing obstruction on Metal4 over each memory holds them
to that: the memories' supply pins and obstructions run upright on Metal4
about 3 um apart, the global router counts the gaps as room, and in trial
fifth_a the detailed router kept about 170 Metal4 shorts and spacing
violations with VDD and VSS there, next to the kernel memories' pin edges,
from its eighth pass on. The memories' signal pins are on Metal2. The
static IR drop limit is 3% of the supply on each rail.

Over a memory, TopMetal1 is therefore the only upright layer, between
supply straps of 3.0 um every 37.62 um. Its wires are 1.64 um wide at a
spacing of 1.64 um, so every track carries a wire only on the kit's own
pitch of 3.28 um. Up to release 1.1 the flow kept the platform's grid of
2.28 um, on which neighbouring tracks stand closer than one wire and its
space: the global router
counted 8 to 11 wires in a strap gap where 7 fit, and on the guides of run
signoff_seventh four gaps over the kernel memories were full (7 of 7, and
7 of 6 at the west end), where the routed repair's reroute of trial
antenna_ports_a kept its TopMetal1 shorts. On the 3.28 um pitch 192 wires
fit across a 784 um memory against 146, and on the guides of trial
track_grid_a, with TopMetal1 at its full capacity, the busiest gap held 6
of 9 (``scripts/route_demand.py``, runs/antenna_causes.rst). On that
pitch TopMetal1 must get no capacity reduction at global routing, since a
gcell of 7.2 um holds two of its tracks, which any reduction rounds down
to one. The full runs on the 3.28 um pitch (release_1_2_b and
release_1_2_c, c7da938 and b380499) routed with no violation, where the
same flow on the 2.28 um grid stalled at about 200 shorts over the BOC
kernel memory (release_1_2_a). The 3.28 um pitch is part of the default
flow from release 1.2 on (``flow/tracks.tcl``, ``flow/route_capacity.tcl``).

No gap between the pairs and no other order or turn of them lowers the
demand across the memories: each of the 81 nets that crossed the BOC
kernel memory in run signoff_seventh crossed the BPSK kernel memory too,
with pins in the channels on both sides, so none could end in a gap. The
arrangement of section 7.2 therefore stands.

7.4 Clock trees
---------------

The register trees of both clocks are built by the flow's tree builder with
at most 8 loads on any clock net. An antenna diode on a clock net (section
7.6) counts as capacitance there and not as a load, as sign-off counts it;
the own clock report lists such diodes apart (56 on the clock nets of run
release_1_2_d). The ``clk`` tree reaches the registers
through the 42 stage clock gates, the six clock gates of the memory port
registers (section 6.1) and the ungated registers. Before the tree is
built, every clock gate is moved to the centre of the registers that it
gates and legalized there, so that the root buffer of its gated branch,
which the tree builder puts at the same centre, stands beside it. The gate
enable nets, the stall among them, grow instead, and are buffered after
the tree is built. Where a gate's load still lies more than 60 um away
after legalization, a ``sg13g2_buf_16`` at its output drives it, since the
gate itself (``sg13g2_slgcp_1``, the kit's only clock gate with a test
enable) is a single-drive cell.

No clock leaf net may span a memory. The tree builder clusters the sinks
by distance alone, so a leaf buffer can stand on one side of a memory row
and some of its registers on the other, both over the macros' width. Such
a net is joined only across the memory or round the west end of its row:
in trial antenna_ports_f, with TopMetal1 held back over the memories, the
leaf net ``clknet_4_12_0_u_engine/u_sequencer/step_clk`` ran 1,442 um
round the kernel memories and its 16 clock pins reached 289 ps of slew.
After the tree is built, the loads of every clock net that drives a
register or a clock gate and that lie across a memory from its buffer,
clock buffers among them, move to a new buffer of the same cell, driven
from the buffer's input and placed at their centre, so that the two
halves stay on one level of the tree (``flow/clock_leaves.tcl``). Where
every load lies across, the buffer itself moves to their centre, since a
new one would leave it driving nothing: in release 1.3 the split moved
registers and gates only and left four ``sg13g2_buf_16`` without a load
(``clkbuf_4_8_0``, ``clkbuf_4_10_0`` and ``clkbuf_4_11_0`` of the
sequencer's step tree, whose branch points fell on ``u_tap_bank_2``,
and ``u_engine/delaybuf_10_clk``), and one net,
``clknet_6_55_0_clk_regs``, drove registers and a leaf buffer across the
Gram memory. A moved buffer can make its own input net span a memory, so
the pass repeats until no net changes. Nets that drive only clock buffers
are the tree's trunks and are left alone. In trial track_grid_a the first
form of the split moved 58 loads of 17 leaf nets, most of them of the
sequencer's gated tree, whose registers stand in the channels and in the
rows south of the macro block.

The tree builder's dummy loads are left out
(``clock_tree_synthesis -dont_use_dummy_load``). Release 1.3 carried 405
of them (221 ``sg13g2_inv_1`` among them). Built on release 1.3's placed
database with and without them, the tree kept the same 2,063 buffers, the
skew within each of the five largest gated branches changed by 0.01 ns
at most, and the whole spread moved by about one buffer stage either way
(0.462 ns with them and 0.400 ns without, on placement parasitics, after
the flow's gate moves and split). The clock network's power at the typical
corner was 27.68 mW with them and 26.44 mW without: 0.82 mW in the dummy
loads themselves and 0.41 mW of extra switching in the tree.

The clock trunks, the clock nets whose loads are all clock buffers or
clock gates, route with a rule of twice the width on Metal3 to Metal5
(0.40 um) and twice the spacing on Metal2 to Metal5 (0.42 um). That halves
their resistance and most of their coupling. The leaf nets keep the
default rule, because with the rule on every clock net the global router
gave it up on congested nets one at a time and then stopped (GRT-0183).

The register skew of each clock, the spread of the latest arrival of the
rising edge over its register clock pins at the slow corner, must stay
within 0.40 ns on the extracted parasitics. That is 5.5% of the ``clk``
period. The clock pin slew must stay within the 150 ps of the sign-off
limits at the typical corner.

The tree builder balances gated branches against free ones only coarsely:
in run signoff_fourth the ``clk`` register leaves spread over 0.553 ns once
routed, the pair evaluator's earliest 0.28 ns under the mean. After the tree
is built, the registers of each leaf net whose mean latency lies more than
0.30 ns under the latest register leaf move to a chain of buffers hung on
that net, so that nothing else on the net is delayed. The number of
chains follows the spread that the tree builder leaves: 184 leaf nets took
196 buffers in trial fifth_a and 662 took 1,471 in run fifth_c. The repair
on the routed database sizes the last buffer of each chain up to
``sg13g2_buf_8`` (section 7.5)
(``flow/clock_skew.tcl``). This comes before the macro branch and the AXI
root chain are sized, since both follow the mean register latency.

The trim works on placement estimates, and the branches move apart in
routing: in run signoff_fifth the routed registers spread over 0.509 ns,
with each gated branch within about 0.02 ns and the branches themselves
between 2.32 ns (solver, CORDIC, Gram capture) and 2.83 ns (the vector
input's tap ports). The repair on the routed database can therefore trim
again on the extracted parasitics (``flow/eco_skew.tcl``,
``ECO_SKEW_GOAL``, 0.33 ns when on). From the root down, each clock buffer or
gate of ``clk`` is judged by the registers under it: where the earliest
lies more than 0.33 ns under the latest register of ``clk``, a chain of
``sg13g2_buf_4`` goes in ahead of the element's clock input, at 0.11 ns a
stage, if at 0.13 ns a stage its latest register stays under the latest
of ``clk``, no memory lies under it and the paths that its registers
launch keep 0.05 ns of setup slack; otherwise its clock loads are judged
in turn. Two rounds are made, because a chain's small input lightens its
parent net and so moves the element's siblings earlier. The trim comes
ahead of the hold repair, which then sees the new arrivals. In run
sixth_b it brought the register skew to 0.427 ns with 18 buffers, but the
hold repair then went from 113 endpoints and 7 buffers to 181 and 144
delay cells, some on shared launch nets, and setup fell to -1.123 ns. The
guard counts setup of the paths that a delayed register launches, not
the hold of the paths that it captures, so the trim is off by default
and the register skew stays open.

A trim on the global routes (``flow/grt_skew.tcl`` in a step of its own,
``GRT_SKEW_GOAL``) was tried for release 1.4, because the global routes
rank the branches far better than the placement estimate. It misses for
another reason: each whole reroute moves the clock arrivals by 0.1 to
0.2 ns, so that the trim chases a moving target, and its chains lift the
mean register latency and with it the memories' leads (trials skew_grt_a
to skew_grt_c, runs/release_1_4.rst). It is off by default. With the
register root chain, the moved drivers and no dummy loads, the routed
skew of release 1.4 is 0.406 ns, still over the 0.40 ns. The table read
ECO (section 7.8) routes the clock trunk nets again from their guides,
with the same clock cells in the same places, and its layout, the
delivered one, has a register skew of 0.392 ns (run eco_own_b).

The macros are taken off the ``clk`` tree before it is built and get a
branch of their own. A chain of buffers runs from the ``clk`` pin north
along the west edge of the macro block, 20 um off it, to a hub level with
the middle of the macros' pin channels. From the hub each macro has a leg
of its own, along the same edge and then east along its pin channel to its
clock pin. Every leg has the same number of buffers, and no net of the
branch is longer than about 300 um. The chain's length is sized from the
measured register latency, and corrected until the macro clock pins lead
the mean register leaf by 1.20 ns at the slow corner on placement
parasitics, within one stage, but never below one buffer for each 300 um.

At that least length the branch can still lead by too little, and the
lead is then whatever the register trees' latency turns out to be: in
release 1.3 the branch stood at its least five stages, led by 0.998 ns
on placement parasitics, and the Gram memory by 0.773 ns once routed. A
chain of ``sg13g2_buf_8`` then goes in beside the ``clk`` pin, ahead of
the net that feeds the register trees' root buffers, and delays every
register leaf alike. Its length is sized from the measured lead as the
branch's is: a first chain of four stages measures the delay of a stage,
and the length is corrected until the lead is within one stage of its
target. The target is above the middle of the window because the routed
register trees come out faster than their estimate while the macro
branch does not. In release 1.3, 0.279 ns of the 0.319 ns by which the
mean register latency fell once routed came from the tree builder's root
net alone, about 1 mm from the ``clk`` pin to ``clkbuf_0_clk``, which the
macro branch never crosses; the mean lead fell from 0.980 ns on the flow's
placement estimate to 0.840 ns routed. The leads on placement parasitics
are therefore expected about 0.15 to 0.2 ns above their routed values.

The earlier branch, a chain to the middle of the macro block and one spine
net from there to a buffer at each macro, lost its balance once routed: in
run signoff_fourth the spine reached the two southern macros 0.27 ns later
than the northern ones (leaf buffer delays of 0.526 ns against 0.257 ns),
and their leads fell to 0.73 and 0.76 ns against 1.01 to 1.03 ns at the
other four. Short nets keep the routed delays near the placement
estimate. The lead ``L`` follows from the macros'
Liberty figures with every interface register at its pins (section 7.2),
the uncertainty of the sign-off limits (0.22 ns for setup, 0.05 ns for
hold) and 5% on-chip variation. The figures below were read at the slow
corner on the tree of run signoff_third, where a register at its pin drives
the pin with a slew of about 0.07 ns.

==============================  ===========================  ==========  =========================
Path                            Liberty figure (slow)        Bound on L  Reason
==============================  ===========================  ==========  =========================
Register to data or mask,       hold 0.91 to 1.02 ns,        L >= 0.78   The data must outlast the
hold                            clock to Q 0.29 ns                       macro's hold after its
                                                                         early edge
Register to ``A_ADDR``, hold    hold 0.64 to 0.87 ns,        L >= 0.63   As above, through the
                                clock to Q 0.29 ns                       address mux
``A_DOUT`` to capture, setup    access 5.45 ns at 8 fF,      L >= -0.9   The early edge gives the
                                setup 0.33 ns                            read path time
Register to ``A_MEN``, setup    setup 0.97 ns                L <= 5.6    The early edge takes time
                                                                         from the write side
``A_DOUT`` to capture, hold     access 1.77 ns at the fast   L <= 1.6    The early edge must not
                                corner, where L is about                 overtake the capture
                                half its slow value
==============================  ===========================  ==========  =========================

The hold bounds hold at each register's own leaf, and the register leaves
spread by up to 0.2 ns about their mean, so a lead of 1.0 ns on the mean
covers the data pins. The enables and address selects still come from
shared registers up to 1.5 mm away, and the stall among them, so the upper
limit is set at 1.3 ns to keep the early edge from taking more than a
sixth of their cycle. The clock report holds the lead of every macro
within 0.8 to 1.3 ns on the extracted parasitics of the final route. A
lead below 0.8 ns leaves hold buffers at the pins to mend: the first
placement of the port registers, with a lead of 0.65 ns, took a
``sg13g2_dlygate4sd3_1`` of 0.62 ns on data pins.

The ``s_axi_aclk`` tree feeds the register file only and would reach it
about 1.7 ns before ``clk`` reaches the core. A chain of buffers at its root
brings its mean register latency to that of ``clk``, so the crossings
between the two clocks need no hold buffers for skew. The chain is sized
on placement parasitics, where the ``clk`` trees are estimated slower
than they route, so the routed ``s_axi_aclk`` leaves come after the mean
``clk`` leaf: by 0.16 ns in release 1.3 and by 0.36 ns in release 1.4
(run clock_trial_b). The crossings are timed paths, and sign-off passes
on them.

7.5 Repair after routing
------------------------

Every stage's estimates read the wire and via parasitics of
``flow/parasitics.tcl``: the platform's wire figures, with 12% more
capacitance at the slow corner and 12% less at the fast corner, as the
sign-off limits' corners read the kit's extraction, and the via resistances
of the kit's technology LEF (20 ohm a cut on Via1 to Via4). The platform's
own file sets a tenth of those via resistances and writes them into the
database, so that the flow's extraction of run signoff_fourth read the
worst setup path at -0.41 ns where sign-off read -0.76 ns. The repair on
the routed database extracts with the same via resistances and scales the
capacitance of each corner in the same way.

The global route step repairs slew, capacitance, setup and hold on the
global routes' parasitics and routes the block again. Slew and capacitance
are repaired there 25% inside their limits, because the step after the
detailed route cannot buffer: in run signoff_fifth a sg13g2_nand3_1 with a
300 um net that had passed at global route reached 2.867 ns of slew on the
extracted parasitics (limit 2.507 ns, 14% over), and two nets ended 10% and
2% over their capacitance limits. After the detailed route, the default run
repairs on the extracted parasitics at the slow and fast corners, by gate
sizing and pin swaps for setup (the resizer cannot buffer a net whose
parasitics are extracted) and buffers for slew, capacitance and hold, and
routes the block again on the updated global routes (``ROUTED_ECO = 1``).

The resizer's electrical repair on extracted parasitics sizes gates but
builds no buffer: in run signoff_sixth it listed 12 slew and 10
capacitance pins inside its 15% margin, resized 5 gates, and sign-off
then found 2 slew pins on a sg13g2_nand3_1 net (2.524 ns) and 4
capacitance pins (two sg13g2_mux2_1 at 335 and 303 fF against 300 fF, two
sg13g2_buf_2 at 600 fF against 600 fF) over the limits. A scripted step
follows it (``flow/eco_electrical.tcl``): every pin within 10% of its
slew or capacitance limit at either corner (``ECO_ELECTRICAL_MARGIN``)
gets the next drive strength of its driver's cell, which doubles the
capacitance limit of a sg13g2_mux2 or sg13g2_buf, or, where the kit has
no stronger cell of that function (sg13g2_nand3_1), a sg13g2_buf_4 at the
driver that takes over the net. The 10% covers the reroute, which moved
these pins by up to 3% in run signoff_sixth.

The hold repair puts one delay cell at a driver for every load of it
that misses hold, so a short path can hang its delay on a load that also
begins a long path. In run signoff_seventh the worst setup path (+0.103 ns)
began with a ``sg13g2_dlygate4sd3_1`` of 0.64 ns behind
``u_engine/u_sequencer/candidate[1]``, which the global route's hold repair
had put in for the scan input of the next flop of the chain
(``last_started[2]``, hold slack +0.32 ns with the cell) through a fanout
buffer that also drives the next address into a tap channel. No delay cell
may stand on a path with less than 0.5 ns of setup slack. After each hold
repair (clock tree, global route, routed repair), every delay cell whose
output has less than that is taken out, and the hold repair runs again
without leave to break setup and with 0.5 ns as its setup margin, so that
it mends those holds further down their paths, at loads with setup to
spare (``flow/hold_apart.tcl``). On the global routes of run
signoff_seventh this took out the one such cell and moved the worst setup
slack on those parasitics from -0.612 to -0.194 ns, with hold at +0.050 ns
after the second repair. The step is part of the default flow from
release 1.2 on. The own check ``make hold-cells`` times every delay cell's
output on the final extraction: it failed on the database of
signoff_seventh (``hold19682`` at -0.076 ns) and passed on release_1_2_d
(751 delay cells, the least at 4.564 ns of setup slack).

The electrical step reads the pins that the timer lists and finds each in
the database. The timer prints instance names without the escapes that
the database keeps before their brackets, so in run release_1_2_d the
step listed two register outputs of the register file,
``table_address[0]`` and ``table_address[6]`` (0.33 and 0.32 pF against
0.30 pF on its extraction), and left them as no cell pin; sign-off then
found them at 332.2 and 302.1 fF. A pin that is not found as printed is
now looked up with the instance's brackets escaped.

The repair sizes gates on the extraction of the first detailed route and
then routes every signal net again, so its last slack is that of other
wires: in trial eco_fanout_b (the routed repair of release_1_2_d's flow
on the detailed route of run release_1_2_b) it took setup to +0.074 ns on
the first extraction, and the reroute to -0.021 ns at sign-off, on one
clock gate enable. After the whole reroute its wires are therefore
extracted, and while the worst setup slack of the slow corner is under
0.05 ns (``ECO_SETUP_GOAL``), for at most two rounds, gates are sized up
and pins swapped towards that goal, hold is repaired without leave to
break it, the changed cells alone are legalized, and every net of a
changed cell is routed again (``flow/eco_setup.tcl``). On the same database (trial
eco_setup_b) one round sized one gate, swapped the pins of one and put in
two hold buffers, the next extraction read +0.063 ns, and sign-off passed
setup and hold at every corner. A hold buffer at a memory pin counts the
memory as a changed cell, so all its 609 nets were routed again in that
round (clean after four passes); the round could route only the changed
nets, which was not tried.

The setup and antenna rounds change cells, diodes and wires after the
electrical step has judged the pins. In a rebuild of release 1.2 (run
rebuild_1_2) a register output of the table port that the flow's last
report listed at 0.30 of 0.30 pF reached 304.1 fF at sign-off. The last
change to any net is therefore followed by a judgement on a new
extraction (``eco_last_round`` in ``flow/eco_setup.tcl``): setup, hold,
the antenna ratios, and every pin within 10% of its slew or capacitance
limit, with the timer's report read at four digits. Setup and hold misses
are repaired with no leave to break the other, the pins in the margin get
a stronger driver or a buffer as above, and gates over the ratio get a
diode. The changed cells alone are legalized and their nets routed again,
and the rounds end when an extraction finds nothing to change, for at
most three rounds (``ECO_LAST_ROUNDS``). The 10% margin is the electrical
step's, since the rounds reroute only the changed nets.

Antenna diodes can be put in by the same step (built in, off by
default). The kit allows a
cumulative metal-to-gate area ratio of 200, and 3,200 and more once a
diffusion of 0.16 um2 or more is on the net, so one sg13g2_antennanp
(2.02 um2) beside a gate clears that gate on every layer, if the router
joins the diode to the net below the layer that breaks the ratio. The
repair puts one beside each gate whose ratio on the detailed route is over
0.3 of the limit, ahead of the whole reroute (``flow/eco_antennas.tcl``,
``ECO_ANTENNA_MARGIN``). With a margin of 0.3, run sixth_c's reroute left
45 nets over the ratio, but setup after the repair fell to -0.39 ns
against +0.11 ns without diodes from the same start (run signoff_fifth):
a diode that legalization puts away from its gate lengthens its net, and
the worst slew pins were at diodes. The default margin is therefore 0, no
diode. With a margin of 0.5, run sixth_a's reroute left
39 nets over the ratio, and a further round for those nets alone, with
every other wire kept, stalled the router at about 120 violations. Such
rounds (``ECO_ANTENNA_ROUNDS``), for at most 40 nets
(``ECO_ANTENNA_ROUND_NETS``), are part of the default flow from release
1.2 on, after the diodes ahead of the detailed route (section 7.6), which
leave them few nets: in run release_1_2_d the first round put 15 diodes on
14 nets and the second found none. Diodes go in by script because the stock
repair's own legalization failed on all 328 of its diodes on run
signoff_fifth's database, and after the detailed route because the
repairs on the global routes (jumpers and diodes, then diodes alone) each
left the detailed router far from converging, at Metal4 shorts with the
memories' supply pins before those were obstructed (section 7.3). The
repair on the global routes is still built in (``GRT_ANTENNAS = 1``) but
is not part of the default run: tried again with the obstruction in place
(trial antenna_grt_obstructed), its jumpers still left the detailed router
at about 220 Metal4 shorts at the kernel memories' pin edges after ten
passes, and with diodes only (trial antenna_grt_diodes_obstructed) at 859
violations after eight, most of them Metal4 and Metal5 shorts and
TopMetal1 spacing over those memories.

7.6 Antenna protection
----------------------

The kit allows a cumulative metal-to-gate area ratio of 200 on Metal1 to
TopMetal1, which a diffusion of 0.16 um2 or more on the net raises to
3,200 and, at the 2.02 um2 of one ``sg13g2_antennanp``, to about 40,000.
The rule counts the metal that reaches a gate on the layers up to the one
checked before the driver's diffusion does, so it breaks where the router
joins a long piece at the gate's end to its driver only on a higher
layer. The block's input pins carry 0.18 to 0.48 um2 of gate, and a scan
flop's D pin 0.23 um2, so 180 to 480 um of a minimum-width wire on Metal2
to Metal5 may reach a gate. Most of the block's long nets end at small
gates: the write data and address registers ahead of the memories' pins
in the channels, the tap and kernel capture logic, and the register file's
table port. In run signoff_seventh 2,106 nets had enough metal below
TopMetal1 to break the rule at some gate on some route (6,870 gates), and
180 nets broke it (219 gates), all of them 237 um or longer.

A net is safe when no piece of it that reaches a gate before the driver
does is longer than that gate allows, 1,000 um of minimum-width wire for
each um2 of gate, or 180 um at the common input gate of 0.18 um2
(``sg13g2_buf_1`` and most logic inputs). Two causes were attacked
(runs/antenna_causes.rst):

- Length. A repeater at least every 160 um of estimated wire after
  detailed placement, 10% under the bound for the routes' detours, with
  buffer removal taken out of setup repair, and protection at every gate
  that still ends a longer net (a buffer sized up until its gate covers
  the net, a diode beside any other gate), since the nets that cross a
  memory pair, 237 um or more with no row, cannot be split over the
  macros. In trials long_nets_a and long_nets_b, 4,737 repeaters on 2,230
  nets left 128 and 81 nets over the ratio on the global routes, most of
  them at the repeaters' own inputs, because the routes between repeaters
  ran well beyond the estimate round the macros and through the channel
  mouths. The resizer's own best spacing of repeaters on this layer stack
  is 1,388 um, and setup on the global routes fell to -0.50 and -0.97 ns.
- Room over the memories. With TopMetal1 on the kit's pitch (section 7.3)
  the crossings fit without holding TopMetal1 back, and the diode flow of
  1b97fc4 runs on it: a diode on the D net beside each register ahead of
  a memory's pins (654 of the 1,110 interface registers), its site taken
  with the register's in the channel rows through global placement and
  restored beside the register before global routing; after the global
  route's repair, a diode at each gate over 0.3 of the limit on the
  guides, legalized, with the block routed again as a whole, for at most
  three rounds, then one incremental round; and rounds after the routed
  repair's reroute for the gates that the detailed routes leave over the
  limit. In trial track_grid_a one net was left on the guides, with setup
  at -0.52 ns and hold at -0.23 ns on the global routes.

The diode flow with TopMetal1 over the memories held to 70% of the
platform's capacity (run antenna_ports_f) left no antenna net at
sign-off, but setup at -0.59 ns and the clock pin slew at 289 ps, because
nets and one clock leaf net that no longer crossed the memories went round
them through the west rows; with TopMetal1 filled on the platform's grid
the routed repair's reroute did not converge (run antenna_ports_a).

Both attempts were taken to full runs from clean clones with the clock
leaves split (section 7.4) and the hold delays kept apart (section 7.5).
With TopMetal1 on the kit's pitch and the diode flow (run release_1_2_b),
no antenna net was left, the clock pin slew passed and the routes had no
violation, but setup after the routed repair was -0.81 ns, on the
sequencer's control fanout. Without diodes on the same pitch (run
release_1_2_c) 158 nets broke the rule and setup was -0.22 ns.

The cause of release_1_2_b's loss was the count of the diodes. The kit's
Liberty gives the library a default fanout load of 1 and the diode none
of its own, so the flow's timer counted each diode as one of a net's 8
loads, while sign-off counts a diode as capacitance and not as fanout.
With the diodes 88 nets were over the limit in the flow's eyes and none
without them, and the routed repair, which sees them only there, split
them with 99 buffers of the smallest size, which left nets of 140 to 192
fF on sg13g2_buf_1 and sg13g2_buf_2 drivers. The flow therefore reads the
standard cells from run-time copies of the kit's slow and fast Liberty
files in which the diode's pin has a fanout load of 0
(``flow/flow_liberty.py``, written into the build folder and not
committed); capacitance, slew and timing stay the kit's. On the filled
database of release_1_2_b the resizer's electrical repair then found no
fanout violation, against 88 with the kit's files.

With that change the flow of release_1_2_b became the default flow of
release 1.2. Its first full run (release_1_2_d, 5eb7025, clean clone)
left no antenna net, met setup (+0.134 ns) and hold (+0.006 ns) at every
corner in both modes and passed the clock pin slew; it missed only on two
capacitance pins that the routed repair had failed to find (section 7.5).
Release 1.2 (0811ee2) takes the repaired step and the setup rounds of
section 7.5; from a clean clone (run release_1_2) it passed sign-off
with no antenna net, setup +0.110 ns and hold +0.008 ns at the slow
corner (runs/antenna_causes.rst, sections 8 and 9).

7.7 Repeatable builds
---------------------

A stage's result depends only on the content of its inputs and on the
thread count, which is part of every stage's hash (``FLOW_CORES``, 7 by
default): placement, repair and routing give other results at another
count. A build therefore gives the same databases from any folder and in
any process address layout. Every list of design objects that the flow
builds is in database order, in the order of a timer's report or sorted
by name or by a value, and a sort by value keeps the name order of
ties. No order is taken from an object handle, whose text is the
object's address, or from a Tcl array or a Python set.

Release 1.2's placement step took the memories in the order of their
handles, so a rebuild of its commit from a checkout in another folder,
with address-space randomization on, took the memories' interface
registers and port diodes in another order, placed the block differently
and failed sign-off on one capacitance pin (run rebuild_1_2,
runs/release_1_3.rst). ``make compare-builds FIRST=... SECOND=...``
compares two builds stage by stage: the DEF of every stage database with
paths taken out, the synthesized and final netlists, the detailed
router's violation counts pass by pass, the flow's reports and metrics,
the own checks' reports and the sign-off figures. Release 1.3 was built
so from two clean checkouts in folders of different path lengths, side by
side at 7 threads with address-space randomization on (runs
release_1_3_a and release_1_3_b), and all 107 items compared equal.

7.8 Table read ECO
------------------

The table read word of section 6.1 is mended on the frozen design's final
database, so that its placement, clock trees and every path that the change
does not touch keep their signed-off figures. The frozen RTL and testbench
stay as they are. The change is a patch of the table port, which makes the
read word load only in the select state, and a patch of the testbench, which
adds the run ``test=table_resets``. ``make`` applies both to a copy of the
RTL and testbench. The patched RTL goes through the frozen design's own
synthesis step into a work folder of its own, and that netlist is the ECO's
synthesized netlist for the equivalence check.

Synthesis gives the select state a flip-flop of its own (the state machine
is one-hot), so the change needs no decoding. Each of the 64 read word
registers gets a 2-input multiplexer (``sg13g2_mux2_1``) in front of its
``D`` pin that feeds back its own output outside the select state. The 64
select pins exceed the kit's fanout limit of 8, so the select register
drives a root buffer (``sg13g2_buf_4``) that feeds eight group buffers
(``sg13g2_buf_2``), each driving eight multiplexers. The groups are formed
by halving the registers' spread across its wider side until eight groups
of eight remain, and each group buffer is placed at its group's centre.
The patch therefore adds 73 cells and no register, so the scan chains,
the clock trees and the register count stay as they are.

The ECO script runs these steps on a copy of the frozen final database:

1. Fill cells out, and the incremental global route opened.
2. The 64 multiplexers, each placed on its register, and the select tree.
3. Legalization of the new cells alone, with every cell of the frozen
   design locked.
4. The incremental global route closed, the wires of the 202 nets that the
   change touches taken out (each register's data, output and new input,
   the select net and the tree's nine nets) together with those of the
   1,758 clock trunk nets that carry a non-default rule, and a detailed
   route.
5. Fill, and the database written.
6. Extraction with the kit's OpenRCX rules, on which a setup, hold, slew,
   capacitance, fanout or antenna miss stops the step.

No repair and reroute follows the extraction. On the wires of a database
read from file, an extraction ahead of the detailed route made the router
stop on the wires to the off-grid memory and port pins (DRT-1010), in a
rehearsal of the step on the frozen design's detailed route, and the same
route without the extraction ended clean.

The clock trunk nets are routed again because, kept as they were, the
router's later passes cut the register clock root net, and the extraction
read a hold miss of 0.220 ns at a memory input (run table_read_eco_a).
Routed again from their own guides, they left no miss on the extraction
(run table_read_eco_d, runs/table_read_eco.rst, section 5). Each new net
has a name of its own, apart from its cell's, because the written Verilog
netlist and parasitics hold nets and cells in one scope.

The flow's final stage then reports, streams and pictures the result as
for the frozen design. The ECO's own sign-off configuration keeps the
frozen design's ports, pins, pin order, outline, cell placement and clock
trees. Its goals follow from the patch: 73 added cells, no removed,
resized or moved cell of the frozen design, and at most 1,960 rerouted
nets, the 202 touched nets and the 1,758 clock trunk nets whose wires the
script takes out (a net that the router lays as before does not count).
The ECO's layout is the delivered layout: its sign-off passes with 73
cells added and 1,633 nets rerouted (run eco_signoff_b), and every own
check passes on it (run eco_own_b).

8 Size
======

The plan estimated 35,900 cells at ``LANES = 2``, about 11,500 for each lane,
and set the default of ``LANES`` to the value whose first synthesis comes
nearest 33,000 cells. The first synthesis of the full RTL (the flow's Yosys
and ABC area script at the slow corner, ABC's buffers left out, macros left
out) gave the counts below, recorded by the flow's cell count report.

=======  ======  ====================
LANES    Cells   Distance from 33,000
=======  ======  ====================
1        37,839  4,839
2        56,887  23,887
3        76,349  43,349
=======  ======  ====================

The default is therefore ``LANES = 1``. A lane costs about 19,000 cells
rather than 11,500, mostly in the pair evaluator's 16 x 24 multipliers and
their carry-save trees, because the kit has no full-adder cell. At one lane
the block has six macros, a channel takes 1,024 cycles, an epoch of 48
channels about 360 us, and the result bound is 1,120 cycles, as the
requirements allow for one lane.

9 Departures from the plan
==========================

This specification supersedes the architecture plan where the two differ.
The departures and their reasons are listed below.

====  ==========================================================================
Item  Departure and reason
====  ==========================================================================
S-1   The plan scales the tap energy by the exponent once, as the correlations
      are. The cost is quadratic in the rounded correlations and scales as
      ``2^-2e``, so a channel fitted exactly at exponent ``e`` would report a
      residual at ``e + 1``. The scaled energy is ``E 2^(F - 2e)`` (section
      2.6).
S-2   The plan leaves the fixed-point scales open. They are fixed in section
      2.8.
S-3   The plan gives the kernel word as ``h[w]`` to ``h[w - 2 LANES + 1]``. The
      word always holds six entries, so the table is the same for every
      ``LANES``.
S-4   The plan orders offsets so that the last group's valid pairs come first
      but does not fix the slot order. Section 3.5 fixes it, which ends the
      last group after 7 slots rather than the 16 the plan budgets.
S-5   Word 0 of a channel is always taken and restarts the channel, which the
      plan implies and the interface now states.
S-6   The plan expects ``LANES = 2``. The first synthesis puts one lane
      nearest 33,000 cells, so the default is 1 (section 8), with six macros
      and the one-lane figures of section 1.
S-7   The plan's window holds 16 + 4 x LANES delays and has a rounder for
      each delay. The window holds 16 + 2 x LANES delays, because every slot
      reads it in the evaluator's first stage, and one rounder serves each
      lane's two delays in turn (section 3.4).
====  ==========================================================================
