.. ============================================================================
.. r11-clean-flow.rst : clean clone with this round's fixes
.. ============================================================================

=================================================
Run r11: clean clone with the fixes after run r09
=================================================

Run r11 is a clean clone of commit 475183a, built by make at 8 threads, that
took in later commits as they were made. Each pull changed the script of one
stage, and make rebuilt from that stage on; no stage ran on a script other
than the committed one.

==========  ==========================  ==============================================
Commit      Stage rebuilt from          Change
==========  ==========================  ==============================================
475183a     synth                       shift-mode hold stage, trunk rule at default
                                        width
64df0e8     pdn                         M8 straps of 0.6 um in every M6 gap
f45f04e     cts                         clock-net repair left out (record of run
                                        r10, section 5)
6421a4a     global_route                hold margin 25 ps (stopped: 15,948 endpoints,
                                        not finished after 35 minutes)
fd36b67,    shift_hold                  shift-mode hold on scan inputs only; hold
fc84aa6                                 margin back to 10 ps
==========  ==========================  ==============================================

The run is therefore that of commit fc84aa6's flow on the RTL of commit
fcf96e6.

1. Stages
=========

================  ==========  ===========  =================================================
Stage             Time        Memory       Result
================  ==========  ===========  =================================================
synth             416 s       0.7 GB       134,020 cells, 17,724.9 um2, 10.6% SLVT
global_place      376 s       2.0 GB
cts               54 s        1.6 GB
timing            1,320 s     3.2 GB       setup -42.0 ps, TNS -321.4 ps, hold -45.5 ps
                                           (placement RC), 1,935 hold buffers
shift_hold        132 s       3.2 GB       539 endpoints, worst -43.5 ps at SS; 551
                                           buffers; after: +26.9 ps SS, +13.0 ps FF
global_route      2,167 s     4.2 GB       no overflow, 822,513 um; setup -76.9 ps, TNS
                                           -603.9 ps, hold +8.2 ps; 663 hold buffers
detail_route      8,574 s     43.2 GB      1 router violation after 64 passes (M2 spacing
                                           at the keep-out's west edge), 596,792 um,
                                           1,399,346 vias, no antenna violation
================  ==========  ===========  =================================================

The detailed route converged in 2 h 14 min (run r09: 3 h 29 min, with 9
violations on the double-width trunk rule left for 55 passes). Its one
violation is an M2 wire of net ``_021314_`` 13 nm from the keep-out's
obstruction at (124.84, 14.26); run r09's M2 spacing violation lay on the
same edge. The picture of the routed layout is ``r11-route.png``.

Timing is at SS with 5% derates, setup uncertainty 28.3 ps and hold
uncertainty 8 ps, in ``func``; hold is the worse of SS and FF.

2. Clock after the tree
=======================

The clock report on the timing database, placement parasitics:

======================================  ==============  ==============  =========
Figure                                  SS              FF              Limit
======================================  ==============  ==============  =========
core_clk arrival at the regional gates  161.1-163.9 ps  104.1-106.7 ps  150 ps
spread at the gates                     2.7 ps          2.6 ps          15 ps
core_clk insertion                      524.1 ps        329.1 ps        350 ps
core_clk skew                           142.9 ps        93.7 ps         80 ps
cfg_clk insertion                       449.8 ps        267.8 ps        350 ps
rx_clk insertion                        224.3 ps        127.5 ps        350 ps
rx_clk skew                             16.2 ps         9.5 ps          80 ps
======================================  ==============  ==============  =========

The gates are reached 11 to 14 ps later than in run r09, since the trunk rule
now keeps the default width: the placement estimate gives the trunk's wires
their width, and double width halved their resistance. The earliest sink,
``u_eq_column.u_reorder.word_count[1]`` at 381.2 ps, sets the skew; the
regional sink means lie between 469.6 and 492.8 ps.

3. Sign-off
===========

After the detailed route the clone ran ``make signoff NUM_THREADS=8
SIGNOFF_ARGS=--record`` with the pending list of commit 7826a79 pulled in
(no stage script changed). The sign-off command took 1,876 s and ended
``SIGNOFF FAIL``: 22 checks passed, among them gatesim, rtl, equiv, lvs,
power, grid, placement, structure, crossings, macros, parasitics, corners,
sdc, constrained and exceptions. DRC and IR passed every item of their own
and failed only on their pending rows, which were removed; with them gone
every miss is on the pending list. It wrote its figures to
``runs/signoff.csv``: 169.17 mW, 22,119 um2 of cells, 596,792 um of wire.

==========  ==================================================================
Check       Result
==========  ==================================================================
ir          static drop 1.89% on VDD and 1.97% on VSS (run r09: 4.26%)
drc         no judged marker in the deck's 96 of 476 windows (run r09: 195)
slack       func setup -26.9 ps at SS on 6 endpoints (TNS -59.6 ps); func hold
            met at SS, TT and FF; shift hold -199.5 ps at SS on 114 endpoints,
            the rx_clk to core_clk crossings into scan flops' D inputs
electrical  1 pin over the 320 ps slew limit at SS, ``scan_out_buffer_14/Y``
            at 333.0 ps (run r09: 7 at SS up to 530.1 ps, 17 at FF)
clocks      86 clock pins over 60 ps at TT, worst 83.8 ps (run r09: 93, 110.2
            ps); port register skew 61.4 ps against 47.05 ps on 1 of 220
routing     1 M2 spacing violation at the keep-out's west edge
==========  ==================================================================

The worst setup path (``r11-setup-func-SS.txt``) runs from
``u_out_buffer.u_rotator.factor[0][14]`` to ``low_product[0][16]``: its
launch flop is clocked at 497.6 ps and its capture flop at 358.6 ps, on two
local-gate branches of the back region, so 139 ps of skew against the path
make the miss. The worst shift hold (``r11-hold-shift-SS.txt``) is the Gray
write pointer into its synchronizer, a D input that captures nothing in
``shift``.

The project's clock report after routing, on the extracted SPEF:

======================================  ==============  ==============  =========
Figure                                  SS              FF              Limit
======================================  ==============  ==============  =========
core_clk arrival at the regional gates  154.9-164.2 ps  103.9-113.7 ps  150 ps
spread at the gates                     9.3 ps          9.8 ps          15 ps
core_clk insertion                      526.8 ps        340.7 ps        350 ps
core_clk skew                           138.6 ps        90.7 ps         80 ps
cfg_clk insertion                       450.3 ps        268.9 ps        350 ps
rx_clk insertion                        223.7 ps        128.1 ps        350 ps
======================================  ==============  ==============  =========

The spread at the gates now meets its limit (run r09: 15.5 ps), and the FF
insertion too; arrival, SS insertion and skew stay missed. The SLVT share is
7.86% of logic cells and 98.30% of ``core_clk`` flops sit behind a regional
gate.

The project's checks in the same make passed where they had passed before:
four-state simulation, floorplan check, hand-off views, and the scan shift
simulation through all 16 chains on the final database (20,761 flops, 1,362
cycles).

4. Setup at global route
========================

Setup at global route is 56 ps worse than run r09's at the same point
(-20.8 ps after that stage's repair, -59.9 ps in its report). The worst
path is again ``u_tracker.correlation_i[17]``: its launch flop hangs on the
back region's ungated registers, whose branch the tree builder padded to the
latest local gate's branch, and its capture flop on an early local gate's
branch. The trees below the regional gates, not the logic, set it (record of
run r10, section 3).

5. First pass, not kept
=======================

Before commit f45f04e the run's timing stage started at -126.2 ps and ended
at -70.8 ps with 12,872 hold buffers. Before commit fd36b67 the shift-mode
stage found 837 endpoints (worst -185.2 ps at SS) and inserted 1,461 delay
cells, some into the rx FIFO's read multiplexer, which ``core_clk`` paths
share, and setup at global route started at -265.4 ps on
``u_rx_fifo.read_data[9]``; that stage's repair brought it to -68.1 ps.

6. Sign-off checks on the timing-stage netlist
==============================================

``signoff run --only rtl,gatesim`` on the synthesized netlist and the timing
database (``r11-rtl-gatesim.txt``) passed every item of both checks: every
bench test from three random starts and from all ones on both netlists, and
21,240 of 21,324 registers proved equal to the RTL, the other 84 compare
points (derotator sums) equal over 64 random runs of 20,000 cycles. Both
failed only on their pending rows, which were removed. The IR check could not
run on the globally routed database (extraction found no routed net).
