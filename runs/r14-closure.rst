.. ============================================================================
.. r14-closure.rst : closure run from a clean checkout
.. ============================================================================

=============================================
Run r14: closure run from a clean checkout
=============================================

Run r14 is ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` on a clean
clone of commit 8c17f81, started at 19:29 UTC with an empty build folder and
no change to the checkout during the run. Against the release run r13 it
changes four stages, each for a miss of run r13 (commit 8c17f81):

- ``timing``: useful skew at the capture leaves of the endpoints that still
  fail after setup repair (IQC clocking, section 3.8).
- ``shift_balance``: the domains are balanced at their placement estimate
  plus the offset that run r13's routing showed (IQC clocking, section 6.2).
- ``shift_hold``: chain heads on a ``scan_in`` buffer's net get delay cells
  up to 75 ps of hold slack (IQC clocking, section 6.3).
- ``global_route``: design repair with the case analysis lifted from
  ``test_mode`` and ``scan_en`` and a 10% slew margin.

The sign-off command ended ``SIGNOFF FAIL iqc (not signed off): 24 passed;
failed: slack, electrical; open: routing, drc``. Slack and electrical failed
only on their pending rows from run r13, under which nothing failed any
more (``nothing fails under the pending row iqc:slack: remove the row``):
setup, hold and slew were met in both modes at SS, TT and FF. Those rows
were removed after the run. Routing and DRC stay open on the ECO round's
cut-down routing. The project's clock report failed after the tree and
after routing on ``core_clk`` insertion and skew and on the ``cfg_clk``
match. The useful-skew registers set all three figures, but the insertion
limit is also missed without them (section 3). The design is not
signed off.

1. Stages
=========

The stages' wall time and peak memory, from ``build/logs/runtime.txt``, are
listed below.

================  ==========  ===========  =================================================
Stage             Time        Memory       Result
================  ==========  ===========  =================================================
synth             320 s       0.7 GB       133,174 cells and 12 memories
floorplan, scan   9 s         0.4 GB       core 275.4 x 162.0 um, 16 chains
pdn               77 s        1.8 GB
global_place      289 s       2.0 GB
stitch, place     97 s        1.5 GB
cts               458 s       2.1 GB       level trees below every root
timing            1,085 s     3.0 GB       useful skew: 9 buffers on 4 leaves; setup 0.0
                                           ps, hold +9.3 ps (placement RC, in the
                                           session); 10,716 hold buffers
shift_balance     82 s        2.7 GB       8 cells on the core_clk leg, 12 on rx_clk
shift_hold        355 s       3.2 GB       45 endpoints at SS, worst -18.0 ps, 10 at FF,
                                           worst -25.8 ps; 6 chain heads, 8 delay cells;
                                           after: +22.3 ps at SS, +15.0 ps at FF
global_route      1,439 s     4.0 GB       no overflow, 777,008 um; design repair: 19
                                           slew misses, 26 buffers in 18 nets, 4 resized;
                                           setup -34.5 ps, TNS -381.7 ps, hold +5.7 ps;
                                           335 hold buffers
detail_route      3,224 s     41.8 GB      no violation after 7 passes (37,774, 3,747,
                                           2,210, 55, 2, 2, 0), 574,518 um, 1,359,650 vias,
                                           no antenna violation
extract           40 s        0.6 GB
eco, func         219 s       4.2 GB       setup +0.4 ps at SS, hold +0.3 ps at FF: no
                                           change
eco, shift        139 s       5.5 GB       hold -15.5 ps at FF on 55 endpoints; 55 delay
                                           cells, 235 nets to route
eco, route        369 s       10.3 GB      235 nets in a copy of 18.1% of the die, 0
                                           router violations
eco, splice       48 s        1.3 GB
eco, reports      268 s       3.4 GB       func setup +0.4 ps, hold +4.6 ps at FF; shift
                                           hold +22.6 ps at SS, +4.6 ps at FF
finish, gds       26 s        1.4 GB
views             about 17    2.2 GB       every view read back
                  min
sign-off          about 27    n/a          ``SIGNOFF FAIL``, 24 passed
                  min
================  ==========  ===========  =================================================

The whole run took 2 h 54 min, from 19:29 to 22:23 UTC. Up to the clock
stage every figure equals run r13's, and the clock
stage's database is byte for byte run r13's: the flow repeats exactly at a
fixed thread count.

2. Sign-off
===========

The sign-off command's figures are listed below.

=========== ======= ==========================================================
Check       Result  Figure
=========== ======= ==========================================================
slack       failed  only on the stale row; func setup +0.4 ps at SS
                    (``u_tracker.guard_bits[2]`` to ``correlation_i[17]``),
                    +200.5 ps at TT, +261.7 ps at FF; func hold +24.1, +14.4
                    and +4.6 ps at SS, TT and FF; shift hold +20.2, +14.4
                    and +4.6 ps; every port path met
electrical  failed  only on the stale row; worst slew 288.6 ps at FF
                    (``_192063_/A``), 283.6 ps at SS, against 320 ps
clocks      passed  clock-pin slew 51.3 ps at TT; port register skew
                    37.4 ps against 47.05 ps
routing     open    33 corner-spacing markers (6 on M2, 27 on M3)
drc         open    5 M2.S.6 and 11 M3.S.6 markers in 96 sampled windows
power       passed  155.2 mW at TT on the workload
ir          passed  1.89% on VDD, 1.96% on VSS
coverage    passed  99.25% lines, 99.18% branches
mutants     passed  28 of 30, 19 of 20 in control (the same 3 survivors as
                    run r13)
=========== ======= ==========================================================

The other checks passed as in run r13: lock, placement, size, structure,
grid, design, bench, equiv, lvs, crossings, macros, parasitics, corners,
gatesim, rtl, sdc, constrained, exceptions and goals. Antenna, frozen,
rebuilt, levels, faults and record were not applicable. The command's
``slack`` and ``electrical`` checks were run again on this run's layout with
the two rows removed (``signoff run --only slack,electrical``); their result
is given in section 6.

3. Setup and the useful skew
============================

The timing stage found the same five failing endpoints as run r13 after its
setup repair, the derotator's landing registers, on four leaves of 2 to 6
registers each in the front region, with no local gate. Two rounds gave each leaf a ``BUFx4`` stage; the
leaf of ``landing_step[30]`` and ``[31]`` took a third (worst capture slack
-4.8, 18.0 and 40.8 ps at SS after each round on placement parasitics). The
setup repair then had no failing endpoint. After routing the landing paths
are no longer the worst: func setup is +0.4 ps at SS, on a path of the
guard tracker.

The price is in the clock figures. The three extra stages put
``landing_step[30]`` at 424.5 ps at SS after routing, 74.5 ps over the
specification's 350 ps insertion limit, and make it the latest
``core_clk`` sink, so that the skew is 109.9 ps at SS and 80.7 ps at FF
against 80 ps, and ``cfg_clk``, matched to ``core_clk``'s latest sink,
reads 87.3 ps under it at SS and 69.9 ps at FF against the clocking plan's
40 ps. The other regions' latest sinks are at 347.1 to 352.1 ps at SS, so the eq
region (352.1 ps) and the back region (350.7 ps) miss the insertion limit
without any useful skew, and the ungated tree's latest sink is at 339.5 ps
(clock report after routing, per region). The report does not list the
front region without the landing registers. In
run r13, without the useful skew, ``landing_step[30]`` reached its pin at
346.6 ps at SS after routing (same report settings), 3.4 ps under the
limit, so no delay that keeps the 350 ps limit can take up the 25 ps that
its paths missed: the useful skew trades these clock targets for setup. Section 3.8 of
IQC clocking gives the method, and the pending list the figures.

4. Slew
=======

With the case analysis lifted at global route, the design repair found 19
slew misses on global-route parasitics (run r13's stage, under case
analysis, found 6) and buffered 18 nets with 26 buffers. After routing the
worst slew is 288.6 ps at FF against 320 ps, and no pin is over at any
corner; run r13 had 39 pins over, worst 354.4 ps, on ``scan_en``'s tree and
one enable net.

5. Shift hold and the ECO round
===============================

The balance at the routed offsets left ``rx_clk`` 16.2 ps and ``cfg_clk``
9.1 ps after ``core_clk`` on placement parasitics at SS. After routing the
medians in ``shift`` were 572.4 ps for ``core_clk``, 566.3 ps for
``rx_clk`` and 561.6 ps for ``cfg_clk`` at SS, and 316.6, 286.8 and 297.2 ps
at FF. At SS the offsets brought ``rx_clk`` to 6.1 ps and ``cfg_clk`` to
10.8 ps before ``core_clk`` (the balance aimed at 3.6 and 3.2 ps; run r13
had 20.7 and 20.3 ps), but at FF ``rx_clk`` still came 29.8 ps before ``core_clk`` (36.4 ps in
run r13): the balance matches SS medians, and the ``core_clk`` trunk and
front tree gained more at FF from routing than the estimate showed. On
``u_rx_fifo.read_data[9]`` the capture clock came 16.4 ps later after
routing (trunk hub, front branch and regional gate) and the launch 12.6 ps
earlier (the first cell of the ``rx_clk`` chain), 24.3 ps of FF hold in all.
Since the balance put ``rx_clk`` nearer ``core_clk`` on placement
parasitics, the shift hold stage left more of these crossings at its 15 ps
margin than in run r13, and after routing 55 endpoints were under the ECO
round's 5 ps margin at FF (worst -15.5 ps): 42 in the rx FIFO's read
registers, 2 register-copy inputs and 11 others. The chain heads held: none
of them was among the 55.

The ECO round repaired all 55 with one delay cell each and routed their 235
nets in its cut-down copy, whose splice left the 33 routing and 16 DRC
markers: every routing marker lies between a net routed in the copy and a
held net, most of them beside the rx FIFO's read registers.

After the run, commit f64199d gives every ``core_clk`` register input whose
worst FF hold path starts at an ``rx_clk`` or ``cfg_clk`` register a 40 ps
margin in the shift hold stage. On run r14's timing database it took 211
endpoints and 553 ``HB1xp67`` cells, left no crossing D input under 40 ps
at FF (209 before), and the functional slack guard saw no change (-18.6 ps
and -146.2 ps at SS before and after). That change has not been routed yet.

6. Checks run again
===================

``signoff run signoff/iqc.toml --only slack,electrical`` on this run's
layout, with the two stale rows removed from the pending list, ended
``SIGNOFF PARTIAL iqc (not signed off): 2 passed``: ``slack`` passed 42 of
42 items and ``electrical`` 13 of 13 (setup +0.4 ps, hold +4.6 ps). The
other checks were not run again; their figures are section 2's.

7. Files
========

The report excerpts beside this record are the clock reports after routing
at SS and FF (``r14-clock-final-SS.txt``, ``r14-clock-final-FF.txt``), the
gated-flop and SLVT shares (``r14-shares.txt``: 98.30% gated, 6.08% SLVT of
148,222 logic cells) and the worst setup path (``r14-setup-func-SS.txt``).
The picture of the routed layout is ``r14-route.png``. The sign-off figures
are in ``signoff.csv``, written by ``--record``. The scan shift simulation
passed on the final database (16 chains, 20,761 flops, 1,362 cycles, no
memory enabled). CI passed on a clean clone of commit 8c17f81 with an empty
HOME in 15 min 49 s beside this run's first stages.
