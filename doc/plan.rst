Implementation plan
===================

The ray traversal unit ``rtu`` is one flat ASAP7 block that the GPU repeats 96
times, once per shader cluster. It accepts rays on a 256-bit port, walks a
compressed four-wide BVH whose 512-bit nodes it fetches from the cluster's L1,
sends rays that reach a leaf to the triangle unit and returns every finished
ray with its nearest hit distance. It runs at 900 MHz at the slow corner (SS,
0.63 V, 100 C), with scan, memory BIST behind an IEEE 1149.1 TAP and
configuration over AHB-Lite. The ports, formats and rules that can be seen
from outside are specified in the chapter "Interface and behaviour". This
chapter gives the structure, the clocking, the floorplan and the derivation of
the main sizes and margins.

Targets
-------

=====================================  ===============================================
Item                                   Target
=====================================  ===============================================
Core clock                             900 MHz (1.111 ns)
Fabric clock                           500 MHz (2.0 ns), asynchronous
Test clock                             50 MHz (20 ns), asynchronous
Clock uncertainty                      setup 3% of the period, hold 8 ps
Derates                                5% on cells and nets, 10% on the memories
Modes                                  functional, scan shift at 100 MHz, capture at
                                       functional rates, BIST at 900 MHz
Outline                                rectangle, width 1.2 times height
Utilization                            56% after routing
Routing layers                         signals M1 to M7, M8 and M9 for power only
Threshold voltages                     SLVT at most 25% of cells, LVT unrestricted
Static IR drop                         3% per rail at 1.25 times the peak workload's
                                       power, which is 2.4% at the workload's own power
Scan                                   24 chains within two flops of each other, scan
                                       wiring under 4% of the routed wirelength
BIST                                   all twelve memories in parallel, under 20,000
                                       core cycles
Throughput                             one box visit every four cycles in every lane,
                                       95% of it measured (237.5 visits per 1,000
                                       cycles in the slowest lane)
=====================================  ===============================================

Structure
---------

=================  ==========  ===============================================================
Unit               Domain      Function
=================  ==========  ===============================================================
``ray_port``       core        Ray input register, holds a ray until its lane's write slot
``lane``           core        Per-ray state, lists, node slots, the visit pipeline and the
                               three memories of one lane (x ``LANES``)
``slab_test``      core        Reduced-precision slab test, one child per cycle (in each lane)
``scheduler``      core        Frame counter and the warp decision in cycle 0 of each frame
``node_fetch``     core        Node request arbitration, response register, response pool,
                               credits
``leaf_port``      core        Eight-entry leaf request buffer, leaf return register
``result_port``    core        Result registers and the completion port
``ahb_regs``       fabric      AHB-Lite slave and the configuration handshake to the core
``tap``            tck         IEEE 1149.1 controller and the BIST data registers
``bist``           core        March C- engine for every memory at once
``bank``           core        One memory with its BIST multiplexers and comparator
``clock_gate``     any         Integrated clock gate with a test enable
``sync_2ff``       any         Two-flip-flop synchronizer
``reset_sync``     any         Reset synchronizer, asynchronous assert and synchronous release
=================  ==========  ===============================================================

Each lane owns 64 rays and three memories of 64 words of 256 bits: the ray
memory (one ray record a row), the stack memory (nine 28-bit entries a row) and
the node memory (32 node slots of two rows). With four lanes the unit has
twelve memories, with three lanes nine.

The per-ray state kept in flip-flops is 16 bits: the list or activity state
(3), the stack depth from 0 to 9 (4), the type of the top entry (2), the
overflow and hit flags (2) and the node slot between request and visit (5).
Node addresses stay on the stack until the request or leaf dispatch pops them,
so nothing else of a ray is held in flip-flops between visits.

Pipeline of a box visit
-----------------------

A warp's type is chosen in cycle 3 of the frame before, from registered queue
flags, and the warp issues in cycle 0, when the chosen row of each lane drives
its memory addresses. The
node halves are read in cycles 0 and 1, the ray and stack rows in cycle 0. The
slab tester takes the first half as soon as it is registered and tests one
child a cycle. The hit children are sorted by distance and written back as
pushes in a cycle 3 stack slot, and the ray enters the fetch list, the leaf
queue or the done list. The whole visit is bounded at 16 cycles, which is what
the queue and node-slot depths assume, and nothing inside it waits.

Sizes and margins
-----------------

Outline
~~~~~~~

Utilization is the standard-cell area, including buffers, the clock tree and
tap cells but not filler or decap, divided by the core area less the memories.
Each memory is 33.25 by 46.8 um (1,556 um2). For a standard-cell area ``C``,
memory area ``M`` and utilization 0.56, the core area is ``M + C / 0.56`` and
the height is the square root of that area divided by 1.2.

=======  ==============  =================  ===========  ==================
LANES    Memories (um2)  Cells (um2, est.)  Core (um2)   Core (um)
=======  ==============  =================  ===========  ==================
4        18,673          12,400             40,816       221.3 x 184.4
3        14,004          9,800              31,504       194.4 x 162.0
=======  ==============  =================  ===========  ==================

The cell areas are the plan's estimates. The outline is fixed at RTL freeze
from the measured standard-cell area of the routed block.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit e0eaf84, at three lanes. The routed block of that
RTL (run r9, flow of commit a906276) holds 16,469 um2 of standard cells with
the clock tree, hold buffers and taps, against 9,800 um2 in the plan's
estimate, because the netlist has 85,422 cells where the plan expected about
48,000. The routed cell area moved between 16,224 and 16,518 um2 over five
routed runs of the same netlist. With the memories' 14,005 um2 the core for
56% is 43,414 um2, and in whole rows the die is 230.688 by 192.240 um (core
228.528 by 190.080 um), on which the routed block measures 56.0%.

After the freeze, an RTL change needs a reason from a report, a review or a
failing test, recorded in ``runs/``. The specification's limits hold the die
to at most 44,348 um2. Release 1.0 (run r14, with the TAP changed after the
freeze) routes 16,340 um2 of cells on the frozen outline, 55.5%.

Release 1.1 takes most of the hold buffers out at their causes (record
"Release 1.1"), and the die follows the smaller cell area. It is sized for
15,640 um2 of cells, the routed area of run r24, which gives 226.800 by
189.000 um (42,865 um2). The routed cell area of that flow moved between
15,583 and 15,877 um2 over runs r18 to r27, so the die is sized again from the
latest area whenever the utilization leaves 55.5% to 56.5%. Once the flow's
constraints stopped timing ``scan_en``, which no sign-off mode times, the
routed area fell to 15,491 um2 (run r31, 55.4%), and the die is sized for it:
226.152 by 188.460 um (42,620 um2), on which run r32 measures 56.0%.

Cell count
~~~~~~~~~~

The first estimate of about 48,000 cells at three lanes, and 60,000 at four,
was made from a count of flip-flops before any RTL existed, with about 40,000
combinational cells assumed for four lanes. Trial synthesis of the whole RTL
at the slow corner gave the counts below (record "Trial synthesis and the lane
count").

=========  =====  =======  ==========  ===============
Run        LANES  Cells    Registers   Cell area (um2)
=========  =====  =======  ==========  ===============
synth-4    4      109,619  24,994      15,576
synth-3    3      83,861   20,792      12,289
=========  =====  =======  ==========  ===============

Three lanes come nearest the estimate, so ``LANES`` is 3. With the hierarchy
kept, the three-lane RTL divides as follows.

=================================================  ==========  =======
Unit                                               Instances   Cells
=================================================  ==========  =======
Lane logic: per-ray state, lists, node slots,      3           35,334
visit pipeline and round-robin pickers
Slab tester                                        3           25,080
Node fetch: response register and pool (8 x 519)   1           10,799
Memory wrappers: BIST multiplexers, comparators    9           6,394
Leaf port: eight-entry request buffer              1           5,395
AHB registers, ray and result ports, BIST, TAP,    1 each      2,629
scheduler, synchronizers
=================================================  ==========  =======

The estimate left out most of the slab tester, which forms two plane offsets
and two products with directed rounding for each axis in every cycle (six
adders and six 8 x 8 multipliers a lane), and it counted the lanes' state
without its update sources, lists and four visit contexts. The planned size is
therefore the measured one, about 85,000 cells at three lanes (85,422 at the
freeze and 84,755 after the TAP change recorded in "Changes after RTL
freeze"). The design was
neither padded nor cut to approach the first estimate, and it stays under the
specification's ceiling of 96,000 cells.

Node slots
~~~~~~~~~~

A node slot is taken when the request pops the stack and is freed when the
second half of its node has been read for the visit. Its turn is the L1 round
trip plus about 15 cycles of the unit's own: the stack read, the request
register and the address stage (5), the response register, pool wait and two
writes (up to 6), and the queue wait, decision and two reads (about 4). A lane
visits one node every four cycles, so it needs ``(R + 15) / 4`` slots for a
round trip of ``R`` cycles. At the specified ``R`` of 100 cycles that is 28.8
slots, and 32 slots sustain full rate up to a round trip of 113 cycles.

Response pool and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

The pool is shared by the lanes and freed out of order. A credit returns to the
L1 after the response register (1 cycle), the wait for the lane's write slots
(0 to 3), the two writes (2) and the credit register (1), and the L1 needs
about one cycle to turn a credit into a response. That loop is at most eight
cycles, so eight entries carry one node a cycle, which is the full rate of four
lanes. The first eight credits leave eight cycles after the unit's own reset
release, so an L1 released a cycle or two later still counts all of them.

Leaf request buffer
~~~~~~~~~~~~~~~~~~~

A leaf warp puts one request a lane into the buffer, and the port sends one a
cycle. The warp issues only when the registered free count covers ``LANES``
entries, and the count lags the buffer by a frame. Two warps' worth, eight
entries, keep the port busy at one request a cycle while a later warp waits
for room, and a stalled port never loses a ray.

Frame and memory slots
~~~~~~~~~~~~~~~~~~~~~~

The four-cycle frame gives each memory four slots. The node memory has two
reads for the warp and two writes for a fill, so it is busy every cycle at
peak. The ray memory has the warp read, the leaf return's read and write, and
one slot that alternates between a new ray's write and a completion's read.
The stack memory has the warp read, the request's pop read, the new ray's
root entry and the visit's pushes. The slot table is in "Interface and
behaviour", section "Lanes, frame and bank slots".

Clocking and resets
-------------------

==============  =========  ==========  ===========  ===========  ==========
Mode            test_mode  scan_en     core_clk     fabric_clk   tck
==============  =========  ==========  ===========  ===========  ==========
func            0          0           1.111 ns     2.0 ns       20 ns
shift           1          1           10 ns        10 ns        20 ns
capture         1          0           1.111 ns     2.0 ns       20 ns
bist            0          0           1.111 ns     2.0 ns       20 ns
==============  =========  ==========  ===========  ===========  ==========

In shift mode ``core_clk`` and ``fabric_clk`` have the same period and phase,
so a chain that passes between them needs only its lockup latch. In BIST mode
the engine owns the memories.

The core and fabric resets are asserted asynchronously and released through
``reset_sync`` in their own domain. The other core and fabric flip-flops
reset synchronously, because the kit's scan flip-flops have no asynchronous
reset. The exceptions are the three AHB data-phase registers (``phase_valid``,
``ready_q`` and ``error_q``), which ``fabric_rst_n`` resets directly and
asynchronously so that ``hreadyout`` is high while the pin is low. Like the
reset synchronizers they are not scanned. In ``test_mode`` each reset
synchronizer is bypassed to its pin. The TAP is not
scanned, and its flip-flops take ``trst_n`` directly as an asynchronous reset.

Crossings use ``sync_2ff`` only:

==========================  ==============  ===============================================
Crossing                    Scheme          Data
==========================  ==============  ===============================================
fabric to core, config      handshake       held in its own register, loaded when the
                                            request rises, never reset
core to fabric, reload      synchronizer    a level, cleared when the reload has arrived
tck to core, BIST start     synchronizer    a level
core to tck, BIST done      synchronizer    fail bits and cycle count, loaded on the edge
                                            on which done rises, qualified by done
==========================  ==============  ===============================================

Floorplan
---------

The drawing is for four lanes. Each lane's three memories stand in one column,
node memory north, stack memory in the middle and ray memory south, with their
pin edges facing the lane's half of a channel. Lanes 1 and 2 stand back to
back at the centre, so two channels of about 40 um each serve two lanes.

::

          north: node request and response pins, response register, request arbiter
   +-------------------------------------------------------------------------+
   | [L0 node ]>  lanes 0,1  <[L1 node ][L2 node ]>  lanes 2,3  <[L3 node ]  |
   | [L0 stack]>  channel A  <[L1 stack][L2 stack]>  channel B  <[L3 stack]  |
   | [L0 ray  ]>             <[L1 ray  ][L2 ray  ]>             <[L3 ray  ]  |
   +-------------------------------------------------------------------------+
     west pins (lower half)    south: AHB, TAP, BIST, clocks    east pins (lower half)

With three lanes, channel A serves lanes 0 and 1 and channel B lane 2 alone,
so the channels are not equal. Each is as wide as its share of the registers
that stand in it: its lanes' registers, those of the ray port and the
completion logic in channel A and of the leaf port in channel B, and half of
the rest each. The memory columns leave 65% of the remaining height to the
south strip and 35% to the north one, because the west and east pins stand in
the lower half, and the traffic between the ray port, the lanes and the leaf
port crosses under the centre memories. With the memories centred, global
routing overflowed in the south strip and nowhere in the north one
(record "Release 1.1"). The scan inputs and outputs stand in pairs along the
south edge, each pair under the strip of flops that its chain serves.

The memories are placed in R0 or MY only, because their pins lie on M4 along
one edge. The channels hold what must stand at the memory pins: read
registers, slab testers, memory multiplexers, BIST comparators and hold
buffers, kept under about 60% density with a halo along each pin edge. The
per-ray tables, lists and the response pool stand in the strips north and
south of their lane pair. The ray input register and the result logic sit at
the south-west, the leaf port at the south-east. West and east pins cross the
edge columns on M6, above the memories, whose obstructions end at M4. Gaps
between stacked memories are blocked for placement.

Power
-----

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 stripes, M7
straps only for via stacks, and M8 and M9 straps that carry nothing else. The
bumps stand on a 50 um pitch over the block in a checkerboard of VDD and VSS,
the first at (25, 25) um from the die's lower-left corner, and each feeds the
M9 straps under its pad. The drop limit of 3% applies at 1.25 times the peak
workload's power. A static drop scales with current, so the limit at the
workload's own power is 2.4%. Each memory counts 3 mW. The first estimate,
36 mW of memory and about 45 mW of logic at the typical corner, is about
2 W/mm2. At chip level the block's share of the drop adds to the grid's above
it, so the block keeps to its own limit.

Budgets at the slow corner
--------------------------

=================================  ==============================================================
Path                               Budget
=================================  ==============================================================
Memory read to its register        218 ps access plus 10% derate, about 800 ps left for wire
                                   and logic
Decision to memory address         registered flags, a compare, a select and a 4-to-1 address
                                   multiplexer in about 850 ps, less any early memory clock
North input to response register   1,111 - 610 ps = 501 ps, so the register sits at the north
                                   edge
West ports                         666 ps inside
East ports                         611 ps inside
Memory input hold                  50 ps at every corner, met by clocking the memories two tree
                                   levels ahead of the registers around them, with about one hold
                                   buffer per memory input budgeted
Address phase to ``hrdata``        2,000 - 1,000 - 60 ps = 940 ps for the address phase registers,
                                   the address decode and the read multiplexer
=================================  ==============================================================

Four-lane derivative
--------------------

The derivative ``rtu4`` is the unit at the lane count it was first planned at:
four lanes and twelve memories, so that the lanes together take the node
response port's one node a cycle. Its ports, budgets, clocks, modes, test
scheme and limits other than size are those of ``rtu``, which stays released.
Both build from the same RTL and scripts. The top module is ``rtu`` in both,
with ``LANES`` taken from the define ``RTU_LANES`` (3 where it is not
defined), and a chip carries one of the two.

=========================  ==============================  ==============================
Item                       ``rtu``                         ``rtu4``
=========================  ==============================  ==============================
``LANES``, memories        3, nine                         4, twelve
Design file                ``design.json``                 ``designs/rtu4.json``
                                                           (``RTU_LANES=4``)
Sign-off configuration     ``signoff/rtu.toml``            ``signoff/rtu4.toml``
Build folder               ``build/rtu``                   ``build/rtu4``
Make targets               ``make TARGET``                 ``make LEVEL=rtu4 TARGET``
Response pool ``P``        8 entries                       10 entries
BIST fail bits             9 (0 to 8)                      12 (0 to 11)
=========================  ==============================  ==============================

Response pool at four lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every lane frees its pool entry in the same cycle of the frame and the credits
leave one a cycle, so the loop averages about eight cycles and eight entries
carry exactly one node a cycle. A lane that receives two responses in one
frame holds an entry four cycles longer. On the workload at four lanes the L1
held at least two of ten credits after every response, so the loop used at
most eight entries, and with eight entries it ran down to none (record
"Four-lane derivative, first pass"). The pool therefore has ten entries at
four lanes and eight at three, where ``rtu`` is unchanged, and the credits
sent after reset follow it.

Size
~~~~

Synthesis of ``rtu4`` at the slow corner gives 113,364 cells, 26,822 registers
and 16,414 um2 of standard cells, against 84,755 cells, 21,397 registers and
12,584 um2 for ``rtu`` from the same RTL. A lane adds about 28,600 cells,
5,400 registers and 3,800 um2, and the two further pool entries about 1,000
registers. The planned size of ``rtu4`` is the measured one, about 113,000
cells, under the sign-off ceiling of 144,000. By unit (each unit built apart,
so the totals differ a little from the flat netlists):

====================================  ===========  ===========  =========  =========
Unit                                  Cells, 3     Cells, 4     Regs, 3    Regs, 4
====================================  ===========  ===========  =========  =========
Lane logic (x LANES)                  36,500       47,677       9,789      13,052
Slab tester (x LANES)                 23,472       33,067       2,886      3,848
Node fetch, response pool             10,891       15,283       4,818      5,873
Memory wrappers (x 3 LANES)           6,398        8,526        180        240
Leaf port                             5,383        5,774        2,877      2,917
AHB, ray and result ports, BIST,      2,746        2,936        847        892
TAP, scheduler, synchronizers
====================================  ===========  ===========  =========  =========

Outline of ``rtu4``
~~~~~~~~~~~~~~~~~~~

The first routed pass, on a die sized from the plan's estimate of 19,900 um2,
held 20,660 um2 of standard cells (58.0%). The die was sized from that area at
56% with the twelve memories' 18,673 um2: 260.820 by 217.350 um (56,689 um2),
which the specification's limits now hold as the largest die of ``rtu4``. The
routed block of the first full pass held 20,547 um2 on it, 55.5%. Once the
flow stopped timing ``scan_en``, the routed area fell to 20,195 um2 (run r4-3,
54.6%), and the die is sized for it: 258.876 by 215.730 um (55,847 um2), core
256.716 by 213.570 um, on which the closed layout (run r4-5) holds 20,093 um2,
55.6%.

Floorplan of ``rtu4``
~~~~~~~~~~~~~~~~~~~~~

The columns stand as in the drawing above: lane 0 at the west edge, lanes 1 and
2 back to back at the centre, lane 3 at the east edge, channel A between lanes
0 and 1 and channel B between lanes 2 and 3. The die is wider than
``rtu``'s by less than a fourth column, so beside stacked memories the
channels would reach about 76% density. Each column's memories are spread
instead over 172.08 um of the height (memories 62.64 um apart, a whole number
of rows and M4 tracks), and the two gaps of 15.84 um in each column are open
for cells and for east-west wires below M5. The first full pass spread them
over 176.4 um with gaps of 18 um; the closer rows give the strips 4.3 um more
height, and 62.64 um is the closest pitch that keeps each gap at least 14 um
tall, as rows with tap cells need. The channels are as wide as their
share of the registers (56.9 and 68.1 um at the first full pass, 56.1 and 67.0
um on the closed die). The south strip takes 65% of the height that the
columns leave, as in ``rtu``, rounded to the nearest row step of 2.16 um,
which on the closed die is 27.0 um, and the north strip 14.5 um. At the first
full pass the south strip was 24.8 um and the north strip 14.0 um. At the
global placement of the closed layout (run r4-5, ``make density``) the
channels stood at 58.4% and 59.5%, the north strip at 61.1%, the south strip
at 39.8% and the gaps at 51.4% to 52.1%; at the first full pass they were
57.1% and 57.0%, 58.6%, 38.4% and about 51%. A span of
190 um, as first planned, left a south strip of 14 um, and the wires that
cross the centre columns there to the leaf port and to the ray memories of
lanes 2 and 3 overflowed global routing under lane 2's ray memory.

Release 2.1: variant identification
-----------------------------------

The two variants of release 2.0 share their top cell, their ID (0x52545501)
and their IDCODE (0x10A75001), while their scan chains, memories, credits
after reset and lane count differ. A tester chooses the scan patterns and BIST
expectations of a part by its IDCODE, and a driver of release 2.0 has no
register that gives the lane count. In release 2.1 each variant identifies
itself, and three faults of the RTL are mended (below). Release 2.1 is laid
out again from synthesis at both levels, with release 2.0's floorplan and
flow.

=========================  ==============================  ==============================
Item                       ``rtu``                         ``rtu4``
=========================  ==============================  ==============================
TAP IDCODE                 0x20A75001, the released part   0x20A76001, the next part
                           number with version 2           number with version 2
ID at 0x000                0x52545502                      0x52545502
CONFIG at 0x014            0x00090803 (3 lanes, 8          0x000C0A04 (4 lanes, 10
                           credits, 9 memories)            credits, 12 memories)
=========================  ==============================  ==============================

CONFIG is a new read-only register whose fields are constants of the
configuration: ``LANES``, the credits sent after reset, which equal the
response pool entries, and the memory count. Its bits are given in the chapter
"Interface and behaviour", section "Identification". A read completes with no
wait state, and a write ends with the two-cycle ERROR response and changes
nothing, as for ID. Parts of release 2.0 end every transfer to 0x014 with
ERROR, because it lay outside their map. The map now ends at 0x014, and 0x018
and above stay illegal. A driver reads CONFIG only where ID reads 0x52545502.

The AHB-Lite slave registers the address phase and drives ``hrdata`` through
its read multiplexer from those registers, so that a read needs no wait state.
``hrdata`` is therefore the one functional output that does not come from a
register, and the new decode lies on its path, under the south budget of half
the fabric period (section "Budgets at the slow corner"). Every CONFIG bit
falls on an ``hrdata`` bit that the released read multiplexer already drives,
so no flip-flop is added. No register, memory, port, clock, scan cell or power
connection is added or removed. The change reaches only the read multiplexer
and address decode of the AHB-Lite slave, in the fabric domain and the south
strip, and the value that the TAP's IDCODE register captures, in the ``tck``
domain.

Mends
~~~~~

Release 2.1 also mends three faults of release 2.0's RTL, M1 to M3 of the
chapter "Design review", at both levels.

* The core is idle for BIST when no ray is in the input register, in a lane
  or at a port. Each unit's idle flag is registered from its own present
  state, the ray port's included, so the flags describe the same cycle and a
  ray moving from one unit to the next is always seen. A ray can still be
  taken on the edge after ``drain`` rises, and the flags reach the BIST
  controller two registers after that accept, so the controller settles for
  three cycles before it waits for idle.
* The AHB-Lite data-phase registers (``phase_valid``, ``ready_q`` and
  ``error_q``) take ``fabric_rst_n`` as an asynchronous reset, so
  ``hreadyout`` is high from the fall of the pin. The pin is released
  synchronously with ``fabric_clk`` and these registers leave reset with it.
* The TAP reads ``fail`` and ``cycles`` behind its two-flop copy of ``done``,
  so they change only on the edge on which ``done`` rises. The run counts its
  cycles in a counter of its own, and a start request or a core reset clears
  ``done`` alone. BIST_STATUS reads 0 while ``done`` is low.

The mends add 16 flip-flops to each level, the run's cycle counter. The
settle count uses the controller's existing two-bit counter.

Release 2.0 and the ECO scripts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 is rebuilt at commit 27d3108 with ``make RELEASE=2.0 signoff``
(``LEVEL=rtu4`` for ``rtu4``), which makes its layouts byte for byte from an
empty build folder. At that commit the identification change alone was also
made as a functional ECO on each level's release 2.0 layout: the patch
``eco/variant-id.patch``, the comparison of the two syntheses
(``scripts/eco_compare.py``), the edit of the routed database
(``flow/eco.tcl``), the ECO's own checks (``scripts/eco_frozen.py`` and
``scripts/eco_check.py``), and its sign-off configurations
(``signoff/rtu_eco.toml``, ``signoff/rtu4_eco.toml`` and their frozen tables,
with ``designs/rtu_eco.json`` and ``designs/rtu4_eco.json``) stay in the tree
for that commit, outside the build and CI. The mends add registers, so they
are not made by an ECO, and release 2.1 takes its layouts from the whole flow.
