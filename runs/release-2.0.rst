Release 2.0
===========

Release 2.0 holds both levels of the unit: ``rtu4``, the four-lane derivative
with twelve memories, released for the first time, and ``rtu``, the three-lane
block, released again on the same flow. Its flow, RTL and testbench are those
of commit 828ecfd; the commits after it add records only. The flow changes
since release 1.1 are those of the record "Four-lane derivative, closure"
(commits f8d92d4, c1b6b1c and b4cccde), ac96b08 (the response valid register
among the port registers, below), 3e5aa90 (the route finish's hold margin of 8
ps) and 828ecfd (the route finish chooses the port budgets' reference register
on its own extraction, below). The RTL is that of release 1.1, frozen at
commit 81dd4e5 for ``rtu4``, and the testbench holds the scenes of commit
36e16ba.

Each release run is made in a clean checkout with an empty build folder and
the locked files beside it: ``make LEVEL=rtu4 signoff
SIGNOFF_FLAGS=--release``, which builds the layout from synthesis, runs the
whole sign-off with the release bars and then every own check, and ``make
views views-check views-figures port-clocks hold-buffers congestion picture``
after it. One whole sign-off runs at a time.

Run r4-10 is ``rtu4``'s release run, in a clean checkout of commit 828ecfd.
It gave **SIGNOFF PASS** with the release bars: 29 checks passed, the lock (2
of 2 items) and the record (19 of 19 figures within ``runs/signoff.csv``'s row
of run r4-5) among them, and frozen, antenna, rebuilt, levels and faults not
applicable (excerpt ``runs/signoff-r4-10-release.txt``). Every own check
passed after it. The sign-off took 100 minutes on four cores, and the whole
run, from synthesis to the last own check, 2 hours. ``rtu`` has no release run
on this flow yet (below, "What stays open").

Release runs that failed
------------------------

=====  =======  =====  =====================================================================
Run    Commit   LANES  Outcome
=====  =======  =====  =====================================================================
r4-7   6b2ec96  4      release run; every check but slack passed; hold at the fast corner
                       -0.17 ps, ``node_rsp_data[259]`` into
                       ``u_node_fetch.response_data[259]`` (2 of 56,800 endpoints)
r33    6b2ec96  3      ``make LEVEL=rtu final`` and the views, no sign-off: router setup
                       +45.0 ps, hold +4.3 ps, 167 tracks over capacity
r4-8   370e1a5  4      release run with the route finish's margin at 8 ps; slack failed on
                       the same path, -0.15 ps, and the run was stopped with 20 checks
                       passed
r34    370e1a5  3      ``make LEVEL=rtu final`` and the views, no sign-off: router setup
                       +45.0 ps, hold +8.0 ps after 409 hold buffers in the route finish
=====  =======  =====  =====================================================================

Run r4-7's route finish repaired hold to 4 ps on its own extraction and read
+4.06 ps after its repair, and sign-off found -0.17 ps at the fast corner on
two ``node_rsp_data`` inputs into the response register. The same layout's
netlist and SPEF, timed by the router's own extraction of the final layout,
read +1.13 ps there. Commit 3e5aa90 raised the route finish's margin to 8 ps,
on the reading that the two extractions differ at port inputs. Run r4-8 then
read +8.00 ps in the route finish, with 425 hold buffers there instead of 76,
and sign-off found the same path at -0.15 ps, so the margin was not the
cause.

The cause is the register that the port budgets count from. The constraints
give every input and output a delay from the register clock pin nearest the
mean arrival of its clock, chosen when they are read, at every corner loaded.
The clock tree step reads them once its tree is built and writes them with
the chosen pin named; the global route and detailed route stages read that
file, so they timed every port from ``u_leaf_port.g_entry[6].addr[13]``, chosen
on the clock tree step's estimate. Sign-off reads the constraints on its own
extraction of the routed layout, one corner a run, and chose
``u_result_port.next_t[16]`` at the fast corner. On r4-8's routed layout at
the fast corner, with the router's SPEF and the functional constraints, the
first is clocked at 179.9 ps and the second at 171.4 ps (the early arrival),
so the route finish read every input's hold 8.5 ps better than sign-off. The
path has no delay but the input buffer (35.6 ps in all), and its register
stands 23 ps after sign-off's reference on an ordinary leaf. At three lanes the
two choices lay closer, which is why the router and sign-off had agreed there
within 0.5 ps.

Commit 828ecfd has the route finish extract the routed layout, read the
constraints again, and print the chosen pin before its repair, and stop if the
constraints chose none. In run r4-9 (the same layout up to the route finish)
it chose ``g_lane[3].u_lane.slot_row[9][1]`` at four lanes, found 440
endpoints under its margin where r4-8 found 411, and added 453 hold buffers;
sign-off's slack check (``--only slack,electrical``) then gave hold +6.7 ps
and setup +53.0 ps. At three lanes (run r35) it chose
``g_lane[2].u_lane.u_slab_test.g_axis[2].inverse_copy[2]``, added 380 hold
buffers, and gave hold +4.8 ps and setup +54.0 ps. The clock tree and global
route steps still time the ports from the clock tree step's choice; their
repairs leave the last word on hold to the route finish.

The port register window
------------------------

The clock tree step feeds the leaves of the registers behind ``node_rsp_data``,
``node_rsp_tag`` and ``ray_data`` one level higher and sizes each moved buffer
for their arrival. The register behind ``node_rsp_valid``,
``u_node_fetch.response_valid``, captures the port through the reset gate and
was not among them. On r4-5 it stayed on its leaf, and sign-off found it 52.0
ps after the mean arrival of the core clock at the slow corner, against the
limit of 55.6 ps and r4-2's 32.2 ps. Timed on r4-5's routed netlist and SPEF,
every other register within one logic level of a port lay between -22.6 and
+26.0 ps of the mean. Commit ac96b08 adds ``node_rsp_valid`` to the treated
ports. In r4-7 the step treated 776 registers on 38 leaves (775 in r4-5) and
kept its own window at -20.0 to +30.9 ps at the slow corner.

In every release run the clock tree step treated 776 port registers on 38
leaves, with its own window at -20.0 to +30.9 ps at the slow corner. At
sign-off of run r4-10 the 1,358 registers on ``core_clk``'s port paths lie
within 27.5 ps of the mean arrival at the slow corner (at
``g_lane[0].u_lane.stage_ray[41]``), 24.5 ps at the typical and 25.1 ps at the
fast corner (at ``u_node_fetch.response_data[185]``), against the limit of
55.6 ps; r4-2 had 32.2 ps and r4-5 52.0 ps. ``make LEVEL=rtu4 port-clocks`` on
the same layout gives the functional port registers of ``core_clk`` from
318.7 to 366.9 ps at the slow corner (chapter "Integration notes").

Release run r4-10
-----------------

Run r4-10 built the layout from synthesis and rebuilt the DEF of run r4-9 byte
for byte (SHA-256 679d7ea9...). The route finish chose
``g_lane[3].u_lane.slot_row[9][1]`` as the reference of the port budgets,
repaired 440 endpoints with 453 hold buffers, and read setup +46.8 ps and hold
+8.0 ps on its own extraction; no marker was left, and global routing
overflowed by 128 tracks (124 horizontal), which detailed routing resolved.

Timing in every mode and corner at sign-off (slack in ps):

=========  ===========  ===========  ===========  ==========  ==========  ==========
Mode       Setup SS     Setup TT     Setup FF     Hold SS     Hold TT     Hold FF
=========  ===========  ===========  ===========  ==========  ==========  ==========
func       +53.0        +210.0       +264.5       +22.9       +13.9       +6.7
capture    +53.0        +210.0       +264.5       +22.9       +13.9       +6.7
bist       +53.0        +210.0       +264.5       +22.9       +13.9       +6.7
shift      +4,197.6     +4,359.8     +4,440.8     +22.9       +13.9       +6.7
=========  ===========  ===========  ===========  ==========  ==========  ==========

The worst setup path at the slow corner runs inside lane 2's slab tester, from
the leading-zero count of its y axis near plane
(``u_plane.leading[3]``) to the product (``u_product.product[1]``). The worst
hold path at the fast corner is a scan hop inside the leaf port, from
``u_leaf_port.g_entry[4].ray[187]`` to the scan input of
``u_leaf_port.g_entry[2].ray[250]``, at +6.7 ps; the port inputs, now
repaired against sign-off's reference, come next (+13.9 ps at the typical
corner, ``node_rsp_data[6]``). The clock tree's latency at the slow corner is
318 ps and its skew 89 ps; the clock pin slew at the typical corner is at most
33.7 ps.

Own checks after the sign-off:

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
Targets (``make targets``)             outline 1.2000; utilization 55.7% (20,149 um2 over
                                       36,154); SLVT 3.7% of 127,272 cells; 24 chains of 1,115
                                       to 1,116 flops; twelve memories in R0 or MY; 1,369 pins
                                       on their sides; signals on M2 to M7; scan wiring 2.83%
Scan chains (``make scan-check``)      24 chains as described
Scan shift (``make scan-shift``)       24 chains, 4,470 cycles of 10 ns, 107,280 checks, no error
Four-state (``make x-check``)          no control output unknown after reset; ``node_rsp_credit``
                                       high for ten cycles
BIST through the TAP                   13 of 13 runs: every memory good, then each of the twelve
(``make bist-macros``)                 faulty alone with exactly its fail bit (001 to 800), 1,283
                                       cycles each
=====================================  ==========================================================

``make LEVEL=rtu4 views`` in the same checkout then wrote every view under
the name ``rtu4`` and read each back in three and a half minutes. Each view
has the checksum of run r4-9's views but the GDS, whose header holds the time
it was written:

================  ===========  ================================================================
File              Bytes        SHA-256
================  ===========  ================================================================
rtu4.gds          182,624,890  09b1612625a6ddbf3869fe44818ab80c1ed3ab87d1f57125e2953041e72f42b4
rtu4.lef              223,980  f0fc2fbda397d9dc6ce520306e83a5453e795c6527d65c564e2f10eb0f4ed23c
rtu4_slow.lib       3,754,668  586f6527955c9b9723b836638cacba7a22e209be7b554fd527c01d356b91962d
rtu4_typical.lib    3,724,555  8435120e89d1c1e15b7efa2a6b3ca7093e1084873be6b4eb97259b6b1aa3da39
rtu4_fast.lib       3,705,383  36ce9ddead5355bfe4fa7581f24636bae17ab473673c22f8ce3a4c193afe70e6
rtu4.spef         182,806,845  2b75083ee0a9fb80b46b4d5234721374c790442e3e7db227314c1dfe63ce5f87
rtu4.v             17,768,147  a62a0e68bb71325535cdb0a1dba5c7ea85b1e0b4208912d2077ee4f5988376d6
rtu4_func.sdc         637,998  2ab16a10775590701ea050edd463d8ce38498acfd131948c314cf502bcede578
rtu4_shift.sdc      2,648,789  e7866e46b2f0b5e2397481459c9dfe00d0d1197dc3807f150271c75e83aeac14
rtu4_capture.sdc      638,061  284ad8959c4cf444bc7a7dfe861093d930635e83e38e906fca5a9420c10be022
rtu4_bist.sdc         638,153  8af129cc45ea5297247bd8683bcc1ca47a15525a0eb032ae45a18196fc7839d9
rtu4.stil           1,708,295  71367315cde02b2630ef28b9213ee9e074844d0278b3acf0de6ceb77a1afb130
================  ===========  ================================================================

``make views-check``, ``views-figures``, ``port-clocks``, ``hold-buffers``,
``congestion`` and ``picture`` ran on r4-9's views and layout, which the
checksums above and the DEF show to be r4-10's
(``doc/layout-rtu4.png``, ``runs/congestion-r4-9.png``).

Before and after
----------------

Release 1.1's figures are those of run r28 (record "Release 1.1"), the first
pass's those of run r4-2 (record "Four-lane derivative, first pass").

===========================================  =================  =================  =================
Figure                                       ``rtu``, r28       ``rtu4``, r4-10    ``rtu4``, r4-2
                                             (release 1.1)      (release 2.0)      (first pass)
===========================================  =================  =================  =================
Cells after synthesis (sign-off's count)     84,746             113,352            113,352
Registers                                    21,397             26,822             26,822
Cell area, sign-off (um2)                    15,580             20,011             20,399
Die (um)                                     226.800 x 189.000  258.876 x 215.730  260.820 x 217.350
Die area (um2)                               42,865             55,847             56,689
Utilization (own targets)                    56.1%              55.7%              55.5%
Worst setup, func, capture, bist (SS)        +45.1 ps           +53.0 ps           +20.8 ps
Worst setup, shift (SS)                      +4,194.0 ps        +4,197.6 ps        +4,174.3 ps
Worst hold, every mode (FF)                  +1.4 ps            +6.7 ps            +0.7 ps
Hold buffers (flow's repairs)                1,946              2,178              1,433
Port registers from the mean arrival (SS)    \-                 27.5 ps            32.2 ps
Clock pin slew at typical                    \-                 33.7 ps            71.1 ps (fails)
Power at the workload (estimate)             83.7 mW            110.3 mW           110.4 mW
Drop VDD / VSS (estimate)                    1.02% / 1.09%      1.73% / 1.26%      1.74% / 1.27%
SLVT share                                   9.2%               3.7%               10.3%
Scan chains                                  24 of 889 to 890   24 of 1,115 to     24 of 1,115 to
                                             flops              1,116 flops        1,116 flops
Scan wiring                                  3.14%              2.83%              2.91%
Slowest lane's box visits per 1,000          250                250                250
BIST cycles, all memories in parallel        1,283              1,283              1,283
Global route overflow (tracks)               166                128                217
DRC windows in the run, judged markers       88 of 437, 0       115 of 572, 0      119 of 594, 0
Sign-off                                     PASS, release      PASS, release      FAIL (clocks,
                                             (run r29)                             record)
===========================================  =================  =================  =================

The power and drop rest on the memories' typical-only model and are
estimates. Release 1.1's records give no port register window or clock pin
slew figure, shown as a dash. The hold buffers of r4-10 are the repairs' own
counts (1,474 after the clock tree, 251 at global route, 453 in the route
finish); ``make LEVEL=rtu4 hold-buffers`` finds 2,178 in the routed block.

DRC beyond one draw
~~~~~~~~~~~~~~~~~~~

The release run's DRC check drew 115 of the die's 572 windows and found no
marker in a judged rule (93,594 markers in 15 rules that stock blocks break
too, not judged). On the same layout, ``signoff run signoff/rtu4.toml --only
drc --seed N``, seeds 1 to 3, each with its own ``--out`` (seed 1 beside the
sign-off, seeds 2 and 3 side by side after it), drew 115 windows each, and
each passed with no marker in a judged rule:

========  ==============  =================================
Run       Windows drawn   Markers in rules that stock blocks
                          break too, not judged
========  ==============  =================================
r4-10     115             93,594
seed 1    115             96,440
seed 2    115             98,614
seed 3    115             96,165
========  ==============  =================================

Seed 4, which the release asks for, was not run in this session, and the
windows that the draws cover together were not counted: sign-off names no
window, and the script that placed each window by its clipped shapes (record
"Four-lane derivative, closure") was not kept. Both stay open.

Timing models against flat timing
---------------------------------

``make views-check`` compares the slow timing model with flat timing of the
routed netlist and its SPEF at ``result_valid`` (clock to output, at zero
clock slew and the net's own load) and ``ray_valid`` (setup and hold). On the
released layout of ``rtu4`` (run r4-9, whose DEF the release run r4-10
rebuilt byte for byte) and on ``rtu``'s layout of run r35 it failed, as it did
on r4-5, at the late arcs only, with the same figures as on runs r4-7 and r33:

==========================  =========  =========  =========  =========
Figure (ps)                 ``rtu4``   ``rtu4``   ``rtu``    ``rtu``
                            flat       model      flat       model
==========================  =========  =========  =========  =========
result_valid rise late      668.46     669.39     531.94     532.56
result_valid fall late      659.82     660.75     523.38     523.56
result_valid rise early     642.32     642.45     504.10     504.07
result_valid fall early     633.57     633.68     494.69     494.65
ray_valid rise setup        -3.31      -3.18      -63.25     -63.19
ray_valid fall setup        24.77      24.98      -42.01     -41.95
ray_valid rise hold         175.47     175.52     198.42     198.33
ray_valid fall hold         192.22     192.09     184.29     184.28
==========================  =========  =========  =========  =========

The clock-to-output figures are flat timing without the derates, which the
parent applies to the model's arcs, and the checks are with them, as the
model carries the block's derates into its checks. The check allows 0.5 ps;
the late arcs of ``rtu4`` lie 0.93 ps after flat timing, and the rise arc of
``rtu`` 0.62 ps.

The cause was found on r4-5's layout. Timed in the router itself on the same
database and SPEF, every one of the 188 late arcs from ``core_clk`` to an
output lies 0.19 to 1.26 ps (mean 0.47) above flat timing, and every early arc
within 0.01 ps. Neither the output loads, the derates nor a session with no
constraint but the clock moved the model. A sweep of flat timing over clock
slew and load at ``result_valid`` showed the pattern: the model's late rise
table keeps clock slews of 0, 40, 80, 160 and 320 ps and loads of 1.68, 23.04
and 46.08 fF, and every kept point up to 160 ps stands 1.26 to 1.27 ps above
flat timing, while the early table, which keeps a slew of 20 ps as well,
equals flat timing at every point. Read between the kept points without a
shift, the late table would give 705.73 ps at 20 ps of slew and 5.76 fF, where
flat timing gives 706.99 ps, short by exactly the 1.26 ps by which the writer
raises the whole table. Delay
grows ever more slowly with slew and load, so interpolation between kept
points reads short, which needs the shift for late arcs and none for early
ones. The model thus never reads a late delay short of the block's, at the
cost of up to about a picosecond of setup at the parent. The writer has no
setting for the number of points. OpenROAD's own model writer, run as a stand-in on
r4-5's DEF and SPEF, was further off: one table for early and late, 27.1 ps
above flat timing at the late rise arc and 53.3 ps above it at the early one.
On the layouts of runs r4-7 and r33 the spread was 0.19 to 1.09 ps (mean
0.46) at ``rtu4`` and 0.20 to 0.79 ps (mean 0.50) at ``rtu``; it was not
measured again on r4-9 and r35.

The check stays as it is, and the miss stands in ``signoff/pending`` with its
cause. The views are released with it, and the integration notes state the
difference.

What stays open
---------------

* ``rtu``'s release run. The flow of release 2.0 moves ``rtu``'s layout (run
  r35: setup +54.0 ps, hold +4.8 ps at sign-off's slack check, 167 tracks over
  capacity), so ``rtu`` is to be signed off again with ``--release`` from a
  clean checkout of commit 828ecfd, and its before-and-after table added here;
  until then release 1.1 stands for it.
* The timing model check (``make views-check``) fails at both levels: the
  slow model's late clock-to-output at ``result_valid`` lies 0.93 ps
  (``rtu4``) and 0.62 ps (``rtu``) after flat timing, against 0.5 ps. It stands
  in ``signoff/pending`` with its cause, the model writer's shift of its late
  tables (above); the models err late only.
* DRC on further draws: seed 4 and the count of windows that the draws cover.
* The clock tree and global route steps still time the ports from the clock
  tree step's choice of reference register (section "Release runs that
  failed"); the route finish repairs against sign-off's.
