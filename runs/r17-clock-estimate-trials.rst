.. ============================================================================
.. r17-clock-estimate-trials.rst : the clock estimate after the tree
.. ============================================================================

=================================================================
Trials on run r17's databases: the clock estimate after the tree
=================================================================

The project's clock report after the tree (timing stage, placement
parasitics, clock wires estimated as M5) reads ``core_clk`` insertion 353.7
ps at SS against the specification's 350 ps, while the same tree reads
328.3 ps after routing (record of run r17). These trials look for the cause
and for a change that lowers the figure after the tree without costing
setup, skew or the routed figures. They ran on run r17's build folder
(commit 9609651): queries at 2 to 4 threads, each in a session of its own
with one corner loaded, and stage trials that ran ``flow/cts.tcl`` and
``flow/timing.tcl`` of commit b16701a with one setting changed, from run
r17's placed database, at 4 threads. No trial changed the flow. Section 5
gives two queries for the chain heads and the port registers, which chose
the changes of run r18.

1. Where the estimate departs from the routed tree
==================================================

Latest rising arrivals in ps at SS, on the timing database with placement
parasitics and on the final database with extracted parasitics, along the
path to ``u_fft.g_stage[1].u_stage.g_general.u_multiplier.k1_high[15]``,
the latest sink after the tree:

=================================  ============  =======  ========
Pin                                Cell          After    Routed
                                                 tree
=================================  ============  =======  ========
``clock_trunk_root/A``             ``BUFx12f``   26.9     26.1
``clock_trunk_root/Y``                           47.7     44.5
``clock_trunk_hub/A``              ``BUFx16f``   65.1     57.9
``clock_trunk_hub/Y``                            97.1     87.3
``clock_branch_front/A``           ``BUFx12f``   104.2    92.8
``clock_branch_front/Y``                         125.4    112.3
``u_cg_front.u_icg/CLK``           ``ICGx5``     130.1    115.8
``u_cg_front.u_icg/GCLK``                        152.1    136.9
``clock_pad_front_1_1/Y``          ``BUFx12f``   167.6    152.5
``clock_root_front/Y``             ``BUFx16f``   197.3    180.1
``clock_level1_front_2/Y``         ``BUFx16f``   242.0    219.4
``clock_level2_front_35/Y``        ``BUFx8``     306.6    278.5
``_231180__clone8/GCLK``           ``ICGx5``     352.1    322.8
sink ``CLK``                       ``SDFHx1``    353.7    326.3
=================================  ============  =======  ========

Of the 27.4 ps gap at this sink, 14.3 ps lie in the trunk and 13.1 ps in
the front tree. The trunk's nets were read from the final database and its
SPEF:

==========================  =========  ==============================  =======  ===========
Net                         Length     Layers (um)                     Cap      Cap per um
==========================  =========  ==============================  =======  ===========
``clock_trunk_root_out``    96.2 um    M5 77.6, M4 18.2                10.5 fF  0.109 fF
``clock_trunk_hub_out``     121.9 um   M6 66.2, M5 35.1, M4 18.6       13.4 fF  0.110 fF
``clock_branch_front_out``  39.2 um    M4 38.6                         4.3 fF   0.110 fF
==========================  =========  ==============================  =======  ===========

The rest of each net is short M2 and M3 pieces at its pins. The root net's
extracted resistance, 1,969 ohm, is that of the estimate's M5
(19.3 ohm/um in the kit's layer table), but its capacitance per micron is
64% of the estimate's 0.172 fF/um: the trunk's non-default rule doubles the
spacing to its neighbours, which the estimate does not know. The hub's
input slew follows, 56.2 ps after the tree and 43.8 ps routed.

2. Trunk cell sizes
===================

Arrivals at the gates' clock pins in ps at SS on the timing database, with
the root and hub buffers replaced (SLVT cells) and the parasitics estimated
again:

===================  ===================  =======  =======  =======  =======  ==========
Root buffer          Hub buffer           front    eq       back     coef     Hub slew
===================  ===================  =======  =======  =======  =======  ==========
``BUFx12f`` (built)  ``BUFx16f`` (built)  130.1    131.4    131.3    127.1    56.2
``BUFx16f``          ``BUFx16f``          131.4    132.6    132.5    128.4    54.6
``BUFx24``           ``BUFx16f``          134.7    136.0    135.9    131.7    53.4
``BUFx24``           ``BUFx24``           138.5    139.5    139.4    135.5    53.4
``BUFx12f``          ``BUFx24``           133.9    135.0    134.9    130.9    56.3
===================  ===================  =======  =======  =======  =======  ==========

Each larger cell reads 1.3 to 8.4 ps later: the root multiplexer and the
root buffer see the larger input. The built sizes are the fastest here.

3. Leaf clusters and level sizing
=================================

=====================================  ========  ===========  ===========  ==========  ============
Trial                                  Clones    Insertion    Skew         Landing     ``cfg_clk``
                                                 SS (FF)      SS (FF)      setup       insertion
=====================================  ========  ===========  ===========  ==========  ============
Run r17 (clusters of 24 flops)         997       353.7        78.3         +11.7       334.2
                                                 (239.8)      (55.0)
A: clusters of at most 16 flops        1,326     358.7        81.1         +2.6        349.7
                                                 (247.9)      (61.0)
C: clusters of at most 12 flops        1,658     357.6        83.1         +13.6       348.1
                                                 (243.3)      (57.4)
=====================================  ========  ===========  ===========  ==========  ============

Figures are the clock report's after the timing stage, and landing setup is
the useful-skew stage's worst endpoint after its sizing, at SS. Smaller
clusters took 3 to 5 ps off every tree's median before the common pad, and
the latest leaves in the clock stage from 336.7 to 332.2 ps (front) and
352.1 to 343.0 ps (back) in trial A, but after the timing stage the front
region's mean was 347.7 ps against 345.8 ps, the insertion 5 ps later and
the skew past its limit. Trial B sized each level-2 cell for the latest
output of its leaves at their fastest size, in place of the mean of its
driven pins: in the clock stage the leaf targets and the latest leaves came
within 1.7 ps of run r17's (back 351.0 against 352.1 ps, front 336.4 against
336.7 ps), since the latest leaves already sit behind level-2 cells at
their fastest size, and the trial was stopped there.

4. The useful-skew buffers on the front root net
================================================

The seven useful-skew buffers (``BUFx12f`` SLVT) hang on the front tree's
root net beside its three level-1 buffers. With their inputs disconnected,
the root buffer's delay fell from 29.2 to 22.1 ps and the latest sink from
353.7 to 346.3 ps: the useful skew delays all 6,721 front sinks by about 7
ps, and the front region holds the latest sink.

A feed buffer on the root buffer's input net (after the common pad),
beside the root buffer, driving the seven buffers in place of the root
net, with the seven at the built size:

=============  =========  ==========  ======  ==================
Feed (SLVT)    Root       Latest      Skew    Worst setup slack
               buffer     sink
=============  =========  ==========  ======  ==================
none (built)   29.2       353.7       78.3    9.3
``BUFx16f``    22.7       348.2       84.9    9.3
``BUFx12f``    22.7       348.2       85.5    9.3
``BUFx10``     22.4       347.3       79.4    9.3
``BUFx8``      22.3       347.0       74.5    6.3
``BUFx6f``     22.4       347.3       77.8    9.3
=============  =========  ==========  ======  ==================

The useful-skew stage chooses the seven buffers' size by the landing
registers' slack, so that size was swept too, without a feed and with the
``BUFx6f`` feed; landing slack is the worst over the 31
``u_derotator.landing_step`` D inputs, read on the timing database after
the stage's setup repair:

====================  =================  ==================
Useful-skew buffers   No feed            ``BUFx6f`` feed
                      slack / skew       slack / skew
====================  =================  ==================
``BUFx4`` LVT         -27.8 / 44.1       -13.5 / 61.3
``BUFx4`` SLVT        -15.8 / 54.3       -3.5 / 69.7
``BUFx6f`` LVT        -4.3 / 64.5        3.1 / 74.8
``BUFx6f`` SLVT       4.2 / 72.0         9.9 / 80.6
``BUFx8`` LVT         -8.7 / 58.3        3.0 / 73.0
``BUFx8`` SLVT        -0.3 / 65.9        9.7 / 78.9
``BUFx12f`` LVT       5.8 / 72.0         4.4 / 73.0
``BUFx12f`` SLVT      12.6 / 78.3        9.9 / 77.9
``BUFx16f`` LVT       4.3 / 69.8         3.4 / 71.1
``BUFx16f`` SLVT      11.0 / 76.0        8.6 / 75.9
====================  =================  ==================

With the feed, the insertion after the tree is 347.3 ps at every size, but
the best landing slack is 9.9 ps against 12.6 ps without it, and the stage
as it stands, with no skew bound, could as well take the ``BUFx6f`` SLVT
size at 80.6 ps of skew as the ``BUFx12f`` SLVT size at 77.9 ps. Without the
feed, the captures in the front region arrive later, which the landing
registers' setup uses. The feed was not adopted: run r17's func setup at
sign-off is +6.3 ps at SS, which the feed would cut by about 2.7 ps, while
the insertion that the specification limits is the routed one (328.3 ps,
21.7 ps of margin), and the figure after the tree is the project's own
estimate. The trade stays in the pending list.

5. Chain heads and port registers
=================================

Every chain head, found from its ``scan_in`` port through the port buffer
and the repair or hold buffers ahead of it, with its hold slack in
``shift`` at FF (``scan_en`` free): after the shift-hold stage on placement
parasitics, and after routing on extracted parasitics.

=====  =======================================================  ======  ========  ========
Chain  Head                                                     Cells   After     Routed
                                                                        stage
=====  =======================================================  ======  ========  ========
0      ``u_regs.idle_timeout[12]``                              3       48.8      40.7
1      ``u_rx_fifo.memory[10][12]``                             4       94.0      83.8
2      ``u_fft.g_stage[6]...u_lane0_delay.stages[8]``           3       32.3      32.0
3      ``u_fft.g_stage[6]...g_eighth.high_real[8]``             3       37.9      40.6
4      ``u_fft.g_stage[6]...g_eighth.high_real[14]``            3       46.0      40.2
5      ``u_eq_column.u_reorder.u_bank_lo0.read_data[3]``        4       87.8      74.2
6      ``u_eq_column.u_reorder.u_bank_lo0.read_data[0]``        3       78.9      68.1
7      ``u_eq_column.u_reorder.fetch2_bank``                    2       88.6      65.3
8      ``u_eq_column.u_reorder.input_data[20]``                 2       86.9      78.2
9      ``u_ifft.g_stage[8]...u_lane0.operand_imag[9]``          3       41.8      62.4
10     ``u_eq_column.u_reorder.u_bank_hi1.read_data[1]``        2       25.8      25.4
11     ``u_out_buffer.skid_data[0][13]``                        3       38.4      66.0
12     ``u_out_buffer.skid_data[0][8]``                         3       41.3      58.2
13     ``u_out_buffer.skid_data[4][2]``                         3       48.2      75.3
14     ``u_out_buffer.u_mem0.read_data[1]``                     3       55.4      77.2
15     ``u_out_buffer.u_mem1.read_data[0]``                     3       59.6      76.5
=====  =======================================================  ======  ========  ========

Cells counts the cells between the port and the head. Run r17's head rule
took only heads on their port buffer's net when it ran, chains 1 and 5 to
8 (7 delay cells); they lost 10.2 to 23.3 ps to routing. The other eleven
heads, behind repair or hold buffers, had 25.8 to 59.6 ps after the stage
and 25.4 to 77.2 ps routed; chain 0 lost 8.1 ps and chain 4 5.8 ps, the
rest gained. No head was under 25 ps routed, but eleven were never held to
the 75 ps margin (IQC design review, UR-7).

Registers on port paths, in ``func`` on the timing database (those that a
data input port reaches and those that reach an output port, clock ports
left out): 409 instances, chain heads among them. None of the
seven leaves that the useful skew moved clocks one, and 36 local gates do
(IQC design review, UR-3).
