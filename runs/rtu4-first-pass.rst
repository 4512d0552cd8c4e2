Four-lane derivative, first pass
================================

The derivative ``rtu4`` builds the unit at four lanes and twelve memories, the
lane count it was first planned at, beside the released three-lane ``rtu``.
This record covers its configuration, the one RTL change that four lanes
called for, trial synthesis, the floorplan judged at placement and global
route, and the first full pass from synthesis to GDS with the whole sign-off
and the own checks on a die sized for 56%. The commits are 959b484 (tools),
81dd4e5 (RTL), 27cb3b9 (testbench) and 9769b8d (the level, its sign-off
configuration and the floorplan).

Configuration
-------------

The top module is ``rtu`` at both levels. ``LANES`` comes from the define
``RTU_LANES`` (3 where it is not defined), which ``designs/rtu4.json`` sets to
4 and which synthesis, the equivalence reference and the testbench read.
``make LEVEL=rtu4 TARGET`` builds the derivative in ``build/rtu4`` with the
same scripts as ``rtu``, which builds in ``build/rtu``. ``signoff/rtu4.toml``
includes the locked limits and the derivative's bump plan. The flow differs at
four lanes only in the spread memory columns (below).

RTL change: the response pool
-----------------------------

At four lanes the response pool has ten entries and the unit sends ten credits
after reset; at three lanes it keeps eight. The reason is the credit loop
(design review, finding D4). On the workload at four lanes, from cycle 2,500 to
the end of the run, the L1 model held at least two of ten credits after every
response, so the loop used at most eight entries. A scratch copy with eight
entries ran the L1 down to no credit, although no response was ever due
without one and every lane still made 250 visits per 1,000 cycles. Eight
entries carry the workload with nothing to spare, and a lane that receives two
responses in one frame holds an entry four cycles longer, so ten leave room
for it. The testbench's checks of the credits after reset and at idle fail
against a four-lane copy with eight entries (chapter "Verification").

``rtu`` is unchanged. Synthesis of the three-lane RTL of commit 81dd4e5 gave a
netlist equal byte for byte to that of release 1.1's RTL, and run r30, ``make
LEVEL=rtu final`` at commit 9769b8d, routed a block whose final netlist, SPEF
(from the views' slow session), LEF and slow Liberty have exactly the SHA-256
sums of release 1.1's views (record "Release 1.1"). No other RTL change was
made: the four-lane paths met timing after the clock tree (below).

Trial synthesis
---------------

Synthesis at the slow corner, the project's script, registers kept by name.
``synth-4`` is the trial of the first lane decision (commit fae4ceb),
``synth-3c`` and ``synth-4b`` are this RTL at three and four lanes. Cell area
excludes the memories (1,556.1 um2 each).

=========  =======  =====  =======  ==========  ===============  ===========================
Run        Commit   LANES  Cells    Registers   Cell area (um2)  Slack estimate (ps)
=========  =======  =====  =======  ==========  ===============  ===========================
synth-4    fae4ceb  4      109,619  24,994      15,576           -142
synth-3c   81dd4e5  3      84,755   21,397      12,584           -236 (release 1.1's netlist)
synth-4b   81dd4e5  4      113,364  26,822      16,414           -144
=========  =======  =====  =======  ==========  ===============  ===========================

By unit, from builds with the units kept apart (``tools/synth_units.tcl``;
their totals, 85,399 and 113,275 cells, differ a little from the flat
netlists) and registers from the flat netlists' register records:

====================================  ========  ========  ========  ========  =========  =========
Unit                                  Cells 3   Cells 4   Regs 3    Regs 4    um2 3      um2 4
====================================  ========  ========  ========  ========  =========  =========
Lane logic (x LANES)                  36,500    47,677    9,789     13,052    5,535.0    7,324.3
Slab tester (x LANES)                 23,472    33,067    2,886     3,848     2,985.1    4,121.9
Node fetch, response pool             10,891    15,283    4,818     5,873     2,239.5    2,954.7
Memory wrappers (without memories)    6,398     8,526     180       240       375.2      500.9
Leaf port                             5,383     5,774     2,877     2,917     1,150.3    1,201.2
AHB, ray and result ports, BIST,      2,746     2,936     847       892       402.0      430.1
TAP, scheduler, synchronizers
====================================  ========  ========  ========  ========  =========  =========

``synth-4b`` has 3,745 cells and 1,828 registers more than ``synth-4``: the two
further pool entries (1,038 registers and their multiplexers), and the RTL
changes made at three lanes after ``synth-4`` (registers kept by name, the
port and lane registers of the record "Placement at three lanes"). The plan's
size of ``rtu4`` is corrected to the measured one, about 113,000 cells.

Floorplan and placement
-----------------------

Run ``place-4b`` placed ``synth-4b`` on a die sized from the plan's estimate of
19,900 um2 of cells (257.580 by 214.650 um), with each column's memories spread
over 190 um (71.28 um apart) and the gaps open. Density by region after global
placement (``make density``):

==========================  ==============  ==============
Region                      ``place-4b``    r4-2
==========================  ==============  ==============
South strip                 38.0%           38.4%
North strip                 57.5%           58.6%
Channel A                   57.2%           57.1%
Channel B                   58.0%           57.0%
Gaps (eight)                54.5 to 56.5%   50.5 to 52.4%
==========================  ==============  ==============

No channel passed 60%. With ideal clocks and no repair the worst slack at the
slow corner was -214.1 ps, inside a slab tester (``result_hit`` of lane 0),
where ``rtu``'s placement at the same commit gives -497.1 ps. After the clock
tree and its timing repair (``make cts``), with propagated clocks, scan flops,
clock gates, OCV and uncertainty, the worst ``core_clk`` path was -16.1 ps,
again inside a slab tester (lane 3, plane magnitude to product exponent), 1.5%
of the period. The paths that four lanes lengthen were not among the worst
(below, on the routed block). The port registers' clock arrivals at the slow
corner were within -28.7 and +27.4 ps of their mean. The worst path of the
flow's own constraints (-44.6 ps) ran from ``scan_en`` to a scan enable pin,
which the flow times against the core period and the sign-off modes do not
(functional modes hold ``scan_en`` low, and shift runs at 10 ns).

First routed block (run r4-1)
-----------------------------

The same database routed to GDS in about four minutes: the router's setup
slack +13.9 ps and hold +2.3 ps after its repair, no marker left, 1,811 hold
buffers, and global routing over capacity by 395 tracks. The routed cell area
was 20,660 um2, 58.0% of the free core.

The congestion map (``make congestion``, ``runs/congestion-r4-1.png``) put 90%
of the overflow in one place, the south strip under lane 2's ray memory
(x 136 to 157 um, y 0 to 17 um), all of it horizontal::

  H1  (143.64, 0.00) - (148.77, 17.10)  horizontal, 90 gcells, overflow 154 tracks
    by unit (driver or load)  g_lane[2].u_lane:359 g_lane[3].u_lane:201 u_leaf_port:169 ...
    main flows                g_lane[2].u_lane -> g_lane[2].u_lane (242); u_leaf_port -> u_leaf_port (54); ...
    memories reached          g_lane[2].u_lane.u_ray_bank.u_ram:93
  H2  (152.19, 0.00) - (152.76, 13.11)  horizontal, 23 gcells, overflow 47 tracks
  H4  (139.65, 0.00) - (141.93, 15.39)  horizontal, 28 gcells, overflow 44 tracks

The columns spread over 190 um left a south strip of 14 um, and the wires that
cross the centre columns there, to the leaf port at the south-east, to lane
2's ray memory pins and on to lane 3, had only that strip and M6 over the
memories. The fix gives the strips the height that the gaps can spare: the
columns span 180 um (``MEMORY_COLUMN_SPAN``, 176.4 um in whole rows), which
leaves gaps of 18 um, still open and tall enough for rows with tap cells, and
a south strip of 24.8 um. The pin-edge halos now cover each memory alone, so
that the gaps' rows keep their tap cells (with one halo over the whole column
the detailed placement stopped at 58 tap cells under it). The die is sized
from r4-1's routed area.

First full pass (run r4-2)
--------------------------

Run r4-2 is commit 9769b8d: ``make LEVEL=rtu4 final``, then ``signoff run
signoff/rtu4.toml -D build=build/rtu4 -j 4`` and the own checks
(``make LEVEL=rtu4 targets scan-check scan-shift x-check bist-macros``). The
die is 260.820 by 217.350 um (56,689 um2), core 258.660 by 215.190 um (55,661
um2), sized for 20,660 um2 at 56% with the memories' 18,673 um2. The routed
block holds 20,547 um2 of cells, 55.5% of the free core. The router's setup
slack after its repair was +1.8 ps and hold +2.0 ps, with no marker left,
1,433 hold buffers and 217 tracks over capacity at global route. After the
clock tree the worst setup path (-65.4 ps before the routed repair) ran from
``node_rsp_data[298]`` into the response register, which has the 501 ps that
the north budget leaves. The port registers' clock arrivals at the slow corner
were within -25.0 and +25.8 ps of their mean, inside the clock tree step's own
window of 30 ps.

The paths that four lanes lengthen kept their margin in the routed block,
timed at the slow corner in a session of the project's own on the sign-off's
extracted parasitics and the functional constraints:

=============================================  ==========  ==============================================
Path                                           Slack (ps)  Worst end
=============================================  ==========  ==============================================
Scheduler decision to any register             +76.9       ``g_lane[3].u_lane.leaf_pick[1]``
Scheduler decision to a memory address         +204.4      lane 1's ray memory ``addr_in[0]``
Response pool to the four node memories        +114.6      lane 2's node memory ``wd_in[55]``
Ray port (write bus) to the four ray memories  +323.4      lane 1's ray memory ``addr_in[0]``
=============================================  ==========  ==============================================

The remaining overflow (``runs/congestion-r4-2.png``) is again horizontal, in
the south strip and along lane 2's ray memory pin edge (77 tracks in the worst
hotspot, x 146 to 149 um, y 7 to 26 um). Detailed routing resolved it.

Sign-off of run r4-2
~~~~~~~~~~~~~~~~~~~~

The whole sign-off ran every check in every mode and corner in 3 hours 13
minutes on four cores, and gave SIGNOFF FAIL with 27 checks passed and two
failed (excerpt ``runs/signoff-r4-2.txt``); frozen, antenna, rebuilt, levels
and faults were not applicable. Both failures stand in ``signoff/pending``::

  FAIL  clocks       40 of 44 items passed, 11588 s
          fail slew/func/TT: 71.147 ps (at most 60), u_node_fetch.response_data[85]$_DFF_P_/CLK; 43 of 26824 pins over
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for rtu4: run once with --record, and commit it

The 43 clock pins over the slew limit are the response register bits behind
one leaf buffer, ``clkbuf_leaf_252_core_clk``. The clock tree step's
port-register sizing set it to BUFx3 to bring those registers 11.8 ps earlier
at the slow corner, and with 43 loads its slew at the typical corner is
71.1 ps against 60. The sizing chooses by arrival alone; it must also bound the
slew, which is the first fix of the derivative's closure. The record check
asks for the derivative's figures in ``runs/signoff.csv``, which the run that
closes it writes with ``--record``.

Timing met in every mode and corner (slack in ps):

=========  ===========  ===========  ===========  ==========  ==========  ==========
Mode       Setup SS     Setup TT     Setup FF     Hold SS     Hold TT     Hold FF
=========  ===========  ===========  ===========  ==========  ==========  ==========
func       +20.8        +185.7       +239.0       +6.6        +4.9        +0.7
capture    +20.8        +185.7       +239.0       +6.6        +4.9        +0.7
bist       +20.8        +185.7       +239.0       +6.6        +4.9        +0.7
shift      +4,174.3     +4,348.9     +4,428.1     +6.6        +4.9        +0.7
=========  ===========  ===========  ===========  ==========  ==========  ==========

The clock tree's latency at the slow corner is 330 ps and its skew 64 ps, and
the port registers lie within 32.2 ps of their mean arrival (limit 55.6 ps).
Power at the workload is 110.4 mW, and the static drop is 12.2 mV (1.74%) on VDD
and 8.9 mV (1.27%) on VSS at 0.7 V, against 2.4%, at the 100 feed points of
each rail. Both rest on the memories' typical-only model and are estimates.
The DRC deck ran on 119 of the die's 594 windows, and the RTL check rested 468
of 84,068 compare points on 20,000 random cycles.

``rtu`` against ``rtu4``
~~~~~~~~~~~~~~~~~~~~~~~~

``rtu`` is release 1.1 (run r28, commit d0b3202; its per-mode slack from run
r30, whose layout is r28's); ``rtu4`` is run r4-2 (commit 9769b8d).

=========================================  ===========================  ===========================
Figure                                     ``rtu`` (r28)                ``rtu4`` (r4-2)
=========================================  ===========================  ===========================
Cells after synthesis (sign-off's count)   84,746                       113,352
Registers                                  21,397                       26,822
Cell area, sign-off / own targets (um2)    15,580 / 15,701              20,399 / 20,547
Die (um)                                   226.800 x 189.000            260.820 x 217.350
Die area (um2)                             42,865                       56,689
Utilization                                56.1%                        55.5%
Worst setup, func, capture, bist (SS)      +45.1 ps                     +20.8 ps
Worst setup, shift (SS)                    +4,151.1 ps                  +4,174.3 ps
Worst hold, every mode (FF)                +1.4 ps                      +0.7 ps
Hold buffers                               1,946                        1,433
Power at the workload (estimate)           83.7 mW                      110.4 mW
Drop VDD / VSS (estimate)                  1.02% / 1.09%                1.74% / 1.27%
SLVT share                                 9.2%                         10.3%
Scan chains                                24 of 889 to 890 flops       24 of 1,115 to 1,116 flops
Scan wiring                                3.14%                        2.91%
Slowest lane's box visits per 1,000        250                          250
BIST cycles, all memories in parallel      1,283                        1,283
Global route overflow (tracks)             166                          217
Sign-off                                   PASS (28 checks)             FAIL (27 passed; clocks,
                                                                        record in pending)
=========================================  ===========================  ===========================

Own checks
----------

All passed on run r4-2's final netlist and layout:

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
Targets (``make targets``)             outline 1.2000; utilization 55.5% (20,547 um2 over
                                       36,988); SLVT 10.3% of 133,012 cells; 24 chains of 1,115
                                       to 1,116 flops; twelve memories in R0 or MY; 1,369 pins
                                       on their sides; signals on M2 to M7; scan wiring 2.91%
Scan chains (``make scan-check``)      24 chains as described, ``scan_en`` tree of 7,334 nets
Scan shift (``make scan-shift``)       24 chains, 4,470 cycles of 10 ns, 107,280 checks, no error
Four-state (``make x-check``)          no control output unknown after reset; ten credit cycles
BIST through the TAP                   13 of 13 runs: every memory good, then each of the twelve
(``make bist-macros``)                 faulty alone with exactly its fail bit (001 to 800), 1,283
                                       cycles each
=====================================  ==========================================================

Outline and RTL freeze
----------------------

The outline of ``rtu4`` for the limits: die 260.820 by 217.350 um (56,689 um2),
core 258.660 by 215.190 um (55,661 um2), 20,547 um2 of routed standard cells
with the clock tree, hold buffers and taps (55.5%), sized for 20,660 um2 at 56%.

The RTL of ``rtu4`` is frozen at commit 81dd4e5. A later RTL change needs a
reason from a report, a review or a failing test, recorded here in ``runs/``,
and is checked at three lanes as well.
