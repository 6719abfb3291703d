.. ============================================================================
.. README.rst : run table of the iqc block
.. ============================================================================

===========================================
IQC runs
===========================================

Each run that decided something has a record beside this table. Runs r01 to
r04 used the flow scripts of the working tree at their time. Runs r05, r06
and r08 are clean clones of the named commit, so their figures rebuild from
committed files. Timing is at SS with 5% derates and 3% setup uncertainty,
and hold at FF.

The runs are listed below.

=====  =======  =========  =====  =========  ===========  ======  ========  =====  =================
Run    Commit   Stage      W      WNS (ps)   TNS (ps)     Hold    Overflow  DRC    Area (die, um)
=====  =======  =========  =====  =========  ===========  ======  ========  =====  =================
r01    c37a515  placement  12     -97.5      -11,500.8    n/a     n/a       n/a    301.8 x 179.3
r02    af2c2db  placement  10     -47.4      -807.7       n/a     n/a       n/a    279.7 x 166.3
r03    671ee55  placement  10     -46.5      -602.7       n/a     n/a       n/a    279.7 x 166.3
r04    931a83b  placement  10     -26.1      -136.2       n/a     n/a       n/a    279.7 x 166.3
r05    d0d721b  placement  10     -16.0      -39.2        n/a     n/a       n/a    279.7 x 166.3
r06    0ce7008  placement  10     -16.0      -39.2        n/a     n/a       n/a    279.7 x 166.3
r07    9cee561  timing     10     -75.8      -1,791.5     -28.9   n/a       n/a    279.7 x 166.3
r08    ea0feb2  route      10     -59.9      -898.2       -11.7   0         n/a    279.7 x 166.3
r09    4964a80  sign-off   10     -28.3      -83.8        -17.1   0         10     279.7 x 166.3
r10    475183a  trials     10     n/a        n/a          n/a     n/a       n/a    279.7 x 166.3
r11    fc84aa6  route      10     -76.9      -603.9       +8.2    0         1      279.7 x 166.3
r12    e360e48  GRT        10     -63.7      -598.2       +4.9    0         n/a    279.7 x 166.3
r13    6bf3731  sign-off   10     -25.5      -72.7        +5.1    0         27     279.7 x 166.3
r14    8c17f81  sign-off   10     +0.4       0.0          +4.6    0         33     279.7 x 166.3
r15    f64199d  sign-off   10     +4.5       0.0          +4.9    0         1      279.7 x 166.3
r16    d052805  sign-off   10     +6.3       0.0          +6.1    0         1      279.7 x 166.3
r17    9609651  sign-off   10     +6.3       0.0          +6.1    0         0      279.7 x 166.3
r18    72138c2  sign-off   10     +2.6       0.0          +5.2    0         0      279.7 x 166.3
=====  =======  =========  =====  =========  ===========  ======  ========  =====  =================

Run r18 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit 72138c2, which padded every chain head in shift and added the
useful skew's port-register rule; it ended ``SIGNOFF PASS``, but its
``core_clk`` skew after routing was 81.6 ps at SS, over the specification's
80 ps, so the head rule was taken back and run r17 stays the release
(record of run r18). The trials on run r17's databases that looked for the
cause of the clock report's figure after the tree, and chose run r18's
rules, have a record and no row (record of the clock estimate trials on
run r17). Run r17 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit 9609651, whose detailed-route stage keeps M2 one spacing off the
keep-out's side edges and ends with a repair round; it ended ``SIGNOFF
PASS`` with 28 checks passed, its DRC count is the routing check's (no
violation), and its other figures equal run r16's to 0.1 ps. Its record also
gives the two routing trials on run r16's databases that chose the change
(record of run r17). Run r16 is ``make signoff`` on a clean checkout of commit d052805, with the
useful skew at the launch leaves, the clock nets that drive clock cells on
M4 to M7 and the ECO round's new hold repair; its row gives the sign-off
command's figures, and its DRC count is the routing check's one M2 spacing
violation at the keep-out's west edge, which the detailed router left (no
judged marker in the deck's sampled windows). Its ECO round changed no cell,
and every clock target passed after routing at SS and FF (record of run
r16). Run r15 routed commit f64199d's crossing margin from run r14's timing
database and finished with the ECO scripts of commit d052805; its row gives
the sign-off command's figures on that layout, and its DRC count is the one
corner-spacing marker of the ECO round's copy (record of run r15).
Run r10 is a set of trials on run r09's databases (shift-mode hold, power grid, ECO, tree options and the clock-net repair), with no figures of its own in this table. The ECO trial on run r11's databases, with its own record, gives the ECO round's figures on run r11's routed database; it is not a run of its own either. A trial of the shift-mode balance on run r11's databases has a record and no row. Run r11 is a clean clone built with this round's fixes; its row gives global route with estimated parasitics (record of run r11). Run r13 is the release run, ``make signoff`` on a clean checkout of commit 6bf3731; its row gives the sign-off command's figures on extracted parasitics (setup at SS, hold at FF in ``func``), and its DRC count is the routing check's 27 markers, all from the ECO round's splice, on which the deck's 6 markers in its sampled windows also lie (record of run r13). Run r14 is ``make signoff`` on a clean checkout of commit 8c17f81, with useful skew at the last setup misses, the shift balance at its routed offsets, the chain heads' hold margin and design repair at global route with ``scan_en`` free; its row gives the sign-off command's figures in the same way, and its DRC count is the routing check's 33 markers, again all from the ECO round's splice (record of run r14). The ECO routing trials on run r13's databases (the detailed router on the routed block, and a whole detailed route of the ECO database) have a record and no row. Run r12 is a clone of the main branch rebuilt from the clock stage after the clock review, with the netlist of commit 22c7c81; its row gives global route with estimated parasitics, and it was not detail-routed (record of run r12). The clock tree trials before it ran on run r11's and run r12's placements and have a record of their own. Run r09 is a clean clone signed off by ``make signoff``. Its row gives the
sign-off command's figures on extracted parasitics: setup at SS and hold at FF
in ``func``. In ``shift`` hold misses by 175.7 ps at SS, and the deck's
sample found 195 DRC markers besides the router's 10 violations (record of
run r09). The record of the sign-off trial on run r08 gives that database's
verdict and the fixes that followed. WNS and TNS are those of ``core_clk``. Runs r01 to r06 have ideal clocks.
Run r07 is a set of clock tree trials on run r06's placed database, and its
row gives the last trial after repair, which was then allowed to break setup
while repairing hold. Run r08 is a clean clone built by make. Its row gives
global route with estimated parasitics, hold at FF. The files beside the
records are report excerpts of run r08: the heads of the clock report after
the tree at SS and FF (``scripts/clock_report.tcl``) and the global route's
congestion report. ``rx_clk`` and ``cfg_clk`` had no
failing endpoint in any run. Run r06 repeats r05 from a clean clone with the
four-state simulation and the gated-flop share check added to CI. Its figures
equal r05's exactly, and 19,384 of 19,719 ``core_clk`` flops (98.30%) sit
behind a regional gate.
