Release 2.1
===========

Release 2.1 makes the two variants tell themselves apart. Release 2.0's parts
of ``rtu`` and ``rtu4`` both read the TAP IDCODE 0x10A75001 and the AHB-Lite
ID 0x52545501, while their scan chains, memories, credits after reset and lane
count differ. In release 2.1 ``rtu`` reads IDCODE 0x20A75001 and ``rtu4``
0x20A76001, both read ID 0x52545502, and a new read-only register CONFIG at
0x014 gives the lane count, the credits after reset and the memory count
(chapter "Interface and behaviour", section "Identification").

The change was first made as an ECO on each level's released routed database,
with the released RTL, testbench, constraints and flow scripts kept as they
were and the patch ``eco/variant-id.patch`` applied to a copy of the RTL,
testbench and unit tests. The sections from "Prediction" to "Runs that failed"
record that ECO, whose scripts run at commit 27d3108. It was not released:
three faults of the RTL were then found at both levels (M1 to M3 of the chapter
"Design review"), and their mends add registers, so release 2.1 takes the
identification into its RTL, adds the mends and is laid out again from
synthesis (section "Layout from the RTL").

The testbench side of the ECO, its runs on the patched and the released RTL
and the mutant runs are in the record "Mutant runs" (runs ``mut-2.1`` and
``mut-2.1-4``). On the patched RTL of commit 107f752 the patched testbench
passed 17 of 17 bench items at both levels. On the released RTL it failed 10
of 17 at both levels, in the seven runs that read ID, CONFIG or IDCODE, while
the released testbench passed there.

Prediction
----------

``make eco-compare`` synthesized the patched copy with the released synthesis
script, compared it with the released synthesis endpoint by endpoint, and
proved the released synthesis with the changes applied equal to the patched
one. At both levels the first round found the changed endpoints that random
states reach (the IDCODE bits and the ``hrdata`` bits), and the proof then
named the three registers of the slave's data phase, whose next state differs
only for a 32-bit transfer to 0x014 with the other address bits zero; the
second round's list was proved complete. The prediction was written before any
layout run of the ECO (``build/LEVEL/eco/compare/prediction.txt``).

===============================  =====================  =====================
Figure                           ``rtu``                ``rtu4``
===============================  =====================  =====================
Changed endpoints                10                     14
IDCODE bits (``dr_shift``)       28, 29                 12, 13, 28, 29
``hrdata`` bits                  0, 1, 11, 16, 19       0, 1, 2, 9, 11, 18, 19
Data phase registers             3                      3
Logic cells removed              25                     32
Logic cells added                59                     74
Nets changed                     174 (59 new, 25        208 (74 new, 32
                                 removed)               removed)
Place of the removed cells       x 66 to 78 um,         x 111 to 195 um,
                                 y 1 to 64 um           y 1 to 80 um
===============================  =====================  =====================

The three data phase registers are ``u_ahb_regs.phase_error``, ``ready_q``
and ``error_q``, whose next state is the only one the widened address map
changes. No register, memory, port, clock cell, scan connection, lockup latch
or supply connection is in either prediction. The ``hrdata`` cones end at the released
output buffers of the port, which keep their places and cells and only take a
new net at their inputs. The cells stand in the south strip beside the AHB-Lite
pins and, for the IDCODE bits, beside the TAP's shift register (at ``rtu``
near (70, 61) um).

The ECO on the released layouts
-------------------------------

``make eco`` read each level's released ``6_final.odb``, removed the predicted
cells, added the new ones on the filler sites nearest the centre of their pins,
routed the touched nets incrementally and filled the rows again. It was judged
at global route first (``ECO_STOP=global_route``): the incremental route stored
no congestion marker, and none of the released route's markers (143 at
``rtu``, 119 at ``rtu4``) lies within 10 um of a new cell. The router added no
track.

=====================================  ================  ================
Figure                                 ``rtu``           ``rtu4``
=====================================  ================  ================
Logic cells removed, as predicted      25                32
Logic cells added, as predicted        59                74
New cell from the centre of its pins   0.70 um median,   0.56 um median,
                                       2.44 um most      2.64 um most
Filler cells removed (bound 300)       86                105
Filler cells added by the refill       139               161
(bound 300)
Repair cells added or resized          0                 0
(bound 10)
Start cells moved                      0                 0
Nets routed again                      149               176
Router markers, by iteration           12, 1, 0          30, 1, 1, 0
Markers left                           0                 0
=====================================  ================  ================

The changed paths met timing on the router's extraction, so no repair ran.
The ECO is repeatable: ``rtu4``'s was run twice, and the two DEFs are the same
byte for byte.

Sign-off of the ECO
-------------------

Sign-off's frozen check compares logic cells only: it passed with the
removed logic cells excepted, and it failed when the removed filler cells were
excepted too, naming each of them as matching no change. So the configuration
excepts exactly the removed logic cells, and ``make eco-check`` compares the
two layouts with the fillers included (chapter "Plan", section "Sign-off of
the ECO"). ``eco-check`` was seen to fail once, in a first version that
allowed new fillers only where removed fillers had stood, on the 39 new
fillers that stood where removed logic cells had stood.

Run r38 is ``rtu``'s release run of release 2.1, ``make LEVEL=rtu signoff
SIGNOFF_FLAGS=--release`` in a clean checkout of commit ae04f44 with an empty
build folder. The flow rebuilt release 2.0's DEF byte for byte (c5a18182...),
and the ECO gave the layout predicted above. Sign-off passed 29 checks, with
antenna, rebuilt, levels and faults not applicable, and failed the record
check on one of its 19 figures: ``excepted_endpoints`` was 7,297 against
release 2.0's 7,293 in ``runs/signoff.csv``. The four endpoints are the new
cone's paths from ``test_mode``, which the constraints time by their
exceptions as they did the released cone's. So r38 gave **SIGNOFF FAIL** on
the record alone (excerpt ``runs/signoff-r38-release.txt``). Every own check
passed after it. Run r39, ``signoff run signoff/rtu_eco.toml --record --only
exceptions`` in r38's checkout, passed the exceptions check and wrote its three
figures to ``runs/signoff.csv`` (``excepted_endpoints`` 7,297; the exceptions
and maximum delays as before). The release run is to be made again on that
record; ``rtu``'s other rows there are still those of run r28, which r38 found
within their bounds. The same record run for ``rtu4`` was started on r4-13's
layout and had not ended when this record was written.

The first partial run on the working tree before commit e67d58d (frozen,
equivalence, structure, size, placement, grid, macros, crossings, LVS, timing,
power, drop, routing and RTL) had passed the same checks; it was stopped in
its constraint audits once r38 had started.

Timing in every mode and corner, release 2.0 (r36) against release 2.1 (r38),
slack in ps:

=========  ================  ================  ================  ==============  ==============  ==============
Mode       Setup SS          Setup TT          Setup FF          Hold SS         Hold TT         Hold FF
=========  ================  ================  ================  ==============  ==============  ==============
func       +54.0 / +54.0     +193.3 / +192.9   +250.8 / +250.7   +8.3 / +8.0     +8.5 / +8.1     +4.8 / +4.7
capture    +54.0 / +54.0     +193.3 / +192.9   +250.8 / +250.7   +8.3 / +8.0     +8.5 / +8.1     +4.8 / +4.7
bist       +54.0 / +54.0     +193.3 / +192.9   +250.8 / +250.7   +8.3 / +8.0     +8.5 / +8.1     +4.8 / +4.7
shift      +4,162.7 /        +4,342.5 /        +4,435.3 /        +8.3 / +8.0     +8.5 / +8.1     +4.8 / +4.7
           +4,143.0          +4,331.2          +4,435.1
=========  ================  ================  ================  ==============  ==============  ==============

The worst setup path at the slow corner is release 2.0's, inside lane 1's slab
tester, and the worst hold path is again the port input
``node_rsp_data[108]`` into ``u_node_fetch.response_data[108]`` (+4.7 ps at
the fast corner). The new decode lies on ``hrdata`` (finding E4): its worst
output path, from ``u_ahb_regs.phase_write`` to ``hrdata[16]`` through the new
cells, has +383.0 ps at the slow corner in the functional mode against +402.7
ps in release 2.0. The hold figures moved by up to 0.4 ps with the new
extraction around the change; no repair ran.

==================================  ============  ============
Figure                              r36 (2.0)     r38 (2.1)
==================================  ============  ============
Cells after synthesis               84,746        84,846
Cell area, sign-off (um2)           15,402        15,405
Cell area, targets check (um2)      15,523        15,526
Power at the workload (mW)          83.1          83.1
Drop on VDD                         1.20%         1.20%
Excepted endpoints                  7,293         7,297
DRC windows checked, judged         88, 0         88, 0
markers
Frozen: cells added, removed,       N/A           59, 25, 0,
resized, moved, nets rerouted                     0, 183
==================================  ============  ============

Own checks after the sign-off:

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
Targets (``make targets``)             outline 1.2000; utilization 56.0% (15,526 um2 over
                                       27,725); SLVT 3.9% of 95,754 cells; 24 chains of 889 to
                                       890 flops; nine memories in R0 or MY; 1,369 pins on their
                                       sides; signals on M2 to M7; scan wiring 3.25%
Scan chains (``make scan-check``)      24 chains as described
Scan shift (``make scan-shift``)       24 chains, 3,566 cycles of 10 ns, 85,584 checks, no error
Four-state (``make x-check``)          no control output unknown after reset; ``node_rsp_credit``
                                       high in 8 cycles
BIST through the TAP                   10 of 10 runs: every memory good, then each of the nine
(``make bist-macros``)                 faulty alone with exactly its fail bit, 1,283 cycles each
ECO against its start                  25 logic cells removed and 59 added as predicted, 86 and
(``make eco-check``)                   139 fillers, no repair, no start cell moved
=====================================  ==========================================================

Sign-off's bench and netlist simulation ran the patched testbench, so IDCODE,
ID and CONFIG were read on the ECO netlist too (finding E3); its equivalence
check proved the ECO netlist equal to the patched synthesis, and its RTL check
compared it with the patched RTL. ``eco-check`` was seen to fail on a
prediction with one added cell taken out, and ``scripts/eco_frozen.py`` on a
list of removed cells with one logic cell taken out.

``rtu4``'s ECO layout has so far had part of its sign-off, run r4-12
(``signoff run signoff/rtu4_eco.toml --only frozen,equiv,structure,size``):
frozen (cells added 74, removed 32, resized 0, moved 0), equivalence with the
patched synthesis, structure and size passed. Run r4-13, ``make LEVEL=rtu4
eco`` in a clean checkout of commit c4a78b5 with an empty build folder, rebuilt
r4-10's DEF byte for byte (679d7ea9...) and gave the same ECO layout as r4-12
(DEF 55bd0ef9...); ``make eco-frozen`` and ``make eco-check`` passed on it.
Run r38's ECO layout of ``rtu`` (DEF f82e4092...) was likewise the same as the
working folder's. ``rtu4``'s release run has not been made.

DRC on every window
-------------------

Sign-off's DRC checks 36 windows or a fifth of a die's 10 um windows in a run,
whichever is more, and ``--seed`` draws others. Run r38's draw covered 88 of
``rtu``'s 437 windows on the ECO's layout with no marker in a judged rule
(77,501 markers in 15 rules that stock blocks break too). The drawing of every
window has not been reached, and is open.

To choose the seeds, each draw was started on the level's ECO layout with
``signoff run signoff/LEVEL_eco.toml --only drc --seed N -j 1`` and stopped
once its windows were cut, and ``scripts/drc_windows.py --list`` placed the
windows on the die's grid. The draw without a seed on ``rtu4``'s ECO layout
cut the same 115 windows as the one on release 2.0's layout, so the draw
follows the die and the seed, as the record "Release 2.0" found.

=====  ===============  ===============  ==============================  ==================
Level  Draws screened   Windows drawn    Never drawn                     Whole runs of DRC
                        by any of them                                   that passed
=====  ===============  ===============  ==============================  ==================
rtu    22 (none and     330 of 437       107                             r38's release draw,
       21 seeds from                                                     88 windows
       1 to 26)
rtu4   32 (none, 1      469 of 572       103, 64 of them wholly inside   none yet on 2.1
       to 31)                            a memory                        (release draw
                                                                         pending)
=====  ===============  ===============  ==============================  ==================

The draws are not even over the die. On ``rtu4`` a window wholly inside one
of the twelve memories, which the deck sees as a black box of LEF pins, was
drawn 0.46 times in the 32 screened draws on average, and any other window 7.6
times; 39 windows outside the memories were not drawn either. Covering every
window therefore takes a few dozen whole runs at ``rtu4`` (29 of the screened
draws would be needed for the 469 windows alone) and more screening for the
rest, against 80 minutes for one whole draw at ``rtu4`` and 35 at ``rtu``.
None of those runs has been made on release 2.1.

The CI failure of release 2.0
-----------------------------

One run of ``.ci/run`` in release 2.0 failed at ``rtu``'s mutant check. Its
log (read again) shows the bench and the coverage check passing, and the
mutant check's run with no mutant switched on failing in ``+test=workload`` at
491.1 ns: ray 0 (id 40) came back with t 0x49800000 and no hit, as expected,
but without its overflow flag. The earlier description, in which every bench
test failed with hits and leaf requests missing, was not what the log says.
Sign-off reports the first failing run only.

What the two levels of ``make test`` share while they run side by side was
listed and tried:

======================================  ===================================================
Shared item                             Finding
======================================  ===================================================
Sources, cases, design files and        read only; no process wrote there in traced runs,
configurations                          and the failed clone's sources match the commit
``build/unit``, ``build/slab``,         written by ``rtu``'s steps only; the bench reads none
``model/__pycache__``                   of them
Each level's sign-off output folder     every bench build lies inside it and is emptied first;
                                        a run started in a folder filled by the other level
                                        emptied it, built for its own lanes and passed
Simulator builds and caches             the compile has no object cache and none is installed;
                                        the netlist read for ``rtu``'s mutant check and the
                                        bench's generated C++ were the same in four runs, and
                                        twelve runs of that bench gave the same output
One home folder for both levels         only a command history of the synthesis reader, which
                                        read the RTL to the same netlist with a clean and with
                                        a 2 MB random history
``TMPDIR=/tmp``                         only unique names were seen
The bench's working folder              the clone's root; the benches only read the cases
Same top and bench names                each build names its files; a bench built for three
                                        lanes around four, or the reverse, fails every test at
                                        26.3 ns on the credits after reset, not as the failed
                                        run did
======================================  ===================================================

Both levels' benches started together in one clone with one home and one
temporary folder passed, as did a traced whole run of ``.ci/run`` in a clean
clone (28 minutes). Emptied or cut node files, other scenes, other clock
periods, an empty memory model, each of 150 single mutants and start states of
all ones or random failed at other times or not at all. No cause was found and
nothing was changed; the failure stays listed. If it comes back, the output
folder of ``rtu``'s mutant check must be kept before any rerun.

Run ``ci-2.1-1``, ``.ci/run`` in a clean clone of commit 4f14b34, passed in
31 minutes beside a sign-off, with the test steps of release 2.1 (release
2.0's bench, release 2.1's mutants, unit tests and model test): ``rtu`` 10
steps passed, ``rtu4`` 5. The three consecutive clean runs that the search for
a cause called for have not all been made: this is the first.

Runs that failed
----------------

=====  =======  =====  ===================================================================
Run    Commit   LANES  Outcome
=====  =======  =====  ===================================================================
r40a   4af5096  3      sign-off's port buffer check failed at ``leaf_req_ready``, whose
                       buffer the timing-driven placement removed; fixed in c8eae03
r41    a71381d  3      release run; the first sign-off was killed for memory, the second
                       failed clocks (port skew, 123 ps) and record (excepted
                       endpoints); fixed in 4f7262b
r37    6b1f0ce  3      release run; the released DEF rebuilt byte for byte and the ECO
                       gave the predicted layout, but sign-off refused ``--release``
                       with ``--record`` (a record is written in a run of its own), and
                       the own checks, given the ECO's layout folder, took it for the
                       released one and redid the comparison; fixed in ae04f44
=====  =======  =====  ===================================================================

Layout from the RTL
-------------------

Three faults were found in release 2.0's RTL with the identification applied,
by testbench runs that probe rules of the chapter "Interface and behaviour" at
the edges of their windows: rays taken around a BIST start request were
overwritten by the March (M1), ``hreadyout`` was low from the fall of
``fabric_rst_n`` to the next edge of ``fabric_clk`` (M2), and a BIST_STATUS
capture within two ``tck`` edges of a core reset read ``done`` high with
cleared results (M3). The causes, the mends and the checks that failed before
them are in the chapters "Design review", "Implementation plan" (section
"Mends") and "Verification" (section "Mends of release 2.1"). The mends add a
16-bit cycle counter to the BIST engine and change the reset of three
registers to an asynchronous one, so they were not made by an ECO. Commit
d0946c2 moved the identification from the patch into the RTL, testbench and
unit tests, and commit 084c0e4 made the mends.

Both levels were then laid out from synthesis with release 2.0's floorplan
and flow. The three data-phase registers, which now take ``fabric_rst_n``
asynchronously, map to a flip-flop with an asynchronous reset that has no
scan twin in the kit, and the scan swap stopped on them ("3 flops without scan
twin"). They joined the unscanned flops beside the reset synchronizers
(commit 4af5096).

Runs r40a and r4-14a (commit 4af5096) routed with no marker. Sign-off's slack
check passed at both levels, but its electrical check failed at ``rtu``::

    FAIL  electrical   24 of 25 items passed, 839 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: leaf_req_ready

The port had its buffer after port buffering, and the repairs inside the
timing-driven global placement removed it, leaving the port on a NOR2 gate.
Release 2.0's placement had kept it by chance. The ports are now buffered by a
hook ahead of the placement, and the buffers are set untouched until the
placement ends, after which they may be resized as before (commit c8eae03,
``flow/port_buffers.tcl``). Runs r40 and r4-14 then passed sign-off's slack,
clocks and electrical checks. Every input port reaches its logic through a
buffer, at ``leaf_req_ready`` through the placement's own buffer ahead of the
port buffer.

======================  ===================  ===================  ===================  ===================
Figure                  ``rtu`` 2.0 (r36)    ``rtu`` 2.1 (r40)    ``rtu4`` 2.0         ``rtu4`` 2.1
                                                                  (r4-10)              (r4-14)
======================  ===================  ===================  ===================  ===================
Setup SS, TT, FF (ps)   +54.0                +60.2, +204.1,       +53.0                +57.5, +184.1,
                                             +254.5                                    +244.4
Hold SS, TT, FF (ps)    +4.8 (FF)            +17.2, +9.2, +5.8    +6.7 (FF)            +17.1, +11.7, +5.5
Shift setup SS (ps)     +4,162.7             +4,190.2             +4,197.6             +4,191.8
``hrdata`` worst (ps)   +402.7               +430.2               \-                   +431.8
Global route overflow   167                  149                  128                  248
Router markers          0                    0                    0                    0
Cell area (um2)         15,402               15,515               20,011               20,037
Wire length (um)        \-                   879,711              \-                   1,128,200
Power (mW, estimate)    83.1                 83.4                 110.3                110.0
Cells after synthesis   84,746               85,413               113,352              113,940
======================  ===================  ===================  ===================  ===================

The slack figures are the worst of the four modes, which share the
functional paths, and release 2.0's come from the record "Release 2.0". The
cell area is sign-off's placement figure. At ``rtu`` the worst setup path runs from
``g_lane[0].u_lane.u_slab_test.g_axis[1].g_side[1].u_plane.leading[4]`` to
``u_product.product_exponent[2]`` of the same plane, and the worst hold path
from ``g_lane[0].u_lane.work_far_bounds[85]`` to
``g_lane[0].u_lane.u_slab_test.g_axis[1].queue[2][13]``. At ``rtu4`` they are
lane 3's ``u_plane.leading[2]`` to ``u_product.product[2]`` and lane 2's
``work_far_bounds[38]`` to ``u_slab_test.g_axis[1].queue[1][14]``. The die,
the bump feed points and the pin sides are release 2.0's. The pin positions
along each side follow the new placement, 1,061 of ``rtu``'s 1,371 pins
moved, so release 2.1's LEF replaces release 2.0's at the top level.

The sign-off record's figures of runs r40 and r4-14 lay within 2% of
``runs/signoff.csv`` but ``rtu``'s wire length (879,711 um against 861,866,
2.07% apart), which ``--record --only routing`` renewed (commit 3d00b6d).

Run ``ci-2.1-2``, ``.ci/run`` in a clean clone of commit a71381d, passed in 20
minutes: ``rtu`` 7 steps, ``rtu4`` 4. Run ``ci-2.1-3``, in a clean clone of
commit 182d05b, passed the same steps in 11 minutes. The mutant runs are in the record
"Mutant runs", section "Release 2.1 with the mends".

Release run r41 and the port skew
---------------------------------

Run r41 was ``rtu``'s release run, ``make LEVEL=rtu signoff
SIGNOFF_FLAGS=--release`` in a clean checkout of commit a71381d. It rebuilt
run r40's DEF byte for byte (fe91fc0e...). Its first sign-off was ended by the
kernel's out-of-memory killer beside two partial sign-off runs and a CI run
(the sign-off's own process held 12.5 GB); the own checks after it passed. The
sign-off was run again in the same checkout, alone with CI's last steps. It
passed 27 checks, among them bench, gatesim, mutants, equiv, rtl, crossings,
drc (88 windows), lvs, slack, ir and power, and every own check passed, but it
failed two::

    FAIL  clocks       35 of 44 items passed, 2452 s
            fail port_skew/func/SS/core_clk: 0.12341 ns (at most 0.05555), u_ray_port.new_id[7]$_DFF_P_/CLK at 0.4528, mean 0.3294; 259 of 1361 port registers over
    FAIL  record       18 of 19 items passed, 0 s
            fail excepted_endpoints: 7353, recorded as 7297 (within 0.02)

The same port skew failure stood in the clock checks of runs r40a and r40,
which had not been read before the release run. The registers over the
limit are the ray port's input register, which its clock gate clocks. The
clock tree step feeds each leaf of port registers from two levels higher to
bring them near the mean arrival. In release 2.0 the gate's subtree had three
levels, and two levels above a leaf was still a tree buffer. In release 2.1 the
tree builder gave the gate only two levels, so its leaves were fed from the
gate's own output, and the ICGx1 cell drove six to eight leaves at 54 to 56 ps
of slew, 57 to 80 ps after the mean in the flow's own estimate. Before the
move, the gate's 256 registers stood 1.6 ps before the mean at ``rtu`` and
7.7 ps before it at ``rtu4``. The clock tree step now leaves a leaf in place
where the net above it is a clock gate's output (commit 4f7262b). The flow's
port registers then stood at -19.0 to -5.4 ps from the mean at ``rtu`` and
-18.5 to +25.9 ps at ``rtu4``, against -16.7 to +21.0 ps in release 2.0.

Two trials did not stay. Placing each clock gate at the centre of its
registers left ``rtu``'s ray port gate within 1.1 um of where it stood, and
its port registers then reached +79.8 ps; at ``rtu4`` the same trial gave
-22.0 to +23.6 ps, but it left the cause in place at ``rtu``. Feeding the gate
itself up to two levels higher chose the level it stood on at both levels,
because its registers' mean was already near the block's before the leaf
move.

Runs r42 and r4-15 are both levels laid out at commit 4f7262b, each with no
router marker. Run r42's checks of clocks, exceptions, slack and electrical
passed (``--record``, which renewed ``rtu``'s timing and exception figures in
``runs/signoff.csv``)::

    PASS  clocks       44 of 44 items passed, 3485 s
    figures: period_ns=1.111 setup_slack_ns=0.047634 hold_slack_ns=0.00499 exceptions=25 excepted_endpoints=7353 max_delays_ns=13.111

The port registers stood within 27.0 ps of the mean arrival at the slow
corner (release 2.0: 26.5 ps), and the worst clock pin slew at the typical
corner was 34.2 ps. Setup was +47.6 ps at the slow corner, from
``g_lane[1].u_lane.u_slab_test.u_offset.near_significand[6]`` to
``g_axis[0].g_side[0].u_plane.leading[1]`` of the same lane, and hold +5.0 ps
at the fast corner, from the port input ``leaf_rsp_t[16]`` to
``u_leaf_port.queue_t[1][16]``. ``hrdata``'s worst output path was +429.5 ps.
Cell area 15,457 um2, wire length 878,520 um and 83.3 mW (estimate), all
within 2% of the record. At ``rtu4`` (run r4-15) setup was +67.7 ps and hold
+6.5 ps, ``hrdata`` +430.8 ps, cell area 19,992 um2, wire length 1,127,400 um
and 110.0 mW (estimate). Its clock check passed, with the port registers
within 21.1 ps of the mean and a clock pin slew of 48.7 ps, and its record
check failed on one figure::

    FAIL  record       6 of 7 items passed, 0 s
            fail excepted_endpoints: 8929, recorded as 8857 (within 0.02)

Run r4-16 renewed that count (next section). The count rose at both levels
(7,297 to 7,353 at ``rtu``).

Release runs r43 and r4-17
--------------------------

Run r4-16 renewed ``rtu4``'s count of excepted endpoints before its release
run: ``signoff run signoff/rtu4.toml --only exceptions --record`` on the
layout of commit 4f7262b, which the working checkout rebuilt with r4-15's DEF
(SHA-256 8b9188b6...). It counted 8,929 endpoints under the 25 exceptions,
against 8,857 on release 2.0's layout, and ``runs/signoff.csv`` took the new
count (commit c0cf678).

Run r43 was ``rtu``'s release run, ``make LEVEL=rtu signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS="-j 6"`` in a clean clone of commit
c0db608 with an empty build folder, beside run r4-16. The flow rebuilt run
r42's DEF byte for byte (8a1b692b...). The sign-off passed with the release
bars (``runs/signoff-r43-release.txt``), and every own check passed::

    PASS  clocks       44 of 44 items passed, 5149 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rtu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    scan shift: 24 chains, 3566 cycles of 10 ns, 85584 checks, 0 errors
    X CHECK PASSED
    bist macros: 10 runs, 10 passed, 0 failed

=========================  ==================  ==================  ==================  ==================
Figure                     ``rtu`` 2.0 (r36)   ``rtu`` 2.1 (r43)   ``rtu4`` 2.0        ``rtu4`` 2.1
                                                                   (r4-10)             (r4-17)
=========================  ==================  ==================  ==================  ==================
Setup SS, TT, FF (ps)      +54.0               +47.6, +219.2,      +53.0               +67.7, +191.5,
                                               +267.4                                  +250.9
Hold SS, TT, FF (ps)       +4.8 (FF)           +16.1, +9.2, +5.0   +6.7 (FF)           +17.0, +12.0, +6.5
Port registers (ps)        26.5                27.0                27.5                21.1
Clock pin slew (ps, TT)    34.3                34.2                33.7                48.7
Cells after synthesis      84,746              85,413              113,352             113,940
Cell area (um2)            15,402              15,457              20,011              19,992
SLVT share                 3.9%                5.9%                3.7%                7.1%
Wire length (um)           876,240             878,520             \-                  1,127,400
Scan wiring                3.26%               3.07%               2.83%               3.04%
Power (mW, estimate)       83.1                83.3                110.3               109.9
Drop VDD, VSS (estimate)   1.20%, 1.07%        1.09%, 1.08%        1.73%, 1.26%        1.70%, 1.24%
Excepted endpoints         7,293               7,353               8,857               8,929
Hold buffers               1,759               1,687               \-                  2,324
Global route overflow      167                 151                 128                 244
=========================  ==================  ==================  ==================  ==================

The slack figures are the worst of the four modes; the port register figure
is the largest distance from the mean clock arrival at the slow corner, and the
drop is at the workload's power. At ``rtu`` the worst setup path runs from
``g_lane[1].u_lane.u_slab_test.u_offset.near_significand[6]`` to
``g_axis[0].g_side[0].u_plane.leading[1]`` of the same slab tester, and the
worst hold path from the port input ``leaf_rsp_t[16]`` to
``u_leaf_port.queue_t[1][16]``. The DRC check ran on 88 of the die's 437
windows.

Run r4-17 was ``rtu4``'s release run, ``make LEVEL=rtu4 signoff
SIGNOFF_FLAGS=--release`` in a clean clone of commit c0cf678 with an empty
build folder, the only sign-off running. The flow rebuilt run r4-15's DEF byte
for byte (8b9188b6...). The sign-off passed with the release bars
(``runs/signoff-r4-17-release.txt``), and every own check passed::

    PASS  exceptions   3 of 3 items passed, 8273 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rtu4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    scan shift: 24 chains, 4470 cycles of 10 ns, 107280 checks, 0 errors
    x check: node_rsp_credit high in 10 cycles, ray_ready rose at 81.313 ns
    bist macros: 13 runs, 13 passed, 0 failed

At ``rtu4`` the worst setup path runs from lane 1's
``g_axis[1].g_side[0].u_plane.leading[2]`` to ``u_product.product_exponent[1]``
of the same plane, and the worst hold path from lane 2's
``work_far_bounds[10]`` to ``u_slab_test.g_axis[1].queue[1][2]``. The DRC
check ran on 115 of the die's 572 windows. The hold buffers are counted by
``make hold-buffers`` on each layout.

Views of release 2.1
--------------------

``make views views-check views-figures`` was first run at commit c0db608 on
run r43's layout, in its own checkout. Every view was written and read back,
but the timing model check failed at one figure::

    ray_valid fall hold              266.07         243.03     267.11 derated          +1.04
    Error: model_check.tcl, 278 the model differs from flat timing:
    ray_valid fall hold: the model gives 267.11 ps, the derated flat timing 266.07 ps

A sweep of flat timing over clock slew and data slew at ``ray_valid`` put the
whole fall hold table 1.00 to 1.04 ps above flat timing, and the rise table
0.04 ps below it. The model writer's own timing, in the router, takes the
inputs of a gate that share a net as switching together, while the timer of
sign-off and of the model check takes them one by one. On the path from
``ray_valid`` the AO32 cell ``_128797_`` has B1 and B2 on one net, and its
least output slew is 15.65 ps in the router's timing and 18.98 ps in the other,
so the hold buffer after it was 1.09 ps faster in the model. Over all 3,626
input checks at zero slew the router's timing stood from 0.13 ps below to
11.32 ps above the other (the setup of ``hwdata[12]``), 90 of them more than
0.5 ps apart.

The views now measure the setup and hold tables of every input by flat timing
of the routed block with the inputs of a gate taken one by one, on a grid of
20 clock slews by 22 data slews and at the middles of its cells, and raise
each table by its own shortfall there, as the late clock-to-output tables
already were (commits e516ab8 to 4e7a48b). The late tables are now measured
with the same setting (commits 00c0ae9 and 51bf057), which moved their grid
delays at ``rtu`` by 0.21 ps at most, and only down. Run r44 wrote ``rtu``'s
views again from a copy of r43's build folder at commit 51bf057, and run r4-18
wrote ``rtu4``'s in the working checkout from r4-17's DEF (the same bytes) at
the same commit. The model check then passed at both levels:

===============================  ==============  ==============
Figure, model against flat (ps)  ``rtu`` (r44)   ``rtu4`` (r4-18)
===============================  ==============  ==============
result_valid rise, fall late     +0.04, +0.12    +0.19, +0.12
result_valid rise, fall early    -0.18, -0.19    -0.06, -0.04
ray_valid rise, fall setup       +0.12, +0.13    +0.12, +0.12
ray_valid rise, fall hold        -0.02, -0.04    +0.01, +0.09
Largest shift, late tables       0.49 (slow)     0.25 (slow)
Largest shift, checks            0.16 (slow)     0.25 (slow)
Writer's checks against flat,    -9.9 to +11.8   -15.2 to +6.9
slow, at their own points
Writer's check tables more than  500             755
0.5 ps short at some point
===============================  ==============  ==============

The writer's tables read short of flat timing by up to 9.9 ps at ``rtu`` (the
setup of ``leaf_rsp_valid``) and 15.2 ps at ``rtu4`` (the setup of
``node_rsp_data[329]``). Release 2.0's models kept the writer's setup and hold
tables, and the model check looked at ``ray_valid`` alone, so their other
inputs may be optimistic by a similar amount; they were not measured. Each
model grew from 4.8 MB to 15.4 MB.

DRC draws of the new layouts
----------------------------

Sign-off's DRC check was run again on each release run's layout with other
draws of windows (``signoff run --only drc --seed N``), seeds 1 to 3 at
``rtu`` and 1 and 2 at ``rtu4``, each with its own output folder. Every draw
passed. ``scripts/drc_windows.py`` placed the windows on the die's grid:

=========  ==========  ======  =====  =========================
Level      Run         Drawn   New    Covered together
=========  ==========  ======  =====  =========================
``rtu``    r43         88      88     88 of 437
``rtu``    seed 1      88      60     148
``rtu``    seed 2      88      41     189
``rtu``    seed 3      88      32     221 of 437 (50.6%)
``rtu4``   r4-17       115     115    115 of 572
``rtu4``   seed 1      115     74     189
``rtu4``   seed 2      115     58     247 of 572 (43.2%)
=========  ==========  ======  =====  =========================

What stays open
---------------

* DRC on every window of either die. The release runs and the later draws
  covered 221 of ``rtu``'s 437 windows and 247 of ``rtu4``'s 572 on the new
  layouts (section "DRC draws of the new layouts").
* The cause of release 2.0's CI failure was not found. Release 2.1 has had three
  clean CI runs, ``ci-2.1-1`` on the ECO's test steps and ``ci-2.1-2`` and
  ``ci-2.1-3`` on the sources.
* The clock tree and global route steps still time the ports from the clock
  tree step's reference register, as in release 2.0.
* Which of the excepted endpoints were added at each level (7,293 to 7,353 at
  ``rtu`` and 8,857 to 8,929 at ``rtu4``) has not been broken down.
* The timing models' tables are measured at their points and at the middles
  of their cells, with every input at the same slew; a table may read short
  between those points.
