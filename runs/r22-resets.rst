.. ============================================================================
.. r22-resets.rst : the reset change, built and signed off from RTL
.. ============================================================================

=================================================================
Run r22: clocked reset synchronizers
=================================================================

Run r22 builds the design of commit 0ccf3a5 on a clean clone from an empty
build folder, with ``make gds NUM_THREADS=8`` from 22:25 to 00:45 UTC (2 h
20 min), then ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` on the
same clone brought to commit 1718cdf, which changes only the unit benches,
documents and the pending list (no stage was rebuilt). It ended ``SIGNOFF
FAIL`` on routing, with the bench and the three checks that need it open,
and every check of the project's own passed.

1. The change
=============

Two reset synchronizer outputs that rise without a clock were terms of
logic whose flops they do not clear (IQC design review, RS-1 and RS-2). The
rx reset reached the sequencer's frame cut, so a pin falling just before a
``core_clk`` edge could split that edge between ``padding`` and
``data_blocks`` and leave the sequencer in DRAIN with ``BUSY`` set. The
combined reset of the AXI port dropped the readies between ``cfg_clk``
edges, so a master that sees the outputs late could take a write that the
port never took. Each now passes a clocked two-flop synchronizer
(``iqc_sync``) on the clock of that logic: ``u_reset_rx_core`` samples the
``rx_clk`` reset on ``core_clk``, and ``u_reset_core_cfg`` samples the core
reset on ``cfg_clk`` (IQC clocking, section 5). The first build of the
change (commit 9de4f6d) sampled the pins themselves and stopped at global
placement: a pin straight into a D input has no clocked arrival, which
``check_setup`` reports as two unconstrained endpoints. Commit 0ccf3a5
samples the synchronized resets of their own domains instead.

The control unit bench's new runs (``+test=rx_reset_split`` with four
splits, ``+test=axi_late_master``) fail on the design of release 1.1 and
pass on commit 0ccf3a5 (verification plan, section 3):

::

  rx_reset_split +split=data_blocks  BUSY still set 2604 cycles after the cut (state 3, data_blocks 1)
  rx_reset_split +split=padding      2 cuts counted in STAT_CUT, expected 1
  axi_late_master                    no response in 32 cfg_clk cycles to the write to 00c that the master saw taken

2. Stages
=========

Times and memory from ``build/logs/runtime.txt`` (8 threads).

================  ==========  ===========  =================================================
Stage             Time        Memory       Result
================  ==========  ===========  =================================================
synth             383 s       0.7 GB       136,185 cells (run r21: 136,101), 20,781
                                           flops, 12 memories
floorplan to      489 s       2.0 GB       16 chains, 20,767 scan flops; chain 0 heads
place                                      317 ``cfg_clk`` flops
cts               640 s       2.2 GB
timing            815 s       3.0 GB       546 buffers for setup, 10,789 hold buffers;
                                           HPWL 486,988.0 um
shift_balance     121 s       2.8 GB       ``core_clk`` 9, ``rx_clk`` 14, ``cfg_clk`` 0
                                           chain cells
shift_hold        431 s       3.3 GB       16 heads with 18 delay cells, 63.9 ps or more
                                           of shift hold after; 211 crossing endpoints
                                           with 450 delay cells
global_route      528 s       4.0 GB       no overflow, 796,194 um, 28 slew violations,
                                           setup -17.0 ps and hold -3.0 ps at FF on its
                                           own wires after its repair
detail_route      3,800 s     42.2 GB      39,069, 3,808, 2,212, 41, then 0 violations;
                                           repair round not needed
eco               1,097 s     6.0 GB       func setup +7.9 ps at SS, hold -5.1 ps at FF
                                           on its extraction: 37 SLVT swaps for setup
                                           (+15.1 ps), 2 hold delay cells (+0.6 ps at
                                           FF), 12 nets routed in the cut-down copy
finish, gds       33 s        1.4 GB
================  ==========  ===========  =================================================

3. Sign-off
===========

The sign-off command ran once, on the clone and build above, and ended
``SIGNOFF FAIL iqc (not signed off): 23 passed; failed: routing; open:
bench, coverage, mutants, gatesim`` (``runs/r22-signoff.txt``).

=========== ======= ==========================================================
Check       Result  Figure
=========== ======= ==========================================================
slack       passed  func setup +15.1 ps at SS (``u_eq_column.u_equalizer``'s
                    ``local_operand[2][1]`` to ``low_product[2][14]``,
                    ``runs/r22-setup-func-SS.txt``), +178.2 ps at TT, +228.4
                    ps at FF; func and shift hold +5.7, +5.5 and +0.6 ps at
                    SS, TT and FF; shift setup +2,019.5 ps at SS; every port
                    path met
electrical  passed  worst slew 274.5 ps at SS, 270.7 ps at TT and 282.3 ps at
                    FF against 320 ps
clocks      passed  clock-pin slew 47.8 ps at TT; port register skew 13.0 ps
                    for ``core_clk`` at SS against 47.05 ps, 30.0 ps for
                    ``scan_clk`` in shift against 250 ps
routing     failed  2 M3 corner-spacing violations (section 4); 0 shorts, 0 of
                    149,913 signal nets open, 0 nets above M7
drc         passed  258 rules run on the GDS; GDS and database agree
power       passed  155.2 mW at TT on the workload
ir          passed  1.89% on VDD, 1.96% on VSS (13.7 mV)
bench       open    17 of 18 items: ``test=reset_core`` fails (section 5)
coverage    open    not measured, since ``test=reset_core`` fails
mutants     open    not drawn, since ``test=reset_core`` fails
gatesim     open    22 of 24 items: ``test=reset_core`` on both netlists
=========== ======= ==========================================================

The other checks passed: lock, placement, size, structure, grid, design,
macros, equiv, lvs, crossings, parasitics, corners, exceptions,
constrained, sdc, rtl and goals. The crossing check accepts the new
``rx_clk`` to ``core_clk`` synchronizer under its listed entry.

``make signoff`` exited 1. Its own call of the sign-off command stopped at
once with ``another run is using build/signoff/full``: a dry run
(``make -n signoff``) started a second before had started the same
command, because make runs a recipe that calls ``$(MAKE)`` even under
``-n``. That call ran to the end on the same clone and build with the same
arguments, and its report and ``build/logs/signoff.log`` are the ones
quoted here. Its ``--record`` output was lost, so the figures in
``runs/signoff.csv`` were renewed on the same layout by a later ``signoff
run --only bench,size,placement,routing,power,slack,constrained,exceptions
--record`` with the routing row on the pending list. That run gave the
same 14 figures and the same two routing markers, and ended ``SIGNOFF
PARTIAL`` with bench and routing open on their rows (second part of
``runs/r22-signoff.txt``).

4. Routing
==========

The detailed route ended with 0 violations. The two markers come from the
ECO round, which read func hold -5.1 ps at FF on its own extraction, added
2 delay cells and routed 12 nets in its cut-down copy, which does not hold
corner spacing against the wires it keeps (pending list, rows
``iqc:routing:rules/Corner_Spacing/M3`` and ``eco_splice_spacing``):

::

  Corner Spacing/M3: _036757_ and _233885__clone8_gclk at 270.027 60.648 um
  Corner Spacing/M3: net15769 and u_ifft.g_stage[5].u_stage.g_general.g_flops.u_lane0_delay.stages[48] at 243.207 65.323 um

``_233885__clone8_gclk`` and ``net15769`` are among the 12 nets of the copy.
The round had added no cell in runs r20 and r21. A reroute of the kept
neighbours on the full database, as the detailed-route stage's repair round
does, was not tried.

5. The locked testbench
=======================

The top-level testbench is locked. Its ``test=reset_core`` checks that
every AXI ready and valid output is low at the first ``cfg_clk`` edge after
``core_rst_n`` falls, and fails on case ``reset_core_traffic`` (``an AXI
ready is high in reset``). The port now holds from the third edge, so that
a master that sees its outputs late agrees with it on every handshake (IQC
interface specification, section 3.1). A ready that falls between edges
reaches such a master after the edge, so no design meets both. The other
eleven runs pass on the RTL and on both netlists. Coverage and the mutant
draw need every run to pass and measured nothing; run r21 gave 99.24% of
lines, 99.18% of branches and 28 of 30 and 19 of 20 mutants on the design
before the change.

6. Clocks and the project's checks
==================================

Every check of the project's own passed: the clock reports after the tree
and after routing at SS and FF (``runs/r22-clock-tree-SS.txt``,
``runs/r22-clock-final-SS.txt`` and ``-FF.txt``), the scan shift
simulation (16 chains, 20,767 flops), the four-state simulation (7,024
checks), the floorplan check, the hand-off views, the SLVT share (6.45% of
148,748 logic cells) and the gated share (98.30%, 19,386 of 19,721
``core_clk`` flops) (``runs/r22-shares.txt``). The routed picture is
``runs/r22-route.png``.

The shift balance's routed offsets, measured with
``scripts/shift_medians.tcl`` as in run r21, came to -10.1 ps for
``rx_clk`` and -2.8 ps for ``cfg_clk`` (estimate after the balance +7.6 and
-1.5 ps, routed on the sign-off command's FF extraction -2.5 and -4.3 ps),
within 2.1 ps of the constants (-8.0 and -2.5 ps).

7. Against run r21
==================

===============================  ==================  ==================
Figure                           Run r21 (1.1)       Run r22
===============================  ==================  ==================
func setup WNS, SS               +18.9 ps            +15.1 ps
func and shift hold, SS / FF     +6.5 / +2.0 ps      +5.7 / +0.6 ps
``core_clk`` after the tree, SS  343.6 ps, skew      341.3 ps, skew
(insertion, skew)                33.8 ps             30.4 ps
``core_clk`` after the tree, FF  234.5, 32.9 ps      238.2, 38.4 ps
``core_clk`` routed, SS          341.7, 47.6 ps      325.7, 36.5 ps
``core_clk`` routed, FF          240.3, 47.2 ps      221.9, 31.6 ps
Trunk arrival at the gates,      112.5-115.0 ps,     112.3-116.3 ps,
routed SS, spread                2.5 ps              4.0 ps
Same at FF                       77.0-79.1, 2.0 ps   76.9-80.3, 3.4 ps
``rx_clk``, ``cfg_clk`` routed   176.5, 336.2 ps     176.6, 335.1 ps
SS insertion
Worst slew, FF                   313.0 ps            282.3 ps
Cells, synthesis / placed logic  136,101 / 148,475   136,185 / 148,748
SLVT share                       5.97%               6.45%
Power at TT, workload            155.1 mW            155.2 mW
ECO cells, routed nets           0, 0                2, 12
Routing violations               0                   2
Detailed route                   4,493 s, 42.5 GB    3,800 s, 42.2 GB
Sign-off                         ``SIGNOFF PASS``    ``SIGNOFF FAIL``
                                                     (routing), 4 open
===============================  ==================  ==================

Hold at FF stands 0.6 ps over sign-off's bar after the ECO round's two
delay cells, and those cells brought the routing miss, so a hold margin
ahead of the round, or a round that routes its nets with corner spacing
held, comes first in what follows (pending list).
