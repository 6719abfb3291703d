.. ============================================================================
.. r16-release.rst : release run with launch-side skew and clock layers
.. ============================================================================

=================================================================
Run r16: launch-side useful skew and clock routing layers
=================================================================

Run r16 is ``make signoff NUM_THREADS=8`` on a clean clone of commit
d052805, started at 01:32 UTC with an empty build folder and no change to
the checkout during the build. Against run r14 it changes three stages,
each for a miss of runs r14 and r15 (commit d052805):

- ``timing``: the useful skew moves launch leaves earlier instead of
  delaying capture leaves (IQC clocking, section 3.8).
- ``global_route`` and ``detail_route``: the nets that drive clock cells
  route on M4 to M7 (IQC clocking, section 3.9).
- ``eco``: functional hold is repaired by threshold swaps and then delay
  cells on the endpoint, since the resizer's hold repair stopped on the
  extracted parasitics in run r15 (record of run r15).

It also carries the shift hold stage's crossing margin of commit f64199d,
first routed in run r15. The build ended at 04:14 UTC with ``SIGNOFF FAIL
iqc (not signed off): 27 passed; failed: drc; open: routing``. DRC failed
only on its pending row from run r14, under which nothing failed. The
pending list was then brought to this run (commit 2ef4bb7, which changes
nothing that the build reads), and ``make signoff
SIGNOFF_ARGS=--record`` on the same build folder ran the checks again and
renewed ``runs/signoff.csv``; its verdict is given in section 2.

1. Stages
=========

================  ==========  ===========  =================================================
Stage             Time        Memory       Result
================  ==========  ===========  =================================================
synth             291 s       0.7 GB       133,174 cells and 12 memories
floorplan, scan   10 s        0.4 GB       core 275.4 x 162.0 um, 16 chains
pdn               69 s        1.8 GB
global_place      261 s       2.0 GB
stitch, place     86 s        1.5 GB
cts               455 s       2.1 GB       database byte for byte that of runs r13 to r15
timing            1,332 s     3.0 GB       useful skew: 7 local gates of the derotator
                                           moved in one round, ``BUFx12f`` SLVT kept (worst
                                           of 5 endpoints -27.6 to +11.7 ps); setup 0.0 ps
                                           and hold +8.9 ps on placement parasitics
shift_balance     72 s        2.7 GB       8 cells on the ``core_clk`` leg, 12 on ``rx_clk``
shift_hold        349 s       3.2 GB       44 endpoints at SS (worst -15.4 ps), 6 at FF
                                           (-25.8 ps); 5 chain heads, 7 delay cells; 206
                                           crossing endpoints, 537 delay cells; after: +22.3
                                           ps at SS, +15.0 ps at FF
global_route      1,085 s     4.0 GB       no overflow, 778,748 um; design repair: 18 slew
                                           misses, 26 buffers in 17 nets; setup -28.7 ps,
                                           TNS -321.1 ps, hold +9.5 ps; 5 hold buffers
detail_route      3,435 s     41.9 GB      1 violation left after 64 passes (37,885, 3,575,
                                           2,095, 27, 5, 4, 4, then 1), 574,863 um,
                                           1,360,841 vias, no antenna violation
extract           41 s        0.6 GB
eco               316 s       4.3 GB       func setup +6.3 ps at SS, hold +6.1 ps at FF;
                                           shift hold +19.6 ps at SS, +6.1 ps at FF: no
                                           cell changed
finish, gds       28 s        1.4 GB
views             about 17    2.2 GB       every view read back
                  min
================  ==========  ===========  =================================================

The whole ``make signoff`` took 2 h 42 min, to 04:14 UTC. Up to the clock stage every figure equals runs
r13 to r15, and the clock stage's database is byte for byte theirs. The ECO
round found no failing endpoint in either mode, so no wire was routed
outside the detailed route.

2. Sign-off
===========

The recorded run ended ``SIGNOFF OPEN iqc (not signed off): 27 passed;
open: routing``. Its figures are listed below.

=========== ======= ==========================================================
Check       Result  Figure
=========== ======= ==========================================================
slack       passed  func setup +6.3 ps at SS (``u_derotator.queue_freq[5]``
                    to ``landing_step[31]``, launched through
                    ``useful_skew_4``), +212.7 ps at TT, +275.9 ps at FF;
                    func and shift hold +19.6, +13.8 and +6.1 ps at SS, TT
                    and FF; every port path met
electrical  passed  worst slew 284.7 ps at SS (``shift_head_231966/A``),
                    268.0 ps at FF, against 320 ps
clocks      passed  clock-pin slew 47.8 ps at TT; port register skew 21.9
                    ps against 47.05 ps
routing     open    1 M2 metal-spacing violation: a wire of ``fft_data[25]``
                    13 nm west of the keep-out's obstruction at (124.84,
                    16.35) um
drc         passed  no judged marker in 96 sampled windows
power       passed  155.1 mW at TT on the workload
ir          passed  1.96% (13.7 mV)
coverage    passed  99.25% lines, 99.18% branches
mutants     passed  28 of 30, 19 of 20 in control
=========== ======= ==========================================================

The other checks passed: lock, placement, size, structure, grid, design,
bench, macros, equiv, lvs, crossings, parasitics, corners, gatesim,
exceptions, constrained, sdc, rtl and goals. Frozen, antenna, rebuilt,
levels, faults and record were not applicable (the record check wrote 14
figures to ``runs/signoff.csv``). The
design is not signed off: the routing check holds one violation.

The routing violation is of the kind that runs r09 and r11 had at the
keep-out's west edge. The halo of run r13 keeps cells 0.108 um off the
keep-out, but not wires, and with the clock nets moved to M4 and above
the router took an M2 segment of ``fft_data[25]`` to within 13 nm of the
obstruction and could not clear it in 64 passes. A routing halo on M2 along
the keep-out's edges in the floorplan, or an ECO reroute of the net, would
remove it; neither has been tried.

3. Clocks
=========

The project's clock report after routing passed at both corners for the
first time (``runs/r16-clock-final-SS.txt`` and ``-FF.txt``):

===============================  ==============  ==============  ========
Item                             SS              FF              Limit
===============================  ==============  ==============  ========
Gates, arrival at CLK            113.8-115.8 ps  78.1-79.7 ps    150 ps
Spread at the gates              2.1 ps          1.6 ps          15 ps
``core_clk`` insertion           328.4 ps        224.2 ps        350 ps
``core_clk`` skew                78.1 ps         56.5 ps         80 ps
``rx_clk`` insertion, skew       178.2, 9.7 ps   106.4, 8.0 ps   350, 80
``cfg_clk`` insertion, skew      335.8, 11.9 ps  218.3, 10.4 ps  350, 80
``cfg_clk`` match                7.4 ps          5.9 ps          40 ps
===============================  ==============  ==============  ========

Against run r14 the gates arrive 10 to 21 ps earlier at SS (126.0 to
136.7 ps), and the latest ``core_clk`` sinks of the back and eq regions
31.4 and 38.4 ps earlier (350.7 and 352.1 ps to 319.3 and 313.7 ps): the
clock wire on M2 and M3 fell from 84% to 66% of 39.6 mm (M4 and M5 from
14% to 32%). The earliest sinks are the useful skew's launch registers
(``u_derotator.frequency[23]`` at 250.3 ps at SS), which set the skew at
78.1 ps, 1.9 ps under the limit; the stage chooses its buffer size by
setup slack only (pending list).

After the tree, on placement parasitics with the M5 wire estimate, the
report reads 353.7 ps of insertion at SS, 3.7 ps over the limit, at
``u_fft.g_stage[1]``'s multiplier (``runs/r16-clock-tree-SS.txt``), so the
``make signoff`` target fails on that report. The estimate is now later
than the routed tree (328.4 ps); in run r13 it was earlier (351.8 against
362.0 ps). The pending list carries it.

Gated share 98.30% (19,384 of 19,719 ``core_clk`` flops), SLVT 6.06% of
148,335 logic cells (``runs/r16-shares.txt``).
