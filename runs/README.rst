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
r19    62a6325  sign-off   10     +11.9      0.0          +5.1    0         9      279.7 x 166.3
r20    9fc417f  sign-off   10     +17.5      0.0          +1.4    0         0      279.7 x 166.3
r21    c746a09  sign-off   10     +18.9      0.0          +2.0    0         0      279.7 x 166.3
r22    0ccf3a5  sign-off   10     +15.1      0.0          +0.6    0         2      279.7 x 166.3
r23    8e8427b  sign-off   10     +15.1      0.0          +0.85   0         0      279.7 x 166.3
=====  =======  =========  =====  =========  ===========  ======  ========  =====  =================

Each run has one note below, and its record holds the detail. WNS and TNS
are those of ``core_clk``; ``rx_clk`` and ``cfg_clk`` had no failing
endpoint in any run. Runs r01 to r06 have ideal clocks, and the other rows
give the stage named in the table: global route with estimated parasitics,
or the sign-off command's figures on extracted parasitics (setup at SS, hold
at FF in ``func``), with its routing check's DRC count.

r01
   First placement at ``FFT_WIDTH`` 12 (record of run r01).
r02
   ``FFT_WIDTH`` 10, the width kept since (record of run r02).
r03
   Operand copies in the equalizer (record of run r03).
r04
   Reset synchronizers at the ports (record of run r04).
r05
   Clean clone of commit d0d721b through placement (record of run r05).
r06
   Repeat of run r05 from a clean clone with the four-state simulation and
   the gated-flop share check added to CI. Its figures equal run r05's, and
   98.30% of the ``core_clk`` flops sit behind a regional gate.
r07
   Clock tree trials on run r06's placement. The row gives the last trial
   after repair, which was then allowed to break setup while repairing hold
   (record of run r07).
r08
   Clean clone built by make through the whole flow, with report excerpts
   of the clock report and the congestion report beside the record (record
   of run r08). A sign-off trial on its database has a record and no row.
r09
   ``make signoff`` on a clean clone. Hold in ``shift`` missed by 175.7 ps
   at SS, and the deck's sample found 195 DRC markers besides the router's
   10 violations (record of run r09).
r10
   Trials on run r09's databases: shift hold, power grid, ECO, tree options
   and the clock-net repair, with no figures of its own (record of run r10).
r11
   Clean clone with the fixes after run r09 (record of run r11). An ECO
   trial and a shift balance trial on its databases have records and no row.
r12
   Rebuild from the clock stage after the clock review with the netlist of
   commit 22c7c81, not detail-routed (record of run r12). The clock tree
   trials before it have a record of their own.
r13
   Release run, ``make signoff`` on commit 6bf3731. Its 27 DRC markers all
   come from the ECO round's splice (record of run r13). The ECO routing
   trials on its databases have a record and no row.
r14
   ``make signoff`` on commit 8c17f81: useful skew at the last setup misses,
   the shift balance at routed offsets, the chain heads' hold margin and
   design repair at global route with ``scan_en`` free. Its 33 DRC markers
   again come from the splice (record of run r14).
r15
   Commit f64199d's crossing margin routed from run r14's timing database
   and finished with the ECO scripts of commit d052805, one corner-spacing
   marker in the ECO copy (record of run r15).
r16
   ``make signoff`` on commit d052805: useful skew at the launch leaves,
   clock nets that drive clock cells on M4 to M7 and a new hold repair in
   the ECO round. Every clock target passed after routing, and one M2
   spacing violation stayed at the keep-out's west edge (record of run r16).
r17
   Release 1.0, ``make signoff SIGNOFF_ARGS=--record`` on commit 9609651:
   M2 bands at the keep-out and a repair round after detailed routing.
   ``SIGNOFF PASS`` with 28 checks and no routing violation; the clock
   report after the tree failed at 353.7 ps (record of run r17). The trials
   on its databases that traced that figure have a record and no row.
r18
   ``make signoff SIGNOFF_ARGS=--record`` on commit 72138c2, with every
   chain head padded in shift. ``SIGNOFF PASS``, but the ``core_clk`` skew
   after routing was 81.6 ps at SS, so it was not adopted (record of run
   r18).
r19
   ``make signoff SIGNOFF_ARGS=--record`` on commit a30f23e, restarted at
   the shift-hold stage on commit 62a6325: adders mapped on their own,
   trunk at its rule in the estimate, no useful skew, shift balance at FF,
   every chain head padded. Func setup +11.9 ps and ``core_clk`` skew 47.6
   ps after routing, every project check passed, but ``SIGNOFF FAIL`` on
   routing and DRC (the ECO round's cut-down routing) and on one chain-end
   net's slew (record of run r19). The trials that chose its changes have a
   record and no row.
r20
   Release candidate. ``make signoff SIGNOFF_ARGS=--record`` on commit 93648ba
   (ECO round on sign-off's hold only, slew swaps with a stop, setup swaps
   to 15 ps), stopped by the round's new slew check on one ``scan_en`` net
   at FF, and restarted at the global-route stage on commit 9fc417f (slew
   margin 20%). ``SIGNOFF PASS``, every project check passed, ``make``
   exited 0; func setup +17.5 ps at SS after 54 SLVT swaps, hold +1.4 ps at
   FF, no ECO cell (record of run r20, with the trial of the round on run
   r19's routed database).
r21
   Release 1.1. ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
   commit c746a09 from an empty build folder, with no stop: ``SIGNOFF
   PASS``, every project check passed, ``make`` exited 0 in 3 h 26 min.
   Databases byte for byte run r20's up to the clock tree; func setup +18.9
   ps at SS after 54 SLVT swaps, hold +2.0 ps at FF, worst slew 313.0 ps at
   FF after one slew swap, no ECO cell (record of run r21, with the shift
   balance's offsets measured on runs r17, r20 and r21).
r22
   Clocked reset synchronizers where a reset is a term of logic that it
   does not clear. ``make gds`` on a clean clone of commit 0ccf3a5 from an
   empty build folder, then ``make signoff SIGNOFF_ARGS=--record``:
   ``SIGNOFF FAIL`` on routing (2 M3 corner-spacing violations from the
   ECO round's cut-down routing of its 2 hold delay cells), with bench,
   coverage, mutants and gatesim open on the locked testbench's
   ``test=reset_core``, which checks the AXI reset rule that the change
   replaces; every project check passed. Func setup +15.1 ps at SS, hold
   +0.6 ps at FF, ``core_clk`` skew 36.5 ps at SS (record of run r22).
r23
   The ECO round routed in the whole block, with a rule check. ``make
   signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 8e8427b from
   an empty build folder: every check passed but run r22's stale pending
   routing row; with the row removed (commit 2363bb3), a second ``make
   signoff`` on the same clone and build, no stage rebuilt: ``SIGNOFF
   PASS``, every project check passed, ``make`` exited 0. Databases byte for
   byte run r22's up to the detailed route; 2 ECO delay cells, 4 nets
   routed, 0 routing violations; func setup +15.1 ps at SS, hold +0.85 ps
   at FF (record of run r23).
