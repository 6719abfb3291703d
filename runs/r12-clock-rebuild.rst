.. ============================================================================
.. r12-clock-rebuild.rst : run r12, the new clock structure to global route
.. ============================================================================

==========================================================
Run r12: the new clock structure to global route
==========================================================

Run r12 is the first layout of the frozen RTL of commit 22c7c81 (memories
held idle in shift) with the fixed outline, the keep-out halo and the scan
port buffers at their pins, built in a clone of the main branch. Synthesis
came from a trial on commit 22c7c81 (133,174 cells, 17,646.5 um2), the
floorplan to placement from commit 3222de1, and the clock stage and all
later stages twice: from commit 77621fe (first pass) and, after the clock
review (IQC design review, section 3), from commit e360e48 (second pass).
It was not detail-routed. It is not a clean clone, since stages were rebuilt
after pulls, so its figures are a trial's.

1. First pass
=============

The first clock stage gave, at SS on placement parasitics::

   core_clk insertion 372.3 ps, skew 132.1 ps (before the pad)
   regional gates 140.3 to 143.0 ps, spread 2.7 ps

The timing stage ended at -43.2 ps of setup (TNS -180.2 ps) with 7,915 hold
buffers, and global route at -85.2 ps (TNS -997.7 ps) with no overflow. The
worst path, ``u_derotator.queue_freq[5]`` to ``landing_step[31]``, was
launched through a gate clone at 340.4 ps and captured through a ``BUFx2``
leaf buffer at 270.3 ps (early derate), since a leaf buffer of a few flops is
faster than a gate at any buffer size. The review's worked cases (CR-1 to
CR-12) and this path gave the second pass.

2. Second pass
==============

The clock report after the tree and after the timing stage's pad, at SS and
FF on placement parasitics, is summarized below.

===========================  ==================  ==================  ==================
Figure                       After tree, SS      After pad, SS       After pad, FF
===========================  ==================  ==================  ==================
Regional gates               130.4-134.6 ps      127.1-131.4 ps      87.0-90.7 ps
Spread at the gates          4.2 ps              4.2 ps              3.7 ps
``core_clk`` insertion       351.8 ps            347.2 ps            239.8 ps
``core_clk`` skew            98.5 ps             27.6 ps             32.6 ps
``rx_clk`` insertion, skew   178.6, 9.0 ps       176.6, 8.6 ps       104.2, 5.8 ps
``cfg_clk`` insertion, skew  162.5, 10.1 ps      334.2, 10.0 ps      216.2, 8.0 ps
``cfg_clk`` match            189.3 ps            13.1 ps             23.5 ps
===========================  ==================  ==================  ==================

Every clock figure of the specification passes after the pad on placement
parasitics, the insertion by 2.8 ps. The trees' medians after the pad lie
between 333.4 and 345.1 ps, since each pad cell adds about 14 ps and the
count is rounded.

The stages are listed below with their results and times at 4 threads.

================  ======================================================  ========  =======
Stage             Result                                                  Time      Memory
================  ======================================================  ========  =======
cts               997 clones, 1,349 leaf cells, levels of section 3.4     573 s     2.1 GB
timing            setup -27.6 ps (TNS -70.2 ps, 5 endpoints), hold        1,396 s   3.0 GB
                  +9.3 ps, 10,718 hold buffers (+4.3% area)
shift_balance     9 cells on core_clk's scan leg, 12 on rx_clk's          147 s     2.7 GB
shift_hold        shift hold +17.7 ps at SS, +15.0 ps at FF, func         380 s     3.1 GB
                  slack unchanged
global_route      no overflow, 777,340 um; setup -63.7 ps (TNS -598.2     1,833 s   4.0 GB
                  ps), hold +4.9 ps after the stage's repairs
================  ======================================================  ========  =======

Global route used M2 to M6 (40.8%, 24.8%, 14.4%, 1.8% and 5.7% of each
layer's resources, M7 0.05%). Its setup repair took the worst endpoint from
-86.6 ps on global-route parasitics to -44.8 ps on 31 endpoints, and the hold
repair and legalization that followed left -63.7 ps. The worst path is still
the derotator's ``landing_step[31]``, a logic path of 12 cells. Run r11 ended
global route at -76.9 ps (TNS -603.9 ps) and the first pass of this run at
-85.2 ps (TNS -997.7 ps).

3. Hold buffers
===============

Of the 10,718 hold buffers, 3,900 stand in the IFFT and 2,310 in the FFT,
on the flop delay lines, where each stage feeds the next flop directly. Two
neighbours of such a line that fall into different leaf clusters see each
other's clock up to about 20 ps apart at FF, more than a flop's
clock-to-output less its hold time, uncertainty and margin. The builder's
trees of run r11 kept such neighbours on one leaf and needed 1,935 hold
buffers. Clustering the delay lines by stage order is the next step.

4. Scan shift
=============

The scan shift simulation on the global-route database passes through the
level trees and their clones::

   memory row collisions during shift: 0
   memory enables during shift: 0 asserted, 0 unknown, on 24 enable pins of 12 memories
   SCAN_SHIFT PASS chains=16 flops=20761 cycles=1362 bits=1047

5. Not checked
==============

The run was not detail-routed, extracted or signed off, so every figure here
rests on placement or global-route estimates. The ECO round, merged after
this run, did not run on it.
