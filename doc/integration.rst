.. ============================================================================
.. integration.rst : IQC integration notes for the chip team
.. ============================================================================

===========================================
IQC integration notes
===========================================

1. Design
=========

The IQC block removes IQ imbalance and carrier frequency offset from one
receive chain of the 60 GHz single-carrier modem. It takes blocks of 512
samples from the ADC side on ``rx_clk`` and delivers two equalized,
phase-corrected symbols per cycle to the demapper on ``core_clk``. The SoC
carries two instances, one for each bonded channel. The two instances share
no logic, no clock inside the block and no state, and each is connected
exactly as described here.

The block is one flat hard macro of 279.72 x 166.32 um (46,523 um2), with
``FFT_WIDTH`` at 10. ``FFT_WIDTH`` is internal and changes no port. The
outline was fixed at RTL freeze (IQC floorplan, section 1). The ports,
registers and transfer rules are defined in the IQC interface specification.

The design on main is signed off in run r23 (README, section 2): its
reset logic behind the AXI port and the frame cut is described in section
5, and its ECO round routes in the whole block. The views of run r23
describe that design. The timing and clock figures below come from run r21
unless another run is named; runs r22 and r23 have the same layout up to
the ECO round, and the figures of section 11 are run r23's. The outline
and pins are unchanged since run r13, so the pin figures of run r13's
abstract hold. Section 11 lists every open item with its figure.

2. Placement and pins
=====================

Both instances are placed in the R0 orientation. The abstract declares no
symmetry, and no mirrored or rotated instance has been checked. Signal pins
are 0.024 x 0.084 um rectangles at the die edge, on M4 on the west and east
edges and on M5 on the north and south edges, at least 0.096 um apart. The
pin groups of run r13's abstract are listed below, with the span of their
centres along the edge in um from the die's south-west corner.

==========  ======  =====  ===========================================  =====  ================
Edge        Layer   Pins   Ports                                        Count  Span (um)
==========  ======  =====  ===========================================  =====  ================
west        M4      rx     ``rx_clk``, ``rx_valid``, ``rx_start``,      44     y 81.08 to 85.21
                           ``rx_data[39:0]``, ``rx_rst_n``
east        M4      sym    ``sym_valid``, ``sym_data[47:0]``            49     y 80.89 to 85.50
north       M5      AXI    ``cfg_clk``, ``cfg_rst_n``, the AXI4-Lite    108    x 94.81 to 105.08
                           ports
north       M5      coef   ``coef_valid``, ``coef_pair[7:0]``,          138    x 134.75 to 147.90
                           ``coef_data[127:0]``, ``coef_ready``
south       M5      clock  ``core_clk`` at x 120.83, ``core_rst_n`` at  2      x 119.77 to 120.83
                           x 119.77
south       M5      test   ``scan_clk``, ``test_mode``, ``scan_en``     3      x 70.52 to 72.25
south       M5      scan   ``scan_in[15:0]``                            16     x 4.09 to 5.53
south       M5      scan   ``scan_out[15:0]``                           16     x 70.72 to 72.16
==========  ======  =====  ===========================================  =====  ================

The pin placer sets the exact places, so they can move from one run to the
next within the spans of IQC floorplan, section 5. The abstract of the run in
hand is the reference. ``core_clk`` stands in the clock channel just west of
the keep-out.

The abstract obstructs every layer that the block uses (M1 to M9 and the
threshold-voltage layers) over the whole outline except the keep-out, so the
top can route no signal across the block. Signal routing inside the block
uses M2 to M7, and M8 and M9 carry only power.

3. Keep-out
===========

A keep-out of 30 x 30 um, rounded up to whole sites and rows, is centred on
the south edge of each instance for the modem's thermal sensor and process
monitor. It spans x 124.848 to 154.872 um and y 0 to 30.222 um (30.024 x
30.222 um). The block has no cell, wire, power strap or pin in it.

The abstract leaves the keep-out free of obstruction on every layer, and
``make views`` fails if any layer's obstruction reaches into it or if the GDS
has a shape of any mask layer of the kit's map there. The GDS holds one
rectangle over the keep-out on layer 31/0, which KLayout's DEF reader makes
of the keep-out's blockages when it streams the layout. Layer 31/0 is not in the kit's layer map and
the DRC deck reads no such layer, but the SoC's stream-out should drop it
before the sensor is placed there. The sensor and monitor can be reached
from the south edge of the instance or from above, and the block's supply
pins end 1 um north of the keep-out (section 7).

4. Clocks
=========

Each instance needs the clocks listed below at its own pins.

==============  ============  =================================================  =====
Clock           Frequency     Source and relation                                Pin
==============  ============  =================================================  =====
``core_clk``    1.0625 GHz    the baseband PLL                                   south
``rx_clk``      880 MHz       the channel's ADC clock divider, any phase         west
``cfg_clk``     531.25 MHz    ``core_clk`` of the same instance divided by two   north
                              at the SoC top, rising edges aligned
``scan_clk``    200 MHz       tester, scan shift only                            south
==============  ============  =================================================  =====

``rx_clk`` is asynchronous to the other clocks, and every crossing to or from
it passes the block's own FIFO and synchronizers. ``core_clk`` and
``cfg_clk`` are timed as one synchronous pair. The constraints define
``cfg_clk`` with the waveform {0 0.941} ns, so every rising edge of
``cfg_clk`` at its pin coincides with a rising edge of ``core_clk`` at its
pin, and every path between the two domains is one ``core_clk`` period long.
These paths carry the register copies that the core takes at each packet
start, the status registers that the AXI side reads live, and the AXI
requests into the core.

``cfg_clk`` must therefore be generated at the top by a divide-by-two
register clocked by the ``core_clk`` that feeds the same instance, with its
output released on the rising edge of ``core_clk``. Its tree must be balanced
so that the two clocks reach the block's pins within the window below. The
clock report (``make clock-report``) derives the window from the worst setup
and hold slack of the paths between the two domains, with ``cfg_clk`` later
than ``core_clk`` counted positive. The figures of run r21's final database
on extracted parasitics are listed below.

=========  ==========  =========  ===========================================
Corner     Earliest    Latest     Set by
=========  ==========  =========  ===========================================
SS         -116.4 ps   +67.7 ps   hold from ``cfg_clk`` to ``core_clk`` and
                                  from ``core_clk`` to ``cfg_clk``
FF         -46.2 ps    +31.5 ps   hold in both directions
=========  ==========  =========  ===========================================

Both corners together leave a window from 46.2 ps early to 31.5 ps late.
The setup slacks are wide (436.9 ps at SS, 643.3 ps at FF), so the window is
set by hold alone.

A skew outside this window makes those paths fail setup or hold. If
``cfg_clk`` is taken from another source, from the falling edge of
``core_clk``, or from a divider that can start in either phase, the two
domains are asynchronous. Nothing in the block synchronizes them, so register
copies and status reads can then be corrupted without any indication.

The insertion delays of the block's own trees, measured by the clock report
after routing on extracted parasitics (run r21), are listed below. The
Liberty views carry them in their arcs. The specification's limit is 350
ps for insertion and 80 ps for skew.

==============  ==============  ==============  ==============  ==============
Clock           Insertion, SS   Insertion, FF   Skew, SS        Skew, FF
==============  ==============  ==============  ==============  ==============
``core_clk``    341.7 ps        240.3 ps        47.6 ps         47.2 ps
``cfg_clk``     336.2 ps        219.3 ps        9.8 ps          9.4 ps
``rx_clk``      176.5 ps        105.1 ps        10.8 ps         7.0 ps
==============  ==============  ==============  ==============  ==============

The three functional clocks must run whenever a reset is asserted, because
every reset is released synchronously.

5. Resets
=========

Each clock domain has its own active-low reset pin, asserted asynchronously
and released synchronously inside the block. A reset may be applied alone or
together with the others. The minimum low time of each pin and its outcome
are listed below, as given in the IQC interface specification, section 4.

==============  ============================  ====================================
Reset           Minimum low time              Outcome of this reset alone
==============  ============================  ====================================
``core_rst_n``  16 ``core_clk`` cycles and 4  core, rx FIFO, coefficient state and
                ``rx_clk`` cycles             counters cleared, registers kept
``rx_rst_n``    16 ``rx_clk`` cycles and 4    rx FIFO cleared, a block in progress
                ``core_clk`` cycles           cut
``cfg_rst_n``   8 ``cfg_clk`` cycles          registers to reset values, AXI
                                              transfers in flight lost
==============  ============================  ====================================

A pin may fall at any time. ``rx_valid`` and the coefficient and symbol
ports take nothing at an edge one period or more after their reset pin fell.
A transfer at the edge in between may or may not be taken, and either
outcome is gone after the release, because the same pin clears the logic
behind these ports. The AXI port stops at once on ``cfg_rst_n``, which also
resets the master. ``core_rst_n`` keeps the registers and holds the AXI port
from the third or fourth ``cfg_clk`` edge after its fall, through a
synchronizer on ``cfg_clk``, so that the master and the block agree on every
transfer (IQC interface specification, sections 3.1 and 4). An ``rx_rst_n``
pulse cuts the block in progress from the second or third ``core_clk`` edge
after its fall. The paths from each pin are bounded by one period of its own
domain's clock (IQC clocking, section 5).

At power-up the SoC asserts all three resets, releases them, writes the
registers and loads one coefficient set before the first packet, because the
active bank holds no defined set after ``core_rst_n``.

6. Port budgets
===============

The block's constraints hold each interface to the specification's external
delay, counted from the mean clock arrival at the interface's port registers
rather than from the clock pin. The minimum external delay is 0 everywhere.
The budgets and the mean arrivals that the sign-off command measured in run
r13 are listed below.

=======================  ==========  =============  ====================================
Interface                Clock       External       Mean arrival at the port registers,
                                     delay          SS, TT and FF
=======================  ==========  =============  ====================================
Samples in               rx_clk      input 570 ps   158.5, 116.9 and 94.5 ps
Coefficients in          core_clk    input 420 ps   311.0, 248.6 and 216.3 ps
``coef_ready`` out       core_clk    output 380 ps  311.0, 248.6 and 216.3 ps
Symbols out              core_clk    output 380 ps  311.0, 248.6 and 216.3 ps
AXI4-Lite in and out     cfg_clk     1,000 ps       310.5, 238.3 and 200.8 ps
=======================  ==========  =============  ====================================

The budgets assume that the SoC's launching and capturing registers see each
clock edge when the block's port registers do, that is, the mean arrival
above after the edge at the block's clock pin. Where the SoC's registers are
clocked earlier or later than that, the difference comes off the budget or
adds to it. With a minimum external delay of 0, an input must not change
until that mean arrival has passed after the clock edge at the block's pin,
and the SoC's launching clock, clock-to-output and wires must together cover
it. The Liberty views give the same relation as arcs from the block's
clock pins, so timing the top against them accounts for it. Every port path
met setup and hold in ``func`` at SS, TT and FF in run r13's sign-off. The
worst output was ``sym_valid`` from ``core_rst_n``, with 187.9 ps of setup
slack at SS. The port registers of each clock lie within 12.6 ps of their
mean at SS (``core_clk``, against the sign-off command's 47.05 ps), 4.0 ps
on ``rx_clk`` and 4.0 ps on ``cfg_clk``.

Every input must be driven as strongly as a ``BUFx4_ASAP7_75t_L``, and each
output was timed with a 4 fF load.

7. Power
========

The supply pins of VDD and VSS are the block's M9 and M8 straps. On M9 each
net has 13 straps of 1.6 um, running north-south at a 21.6 um pitch from
y 2.151 to 164.169 um, with VDD and VSS 10.8 um apart. The three straps that
cross the keep-out's columns start at y 31.222 um. On M8, VDD has 35 and VSS
36 straps of 0.6 um, running east-west at a 5.4 um pitch. Straps south of
the keep-out's top edge stop about 3 um short of its sides.

The sign-off command analysed static IR drop with each M9 strap held at the
supply along its whole length, at the 0.7 V typical corner, with the power
of the signed-off workload and 3 mW for each of the ten
``fakeregfile_128x64`` and 5 mW for each of the two ``fakeram_256x128``. The
memory figures are assumptions, because the memories have typical views
only. The power check gave 155.2 mW for the block on that workload at TT
(run r13). The drop inside the block was 1.89% on VDD (13.2 mV) and 1.96% on
VSS (13.7 mV) against the specification's 3%. The SoC's grid adds its own
drop up to these pins, so where the SoC holds the whole path from bump to
cell to 3% per rail, its share is 1.1% on VDD and 1.0% on VSS. The figure assumes that the SoC
feeds every M9 strap of each net along its length. Fewer or shorter feeds
raise the drop inside the block, and no such case has been analysed.
Leakage at SS is about seven times that at TT.

8. Scan
=======

The block has 16 scan chains between ``scan_in[15:0]`` and
``scan_out[15:0]``, shifted by ``scan_clk`` at up to 200 MHz with
``test_mode`` and ``scan_en`` both high. The chains of run r22's netlist
are listed below. The scan flops have only an inverting output, so
each stage inverts, and a chain of odd length delivers its pattern inverted
at ``scan_out``.

=========  ============================  ==================  ==================  ========
Chain      Head                          Lockup latch        ``core_clk`` flops  Length
=========  ============================  ==================  ==================  ========
0          317 ``cfg_clk`` flops         ``scan_lockup_0``   981                 1,298
1          735 ``rx_clk`` flops          ``scan_lockup_1``   563                 1,298
2 to 15                                                      1,297 or 1,298      1,297 or
                                                                                 1,298
=========  ============================  ==================  ==================  ========

Chain 8 has 1,297 flops, and the others 1,298. The
chains are stitched by placement, so their order and lengths come from the
final netlist of the run in hand. The asynchronous reset synchronizers and
the memories are not in the chains.

``test_mode`` selects ``scan_clk`` at the root multiplexer of every domain,
and ``scan_en`` opens every clock gate through its test enable and selects
the scan input of every flop. In functional use both must be held low, and
``test_mode`` must change only while the functional clocks are stopped,
because the root multiplexers are plain gates with no glitch protection.
Only shift is timed. Its constraints give every port a 1,000 ps input or
output delay on ``scan_clk``. Capture with ``scan_en`` low is not
constrained. While ``scan_en`` is high every memory's enables are held low,
so a shift neither reads nor writes a memory and its contents are kept
through the shift (IQC block specification, section 5); a capture cycle,
with ``scan_en`` low, can read and write them. ``scan_en`` itself is timed
in neither mode, since both hold it constant: the SoC must settle it before
the first shift edge and keep it through the shift.

9. Hand-off views
=================

``make views`` writes the views from the final database into
``build/views/``, each in an OpenROAD session of its own, and reads each one
back with the tool that uses it. ``make views-fault`` corrupts each view in
turn and requires its check to fail (18 cases). The views are listed below
with the corner that each comes from.

=====================  ============  ================================================
View                   Corner        Contents and check
=====================  ============  ================================================
``iqc.gds``            none          final layout with the kit's cells, read by
                                     KLayout, one top cell inside the abstract's
                                     outline, no mask shape in the keep-out
``iqc.lef``            none          abstract, signal pins on M4 and M5, VDD and VSS
                                     on M8 and M9, obstructions on every layer
                                     except over the keep-out, read by OpenROAD
                                     against the database
``iqc.v``              none          final netlist with scan, without supplies,
                                     linked against the kit's Liberty
``iqc_pg.v``           none          final netlist with VDD and VSS on every cell,
                                     taps and fillers included, linked against LEF
``iqc.spef``           every corner  extracted parasitics, every loaded net
                                     annotated
``iqc_SS.lib``         SS            timing model at 0.63 V, 100 C
``iqc_TT.lib``         TT            timing model at 0.7 V, 25 C
``iqc_FF.lib``         FF            timing model at 0.77 V, 0 C
``iqc_func.sdc``       SS session    ``func`` constraints as timed on the layout
``iqc_shift.sdc``      SS session    ``shift`` constraints as timed on the layout
=====================  ============  ================================================

The kit's extraction rules hold one RC corner, so the single SPEF serves SS,
TT and FF. The SDC views do not depend on the corner that their session
loaded.

Each Liberty view is written in a session with only its own corner loaded,
because with several corners in one session the timing model takes the slow
corner's clock-to-output at every corner and hides hold misses at the top.
Its check compares the model's operating conditions with those of the
corner's cell libraries and requires every output's clock-to-output to fall
from SS to TT to FF. The views are written from the functional constraints
without the input driving cell, so that no arc carries the driver's delay.

The Liberty views carry no derate. ``write_timing_model`` ignores
``set_timing_derate``: in a trial on run r11's databases, raising the late
derate from 1.05 to 1.5 moved the path from ``cfg_clk`` to ``cfg_arready``
from 606.2 to 866.0 ps in the timer and left every arc of the written model
unchanged, and the model's clock-to-output of ``cfg_arready`` at SS is
579.0 ps. The top must apply the OCV to the ``iqc`` cell itself, with
``set_timing_derate -cell_delay`` and ``-cell_check`` at 1.05 late and
0.95 early. This covers a clock-to-output arc. A setup or hold arc is the
difference of a data delay and a clock latency inside the block, so 5% of
the arc falls short of the block's own derate by about 10% of the capture
register's clock latency, an estimated 20 ps on the rx inputs and 45 ps on
the ``core_clk`` inputs at SS. Flat timing with ``iqc.v``, ``iqc.spef`` and
the hand-off SDCs, which carry the 5% derate and the memories' 10%, is the
exact check.

The memories have typical views only, loaded at every corner. No path from
an input port reaches a memory pin and no path from a memory reaches an
output port (trial on run r11's databases, SS), so no arc of the Liberty
views passes through a memory. Internal timing that rests on the memories
is an estimate. Only ``func`` has a timing model, so ``scan_clk``,
``scan_en`` and ``test_mode`` have no arcs in it, and VDD and VSS appear as
plain pins. The hand-off SDCs refer their port budgets to internal register
clock pins, so they serve flat timing of the block, not timing against its
Liberty model.

10. Functional notes
====================

The channel estimator loads the coefficients over a valid/ready port on
``core_clk`` at the north edge. One 128-bit word of four Q2.14 coefficients
moves in each cycle in which ``coef_valid`` and ``coef_ready`` are both high,
and ``coef_pair`` gives its bin pair. Loads always write the inactive bank. A
set is complete after 256 transfers since the last swap, and ``coef_ready``
then stays low until the swap, which happens when the first block accepted
after the set was completed reaches the equalizer. ``coef_ready`` is also low
during ``core_rst_n`` and in the cycle before the coefficient region's clock
gate closes, so the estimator must always wait for it.

Samples arrive as 40-bit words of two samples, with ``rx_start`` high on word
0 of each 512-sample block. Neither the input nor the symbol output has
backpressure. A word that arrives while the 16-word input FIFO is full is
lost, and the demapper must accept ``sym_data`` in every cycle in which
``sym_valid`` is high (224 cycles per data block). A packet ends when no
block start arrives within ``IDLE_TIMEOUT`` core cycles, and the next
packet's first block start must come at least ``IDLE_TIMEOUT`` plus 2,048
core cycles after the last word of the packet (2,304 core cycles at the
reset value). After the timeout a block start is dropped with its block and
counted until ``BUSY`` falls, which the gap always covers. Register writes take effect at the next packet start.

The SoC follows the block through the status registers (``STATUS``,
``STAT_DROP``, ``STAT_CUT``, ``STAT_STRAY``), read live from the core. The
counters saturate at 0xFFFF and clear only on ``core_rst_n``. The block
raises no interrupt, so the SoC polls them.

11. Limitations and open items
==============================

The design on main is signed off (run r23). Every known miss and open item
that reaches the SoC is listed below with its figure and the run that gave
it.

==============================  ================================================  ======
Item                            Figure                                            Run
==============================  ================================================  ======
Hold margin                     func and shift hold +0.85 ps at FF after          r23
                                routing, with the 8 ps hold uncertainty
Slew margin                     282.4 ps at FF against 320 ps; 313.0 ps on        r23, r21
                                the ``scan_en`` net into the local gates in
                                run r21 (``signoff/pending``)
``core_clk`` insertion          325.6 ps at SS against 350 ps, 341.3 ps after     r23
                                the tree; a top that balances against it
                                should read the Liberty views' arcs
Derate in the Liberty views     none, see section 9                               r11
Capture mode                    not timed, not simulated
``scan_en``                     timed in no mode (held constant in both)
Cell count                      136,185 cells at synthesis against the planned    r23
                                50,000, an estimate, not a limit
Region enables                  ``u_cg_eq`` and ``u_cg_back`` share one           r05
                                sequencer flop, since synthesis merges their
                                equal enables
==============================  ================================================  ======

12. Not provided
================

The block does not do the following:

- estimate the channel or the IQ imbalance (the coefficients come from the
  SoC's estimator)
- find block or frame timing (``rx_start`` marks each block)
- buffer the input beyond its 16-word FIFO, or hold symbols back for the
  demapper
- generate or divide any clock for the SoC
- keep a coefficient set across ``core_rst_n``
- raise an interrupt
- test its memories (there is no memory BIST), or run capture at speed
