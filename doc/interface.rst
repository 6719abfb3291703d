.. ============================================================================
.. interface.rst : IQC ports, registers and transfer rules
.. ============================================================================

===========================================
IQC interface specification
===========================================

1. Ports
========

The ports of ``iqc`` are listed below. Every input is driven by
``BUFx4_ASAP7_75t_L`` and every output loads 4 fF.

======================  =====  ======  ==========  ======  ===============
Port                    Dir    Width   Clock       Edge    Budget (ns)
======================  =====  ======  ==========  ======  ===============
``core_clk``            in     1       clock       south   period 0.941
``core_rst_n``          in     1       async       south
``rx_clk``              in     1       clock       west    period 1.136
``rx_rst_n``            in     1       async       west
``cfg_clk``             in     1       clock       north   period 1.882
``cfg_rst_n``           in     1       async       north
``rx_valid``            in     1       rx_clk      west    input 0.570
``rx_start``            in     1       rx_clk      west    input 0.570
``rx_data``             in     40      rx_clk      west    input 0.570
``coef_valid``          in     1       core_clk    north   input 0.420
``coef_pair``           in     8       core_clk    north   input 0.420
``coef_data``           in     128     core_clk    north   input 0.420
``coef_ready``          out    1       core_clk    north   output 0.380
``sym_valid``           out    1       core_clk    east    output 0.380
``sym_data``            out    48      core_clk    east    output 0.380
``cfg_awaddr``          in     12      cfg_clk     north   input 1.000
``cfg_awvalid``         in     1       cfg_clk     north   input 1.000
``cfg_awready``         out    1       cfg_clk     north   output 1.000
``cfg_wdata``           in     32      cfg_clk     north   input 1.000
``cfg_wstrb``           in     4       cfg_clk     north   input 1.000
``cfg_wvalid``          in     1       cfg_clk     north   input 1.000
``cfg_wready``          out    1       cfg_clk     north   output 1.000
``cfg_bresp``           out    2       cfg_clk     north   output 1.000
``cfg_bvalid``          out    1       cfg_clk     north   output 1.000
``cfg_bready``          in     1       cfg_clk     north   input 1.000
``cfg_araddr``          in     12      cfg_clk     north   input 1.000
``cfg_arvalid``         in     1       cfg_clk     north   input 1.000
``cfg_arready``         out    1       cfg_clk     north   output 1.000
``cfg_rdata``           out    32      cfg_clk     north   output 1.000
``cfg_rresp``           out    2       cfg_clk     north   output 1.000
``cfg_rvalid``          out    1       cfg_clk     north   output 1.000
``cfg_rready``          in     1       cfg_clk     north   input 1.000
``scan_clk``            in     1       clock       south   period 5.0
``scan_en``             in     1       static      south
``test_mode``           in     1       static      south
``scan_in``             in     16      scan_clk    south   input 0.420
``scan_out``            out    16      scan_clk    south   output 0.380
======================  =====  ======  ==========  ======  ===============

In functional mode ``test_mode`` and ``scan_en`` are 0. The scan budgets in
the table are those of the ``func`` constraints, where ``scan_in`` and
``scan_out`` are timed on ``core_clk``. The ``shift`` constraints time them on
``scan_clk``.

2. Registers
============

The registers are 32 bits wide at word addresses. Reset values apply after
``cfg_rst_n``. The core takes a working copy of the control registers at each
packet start, so a write takes effect at the next packet.

=========  ================  ======  ============  ===========================
Address    Name              Access  Reset         Fields
=========  ================  ======  ============  ===========================
0x000      ``ID``            RO      0x49514301    block identifier
0x008      ``IDLE_TIMEOUT``  RW      0x00000100    15:0 timeout in core cycles
0x00C      ``NCO_FREQ``      RW      0x00000000    31:0 F at packet start
0x010      ``NCO_PHASE``     RW      0x00000000    31:0 P at packet start
0x014      ``TRK_CTRL``      RW      0x00000001    0 LOOP: NCO updates on
0x018      ``TRK_GAIN``      RW      0x00000308    3:0 KF, 11:8 KP
0x020      ``GUARD0``        RW      0x6B8F2C35    guard bits 31:0
0x024      ``GUARD1``        RW      0x93D4A1E6    guard bits 63:32
0x028      ``GUARD2``        RW      0x2F5C8B71    guard bits 95:64
0x02C      ``GUARD3``        RW      0xC61E49DA    guard bits 127:96
0x030      ``STATUS``        RO      0x00000002    0 BUSY, 1 active bank,
                                                   2 set complete, 3 rx
                                                   overflow
0x034      ``STAT_DROP``     RO      0             15:0 dropped block starts
0x038      ``STAT_CUT``      RO      0             15:0 cut blocks
0x03C      ``STAT_STRAY``    RO      0             15:0 stray words
=========  ================  ======  ============  ===========================

The active bank reads 1 after ``core_rst_n`` until the first swap, since
loads then fill bank 0. The counters saturate at 0xFFFF and clear on
``core_rst_n``. STATUS bit 3
is sticky and clears on ``core_rst_n`` or ``rx_rst_n``. A register write that
completes at the same ``core_clk`` edge as a packet start's copy is not in that
copy and takes effect at the next packet. STATUS and the
counters are read live from the core. Bits that the Fields column does not list read as 0, and writes to them are
ignored. An address that is not in the table, including every address whose
bits 1:0 are not zero, returns SLVERR (2'b10) on a read or a write, and so does
a write to a read-only register. Such a write changes nothing and such a read
returns 0. ``cfg_wstrb`` selects the bytes written, and a field changes only
where its byte is selected.

3. Transfer rules
=================

3.1 AXI4-Lite
-------------

A write is taken in two steps. In a ``cfg_clk`` cycle in which ``cfg_awvalid``
and ``cfg_wvalid`` are both high, no write response is pending and
``cfg_awready`` is low, the slave takes the address, data and strobes.
``cfg_awready`` and ``cfg_wready`` are then high together in the next cycle,
for that cycle only, and the register changes at its end. ``cfg_bvalid`` rises
in the following cycle and stays high until a cycle in which ``cfg_bready`` is
high. The slave sees the next write at the earliest in the cycle after that,
so a write takes at least four cycles. A read follows the same steps.
``cfg_arready`` is high for one cycle, in the cycle after one in which
``cfg_arvalid`` is high and no read response is pending, and ``cfg_rvalid``
rises in the next cycle. A read returns the register as it stands in its
``cfg_arready`` cycle, so a write whose ``cfg_awready`` is in the same cycle is
not seen. Reads and writes proceed independently. The master must hold each
valid, with its address and data, until its ready.

While ``cfg_rst_n`` is low, and until the second rising ``cfg_clk`` edge
after it rises, every ready and valid output is low and no transfer is
taken. ``cfg_rst_n`` discards pending responses.

``core_rst_n`` holds the port through the core's reset synchronizer and a
two-flop synchronizer on ``cfg_clk``, so that the master and the slave see
the same handshakes. Transfers proceed as usual at the first two rising
``cfg_clk`` edges after ``core_rst_n`` falls. From then until the third
rising ``cfg_clk`` edge after ``core_rst_n`` rises, every ready and valid
output is low and no transfer is taken. A synchronizer stage that resolves
late moves either end by up to one edge of its clock. A response that is
pending when the hold begins is kept with its data, and ``cfg_bvalid`` or
``cfg_rvalid`` rises again after the release.
``cfg_bready`` and ``cfg_rready`` are ignored until then. A request that has
not had its ready is taken after the release if the master still offers it.

3.2 Coefficient load
--------------------

A word transfers in a ``core_clk`` cycle in which ``coef_valid`` and
``coef_ready`` are both high. ``coef_pair`` gives the pair index and
``coef_data`` the four coefficients:

==========  ==================================
Bits        Field
==========  ==================================
15:0        c0 I (Q2.14)
31:16       c0 Q
63:32       c1 (Q in 63:48)
95:64       c2
127:96      c3
==========  ==================================

Each transferred word is registered at the port and written to the inactive
bank in the next cycle. A set is complete after 256 transfers since the last
swap, whatever their pair indices, and a later transfer to one pair overwrites
an earlier one. The set counts as complete (STATUS bit 2 and the swap rule
below) from the second ``core_clk`` cycle after the cycle of its 256th
transfer. ``coef_ready`` is driven by a register. It is low from the cycle
after the 256th transfer until the swap, so that 256 transfers in consecutive
cycles are all taken and a 257th never is. It rises no earlier than the second
cycle after the swap. ``coef_ready`` is also low while ``core_rst_n`` is low or
its synchronized release is pending, whenever the coefficient region's clock
gate is closed, and in the cycle before the gate closes. With ``coef_valid``
held high and the set incomplete, ``coef_ready`` is high from the second
cycle after ``coef_valid`` first rises until the set is complete, and at
once while a packet keeps the region open. A pause of ``coef_valid`` before
the set's first transfer can leave ``coef_ready`` low for one cycle after
that transfer. ``coef_valid`` may fall before ``coef_ready``, and a word
moves only in a cycle in which both are high.

The swap happens when the first block that enters the derotator after the
set is complete reaches the equalizer. That block can be a data block, a block
that is later cut or a flush block, so a set completed during a packet's
flush is first used by the next packet. A load may run during a packet or
between packets. After reset the active bank holds no defined set until the
first swap, so a set must be loaded before the first packet.

3.3 Samples and symbols
-----------------------

See the specification, sections 3.1, 3.8 and 4, for words, frames, packets
and flush. The core reads the rx FIFO in every cycle in which it holds a word.
While the FIFO is empty the pipeline waits, so at line rate a block enters
over about 309 core cycles with idle cycles among its words. A word reaches
the sequencer at the fourth or fifth rising ``core_clk`` edge after the
``rx_clk`` edge that samples it, and the derotator two edges later. Both are
one edge later while the front region's clock gate is closed. ``rx_valid``
is ignored while ``rx_rst_n`` or ``core_rst_n`` is low. A word that arrives while the 16-word FIFO is full is lost and sets
STATUS bit 3. The next word that enters the FIFO is marked. When the marked
word arrives inside a frame, that frame is cut as by a block start
(specification, section 4.1). The marked word is discarded, the frame is
completed with zero words and marked as flush, and STAT_CUT is incremented. A
marked word outside a data frame is treated like any other word, so a block
start there is accepted and a word without a block start counts in
STAT_STRAY. A frame from which a word was lost is therefore never output,
also when the lost word was a block start.

A block start that arrives while a cut frame is being completed with zero
words is discarded with its block. It is counted in neither STAT_DROP nor
STAT_STRAY. Words of that block that arrive during the padding are not
counted, and those that arrive after the frame is complete count in
STAT_STRAY.

``sym_valid`` is high for 224 cycles per data block, and low
in reset and whenever the block is idle.

4. Resets
=========

Each reset pin may fall at any time and is released synchronously inside
the block.

===============  ===========================  =================================
Reset            Minimum low time             Outcome of this reset alone
===============  ===========================  =================================
``core_rst_n``   16 ``core_clk`` cycles and   whole core, rx FIFO both sides,
                 4 ``rx_clk`` cycles          coefficient state (no active
                                              set), counters; registers keep
                                              their values, a pending AXI
                                              response is held and presented
                                              again after the release
``rx_rst_n``     16 ``rx_clk`` cycles and     rx FIFO both sides; a block in
                 4 ``core_clk`` cycles        progress is cut (section 4.1 of
                                              the specification)
``cfg_rst_n``    8 ``cfg_clk`` cycles         registers to reset values; AXI
                                              transfers in flight are lost
===============  ===========================  =================================

A port takes no transfer at a clock edge that comes one period or more after
a reset pin of the logic behind it fell, or before that pin's synchronized
release. For ``rx_valid`` these pins are ``rx_rst_n`` and ``core_rst_n``,
for the coefficient and symbol ports ``core_rst_n``, and for the AXI port
``cfg_rst_n``, which also resets the master. ``core_rst_n`` leaves the
registers behind the AXI port running and holds the port later, as section
3.1 gives. The constraints bound the path from each reset pin to the ready
and valid outputs of its own clock by one period less the output budget,
and from ``core_rst_n`` to the rx FIFO write enable by 941 ps, which is less
than one ``rx_clk`` period.

``rx_rst_n`` stops the rx FIFO's write side at once. Its ``rx_clk`` reset
reaches the core through a two-flop synchronizer on ``core_clk``, so the
FIFO's read side is cleared, and the block in progress is cut, from the
second or third rising ``core_clk`` edge after the fall. Words read before
then are taken as usual.

5. Packet timing
================

GAP_FLUSH is 2048 core cycles. It covers the three flush blocks (768 cycles at
full rate), the last data block's passage through the reorder banks, the
IFFT and the tracker, and its 256-cycle release from the output buffer. The
control unit bench on the datapath units (``run.sh --with-units``) measures
at most ``IDLE_TIMEOUT`` plus 1,261 core cycles from the last word at
``rx_data`` to the fall of ``BUSY``, at ``FFT_WIDTH`` 10, 12 and 14, and
``IDLE_TIMEOUT`` plus 1,272 with ``rx_clk`` at 941 ps.
