.. ============================================================================
.. r09-make-signoff.rst : first whole sign-off from a clean checkout
.. ============================================================================

===========================================
Run r09: make signoff from a clean checkout
===========================================

Run r09 is a clean clone of commit bc9774b built with ``make signoff
NUM_THREADS=8 SIGNOFF_ARGS=--record``. The two commits that give the
flow's cells and nets names apart (9e4a12d and 4964a80) were pulled into the
clone during synthesis, before the clock tree stage that they change, so the
run is that of commit 4964a80. Nothing else was changed, and the clone ran
from synthesis to the verdict in one make.

1. Stages
=========

The stages took the times below on 8 threads.

================  ==========  ===========  =================================================
Stage             Time        Memory       Result
================  ==========  ===========  =================================================
synth             353 s       0.7 GB       134,474 cells
global_place      414 s       1.9 GB
timing            978 s       3.1 GB       setup -18.6 ps, hold -53.4 ps (placement RC)
global_route      1,414 s     4.1 GB       no overflow, 797,575 um; setup -59.9 ps, TNS
                                           -898.2 ps, hold -11.7 ps
detail_route      13,167 s    43.3 GB      10 router violations after 51 passes, no
                                           antenna violation
final, gds        38 s        1.4 GB
sign-off          2,374 s                  SIGNOFF FAIL, 10 checks passed
================  ==========  ===========  =================================================

Up to detailed routing every figure equals run r08's, as the flow did not
change. The detailed route ran 30 minutes longer than r08's, while other jobs
shared the machine.

2. Verdict
==========

The sign-off command ended ``SIGNOFF FAIL`` and wrote its figures to
``runs/signoff.csv``: 168.67 mW, 21,985.1 um2 of cells, 590,741 um of wire,
setup slack -28.3 ps and hold slack -175.7 ps. Lock, size, design, bench,
coverage, mutants, sdc, constrained, exceptions and goals passed. Equivalence,
structure, crossings, placement, macros, grid, antenna, power, LVS, corners
and parasitics passed every item of their own and failed only on pending
rows that named a database the run had built, and those rows were removed.
The misses are listed below. They equal those of the sign-off trial on run
r08 within a few picoseconds, since the layout is the same.

===========  ==================================================================
Check        Miss
===========  ==================================================================
gatesim      all 24 runs from all ones stop at the first edge on the memory
             model's row check; the random starts pass
rtl          199 of 21,346 registers differ: 122 derotator queue bits, 77 fed
             by constant-loaded registers that synthesis removed
electrical   7 pins over 320 ps at SS (530.1 ps at the clock mux selects), 17
             at FF (337.0 ps); ``scan_in[7]`` and ``scan_in[10]`` unbuffered
slack        setup -28.3 ps at SS on 5 endpoints (TNS -83.8 ps); hold -30.5 ps
             on ``scan_in[8]`` in ``func``, -175.7 ps on 52 crossings in ``shift``
clocks       93 of 20,779 clock pins over 60 ps at TT (110.2 ps); port register
             skew 48.8 ps against 47.05 ps on 1 of 220 registers
routing      9 Rect_Only on M5 on the coef trunk net, 1 M2 spacing
drc          172 M6.W.2 and 21 V7.M7.EN.1 at the power grid's M5-to-M8 stacks,
             2 M4.W.3 on the double-width trunk rule near the hub
ir           4.26% (29.8 mV) on VDD at the north-east memory
===========  ==================================================================

The two files beside this record give the worst failing setup path in
``func`` at SS, from the tracker's guard bits to its correlator, and the
worst failing hold path in ``shift`` at SS, from the FIFO's Gray write
pointer to its synchronizer, where ``scan_clk`` reaches the ``rx_clk`` tree
about 300 ps before the ``core_clk`` tree.

3. Project checks
=================

``make signoff`` ran the project's own checks beside the sign-off command.
Their results are listed below.

========================  ======  ==============================================
Check                     Result  Figure
========================  ======  ==============================================
Four-state simulation     pass    7,024 checks
Floorplan target check    pass    53.5% at synthesis, 57.6% placed
Hand-off views            pass    LEF, netlists, SPEF, Liberty at SS, TT and FF,
                                  SDC of both modes, each read back
Scan shift simulation     pass    16 chains, 20,761 of 20,761 scan flops, on the
                                  final database
Clock report, tree        fail    as run r08 (placement parasitics)
Clock report, routed      fail    see below
SLVT share                pass    7.44% of 152,794 logic cells
Gated-flop share          pass    98.30% of 19,719 ``core_clk`` flops
========================  ======  ==============================================

After routing, with the extracted parasitics of the hand-off SPEF, the clock
report reads as below (ps, 5% derates).

======================================  ===============  ===============  ========
Figure                                  SS               FF               Limit
======================================  ===============  ===============  ========
``core_clk`` at the regional gates      158.8 - 174.3    106.0 - 121.7    150
Spread at the gates                     15.5             15.7             15
``core_clk`` insertion                  534.5            356.1            350
``core_clk`` skew                       112.2            84.7             80
``rx_clk`` insertion, skew              230.4, 15.2      131.4, 9.6       350, 80
``cfg_clk`` insertion                   430.2            255.3            350
======================================  ===============  ===============  ========

The trunk took 9 to 24 ps more at SS once its wires were extracted, so every
gate misses 150 ps at SS. The eq and back gates are reached last, and the
spread opens to 15.5 ps.

4. What followed
================

Each miss has a fix committed after commit 4964a80, except the hold misses,
the IR drop, the router's and the M4.W.3 and V7.M7.EN.1 markers on the
trunk and the power stacks. The fixes are named in ``signoff/pending`` and
in the record of the sign-off trial on run r08. An ECO stage on the routed
database, with hold repair in both modes, is the next step for slack.
