.. ============================================================================
.. r21-release.rst : release 1.1, one uninterrupted make signoff
.. ============================================================================

=================================================================
Run r21: release 1.1
=================================================================

Run r21 is ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` on a clean
clone of commit c746a09, started at 10:05 UTC with an empty build folder
and left unchanged until it ended at 13:46 UTC: 3 h 26 min 40 s, peak
memory 42.5 GB in the detailed route, ``make signoff`` exit status 0.
Commit c746a09 has release candidate r20's flow (commit 9fc417f), with the
ECO round's slew limit and stop-on-slew check shared by the round and its
report (commit f318af2, record of run r20, section 7), and changes nothing
else that the build reads. Run r20 had been restarted at the global-route
stage; run r21 is the one build of one commit from an empty folder without
a stop that release 1.1 asks for, and release 1.1 is commit c746a09 with
run r21.

1. Repeatability against run r20
================================

The stages from synthesis to the clock tree gave run r20's databases byte
for byte (``synth.v``, ``floorplan.odb``, ``pdn.odb``, ``global_place.odb``,
``stitch.odb``, ``place.odb``, ``cts.odb``). The timing stage's detailed
placement again ended a few cells away (HPWL 485,597.5 um, against 485,597.7
um in run r20 and 485,597.8 um in run r19 from the same inputs), so the
databases from there on differ by a few cells' positions; the shift
balance, shift hold and global-route figures equal run r20's restart
(global route: no overflow, 793,353 um, 28 slew violations, 33 buffers,
setup -15.7 ps and hold -1.8 ps on its own wires after its repair). The
routed figures differ by a few picoseconds (sections 3 and 5).

2. Stages
=========

Times and memory from ``build/logs/runtime.txt`` (8 threads). The stages
before global route took 52 min, 5 more than in run r20's first pass
(measurement scripts on run r20's databases ran beside them on 2 threads).

================  ==========  ===========  =================================================
Stage             Time        Memory       Result
================  ==========  ===========  =================================================
synth             400 s       0.7 GB       136,101 cells, 12 memories; netlist byte for
                                           byte run r20's
floorplan to      636 s       2.0 GB       databases byte for byte run r20's
place
cts               635 s       2.2 GB       database byte for byte run r20's
timing            838 s       3.1 GB       setup repaired to 30 ps (533 buffers, 844
                                           resized), then hold to 15 ps (10,832 hold
                                           buffers); hold +7.6 ps after legalization
shift_balance     111 s       2.9 GB       core_clk 8, rx_clk 13, cfg_clk 0 chain cells, as
                                           in run r20
shift_hold        488 s       3.3 GB       16 heads, one cell each, 71.2 ps or more of
                                           shift hold after at the worst of SS and FF; 71
                                           hold buffers on crossing endpoints, hold +18.9
                                           ps at SS and +14.1 ps at FF after
global_route      613 s       4.0 GB       as in run r20's restart (section 1)
detail_route      4,493 s     42.5 GB      39,004, 3,868, 2,187, 69, 2, 2, then 0
                                           violations; repair round not needed
eco               1,188 s     4.9 GB       func setup +10.4 ps, hold +6.5 ps at SS and
                                           +2.0 ps at FF: 54 SLVT swaps for setup (+18.9
                                           ps), one for slew (the BUFx24 ``wire14358``
                                           driving ``scan_en`` to the local gates), no
                                           cell added, no net routed
finish, gds       44 s        1.4 GB
================  ==========  ===========  =================================================

The ECO row adds its four sessions (func repair 562 s, shift hold 169 s,
func report 311 s, shift report 146 s). The views and the project's checks
followed, then the sign-off command (2,328 s for its longest check).

3. Sign-off
===========

The run ended ``SIGNOFF PASS iqc: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``, and the record check wrote its
figures to ``runs/signoff.csv``.

=========== ======= ==========================================================
Check       Result  Figure
=========== ======= ==========================================================
slack       passed  func setup +18.9 ps at SS (``u_derotator.multiply_cosine``
                    to ``sum_high[2][16]``, ``runs/r21-setup-func-SS.txt``),
                    +171.4 ps at TT, +219.5 ps at FF; func and shift hold
                    +6.5, +7.4 and +2.0 ps at SS, TT and FF; shift setup
                    +2,005.9 ps at SS; every port path met
electrical  passed  worst slew 296.7 ps at SS, 299.9 ps at TT and 313.0 ps
                    at FF, each at ``_233511__clone30/SE`` (the ``scan_en``
                    net to the local gates), against 320 ps
clocks      passed  clock-pin slew 49.1 ps at TT; port register skew 15.7
                    ps for ``core_clk`` at SS against 47.05 ps (0 of 220
                    over), 39.9 ps for ``scan_clk`` in shift against 250 ps
routing     passed  0 violations, 0 shorts, 0 of 149,640 signal nets open,
                    0 nets above M7
drc         passed  258 rules run on the GDS; GDS and database agree
power       passed  155.1 mW at TT on the workload
ir          passed  1.89% on VDD, 1.96% on VSS (13.7 mV)
coverage    passed  99.24% lines, 99.18% branches
mutants     passed  28 of 30, 19 of 20 in control
=========== ======= ==========================================================

The other checks passed: lock, placement, size, structure, grid, design,
bench, macros, equiv, lvs, crossings, parasitics, corners, gatesim,
exceptions, constrained, sdc, rtl and goals. The design is signed off.

The slew at FF stands 7.0 ps under the limit on the ``scan_en`` net into
the local gates' test-enable pins (93 loads, 92 of them SE pins), after
the ECO round swapped its BUFx24 driver to SLVT; in run r20 the worst at
FF was 282.9 ps on the same net and no swap was needed. The global-route
stage's figures were the same in both runs (section 1); the routed wires
differ. On
the flow's own extraction of the detailed route, before the swap, the pin
read 314.6 ps at FF with the driver's output at 19.1 ps: the wire sets
the slew, so a swap of the driver moves it little and only a split of the
net would mend it (pending list).

4. Clocks and the project's checks
==================================

Every check of the project's own passed: the clock reports after the tree
and after routing at SS and FF (``runs/r21-clock-tree-SS.txt``,
``runs/r21-clock-final-SS.txt`` and ``-FF.txt``), the scan shift
simulation, the four-state simulation, the floorplan check, the hand-off
views, the SLVT share (5.97% of 148,475 logic cells) and the gated share
(98.30%, 19,386 of 19,721 ``core_clk`` flops) (``runs/r21-shares.txt``).
The clock report after the tree equals run r20's line for line. The routed
picture is ``runs/r21-route.png``.

The shift balance's constants were measured against this run's routing
with ``scripts/shift_medians.tcl`` (FF alone, shift constraints,
``scan_en`` free), on the stage's own estimate and on the sign-off
command's FF extraction; run r17's and run r20's databases were measured
the same way:

=====  =====================  =====================  ======================
Run    Estimate after the     Routed, extracted      Routed offset
       balance, rx / cfg      rx / cfg               (routed less estimate)
       less core_clk          less core_clk          rx / cfg
=====  =====================  =====================  ======================
r17    +0.7 / +7.8 ps         -7.3 / +5.3 ps         -8.0 / -2.5 ps
r20    +8.8 / +2.4 ps         +4.8 / +3.6 ps         -4.0 / +1.2 ps
r21    +8.8 / +2.4 ps         +5.7 / +3.5 ps         -3.1 / +1.1 ps
=====  =====================  =====================  ======================

The constants (-8.0 and -2.5 ps) are run r17's routed offsets. Runs r20
and r21 had the same balance (byte-for-byte databases up to the clock
tree, the same chain cells), and their routing gave offsets 3.6 to 4.9 ps
higher, which left ``rx_clk`` 4.8 and 5.7 ps and ``cfg_clk`` 3.6 and 3.5
ps after ``core_clk`` at FF. Shift hold after routing met sign-off in
both (+1.4 and +2.0 ps at FF, func and shift alike). The offsets are one
run's constants still (pending list).

5. Against run r17
==================

===============================  ==================  ==================  ==================
Figure                           Run r17 (1.0)       Run r20             Run r21 (1.1)
===============================  ==================  ==================  ==================
func setup WNS, SS               +6.3 ps             +17.5 ps            +18.9 ps
func hold, SS / FF               +19.6 / +6.1 ps     +4.3 / +1.4 ps      +6.5 / +2.0 ps
shift hold, SS / FF              +19.6 / +6.1 ps     +4.3 / +1.4 ps      +6.5 / +2.0 ps
``core_clk`` after the tree, SS  353.7 ps, skew      343.6 ps, skew      343.6 ps, skew
(insertion, skew)                78.3 ps (fails)     33.8 ps             33.8 ps
``core_clk`` after the tree, FF  239.8, 55.0 ps      234.5, 32.9 ps      234.5, 32.9 ps
``core_clk`` routed, SS          328.3, 78.1 ps      342.2, 47.6 ps      341.7, 47.6 ps
``core_clk`` routed, FF          224.2, 56.5 ps      240.6, 46.9 ps      240.3, 47.2 ps
Trunk arrival at the gates,      113.7-115.8 ps,     112.4-114.9 ps,     112.5-115.0 ps,
routed SS, spread                2.1 ps              2.5 ps              2.5 ps
Same at FF                       78.1-79.7, 1.6 ps   76.9-78.9, 2.0 ps   77.0-79.1, 2.0 ps
Chain heads' shift hold after    5 heads padded,     16 heads padded,    16 heads padded,
the shift-hold stage             86.7 ps or more     71.2 ps or more     71.2 ps or more
Cells, synthesis / placed logic  133,174 / 148,335   136,101 / 148,475   136,101 / 148,475
Utilization after routing        60.3%               60.5%               60.5%
Power at TT, workload            155.1 mW            155.1 mW            155.1 mW
SLVT share                       6.06%               5.97%               5.97%
Gated share                      98.30%              98.30%              98.30%
Worst slew, FF                   see its record      282.9 ps            313.0 ps
ECO cells, routed nets           0, 0                0, 0                0, 0
Detailed route                   3,728 s             4,836 s, 41.9 GB    4,493 s, 42.5 GB
Timing stage                     1,445 s             812 s               838 s
``make signoff``                 error (clock        exit 0 after a      exit 0, 3 h 26 min,
                                 report after tree)  restart             no stop
===============================  ==================  ==================  ==================

Against release 1.0, setup after routing has gained 12.6 ps and
``core_clk`` skew fell from 78.1 to 47.6 ps at SS, and the clock report
after the tree passes. Hold after routing is lower than in run r17: +2.0
ps at FF, with the 8 ps hold uncertainty, and the ECO round, which acts
below 0 ps, added no cell (pending list). Run r17's stage times and
memory are in its record.
