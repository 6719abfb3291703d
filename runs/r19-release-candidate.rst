.. ============================================================================
.. r19-release-candidate.rst : landing path fixed at its cause, sign-off misses
.. ============================================================================

==================================================================
Run r19: landing path fixed at its cause, three sign-off misses
==================================================================

Run r19 is ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` on a clean
clone of commit a30f23e, started at 21:59 UTC with an empty build folder.
Against run r17 it changes (record of the trials before run r19):

- The NCO's landing sums and phase step (commit 128bd6f) and the guard
  correlation's sums (commit a30f23e) are mapped by ABC on their own.
- Every placement estimate after the tree gives the trunk's nets their
  rule's capacitance, and the clock report after the tree uses it (commit
  f49ed5e).
- The useful skew at the launch leaves is gone, and the timing stage
  repairs setup to 30 ps (commit 547ee14).
- The shift balance matches FF medians with new offsets, and every chain
  head is padded (commit ac37754).

The first build stopped at the shift-hold stage's functional slack check:
two cells on the head of chain 2, timed in ``func`` from ``scan_in[2]``
with its 420 ps port budget, took the functional WNS on placement
parasitics from 6.6 to 0.3 ps. Commit 62a6325 bounds each head's cells by
that head's functional slack, and changes only ``flow/shift_guard.tcl``,
``flow/shift_hold.tcl`` and the ``clean-flow`` target. The clone was brought
to it and ``make signoff`` restarted at 23:24 UTC from the shift-hold stage,
every earlier stage's inputs being unchanged, so the build equals one of
commit 62a6325 from an empty folder. It ended ``SIGNOFF FAIL`` on three
checks, all after the detailed route, and is not a release; run r17 stays
release 1.0.

1. Stages
=========

================  ==========  ===========  =================================================
Stage             Time        Memory       Result
================  ==========  ===========  =================================================
synth             301 s       0.7 GB       136,101 cells (10.1% SLVT), 12 memories
floorplan to      432 s       2.0 GB       as in run r17's flow
place
cts               420 s       2.2 GB
timing            632 s       3.1 GB       setup from -61.2 ps (295 endpoints under 30
                                           ps) to +30.0 ps by the repair; +6.6 ps after
                                           the hold repair and legalization; no useful
                                           skew
shift_balance     77 s        2.9 GB       FF medians 301.8, 310.6 and 304.1 ps
                                           (``core_clk``, ``rx_clk``, ``cfg_clk``) with
                                           8, 13 and 0 cells
shift_hold        475 s       3.3 GB       16 heads, one cell each (71 ps or more of
                                           hold after); 235 crossing endpoints, 448
                                           cells; shift hold +18.9 ps at SS, +14.1 ps at
                                           FF; functional slack unchanged at 6.6 ps
global_route      583 s       4.0 GB       no overflow, 793,353 um; setup -23.3 ps before
                                           repair (run r17: -74.3 ps), +5.0 ps after
detail_route      3,946 s     42.3 GB      38,593, 3,580, 2,148, 43, 6, 6, then 0
                                           violations
eco               1,233 s     5.8 GB       func setup +11.9 ps, hold +3.1 ps at FF: no
                                           change; shift hold +3.1 ps at FF, under the
                                           round's 5 ps margin: 6 delay cells, 34 nets
                                           routed in the cut-down copy
================  ==========  ===========  =================================================

2. Sign-off
===========

The run ended ``SIGNOFF FAIL iqc (not signed off): 25 passed; failed:
routing, drc, electrical`` (``runs/r19-signoff-failures.txt``).

=========== ======= ==========================================================
Check       Result  Figure
=========== ======= ==========================================================
slack       passed  func setup +11.9 ps at SS (``u_derotator.multiply_sine``
                    to ``sum_low[3][17]``, ``runs/r19-setup-func-SS.txt``;
                    run r17: +6.3 ps), +179.0 ps at TT, +225.2 ps at FF; func
                    hold +6.9, +7.7 and +5.1 ps at SS, TT and FF; shift hold
                    +6.9, +7.7 and +5.3 ps; shift setup +2,000.6 ps at SS
electrical  failed  slew 351.9 ps at ``scan_out_buffer_7/A`` and 339.8 ps at
                    ``_121738_/A`` at SS against 320 ps: one net, driven by
                    ``u_fft.g_stage[8].u_stage.out_data[37]``, the last flop
                    of chain 7, to its scan-out buffer at the pin
routing     failed  9 corner-spacing violations on M2 and M3 (the detailed
                    route had ended with none)
drc         failed  4 corner-spacing markers on M2 and M3 in the sampled
                    windows, near the ECO round's cells at about (143, 145)
=========== ======= ==========================================================

The other checks passed, among them bench, coverage, mutants (the three
survivors of the verification plan, section 6), equivalence, gate
simulation, LVS, crossings, clocks, power (155.1 mW at TT) and IR drop.

Every routing violation and DRC marker came after the detailed route,
which ended with none, so all come from the ECO round's cut-down routing
of its 34 nets, the weakness of the splice that runs r13 and r14 showed
(verification plan, section 7). Its 6 delay cells served shift hold
endpoints at 3.1 to 5 ps at FF, which already met sign-off's 0 ps.

The slew miss is the chain-end wire of chain 7 (verification plan, section
7, scan port buffers). On the final database with its extracted SPEF at
SS, that flop swapped in place to ``SDFHx1`` SLVT, which moves no wire,
left no pin over the slew limit, with its paths at +261.7 ps of setup and
+128.8 ps of hold (query, not a flow change).

3. Clocks and the project's checks
==================================

Every check of the project's own passed, the clock report after the tree
among them, for the first time since run r13
(``runs/r19-clock-tree-SS.txt``, ``runs/r19-clock-final-SS.txt`` and
``-FF.txt``):

===============================  ==============  ==============  ==============  ========
Item                             After the tree  Routed, SS      Routed, FF      Limit
                                 SS
===============================  ==============  ==============  ==============  ========
Gates, arrival at CLK            113.5-116.7 ps  112.8-115.4 ps  77.1-79.3 ps    150 ps
``core_clk`` insertion           343.6 ps        339.3 ps        237.5 ps        350 ps
``core_clk`` skew                33.8 ps         47.6 ps         43.7 ps         80 ps
``rx_clk`` insertion, skew       178.1, 7.1 ps   175.8, 10.2 ps  104.2, 6.5 ps   350, 80
``cfg_clk`` insertion, skew      334.5, 8.6 ps   336.5, 10.1 ps  219.3, 9.3 ps   350, 80
===============================  ==============  ==============  ==============  ========

With the trunk at its rule, the estimate after the tree meets the routed
gates within 0.3 to 3.9 ps at SS (front 115.7 against 115.4 ps, back 116.7
against 112.8 ps). The
``core_clk`` skew after routing is 47.6 ps at SS against 78.1 ps in run
r17, and the insertion 339.3 ps against 328.3 ps: without the useful skew
no register sits 78 ps early, and the latest sink is later. The scan shift
simulation (16 chains, 20,763 scan flops, no memory enable in shift), the
four-state simulation, the floorplan check and the hand-off views passed.
Gated share 98.30%, SLVT 5.93% of 148,476 logic cells
(``runs/r19-shares.txt``). The routed picture is ``runs/r19-route.png``.

Against the aims of this round: every func endpoint reached 30 ps in the
timing stage's setup repair, but the hold repair and legalization after it
left 79 endpoints under 30 ps and the worst at +6.6 ps on placement
parasitics; after routing the worst is +11.9 ps, under the 15 ps aimed
at. The ``core_clk`` skew after routing is under the 65 ps aimed at. The
``make signoff`` target ended with an error, from the sign-off command
alone.
