.. ============================================================================
.. r11-eco-trial.rst : ECO round on run r11's routed database
.. ============================================================================

=================================================
ECO trial on run r11's databases
=================================================

The ECO round now runs between ``detail_route`` and ``finish``. It repairs
functional setup and hold at SS and FF on the extracted routed block, then
shift-mode hold in a session of its own, and routes only the nets that the
repairs changed. Those nets are routed in a cut-down copy of the layout, read
from the DEF, in which every other net near them is a special net whose wires
are fixed shapes and everything farther away is blocked. Their wires are then
copied into the repaired database. The trial ran on run r11's
``detail_route.odb`` and its extracted parasitics, at 4 threads beside other
work. Its steps were run one at a time with the recipe's commands while the
scripts were being fixed, not as one ``make eco``.

1. Result
=========

The round's figures on extracted parasitics, before and after, are listed
below. Setup is in ps at SS and FF, hold is the worst endpoint.

=========  ======  ===================  ===================  ===================
Mode       Corner  Before (setup/hold)  After (setup/hold)   Sign-off, run r11
=========  ======  ===================  ===================  ===================
``func``   SS      -26.9 / +18.6        -20.6 / +26.2        -26.9 setup
``func``   FF      +279.4 / +2.5        +257.5 / +5.1        hold met
``shift``  SS      +1,845.3 / -199.5    +1,845.3 / +5.1      -199.5 hold
``shift``  FF      +2,093.3 / -151.7    +2,093.3 / -29.3
=========  ======  ===================  ===================  ===================

Functional setup TNS went from -59.6 to -48.6 ps, and shift hold TNS at SS
from -7,559.3 ps to 0 and at FF from -6,184.5 to -154.3 ps. The round left
15 endpoints below 0 ps in ``shift`` (the sign-off check counts 11 at FF and
2 at TT), all D inputs of the rx FIFO's ``read_data`` register whose
functional budget the fix had spent::

    u_rx_fifo.read_data[32]$_DFF_P_/D -29.1 ps (functional budget 280.8 ps, 241.0 ps used)
    u_rx_fifo.read_data[25]$_DFF_P_/D -25.4 ps (functional budget 278.2 ps, 242.5 ps used)

The steps, their time and peak memory from ``runtime.txt``, are listed
below.

==============  =======  =======  ====================================================
Step            Time     Memory   Result
==============  =======  =======  ====================================================
extraction      41 s     0.7 GB   parasitics of ``detail_route``, 153,362 nets
func repair     279 s    5.5 GB   96 cells resized (5 up, 91 to another threshold
                                  voltage), 199 nets lose their wires
shift hold      160 s    5.5 GB   126 endpoints below 5 ps, 295 delay cells on 111 of
                                  them, 662 nets more
route           1,120 s  13.2 GB  861 nets, region 33.0% of the die, 58,667 of 161,178
                                  cells kept, 0 violations after 7 passes
splice          71 s     1.5 GB   861 nets copied, extraction of the result
reports         280 s    3.6 GB   ``func`` and ``shift`` on the new parasitics
==============  =======  =======  ====================================================

The round took 32 minutes and at most 13.2 GB, against 2 h 14 min and
43.2 GB for the full detailed route at 8 threads. The route and splice are
those of the second pass (section 4). The router's lines in the copy were::

    eco_route: 861 nets to route, region 3302 tiles (33.0% of the die), 58667 cells kept, 102511 removed
    eco_route: 58603 held nets with 949505 shapes, 46684 supply shapes, 180 blockage runs
    [INFO DRT-0199]   Number of violations = 1138.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The new wires total 5,837 um with 12,471 vias. Pin access covered only the
pins of the changed nets, since the held nets are special. Pin access took
4.0 minutes, and the first two passes, which sweep every tile of the die,
5.4 and 6.0 minutes; memory rose from 2.5 to 12.0 GB in the first pass.

2. Shift-mode repair
====================

Two repairs came first and were dropped, both on the same functional repair.

=============================================  ===============  ===============  =====  ==================
Shift repair                                   Shift hold       Func setup SS    Nets   Route
=============================================  ===============  ===============  =====  ==================
``repair_timing -hold``                        -88.4 ps         -200.1 ps        1,730  852 s, 10.7 GB
``repair_timing -hold``, max delay per         -2.0 ps SS,      -362.2 ps        2,237  898 s, 10.6 GB
endpoint below 300 ps of functional slack      +4.5 ps FF
delay cells on each failing input, within its  +5.1 ps SS,      -20.6 ps         861    995 s, 13.0 GB
functional slack less 10 ps                    -29.3 ps FF
=============================================  ===============  ===============  =====  ==================

The first row's functional setup is the estimate of the next session, the
other rows are extracted. Both resizer repairs put delay cells between the
gates of the rx FIFO's read multiplexer, which the ``core_clk`` read pointer
paths share. The extracted worst path of the second row passed eight of
them::

    u_rx_fifo.memory[12][23]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    hold32346/Y (HB4xp67_ASAP7_75t_L)     80.1
    _213125_/Y (NAND2x1_ASAP7_75t_L)      19.1
    hold32347/Y (HB4xp67_ASAP7_75t_L)     97.3
    ...
    hold32352/Y (HB4xp67_ASAP7_75t_L)     84.8
    -127.8   slack (VIOLATED)

The max delay held only endpoints below 300 ps of functional slack, on the
assumption that a fix adds no more than the worst miss, and the stacked cells
added up to 700 ps. The stage now places the delay cells on the failing input
alone and stops at its functional budget, so the flop's functional paths lose
at most that budget.

3. Faults met
=============

- ``repair_timing -setup`` stopped with SIGSEGV in
  ``grt::GlobalRouter::addDirtyNet``, called from ``dbInst::swapMaster``, when
  the global router's incremental mode had not been started. The repair
  sessions now call ``global_route -start_incremental`` first and never end
  it.
- ``insert_buffer`` without ``-buffer_name`` crashed in ``makeNewInstName``.
- Deleting a ``dbWirePathItr`` or ``dbWireEncoder`` from Tcl ended in a double
  free, so each session keeps one of each.
- ``set_max_delay [expr ...] -to $pin`` failed in OpenSTA's
  ``sdc_file_line``, which reads the calling command's text as a list.
- A session stopped with ``invalid command name "}"`` after its script had
  been edited while it ran, since OpenROAD reads the top script as it goes.
- The resizer dropped the wires of every net on each swapped cell, although
  a threshold swap keeps the pin shapes, so 199 nets were routed again for
  96 swaps.

4. Sign-off checks
==================

The routing and slack checks were run alone on the finished database
(``finish`` and ``gds`` from ``eco.odb``), each with its own ``--out``. The
slack check passed 39 of its 42 items, listed below for the misses and hold.

======================  =======================  ==============================================
Item                    Slack                    Endpoints
======================  =======================  ==============================================
setup/func/SS           -20.6 ps                 6 of 43,041, TNS -48.6 ps, worst
                                                 ``u_tracker.first_guard`` to
                                                 ``u_tracker.correlation_i[17]``
hold/func/SS, TT, FF    +26.2, +15.1, +5.1 ps
hold/shift/SS           +4.0 ps
hold/shift/TT           -9.8 ps                  2, ``u_rx_fifo.read_data[32]`` worst
hold/shift/FF           -29.3 ps                 11, TNS -154.3 ps
======================  =======================  ==============================================

These equal the round's own report. The routing check of that first splice
found no open, short or wire outside the die, but 110 rule markers beside
run r11's one M2 spacing at the keep-out, 108 of them between a rerouted net
and a held one and 2 between two held nets::

    Corner Spacing/M2: _000281_ and eco_hold_22232148 at 92.725 160.281 um
    Lef58EolKeepOut/M3: _004372_ and net819 at 100.620 161.071 um

==========================  ====  ====  ====
Rule                        M2    M3    M4
==========================  ====  ====  ====
Corner_Spacing              18    68    1
Lef58EolKeepOut             6     15
Lef58SpacingEndOfLine             2
==========================  ====  ====  ====

The copy had lost the held nets' patches. ``dbWirePathItr`` gave 14 shapes
for ``net819``, whose DEF has 6 wires, 8 vias and 2 patches, and its M3
patch, which ends at y = 161.086 um, is the shape that the marker at
161.071 um measures from. The copy now reads the patches from the DEF's text
(80,000 more held shapes), and the route and splice were run again on the
same repaired database.

The routing check of the second splice
(``--out build/signoff/eco_routing_patches``) again found no open, short or
wire outside the die, 0 of 153,657 signal nets open, and no end-of-line
marker, but 83 corner-spacing markers remain beside the old M2 spacing, 81
of them between a rerouted net and a held one::

    Corner Spacing/M2: _000281_ and eco_hold_22232148 at 92.725 160.281 um
    Corner Spacing/M3: _000217_ and net819 at 100.827 162.510 um

=====================  =============  ==============
Rule                   First splice   Second splice
=====================  =============  ==============
Corner_Spacing M2      18             20
Corner_Spacing M3      68             63
Corner_Spacing M4      1              0
Lef58EolKeepOut        21             0
Lef58SpacingEndOfLine  2              0
Metal_Spacing M2       1              1 (run r11's)
=====================  =============  ==============

The router in the copy reported no violation in either pass, so it does not
hold a new wire to corner spacing against the held nets' special shapes.
This is not mended: the round's layout fails the routing check, and its own
check (the router's count in the copy) cannot see the rule. The 2 markers
between two held nets lie beside cells that the functional repair swapped to
SLVT, at (187.7, 29.9) and (205.9, 131.6), and are not explained.

5. Not checked
==============

``make eco`` did not run as one command, and its pass-through branch (no
failing endpoint) did not run at all. The slack check ran on the first
splice only; the second changes the wires of the same 861 nets. The DRC
deck, LVS and the rest of sign-off did not run on the ECO's layout.

6. Setup repair by threshold swaps in place
===========================================

Since the cut-down copy's router does not see corner spacing, functional
setup repair was changed so that it needs no new wire (commit 6bf3731). Two
sessions on run r11's routed database and extracted parasitics (8 threads)
compared the resizer's threshold-swap move with an own loop:

=========================================  =========  ===========  ==============
Session                                    Swaps      Setup at SS  Nets unrouted
=========================================  =========  ===========  ==============
start                                      0          -26.9 ps     0
``repair_timing -sequence vt_swap``        92 (+1     -20.9 ps     209
with the router's callbacks                resized)
``repair_timing -sequence vt_swap``        stopped    crashed      (SIGSEGV in the
without the router's callbacks                                     router's callback)
own loop, ``replace_cell`` on each path    9          -20.7 ps     0
=========================================  =========  ===========  ==============

The own loop (``vt_swap_setup``) swaps every LVT cell on the worst path of
each failing endpoint to its SLVT twin, flops, latches, clock gates and
memories excepted, pass by pass until no failing path has a cell left to
swap (3 passes with swaps here), reads the routed parasitics again and
undoes any swap whose output has less than 5 ps of hold slack (none here).
Functional hold stayed at +2.5 ps at FF. A test session showed that
``replace_cell`` and ``dbInst::swapMaster`` keep every wire of the cell's
nets; the wires were lost only inside ``repair_timing``. The session took 5
min 19 s and 5.5 GB, and wrote the functional database with no net to route,
so the round reroutes only the nets of hold buffers, and only when a hold
endpoint fails after routing. The shift session, the routing of hold
buffers and the rest of the round were not run again in this trial; the
release run is the first whole run of the round.
