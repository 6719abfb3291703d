.. ============================================================================
.. r19-trials.rst : landing path, clock estimate and shift balance trials
.. ============================================================================

==================================================================
Trials before run r19: landing path, clock estimate, shift balance
==================================================================

Run r17, the release, met setup at SS by 6.3 ps, and only because the
useful skew of IQC clocking, section 3.8, took seven local gates of the
derotator two stages earlier. Its worst path, ``u_derotator.queue_freq[5]``
to ``landing_step[31]``, is one carry-save step and one 32-bit add, yet it
ran through 27 SLVT cells. These trials found the cause and chose the
changes of run r19. Queries ran on run r17's build folder (commit 9609651)
and stage trials from the new netlist, each at a fixed thread count (8 for
stages, 2 to 4 for queries), with one corner loaded unless a stage loads
both.

1. Why the landing add was deep
===============================

Static timing of the synthesized netlist of run r17 at SS with no wire
load and ideal clocks reads the landing path at 872.5 ps of arrival
through 26 cells, with chains of ``AO21``, ``OA211``, ``OR3`` and ``MAJ``
cells that a parallel-prefix add does not have. The synthesis script maps
the whole flat block in one ABC network. ABC maps for delay and then
recovers area on every path that is shorter than the network's critical
delay, so that every path may grow up to it. That critical delay was
1,017.9 ps in ABC's model (``stime`` in the synthesis log), and the
block's register inputs piled up just under it: the 60 worst read 850 to
884 ps of arrival.

The derotator synthesized alone by the same script shows the effect on a
smaller network: its critical delay in ABC was 895.4 ps and the landing
path read 729.8 ps. With the landing sums and the NCO's phase step cut out
into modules of their own, each mapped by ABC apart and flattened back
after mapping, the landing path of the unit fell to 512.1 ps and the phase
loop from 706.7 to 608.3 ps.

The block synthesized with the two modules mapped apart (commit 128bd6f)
reads as follows, with no wire load at SS:

================================  ============  ============
Figure                            Run r17       Commit
                                  netlist       128bd6f
================================  ============  ============
ABC critical delay, flat network  1,017.9 ps    926.0 ps
``landing_step[31]`` arrival      872.5 ps      666.5 ps
``landing_offset[31]`` arrival    863.2 ps      657.7 ps
``phase`` arrival (worst bit)     810.3 ps      646.9 ps
``table_index`` arrival (worst)   831.5 ps      647.6 ps
Worst register input, slack       +13.3 ps      +89.7 ps
Cells                             133,174       135,401
SLVT share at synthesis           8.6%          11.1%
================================  ============  ============

The landing adders had set the flat network's critical delay. Mapped
apart, they no longer do, and every other path of the block is mapped
against 926.0 ps in place of 1,017.9 ps, which gains 77 ps at the worst
register input and costs 1.7% more cells at the same logic area (12,169
against 12,170 in ABC's units). The landing path now takes 16 cells, three
of them buffers. The NCO phase loop, which must close in one cycle, runs
through the same kind of adder and gains 163 to 184 ps. The synthesis script finds
the modules' cells by their source file and stops if one has fewer than
three: with the phase step's file renamed, the derotator's synthesis
stopped at that assertion.

Section 2 found one more sum of this kind, the guard correlation of the
tracker, a seven-operand 18-bit sum that ran through 24 cells. Commit
a30f23e maps it on its own too (``iqc_correlation_sum``): with no wire load
at SS ``correlation_i`` then arrives at 612.0 ps in place of 775.7 ps. The
flat network's critical delay read 938.0 ps in that synthesis, and the
block's worst register input +79.4 ps, in the CORDIC of the tracker.

2. Timing stage on the new netlist
==================================

Trial A ran the flow of commit 128bd6f with its other scripts unchanged
from placement to the timing stage (8 threads). Trial B repeated the
timing stage from trial A's clock database with setup repaired to 30 ps in
place of 10 ps and the trunk estimate of section 3. Figures are at SS on
placement parasitics.

==============================  ==============  ============  ============
Figure                          Run r17         Trial A       Trial B
==============================  ==============  ============  ============
Worst setup before repair       -78.5 ps        -26.6 ps      -26.6 ps
Endpoints under the margin      355 (10 ps)     72 (10 ps)    215 (30 ps)
Worst setup after repair        -27.6 ps        +8.2 ps       +6.7 ps
Useful-skew buffers             7               0             0
Worst setup after hold repair   +9.3 ps         +5.8 ps       +7.0 ps
==============================  ==============  ============  ============

Trial B also ran the stage's second setup repair, which followed the
useful skew, and it took the worst to +10.9 ps before the hold repair.
With the landing adders mapped apart, the useful skew found no failing
endpoint to serve, so the stage was removed (commit 547ee14). With a 30 ps
margin the repair took 211 of the 215 endpoints to 30 ps or more for 573
resized and 366 new cells (0.1% of the area). On the database after trial
C (section 4) the endpoints left under 30 ps were
``u_tracker.correlation_i[17]`` at +12.5 ps, ``correlation_i[15]`` at
+27.2 ps and one IFFT multiplier bit at +28.4 ps, and the first two led to
commit a30f23e (section 1). The correlation path starts at
``u_tracker.first_guard``, whose select reaches 36 accumulator bits through
two buffers (143 ps), and its capture leaf sees the clock 55.6 ps before
the launch leaf at SS on the late and early derates (24.4 ps after the
common-path pessimism). The landing registers kept +104.5 ps and the phase
loop +37.3 ps. On trial B's timing database the clock report after the
tree read ``core_clk`` insertion 340.4 ps and skew 33.9 ps at SS (239.6
and 44.1 ps at FF), against 353.7 and 78.3 ps in run r17.

Trial A continued through global route at 4 threads with the shift stages
of commit 809470d: no overflow, 792,367 um of wire (run r17: 778,748 um),
and a worst setup before the stage's repair of -52.1 ps at
``u_derotator.phase[30]`` on global-route parasitics (run r17: -74.3 ps at
``table_index[0][19]``).

3. The clock estimate after the tree
====================================

The trunk's seven nets carry a double-spacing rule (``clock_trunk``),
which the placement estimate does not see (record of the clock estimate
trials on run r17, section 1). On run r17's timing database those nets were
estimated again at M5's resistance and 0.109 fF/um, the capacitance that
run r17's extraction gave them, with every other net left as estimated
(``estimate_placement`` in ``flow/common.tcl``). The root net then read
10.50 fF, as extracted, and the hub net 12.58 fF against 13.4 fF. Arrivals
at the gates' clock pins, in ps:

=====================  ========  ===========  =======  ========  ===========  =======
Gate                   SS, as    SS, trunk    SS,      FF, as    FF, trunk    FF,
                       run r17   at rule      routed   run r17   at rule      routed
=====================  ========  ===========  =======  ========  ===========  =======
``u_cg_front.u_icg``   130.1     115.7        115.8    89.4      79.3         79.7
``u_cg_eq.u_icg``      131.4     116.8        115.1    90.7      80.3         79.2
``u_cg_back.u_icg``    131.3     116.8        115.0    90.6      80.3         79.1
``u_cg_coef.u_icg``    127.1     113.6        113.7    87.0      77.5         78.1
``core_clk``           353.7     338.3        328.3    239.8     229.0        224.2
insertion
=====================  ========  ===========  =======  ========  ===========  =======

The estimate now meets the routed gates within 1.8 ps at SS and 1.2 ps at
FF. What remains of the gap in insertion, 10.0 ps at SS, lies in the
trees. The clock report after the tree uses this estimate and fails if no
net carries the trunk's rule: with the rule cleared from every net of run
r17's timing database, the report stopped with that message (``make
clock-report-trunk-fault``).

4. The shift balance's offsets
==============================

The shift balance matched SS medians with run r13's routed offsets, but
shift hold binds at FF (IQC design review, UR-6). Median register arrivals
in ``shift`` at FF on run r17, in ps, on the early derate, with the trunk at
its rule on the shift-balance database and extracted on the final
database:

=============  =============  ==========  =============
Domain         Estimate       Routed      Offset
                                          against core
=============  =============  ==========  =============
``core_clk``   297.3          293.8
``rx_clk``     298.0          286.5       -8.0
``cfg_clk``    305.1          299.1       -2.5
=============  =============  ==========  =============

With the trunk at its rule, the estimate of ``core_clk`` is within 3.5 ps of
the routed median (13.2 ps without it), and the offsets fall from run
r13's -19.8 and -12.3 ps to -8.0 and -2.5 ps. A lower clock wire
capacitance for every clock net (0.13 to 0.16 fF/um in place of 0.172)
moved the ``rx_clk`` and ``cfg_clk`` offsets the wrong way, 0.7 to 5.7 ps
further apart, so the remaining offsets are not a matter of the wire's
capacitance per micron, and they stay constants measured on run r17.

Trial C ran the shift stages of commit ac37754 on trial B's timing
database: the balance ended in two rounds with ``core_clk`` at 306.0 ps,
``rx_clk`` at 309.8 ps and ``cfg_clk`` at 305.6 ps at FF on placement
parasitics (9, 13 and 0 cells); every one of the 16 chain heads took one or
two delay cells (18 cells) and had 76.3 ps or more of hold slack after
them; the crossing margin took 252 endpoints and 540 cells; shift hold
ended at +17.5 ps at SS and +15.0 ps at FF with no failing input, and the
functional slack was unchanged.
