.. ============================================================================
.. r08-signoff-trial.rst : sign-off command on run r08's routed database
.. ============================================================================

===========================================
Sign-off trial on run r08
===========================================

The whole sign-off command (``signoff run signoff/iqc.toml``, no
``--record``) was run on run r08's final database and GDS from a checkout of
commit bc9774b, to learn its run time and its findings before the clean
rebuild. It first stopped in every netlist check, because the netlist written
from the database names a cell and a net alike (a cloned local clock gate and
its output), which a Verilog module does not allow::

    ERROR: Cannot add cell `\_233651__clone1' because a signal with the same
    name was already created at final.v:66314

Three flow scripts created such pairs: the local gate clones, the trunk
buffers and the root padding chains. For this trial a one-off OpenROAD
script renamed the 129 nets (``_net`` appended) in a copy of r08's final
database, and nothing else was changed. The flow scripts were then fixed
(commits 9e4a12d and 4964a80), so run r09 builds the names apart.

1. Verdict
==========

The run took 2,191 s and ended ``SIGNOFF FAIL``. Its figures were 168.67 mW,
a cell area of 21,985 um2, 590,690 um of wire, and 86,324 timed endpoints.
The table below gives the result of each check's own items. Eleven checks,
from equiv to parasitics, also failed on their pending row, which still named
a database that now existed, and those rows were removed.

=============  ======  =========================================================
Check          Result  Finding
=============  ======  =========================================================
lock, size     pass
design, bench  pass    18 of 18 bench items
coverage       pass
mutants        pass    three survivors, as listed in the verification plan
sdc            pass
constrained    pass
exceptions     pass
equiv          pass    compared with ``scan_en`` = 0
structure      pass    two listed latches, two listed constant outputs
crossings      pass
placement      pass
macros, grid   pass
antenna        pass    the kit has no antenna rules
lvs            pass    metal and vias traced to cell pins, no device extraction
corners        pass    one set of RC rules serves SS and FF
parasitics     pass
power          pass    168.67 mW
gatesim        fail    every all-ones run stops at the first clock edge
rtl            fail    199 of 21,346 registers differ
electrical     fail    slew, and two scan inputs without a buffer
slack          fail    setup -27.2 ps, hold -31.4 ps (func), -183.0 ps (shift)
clocks         fail    clock pin slew at TT, port register skew
routing        fail    10 router violations
drc            fail    M6.W.2 and V7.M7.EN.1
ir             fail    4.26% static drop
=============  ======  =========================================================

2. Findings and fixes
=====================

**Gate simulation.** Each run from all ones stopped at time 0 with the memory
model's row check (a read and a write of row 127 in one cycle). The flops
reset on clock edges, so on the first edges the reorder memory saw both
enables and both addresses from the all-ones start state. The runs from three
random starts passed. The bench now holds its assertions off until the
power-up reset is released, and a planted fault (``make bench-fault``) shows
the check still firing after reset. With that change, 48 of 48 runs passed on
each of r08's two netlists (commit 48c1f2d).

**RTL match.** 122 of the 199 registers are the derotator's three queues.
Synthesis inferred each queue as a memory and merged two entries into one
word, so the netlist's entry names did not follow the RTL's. The queues are
now packed arrays (commit 31616a6). The other 77 registers are fed by eight
RTL registers without reset that are only ever loaded with a constant (five
CORDIC ``z_start`` bits, the CORDIC's ``out_angle[0]``, and one FFT lane's
``operand_full``), which synthesis replaced by that constant. From reset no
consumer loads before its source, but the check starts from free values.
These 77 stay open.

**Clock pin slew.** 91 of 20,779 clock pins were over the 60 ps limit at TT,
up to 108.4 ps. The tree builder left some branch and leaf buffers 70 to
120 um from their sinks. Buffering every clock wire over 40 um after the tree
brought all pins under 60 ps at TT on run r09's placed tree (placement
parasitics), for 98 buffers, and raised the latest sink's arrival at SS by
25 ps (commit 1b2f6f2).

**Data slew and port buffers.** The worst pins (530 ps at SS against 320 ps)
are the rx and cfg clock muxes' select inputs, driven by one inverter across
70 um. Repair passes over that net because both modes hold ``test_mode`` by
case analysis. ``scan_in[7]`` and ``scan_in[10]`` met their first flop with
no buffer; every scan input now gets one at stitching (commit 1b2f6f2).

**DRC.** The deck's sample of 96 of 476 windows found 172 M6 shapes taller
than 640 nm (M6.W.2) and 21 V7 enclosures (V7.M7.EN.1), on the power grid's
via stacks from M5 to M8. The grid now has M7 straps and joins M6 to M7 and
M7 to M8 (commit 9f90463). On a layout of the grid and macros alone the
platform deck's rules for M5 to M9 then found no M6.W.2 marker, against 747
before.

**Slack.** Setup missed by 27.2 ps on five endpoints. In ``func``, hold
missed by 31.4 ps at SS on ``scan_in[8]`` and by up to 18.6 ps at FF on 20
scan inputs. In ``shift``, where every domain runs on ``scan_clk``, hold missed
by up to 183.0 ps on 51 endpoints at SS: the ``rx_clk`` to ``core_clk``
crossings into the FIFO's read registers and synchronizers, whose trees
differ by about 300 ps. No ECO had run on the routed database.

**Routing, IR and port skew.** Nine of the ten router violations are
non-rectangular shapes (Rect_Only) on the double-width trunk net of the coef
branch, at (106.2, 108.0) on M4 and M5; one is an M2 spacing. The static drop
was 29.8 mV (4.26%) at the north-east corner memory ``u_ifft.u_delay1``. Port
register skew at SS was 47.9 ps against 47.05 ps, on 15 of 220 registers.
