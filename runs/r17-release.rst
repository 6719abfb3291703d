.. ============================================================================
.. r17-release.rst : release run with the keep-out's M2 bands
.. ============================================================================

=================================================================
Run r17: M2 bands at the keep-out and a routing repair round
=================================================================

Run r17 is ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` on a clean
clone of commit 9609651, started at 06:54 UTC with an empty build folder
and no change to the checkout during the build. Against run r16 it changes
the detailed-route stage alone, for run r16's one routing violation:

- M2 obstructions one M2 spacing (0.018 um) wide along the keep-out's west
  and east edges, seen by the detailed router only (IQC floorplan,
  section 1.2).
- A repair round after the router: the nets named in a violation that the
  router leaves, and every signal net whose guide passes within 1 um of
  it, lose their wires and are routed again with every other wire held.

The pending list of the same commit no longer carries the routing row, so
the run was recorded as it ran. Section 1 gives the two trials on run
r16's databases that chose the change.

1. Trials on run r16's databases
================================

Both trials ran at 8 threads, from the scripts of the named commits, on
run r16's build folder (build of commit d052805).

=====================  ====================================  ==========  =========  ======================================
Trial                  Input                                 Time        Memory     Result
=====================  ====================================  ==========  =========  ======================================
Reroute the net        routed database; ``fft_data[25]``'s    32.6 min    40.8 GB    17 violations after the first
(commit 180f7a3)       wire destroyed, every other wire                              incremental pass (6 M1 and 9 M2
                       held                                                          spacings, 2 M3 shorts, all from the
                                                                                     held wires as read back), then 15,
                                                                                     15 and 1 to the last pass: the same
                                                                                     M2 spacing at (124.84, 16.35) um
M2 bands               global-route database; the whole      56.9 min    42.1 GB    37,881, 3,576, 2,096, 28, 4, 3, 3,
(commit 9609651)       detailed-route stage                                          then 0 violations; 574,862 um,
                                                                                     1,360,797 vias; no antenna
                                                                                     violation; the repair round had
                                                                                     nothing to do
=====================  ====================================  ==========  =========  ======================================

In run r16's violation, ``fft_data[25]`` leaves its inverter at x 124.605
um, climbs to the M3 track at x 124.821 um, 0.027 um inside the keep-out's
west edge, and runs north on it to y 31.401 um; the via from M2 to M3 at
(124.821, 16.353) um has an M2 landing that ends at x 124.835 um, 0.013 um
from the obstruction at 124.848 um (run r16's DEF). Rerouted alone, with
the rest held, the net took the same via at the same place, so the repair
round was widened to the nets whose guides pass near the violation (25
nets at run r16's violation, counted by the round's selection without
routing). The bands make a via on that track overlap an obstruction, and
with them the stage ended clean after 8 passes.

2. Stages
=========

================  ==========  ===========  =================================================
Stage             Time        Memory       Result
================  ==========  ===========  =================================================
synth             337 s       0.7 GB       133,174 cells and 12 memories
floorplan, scan   10 s        0.4 GB       core 275.4 x 162.0 um, 16 chains
pdn               67 s        1.8 GB
global_place      313 s       2.0 GB
stitch, place     98 s        1.5 GB       databases byte for byte those of run r16
cts               427 s       2.1 GB       database byte for byte that of runs r13 to r16
timing            1,445 s     3.0 GB       as in run r16 but for one more cell mirrored by
                                           the detailed placer (49,798 against 49,797)
shift_balance,    491 s       3.2 GB       as in run r16
shift_hold
global_route      1,266 s     4.0 GB       no overflow; setup -28.7 ps, hold +9.5 ps, as in
                                           run r16
detail_route      3,728 s     42.3 GB      37,881, 3,576, 2,096, 28, 4, 3, 3, then 0
                                           violations; 574,862 um, 1,360,797 vias; no
                                           antenna violation; repair round not needed
extract           50 s        0.6 GB
eco               416 s       4.3 GB       func setup +6.3 ps at SS, hold +6.1 ps at FF;
                                           shift hold +19.6 ps at SS, +6.1 ps at FF: no
                                           cell changed
finish, gds       37 s        1.4 GB
================  ==========  ===========  =================================================

The stages ran beside the second trial until global route, which slowed
them against run r16. The detailed route repeated the trial on run r16's
global-route database pass for pass. After the run, ``flow/route_repair.tcl`` lost a
second lookup of the design, which ``flow/detail_route.tcl`` already holds,
and one comment was corrected; the stage behaves as in the run.

The whole ``make signoff`` took 3 h 0 min, to 09:54 UTC; the ``make``
target ends with an error, since the project's clock report after the tree
fails (section 4).

3. Sign-off
===========

The run ended ``SIGNOFF PASS iqc: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. The record check wrote its 14
figures to ``runs/signoff.csv``, which equal run r16's, so that file is
unchanged.

=========== ======= ==========================================================
Check       Result  Figure
=========== ======= ==========================================================
slack       passed  func setup +6.3 ps at SS (``u_derotator.queue_freq[5]``
                    to ``landing_step[31]``, launched through
                    ``useful_skew_4``; ``runs/r17-setup-func-SS.txt``),
                    +212.7 ps at TT, +275.9 ps at FF; func and shift hold
                    +19.6, +13.8 and +6.1 ps at SS, TT and FF; shift setup
                    +2,020.8 ps at SS; every port path met
electrical  passed  worst slew 284.7 ps at SS (``shift_head_231966/A``),
                    268.0 ps at FF, against 320 ps
clocks      passed  clock-pin slew 47.8 ps at TT; port register skew 14.9
                    ps for ``core_clk`` at SS against 47.05 ps (0 of 220
                    over), 21.9 ps for ``scan_clk`` against 250 ps
routing     passed  0 violations, 0 shorts, 0 of 149,500 signal nets open,
                    0 nets above M7
drc         passed  no judged marker in 96 sampled windows
power       passed  155.1 mW at TT on the workload
ir          passed  1.89% on VDD, 1.96% on VSS (13.7 mV)
coverage    passed  99.25% lines, 99.18% branches
mutants     passed  28 of 30, 19 of 20 in control
=========== ======= ==========================================================

The other checks passed: lock, placement, size, structure, grid, design,
bench, macros, equiv, lvs, crossings, parasitics, corners, gatesim,
exceptions, constrained, sdc, rtl and goals. The design is signed off.

4. Clocks and the project's checks
==================================

The project's clock report after routing passed at both corners
(``runs/r17-clock-final-SS.txt`` and ``-FF.txt``):

===============================  ==============  ==============  ========
Item                             SS              FF              Limit
===============================  ==============  ==============  ========
Gates, arrival at CLK            113.7-115.8 ps  78.1-79.7 ps    150 ps
Spread at the gates              2.1 ps          1.6 ps          15 ps
``core_clk`` insertion           328.3 ps        224.2 ps        350 ps
``core_clk`` skew                78.1 ps         56.5 ps         80 ps
``rx_clk`` insertion, skew       178.2, 9.7 ps   106.4, 8.0 ps   350, 80
``cfg_clk`` insertion, skew      335.8, 11.9 ps  218.3, 10.4 ps  350, 80
``cfg_clk`` match                7.5 ps          5.9 ps          40 ps
===============================  ==============  ==============  ========

These are run r16's figures to 0.1 ps. The clock report after the tree, on
placement parasitics with the M5 wire estimate, again reads 353.7 ps of
``core_clk`` insertion at SS at ``u_fft.g_stage[1]``'s multiplier
(``runs/r17-clock-tree-SS.txt``) and fails; at FF it passes (239.8 ps,
skew 55.0 ps). Of the 25.4 ps between that estimate and the routed tree,
about 15 ps lie in the trunk: the regional gates read 127.1 to 131.4 ps
after the tree and 113.7 to 115.8 ps after routing at SS. The ``core_clk``
skew after routing keeps 1.9 ps of margin
at SS. Both stay in the pending list.

The scan shift simulation passed on the final database (16 chains, 20,761
scan flops, 1,362 cycles, no memory enable asserted during shift), as did
the four-state simulation, the floorplan check and the hand-off views.
Gated share 98.30% (19,384 of 19,719 ``core_clk`` flops), SLVT 6.06% of
148,335 logic cells (``runs/r17-shares.txt``). The repair round's report is
``runs/r17-route-repair.txt``; the routed picture is ``runs/r17-route.png``.
