.. ============================================================================
.. r23-eco-route.rst : the ECO round routed in the whole block, signed off
.. ============================================================================

=================================================================
Run r23: the ECO round routed in the whole block
=================================================================

Run r23 is ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` on a clean
clone of commit 8e8427b from an empty build folder. It built every stage to
GDS from 04:11 to 07:48 UTC (3 h 37 min), and its sign-off command passed
every check at every corner and mode but one item: the pending list still
held run r22's routing row, under which nothing failed any more (``nothing
fails under the pending row ...: remove the row``), so the verdict was
``SIGNOFF FAIL`` on routing. That make was stopped during the project's
scan shift simulation, once the sign-off command had ended. Commit 2363bb3
removed the row and changed nothing else that a stage reads; the same
clone was brought to it, and a second ``make signoff NUM_THREADS=8
SIGNOFF_ARGS=--record`` rebuilt no stage and ran the sign-off command and
every check of the project's own from 08:22 to 09:02 (40 min). It ended
``SIGNOFF PASS iqc: 28 passed`` and exited 0 (``runs/r23-signoff.txt``).

1. The change
=============

Run r22's ECO round read func hold -5.1 ps at FF on its own extraction,
added 2 hold delay cells, and routed the nets it had unrouted in a
cut-down copy of the layout, read from a DEF, with the wires near them
held as special shapes. The router does not keep corner spacing against
such shapes, and the sign-off routing check found 2 M3 corner-spacing
violations (IQC design review, RC-6). Commit 8e8427b changes three things:

- The round routes in the whole routed block (``flow/eco_route.tcl``).
  Each net without wires gets one guide a layer, M1 to M7, over its pins'
  box grown by two global-routing cells; the detailed router then reads
  every cell, wire and supply shape, routes the nets without wires, and
  may reroute a neighbour at a violation.
- A rule check stops the round (``flow/eco_rules.tcl``). It runs the
  router's checker over the box of each net whose wires changed, grown by
  2 um, on the result and on the detailed route, and fails on a marker
  that the detailed route does not have. The checker run on a box also
  reports markers where its tiles cut wires; both databases have those.
- Only the nets of pins whose connection changed lose their wires when a
  cell keeps its shape and place. Run r22's round had unrouted every net of
  its 2 endpoint flops, their gated clock nets among them.

The cut-down route, the splice and its fault script are kept in
``retired/``; they run at commit 6aaac5a.

2. The check on run r22's databases
===================================

On run r22's ``eco.odb`` and ``detail_route.odb``, with the 12 nets of its
cut-down route, the check fails with exactly the two violations that
sign-off reported (``runs/r23-eco-rules-r22.txt``):

::

  markers the round added                 2
    Corner Spacing on M3 at (243.1980, 65.3230) - (243.2160, 65.3230): net:net15769 net:u_ifft.g_stage\[5\]...u_lane0_delay.stages\[48\]
    Corner Spacing on M3 at (270.0180, 60.6470) - (270.0360, 60.6500): net:_036757_ net:_233885__clone8_gclk

A whole-die run of the checker on run r22's ``eco.odb`` (4 threads) was
killed by the kernel at 46.2 GB, so the check works on regions.

3. Trial on run r22's detailed route
====================================

Before run r23, the new round ran on run r22's detailed route in a
scratch build at 8 threads. It repaired as run r22's did (37 SLVT swaps for
setup, 2 hold delay cells, func hold -5.1 to +0.6 ps at FF) and left 4
nets to route in place of 12. The router's first pass over the die found
12 metal-spacing markers (2 on M1, 10 on M2), which its fourth pass
cleared; no other net's wires changed. The route took 2,301 s at a 41.8 GB
peak, most of it in pin access (8.5 min) and two passes over the whole die
(13 and 15 min). The rule check added no marker (2 markers in both
databases in its 2 regions).

4. Stages
=========

Times and memory from ``build/logs/runtime.txt`` (8 threads). Every
database up to ``shift_hold.odb`` and ``synth.v`` is byte for byte run
r22's.

================  ==========  ===========  =================================================
Stage             Time        Memory       Result
================  ==========  ===========  =================================================
synth             396 s       0.7 GB       136,185 cells, as run r22
floorplan to      567 s       2.0 GB       16 chains, 20,767 scan flops
place
cts               634 s       2.2 GB
timing            845 s       3.0 GB
shift_balance,    584 s       3.3 GB
shift_hold
global_route      591 s       4.0 GB       no overflow
detail_route      4,366 s     42.2 GB      39,069, 3,808, 2,212, 41, then 0 violations,
                                           as run r22
eco: repair       718 s       6.0 GB       func setup +7.9 ps at SS, hold -5.1 ps at FF
                                           on its extraction: 37 SLVT swaps for setup
                                           (+15.1 ps), 2 hold delay cells (+0.6 ps at
                                           FF), 4 nets to route; no shift endpoint
                                           failed
eco: route        3,073 s     42.9 GB      pin access 8.5 min, 12 metal-spacing markers
                                           after the first pass over the die (2 on M1,
                                           10 on M2), 0 after the fourth; 14 nets with
                                           new wires (section 5)
eco: rule check   487 s       43.1 GB      3 regions round the 14 nets, 585 checker
                                           markers before and after, 0 added
eco: reports      532 s       3.4 GB       func setup +15.1 ps at SS, hold +0.8 ps at
                                           FF; shift hold +0.9 ps at FF
finish, gds       54 s        1.4 GB
================  ==========  ===========  =================================================

5. The nets the ECO route changed
=================================

Besides its 4 nets, the router rewrote parts of 10 nets far from them: the
7 clock trunk nets (``clock_trunk_root_out``, ``clock_trunk_hub_out``, the
four branch nets and ``clock_tap_ungated_out``) and three signal nets
(``_077326_``, ``_077329_``, ``coef_read_data[86]``). Compared shape by
shape with the detailed route, vias and segments moved by up to 0.24 um
near the trunk buffers, between x 61 and 219 um (the root net's M5
segment at the hub from x 139.920 to 139.680 um, for one). The router's
first pass over the die had reported 12 metal-spacing markers, 2 on M1 and
10 on M2, that the detailed route had ended without, and its fourth pass
cleared them on these nets; the trunk nets carry their double-spacing
rule. The router has no setting that holds a net's wires (pending list,
``eco_route_trunk``). In the trial of section 3 only the nets within 10 um
of the 4 nets were compared, so such changes were not seen there.

The rule check boxes each changed net's whole wiring. The trunk nets'
boxes merged into one region of 162 x 118 um, and the checker peaked at
43.1 GB of the machine's 47 GB in each session (pending list,
``eco_rules_memory``). It found the same 585 markers in its three regions
before and after the round, none of which the sign-off routing check
reports.

6. Sign-off
===========

The second sign-off run passed all 28 checks; the first gave the same
items and figures but the pending row (``runs/r23-signoff.txt``).

=========== ======= ==========================================================
Check       Result  Figure
=========== ======= ==========================================================
slack       passed  func setup +15.1 ps at SS (``u_eq_column.u_equalizer``'s
                    ``local_operand[2][1]`` to ``low_product[2][14]``,
                    ``runs/r23-setup-func-SS.txt``), +178.6 ps at TT, +229.2
                    ps at FF; func and shift hold +5.7, +5.5 and +0.85 ps at
                    SS, TT and FF; shift setup +2,019.4 ps at SS; every port
                    path met
electrical  passed  worst slew 274.4 ps at SS, 270.7 ps at TT and 282.4 ps at
                    FF against 320 ps
clocks      passed  clock-pin slew 47.8 ps at TT; port register skew 13.0 ps
                    for ``core_clk`` at SS against 47.05 ps, 30.1 ps for
                    ``scan_clk`` in shift against 250 ps
routing     passed  0 rule violations, 0 shorts, 0 of 149,913 signal nets
                    open, 0 nets above M7
drc         passed  258 rules run on the GDS; GDS and database agree
power       passed  155.2 mW at TT on the workload
ir          passed  1.89% on VDD, 1.96% on VSS (13.7 mV)
bench       passed  18 of 18 items, the twelve runs of the locked testbench
coverage    passed  99.24% of lines, 99.18% of branches
mutants     passed  28 of 30, 19 of 20 in control
gatesim     passed  24 of 24 items, every run on both netlists from three
                    random starts and from all ones
=========== ======= ==========================================================

The other checks passed: lock, placement, size, structure, grid, design,
macros, equiv, lvs, crossings, parasitics, corners, exceptions,
constrained, sdc, rtl and goals.

7. Clocks and the project's checks
==================================

Every check of the project's own passed in the second make: the clock
reports after the tree and after routing at SS and FF
(``runs/r23-clock-tree-SS.txt``, ``runs/r23-clock-final-SS.txt`` and
``-FF.txt``), the scan shift simulation (16 chains, 20,767 flops), the
four-state simulation, the floorplan check, the hand-off views, the ECO
rule check's fault (``eco-rules-fault``: a short on M3 caught), the SLVT
share (6.45% of 148,748 logic cells) and the gated share (98.30%, 19,386
of 19,721 ``core_clk`` flops) (``runs/r23-shares.txt``). The routed
picture is ``runs/r23-route.png``. After the run, ``make eco-fault`` on
the same build took the wires off ``_010963_``, the first net of the
round, and the rule check stopped (``_010963_ has no wires``).

8. Against run r22
==================

===============================  ==================  ==================
Figure                           Run r22             Run r23
===============================  ==================  ==================
func setup WNS, SS               +15.1 ps            +15.1 ps
func and shift hold, SS / FF     +5.7 / +0.6 ps      +5.7 / +0.85 ps
``core_clk`` routed, SS          325.7, 36.5 ps      325.6, 36.6 ps
(insertion, skew)
``core_clk`` routed, FF          221.9, 31.6 ps      221.8, 31.6 ps
Trunk arrival at the gates,      112.3-116.3 ps,     112.2-116.2 ps,
routed SS, spread                4.0 ps              4.0 ps
Same at FF                       76.9-80.3, 3.4 ps   76.7-80.2, 3.5 ps
Worst slew, FF                   282.3 ps            282.4 ps
ECO cells, nets routed           2, 12               2, 4
Nets with new wires              12                  14
ECO stage                        1,097 s, 6.0 GB     4,810 s, 43.1 GB
Routing violations               2                   0
Sign-off                         ``SIGNOFF FAIL``    ``SIGNOFF PASS``
===============================  ==================  ==================

The ECO stage now takes 80 min in place of 18, most of it the router's
pin access and two passes over the whole die, and needs the machine's
memory to itself.
