.. ============================================================================
.. r18-chain-heads.rst : every chain head padded, and the skew it cost
.. ============================================================================

=================================================================
Run r18: every chain head padded in shift
=================================================================

Run r18 is ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` on a clean
clone of commit 72138c2, started at 12:55 UTC with an empty build folder
and no change to the checkout during the build. Against run r17 it changes
two rules (IQC design review, UR-3 and UR-7):

- The useful-skew stage leaves any leaf that clocks a register on a port
  path (``port_registers`` in ``flow/common.tcl``).
- The shift-hold stage finds every chain's head from its ``scan_in`` port
  (``chain_heads``) and gives each one delay cells up to 75 ps of hold
  slack, where run r17 padded only the heads on their port buffer's net.

Both rules were tried first on run r17's databases (record of the clock
estimate trials on run r17, section 5). The run ended ``SIGNOFF PASS``, but
the project's clock report after routing failed on the ``core_clk`` skew,
so the second rule was taken back (commit f95a3ff) and run r17 stays the
release.

1. Stages
=========

================  ==========  ===========  =================================================
Stage             Time        Memory       Result
================  ==========  ===========  =================================================
synth to place    865 s       2.0 GB       as in run r17
cts               510 s       2.1 GB       database byte for byte run r17's
timing            1,557 s     3.0 GB       409 registers on port paths; the same seven
                                           leaves moved at the same size; database byte
                                           for byte run r17's
shift_balance     77 s        2.7 GB       database byte for byte run r17's
shift_hold        404 s       3.2 GB       16 chain heads, 18 delay cells (run r17: 5
                                           heads, 7 cells); 206 crossing endpoints, 537
                                           cells; shift hold +22.3 ps at SS, +15.0 ps at
                                           FF
global_route      1,315 s     4.0 GB       no overflow; setup -25.1 ps, hold +2.9 ps
                                           (run r17: -28.7 and +9.5 ps)
detail_route      3,845 s     41.8 GB      37,546, 3,752, 2,186, 50, 2, 2, then 0
                                           violations; 574,682 um, 1,360,867 vias; the
                                           repair round had nothing to do
eco               411 s       4.3 GB       func setup +2.6 ps at SS, hold +5.2 ps at FF;
                                           no cell changed
finish, gds,      971 s       2.2 GB
views
================  ==========  ===========  =================================================

The whole ``make signoff`` took 3 h 2 min, to 15:57 UTC. The ``make``
target ends with an error, since both clock reports fail (section 3).

2. Sign-off
===========

The run ended ``SIGNOFF PASS iqc: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. Its figures against run r17's:

==========================  ===========================  ===========================
Item                        Run r18                      Run r17
==========================  ===========================  ===========================
func setup at SS            +2.6 ps (``queue_freq[5]``   +6.3 ps, same path
                            to ``landing_step[31]``)
func and shift hold         +20.0, +10.9, +5.2 ps at     +19.6, +13.8, +6.1 ps
                            SS, TT, FF
Worst slew                  309.9 ps at SS, at           284.7 ps at SS, at
                            ``shift_head_1131975/A``     ``shift_head_231966/A``
Clock-pin slew at TT        51.0 ps                      47.8 ps
Port register skew          15.1 ps for ``core_clk``     14.9 ps
Routing                     0 violations, 0 shorts       0 violations, 0 shorts
Power, IR drop              155.1 mW; 1.89%, 1.96%       155.1 mW; 1.89%, 1.96%
Coverage, mutants           as in run r17                99.25/99.18%, 28/30,
                                                         19/20
==========================  ===========================  ===========================

The record check wrote run r18's figures to ``runs/signoff.csv`` in the
run's own clone; the committed file keeps run r17's, since run r18 is not
the release.

3. Clocks and the chain heads
=============================

The clock report after the tree reads as in run r17 (353.7 ps of
``core_clk`` insertion at SS, failing), since the databases up to the
shift-hold stage are the same. After routing at SS
(``runs/r18-clock-final-SS.txt``):

===============================  ==============  ==============  ========
Item                             Run r18         Run r17         Limit
===============================  ==============  ==============  ========
Gates, arrival at CLK            113.7-115.9 ps  113.7-115.8 ps  150 ps
``core_clk`` insertion           333.3 ps        328.3 ps        350 ps
``core_clk`` skew                81.6 ps (FAIL)  78.1 ps         80 ps
front region, latest sink        333.3 ps        328.3 ps
``rx_clk``, ``cfg_clk``          178.2, 335.3    178.2, 335.8    350 ps
``cfg_clk`` match                2.0 ps          7.5 ps          40 ps
===============================  ==============  ==============  ========

At FF the report passes (224.1 ps, skew 55.2 ps). The skew runs from
``u_derotator.queue_phase[24]`` (251.6 ps, a useful-skew launch register)
to ``u_fft.g_stage[7].u_stage.out_data[39]`` (333.3 ps). The 18 head cells
changed the placement near the scan inputs, and with it the detailed
routing: the front region's latest sink came 5.0 ps later and the landing
registers' setup 3.7 ps worse. Run r17's 1.9 ps of skew margin, and its
6.3 ps of setup slack, do not survive a change of the routing of this size
(IQC design review, UR-2).

Every head's hold slack in ``shift`` at FF after routing: 64.0 ps (chain
3) to 125.9 ps (chain 13), against 25.4 to 83.8 ps in run r17. The worst
slew of the run, 309.9 ps against 320 ps, is at one of the new head cells'
inputs. The rule does what UR-7 asked, but it was taken back until the useful-skew stage
keeps a skew margin; from commit f95a3ff the stage pads the heads on their
port buffer's net as in run r17 and reports every head. On run r17's
shift-balance database that stage writes a database byte for byte run
r17's, and run r18's timing database, with the port-register rule, is
byte for byte run r17's too, so the commit that follows rebuilds run r17's
design.

The scan shift simulation (16 chains, 20,761 flops, no memory enable in
shift), the four-state simulation, the floorplan check, the views, the
gated share (98.30%) and the SLVT share (6.14% of 148,339 logic cells)
passed.
