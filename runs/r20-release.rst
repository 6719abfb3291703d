.. ============================================================================
.. r20-release.rst : release 1.1, the ECO round's new checks and swaps
.. ============================================================================

=================================================================
Run r20: release 1.1
=================================================================

Run r20 is ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` on a clean
clone of commit 93648ba, started at 03:15 UTC with an empty build folder.
Against run r19 it changes the ECO round alone (commit 93648ba), for run
r19's three sign-off misses:

- The round acts on hold only where sign-off fails, below 0 ps with the
  clock uncertainty included. Run r19's round had put 6 delay cells on
  shift hold endpoints at 3.1 to 5 ps at FF, which already met sign-off,
  and its cut-down routing of their 34 nets left the corner-spacing
  violations.
- Slew after the detailed route: the driver of every pin over 310 ps is
  swapped to its SLVT twin where it stands, which moves no wire, and the
  stage stops if a pin stays over 320 ps (``eco-slew-fault``).
- Setup: every endpoint under 15 ps at SS, the margin aimed at after
  routing, gets SLVT swaps on its worst path (0 ps before).

1. Trial on run r19's routed database
=====================================

The ECO stage of commit 93648ba ran on run r19's detailed-route database
(6 threads), and the views and the sign-off command's electrical, slack and
clocks checks followed on its result (``--only``, so no sign-off).

==============================  ===============  ===============
Figure                          Run r19          Trial
==============================  ===============  ===============
ECO cells, routed nets          6, 34            0, 0
Threshold swaps                 0                38 setup, 1 slew
func setup at SS                +11.9 ps         +16.5 ps
func hold at SS, TT, FF         +6.9, +7.7,      +4.6, +4.5,
                                +5.1 ps          +3.1 ps
Slew over 320 ps at SS          3 pins, worst    none
                                351.9 ps
SLVT share                      5.93%            5.96%
==============================  ===============  ===============

The sign-off slack and electrical figures equalled the round's own to 0.1
ps, and the clocks check passed. The slew fault case, 100 fF more on the
input net of scan-out buffer 0, stopped the repair on the same database
with 6 pins over the limit (``scan_out_buffer_0/A`` at 1,026.9 ps).

2. First pass: stopped by the ECO round's slew check
====================================================

The stages up to the clock tree gave run r19's databases byte for byte.
The timing stage's detailed placement did not (HPWL 485,597.7 against
485,597.8 um), so from there the databases differ from run r19's by a few
cells' positions; its figures and the global-route stage's (setup -3.3 ps,
hold +1.6 ps on global-route parasitics) equal run r19's. The detailed
route ended with 0 violations after 7 passes (4,228 s, 42.1 GB).

The ECO round then swapped 50 cells for setup and 2 for slew, and stopped:
six test-enable pins of local-gate clones on one ``scan_en`` net (93 loads,
one BUFx24 driver) stayed over the limit, worst 325.0 ps, after its driver
was swapped to SLVT. Queries on the databases found the net at 311.8 ps at
SS and 326.5 ps at FF extracted, each corner alone, and 286.5 and 294.7 ps
on the global-route stage's wires after its repair: that repair had held
its 10% margin at SS only, and the routed wires added another 9 to 11%.
In run r19 the same net was under the limit; sign-off's worst there was
290.4 ps at FF. The chain-end net of chain 7 again read 350.9 ps at SS,
and its flop's swap mended it.

Commit 9fc417f sets the global-route stage's slew margin to 20% and
changes nothing else. The clone was brought to it and ``make signoff``
restarted at 06:05 UTC from the global-route stage, every earlier stage's
inputs being unchanged.

3. Stages
=========

Up to the shift-hold stage the figures are those of the first pass, and
from the global-route stage those of the restart (8 threads throughout).

================  ==========  ===========  =================================================
Stage             Time        Memory       Result
================  ==========  ===========  =================================================
synth             350 s       0.7 GB       136,101 cells, 12 memories; netlist byte for
                                           byte run r19's
floorplan to      534 s       2.0 GB       databases byte for byte run r19's
place
cts               536 s       2.2 GB       database byte for byte run r19's
timing            812 s       3.1 GB       setup repaired to 30 ps, then hold to 15 ps;
                                           hold +7.6 ps after legalization
shift_balance     99 s        2.9 GB       as in run r19
shift_hold        502 s       3.3 GB       16 heads, one cell each, 71.2 ps or more of
                                           hold after; 235 crossing endpoints, 448 cells
global_route      700 s       4.0 GB       no overflow, 793,351 um; 28 slew violations
                                           at the 20% margin (17 at 10% in the first
                                           pass), 33 buffers; setup -15.7 ps and hold
                                           -1.8 ps on the stage's wires after its repair
detail_route      4,836 s     41.9 GB      39,107, 3,656, 2,013, 66, 5, 5, then 0
                                           violations; repair round not needed
eco               1,090 s     4.6 GB       func setup +9.8 ps, hold +4.3 ps at SS and
                                           +1.4 ps at FF: 54 SLVT swaps for setup
                                           (+17.5 ps), none for slew, no cell added, no
                                           net routed
finish, gds       40 s        1.4 GB
================  ==========  ===========  =================================================

The restart, from 06:05 UTC, ended at 08:41 UTC with ``make signoff``
exiting 0; the first pass had taken 2 h 19 min to the ECO round's stop.
The global-route stage's estimate after its repair read worse than in the
first pass (setup -15.7 against -3.3 ps, hold -1.8 against +1.6 ps) for
5 more buffers; extracted after the detailed route, setup was +9.8 ps and
hold +1.4 ps at FF.

4. Sign-off
===========

The run ended ``SIGNOFF PASS iqc: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``, and the record check wrote its
figures to ``runs/signoff.csv``.

=========== ======= ==========================================================
Check       Result  Figure
=========== ======= ==========================================================
slack       passed  func setup +17.5 ps at SS (``u_derotator.multiply_cosine``
                    to ``sum_high[2][16]``, ``runs/r20-setup-func-SS.txt``),
                    +171.9 ps at TT, +220.0 ps at FF; func and shift hold
                    +4.3, +5.7 and +1.4 ps at SS, TT and FF; shift setup
                    +2,001.6 ps at SS; every port path met
electrical  passed  worst slew 276.0 ps at SS (``_229915_/A2``), 282.9 ps
                    at FF (``_233511__clone33/SE``), against 320 ps
clocks      passed  clock-pin slew 49.4 ps at TT; port register skew 15.7
                    ps for ``core_clk`` at SS against 47.05 ps (0 of 220
                    over)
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

5. Clocks and the project's checks
==================================

Every check of the project's own passed: the clock reports after the tree
and after routing at SS and FF (``runs/r20-clock-tree-SS.txt``,
``runs/r20-clock-final-SS.txt`` and ``-FF.txt``), the scan shift
simulation (16 chains, 20,763 scan flops, 1,362 cycles), the four-state
simulation, the floorplan check, the hand-off views, the SLVT share
(5.97% of 148,475 logic cells) and the gated share (98.30%, 19,386 of
19,721 ``core_clk`` flops) (``runs/r20-shares.txt``). The routed picture
is ``runs/r20-route.png``.

6. Against run r17
==================

===============================  ==================  ==================
Figure                           Run r17 (1.0)       Run r20 (1.1)
===============================  ==================  ==================
func setup WNS, SS               +6.3 ps             +17.5 ps
func hold, SS / FF               +19.6 / +6.1 ps     +4.3 / +1.4 ps
shift hold, SS / FF              +19.6 / +6.1 ps     +4.3 / +1.4 ps
``core_clk`` after the tree, SS  353.7 ps, skew      343.6 ps, skew
(insertion, skew)                78.3 ps (fails)     33.8 ps
``core_clk`` after the tree, FF  239.8, 55.0 ps      234.5, 32.9 ps
``core_clk`` routed, SS          328.3, 78.1 ps      342.2, 47.6 ps
``core_clk`` routed, FF          224.2, 56.5 ps      240.6, 46.9 ps
Trunk arrival at the gates,      113.7-115.8 ps,     112.4-114.9 ps,
routed SS, spread                2.1 ps              2.5 ps
Same at FF                       78.1-79.7, 1.6 ps   76.9-78.9, 2.0 ps
Chain heads' shift hold after    5 heads padded,     16 heads padded,
the shift-hold stage             86.7 ps or more     71.2 ps or more
Cells, synthesis / placed logic  133,174 / 148,335   136,101 / 148,475
Utilization after routing        60.3%               60.5%
Power at TT, workload            155.1 mW            155.1 mW
SLVT share                       6.06%               5.97%
Gated share                      98.30%              98.30%
ECO cells, routed nets           0, 0                0, 0
``make signoff``                 error (clock        exit status 0
                                 report after tree)
===============================  ==================  ==================

Hold after routing is lower than in run r17 at SS and FF. The +1.4 ps at
FF includes the 8 ps hold uncertainty, and the ECO round, which acts
below 0 ps, added no cell (pending list). The stage times of run r17 are in its record; against them the
detailed route took 4,836 s in place of 3,728 s, and the timing stage 812
s in place of 1,445 s.

7. After the run
================

Commit f318af2 gives the ECO round and its report one slew limit and one
check that stops on a pin over it, with the same messages, and corrects a
comment. Rerun on run r20's databases (6 threads), the functional session
gave the same report (54 setup swaps, none for slew), the round's report
passed its slew check on run r20's ECO database, and ``eco-slew-fault``
was caught on run r19's routed database as before.
