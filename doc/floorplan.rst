.. ============================================================================
.. floorplan.rst : IQC outline, bands, macros, pins and power
.. ============================================================================

===========================================
IQC floorplan
===========================================

1. Outline
==========

1.1 Frozen outline
------------------

The core area less the keep-out is the standard-cell area plus the macro area,
divided by the starting utilization of 0.53. Nothing else is subtracted, so
macro halos and channels count as core area. The 30 x 30 um keep-out is then
added, and the core is 1.7 times wider east-west than tall. The outline was
derived once, from the netlist of the frozen RTL (commit fcf96e6,
``FFT_WIDTH`` 10, run r11's synthesis), as listed below. It is fixed from
RTL freeze on and joins the specification's limits as the die area.

========================  ==========================================  ====================
Quantity                  Derivation                                  Value
========================  ==========================================  ====================
Standard-cell area        134,020 cells of the synthesized netlist    17,724.9 um2
Macro area                10 x 8.36 x 33.6 + 2 x 16.72 x 84.0         5,617.9 um2
Core less the keep-out    (17,724.9 + 5,617.9) / 0.53                 44,043.0 um2
Core                      44,043.0 + 30 x 30                          44,943.0 um2
Height                    square root of 44,943.0 / 1.7 = 162.59,     162.000 um
                          rounded to the 2.16 um grid
Width                     1.7 x 162.0, on the 0.054 um site           275.400 um
Die                       core and a 2.16 um margin on every side     279.720 x 166.320 um
Die area                  279.72 x 166.32                             46,523.0 um2
========================  ==========================================  ====================

The 2.16 um grid holds whole rows (0.27 um) and M4 pin tracks (0.048 um),
and the margin keeps the rails of the edge rows and their vias inside the
die. The flow's settings hold the core width, height and margin as these
numbers, and the floorplan script stops if they are off the row grid or the
site. A later netlist therefore keeps the outline, and the floorplan report
gives the utilization that it reaches there. For the frozen netlist that is
(17,724.9 + 5,617.9) / (44,614.8 - 842.5) = 53.3% at an aspect of 1.700,
where 842.5 um2 is the part of the keep-out inside the core. The floorplan
target check fails a core or die of any other size.

The plan estimated about 56,000 cells and 9,500 um2 of standard cells at
``FFT_WIDTH`` 12, which gave a core of about 224 x 132 um. That estimate
proved low (IQC design review, DR-11), and the outline above replaces it.
The corrected estimate is about 134,000 cells and 17,700 um2 at
``FFT_WIDTH`` 10 (134,020 cells in run r11, 133,174 in run r12), the end of
the width's range nearest the plan. The cell count is the plan's estimate,
not a sign-off limit.

All coordinates in this document are in um from the die's south-west corner,
as the floorplan report prints them. The core runs from 2.16 to 277.56 in x
and from 2.16 to 164.16 in y.

1.2 Keep-out and halo
---------------------

The keep-out is centred on the south edge of the die and rounded up to whole
sites and rows, so it spans x 124.848 to 154.872 and y 0 to 30.222 (30.024 x
30.222 um). It carries an obstruction of exactly that extent on every routing
and cut layer (M1 to M9, V0 to V9 and the pad layer) and has no rows, so it
holds no cell, wire, power strap or pin of the block.

Runs r09 and r11 each ended detailed routing with one M2 spacing violation
at the keep-out's west edge. In run r11 the router had placed a via from M2
to M3 on the M3 track 0.027 um west of the edge, and the via's M2 landing
ended 0.013 um from the obstruction. A wire on that track clears M3 spacing,
but a via there cannot clear M2 spacing, because a via's M2 landing reaches
0.005 um further than a wire. Cells therefore keep a halo off the keep-out's
west, east and north edges, derived below from the technology LEF and from
the pins of every master in run r11's placement.

==========================================  ===================================  ========
Quantity                                    Source                               Value
==========================================  ===================================  ========
M2 spacing                                  M2 ``SPACING``                       0.018 um
M2 landing of a V1 or V2 via, half length   ``VIA12``, ``VIA23``                 0.014 um
Signal pin centre inside the cell edge      least over all masters (M1 pins,     0.027 um
                                            0.018 um wide, 0.018 um inside)
M2 landing inside the cell edge             0.027 - 0.014                        0.013 um
M2 reach after the minimum length           0.037 um ``MINSIZE``, 0.009 past     0.004 um
                                            the landing
Clearance of a cell from the obstruction    0.018 - 0.004                        0.014 um
Band in which an M3 track takes no via      0.014 + 0.018                        0.032 um
Next M3 track, for a via beside the edge    one M3 pitch                         0.036 um
Halo                                        0.014 + 0.032 + 0.036 = 0.082,       0.108 um
                                            rounded up to whole sites
==========================================  ===================================  ========

The halo thus keeps every pin's own M2 access clear of the obstruction, and
leaves the router the M3 track nearest the edge and the one after it free of
pin access. The placement blockage spans x 124.740 to 154.980 and y 0 to
30.330, and the rows west and east of the keep-out stop at its edges, so that
the end caps stand outside it as well. The row just above the keep-out
(y 30.24) has no sites across the halo, because the power grid generator
clears its rails near the obstruction, so no cell stands within 0.288 um of
the north edge. The floorplan target check fails a cell or a row within the
halo and a halo without its blockage. In a placement trial on run r11's
netlist no cell stood in the halo, and the placed utilization was 57.5%, as
in run r11.

The obstruction itself is not grown for placement. The halo gives the
routing side free tracks, and the net of run r11's violation (the wire from
chain 6's last flop to its scan_out buffer, which ran around the keep-out)
no longer exists in that form, since the buffer now stands at its pin
(section 5). In runs r13 to r15 the detailed route ended with no violation,
at the keep-out's edges or elsewhere. Run r16, whose clock nets route on M4
and above (IQC clocking, section 3.9), ended with one M2 spacing violation
at the west edge again, of the same form as run r11's: ``fft_data[25]``
runs north on the M3 track at x 124.821 um, 0.027 um inside the edge, and
its M2-to-M3 via at y 16.353 um has an M2 landing that ends 0.013 um from
the obstruction. The router did not clear it in 64 passes (record of run
r16), and rerouting the net alone, with every other wire held, gave the same
via at the same place (trial on run r16's routed database, record of run
r17).

The detailed-route stage therefore puts an M2 obstruction one M2 spacing
wide (0.018 um) along the keep-out's west and east edges, from the die edge
to 0.018 um above the keep-out's top. A via on the track 0.027 um inside an
edge would overlap it, and an M2 landing that clears it clears the keep-out
by 0.036 um; M3 wires keep that track, and no cell, pin or power shape lies
in the bands. The bands are router-only: global placement and global
routing see the keep-out as before, so the stages up to global route are
unchanged. On run r16's global-route database the stage with the bands
ended with no violation after 8 passes (trial, record of run r17). Should a
violation remain, the stage's repair round reroutes the nets named in it
and every signal net whose guide passes within 1 um, with the rest held.

2. Bands
========

Samples flow west to east, and the core is divided into three bands by its
macros. Each macro stands flush with the north or south core edge, so that no
short row is left without taps, and has a 12 um channel on its pin edge and a
3 um halo on its other sides. The tap cell step cuts the rows at each macro
and its halo. The bands are listed below.

======  ===================  ==========  ===================================  ================================
Band    x (um)               Width (um)  Macros                               Logic
======  ===================  ==========  ===================================  ================================
west    0 to 73.302          73.302      FFT delay lines at the north-west    rx FIFO, NCO and derotator, FFT
                                         corner
middle  73.302 to 206.408    133.106     reorder banks on the south edge,     reorder, crossbar, equalizer,
                                         coefficient banks on the north edge  coefficient store, registers,
                                                                              sequencer, clock root
east    206.408 to 279.720   73.312      IFFT delay lines at the north-east   IFFT, tracker, output buffer
                                         corner, output buffers at the
                                         south-east corner
======  ===================  ==========  ===================================  ================================

The west band ends one halo west of the outer lower reorder bank, and the
east band starts one halo east of the outer upper reorder bank. The floorplan
stores both edges in the database for the density report. The bands say
where the plan puts each unit's logic. Placement is not bound to them.

The coefficient banks stand against the north edge on either side of the
column above the keep-out, which is exactly as wide as the keep-out. A
reorder bank must not overlap a coefficient bank in x within the halo, so the
reorder banks stand west and east of the coefficient banks, and the middle
band is 133.1 um wide rather than the plan's 104 um. Its width is summed
below from west to east.

======================================================  ==========
Item                                                    Width (um)
======================================================  ==========
Halo                                                    3.000
Reorder bank ``u_bank_lo0``                             8.360
Pin channel of ``u_bank_lo0``                           12.052
Reorder bank ``u_bank_lo1``                             8.360
Halo to the coefficient bank                            3.054
Coefficient bank ``u_bank0``                            16.720
Column above the keep-out                               30.024
Coefficient bank ``u_bank1``                            16.720
Halo to the reorder bank                                3.044
Reorder bank ``u_bank_hi0``                             8.360
Pin channel of ``u_bank_hi1``                           12.052
Reorder bank ``u_bank_hi1``                             8.360
Halo                                                    3.000
Middle band                                             133.106
======================================================  ==========

The inner channels and halos exceed 12 and 3 um by less than a site, because
each bank is snapped to the 0.054 um site grid. The column between the
coefficient banks, x 124.848 to 154.872 from y 80.16 upward, takes both
banks' pin channels and the coefficient pins. The reorder banks top out at
y 35.76, 44.4 um below the coefficient banks.

The density of each band after placement is listed below (run r04). It is the
standard-cell area, tap and end cells included, of the cells whose x lies in
the band, over the row area of the band. Macros with their halos and the
keep-out have no rows. The placement report marks a band over 70%.

======  ===================  ========
Band    x (um)               Density
======  ===================  ========
west    0.0 to 73.3          53.3%
middle  73.3 to 206.4        56.3%
east    206.4 to 279.7       57.7%
======  ===================  ========

The whole core is at 57.3% after placement, with 132,883 cells and 6,655 tap
and end cells, 19,421.5 um2 in all.

3. Macros
=========

All macro pins are on M4 on the macro's west edge, or on its east edge when
the macro is mirrored (MY). No macro is rotated. Every macro west of the die's
centre line is mirrored, so that its pins face the logic at the middle of the
die, and every macro east of it is unmirrored (R0). In each pair, the pin
channel of the outer macro lies between the two, and the inner macro's pins
open onto the logic that uses the pair. The coefficient banks face each other
across the column above the keep-out.

The placement of every macro is listed below, with the instance names as the
floorplan report prints them. The x and y columns give the south-west corner
of each macro.

==============================================  ===================  ======  =========  =========
Instance                                        Memory               Orient  x (um)     y (um)
==============================================  ===================  ======  =========  =========
``u_fft.u_delay0.u_macro``                      FFT delay line       MY      2.160      130.560
``u_fft.u_delay1.u_macro``                      FFT delay line       MY      22.572     130.560
``u_eq_column.u_reorder.u_bank_lo0.u_macro``    reorder, lower half  MY      76.302     2.160
``u_eq_column.u_reorder.u_bank_lo1.u_macro``    reorder, lower half  MY      96.714     2.160
``u_coef_store.u_bank0.u_macro``                coefficient bank     MY      108.128    80.160
``u_coef_store.u_bank1.u_macro``                coefficient bank     R0      154.872    80.160
``u_eq_column.u_reorder.u_bank_hi0.u_macro``    reorder, upper half  R0      174.636    2.160
``u_eq_column.u_reorder.u_bank_hi1.u_macro``    reorder, upper half  R0      195.048    2.160
``u_ifft.u_delay0.u_macro``                     IFFT delay line      R0      248.778    130.560
``u_ifft.u_delay1.u_macro``                     IFFT delay line      R0      269.200    130.560
``u_out_buffer.u_mem0.u_macro``                 output buffer        R0      248.778    2.160
``u_out_buffer.u_mem1.u_macro``                 output buffer        R0      269.200    2.160
==============================================  ===================  ======  =========  =========

The two-port memories (``fakeregfile_128x64``, 8.36 x 33.6 um) against the
north edge span y 130.56 to 164.16, and those against the south edge y 2.16
to 35.76. The coefficient banks (``fakeram_256x128``, 16.72 x 84.0 um) span
y 80.16 to 164.16. The FFT pair is flush with the west core edge and the IFFT
and output buffer pairs with the east core edge. The coefficient banks are
flush with the keep-out's sides in x.

The script finds the macros by name pattern, fills each group's slots from
west to east in name order, and stops when a group has more or fewer macros
than slots or a macro matches no group. It also stops on a macro outside the
core, off the M4 pin tracks (y on the 0.048 um grid), overlapping another or
touching the keep-out.

4. Clock channel
================

A placeable channel 8 um wide runs from the ``core_clk`` pin on the south
edge, x 116.848 to 124.848, north along the west side of the keep-out, east
over the keep-out and north again to the die centre (139.86, 83.16), which
lies between the coefficient banks. The channel is kept for the root
multiplexer and the trunk buffers (IQC clocking, section 3), which the flow
does not place yet. Its rows are ordinary rows, and the floorplan target
check fails a macro or a placement blockage in it.
Along the centre of the channel, the trunk from the pin to the hub is about
34.5 + 19.0 + 48.6 = 102 um long.

5. Pins
=======

Pins on the west and east edges are on M4, and pins on the north and south
edges on M5. The floorplan restricts each group to a span of its edge and
keeps the south edge's span of the keep-out free of pins. The pin placer sets
pins at least two tracks (0.096 um) apart, and it packed each of the four
interface groups at that pitch. The spans and the places of run r04 are
listed below.

=====  ==================================================  ======================  =======================
Edge   Pins                                                Span                    Run r04
=====  ==================================================  ======================  =======================
west   ``rx_clk``, ``rx_rst_n``, ``rx_valid``,              y 68.16 to 98.16        y 81.08 to 85.21
       ``rx_start``, ``rx_data`` (44)
east   ``sym_valid``, ``sym_data`` (49)                    y 68.16 to 98.16        y 80.89 to 85.50
north  ``cfg_clk``, ``cfg_rst_n``, AXI4-Lite ports (108)    x 42.93 to 105.13       x 94.81 to 105.08
north  ``coef_valid``, ``coef_pair``, ``coef_data``,       x 125.85 to 153.87      x 134.75 to 147.90
       ``coef_ready`` (138)
south  ``core_clk``                                        x 120.83                north edge, x 134.65
south  ``core_rst_n``                                      x 116.85 to 119.83      x 119.77
south  ``scan_clk``, ``scan_en``, ``test_mode``,           x 4.00 to 72.30         x 4.09 to 72.25
       ``scan_in``, ``scan_out`` (35)
=====  ==================================================  ======================  =======================

The rx and symbol spans are the middle 30 um of their edges. The AXI span
starts east of the FFT pair's pin channel and ends at the halo of the western
coefficient bank, and the coefficient span is the column above the keep-out
less 1 um at each end. The test pins stand in the west band.

Note that ``core_clk`` is not where the script puts it. The script places it
in the middle of the clock channel, x 120.83, with a placed rather than a
fixed status, and the pin placer that runs after it moves the pin to the north
edge. In run r04 it stands at x 134.65 beside the coefficient pins, and the
floorplan target check fails on it. The pin must be fixed in the clock channel
before the trunk is built.

Each ``scan_in`` and ``scan_out`` port gets a ``BUFx2`` of its own when the
chains are stitched, placed on the core edge beside its pin. The wire between
the buffer and its chain is then an inner net, which placement repair
buffers like any other, and the port buffer drives only the port's load. Its size follows from the slow-corner Liberty table of
``BUFx2_ASAP7_75t_L``, as listed below.

==========================================  ===================================  ========
Quantity                                    Source                               Value
==========================================  ===================================  ========
Port load                                   ``set_load`` in both modes           4.0 fF
Wire to the pin, at most 10 um              0.173 fF/um, the platform's          1.7 fF
                                            signal wire
Load on the buffer                          4.0 + 1.7                            5.7 fF
Output slew, 320 ps at the input            rise table at 5.76 fF                45.9 ps
Load at which the output slew is 320 ps     rise table, 320 ps at the input      54 fF
Slew limit                                  Liberty ``max_transition``           320 ps
==========================================  ===================================  ========

``BUFx2`` is the smallest buffer that the flow may use, and beside its pin it
stays seven times under the limit, so no larger size is needed. What broke
the limit in run r11 was distance. The buffer then stood at the chain's last
flop, up to 240 um from its pin, and ``scan_out_buffer_14`` (x 261.5, its pin
at x 71.7) gave 333 ps on its routed wire. In a placement trial on run r11's
netlist, the buffers stood 2.1 to 2.6 um from their pins and the
``scan_out`` pins saw 25.3 to 38.9 ps at SS on placement parasitics, against
up to 563.9 ps on run r11's own placement. After routing in run r13 no port
pin was over the slew limit. The floorplan target check fails a scan port
buffer more than 10 um from its pin.

6. Power grid
=============

The grid uses the layers listed below, with widths, spacings, pitches and
offsets in um. Each layer carries VDD and VSS in pairs.

=========  ===========  =====  =======  =====  ======  ==========================================
Layer      Direction    Width  Spacing  Pitch  Offset  Use
=========  ===========  =====  =======  =====  ======  ==========================================
M1, M2     east-west    0.018                          rails on the standard-cell rows
M5         north-south  0.120  0.072    5.4    0.300   straps over the cells and across the macros
M6         east-west    0.288  0.096    5.4    0.513   straps over the cells and across the macros
M7                                                     via landings only
M8         east-west    0.600  2.100    5.4    1.800   mesh, a VDD and a VSS strap in each M6 gap
M9         north-south  1.600  9.200    21.6   5.000   mesh with the block's supply pins
=========  ===========  =====  =======  =====  ======  ==========================================

The rails connect to M2 and through stacked vias to M5, and M5 connects to M6
where they cross. M6 and M8 both run east-west, so M8 does not connect to M6.
A VDD and a VSS strap of M8 lie in each gap between two M6 pairs, and each
joins the M5 straps below it through vias stacked over M6 and M7. The 0.6 um
M8 width bounds each stack to seven cut rows, so that its M6 landing stays
under the deck's 640 nm width limit. M7 therefore holds only the
landings of those stacks. M8 joins M9 where they cross. The default cut pitch
of the grid generator breaks the V6 spacing in the stacks and the V8 spacing
in the mesh, so those cuts are set at 0.078 and 0.114 um. Each net has a pin
on every M9 strap, and the abstract also makes every M8 strap a pin of its
net.

The memories' supply pins are M4 bars across their full width. The M5 straps
cross the macros and connect to these bars, and M1 to M4 are blocked over the
macros.

After the grid is built, the script stops on any supply pin of an instance
that is not on VDD or VSS, on a grid shape that does not connect (checked per
net) and on any shape of either net in the keep-out. The grid generator keeps
its straps clear of the keep-out's obstructions.

Signal routing is limited to M1 to M7, and M7 is the specification's top
signal layer. The flow's settings give the router M2 to M7, and M1 carries
only the cells' own wires and the rails. M8 and M9 carry power only. Run
r11 routed on M2 to M7 with one M2 spacing violation, at the keep-out's west
edge (record of run r11), run r16 with one of the same form, and run r17,
with the M2 bands of section 1.2, with none (records of runs r16 and r17).

Static IR drop must stay within 3% of the supply on each rail, that is
21 mV at the 0.7 V typical corner of the power analysis. The analysis takes
the power of the signed-off workload and adds 3 mW for each
``fakeregfile_128x64`` and 5 mW for each ``fakeram_256x128``, 10 x 3 + 2 x 5
= 40 mW of macro power in all. The sign-off command's static analysis of run
r11 gave 1.89% on VDD and 1.97% on VSS with this grid; run r09's grid, with
one 1.6 um M8 strap a net every 21.6 um, gave 4.26% (records of runs r09 and
r11).

7. Timing budgets
=================

The budgets below are at SS with 5% derate, 3% setup uncertainty and a 10%
derate on the macros. The memories have typical views only, so their figures
are estimates.

===============================  ===========================  ==============================
Path                             Budget                       Consequence
===============================  ===========================  ==============================
Sample input to first flop       1136 - 570 - 34 = 532 ps     registered at the west edge
Coefficient input to first flop  941 - 420 - 28 = 493 ps      registered at the north edge
``coef_ready`` output            941 - 380 - 28 = 533 ps      registered at the north edge,
                                                              gated only by the synchronized
                                                              reset
Last flop to symbol output       941 - 380 - 28 = 533 ps      registered at the east edge
AXI4-Lite paths                  1882 - 1000 - 57 = 825 ps    registered at the north edge
Memory read to next flop         941 - 28 - 240 = 673 ps      output registered beside the
                                 (clock-to-output 218 ps x    macro, crossbar mux in a stage
                                 1.10 = 240 ps)               of its own
Memory input hold                50 ps at every corner        a few hold buffers per pin
NCO accumulator loop             941 - 28 = 913 ps, about     kept in one cluster
                                 800 ps planned for the
                                 32-bit add and select
Regional gate enable             about 545 ps                 IQC clocking, section 3.7
Tracker result to NCO            14 cycles                    shared as below
===============================  ===========================  ==============================

After placement with ideal clocks (run r04), the NCO loop arrives at
787.5 ps with 102.5 ps of slack, and the regional gate enables have 732.7 to
793.4 ps of slack.

The tracker's update must reach its hold register at the NCO within 14
cycles of the last guard sample leaving the IFFT. The CORDIC takes seven
stages, because two dependent 22-bit additions are the most that fit in one
cycle at SS with LVT cells, and correlation and loop filter take one cycle
each. The cycles are shared as below.

===================================  ======
Step                                 Cycles
===================================  ======
Guard correlation                    1
Angle                                7
Loop filter                          1
Transport east to west               3
Load into the hold register          1
Spare                                1
Total                                14
===================================  ======

The three transport stages and the load split the route into four spans of
at most 60 um, 240 um in all. The centres of the west and east bands are
243.06 - 36.65 = 206.4 um apart.
