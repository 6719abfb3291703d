.. ============================================================================
.. r12-clock-tree-trials.rst : clock tree trials on run r11's placement
.. ============================================================================

==========================================
Clock tree trials on run r11's placement
==========================================

The trials below rebuilt the clock stage on run r11's placed database
(netlist of commit fcf96e6) and read the project's clock report at SS on
placement parasitics with the 5% derate, before the timing stage's
common-latency pad. Each trial took 1 to 8 minutes at 4 threads, so the
structure was chosen here and built once in run r12.

1. Cause
========

Run r11's tree came from the tree builder below each regional gate. The
local gates were sinks of the builder's macro tree, clustered four at a time
over up to 168 um, and each gate had a tree of its own below it. The latest
path of the back region ran through the gate, five builder buffers, a leaf
buffer, a local gate clone and its flops::

   u_cg_back.u_icg/GCLK           46.8   204.1
   clkbuf_0_back_clk/Y            38.9   243.0
   clkbuf_1_0_0_back_clk/Y        32.5   275.5
   clkbuf_2_1_0_back_clk/Y        38.4   313.9
   clkbuf_4_5_0_back_clk/Y        40.1   353.9
   clkbuf_leaf_49_back_clk/Y      45.8   399.7
   _232818__clone3/GCLK           52.1   451.8

Every stage takes 30 to 50 ps at SS however lightly it is loaded, so the
number of stages sets the insertion, and the builder's binary levels with a
fanout of two near the root cost two stages that did nothing.

2. Trials
=========

The trials are listed below. Insertion and skew are over all 19,741
``core_clk`` sinks; the back region is the latest tree in every trial.

=====  ==============================================  =========  =======  ============
Trial  Structure                                       Insertion  Skew     Back region
=====  ==============================================  =========  =======  ============
A      builder, local gates cloned to 24 flops as      486.8 ps   202.8    405.1-486.8
       leaves, builder on the nets above only
B      level tree, gate drives 9 first-level buffers   488.0 ps   215.7    387.0-488.0
       (205 ps slew at the gate), LVT
C      B with a BUFx16f root buffer at the gate        448.0 ps   157.5    346.4-448.0
D      C with 16 second-level buffers a first-level    437.6 ps   147.5    354.7-437.6
       buffer
E      D with every clock cell SLVT                    371.2 ps   127.8    298.5-371.2
F      E with leaves sized to a common arrival         371.3 ps   127.9    298.5-371.3
G      F, 32 flops within 30 um a leaf                 375.7 ps   132.2    310.3-375.7
H      F, root buffer at the first level's centroid    405.6 ps   160.7    318.1-405.6
       and leaves sized by a fanout table
I      F, leaves sized by a fanout table               396.7 ps   153.1    298.6-396.7
J      F, every level sized to a common stage delay    370.6 ps   119.8    305.4-370.6
       and the upper levels to a common arrival
K      F, each level stepped one size a pass to a      399.4 ps   155.9    304.7-399.4
       common arrival over all its cells
=====  ==============================================  =========  =======  ============

Trial F is the structure built. Trial J was 8 ps better in skew at twice the
stage time, and its sizing rested on the fault of section 3. Trial K
oscillated: slowing the early cells of a level made their parents faster,
and the next pass found them early again. A second form, each branch slowed
towards its latest sibling, oscillated the same way at the second level and
was stopped.

The builder stopped with an assertion in its sink clustering
(``SinkClustering::findBestMatching``) whenever macro clustering options
were given, so its macro tree could not be tuned.

3. A fault of in-session sizing
===============================

A size change drops the parasitic estimate of the nets at the cell until the
next ``estimate_parasitics``. Arrivals read in the clock stage's own session
after the sizing were 20 to 40 ps earlier, and within 8 ps of each other,
where a fresh session read the same database with the first-level loads of
the back region 245.4 to 275.0 ps apart. The leaf sizing of trial F is judged
so, without the leaf's own output wire, which is short; the upper levels are
not sized.

4. What remains
===============

The spread within the back tree, 298.5 to 371.3 ps in trial F, comes from the
wires above the leaves. The root buffer stands at the gate on the region's
east side, the first-level buffers see 10 to 60 um of wire from it, and the
second-level inputs spread by about 43 ps, since each first-level net drives
16 loads over about 40 by 50 um and its far loads see the whole net's
capacitance through the shared wire. An H-shaped placement of the upper
levels, or balancing them on fresh parasitics, is the next step.
