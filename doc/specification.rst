.. ============================================================================
.. specification.rst : IQC block specification and datapath definition
.. ============================================================================

===========================================
IQC block specification
===========================================

1. Design
=========

The IQC block is the frequency-domain IQ-imbalance and carrier-frequency-offset
(CFO) compensator of one receive chain of a 60 GHz single-carrier modem. It is
one flat level, top module ``iqc``, built in ASAP7 for 1.0625 GHz at the slow
corner (SS, 0.63 V, 100 C).

Blocks of 512 samples (448 data samples followed by a 64-sample known guard
interval, I and Q of 10 bits) enter on ``rx_clk`` at the west edge, two samples
per cycle. They cross into ``core_clk`` through an asynchronous FIFO, are
derotated by an NCO, transformed by a 512-point FFT, reordered so that mirror
bins k and 512-k meet, equalized by a widely-linear 2x2 MMSE column, returned
to the time domain by a 512-point IFFT, held in an output buffer until their
common phase is known, rotated by that phase and sent east to the demapper as
two 12-bit symbols per cycle. A guard-interval tracker correlates each
block's guard with the known sequence and returns frequency and phase updates
to the NCO.

Every core stage moves two samples per cycle, so one block takes 256
``core_clk`` cycles. The line delivers one block per 309 core cycles.

The FFT word length ``FFT_WIDTH`` (written W below) is a parameter of the top,
from 10 to 14. It sets the width of the derotator output, the FFT, the
equalizer output and the IFFT.

2. Number formats and arithmetic
================================

All values are two's complement. A complex value is a pair (I, Q). The
following operations are used everywhere in this section.

========================  =====================================================
Operation                 Definition
========================  =====================================================
``rnd(x, k)``             ``(x + 2**(k-1)) >> k`` for k > 0, arithmetic shift
                          (round half up); ``x`` for k = 0
``sat(x, n)``             x clipped to [-2**(n-1), 2**(n-1) - 1]
``conj(a)``               (I, -Q), computed at one extra bit, never saturated
                          before the next operation
========================  =====================================================

Intermediate sums and products are computed at full precision. Only the
operations written in a formula round or saturate.

2.1 Sine table
--------------

The NCO, the derotator and the common-phase rotation share one quarter-wave
table of 256 entries::

    T[i] = round(2047 * sin(2*pi*(i + 0.5) / 1024)),   i = 0 .. 255

(Python ``round`` of a value that is never a half integer.) For a 10-bit phase
index m, with quadrant q = m[9:8] and i = m[7:0]:

=====  ===============  ================
q      sin(m)           cos(m)
=====  ===============  ================
0      T[i]             T[255 - i]
1      T[255 - i]       -T[i]
2      -T[i]            -T[255 - i]
3      -T[255 - i]      T[i]
=====  ===============  ================

so that sin(m) approximates 2047 sin(2 pi (m + 0.5) / 1024) and cos(m)
approximates 2047 cos(2 pi (m + 0.5) / 1024).

2.2 Twiddle factors
-------------------

FFT and IFFT twiddles are W-bit values. For an N-point stage and index n::

    c(n, N) = round((2**(W-1) - 1) * cos(2*pi*n/N))
    s(n, N) = round((2**(W-1) - 1) * sin(2*pi*n/N))

with Python ``round`` (half to even). The FFT multiplies by
``tw = (c, -s)`` (that is, exp(-j 2 pi n / N)); the IFFT by ``tw = (c, s)``.
A complex product ``d * tw`` of a (W+1)-bit difference d and a twiddle is::

    pr = d.I * tw.I - d.Q * tw.Q
    pi = d.I * tw.Q + d.Q * tw.I

computed exactly, then rounded as stated by the butterfly.

3. Datapath
===========

3.1 Input words
---------------

``rx_data`` carries two samples, the earlier one in the low half:

==========  ==========================
Bits        Field
==========  ==========================
9:0         sample 2w, I
19:10       sample 2w, Q
29:20       sample 2w+1, I
39:30       sample 2w+1, Q
==========  ==========================

A block is 256 words, w = 0 .. 255. ``rx_start`` is high with word 0 of each
block. Samples 448 to 511 of every block are the guard interval.

3.2 NCO and derotator
---------------------

The NCO holds a 32-bit phase P and a 32-bit frequency F (phase step per
sample, unit 2 pi / 2**32). For each word entering the derotator::

    phase of sample 0 = P
    phase of sample 1 = P + F           (mod 2**32)
    P <- P + 2F                          (mod 2**32)

The phase index of a sample is m = phase[31:22]. The derotated sample of
input x is::

    yI = rnd(xI * cos(m) + xQ * sin(m), 22 - W)
    yQ = rnd(xQ * cos(m) - xI * sin(m), 22 - W)

which fits W bits without saturation. At a packet start, P and F are loaded
from the registers ``NCO_PHASE`` and ``NCO_FREQ`` before the first word of the
packet is derotated. Tracker updates (section 3.7) change P and F at the first
word of a block.

Flush words (section 4) are zero words and derotate to zero.

3.3 FFT
-------

The FFT is a 512-point radix-2 decimation-in-frequency transform of nine
stages, s = 0 .. 8, with the butterfly span h = 256 >> s. Stage s combines
samples a = x[n] and b = x[n + h] for every n whose bit of weight h is 0::

    k      = n mod h                      (twiddle index)
    sum    = a + b                         (W+1 bits)
    diff   = a - b                         (W+1 bits)
    a'     = sat(rnd(sum, sh(s)), W)
    b'     = sat(rnd(diff * tw(k, 2h), W - 1 + sh(s)), W)

The FFT scales by one half on the even stages: sh(s) = 1 for s = 0, 2, 4, 6, 8
and 0 otherwise. The output is in bit-reversed order: output position r holds
bin bitrev9(r).

Hardware arrangement. Lane 0 of a word holds sample 2w and lane 1 sample
2w+1. For s = 0 .. 7 the span h is even, so both samples of a butterfly are in
the same lane, h/2 words apart, and each stage is a single-delay-feedback
(SDF) stage of delay h/2 words working on both lanes at once. Stage 8
combines the two lanes of one word. The delays are 128 and 64 words (one FFT
delay-line memory each) and 32, 16, 8, 4, 2 and 1 words in flip-flops.

FFT output word r (r = 0 .. 255 within a block) holds bin j = bitrev8(r) in
lane 0 and bin j + 256 in lane 1.

3.4 Reorder and crossbar
------------------------

Four reorder banks hold two blocks: the lower pair holds bins 0 to 255, the
upper pair bins 256 to 511, and the block parity selects the bank within each
pair. Bin j of the lower half (or j + 256 of the upper half) is stored at entry
j >> 1, lane j & 1 (lane 0 is bits 31:0), with the write mask selecting the
lane. Each 32-bit lane holds I in bits 15:0 and Q in bits 31:16, sign-extended
from W bits.

Block n is read once it has been written completely. Reading takes exactly
256 consecutive cycles, one bin pair p = 0 .. 255 per cycle: the lower bin
L = X[p] and the upper bin U = X[256 + ((256 - p) mod 256)], that is
X[512 - p] for p > 0 and X[256] for p = 0. A block is never written into a
bank that is being read.

3.5 Equalizer
-------------

The coefficient word of pair p holds four complex Q2.14 coefficients
c0 .. c3 (IQC interface specification, section 3.2). For p > 0::

    Zlo = c0 * L + c1 * conj(U)           (bin p)
    Zhi = c2 * U + c3 * conj(L)           (bin 512 - p)

For p = 0 each bin is its own mirror::

    Zlo = c0 * L + c1 * conj(L)           (bin 0)
    Zhi = c2 * U + c3 * conj(U)           (bin 256)

Each output component is the exact sum of four products, then
``sat(rnd(sum, 14), W)``. Equalizer word p carries Zlo in lane 0 and Zhi in
lane 1.

3.6 IFFT
--------

The IFFT takes the 256 equalizer words of a block in pair order. Word p holds
P_p = (Z[p], Z[512 - p]) for p > 0 and (Z[0], Z[256]) for p = 0.

Input reorder. The first stage forms Q_p = (Z[p], Z[p + 256]) for
p = 0 .. 255. Q_0 = P_0 and Q_128 = P_128. For 1 <= p <= 127, Q_p takes lane 0
of P_p and lane 1 of P_(256-p), and Q_(256-p) takes lane 0 of P_(256-p) and
lane 1 of P_p. Words P_1 .. P_127 are stored in entries 1 .. 127 of the first
IFFT delay-line memory and read back in reverse order as P_129 .. P_255
arrive. When P_(256-p) arrives, Q_(256-p) leaves at once and Q_p is written
back into entry p. Q_0 is held in entry 0. The reorder emits, per block,
Q_128, Q_129, .., Q_255 and then Q_0, Q_1, .., Q_127, the second half during
the next block's first 128 input words. Entry p is read at least one cycle
before the next block's P_p is written there.

Stage 0 combines the two lanes of each Q word (a = Z[p], b = Z[p+256]) with the
butterfly of section 3.3 and twiddle tw(p, 512) of the IFFT. Lane 0 then
carries the 256-point sub-problem A (even time samples) and lane 1 the
sub-problem B (odd time samples), both in the order p = 128 .. 255, 0 .. 127.

Stages 1 .. 8 are radix-2 DIF SDF stages of span h = 256 >> s within each
lane, with twiddle tw(n mod h, 2h) of the IFFT. Stage 1 (h = 128) sees its
input in the rotated order above. It stores x[128 + i] and combines it with
x[i], i = 0 .. 127, so that its outputs are in natural order (sums for
i = 0 .. 127, then differences). Its delay is the second IFFT delay-line
memory. Stages 2 .. 8 use flip-flop delays of 64, 32, 16, 8, 4, 2 and 1
words.

Scaling: sh(s) = 1 for s = 1, 3, 5, 7 and 0 otherwise, so that FFT and IFFT
together scale by 1/512 and a block returns at its input scale.

IFFT output word r (r = 0 .. 255) holds time samples t = 2 u and 2 u + 1 with
u = bitrev8(r), sample 2u in lane 0.

3.7 Tracker and NCO update
--------------------------

Guard correlation. The known guard sequence has 64 QPSK samples
g_i = (1 - 2 G[2i]) + j (1 - 2 G[2i+1]), i = 0 .. 63, where G is the 128-bit
value of the registers ``GUARD0`` (bits 31:0) to ``GUARD3``. For each block::

    C = sum over i of y[448 + i] * conj(g_i)

where y is the IFFT output. C is exact (W + 8 bits per component).

Angle. phi = cordic(C.I, C.Q), a 16-bit angle in units of 2 pi / 65536:

.. code-block:: text

    x, y, z = C.I, C.Q, 0
    if x < 0: x, y, z = -x, -y, 32768
    for i in 0 .. 13:
        if y >= 0: x, y, z = x + (y >> i), y - (x >> i), z + A[i]
        else:      x, y, z = x - (y >> i), y + (x >> i), z - A[i]
    phi = z mod 65536

with ``A[i] = round(atan(2**-i) * 65536 / (2*pi))`` and arithmetic shifts.
The angle of a flush block is not computed.

Common phase. Every sample of data block n leaves the output buffer rotated
by -phi_n (section 3.8).

NCO update. If ``TRK_CTRL.loop`` is set, data block n yields, with e = phi_n
as a signed 16-bit value::

    dF = (e << 7) >>> KF          (32 bits)
    dP = (e << 16) >>> KP         (32 bits)

KF and KP are fields of ``TRK_GAIN``. The update is held and applied at the
first word of block n + D at the derotator, D = 5, where blocks are counted
in block starts at the derotator (data, flush and padded blocks alike). At
that word::

    P_used = P + dP,   F_used = F + dF
    samples use P_used and P_used + F_used
    P <- P_used + 2 F_used,   F <- F_used

The loop tracks a residual offset. With the reset gains it acquires a carrier
offset of up to 0.05 of the bin spacing (fs/512) from ``NCO_FREQ`` and
settles within 1 degree in at most 160 blocks, so ``NCO_FREQ`` must be
preset to within that of the offset (the coarse estimate comes from the
preamble, outside this block). The phase detector alone cannot pull in a
larger offset with the five-block update delay.

An update reaches its hold register at most 14 cycles after the last guard
sample of its block leaves the IFFT. Updates pending at a packet start are
discarded, and no update lands on a later packet.

3.8 Output buffer and symbols
-----------------------------

The buffer holds 256 words of two W-bit complex samples in two output memories
(address a: memory a[0], entry a >> 1). Blocks alternate between two address
maps by the parity of their number at the buffer:

=======  ===============================  ================================
Parity   Write address of IFFT word r     Read address of time word u
=======  ===============================  ================================
even     bitrev8(r)                       u
odd      r                                bitrev8(u)
=======  ===============================  ================================

so that block n+1's k-th write uses the slot of block n's k-th read. A write
of block n+1 into a slot waits until block n's read of that slot has been
issued in an earlier cycle. Waiting words are held in a write skid of 12
words. Read and write of one address in one cycle are never issued.

Release. A data block is released in the first cycle in which its angle phi
is known, all 256 reads of the previous block have been issued, and its own
last word has been written in that cycle or earlier. Release reads the 256
time words u = 0 .. 255 in consecutive cycles, the first read in the cycle in
which the angle arrives when the other conditions already hold. A block
counts as written in the cycle of its last write, which always goes to the
slot of time word 255. Words u = 0 .. 223 leave as
symbols, and words 224 .. 255 (the guard) are read without output. The angle
of a block is known at most 12 cycles after its last IFFT word, so the skid
never holds more than 12 words.

Flush blocks are written like data blocks, with the same wait, and count in
the block parity, because the buffer learns that a block is a flush block
only from the tracker after its last word. A flush block is never read. It
counts as released once its last word is written and the tracker has marked
it, and all its slots are then free.

Symbol. With the table index m = phi[15:6], c = cos(m) and s = sin(m)::

    oI = sat(rnd(yI * c + yQ * s, W - 1), 12)
    oQ = sat(rnd(yQ * c - yI * s, W - 1), 12)

Note that the table angle is 2 pi (m + 0.5) / 1024, half a step above
phi rounded down. ``sym_data`` carries sample 2u in bits 23:0
(I in 11:0, Q in 23:12) and sample 2u + 1 in bits 47:24.

4. Packets, blocks and flush
============================

4.1 Frames
----------

The derotator takes words in frames of 256. A block start (``rx_start``) is
accepted only at a frame boundary. The words of an accepted block fill one
frame. Words that arrive at a frame boundary without a block start are
discarded and counted in ``STAT_STRAY``. Words without a block start that
arrive during a flush block or the drain count too, unless they belong to a
dropped block.

A block cut short, by a block start inside a frame, by a word lost in the
FIFO (IQC interface specification, section 3.3) or by an ``rx_rst_n`` pulse,
is completed with zero words at full rate and the whole frame is marked as
flush. Input is discarded until the frame is complete, and the next
block start at a frame boundary is accepted. Each cut block is counted in
``STAT_CUT``. A block start that arrives during this padding is
discarded with its block and is not counted.

4.2 Packets
-----------

A packet is a run of blocks whose starts follow each other within the idle
timeout. A packet starts with a block start accepted while the block is idle.
The timeout counts core cycles from the last word of the latest block's
frame, and the packet ends when it reaches ``IDLE_TIMEOUT`` with no new block
start accepted.

At the end of a packet the sequencer feeds three flush blocks of zero words at
full rate, which push the packet's last blocks through the FFT and IFFT. The
FFT releases a block after 255 more words and the IFFT after 383 more, and a
block enters the IFFT only once it is complete in the reorder banks, so the
last data block needs three blocks behind it. The block is busy until the
256th read of the packet's last data block (section 3.8) has been issued,
and ``BUSY`` falls three cycles later. A packet without a data block is busy
until its third flush block has entered the derotator. Block starts that
arrive while the block is busy after the timeout are dropped with their
blocks and counted in ``STAT_DROP``. The 255 words that follow each dropped
start are discarded without being counted in ``STAT_STRAY``. The minimum gap
between packets, from the last word of one packet at ``rx_data`` to the next
block start, is ``IDLE_TIMEOUT`` plus GAP_FLUSH core cycles, with GAP_FLUSH
given in the interface specification.

Flush blocks and cut blocks pass through every stage like data blocks. They
are never output, never update the NCO or the common phase, and release their
output buffer slots at once.

4.3 Coefficient sets
--------------------

Two coefficient banks alternate. The equalizer reads the active bank and
loads write the other. A set is complete after 256 transfers since the last swap.
``coef_ready`` is then low until the swap. The swap takes place when the first
block of any kind (data, cut or flush) that enters the derotator after the
set was completed reaches the equalizer, so that every block of a packet in flight keeps the set it started
with.

5. Memories in test mode
========================

The memories are outside the scan chains. While ``scan_en`` is high, each
memory wrapper holds the enable pins of its macro low, as listed below, so
a scan shift neither reads nor writes a memory and the contents are kept
across it. The output register beside each macro is a scan flop and shifts
with its chain. With ``scan_en`` low the enables follow the logic as in
functional mode, so a capture cycle can read and write the memories.

The pins held low by ``scan_en`` are given in the following table.

===========================  ========================  ======================
Memories                     Macro                     Pins held low
===========================  ========================  ======================
coefficient banks (2)        ``fakeram_256x128``       ``ce_in``, ``we_in``
FFT and IFFT delay lines,    ``fakeregfile_128x64``    ``ren_in``, ``wen_in``
reorder banks, output
buffers (10)
===========================  ========================  ======================
