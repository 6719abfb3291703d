.. ============================================================================
.. r15-eco-round.rst : crossing margin routed, and the ECO round's hold repair
.. ============================================================================

=======================================================
Run r15: crossing margin routed, ECO hold repair
=======================================================

Run r15 routes the shift hold stage's crossing margin of commit f64199d
(IQC clocking, section 6.3) and then takes the ECO round on the routed
block. It is not a release run: it was started from run r14's timing
database (the stages up to ``timing`` are those of commit 8c17f81, which
f64199d does not change), and its ECO round ran with the ECO scripts of
commit d052805, copied into the checkout after the round of f64199d had
stopped. The clock nets were routed on every layer, as in run r14, so the
copied scripts were given that layer range. All runs used 8 threads.

1. Stages to detailed route
===========================

==============  ==========  ===========  ==================================================
Stage           Time        Memory       Result
==============  ==========  ===========  ==================================================
shift_balance   73 s        2.7 GB       as run r14
shift_hold      97 s        1.5 GB       6 chain heads, 8 delay cells; 211 crossing
                                         endpoints into ``core_clk`` under 40 ps of hold
                                         slack at FF, 553 delay cells, none left on a
                                         guarded net; after: +22.3 ps at SS, +15.0 ps at FF
global_route    1,215 s     4.0 GB       design repair: 19 slew misses, 28 buffers in 18
                                         nets; setup -34.5 ps, TNS -366.1 ps, hold +5.7
                                         ps; 190 hold buffers
detail_route    3,294 s     41.8 GB      no violation after 7 passes (37,802, 3,888,
                                         2,209, 30, 1, 1, 0), no antenna violation
==============  ==========  ===========  ==================================================

2. ECO round
============

With the scripts of commit f64199d the functional session stopped. The
routed block missed functional setup by 2.1 ps at SS and hold by 0.2 ps at
FF. The setup swaps (19) passed, and the resizer's hold repair then stopped
on the extracted parasitics::

    [ERROR EST-0104] inconsistent parasitics state

No earlier run had reached the functional hold repair after routing. In
commit d052805 the functional session repairs hold as the shift session
does: threshold swaps from SLVT to LVT on the hold path first
(``vt_swap_hold``, no new wire), then delay cells on the failing endpoint's
own input within its setup slack (``fix_endpoint``). A first form of that
change stopped with the same error at its first delay cell, because the
swaps had left the resizer a list of nets to estimate; the parasitics are
now estimated again before the extracted ones are read back after each set
of swaps. With the scripts of commit d052805 the round passed:

==========  ========  ===========  ==================================================
Session     Time      Memory       Result
==========  ========  ===========  ==================================================
func        399 s     6.1 GB       setup -2.1 to +4.5 ps at SS by 19 swaps to SLVT;
                                   hold -0.2 to +3.4 ps at FF by 1 delay cell; no
                                   hold swap (12 cells tried, none SLVT with setup
                                   slack to give)
shift       230 s     5.8 GB       hold +3.4 to +5.1 ps at FF: 4 endpoints, 4 delay
                                   cells, none left; no hold swap (10 cells tried)
route       139 s     4.2 GB       28 nets in a copy of 4.0% of the die, 0 router
                                   violations
splice      46 s      1.2 GB
reports     313 s     3.4 GB       func setup +4.5 ps, hold +4.9 ps at FF; shift hold
                                   +24.1 ps at SS, +4.9 ps at FF
==========  ========  ===========  ==================================================

The crossing margin took the shift hold misses after routing from 55
endpoints (run r14) to 4, and the round's routed nets from 235 to 28.

3. Sign-off checks on the layout
================================

``signoff run signoff/iqc.toml --only routing,drc,slack,electrical,clocks``
on this layout, with the pending list of commit f64199d:

==========  ==========================================================
Check       Result
==========  ==========================================================
slack       every item passed; func setup +4.5 ps at SS, +199.8 ps at
            TT, +262.3 ps at FF; func hold +24.9, +13.6 and +4.9 ps;
            shift hold +22.2, +13.6 and +4.9 ps. The check failed only
            on its stale pending row.
electrical  every item passed; failed only on its stale pending row
drc         no judged marker in the 96 sampled windows; failed only on
            its stale pending row
clocks      passed; clock-pin slew 51.7 ps at TT, port register skew
            37.0 ps
routing     1 corner-spacing marker on M3, between ``net19560`` (a net
            of the round's copy) and a held net, at (150.26, 161.02) um
==========  ==========================================================

The one routing marker is of the kind that the copy's router leaves
(IQC verification plan, section 7): it does not hold a new wire to corner
spacing against held shapes. The run kept the capture-side useful skew of
commit 8c17f81, so the clock targets miss as in run r14.
