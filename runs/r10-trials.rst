.. ============================================================================
.. r10-trials.rst : shift-mode hold, power grid, ECO and tree trials
.. ============================================================================

===========================================
Run r10: trials on run r09's databases
===========================================

Run r10 is a set of trials on the databases of run r09, each aimed at one of
run r09's sign-off misses, and one on the placed database of run r11. Three
of them changed the flow (commits 475183a, 64df0e8 and f45f04e); the other
two are recorded because they decided against a change. All ran at 4 threads
or fewer beside other work.

1. Hold in shift mode
=====================

Run r09 failed hold in ``shift`` by up to 175.7 ps at SS on 52 paths between
the ``rx_clk`` and ``core_clk`` trees, which ``scan_clk`` drives in that mode.
``flow/shift_hold.tcl`` (commit 475183a) was run on run r09's timing
database: the shift SDC in a session of its own, ``scan_en`` left free,
placement parasitics, SS and FF loaded.

============  ==========  ==========  ==============
Point         Hold SS     Hold FF     Setup SS
============  ==========  ==========  ==============
before        -135.5 ps   -76.9 ps    +1,941.3 ps
after         +17.4 ps    +11.2 ps    +1,937.0 ps
============  ==========  ==========  ==============

The repair found 828 failing endpoints (TNS -6,483.9 ps at SS) and inserted
1,370 delay buffers (+0.5% area) in 163 s; detailed placement then moved no
cell more than 7.3 um. The stage now stands between ``timing`` and
``global_route``.

2. Power grid
=============

Run r09's static drop was 4.26% on VDD at the north-east memory, and commit
0bf0e6e had since cut each M5-to-M8 stack to six cut rows to clear M6.W.2.
The grid was rebuilt on run r09's final database in variants, each analysed
with OpenROAD's ``analyze_power_grid`` on the M9 straps, with run r09's
instance powers from the sign-off power report plus 3 mW for each
``fakeregfile_128x64`` and 5 mW for each ``fakeram_256x128``. This is a
design exploration, not a check: the analysis script is not kept, and the
sign-off command's IR check on the next full run gives the figure of record.
The base case gave 4.20% where the sign-off had 4.26%.

===========  ==================================================  ===========
Variant      M8 per net, stack                                   VDD drop
===========  ==================================================  ===========
base         1.6 um every 21.6 um, full stack (run r09)          4.20%
six rows     1.6 um every 21.6 um, six rows (commit 0bf0e6e)     6.16%
10.8         1.6 um every 10.8 um, six rows                      2.85%
10.8, M5     as 10.8, with M5 straps every 2.7 um on macros      2.83%
10.8, M9     as 10.8, with M9 every 10.8 um                      2.57%
10.8 full    1.6 um every 10.8 um, full stack                    1.80%
7.2          1.6 um every 7.2 um, six rows                       3.51%
5.4          1.6 um every 5.4 um                                 failed
0.6 um       0.6 um every 5.4 um, full stack (7 rows)            1.88%
0.6 um, six  0.6 um every 5.4 um, six rows                       1.99%
===========  ==================================================  ===========

The drop was set by the stacks' cut count and by M5 runs between M8 straps,
and fell most at the north and south edges. At 7.2 um and 5.4 um with 1.6 um
straps, M8 straps of one net lay over M6 straps of the other, so the grid
generator left stacks out, and at 5.4 um a net did not connect (PSM-0069).
The last two keep both M8 straps of a pitch inside the gap between M6 pairs,
and a 0.6 um strap bounds the stack to seven rows, so its M6 landing stays
under the deck's 640 nm. The grid of commit 64df0e8 is the 0.6 um variant.

Its power grid alone, built on the scan database of the next full run,
streamed and checked with the kit's deck for the upper layers, showed 2
V4.M5.AUX.2, 10 V5.M6.AUX.2 and 8 V7.M8.AUX.2 markers and no other class;
the six-row grid of commit 0bf0e6e showed 2, 8 and 6 of the same, and run
r09's grid 747 M6.W.2 besides. None of these three classes was among the
sign-off DRC misses of run r09.

3. ECO on the routed database
=============================

``flow/eco.tcl`` (setup and hold repair in ``func`` on extracted
parasitics, new and resized cells legalized with the rest locked, their nets
unrouted, incremental global and detailed route; committed after the trial
with only a header note added, and run alone by ``make eco``) was run on run
r09's detailed-route database with its parasitics from ``flow/extract.tcl``
(64 s).

- Setup repair without buffering resized 17 cells (2 up, 15 to another
  threshold voltage) and left the worst path at -28.4 ps (from -28.3 ps): it
  is set by 110 ps of skew between the back region's ungated registers and a
  local gate's branch, not by the logic.
- Hold repair found 99 endpoints (worst -25.4 ps) and left +5.0 ps with 97
  buffers; 147 nets lost their wires.
- The incremental detailed route took 18 minutes for pin access at 4
  threads, and its first pass then worked over the whole die, reaching
  35.5 GB after 12.7 minutes. It was stopped there, since the next full run
  needed the memory for its own detailed route.

An ECO round therefore costs about one first pass of the full router on this
block. No ECO stage is part of the flow yet, and the routed slack is the
flow's own.

4. Tree builder's level balancing
=================================

``clock_tree_synthesis -balance_levels`` was added to the tree stage of
commit 475183a and run on run r09's placed database beside the same stage
without it, each followed by the clock report at SS on placement parasitics.
The two reports were equal to the last digit: gates reached at 164.0 to
166.8 ps, ``core_clk`` insertion 574.1 ps and skew 265.8 ps before the root
padding of the timing stage. The option was not kept.

5. Clock-net repair
===================

Commit 1b2f6f2 had added ``repair_clock_nets -max_wire_length 40`` after the
tree builder, to bring every clock pin under the 60 ps slew limit at TT. Run
r11's first pass through the timing stage started setup repair at -70.8 ps,
where run r09 had started at -18.6 ps, and inserted 12,872 hold buffers. The
tree stage was then run three times on run r11's placed database, each
followed by the clock report at SS on placement parasitics:

==========================================  ============  ========  ==========
Tree stage                                  Latest sink   Skew      Gates
==========================================  ============  ========  ==========
with the repair (commit 475183a)            579.0 ps      259.9 ps  164.1-166.8
with the repair, ``BUFx12f`` only           569.9 ps      256.1 ps  164.1-166.8
without the repair                          528.3 ps      237.5 ps  164.1-166.8
==========================================  ============  ========  ==========

The repair put 100 buffers on 54 clock nets and the builder did not balance
the branches again, so the latest sinks moved 42 to 51 ps later. Skew here
is before the timing stage pads the ungated tap and ``cfg_clk``. Commit
f45f04e leaves the repair out, and run r11 was restarted from the tree stage.
