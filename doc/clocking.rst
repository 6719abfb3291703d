.. ============================================================================
.. clocking.rst : IQC clocks, resets and scan
.. ============================================================================

===========================================
IQC clocking
===========================================

1. Clocks
=========

The block has three functional clocks and one test clock. Each functional
clock enters on its own pin, passes a root scan multiplexer and feeds its own
tree. The clocks are listed below with their setup uncertainty, which is 3% of
the period. Hold uncertainty is 8 ps for every clock.

==============  ========  ==================  ====================  =====  ===========
Clock           Period    Source              Relation              Pin    Setup
                                                                           uncertainty
==============  ========  ==================  ====================  =====  ===========
``core_clk``    0.941 ns  baseband PLL        main clock            south  28.3 ps
``rx_clk``      1.136 ns  ADC clock divider   asynchronous          west   34.1 ps
``cfg_clk``     1.882 ns  ``core_clk`` / 2    synchronous, aligned  north  56.5 ps
``scan_clk``    5.0 ns    tester              shift only            south  150.0 ps
==============  ========  ==================  ====================  =====  ===========

``cfg_clk`` is defined on its own pin with the waveform {0 0.941} and is timed
together with ``core_clk``. Every rising edge of ``cfg_clk`` coincides with a
rising edge of ``core_clk``, so every path between the two domains is an
ordinary synchronous path of one ``core_clk`` period.

``rx_clk`` has no phase relation to the other clocks. Each crossing to or from
it (the Gray pointers and the words of the rx FIFO, and its overflow flag) is
bounded with ``set_max_delay -ignore_clock_latency`` at 0.941 ns, the shorter
of the two periods, so that the bits of a pointer arrive within one
``core_clk`` cycle of each other. Hold is not checked on these paths
(``set_false_path -hold``), because the synchronizers take care of it. No
clock groups are declared, because they would remove that bound.

Together with the reset bounds of section 5, these are the only timing
exceptions of ``func``. The SDC declares no clock groups, multicycle paths or
setup false paths, and gives the reason for each exception in a comment. All
delays are derated by 5% each way, and the memories, which have typical views
only, by 10%.

2. Modes and case analysis
==========================

Two modes are timed, each with its own SDC. Both hold the test inputs by case
analysis, as listed below.

=========  =========================================  =============  ===========
Mode       Clocks                                     ``test_mode``  ``scan_en``
=========  =========================================  =============  ===========
``func``   ``core_clk``, ``rx_clk``, ``cfg_clk``      0              0
``shift``  ``scan_clk`` into every domain             1              1
=========  =========================================  =============  ===========

Each functional clock passes a root multiplexer (``iqc_clock_mux``) whose
select is ``test_mode``. Synthesis maps each to an ``AO21x1`` cell, and the
flow sizes the ``core_clk`` one to ``AO21x2``. In
``shift``, ``scan_clk`` reaches all three trees through these multiplexers,
and every clock gate is open through its test enable, which is ``scan_en``.
Capture with ``scan_en`` low is not a timed mode.

The clock tree stage places each multiplexer beside its clock pin, the
``core_clk`` one in the clock channel west of the keep-out.

After the scan chains are stitched, the flow reads both SDC files and stops on
any warning, such as a name that matches nothing. It checks ``func`` for
unconstrained endpoints, unclocked registers, loops and clock faults. The
``shift`` SDC is only read there, because OpenSTA passes no clock edge through
a clock gate with ``scan_en`` held at 1, so every register behind a gate would
read as unclocked. Sign-off times both modes.

3. core_clk distribution
========================

``flow/cts.tcl`` builds the ``core_clk`` trunk and every tree below it by
script, and ``flow/timing.tcl`` brings the trees to one latency. No tree
builder is used. The trunk, the gates and the level buffers are SLVT, which
takes about a sixth off each stage at SS, and the leaf sizing slows early
leaves with LVT sizes. The clock cells are under 2% of the block's cells, so
their share of the SLVT limit is small. The figures of this section come from a
trial on run r11's placement after the tree, at SS with placement parasitics
and the 5% derate, unless a run is named.

3.1 Trunk and hub
-----------------

``core_clk`` enters on the south edge in the clock channel west of the
keep-out. The root multiplexer and the first trunk buffer stand beside the
pin, and one wire runs from there to a ``BUFx16f`` hub at the centre of the
die. From the hub, one buffer on each branch drives its regional gate, and a
fifth buffer feeds the ungated tap. Every trunk cell is placed by the script
and fixed. The trunk nets carry a non-default rule of double spacing at the
default width. The kit allows no double width on the signal layers: its width
tables give 24 nm and then 120 nm on M4 and M5, and its rules forbid an even
multiple of the minimum width on M4 to M7. The double width used up to run
r09 left 9 non-rectangular M5 shapes that the router did not clear and 2
M4.W.3 markers near the hub (record of run r09). The cells are listed below.

=========================  ==============  ==================  ==================
Cell                       Master          Place (um)          Drives
=========================  ==============  ==================  ==================
root multiplexer           ``AO21x2`` SL   (120.85, 2.97)      trunk root buffer
``clock_trunk_root``       ``BUFx12f`` SL  (120.85, 5.13)      hub, 97 um
``clock_trunk_hub``        ``BUFx16f`` SL  (139.86, 83.16)     four branches, tap
``clock_branch_front``     ``BUFx12f`` SL  (88.24, 83.16)      ``u_cg_front``
``clock_branch_eq``        ``BUFx12f`` SL  (179.71, 71.55)     ``u_cg_eq``
``clock_branch_back``      ``BUFx12f`` SL  (191.48, 83.16)     ``u_cg_back``
``clock_branch_coef``      ``BUFx12f`` SL  (104.00, 101.25)    ``u_cg_coef``
``clock_tap_ungated``      ``BUFx12f`` SL  (136.84, 86.13)     ungated tree
=========================  ==============  ==================  ==================

Synthesis maps the root multiplexer to ``AO21x1``, and the flow sizes it to
``AO21x2``. The trunk is wire-bound: of the 164 ps that the LVT trunk took
to the gates, the cells took about 90 ps. The SLVT cells bring the gates to
140.3 to 142.9 ps, against 164.0 to 166.8 ps with LVT on the same placement.

3.2 Regional gates
------------------

Each regional gate is an SLVT ``ICGx5`` in place of synthesis's ``ICGx1``.
The front and back regions spread from their bands towards the middle of the
die, so their gates stand on the hub's row at the mean distance of the two
regions' sinks from the hub, which the clock stage measures on the placed
design (76.9 um on run r12's placement, where the bands' centres lie 103 um
out). The eq and coef gates stand below and above the hub. The places of run
r12 are listed below.

================  =========================================  ==================
Gate              Contents                                   Place (um)
================  =========================================  ==================
``u_cg_front``    rx FIFO read side, NCO, derotator, FFT     (62.96, 83.16)
``u_cg_eq``       reorder banks, crossbar, equalizer         (139.86, 59.67)
``u_cg_back``     IFFT, tracker, output buffer               (216.76, 83.16)
``u_cg_coef``     coefficient store, core-side registers     (139.86, 119.34)
================  =========================================  ==================

The front and back branches run straight west and east of the hub. The eq
and coef gates are nearer, so their branch buffers stand off the straight
line, where each half of the branch is as long as half of the front branch.

The ungated tap carries the sequencer with the capture flop of
``coef_valid``, the core-side synchronizers of the rx FIFO's write pointer,
the ``core_clk`` reset synchronizers and the update transport from the
tracker to the NCO. At least 92% of the ``core_clk`` flops must sit behind a
regional gate.

3.3 Leaf gates
--------------

Inside each region, Yosys gives every group of at least four flops that share
an enable a clock gate of its own. The local gates stand at the leaf level of
the regional tree only. Each one is cloned once for each cluster of its
flops, found by halving the flops across their longer side until a cluster
has at most 24 flops within 24 um (x plus y). A cluster of fewer than four
flops then joins the nearest cluster of the same gate, since a gate that
drives one or two flops stays faster than a full one at any size. Each clone
stands at its cluster's centroid and drives its flops directly, in place of
a leaf buffer, and shares the gate's enable and test enable. Flops without a
local gate are clustered the same way under a leaf buffer, and each memory
clock pin gets a leaf buffer of its own. The clock stage stops if a local
gate drives another gate. On run r12's placement this gives 997 clones and
1,349 leaf cells.

An enable group of fewer than four flops keeps its enable multiplexers. A
local gate for four flops replaces four enable multiplexers of 0.087 to
0.131 um2 (``AO21x1`` to ``AO22x1`` in the kit's Liberty) with one
``ICGx1`` of 0.262 um2, and stops the clock of its flops while the enable is
low. Below three flops a gate costs area, so the threshold of four stands.

3.4 Level trees
---------------

Below each root, that is the four regional gates, the ungated tap and the
``rx_clk`` and ``cfg_clk`` multiplexers, every sink is reached through
exactly the same cells: a root buffer, a first-level buffer, a second-level
buffer and a leaf cell. The leaf cells are split into groups of at most 10
across their longer side, with a ``BUFx16f`` at each group's centroid, and
the second-level buffers into groups of at most 16 in the same way. The root
buffer stands at the centroid of its leaves, so that the gate or multiplexer
drives one load and the first level short wires. The levels of run r12 are
listed below.

===========  ===========  =======  =======  ==========================
Tree         Leaf cells   Level 2  Level 1  Sinks
===========  ===========  =======  =======  ==========================
front        398          40       3        6,721 flops and memories
eq           173          18       2        1,836
back         594          60       4        10,223
coef         37           4        1        626
ungated      31           4        1        335
``rx_clk``   85           9        1        740
``cfg_clk``  31           4        1        320
===========  ===========  =======  =======  ==========================

Each level of every tree is then sized, from the top, so that the pins it
drives see the clock as close as possible to a common target in its tree,
which takes up the wire differences above and beside each cell. The target
is the 90th percentile of the earliest arrivals that the cells reach, and no
size may drive more than 60 ps of slew at SS. A size change drops the
parasitic estimate of the nets at the cell, so each cell's stage delay at
every size is read with the whole level at that size on a fresh estimate,
and added to the cell's input arrival at its fastest size. The level buffers
take ``BUFx4`` to ``BUFx16f``, the gates ``ICGx1`` to ``ICGx5`` and the leaf
buffers ``BUFx2`` to ``BUFx6f`` or the kit's two slowest delay cells
(``HB1xp67``, ``HB2xp67``), each in LVT or SLVT. A leaf buffer of a few
flops needs the delay cells to come as late as a gate.

3.5 Common latency
------------------

The trees differ in latency, so the timing stage pads each root with a chain
of SLVT ``BUFx12f`` cells between the root and its root buffer, up to the
latest tree's median sink arrival. Each round adds the nearest count of
cells at the delay per cell that the round before measured, so that every
tree ends within half a cell of the target, and only the shorter trees are
padded. ``cfg_clk`` is padded to the same median, so that it ends within
40 ps of ``core_clk``.

3.6 Budget against the result
-----------------------------

The insertion delay and skew of ``core_clk`` were planned as below. The
limits are the specification's. The results after the tree come from run
r12 at SS on placement parasitics, before the common-latency pad; those
after routing from run r13 (clock nets on every layer, no useful skew) and
from run r16 (the clock nets of section 3.9 on M4 to M7, the launch-side
useful skew of section 3.8), at SS on extracted parasitics, after the pad.

====================================  =========  ===================  =============  =============  =============
Item                                  Plan       Limit                After tree     Routed, r13    Routed, r16
====================================  =========  ===================  =============  =============  =============
Trunk, pin to gate clock pin          130 ps     150 ps at SS and FF  130.4-134.6    126.3-137.0    113.8-115.8
Spread of arrival at the four gates   15 ps      15 ps at SS and FF   4.2 ps         10.6 ps        2.1 ps
Regional tree, gate pin to flop       190 ps                          about 190-217  about 187-227  about 135-213
Insertion, pin to flop                320 ps     350 ps               351.8 ps       362.0 ps       328.4 ps
Skew over all ``core_clk`` sinks      80 ps      80 ps                98.5 ps        47.9 ps        78.1 ps
====================================  =========  ===================  =============  =============  =============

After routing, run r13 missed the insertion limit by 12.0 ps at SS (263.4
ps at FF), at a flop of the front region, and run r14's capture-side useful
skew took the delayed landing registers to 424.5 ps. Run r16 meets every
limit after routing at SS and FF (224.2 ps and 56.5 ps at FF): routing the
clock nets on M4 and above took 10 to 21 ps off the gates and up to 38 ps
off the regions' latest sinks, and its skew is set by the useful skew's
launch registers, 1.9 ps under the limit at SS. Run r16's clock report after
the tree reads 353.7 ps of insertion at SS on placement parasitics, later
than the routed tree (record of run r16). On run r17's databases, 14.3 ps
of the 27.4 ps gap at that sink lie in the trunk, whose double spacing the
estimate does not know (0.109 fF/um extracted against 0.172 fF/um
estimated), and 13.1 ps in the front tree; the seven useful-skew buffers on
the front root net delay every front sink by about 7 ps. Larger trunk
cells, smaller leaf clusters and level-2 sizing for the latest leaf made
the figure no better; a feed buffer for the useful-skew buffers took it to
347.3 ps but 2.7 ps off the landing registers' setup slack, and was not
adopted (record of the clock estimate trials on run r17).

From commit f49ed5e every placement estimate after the tree gives the
trunk's nets (those with the ``clock_trunk`` rule) the resistance of M5 and
0.109 fF/um, the capacitance that run r17's extraction gave them
(``estimate_placement`` in ``flow/common.tcl``). On run r17's timing
database the gates then read 113.6 to 116.8 ps at SS against 113.7 to
115.8 ps routed (77.5 to 80.3 ps against 78.1 to 79.7 ps at FF), and the
insertion 338.3 ps against 328.3 ps routed; the rest of the gap lies in the
trees (record of the trials before run r19, section 3). The figure is a
calibration on one run's extraction: a change of the rule or of the
trunk's layers needs it measured again.

Before the pad the skew is set by the ungated tree, which the pad brings to
the back tree's median. What remains is the spread within the back tree.
Its first-level nets each drive up to 16 loads over about 40 by 50 um, so
the far loads see the whole net's capacitance through the shared wire, and
the sizing of section 3.4 takes up most but not all of it. The tree
builder's flow of run r11 had 526.8 ps of insertion and 138.6 ps of skew
after routing, through four levels of builder buffers, a local gate and two
levels of the gate's own tree (record of the clock tree trials on run r11's
placement).

3.7 Regional enables
--------------------

Each region enable leaves a sequencer flop and resets to 1. The sequencer's
flops are scan flops with only an inverted output, so one inverter follows
each enable flop. The eq and back enables carry the same value in the RTL,
and synthesis keeps one flop (``u_sequencer.back_enable``) for both gates.

With the planned tree, the gate samples the enable at its own clock pin, which
sees each edge about 170 ps before the sequencer flop does (320 ps at the flop
against at most 150 ps at the gate). The time left for the enable route at SS
is derived below. The cell figures are read from the kit's SS Liberty at
80 ps clock slew, with 5% derate.

===========================================================  =======
Term                                                         ps
===========================================================  =======
``core_clk`` period                                          941
Setup uncertainty                                            -28
Gate clock earlier than the launching flop (320 - 150)       -170
5% derate on the launch and capture clock paths (320, 150)   -23
Clock-to-output of the flop (SDFHx1, about 8 fF)             -110
Enable setup of the gate (ICGx1)                             -65
Left for the enable route                                    545
===========================================================  =======

The longest planned enable route, from the hub to ``u_cg_front``, is about
103 um, so the budget holds with a wide margin. Hold on these paths is met
with about 170 ps to spare, because the launching flop sees each edge that
much after the gate. After placement with ideal clocks (run r04), the four
enable paths have 732.7 to 793.4 ps of slack. In the trial on run r11's
placement the enable flops see each edge 168 to 192 ps after the gates, and
the enable paths keep 458.5 to 601.2 ps of setup slack and 230.1 to 357.6 ps
of hold slack at SS (130.7 to 201.5 ps at FF).

An enable rises at least one cycle before the region's first valid sample
and falls one edge after its last output, so that the region's valid flops
return to 0 before the gate closes. The coef region is also enabled from
the first word written to the store until the set is complete, while the
capture flop sees ``coef_valid``, and while a register copy is pending. ``coef_ready`` is low whenever the coef
gate is closed and falls one cycle before it closes.

3.8 Landing path of the derotator
---------------------------------

After the level trees and the common pad, the last setup misses of run r13
(-25.5 ps at SS after routing) were the derotator's landing registers,
whose paths from ``u_derotator.frequency``, ``queue_freq`` and
``queue_phase`` ran through 28 SLVT cells, 900 ps of the 941 ps period.
Run r14 delayed the capture leaves, which met setup but put the landing
registers 74.5 ps over the insertion limit (IQC design review, UR-1).
Runs r16 to r18 moved the launch side instead: a stage after the setup
repair drove seven local gates of the derotator from their tree's root
net, two stages early. That met every target after routing, but its
registers became the earliest ``core_clk`` sinks and set the skew at 78.1
ps at SS, 1.9 ps under the limit, and it lowered every front sink by about
7 ps through the load on the root net (record of the clock estimate trials
on run r17).

The path itself is one carry-save step and one 32-bit add. It was deep
because synthesis mapped the whole flat block in one ABC network, whose
area recovery lets every path grow to the network's critical delay, and
these adders set that delay (1,017.9 ps in ABC's model). From commit
128bd6f the landing sums (``iqc_landing_sum``) and the NCO's phase step
with the table indices (``iqc_phase_step``) are modules of their own, which
the synthesis script cuts out of the flat netlist after coarse synthesis,
maps in ABC networks of their own and flattens back. With no wire load at
SS the landing path arrives at 666.5 ps in place of 872.5 ps, the phase
loop at 646.9 ps in place of 810.3 ps, and the flat network's critical
delay falls to 926.0 ps, so every other path of the block is mapped
against it and the worst register input gains 77 ps. The guard
correlation's seven-operand sum in the tracker had the same cause and is
mapped on its own from commit a30f23e (``iqc_correlation_sum``, 612.0 ps in
place of 775.7 ps; record of the trials before run r19, sections 1 and 2).
The launch-side stage then found no endpoint to
serve and was removed (commit 547ee14), and every leaf again sees the same
number of stages. The timing stage repairs setup to 30 ps at SS on
placement parasitics.

3.9 Clock routing layers
------------------------

The clock stage sizes every tree on the wire of M5 (``set_wire_rc -clock
-layer M5``), but up to run r15 the router took clock nets on every layer
from M2 to M7: run r14 had 84% of its clock wire on M2 and M3 (13.6 and
19.0 mm of 38.8 mm), whose resistance per micron is about twice that of M4
and M5 in the kit's rules (0.046 and 0.036 against 0.020 and 0.019
ohm/um). After routing, the eq region's latest sink was 15.1 ps later than
on placement parasitics (337.0 to 352.1 ps at SS), and the back region's
3.5 ps (run r14).

From commit d052805 the global and detailed routers take the nets that
drive clock cells (trunk, root, level 1, level 2 and the useful-skew
buffers) on M4 to M7 (``set_routing_layers -clock M4-M7``); the leaf nets
from a gate or leaf buffer to its flops keep every layer, since they are
short and end on M1 pins. In a global-route trial on run r15's shift-hold
database, the region medians on global-route parasitics came out 20 to 31
ps earlier with the clock layers set than without (front 384.4 to 353.8 ps,
eq 358.3 to 338.5 ps, back 370.0 to 348.2 ps at SS) and the gates 12 to 24
ps earlier, with setup WNS -63.2 against -66.1 ps. Global-route parasitics
read later than the extracted ones, so these figures compare the two
settings only. After routing, run r16 had 66% of its 39.6 mm of clock wire
on M2 and M3 (the leaf nets) and 32% on M4 and M5; the gates arrived at
113.8 to 115.8 ps at SS (126.0 to 136.7 ps in run r14) and the back and eq
regions' latest sinks at 319.3 and 313.7 ps (350.7 and 352.1 ps).

4. rx_clk and cfg_clk
=====================

``rx_clk`` and ``cfg_clk`` get ordinary trees from their root multiplexers,
which the flow places beside their pins. Each must stay within 350 ps of insertion delay and
80 ps of skew. ``cfg_clk`` insertion is to match that of ``core_clk`` within
40 ps, because the paths between
the two are synchronous and a difference in insertion comes straight off
their slack. The clock report judges the match between the latest sinks of
the two trees. After routing, ``cfg_clk`` ended 76.5 ps before ``core_clk``
at SS and 71.8 ps at FF with the tree builder's trees (run r11), and 25.6 ps
before it at SS and 44.6 ps at FF with the level trees and the SLVT pad
(run r13), so the match is met at SS and missed by 4.6 ps at FF. The same report
gives the skew between the two pins that these paths tolerate, which the SoC
must meet (IQC integration notes, section 4).

5. Resets
=========

Each domain has its own active-low reset pin. Each pin passes one or more
asynchronous-assert, synchronous-release synchronizers (``iqc_reset_sync``)
of two ``DFFASRHQNx1`` flops on the clock of the logic they reset, because no
ASAP7 scan flop has an asynchronous reset. The pin resets the second stage at
once, so the synchronizer's output rises without a clock and falls on the
second edge after the pin rises. The output resets the control flops
synchronously. Pure datapath registers have no reset.

Such an output is sound only where it clears every flop that it reaches, or
gates a handshake output whose logic it clears. Where a reset pin is a term
of logic whose flops it does not clear, the reset of the pin's own domain
passes a clocked two-flop synchronizer (``iqc_sync``) on that logic's clock
instead, whose output changes only at an edge of that clock. Without it, a
pin falling just before an edge can reach some flops of one decision at
that edge and not others. ``rx_rst_n`` cuts the
frame in progress in the sequencer, whose frame and packet state it does not
clear, and ``core_rst_n`` holds the AXI port, whose registers and responses it
does not clear. The nine synchronizers are listed below.

=======================  ================  ============  ==========  ====================================
Synchronizer             Input             Clock         Assertion   Clears or holds
=======================  ================  ============  ==========  ====================================
``u_reset_core``         ``core_rst_n``    ``core_clk``  at once     sequencer, core control, coefficient
                                                                     state, counters, region enables, rx
                                                                     FIFO read side
``u_reset_coef_port``    ``core_rst_n``    ``core_clk``  at once     ``coef_ready``
``u_reset_sym_port``     ``core_rst_n``    ``core_clk``  at once     ``sym_valid``
``u_reset_core_rx``      ``core_rst_n``    ``rx_clk``    at once     rx FIFO write side
``u_reset_core_cfg``     ``u_reset_core``  ``cfg_clk``   clocked     AXI ready and valid outputs, AXI
                                                                     requests and response hand-over
``u_reset_rx``           ``rx_rst_n``      ``rx_clk``    at once     rx FIFO write side
``u_reset_rx_core``      ``u_reset_rx``    ``core_clk``  clocked     rx FIFO read side, frame cut in the
                                                                     sequencer
``u_reset_cfg``          ``cfg_rst_n``     ``cfg_clk``   at once     registers, pending AXI responses
``u_reset_port``         ``cfg_rst_n``     ``cfg_clk``   at once     AXI ready and valid outputs, AXI
                                                                     requests
=======================  ================  ============  ==========  ====================================

Each side of the rx FIFO is cleared by the synchronizers of both pins on its
own clock, so either pin empties both sides. On ``rx_rst_n`` alone the write
side stops at once and its pointer returns to zero at the next ``rx_clk``
edge. That pointer passes the FIFO's own two-flop synchronizer, so it reaches
the read side at most one cycle ahead of ``u_reset_rx_core``. A word that the
read side takes in that cycle reaches the sequencer together with the reset
and is dropped. The FIFO entry written in the cycle of a fall is never read,
because both pointers restart at zero.

The asynchronous outputs also gate ``coef_ready``, ``sym_valid``, the AXI
ready and valid outputs on ``cfg_rst_n`` and the rx FIFO write enable
directly, so that these ports stop within one period of the pin falling.
The logic behind each of them is cleared by the same pin, so a handshake that
the other side sees late changes nothing that outlasts the reset. Each
handshake output is its register combined with synchronizer outputs in one
or two gates. The core synchronizer drives every core register through a
large buffer tree and was too slow for ``coef_ready`` and ``sym_valid`` (run
r03), so these two have synchronizers of their own beside their pins.

The reset pins are asynchronous inputs. OpenSTA is told to follow the
synchronizers' set and clear arcs, so a path runs from each pin through its
synchronizers into the logic they reset. Every such path is bounded with
``set_max_delay -ignore_clock_latency`` and has no hold check
(``set_false_path -hold``). The bounds in ``func`` are listed below. Where a
path ends at an output port, its output delay comes off the bound. The two
clocked synchronizers take their inputs as ordinary paths: ``u_reset_rx_core``
as an ``rx_clk`` to ``core_clk`` crossing under the 941 ps crossing bound,
and ``u_reset_core_cfg`` from ``core_clk``, timed with ``cfg_clk`` as one
clock.

=============================  ================================  ========  ==========
From                           To                                Bound     Left at
                                                                           the output
=============================  ================================  ========  ==========
``core_rst_n``                 every other endpoint              941 ps
``rx_rst_n``                   every endpoint                    1,136 ps
``cfg_rst_n``                  every other endpoint              1,882 ps
``core_rst_n``                 ``coef_ready``, ``sym_valid``     941 ps    561 ps
``cfg_rst_n``                  ``cfg_awready``, ``cfg_wready``,  1,882 ps  882 ps
                               ``cfg_bvalid``, ``cfg_arready``,
                               ``cfg_rvalid``
=============================  ================================  ========  ==========

Each pin's bound in ``func`` is one period of its own domain's clock, also on
the paths into the synchronizers on another clock, and each handshake output
is bounded by one period of its own clock. In ``shift``, every path from a
reset pin is bounded at 5,000 ps, one ``scan_clk`` period, with no hold
check. In run r04 no path under these bounds fails at placement.

Every regional clock gate is open while ``core_rst_n`` is asserted, because
the region enables reset to 1. Every gated flop therefore sees reset edges. A
gate closes only after reset has ended and the sequencer is idle, and a reset
of either side of the rx FIFO opens the front gate for the read side's clear.
The minimum low time of each pin is given in the IQC interface specification,
section 4. It covers the synchronizer, the opening of the gates, the FIFO's
clear across the two clocks and the clear of the pipeline's valid flops. The
clocks must run throughout.

6. Scan
=======

6.1 Chains
----------

Full scan is inserted by the layout flow. After the floorplan, every
``DFFHQNx1`` is rebuilt as an ``SDFHx1`` scan flop under its own name, on the
same D, CLK and QN nets, with SE on ``scan_en`` and SI tied to its own D net
until the chains are stitched. ``SDFHx1`` has only a QN output, so each chain
inverts at every stage. The asynchronous reset synchronizers have no scan
twin and stay outside the chains, as do the memories. The two clocked ones
(``u_reset_rx_core``, ``u_reset_core_cfg``) are ordinary flops and lie in
the chains like the rx FIFO's synchronizers. Synthesis ties the test enable of its
own clock gates low, and the flow connects it to ``scan_en``, so that in
``shift`` every clock gate is open.

The chains are stitched after global placement, between ``scan_in[15:0]`` and
``scan_out[15:0]``. Each flop belongs to the domain of the root multiplexer
that clocks it, traced through clock gates and buffers. Every chain ends in
the largest domain, ``core_clk``, so that every scan output is timed on
``core_clk`` in ``func``. The flops of each smaller domain head one chain and
join its ``core_clk`` flops through a ``DLLx1`` lockup latch clocked by the
head's clock. The latch is open while that clock is low, so the head's last
bit reaches the ``core_clk`` flops half a cycle late and no skew between the
two trees can race it. The chains of run r22 are listed below.

=========  ============================  ==================  ==================  ================
Chain      Head                          Lockup latch        ``core_clk`` flops  Length
=========  ============================  ==================  ==================  ================
0          317 ``cfg_clk`` flops         ``scan_lockup_0``   981                 1,298
1          735 ``rx_clk`` flops          ``scan_lockup_1``   563                 1,298
2 to 15                                                      1,297 or 1,298      1,297 or 1,298
=========  ============================  ==================  ==================  ================

The chains hold all 20,767 scan flops. The ``core_clk`` flops are sorted by x
and cut into 16 stripes from west to east, and the stripes of chains 0 and 1
are shortened by the length of their heads, so that all chains come out
within one flop of each other. The heads take the two westmost stripes,
beside the rx and register pins. Within each segment the chain runs north
through the west half of its flops and back south through the east half, so
that both ends lie near the south edge and the scan pins. Each ``scan_out``
gets its own ``BUFx2`` at the chain's last flop, in place of the tie that the
RTL drives.

No segment ends on a flop that takes data from another domain within four
gates of its D input, that is, on the first stage of a crossing, because the
lockup latch or the scan output would then load it. The last flop of the
segment that takes nothing from another domain moves to the end instead. The
floorplan target check follows every chain from ``scan_in`` to ``scan_out``,
requires every scan flop in a chain and ``scan_en`` on every SE pin, and fails
a change of domain without a lockup latch.

In ``shift``, ``scan_clk`` drives all three root multiplexers, and the two
lockup latches meet the skew of ``scan_clk`` between the ``core_clk`` tree and
the ``cfg_clk`` or ``rx_clk`` tree, which they cover up to half a
``scan_clk`` period. In ``func``, the latch paths of chain 1 are rx to core
crossings under the bound of section 1, and those of chain 0 are synchronous
``cfg_clk`` to ``core_clk`` paths.

6.2 Balance in shift
--------------------

In ``shift``, ``scan_clk`` enters each tree at its root multiplexer, so each
domain sees it with the latency of its own tree. Every path between the
domains is then a path of one clock, and capture uses the D inputs of these
paths too. The median register arrivals at SS were 413.6 ps in
``core_clk``, 354.4 ps in ``rx_clk`` and 563.2 ps in ``cfg_clk`` (run r12,
placement parasitics). ``cfg_clk`` is the latest, because its tree carries
the padding of section 3.5 and its scan leg is the longest.

The stage ``shift_balance`` (``flow/shift_balance.tcl``), between ``timing``
and ``shift_hold``, brings the three to one latency. It finds each root
multiplexer from its clock pin, and on it the input that ``scan_clk``
reaches. In a session with the shift SDC it traces each tree through buffers
and clock gates to its registers and reads their median arrival at FF, on
the early derate, where shift hold binds. Each domain more than 5 ps before
the latest gets a chain of ``BUFx12f``, the trees' own buffer, between the
``scan_clk`` net and the multiplexer's scan input. The count is the gap
over the cell delay measured in the round before, and rounds repeat until
every domain is within 5 ps of the latest. A domain still outside after six
rounds stops the stage. The latest domain gets no cell, so the chains follow
whatever trees are built. In ``func``, ``test_mode`` holds the scan input
of every multiplexer at 0, so the chains lie on no functional path. The
chain cells stand beside their multiplexer and are legalized with every
other cell locked. Up to run r18 the stage matched SS medians.

The result of run r12 is listed below (placement parasitics). The SS figures
are the latest arrivals and the FF figures the earliest, both medians over
the domain's registers.

=============  =========  ===========  ===========  =====  ==========  ==========
Domain         Registers  SS before    FF before    Cells  SS after    FF after
=============  =========  ===========  ===========  =====  ==========  ==========
``core_clk``   19,659     413.6 ps     228.8 ps     9      577.6 ps    315.2 ps
``rx_clk``     738        354.4 ps     178.5 ps     12     576.7 ps    298.0 ps
``cfg_clk``    320        563.2 ps     303.2 ps     0      569.6 ps    305.1 ps
=============  =========  ===========  ===========  =====  ==========  ==========

After detailed routing the domains no longer match as well as their
placement estimates did. In run r13, against this stage's estimate, the
``rx_clk`` median came 19.8 ps and the ``cfg_clk`` median 12.3 ps earlier
than ``core_clk``'s at SS, which cost the crossings into ``core_clk`` 22 to
28 ps of hold at FF, and runs r14 to r18 balanced each domain's estimate
plus those offsets. Most of the offset was the trunk's estimate, which did
not see its double spacing (section 3.6). With the trunk at its rule's
capacitance in the estimate, ``core_clk``'s FF median on run r17 came
within 3.5 ps of the routed one (13.2 ps before), and the offsets at FF
against the routing of run r17 are -8.0 ps for ``rx_clk`` and -2.5 ps for
``cfg_clk``. The stage balances each domain's FF estimate plus these
offsets (record of the trials before run r19, section 4). They remain
constants of one run: a lower clock wire capacitance for every net moved
them the wrong way, so their cause is not the wire's capacitance per
micron.

With the domains matched, the lockup latches of section 6.1 keep their
half-period cover as margin. In the trial on run r11's databases, with the
builder's trees, the latch paths had at least 18.3 ps of hold slack into the
latch and 2,515 ps out of it at FF. The shift hold stage then left no miss
in run r12: +17.7 ps at SS and +15.0 ps at FF on placement parasitics.

6.3 Hold repair in shift
------------------------

The stage ``shift_hold`` repairs hold in ``shift`` on placement parasitics,
at SS and FF with a 15 ps margin. It reads the shift SDC in a session of its
own, with ``scan_en`` left free, so that both inputs of every scan flop are
timed on ``scan_clk``. That session sees no functional constraint, so a
session with the functional SDC first lists every net whose driver has less
than 100 ps of setup slack at SS (``flow/shift_guard.tcl``). A hold buffer
(``HB4xp67``) adds up to about 100 ps at SS. The repair leaves these guarded
nets untouched, in two passes:

1. Scan inputs, latches, memories and ports, with the scan flops' D inputs
   excluded. Guarded nets that drive a scan input may be buffered here,
   since only the scan input moves behind the new buffer. The repair
   buffers a path as near its start as it can, so a scan input behind a
   functional hold buffer would otherwise move that buffer and its
   functional loads.
2. Every input, D inputs included, with every guarded net left untouched.
   A D input that can only be repaired on a guarded net stays failing, and
   the stage's report counts it.

A chain head whose scan input hangs on its ``scan_in`` port buffer's net
has the whole wire from the pin to the flop in its hold path, and the
placement estimate of such a wire was far slower than the routed one: the
head of chain 7 (``u_eq_column.u_reorder.fetch2_bank``) had 36.3 ps of hold
slack at SS on placement parasitics and -22.7 ps after routing in run r13,
its wire falling from 57.6 to 21.2 ps, and another head lost 37.6 ps.
After both passes, every chain's head, found from its ``scan_in`` port
through the port buffer and any repair or hold buffers (``chain_heads`` in
``flow/common.tcl``, which stops the stage if a chain has no head or its
path forks), gets ``HB4xp67`` delay cells on its scan input until its hold
slack reaches 75 ps, the worst of SS and FF; the shift paths have about 2
ns of setup slack. Up to run r17 only the heads on their port buffer's net
were padded (5 of 16 in run r17), and the others had 25.4 to 77.2 ps at FF
after routing. Run r18 padded all 16 (18 cells) and left every head at
64.0 ps or more at FF after routing, but its routing took the ``core_clk``
skew, then set by the useful skew of section 3.8, to 81.6 ps. With that
exception gone the skew has a margin, and from commit ac37754 every head is
padded again (IQC design review, UR-7; record of run r18).

In ``func`` a head's scan input is timed from its ``scan_in`` pin with the
port's 420 ps input budget, so the cells also cost functional setup slack:
the first build of run r19 put two cells on the head of chain 2 and took
the functional WNS on placement parasitics from 6.6 to 0.3 ps, and the
stage's slack check stopped it. From commit 62a6325 the functional session
before the stage writes each head's setup slack at its scan input, and a
head takes at most as many cells as that slack allows above 30 ps, at 120
ps a cell (one ``HB4xp67`` and its wire at SS, rounded up).

Up to run r18 the balance matched SS medians, and at FF the ``core_clk``
trunk and front tree gained more from routing than their estimate showed. In run r14
the crossings from ``rx_clk`` registers into ``u_rx_fifo.read_data`` lost
about 24 ps of FF hold from this stage to detailed route (capture 16.4 ps
later, launch 12.6 ps earlier), and 55 endpoints needed the ECO round's
delay cells. So, last, every ``core_clk`` register input whose worst FF hold
path starts at an ``rx_clk`` or ``cfg_clk`` register gets ``HB1xp67`` cells
on its input up to 40 ps of hold slack at FF, unless its net is guarded. In
the trial on run r14's timing database this took 211 endpoints and 553
cells, left no crossing D input under 40 ps at FF (209 before), and changed
no functional slack. It has not been routed yet.

The functional slack at SS is then read again, and the stage fails if the
WNS falls by more than 2 ps or the TNS by more than 20 ps. The result on run
r11's timing database is listed below (trial on run r11's databases). Hold
is in ``shift``, setup in ``func``.

==========================  ===========  ===========  ==========  ==========
Point                       Hold at SS   Hold at FF   Setup WNS   Setup TNS
==========================  ===========  ===========  ==========  ==========
after ``timing``            -185.2 ps    -130.1 ps    -51.5 ps    -445.4 ps
after ``shift_balance``     -43.5 ps     -40.0 ps     -51.5 ps    -445.4 ps
after ``shift_hold``        +30.0 ps     +15.0 ps     -51.5 ps    -444.1 ps
==========================  ===========  ===========  ==========  ==========

The repair inserted 798 hold buffers, 550 in the first pass and 248 in the
second, and left no failing endpoint. The run record of this trial compares
the repair without the balance and without the guard.

7. Port budgets
===============

Port budgets count from the mean clock arrival at the port registers. What is
left inside the block for each interface is the period less the external delay
and the setup uncertainty, as derived below.

=======================  ========  ==========  ============  ==========
Interface                Period    External    Uncertainty   Internal
=======================  ========  ==========  ============  ==========
Samples in               1136 ps   570 ps      34 ps         532 ps
Coefficients in          941 ps    420 ps      28 ps         493 ps
``coef_ready`` out       941 ps    380 ps      28 ps         533 ps
Symbols out              941 ps    380 ps      28 ps         533 ps
AXI4-Lite in and out     1882 ps   1000 ps     57 ps         825 ps
=======================  ========  ==========  ============  ==========

The internal budget also carries the 5% derate and the wire from the pin.
Every input is therefore registered at its edge, and every output leaves a
register at its edge, the handshake outputs through their single reset gate.
The flow leaves the places of the port registers to timing-driven placement.

Nothing uses the chains in ``func``, but the scan ports still keep a bound
there. ``scan_in`` takes the coefficient port's 420 ps input delay and
``scan_out`` the symbol port's 380 ps output delay, both on ``core_clk``,
because every chain ends on a ``core_clk`` flop. The path from ``scan_in[1]``
into the rx flops falls under the rx crossing bound. In ``shift``, every scan
and functional data port has a 1,000 ps input or output delay on
``scan_clk``, a fifth of its period. The functional ports carry nothing during
shift, but their registers then run on ``scan_clk``, so they keep that bound
too.
