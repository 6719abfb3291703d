.. ============================================================================
.. verification.rst : IQC verification and sign-off plan
.. ============================================================================

===========================================
IQC verification plan
===========================================

1. Reference model
==================

The bit-exact reference model (``model/iqc_model.py``) implements the IQC
block specification, sections 2 to 4, in Python with numpy. It comes before
the RTL and is the only source of expected values. ``tests/gen_cases.py``
writes the bench's case files into ``tests/cases/``, in the format given
there, and every expected symbol word comes from the model.

Two scripts check the model itself, as listed below.

==========================  ==================================================
Script                      Checks
==========================  ==================================================
``model/check_model.py``    the model's transforms, orders and tables against
                            floating-point references
``model/check_buffer.py``   a cycle model of the output buffer, for one block
                            per 256 cycles at full rate with the common-phase
                            latency, no slot overwritten before it is read,
                            no read and write of one row in one cycle, and
                            input pauses of every length
==========================  ==================================================

2. Testbench
============

The self-checking top-level testbench is written from the specifications,
apart from the RTL. It compares every symbol word and register read with
the model's case files. A watchdog ends any run that stalls. The twelve runs
take under 40 seconds together and are listed below.

====================  ========================================================
Run                   Covers
====================  ========================================================
``test=workload``     a long packet at line rate with every clock at its
                      period, bit-exact, and the activity for power
``test=throughput``   blocks with ``rx_clk`` at the ``core_clk`` period,
                      printing ``FIGURE block_cycles N`` (limit 256), the
                      core cycles between output blocks in steady state
``test=coef``         coefficient load and swap during a packet and between
                      packets, across the closing of the coef gate, and the
                      block on which each set takes effect
``test=cfo_full``     the frequency and phase loop at full rate, the
                      block on which each update lands, and NCO phases and
                      landing offsets just above a table-index step
``test=cfo_line``     the same loop at line rate
``test=gap``          packet ends, flush, a block start inside the minimum
                      gap and one just after it, and a packet with a known
                      offset after a flush
``test=pause``        input pauses of every length inside and between blocks
``test=reset_core``   ``core_rst_n`` alone in mid-traffic and while idle, at
                      its minimum length, with a transfer offered in every
                      cycle around each edge; the AXI port held from the
                      third ``cfg_clk`` edge after each fall to the third
                      after each rise, and no transfer lost
``test=reset_rx``     ``rx_rst_n`` alone in mid-block and while idle, in each
                      cycle of a word's crossing into ``core_clk``
``test=reset_cfg``    ``cfg_rst_n`` alone during AXI traffic and packets,
                      then all three resets together after random traffic
``test=axi``          every register, byte strobes, a read and a write of one
                      address in one cycle, SLVERR, and a write offered
                      while a response waits
``test=errors``       stray words, block starts inside a frame, FIFO
                      overflow, an input overload that saturates the FFT,
                      and the status counters
====================  ========================================================

Only ``test=throughput`` prints the block-cycles figure. The activity of
``test=workload`` gives the power for the IR drop analysis. Each reset run
also makes an access in the first cycle after the reset ends. The 14-cycle
tracker return is not visible at the ports. It is held by assertions in the
tracker (its own nine cycles, exactly) and in the top (from the IFFT's last
word of a data block to the update at the derotator, at most 13 cycles),
which fail the run when broken.

The two-port memory model fails the run on a read and a write of one row in
one cycle, which the design must never make (IQC design review, DR-13). Each
run holds every assertion off (``$assertoff``) from time 0 until the
power-up reset pins are released, and turns them on (``$asserton``) for the
rest of the run, later resets included. The flops are reset on clock edges,
so on the first edges the memories see enables and addresses from the flops'
start state, which the gate simulation sets to all ones or to random values.
The Icarus four-state bench has no ``$assertoff`` and keeps the check on,
but an unknown enable does not enter it.

3. Unit tests
=============

Units are tested alone before they join the top. Each unit test drives the
unit's ports and compares its outputs, word by word, with the model's
function for that stage where the model has one. The unit benches are listed
below.

==========================  ==================================================
Folder                      Units
==========================  ==================================================
``tests/unit/back``         equalizer column with coefficient store, output
                            buffer
``tests/unit/control``      rx FIFO, registers, the top's control with latency
                            models of the datapath units
``tests/unit/fft``          FFT and IFFT
``tests/unit/loop``         angle (CORDIC), derotator, tracker
==========================  ==================================================

The control bench also runs on the datapath units themselves with
``--with-units``. Two of its runs model a reset pin that falls just before
a clock edge, which a zero-delay simulation cannot show by itself:

=================================  ==============================================
Run                                Covers
=================================  ==============================================
``+test=rx_reset_split``           ``rx_rst_n`` falls 0.1 ns before a
                                   ``core_clk`` edge at word 100 of a packet's
                                   first block. Right after that edge one flop
                                   of the cut (``+split=`` ``data_blocks``,
                                   ``padding``, ``cut_count`` or the tag
                                   queue's flush mark) is set back to its value
                                   before it, as a flop that missed the fall.
                                   The block must be cut and counted once,
                                   ``BUSY`` must fall and the next packet must
                                   pass.
``+test=axi_late_master``          ``core_rst_n`` falls in the ready or response
                                   cycle of an AXI write or read, seen by a
                                   master that samples the outputs 1.2 ns late.
                                   Master and port must agree on every
                                   handshake, and each transfer that the master
                                   sees taken is answered once.
=================================  ==============================================

Both fail on the design of release 1.1, where the reset reached these flops
and outputs without a clock (the split runs left ``BUSY`` set in DRAIN or
counted the cut twice, the AXI run lost a write and answered twice). The
unit tests are not part of sign-off.

4. Sign-off
===========

Sign-off is the installed ``signoff`` command, run on ``signoff/iqc.toml``,
which includes the locked ``signoff/iqc.limits.toml``. It runs the bench on
the RTL and on the synthesized and final netlists (from three random starts
and from all ones), coverage, mutants, equivalence, clock-domain
crossings, timing in ``func`` and ``shift`` at the slow and fast corners with
extracted parasitics, the layout checks, power, IR drop, DRC and LVS. The
project writes no copy, wrapper or test of these checks.

Each landing runs ``signoff run --only lock,design,bench,coverage``, the
mutants, the flow through placement, and ``signoff run --early`` on the
placed database. Coverage joined the landing checks at RTL freeze. The benches must catch 26 of 30 mutants
over all modules and 14 of 20 in control logic, and reach 90% of lines and
branches. A surviving mutant is answered with a better test. ``make
signoff`` rebuilds the design from a clean checkout to GDS and runs the whole
command and the project's own checks. It runs outside the landing checks.

5. Project checks
=================

The project's own scripts measure the targets that ``signoff`` does not, as
listed below.

============================================  ========================================  ===========================
Check                                         Target                                    Make target
============================================  ========================================  ===========================
Scan shift simulation through every chain     each of the 16 chains shifts a pattern    ``scan-sim``
                                              from ``scan_in`` to ``scan_out`` in
                                              ``shift``, and no memory enable is
                                              asserted or unknown while it shifts
Four-state simulation (Icarus) from power-up  no control output is unknown after reset  ``four-state``
and in traffic                                or in traffic; while ``sym_valid`` is
                                              high, no bit of ``sym_data`` is unknown
                                              and each symbol equals the case's
Trunk arrival report at SS and FF             at most 150 ps at each regional gate,     ``clock-report``
                                              spread at most 15 ps
Clock report per domain at SS and FF          insertion at most 350 ps, skew at most    ``clock-report``
                                              80 ps, ``cfg_clk`` within 40 ps of
                                              ``core_clk``
Gated-flop share                              at least 92% of ``core_clk`` flops        ``gated-share``
                                              behind a regional gate, a row for each
                                              of the four gates
SLVT share                                    at most 32% of cells                      ``slvt-share``
Floorplan target check (each landing)         frozen core and die, keep-out and its     ``check-floorplan``
                                              halo, pin sides, macro orientation,
                                              scan port buffers at their pins, chains
                                              and routing layers
Band density at placement                     under about 70% in each band              ``reports``
Hand-off views                                each view written and read back, LEF      ``views``
                                              keep-out open on every layer, supplies
                                              on M8 and M9
Functional slack across the shift hold        WNS at SS within 2 ps and TNS within      ``shift_hold``
repair                                        20 ps of the values before it
============================================  ========================================  ===========================

The clock report runs after the tree on placement parasitics and on the
final database with its extracted SPEF, one corner a session, since several
corners in one session mix their latencies. On placement parasitics the
trunk's nets are estimated at their rule's capacitance, as in the flow
(IQC clocking, section 3.6), and the report fails if no net carries that
rule. A routed stage is never reported
on estimates: without a SPEF the report fails. Each gate, the spread, the
insertion and skew of each clock and the ``cfg_clk`` match is one row with
its figure, limit, slack and PASS or FAIL, and the report fails when a figure
is over its limit or any of these rows is missing. It also gives the window
of skew between the ``cfg_clk`` and ``core_clk`` pins that the paths between
the two domains tolerate, which is not judged. The gated-flop share counts
the flops behind each regional gate from the stage's database and fails on a
gate without flops as well as on a share under 92%. Both write their reports
to ``build/reports/`` for the stage named by ``STAGE`` (``final`` unless
set). ``make signoff`` runs every check of this table on the final database
after the GDS is streamed, then the whole ``signoff`` command, and fails if
any of them fails.

The four-state simulation holds the inputs idle through two resets (one
from power-up, one asserted between clock edges), then writes the registers
of the case ``reset_core_after``, loads its coefficient set 0 and plays its
rx lines: three blocks in one packet, 672 symbols. Every control output is
sampled at each ``core_clk`` and ``cfg_clk`` edge, and every symbol is
compared with the case's word in four states (``!==``). A two-state
simulation, such as the bench's, starts a signal that nothing drives at 0
and cannot see it; here it is X, and it reaches ``sym_data``. The planted
fault of ``four-state-fault`` removes the assignment of the imaginary sign
flag in the butterfly lanes with tied selects (``rtl/iqc_butterfly.sv``).
That flag is 0 wherever it is driven, so every CI test but this one passes
with the line gone; the four-state simulation fails at the first symbol,
with all 48 bits of ``sym_data`` unknown. The simulation does not use
``$isunknown``, which in Icarus 13 returns 1 on some known values (an array
word at a computed index, and a masked task argument in this run).

The scan shift simulation writes the netlist of a database, traces each chain
from its ``scan_in`` through buffers, inverters and lockup latches to its
``scan_out``, and shifts one pseudo-random stream through all 16 chains in
Icarus for the longest chain plus 64 cycles. Every output bit after the chain
is full is compared with the stream, delayed by the chain's length and
inverted by its number of inversions. The kit has simulation models for its
RVT cells only, so the netlist is simulated with each cell's RVT twin, and
the scan flop and lockup latch models get a 50 ps output delay, because the
clock tree is simulated without delay and a zero-delay flop would race its
neighbour. The simulation therefore checks connection and order, not shift
timing, which is left to static timing in ``shift``.

In the same simulation each memory macro is replaced by a wrapper around its
model that samples every enable pin (``ce_in`` and ``we_in``, or ``ren_in``
and ``wen_in``) at the pin's own clock edge. A sample that is not 0 is
counted, as asserted or as unknown. The check fails on any such sample, on a
memory of the netlist without its two counts, and on an enable pin that did
not see one clock edge for each shift cycle. The read and write collisions
that the register file model reports are counted beside it. The results are
given below for run r11's final database, whose RTL predates the memory hold
(IQC block specification, section 5), and for a trial database of commit
22c7c81 placed and stitched with the flow up to ``make stitch``.

==================================  ====================  =====================
Count over 1,362 shift cycles       Run r11, final        Trial on commit
                                                          22c7c81, stitched
==================================  ====================  =====================
Asserted enable samples (24 pins)   3,643                 0
Unknown enable samples              22,750                0
Read and write of one row           186                   0
Result                              ``SCAN_SHIFT FAIL``   ``SCAN_SHIFT PASS``
==================================  ====================  =====================

On the same trial database, ``make scan-sim-memory-fault`` ties the 20
``scan_en`` inputs of the memories' enable logic to their functional level,
and the check fails with 3,589 asserted and 24,210 unknown samples while
every chain still passes.

The flow's own stage checks stop the build on a constraint that matches
nothing, an unconstrained endpoint, an illegal macro, an unconnected supply,
a module to be mapped on its own (IQC clocking, section 3.8) of which
synthesis finds fewer than three cells, and a chain head whose functional
slack the shift hold stage was not given (IQC clocking, section 6.3). Each
was seen failing once by hand, on an SDC port name that matches nothing,
unconnected scan inputs, a reorder bank moved into the keep-out, a
disconnected VDD pin, the phase step's source file renamed and the last
head's line removed from the slack file. Each project check has a committed failing case, listed below. CI runs the
first four, and the others run on the databases of a full build.

=========================  ==========================================  ===========================
Check                      Planted fault                               Make target
=========================  ==========================================  ===========================
Memory row check           one slot credit too many in the output      ``bench-fault``
                           buffer, ``test=throughput`` from all ones
Four-state simulation      the imaginary sign flag of the butterfly    ``four-state-fault``
                           lanes with tied selects left undriven
Floorplan target check     a mirrored memory, a die 2.16 um wider      ``check-floorplan-fault``
                           than frozen, a cell beside the keep-out, a
                           ``scan_out`` buffer at the die centre
Gated-flop share           the back region's gate bypassed (share      ``gated-share-fault``
                           46.5%), the coef region's gate bypassed
                           (share 95.1%, its row missing)
Scan shift simulation      two scan inputs of chain 5 swapped          ``scan-sim-fault``
Memory enables in shift    every ``scan_en`` input of the memories'    ``scan-sim-memory-fault``
                           enable logic tied to its functional level
Clock report               a delay chain ahead of the coef gate, the   ``clock-report-fault``
                           eq gate removed
Clock report after the     no net on the trunk's rule, so the trunk    ``clock-report-trunk-fault``
tree                       cannot be estimated at its capacitance
SLVT share                 35% of the logic swapped to SLVT            ``slvt-share-fault``
Hand-off views             each view corrupted in turn (18 cases,      ``views-fault``
                           listed below)
Extraction of a stage      the globally routed database                ``extract-fault``
Functional slack after     two delay cells on the worst functional     ``shift-guard-fault``
the shift hold repair      path
Chain-head search          a second load on ``scan_in[3]``'s net       ``chain-heads-fault``
(shift hold stage)
Slew after the detailed    100 fF more on the input net of scan-out    ``eco-slew-fault``
route (ECO round)          buffer 0, past any driver swap
ECO rule check             a new net's M3 wire over a routed net's M3  ``eco-rules-fault``
                           wire near the die centre (a short)
ECO rule check             the wires of the first net of the round     ``eco-fault``
                           taken off
=========================  ==========================================  ===========================

The view cases are listed below. Each corrupts a copy of one view and
requires its own check to fail with the expected message.

=====================  ====================================================
View                   Planted fault
=====================  ====================================================
``iqc.lef``            a signal pin moved to M3, every obstruction over the
                       whole outline (LEF and GDS checks), the M6
                       obstruction removed, the M8 supply pins removed, the
                       outline shrunk by 10% (GDS check)
``iqc.gds``            truncated to half, an M3 square in the keep-out
``iqc_SS.lib``         the TT model in its place
``iqc_TT.lib``         truncated to half
``iqc_FF.lib``         the SS model in its place (conditions and the order
                       of clock-to-output over the corners)
``iqc.v``              one cell renamed to a master that does not exist
``iqc_pg.v``           one VDD pin left open
``iqc.spef``           the first net's parasitics removed
``iqc_func.sdc``       ``rx_clk`` removed, the memory derate removed
``iqc_shift.sdc``      ``scan_clk`` left ideal
=====================  ====================================================

The block is one flat level, so no timing across a hierarchy is needed. A
check that cannot run fails. Until sign-off passes, each target that is
missed stands in ``signoff/pending`` with its figure.

6. Known mutant survivors
=========================

The mutant check passes its bars (28 of 30 over all modules and 19 of 20 in
control logic, at commit 47ba0db, in run r05 at commit d0d721b and in the
release run r13 at commit 6bf3731). Three survivors remained, the same in
each of these runs, and no test at the ports can catch them, as listed
below. The draw follows the RTL, and from commit 128bd6f, with the NCO's
adders in modules of their own, it left the first and third of these and a
new one in the derotator's update queue, listed after the table (the same
at commit a30f23e).

================================  ============================================
Mutant                            Reason it survives
================================  ============================================
``u_register_copy``               The inverted Q pin also feeds the flop's
``copy_nco_phase[11]`` inverted   hold path, so the bit toggles on every coef
                                  clock edge after a load. The derotator reads
                                  the copy exactly two edges after the load,
                                  when it is correct again. The case
                                  ``cfo_fine`` catches a bit-11 fault at the
                                  copy's load.
``u_cg_back`` test enable         The back clock then never stops. The gate
inverted                          closes only when every back register's enable
                                  is low, so this costs power and changes no
                                  port.
``u_regs.write_accept`` stuck at  ``cfg_bresp`` then changes only while
1 on ``bresp``                    ``cfg_bvalid`` is low, where AXI4-Lite and
                                  the interface specification leave it open.
================================  ============================================

The new survivor inverts bit 29 of ``u_derotator.queue_freq`` as a queue
slot takes the next slot's entry at a landing (``rtl/iqc_derotator.sv``,
the shift of the update hold queue). The bench's twelve cases do not see
it. The derotator unit test (``tests/unit/loop``, in CI's unit tests) fails
on the same inversion in each of the three shifting slots, with 25,600,
3,328 and 16,384 mismatches at a width of 12 for slots 0, 1 and 2. The
likely reason is that no case of the bench lands an update while another
waits behind it, so the shifted entry is overwritten before it is used;
this was not traced in the bench, whose files are locked.

Coverage reaches 99.24% of lines (1,972 of 1,987) and 99.18% of branches
(1,329 of 1,340) in run r05 and again in the release run r13. The
uncovered items are the test arm of the root clock mux (scan shift only), the
last slot of the four-deep update queue (at most two updates are ever pending,
so the other two are margin), one entry of the eight-point twiddle table whose
only use has its index tied, and the unreachable default arms of the twiddle
tables.

7. Known weaknesses
===================

The following weaknesses are known and not yet answered by a test or a
change.

- The memory row check is off during the power-up reset, from time 0 until
  the reset pins are released, so a read and a write of one row in that
  window is not reported. Its planted fault is simulated on the RTL only.
- The memory enable count covers shift only. In a capture cycle the memories
  are enabled by the chain contents, as in functional mode, and their
  contents are then lost across a scan test.
- The scan shift simulation covers shift only, with the functional clocks
  low, the resets inactive and the functional inputs at 0. Capture is not
  simulated, and the asynchronous reset synchronizers, which are outside the
  chains, start unknown and are not checked.
- The scan shift simulation uses the kit's RVT models for the LVT and SLVT
  cells of the netlist, since the kit ships no others.
- No capture mode is timed by the sign-off command. Capture runs on
  ``scan_clk`` through the same trees as shift. The flow's shift hold stage
  times the D inputs with ``scan_en`` free, but sign-off holds ``scan_en``
  at 1.
- The fixed-twiddle butterflies of FFT stage 8 take their select flags
  straight from the tied pass and octant inputs (``TIED_SELECT``). The
  parameter is correct only while those inputs are tied at the instance, and
  no check enforces it.
- The sign-off rtl check proves 21,240 of the 21,324 registers' next states
  and leaves 84 compare points in the derotator's sums to 20,000 random
  cycles (run r11's timing-stage netlist): those points are simulated, not
  proved.
- The shift hold repair guards every net with less than 100 ps of
  functional setup slack at SS, the most that one ``HB4xp67`` adds. A path
  through two unguarded nets can take two hold buffers, about 200 ps at SS,
  and only the stage's slack check (2 ps of WNS, 20 ps of TNS, on placement
  parasitics) bounds the loss. Without the balance the needed delay exceeds
  the guard, and the repair cost 201.6 ps of WNS (trial on run r11's
  databases).
- A D input in ``shift`` that can only be repaired on a guarded net is left
  failing and counted in the stage's report, not listed by name. In the
  trial on run r11's databases there was none.
- The shift balance matches medians. The ``core_clk`` registers lie from
  104 ps before to 39 ps after their median at SS (trial on run r11's
  databases), so a crossing into an early one keeps that much skew, which
  the hold repair takes.
- Global route repairs setup in ``func`` with buffer removal allowed, and no
  shift-mode check follows it in the flow, so a shift hold buffer could be
  removed there. Only the sign-off command's ``shift`` timing would show it.
- The level trees put neighbours of the FFT and IFFT flop delay lines into
  different leaf clusters, which see the clock up to about 20 ps apart at FF,
  so the timing stage of run r12 inserted 10,718 hold buffers (4.3% of the
  area), 6,210 of them in the FFT and IFFT, where run r11's trees needed
  1,935 (record of run r12).
- ``scan_en`` is held constant in both modes, so no mode times it, and the
  gate clones added 1,144 test-enable pins to it; its slew is repaired by the
  timing stage and again by the global route stage, each with the case
  analysis lifted (IQC design review, CR-10), and checked after the detailed
  route by the ECO round's slew check and the sign-off electrical check. The
  global-route repair holds its margin at SS alone: in run r20's first pass
  one ``scan_en`` net into 93 test-enable pins read 286.5 ps at SS but
  294.7 ps at FF on that stage's wires, and 326.5 ps at FF after the
  detailed route, where the ECO round's check stopped the build. The
  stage's margin is now 20% (record of run r20). From the same inputs,
  run r21 routed that net to 314.6 ps at FF with its driver's output at
  19.1 ps: the wire sets the slew, the round's swap of the driver left
  313.0 ps at sign-off, and no stage splits a routed net (record of run
  r21, section 3).
- The timing stage's detailed placement is not bit for bit repeatable at
  8 threads (HPWL 485,597.8, 485,597.7 and 485,597.5 um in runs r19, r20
  and r21 from the same inputs), so two builds of one commit differ after
  routing by a few picoseconds of slack and up to 30.1 ps of slew (runs
  r20 and r21).
- The shift balance's routed offsets (IQC clocking, section 6.2), -8.0 ps
  for ``rx_clk`` and -2.5 ps for ``cfg_clk`` at FF, are constants measured
  on run r17's routing. Their cause is not known, a change of the trees or
  of the chain cell needs them measured again, and nothing in the flow
  checks them (IQC design review, UR-6). ``scripts/shift_medians.tcl``
  measures them on a build's databases; it is a measurement, not a
  check, and runs in no make target. On runs r20 and r21 they came 3.6
  to 4.9 ps above the constants (record of run r21, section 4), and on
  run r22 2.1 ps below for ``rx_clk`` and 0.3 ps below for ``cfg_clk``
  (record of run r22, section 6).
- No simulation shows a synchronizer's first stage resolving late. The
  benches accept either outcome at the edge where it would matter, so the
  hold of the AXI port one edge later, the cut one ``core_clk`` edge later
  and the rx FIFO read side taking one stale word in the cycle before its
  reset (IQC clocking, section 5) are covered by reasoning only.
- ``coef_ready`` and ``sym_valid`` still fall without a clock on
  ``core_rst_n``, so a source that sees ``coef_ready`` late can count a word
  that the block did not take. The reset clears the set in any case, but no
  late-source run covers this port.
- The chain heads' 75 ps hold margin in shift (IQC clocking, section 6.3)
  covers the largest loss seen from placement to routing (59.0 ps, run r13)
  and is not derived from the wire itself.
- The 40 ps FF hold margin on the crossings into ``core_clk`` in shift
  (IQC clocking, section 6.3) is sized from run r14's loss of about 24 ps,
  not derived in the flow. Routed in run r15, it left 4 shift hold
  endpoints at FF to the ECO round, against 55 in run r14 (record of run
  r15).
- The synthesis script finds the two modules that ABC maps on its own by
  their source file names (IQC clocking, section 3.8). It stops if either
  has fewer than three cells, but a rename that still matches three cells,
  or logic added to another module that needs the same treatment, is not
  seen; only the timing stage's slack would show it.
- The trunk's capacitance in the placement estimate, 0.109 fF/um, is
  calibrated on run r17's extraction (IQC clocking, section 3.6). The clock
  report after the tree and the flow's stages after the tree rest on it,
  and a change of the trunk's rule or layers needs it measured again.
- The clock routing layer range (IQC clocking, section 3.9) holds for the
  nets that the global router counts as non-leaf clock nets; the leaf nets
  keep M2 to M7, and their share of the routed clock delay is not measured
  apart.
- The ECO round's hold swaps from SLVT to LVT have not been seen to act: on
  run r15's block no cell of the failing hold paths was SLVT with setup
  slack to give, so the round used delay cells (record of run r15), and no
  test forces a swap. In the shift session a swap is bounded by its own
  cell's functional slack (a 40 ps floor), so two swaps on one functional
  path add up; the round's functional report after its route is the only
  check of their sum.
- In CI the mutants check runs beside synthesis and the other RTL checks. A
  mutant whose proof is still open after about a minute stays a survivor, so
  a heavily loaded machine can leave survivors that a run alone would prove.
  Mutants keeps normal priority while the other RTL checks run at a lower
  one, and its runs beside the flow left the same three survivors as a run
  alone.
- The floorplan target check takes the frozen core and margin from the
  flow's settings, which the floorplan reads too, so a change of those
  settings moves both. Only the die-area goal of the sign-off limits holds
  the outline apart from them.
- The floorplan target check reports the utilization at synthesis and after
  placement but no longer fails on it, since the outline is fixed.
- The keep-out's halo is checked at placement and keeps cells off the
  keep-out, but not wires. Run r16, with its clock nets on M4 and above,
  left one M2 spacing violation at the keep-out's west edge, a via landing
  13 nm from the obstruction. The detailed-route stage now puts an M2 band
  one spacing wide along the keep-out's west and east edges, and run r17
  routed without a violation (IQC floorplan, section 1.2; record of run
  r17). No check of the project's own tests the bands; the sign-off routing
  check judges the routed result.
- A scan port buffer beside its pin moves the long chain-end wire onto an
  inner net, which placement and global-route repair buffer on estimates.
  In runs r19 and r20 the detailed route left chain 7's end net at 351.9
  and 350.9 ps at SS against 320 ps. On run r20's global-route database the
  net already read 340.1 ps at SS after that stage's repairs (query), which
  left it unbuffered; why the repair passed over it is not known. The ECO
  round now checks slew on the routed block with the stage's extraction
  (351.9 ps there too in run r19) and swaps the driver of each pin over 310
  ps to SLVT where it stands; one swap mended that net on run r19's routed
  database. The round resizes and buffers nothing, so a pin whose driver
  is already SLVT, a clock gate, a latch, a memory or a port, or a cell
  on a clock net, stops the stage instead (``eco-slew-fault``). The check
  runs in the functional session with ``test_mode`` and ``scan_en`` freed
  for the query, and again on the round's own extraction whenever the
  round changed a cell.
- The Liberty views carry no derate. ``write_timing_model`` ignores
  ``set_timing_derate`` (a late derate of 1.5 in place of 1.05 left every
  arc unchanged, trial on run r11's databases), so the 5% OCV must be
  applied to the ``iqc`` cell at the top, and on setup and hold arcs that
  falls short of the block's own derate (IQC integration notes, section 9).
  No check can hold the views to a derate that the tool does not write.
- The view checks read each view back and compare it with the database, the
  kit and the other views. They do not time the top against the Liberty
  views, so an arc whose value is wrong but whose ports, conditions and
  corner order are right passes.
- The GDS streamed by KLayout holds one rectangle over the keep-out on layer
  31/0, made from the keep-out's blockages, which is not in the kit's layer
  map. The GDS check
  reports it as a note and judges only the map's mask layers.
- The abstract's M8 supply pins are written from the database's M8 straps in
  the view session. The power grid itself makes pins of the M9 straps only,
  and the sign-off IR analysis feeds M9 alone.
- The ECO round routes its changed nets in the whole routed block
  (``flow/eco_route.tcl``): the detailed router reads every cell, wire and
  supply shape of the layout and may reroute a neighbour at a violation.
  Its rule check (``flow/eco_rules.tcl``) runs the router's checker over the
  box of each net whose wires the round changed, grown by 2 um, once on the
  result and once on the detailed route, and stops the round on any marker
  that the detailed route does not have. The checker run on a box also
  reports markers where its tiles cut wires (34 in the regions of run r22's
  round on its detailed route, none of them in the sign-off routing
  check), so only the comparison leaves them out, and a new wire across a
  tile edge can add such a marker and stop a round whose layout holds the
  rules. On run r22's databases the check found the 2 corner-spacing
  violations that sign-off reported and no other marker, and
  ``eco-rules-fault`` sees it fail on a short added to the result. A
  whole-die run of the checker exceeded the machine's 47 GB and was killed,
  so the round does not judge the whole die; the sign-off routing check
  does.
- Inside ``repair_timing`` the resizer drops the wires of every net on a
  cell that it swaps to another threshold voltage, although the pin shapes
  are the same (209 nets for 92 swaps on run r11). Functional setup repair in
  the ECO round therefore swaps cells by its own loop with ``replace_cell``,
  which keeps the wires (record of the ECO trial on run r11's databases,
  section 6), and routes nothing; only the nets of hold delay cells are
  routed again.
- Functional setup repair in the ECO round only swaps cells to SLVT where
  they stand, on every endpoint under 15 ps at SS, the setup margin aimed
  at after routing. On run r11's database it took the worst setup from
  -26.9 to -20.7 ps with 9 swaps; the rest is set by clock skew between
  the back region's branches there, and nothing in the round resizes or
  buffers. On run r19's routed database 38 swaps took the worst from
  +11.9 to +16.5 ps at SS with hold unchanged. Launch flops keep their
  cells.
- The threshold swap loop undoes a swap whose cell's output has under 5 ps
  of hold slack; that guard has not been seen to act (no swap was undone on
  run r11's database), and no test forces it.

8. Status
=========

The reference model checks, the unit tests, the four-state simulation and all
twelve bench runs pass at ``FFT_WIDTH`` = 10. In run r23, on the design on
main, the sign-off command's bench, coverage (99.24% lines, 99.18%
branches), mutants (28 of 30, 19 of 20 in control), equivalence, gate
simulation (every test from three random starts and from all ones on the
synthesized and final netlists), RTL match, crossings and LVS passed, and
so did the project's scan shift simulation (16 chains, 20,767 flops, no
memory enabled in shift), four-state simulation and ECO rule check fault,
as in releases 1.0 (run r17) and 1.1 (run r21). The run table records the
layout runs and their figures.
