.. ============================================================================
.. design_review.rst : findings of the plan's review and their fixes
.. ============================================================================

===========================================
IQC design review
===========================================

1. Findings
===========

The plan was reviewed before any RTL, from the requirements and the plan
alone. Each finding below was
shown with a concrete failing case. The fix is the one now in the IQC block
specification, the IQC interface specification, IQC clocking and IQC floorplan.
The status gives the run or test that now covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 16 6

   * - No.
     - Failing case
     - Severity
     - Fix as specified
     - Covered by
     - Status
   * - DR-1
     - Region enables reset to 0, so the gated flops never see a reset edge.
       After power-up ``sym_valid`` and ``coef_ready`` stay unknown, the FIFO
       read pointer keeps a random value and the core reads words that were
       never written. An rx reset while idle leaves the read side untouched.
     - high
     - Region enables reset to 1, so every gate is open for the whole reset
       and closes only after reset has ended and the sequencer is idle. The
       minimum reset lengths count the gates' opening. A clear of either FIFO
       side opens the front gate.
     - four-state Icarus simulation, test=reset_core, test=reset_rx, gate
       simulation from random starts
     - bench runs pass (commit 931a83b); four-state Icarus simulation passes
       in every landing (make four-state); gate simulation passes from
       three random starts on both netlists of run r09; from all ones it
       stopped there on the memory row check before reset, and with the
       bench holding assertions off until reset (commit 48c1f2d) every test
       passes from all ones too on both netlists of run r11
   * - DR-2
     - An IFFT word held time samples t and t+256, and every word carried
       data, so no buffer word was free when block n+1 arrived at full rate.
       At least 103 words of block n were overwritten, or the block rate fell
       below one per 256 cycles.
     - high
     - The IFFT emits words of samples (2u, 2u+1) in bit-reversed word order
       (IQC block specification, section 3.6). The output buffer holds words,
       not single samples, in two memories. Two address maps alternate by
       block parity, so that block n+1's k-th write lands in the slot of
       block n's k-th read, behind a 12-word write skid (section 3.8).
     - model/check_buffer.py, test=throughput, test=workload
     - model check passes, test=throughput gives 256 cycles (commit 931a83b)
   * - DR-3
     - A new packet's block start during the flush lands inside a frame and
       misframes every block of the packet, corrupts the old packet's last
       block, or overflows the 16-word FIFO.
     - high
     - A block start is accepted only at a frame boundary. One inside a frame
       cuts the block, which is completed with zeros and marked flush. After
       the idle timeout, a block start while busy is dropped with its block
       and counted. The minimum gap is ``IDLE_TIMEOUT`` plus 2,048 core
       cycles.
     - test=gap, test=errors
     - test=gap passes (commit 931a83b)
   * - DR-4
     - A direct update lands inside block n+4 at full rate and at a sample
       that depends on the clock phase at line rate, so part of a block is
       rotated wrongly and line-rate output cannot be predicted. A direct
       phase correction with a five-block loop delay diverges.
     - high
     - The update of block n is held and applied at the first word of block
       n+5 at the derotator, counting every block start (IQC block
       specification, section 3.7). The loop gains KF and KP are chosen
       stable for that delay.
     - test=cfo_full, test=cfo_line
     - test=cfo_full and test=cfo_line pass bit-exact (commit 931a83b)
   * - DR-5
     - The coef gate closes between packets, when coefficients are usually
       loaded. With ``coef_ready`` frozen high, 156 of 256 words are
       handshaken and lost. Held low, a load waits for the next packet and
       misses its first block. ``sym_valid`` can freeze high the same way.
     - high
     - The coef region is enabled during a load, on ``coef_valid`` (captured
       by an ungated flop) and while a register copy is pending.
       ``coef_ready`` is low whenever the gate is closed and falls one cycle
       before it closes. Every enable is held one edge past the region's last
       output.
     - test=coef, test=gap, an RTL assertion that ``sym_valid`` is 0 while
       the back gate is closed
     - test=coef passes, assertion never fires (commit 931a83b)
   * - DR-6
     - With a plain two-flop reset synchronizer, ``coef_ready``, the AXI
       readies and the FIFO write accept one to three transfers after the
       reset pin falls, which are then lost. An AXI write never gets its
       response.
     - medium
     - Synchronizers assert asynchronously and release synchronously, built
       of non-scan flops. The readies and the FIFO write are gated by the
       synchronized reset, and the pin-to-output paths are bounded with
       ``set_max_delay``. Where a reset is a term of logic whose flops it
       does not clear, a clocked synchronizer takes its place (section 5).
     - test=reset_core, test=reset_rx, test=reset_cfg
     - reset runs pass; reset paths meet their bound at placement (run r04);
       every reset path meets its bound in the sign-off run of run r09
   * - DR-7
     - Flush blocks correlate to zero. Their angle of about 100 degrees
       enters the loop filter and leaves about 25 degrees per block of
       frequency error for the next packet, and the NCO is never loaded
       again.
     - medium
     - Flush blocks are tagged to the tracker and update neither the NCO nor
       the common phase. The NCO is loaded from its registers at each packet
       start, and pending updates are discarded.
     - test=gap, test=cfo_full
     - test=gap passes, model check passes (commit 931a83b)
   * - DR-8
     - Regional trees built apart leave the coef tree about 95 ps shallower
       than the front tree, beyond the 80 ps skew limit.
     - medium
     - Every regional tree and the ungated tap are built to one common
       latency below the trunk, with the smaller trees padded. Skew is
       measured over all ``core_clk`` sinks.
     - trunk arrival and skew report at SS and FF after clock tree synthesis
       and after routing
     - trees padded to one median latency (455.9 to 473.2 ps); skew over
       all ``core_clk`` sinks 112.2 ps at SS and 84.7 ps at FF after
       routing (run r09), 138.6 ps at SS and 90.7 ps at FF after routing
       (run r11); level trees: 47.9 ps at SS and 55.8 ps at FF after
       routing (run r13): holds
   * - DR-9
     - The plan's outline of 215 x 126 um gives 57.7% utilization by its own
       rule, which gives about 224 x 132 um.
     - medium
     - The outline follows from the rule on the current netlist (IQC
       floorplan, section 1).
     - floorplan target check
     - floorplan at 53.5%, aspect 1.700 (run r08, and every landing)
   * - DR-10
     - With 10 um halos on every side the halos take 9,000 um2, the free area
       is 72 to 82% full, coefficient and reorder banks stack within halo
       distance, and the clock pin's channel has no cell site.
     - high
     - Each macro has a 12 um channel on its pin edge only and 3 um halos
       elsewhere, and stands flush with the core edge. Coefficient and reorder
       banks do not overlap in x within the halo, which makes the middle band
       133.1 um wide (IQC floorplan). An 8 um placeable channel
       runs from the clock pin to the hub. Band density is kept under 70%.
     - floorplan target check, band density in the placement report
     - band densities 53% to 57% at placement (run r04); the clock pin and
       trunk stand in the channel west of the keep-out (run r08)
   * - DR-11
     - At 12 bits about 56,000 synthesized cells become about 62,000 placed
       (hold buffers on the memory pins, clock and repair buffers), 23% over
       the planned size.
     - medium
     - ``FFT_WIDTH`` is chosen from the placed count, likely 10 to 12. If the
       count is still off at the end of the range, the planned size is
       corrected, never padded or cut.
     - cell counts in the synthesis and placement reports
     - 134,474 cells at synthesis at W = 10 (run r08); planned size
       corrected, see the floorplan document; the outline is fixed at RTL
       freeze, and the RTL change after freeze that holds the memories idle
       in shift (commit 22c7c81) keeps it, at 133,174 cells (trial synthesis
       on commit 22c7c81)
   * - DR-12
     - A set completed after a packet's last block entered could be swapped
       in before that block reached the equalizer, and a half-loaded bank
       could be exposed.
     - high
     - A set is complete after 256 transfers, and ``coef_ready`` stays low
       until the swap. The swap is tied to the first block accepted at the
       derotator after completion.
     - test=coef
     - test=coef passes (commit 931a83b)
   * - DR-13
     - After an input pause the output buffer could read and write one memory
       row in one cycle.
     - high
     - A write waits until the previous block's read of that slot was issued
       in an earlier cycle. The memory model asserts on a read and write of
       one row in one cycle.
     - model/check_buffer.py with pauses of every length, test=pause; in
       ``shift``, the scan shift simulation's memory enable count
     - model check and test=pause pass (commit 931a83b); in ``shift`` run
       r11 made 186 such collisions, and the memories are held idle there
       since commit 22c7c81
   * - DR-14
     - An rx reset or an early block start left a partial frame that could
       block reception or corrupt the NCO.
     - high
     - The partial frame is padded with zero words at full rate and marked
       flush, and input is discarded until the frame completes.
     - test=reset_rx, test=errors
     - test=reset_rx and test=errors pass (commit 931a83b)

2. Open suspicions
==================

The review also raised suspicions without a failing case. Each is listed
below with its handling.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Suspicion
     - Handling
     - Status
   * - Trigger of the coefficient swap
     - Defined in the IQC block specification, section 4.3, and in the IQC
       interface specification, section 3.2 (DR-12).
     - specified, test=coef passes
   * - Scan ports in the ``func`` constraints
     - Case analysis holds ``test_mode`` and ``scan_en`` at 0. The ``func``
       SDC times ``scan_out`` and the inputs of chains 2 to 15 on
       ``core_clk`` with the coefficient and symbol budgets, and the inputs
       of chains 0 and 1 on ``cfg_clk`` and ``rx_clk``, whose flops head
       those chains, so no exception is needed.
     - handled; early sign-off passes on the stitched design (run r05)
   * - Lockup latches seen as rx-to-core paths in ``func``
     - The ``rx_clk`` and ``cfg_clk`` flops head one chain each and join its
       ``core_clk`` part through a DLLx1 lockup latch (IQC clocking). Every
       chain ends on a ``core_clk`` flop, so ``scan_out`` is never an
       ``rx_clk`` endpoint. In ``func`` the latch path is held by case
       analysis on ``scan_en``.
     - handled; sign-off crossings to be judged on the final netlist
   * - ``scan_clk`` skew between the root multiplexers
     - Two chains cross from the ``rx_clk`` or ``cfg_clk`` tree into the
       ``core_clk`` tree through a lockup latch, which absorbs the skew
       between the root multiplexers in ``shift``.
     - scan shift simulation passes through all 16 chains on the placed
       database; shift timing waits for the whole sign-off run
   * - The IFFT's reverse-read flop delay lines and the FFT cell estimates
     - The reverse read is now in the first IFFT delay-line memory, and
       stages 2 to 8 are plain single-delay-feedback stages (IQC block
       specification, section 3.6). The cell estimates are checked at the
       first synthesis (DR-11).
     - checked at synthesis: the estimate was low (run r01, DR-11)
   * - Trunk RC if routed below M5
     - The trunk and branches carry a non-default rule of double spacing
       at the default width, since the kit allows no double width on M4 to
       M7 (IQC clocking, section 3.1). The router is not bound to M5 to M7
       for them.
     - trunk arrival 149.0 to 150.7 ps at SS after the tree with double
       width (run r08), 158.8 to 174.3 ps after routing (run r09); 154.9 to
       164.2 ps after routing at the default width, spread 9.3 ps (run r11);
       SLVT trunk and gates nearer the hub: 126.3 to 137.0 ps at SS and 90.1
       to 100.4 ps at FF after routing, spread 10.6 ps (run r13): holds

3. Review of the clock trees
============================

The clock structure of IQC clocking, section 3 (leaf gates, level trees,
leaf sizing and common latency) was reviewed before it was built into a run,
from the requirements and that section alone, on a database of the trial on
run r11's placement. Each finding was shown by a worked case. The figures
are at SS on placement parasitics with the 5% derate unless a corner is
named.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 16 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - CR-1
     - The latest ``core_clk`` sink, in the back tree, is reached at 371.3
       ps against the 350 ps limit, and the common-latency pad only delays
       the other trees. The back tree's second-level buffers span x = 128
       to 272 um, since the region's flops spread from the east band towards
       the middle, while the gate and its root buffer stood at the band's
       centre (243 um). One first-level buffer drove 13 loads over 60.8 fF
       at 69.4 ps.
     - high
     - The front and back gates stand on the hub's row at the mean distance
       of their regions' sinks from the hub (76.9 um), each root buffer at
       its leaves' centroid, and every level is sized on fresh parasitic
       estimates to a common arrival.
     - clock report after the tree and after routing, SS and FF
     - trial on run r12's placement: 351.8 ps after the tree (372.3 before
       the fix); 347.2 ps after the tree and 362.0 ps after routing at SS
       (run r13); 424.5 ps after routing at the useful-skew registers of
       run r14; 328.4 ps after routing at SS with the clock nets on M4 to
       M7 (run r16, IQC clocking, section 3.9): met after routing; 353.7
       ps after the tree on placement parasitics, listed in the pending
       list
   * - CR-2
     - The skew meets 80 ps by 4.8 ps after the pad (75.2 ps at SS, 64.5 ps
       at FF). In every gated tree the earliest sinks are clones of one or
       two flops, which stay fast at the slowest gate size.
     - medium
     - A cluster of fewer than four flops joins its gate's nearest cluster.
     - clock report skew, SS and FF
     - 137 leaf gates of fewer than four flops removed; skew 47.9 ps at SS
       and 55.8 ps at FF after routing (run r13): holds for the balanced
       trees; run r14's useful skew at 19 derotator registers gives 109.9
       ps at SS and 80.7 ps at FF, listed in the pending list
   * - CR-3
     - The common-latency pad used LVT cells at an assumed 18 ps a cell,
       rounded down: each cell gave 16.8 to 17.2 ps, the trees ended 6 to
       25 ps short of the target, and ``cfg_clk`` ended 51.5 ps before
       ``core_clk`` at SS and 66.3 ps at FF, latest to latest, against the
       plan's 40 ps.
     - medium
     - SLVT pad cells, the nearest count, in rounds at the delay per cell
       measured in the round before, towards the first latest median.
     - clock report, ``cfg_clk`` match at SS and FF
     - 25.6 ps at SS and 44.6 ps at FF after routing (run r13): open at
       FF; 87.3 ps at SS and 69.9 ps at FF against the useful-skew
       registers (run r14); listed in the pending list
   * - CR-4
     - Stage counts from the pin: 9 cells to every gated sink and every
       memory, 8 to the ungated tap's sinks (its tap buffer takes the place
       of branch and gate), 5 to ``rx_clk`` and ``cfg_clk`` sinks before
       their pads. A local gate that drives another gate would be taken for
       a flop.
     - low
     - The clock stage stops on a local gate that drives a gate.
     - clock stage
     - holds; the stop is in the clock stage
   * - CR-5
     - Leaf slew: the worst leaf reached 60.6 ps at SS against the stage's
       60 ps, since the sizing read the leaf without its own output net's
       estimate; 42.8 ps at TT against the specification's 60 ps. A memory
       clock pin (25 fF) needs at least a ``BUFx6f``.
     - low
     - Sizes are judged on fresh estimates (CR-1).
     - sign-off clock-pin slew at TT
     - 50.4 ps at TT after routing, no pin over (run r13): holds
   * - CR-6
     - Each local gate's enable drives all its clones: up to 79 ``ENA``
       pins from one ``INVx1``, 99.3 fF against 46.08 fF, 1,257 ps of slew.
       Setup to the clone is still met by 58.6 ps before any repair.
     - medium
     - The timing stage's design repair buffers every enable net before
       timing repair.
     - timing stage (slew and capacitance repair), sign-off electrical
       check
     - 13 ``ENA`` pins of one enable net at 324.8 ps after routing, against
       320 ps (run r13); with the global route stage's repair of these nets
       no pin over 320 ps, worst 288.6 ps at FF (run r14): holds
   * - CR-7
     - Regional enables: setup 458.5 to 601.2 ps and hold 230.1 to 357.6 ps
       at SS (130.7 to 201.5 ps at FF). The enable flops see each edge 168
       to 192 ps after the gates, not the 300 ps that section 3.7 gave.
     - low
     - Section 3.7 corrected.
     - clock report, enable rows
     - holds
   * - CR-8
     - Trunk arrival 140.3 to 142.9 ps at SS and 97.1 to 99.6 ps at FF,
       spread 2.5 ps, a margin of 7.1 ps before routing.
     - low
     - Gates nearer the hub (CR-1) shorten the front and back branches.
     - clock report after routing
     - trial on run r12's placement: 130.4 to 134.6 ps; 126.3 to 137.0 ps
       at SS after routing (run r13): holds
   * - CR-9
     - With ``scan_en`` held at 1, OpenSTA passes no clock edge through a
       gate whose test enable is constant, so a session with the shift SDC
       leaves every gated register unclocked.
     - medium
     - The flow's shift stages free ``scan_en`` (IQC clocking, section 6);
       the sign-off command times gated registers in ``shift`` on its own.
     - sign-off ``shift`` timing
     - holds; run r11's worst ``shift`` hold path in sign-off launches
       through a local gate
   * - CR-10
     - The clones add 1,144 test-enable pins to ``scan_en``: 26 of them are
       over 320 ps of slew with ``scan_en`` free before repair, and
       ``scan_en`` is held constant in both modes, so it is timed nowhere.
     - medium
     - The timing stage's design repair runs with ``scan_en`` free, and
       the global route stage's too (commit 8c17f81).
     - sign-off electrical check
     - 25 test-enable pins over 320 ps after routing, worst 354.4 ps (run
       r13); the global route stage repairs the nets again with the case
       analysis lifted and no pin is over 320 ps (run r14): holds;
       ``scan_en`` timing is a listed weakness
   * - CR-11
     - Section 6.2's shift balance figures came from the builder's trees.
     - low
     - Section 6.2 brought to run r12.
     - shift balance stage of run r12
     - handled
   * - CR-12
     - Section 3 said every clock cell is SLVT, where the leaf sizing
       slows early leaves with LVT sizes; it gave the back tree's mean as
       its median.
     - low
     - Section 3 corrected.
     - this review
     - handled

4. Review of the closure changes
================================

The useful skew of IQC clocking, section 3.8, the shift balance at routed
offsets and the chain heads' and crossings' margins of section 6, and the
design repair at global route were reviewed after run r14, from the
requirements, those sections, the flow scripts and run r14's reports. Each
finding was shown by a worked case on run r14's figures (SS, extracted
parasitics, unless a corner is named).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 16 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - UR-1
     - The useful skew puts ``landing_step[30]`` at 424.5 ps against the
       350 ps insertion limit, the ``core_clk`` skew at 109.9 ps at SS and
       80.7 ps at FF against 80 ps, and the ``cfg_clk`` match at 87.3 ps
       against 40 ps. The stage checks neither insertion nor skew.
     - high
     - The stage moves launch leaves earlier instead (IQC clocking,
       section 3.8, commit d052805): seven local gates of the derotator,
       whose registers' own inputs keep 150 ps of setup slack, are driven
       from their tree's root net. No capture leaf is delayed.
     - run r16, clock report after routing: insertion 328.4 ps, skew 78.1
       ps at SS (56.5 ps at FF), ``cfg_clk`` match 7.4 ps; func setup +6.3
       ps at SS
     - fixed; from commit 547ee14 the stage is gone, since the landing
       path was fixed at its cause (IQC clocking, section 3.8), and run
       r19 routed to 47.6 ps of skew at SS
   * - UR-2
     - The stage seeks 20 ps of capture slack where the setup repair works
       to 10 ps. The leaf of ``landing_step[30]`` took a third stage at
       18.0 ps, about 26 ps more insertion after routing.
     - medium
     - The launch-side stage keeps the 20 ps target but takes the slowest
       buffer size that reaches it, or the best size when none does, and
       lowers insertion instead of raising it. It still has no skew bound.
     - run r16 timing stage: no size reached 20 ps, ``BUFx12f`` SLVT kept
       at +11.7 ps; skew 78.1 ps after routing. On run r17's timing
       database the next size, ``BUFx16f`` SLVT, reads 76.0 ps of skew
       after the tree against 78.3 ps, for 1.6 ps less landing slack
       (record of the clock estimate trials on run r17). Run r18, whose
       only layout change was 18 cells at the chain heads, routed to 81.6
       ps of skew at SS (record of run r18)
     - closed: the stage was removed (commit 547ee14), so no bound is
       needed; run r19, without it, routed to 47.6 ps of ``core_clk`` skew
       at SS
   * - UR-3
     - The candidate rule accepts any scan flop, port registers included.
       The port register skew is 37.4 ps against 47.05 ps, less than one
       stage of room. An endpoint under a crossing bound that ignores clock
       latency gains nothing from a later clock.
     - medium
     - The launch-side rule takes only leaves that drive scan flops whose
       own inputs keep 150 ps of setup slack, and from commit 72138c2 none
       whose flops include a register on a port path (one that a data
       input port reaches or that reaches an output port, found by the
       timer in ``func``).
     - run r16: the seven moved gates clock derotator registers only, and
       sign-off's port register skew passed. Run r17's timing database:
       409 registers on port paths, none behind the seven moved gates, 36
       local gates clock some; the rule, run there against the endpoints
       under 20 ps, left one gate that clocks chain 3's head. Run r18, with
       the rule: the timing database byte for byte run r17's
     - fixed
   * - UR-4
     - A register that launches into two path groups gives two path ends,
       and the launched-slack check read the list as one path end, which
       stops the stage with a Tcl error. Run r14 did not meet such a
       register.
     - medium
     - Every path end is read.
     - query on run r14's timing database: ``u_sequencer.frame_word[0]``
       gives two path ends, and the old form stops with ``invalid command
       name``; the fixed stage on run r13's timing database gave the same
       8 buffers as before
     - fixed in the timing stage after run r14
   * - UR-5
     - The run record, the pending list and the README gave every clock
       miss to the useful skew, but the eq and back regions' latest sinks
       reach 352.1 and 350.7 ps without it.
     - medium
     - The texts give each region's figure and the insertion miss of the
       trees themselves.
     - this review
     - handled
   * - UR-6
     - The shift balance matches SS medians, but shift hold binds at FF.
       After the balance ``rx_clk`` was already 7.9 ps before ``core_clk``
       at FF, and after routing 29.8 ps, so 55 endpoints needed the ECO
       round's cells. The offsets are one run's constants.
     - medium
     - Balance where hold binds, and derive the offsets in the flow. The
       crossing margin of section 6.3 covers the crossings meanwhile.
     - run r15 (crossing margin routed: 4 endpoints left to the ECO round)
       and run r16 (none). From commit ac37754 the balance matches FF
       medians, and the trunk at its rule in the estimate (commit f49ed5e)
       takes ``core_clk``'s own error at FF from 13.2 to 3.5 ps; the
       offsets left, -8.0 and -2.5 ps, are run r17's (record of the trials
       before run r19, section 4). Run r19: shift hold +5.3 ps at FF at
       sign-off; run r20: +1.4 ps; run r21: +2.0 ps. Measured on runs
       r17, r20 and r21 (``scripts/shift_medians.tcl``), the routed
       offsets were -8.0/-2.5, -4.0/+1.2 and -3.1/+1.1 ps, which left
       ``rx_clk`` 5.7 ps and ``cfg_clk`` 3.5 ps after ``core_clk`` at FF
       in run r21 (record of run r21, section 4)
     - balance at FF fixed; the offsets stay one run's constants (pending
       list)
   * - UR-7
     - The chain-head margin takes only heads still on their ``scan_in``
       buffer's net: 6 of 16. A head behind a repair buffer keeps its long
       wire, which lost up to 59.0 ps to routing in run r13, with a 15 ps
       margin.
     - medium
     - Commit 72138c2 found every chain's head from its ``scan_in`` port
       through the buffers ahead of it and padded all 16 up to 75 ps of
       hold slack, the worst of SS and FF. Run r18 then failed the
       ``core_clk`` skew after routing, so from commit f95a3ff the stage
       pads the heads on their port buffer's net as before and reports
       every head; the search stops the stage if a chain has no head or
       its path forks.
     - run r17's databases: the eleven heads left out had 25.8 to 59.6 ps
       at FF after the stage and 25.4 to 77.2 ps routed (record of the
       clock estimate trials on run r17). Run r18: 18 cells, every head at
       64.0 ps or more at FF after routing, but the routing moved the
       ``core_clk`` skew to 81.6 ps at SS (record of run r18);
       ``chain-heads-fault``
     - fixed from commit ac37754, with each head's cells bounded by its
       functional setup slack from commit 62a6325: run r19 padded all 16
       heads with one cell each (71 ps or more of shift hold after the
       stage) and routed to 47.6 ps of ``core_clk`` skew
   * - UR-8
     - Section 3.8 called the landing leaves ungated (they lie in the front
       region), gave the placement stage delay only, and quoted hold into
       the registers at SS, where hold binds at FF. The useful-skew stages
       get no slew check of their own; the crossing margin may add up to
       four ``HB1xp67`` cells, beyond the 100 ps that the functional guard
       assumes; with ``test_mode`` free at global route, the ``scan_clk``
       legs are data nets to the design repair.
     - low
     - Section 3.8 corrected. Sign-off's clock-pin slew (51.3 ps at TT)
       and the stage's functional slack check stand for the rest. The
       ``scan_clk`` legs were compared cell by cell before and after global
       route in run r14 and were unchanged.
     - sign-off clocks, shift hold stage's slack check, run r14
     - handled for the text; the rest open

5. Review of the closure after release 1.0
==========================================

Release 1.0 (run r17) held its setup and skew targets by thin margins.
Its worst path, its clock estimate after the tree and the open items UR-2,
UR-6 and UR-7 were reviewed from run r17's reports and databases (record
of the trials before run r19); RC-3 to RC-5 come from runs r19 and r20
and their databases (record of run r20), with run r21's figures added
(record of run r21), and RC-6 from run r22 (record of run r22).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 16 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - RC-1
     - The landing path, one carry-save step and one 32-bit add, ran
       through 27 SLVT cells (893 ps of the period) and met setup only by
       the useful skew. Synthesis mapped the flat block in one ABC
       network, whose area recovery lets every path grow to its critical
       delay (1,017.9 ps in ABC's model), which these adders set.
     - high
     - The NCO's landing sums and phase step and the guard correlation's
       sums are mapped in ABC networks of their own (commits 128bd6f and
       a30f23e); the useful skew is removed (commit 547ee14).
     - record of the trials before run r19, sections 1 and 2; run r19:
       func setup +11.9 ps at SS after routing, no useful skew
     - fixed
   * - RC-2
     - The clock report after the tree read 353.7 ps against 350 ps, 25.4
       ps above the routed tree, 14.3 ps of it in the trunk, whose
       double-spacing rule the estimate did not see.
     - medium
     - Every placement estimate after the tree gives the trunk's nets
       their rule's capacitance, 0.109 fF/um from run r17's extraction
       (commit f49ed5e); the report fails if no net carries the rule.
     - run r17's timing database: gates within 1.8 ps of the routed ones;
       run r19: 343.6 ps after the tree; ``clock-report-trunk-fault``
     - fixed
   * - RC-3
     - Run r19's ECO round spliced 6 delay cells for shift hold endpoints
       that already met sign-off, and its cut-down routing left 9
       corner-spacing violations; one chain-end net had 351.9 ps of slew,
       and no stage checked slew after the detailed route.
     - high
     - The round acts on hold only below sign-off's 0 ps; the driver of
       every pin over 310 ps is swapped to SLVT where it stands, and the
       stage stops if a pin stays over 320 ps (commit 93648ba). The
       routing of delay cells is RC-6.
     - record of run r20, section 1 (run r19's routed database: no cell,
       no routed net, no pin over the limit); ``eco-slew-fault``; run r20:
       no ECO cell
     - fixed
   * - RC-4
     - The global-route stage's slew repair held its 10% margin at SS
       only: in run r20's first pass one ``scan_en`` net into 93
       test-enable pins read 294.7 ps at FF on that stage's wires and
       326.5 ps after the detailed route, and the ECO round's new check
       stopped the build.
     - high
     - The stage repairs slew to 20% under the limit (commit 9fc417f).
     - record of run r20, section 2; run r20 after the restart: no pin
       over 310 ps after the detailed route, no swap for slew. Run r21
       from the same inputs: the same net at 314.6 ps at FF after the
       detailed route (driver output 19.1 ps, so the wire sets it), 313.0
       ps at sign-off after the round's swap of its driver (record of run
       r21, section 3)
     - fixed at global route; routed margin thin (pending list)
   * - RC-5
     - Func setup after routing was +11.9 ps at SS in run r19, under the
       15 ps aimed at, and +6.6 ps on placement parasitics after the
       timing stage, under the 30 ps aimed at. The worst placement path
       of run r19's timing database (query),
       ``u_tracker.u_cordic``'s ``y_start[14]``, has its launch leaf 80 ps
       later than its capture leaf at SS (35.7 ps of it returned as
       common-path pessimism): the launch side's level-2 buffer sits far
       from its level-1 driver (97.5 ps with the wire, against 57.4 ps on
       the capture side).
     - medium
     - The ECO round swaps every endpoint under 15 ps at SS to SLVT on
       its worst path (commit 93648ba). The placement aim and the leaf
       placement of the tree stay open (pending list).
     - run r20: +9.8 ps routed, +17.5 ps after 54 swaps; run r21: +10.4
       and +18.9 ps
     - routed aim met; placement aim open
   * - RC-6
     - Run r22's ECO round added 2 hold delay cells (func hold -5.1 ps at
       FF) and routed their nets in a cut-down copy of the layout, with
       the wires near them held as special shapes. The router does not
       keep corner spacing against such shapes, and sign-off found 2 M3
       corner-spacing violations (9 in run r19). The round had also
       unrouted every net of its 2 endpoint flops, their gated clock nets
       among them (12 nets).
     - high
     - The round routes its nets in the whole routed block, and a rule
       check stops it on any marker of the router's checker that the
       detailed route does not have, around every net whose wires changed
       (commit 8e8427b). Only the nets of pins whose connection changed
       lose their wires (4 nets on run r22's repair).
     - run r22's databases: the check fails with its 2 violations; trial
       on run r22's detailed route: 0 markers added; ``eco-rules-fault``;
       run r23: 4 nets routed, 0 markers added, sign-off routing
       0 violations
     - fixed; the route also rewrote trunk wires (pending list)

6. Review of the reset logic
============================

The reset logic of release 1.1 was reviewed against the outcome that the
IQC interface specification, section 4, gives for each reset alone, with a
pin that falls at any point of a clock cycle. Each finding was shown by a
simulation in which one flop, or the master, sees the fall on the other side
of an edge from the rest.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 16 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - RS-1
     - ``rx_rst_n`` falls 0.1 ns before a ``core_clk`` edge at word 100 of
       a packet's first block. Its synchronizer's output rises at once and
       is a term of the sequencer's cut, so at that edge ``padding`` and
       the flush mark can take the cut while ``data_blocks`` does not. The
       sequencer then waits in DRAIN with ``BUSY`` set until
       ``core_rst_n``, and drops every later block. The opposite split
       counts the cut twice.
     - high
     - The core takes the rx reset through a clocked two-flop synchronizer
       (``u_reset_rx_core``), so every flop of the cut sees it at the same
       edge (IQC clocking, section 5).
     - control unit bench, ``+test=rx_reset_split`` with four splits
     - fixed
   * - RS-2
     - ``core_rst_n`` falls at the ``core_clk`` edge in the middle of an
       AXI write's ready cycle. The readies fall inside the block at once,
       but a master that sees the outputs 1.2 ns late takes the write as
       done, and the port neither writes the register nor answers. A
       response taken by the master at that edge is kept by the port and
       presented again after the release.
     - high
     - The core reset holds the AXI port through a clocked two-flop
       synchronizer on ``cfg_clk`` (``u_reset_core_cfg``), from the third
       ``cfg_clk`` edge after the fall (IQC interface specification,
       section 3.1).
     - control unit bench, ``+test=axi_late_master``; ``regs_tb`` checks
       that no output changes between edges; the top-level testbench's
       ``test=reset_core`` checks the hold from the third edge and fails
       with the core hold taken out of the port's reset; run r23: all twelve runs pass, on the RTL and both netlists
     - fixed
