.. ===========================================================================
.. interface.rst : Berneray-MME ports and registers
.. ===========================================================================

========================
Berneray-MME interface
========================

1 Ports
=======

Every port is registered at the block boundary, so no port has a
combinational path to another. The ports are listed below. The parameter
``LANES`` changes no port.

=====================  =====  =========  ============  ==================================================
Port                   Width  Direction  Clock         Function
=====================  =====  =========  ============  ==================================================
``clk``                1      in         ..            Core clock, 7.30 ns
``rst_n``              1      in         async         Core reset, active low
``vec_data``           64     in         ``clk``       Two complex taps (specification, section 2.1)
``vec_channel``        6      in         ``clk``       Channel number, 0 to 47
``vec_word``           4      in         ``clk``       Word index, 0 to 15
``vec_exponent``       5      in         ``clk``       Block exponent, taken with word 15
``vec_valid``          1      in         ``clk``       Vector word valid
``vec_ready``          1      out        ``clk``       Vector word accepted when high with ``vec_valid``
``res_data``           80     out        ``clk``       Result word (specification, section 2.7)
``res_valid``          1      out        ``clk``       Result valid
``res_ready``          1      in         ``clk``       Result accepted; also the pipeline's run enable
``s_axi_aclk``         1      in         ..            AXI clock, 14.6 ns, synchronous 2:1 with ``clk``
``s_axi_aresetn``      1      in         async         AXI reset, active low
``s_axi_awaddr``       12     in         ``s_axi``     Write address
``s_axi_awvalid``      1      in         ``s_axi``     Write address valid
``s_axi_awready``      1      out        ``s_axi``     Write address ready
``s_axi_wdata``        32     in         ``s_axi``     Write data
``s_axi_wstrb``        4      in         ``s_axi``     Write byte strobes
``s_axi_wvalid``       1      in         ``s_axi``     Write data valid
``s_axi_wready``       1      out        ``s_axi``     Write data ready
``s_axi_bresp``        2      out        ``s_axi``     Write response (OKAY 0, SLVERR 2)
``s_axi_bvalid``       1      out        ``s_axi``     Write response valid
``s_axi_bready``       1      in         ``s_axi``     Write response ready
``s_axi_araddr``       12     in         ``s_axi``     Read address
``s_axi_arvalid``      1      in         ``s_axi``     Read address valid
``s_axi_arready``      1      out        ``s_axi``     Read address ready
``s_axi_rdata``        32     out        ``s_axi``     Read data
``s_axi_rresp``        2      out        ``s_axi``     Read response (OKAY 0, SLVERR 2)
``s_axi_rvalid``       1      out        ``s_axi``     Read data valid
``s_axi_rready``       1      in         ``s_axi``     Read data ready
``scan_en``            1      in         ..            Scan shift enable, also the clock gates' test enable
``test_mode``          1      in         ..            Test mode, bypasses the reset synchronizers
``scan_in``            8      in         ..            Scan chain inputs
``scan_out``           8      out        ..            Scan chain outputs
=====================  =====  =========  ============  ==================================================

In the table, ``s_axi`` stands for ``s_axi_aclk``. The port PROT signals of
AXI4-Lite are not present.

2 Vector input
==============

A word is transferred at a rising edge of ``clk`` at which ``vec_valid`` and
``vec_ready`` are both high. The sender may raise ``vec_valid`` at any time
and must hold the word until it is transferred. ``vec_ready`` is low while
``rst_n`` is asserted, and after its release until the synchronized core
reset has been released for two cycles: it stays low over at least the first
four rising edges of ``clk`` after ``rst_n`` rises, and it is high by the
sixth unless the buffer is full. A word offered from the first cycle after the
release waits and is taken once ``vec_ready`` rises. ``vec_ready`` is also
low while the input buffer is full. A word whose channel is held occupies
the port register and the two buffer entries before ``vec_ready`` falls.

Every transferred word is accepted, including words that are then dropped.
The outcomes are listed below, in the order in which they are checked. The
channel's next-word count is written ``n`` and starts at 0.

=================================================  ==============================================================
Word                                               Outcome
=================================================  ==============================================================
Channel 48 or more                                 Dropped, STATUS.CHANNEL_ERROR set
Channel pending, or its groups being read          Held at the head of the buffer until the channel's last group
                                                   has been read, then handled as below
Word index 0                                       Written, ``n = 1``
Word index equal to ``n`` (1 to 14)                Written, ``n = n + 1``
Word index 15 equal to ``n``                       Written, ``n = 0``, exponent stored, channel pending if enabled
Any other word index                               Dropped, ``n = 0``, STATUS.ORDER_ERROR set
=================================================  ==============================================================

A repeated word 15 therefore gives an order error and no second result, and
so does word 15 before word 14. A sender that resumes in mid-channel after a
core reset loses that channel's vector until it sends a new word 0. Words
of other channels may be interleaved freely.

3 Result output
===============

A result is transferred at a rising edge of ``clk`` at which ``res_valid``
and ``res_ready`` are both high. ``res_data`` is stable while ``res_valid``
is high and ``res_ready`` low. ``res_valid`` is low while ``rst_n`` is
asserted.

``res_ready`` is also registered and used as the run enable of the whole
pipeline. In the cycle after the registered ready falls, every pipeline
register holds its value. The receiver must therefore drive ``res_ready``
without waiting for ``res_valid``; a receiver that waits for ``res_valid``
stops the block for good. Results leave in the order in which channels
started, each channel once per completed vector.

4 AXI4-Lite slave
=================

4.1 Transfers
-------------

The slave handles one transaction at a time. A write is offered while both
``s_axi_awvalid`` and ``s_axi_wvalid`` are high, and a read while
``s_axi_arvalid`` is high. An idle slave raises the request's ready
(``s_axi_awready`` with ``s_axi_wready``, or ``s_axi_arready``) for one
cycle at the first ``s_axi_aclk`` edge of the offer, and the request is
taken at the next edge, at which valid and ready are both high. When a
complete write and a read are offered in the same cycle, the write is taken
first and the read after the write's response has been accepted. A request
that waits is taken at the edge after the one at which the previous
response is accepted.

The response can be accepted at the second ``s_axi_aclk`` edge after the
take for a register access, at the fifth for a table write and at the sixth
for a table read. A table access that ends with SLVERR can be accepted at
the seventh edge at the latest.

Addresses are byte addresses. Bits 1:0 are ignored. An address that the
map does not name gives SLVERR, and a write to it has no effect. A write to
a read-only register or bit is answered OKAY and has no effect. Every read
answered SLVERR returns 0. Write strobes select the bytes of a register that
a write changes, and of a table word.

While ``s_axi_aresetn`` is asserted, and after its release until the
synchronized AXI reset has been released for two cycles, every ready and
valid output of the slave is low: they stay low over at least the first four
rising edges of ``s_axi_aclk`` after ``s_axi_aresetn`` rises, and the slave
takes a request by the sixth. A request offered from the first cycle after
the release waits and is then taken.

4.2 Register map
----------------

The registers are listed below. Reset values are those after
``s_axi_aresetn``, and the core reset changes none of them but STATUS.

======  ===============  ======  =====================================================  ==================
Offset  Name             Access  Fields                                                 Reset
======  ===============  ======  =====================================================  ==================
0x000   CTRL             RW      Bit 0 RUN                                              0
0x004   STATUS           RO/W1C  Bit 0 IDLE (RO), bit 1 CORE_RESET (RO),                see text
                                 bit 8 ORDER_ERROR (W1C), bit 9 CHANNEL_ERROR (W1C)
0x008   ENABLE_LO        RW      Channel enables 31:0                                   0
0x00C   ENABLE_HI        RW      Bits 15:0 channel enables 47:32                        0
0x010   KERNEL_LO        RW      Kernel selects of channels 31:0 (0 BPSK, 1 BOC)        0
0x014   KERNEL_HI        RW      Bits 15:0 kernel selects of channels 47:32             0
0x020   TABLE_ADDR       RW      Bits 7:0 word address, bits 9:8 table                  0
0x024   TABLE_DATA_LO    RW      Bits 31:0 of the table word at TABLE_ADDR              ..
0x028   TABLE_DATA_HI    RW      Bits 63:32 of the table word at TABLE_ADDR             ..
0x030   ID               RO      Bits 31:8 0x4D4D45, bits 3:0 LANES                     0x4D4D4500 + LANES
======  ===============  ======  =====================================================  ==================

Bits that the map does not name read 0, and writes to them have no effect.
The table field of TABLE_ADDR selects kernel BPSK (0), kernel BOC (1) or the
inverse Gram table (2). Table 3 is reserved, and an access to it gives
SLVERR. The Gram word has 48 bits, so TABLE_DATA_HI holds its bits 47:32 in
bits 15:0, and bits 31:16 are written nowhere and read 0.

IDLE is high when no channel is being read or in the pipeline's tail. IDLE
reads 1 while the core is in reset. CORE_RESET is high while the core domain
is in reset, as seen through a two-stage synchronizer. The sticky error bits
are set by the vector input (section 2), cleared by writing 1, and cleared
by the core reset. The AXI reset leaves them unchanged. An error of a vector
word transferred after the ``s_axi_aclk`` edge at which the write of 1 is
taken leaves the bit set.

4.3 Table access
----------------

A write to TABLE_DATA_LO stores bits 31:0 of the table word at TABLE_ADDR at
once, and a write to TABLE_DATA_HI stores the upper half, each through the
memory's bit mask, so the other half is unchanged. A write to the inverse
Gram table goes to every lane's copy at once. A read of TABLE_DATA_LO or
TABLE_DATA_HI reads the table word and returns that half; the inverse Gram
table is read from lane 0's copy. After each access to TABLE_DATA_HI that
ends with OKAY, TABLE_ADDR's word address advances by one and wraps from 255
to 0. An access that ends with SLVERR leaves TABLE_ADDR unchanged. A table
is loaded with two writes a word. Neither reset changes the kernel or inverse
Gram tables.

A table access is a request to the core domain. It is carried out and
answered OKAY only while the engine is idle with RUN clear and the core out
of reset. Otherwise it ends with SLVERR and no effect. The response comes
from the core's acknowledgement, or is SLVERR once the synchronized core
reset is seen, so a write is never answered OKAY without being done. An
access that the core has acknowledged is answered OKAY, a read with its half
of the word, even when a core reset arrives after the acknowledgement and
before the AXI side sees it. A core reset before the acknowledgement gives
SLVERR. A write that meets a core reset at the edge that writes the memory
can be done and still be answered SLVERR, so the host repeats a write that
ends with SLVERR.

The tap banks are written by the vector input only and cannot be read over
AXI.

5 Colliding requests
====================

The outcome wherever two requests meet on one address or resource is listed
below.

==========================================================  ==============================================================
Requests                                                    Outcome
==========================================================  ==============================================================
Table access while a channel is being read or in the tail   SLVERR, no effect
Table access with RUN set and the engine idle               SLVERR, no effect
Table access during or just after a core reset              OKAY, a read with its half, if the core acknowledged before
                                                            its reset, otherwise SLVERR with TABLE_ADDR unchanged
                                                            (section 4.3)
AXI read and write offered in the same cycle                Write first, then read (section 4.1)
Write to CTRL clearing RUN in mid-channel                   The channel runs to its result; no new channel starts
Enable cleared while the channel is pending                 Pending bit cleared, no result; a held word is released
Enable cleared while the channel is being read              The channel runs to its result
Kernel select written while the channel is being read       Takes effect at the channel's next start
Vector word for a pending channel, or one being read        Held (section 2)
Vector words out of order, repeated or for channel >= 48    Dropped and flagged (section 2)
Vector write and engine read on one tap bank                The read goes first; the write waits one cycle at most
W1C of a sticky bit around a new error                      The bit stays set for a word transferred after the write is
                                                            taken (section 4.2)
``rst_n`` in mid-transfer on the vector port                The word in the port register and buffer is lost, and its
                                                            channel's count returns to 0
``rst_n`` while a result waits                              The result is lost
``s_axi_aresetn`` in mid-transaction                        The transaction is abandoned without a response
``s_axi_aresetn`` around a channel start                    The channel either starts with its context or stays pending
                                                            and is cleared; it never starts twice or half
==========================================================  ==============================================================
