Release 2.0
===========

Release 2.0 holds both levels of the unit: ``rtu4``, the four-lane derivative
with twelve memories, released for the first time, and ``rtu``, the three-lane
block, released again on the same flow. Its flow, RTL and testbench are those
of commit 828ecfd. The commits after it add records, the count of DRC
windows, and the timing models' late tables of commits 7272ea0 to 5c7133a
(section "Timing models against flat timing"), which the views take from the
routed block and which change no layout. The flow changes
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
run, from synthesis to the last own check, 2 hours.

Run r36 is ``rtu``'s release run, ``make LEVEL=rtu signoff
SIGNOFF_FLAGS=--release`` in a clean checkout of commit 3212364, whose flow is
that of 828ecfd. It gave **SIGNOFF PASS** with the release bars: 29 checks
passed, the lock and the record (19 of 19 figures within ``runs/signoff.csv``'s
row of run r28) among them, and frozen, antenna, rebuilt, levels and faults
not applicable (excerpt ``runs/signoff-r36-release.txt``). Every own check
passed after it. The flow took 7 minutes and the sign-off 80 minutes on four
cores. Release 2.0 thus stands for ``rtu`` in place of release 1.1.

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

Run r4-11 wrote ``rtu4``'s views again, with the late tables of commit 5c7133a,
from r4-10's layout rebuilt by ``make LEVEL=rtu4 final`` in a clean checkout
(DEF 679d7ea9... again). The writer's three models equal r4-10's Liberty byte
for byte; the released Liberty files are the rewritten ones, and every other
view keeps r4-10's checksum but the GDS, whose header holds the time:

================  ===========  ================================================================
File              Bytes        SHA-256
================  ===========  ================================================================
rtu4_slow.lib       4,896,997  d69ec083b896ee437ea95177738ee8b9a6d09c99bb579950c2219effd49f941c
rtu4_typical.lib    4,866,587  556165741a32c6f2a3a063d74c257b9c7c0419805a4f1729b628bf3e3ee1b586
rtu4_fast.lib       4,835,880  0f53d341b93455b58ce582dd0dc13876772b4b0fd84e990f42989770c4cd3111
================  ===========  ================================================================

Release run r36
---------------

Run r36 built ``rtu``'s layout from synthesis on the flow of commit 828ecfd
(DEF c5a18182...). The clock tree step added 1,230 hold buffers and global
routing 149; the route finish chose
``g_lane[2].u_lane.u_slab_test.g_axis[2].inverse_copy[2]`` as the reference of
the port budgets, as in run r35, repaired 364 endpoints with 380 hold buffers,
and read setup +45.0 ps and hold +8.0 ps on its own extraction; no marker was
left, and global routing overflowed by 167 tracks, which detailed routing
resolved.

Timing in every mode and corner at sign-off (slack in ps):

=========  ===========  ===========  ===========  ==========  ==========  ==========
Mode       Setup SS     Setup TT     Setup FF     Hold SS     Hold TT     Hold FF
=========  ===========  ===========  ===========  ==========  ==========  ==========
func       +54.0        +193.3       +250.8       +8.3        +8.5        +4.8
capture    +54.0        +193.3       +250.8       +8.3        +8.5        +4.8
bist       +54.0        +193.3       +250.8       +8.3        +8.5        +4.8
shift      +4,162.7     +4,342.5     +4,435.3     +8.3        +8.5        +4.8
=========  ===========  ===========  ===========  ==========  ==========  ==========

The worst setup path at the slow corner runs inside lane 1's slab tester, from
the leading-zero count of a near plane (``u_plane.leading[3]``) to the product
exponent (``u_product.product_exponent[4]``). The worst hold path in every mode
is the port input ``node_rsp_data[108]`` into
``u_node_fetch.response_data[108]``, +4.8 ps at the fast corner, which the route
finish repaired to its margin of 8 ps on its own extraction. The 1,360 port
registers of ``core_clk`` lie within 26.5 ps of the mean arrival at the slow
corner (limit 55.6 ps); the clock tree's latency there is 308 ps and its skew
75 ps, and the clock pin slew at the typical corner is at most 34.3 ps.

Own checks after the sign-off:

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
Targets (``make targets``)             outline 1.2000; utilization 56.0% (15,523 um2 over
                                       27,725); SLVT 3.9% of 95,720 cells; 24 chains of 889
                                       to 890 flops; nine memories in R0 or MY; 1,369 pins on
                                       their sides; signals on M2 to M7; scan wiring 3.26%
Scan chains (``make scan-check``)      24 chains as described
Scan shift (``make scan-shift``)       24 chains, 3,566 cycles of 10 ns, 85,584 checks, no error
Four-state (``make x-check``)          no control output unknown after reset; ``node_rsp_credit``
                                       high for eight cycles
BIST through the TAP                   10 of 10 runs: every memory good, then each of the nine
(``make bist-macros``)                 faulty alone with exactly its fail bit (001 to 100), 1,283
                                       cycles each
=====================================  ==========================================================

``make LEVEL=rtu views views-check views-figures port-clocks hold-buffers
congestion picture`` then ran in the same checkout, brought to commit 5c7133a,
whose changes reach only the views: each view was written under the name
``rtu`` and read back (``doc/layout.png``, ``runs/congestion-r36.png``). With
the view scripts of commit ee8e170, where the view sessions share one script of
procedures, ``make views views-check views-figures`` in the same checkout wrote
the models, constraints and figures again with the same checksums and passed
the check again.

================  ===========  ================================================================
File              Bytes        SHA-256
================  ===========  ================================================================
rtu.gds           141,679,494  2e339e9d41567c30072f29d5088dfa7de725e7fc9df0c3b0e95363ebdfd36e5a
rtu.lef               224,280  b251b2adb2974d4d1bf8142a0938e22aed2ebc9577a842efa7bed5bca79b628b
rtu_slow.lib        4,981,389  6689e74c8b6e10199f105e3a246aa5a5cf623d7aca60e9f9f9d25bc7336baa22
rtu_typical.lib     4,932,248  dbca85055ee6490ac3ff931799c5ccafcb1c472435e740e5ca69d95dda37424d
rtu_fast.lib        4,917,285  67b48b8645b9aad6825c8a0b2ea46bfe3e8af5c7ad741df81b9a8d062c111b7a
rtu.spef          139,181,776  ebeef4b559dd6422355edcfb003393052ea8185268d4a36ec4d7f9623592872c
rtu.v              13,513,473  033da77c69f0e0fe99be70f55c85055b6f4f97025a167f5209450486935e0706
rtu_func.sdc          703,669  697722713bd33dfc90a8859e8cee38693d67fcfdba3ab22c91a22314f99d0075
rtu_shift.sdc       2,298,713  905e98ad2d5c3fbb7095137d93fd291550158de9f525eaf4c220cf58179d4d1b
rtu_capture.sdc       703,732  fba48d3e59afc61d995711568cf9e8cc6e76b8d2f0fc0d86d6ec5debe1a094e4
rtu_bist.sdc          703,824  efeaefd28935c1f2129fbb86202d560f58c7b931dd233f7cdc27457886055dbb
rtu.stil            1,368,611  66cd90975b6f89c5f7721e8f5b6e154aec656b483c7522de7a27088d6381315a
================  ===========  ================================================================

Before and after
----------------

Release 1.1's figures are those of run r28 (record "Release 1.1"), the first
pass's those of run r4-2 (record "Four-lane derivative, first pass"); ``rtu``'s
at release 2.0 are those of its release run r36.

===========================================  =================  =================  =================  =================
Figure                                       ``rtu``, r28       ``rtu``, r36       ``rtu4``, r4-10    ``rtu4``, r4-2
                                             (release 1.1)      (release 2.0)      (release 2.0)      (first pass)
===========================================  =================  =================  =================  =================
Cells after synthesis (sign-off's count)     84,746             84,746             113,352            113,352
Registers                                    21,397             21,397             26,822             26,822
Cell area, sign-off (um2)                    15,580             15,402             20,011             20,399
Die (um)                                     226.800 x 189.000  226.152 x 188.460  258.876 x 215.730  260.820 x 217.350
Die area (um2)                               42,865             42,621             55,847             56,689
Utilization (own targets)                    56.1%              56.0%              55.7%              55.5%
Worst setup, func, capture, bist (SS)        +45.1 ps           +54.0 ps           +53.0 ps           +20.8 ps
Worst setup, shift (SS)                      +4,194.0 ps        +4,162.7 ps        +4,197.6 ps        +4,174.3 ps
Worst hold, every mode (FF)                  +1.4 ps            +4.8 ps            +6.7 ps            +0.7 ps
Hold buffers (flow's repairs)                1,946              1,759              2,178              1,433
Port registers from the mean arrival (SS)    \-                 26.5 ps            27.5 ps            32.2 ps
Clock pin slew at typical                    \-                 34.3 ps            33.7 ps            71.1 ps (fails)
Power at the workload (estimate)             83.7 mW            83.1 mW            110.3 mW           110.4 mW
Drop VDD / VSS (estimate)                    1.02% / 1.09%      1.20% / 1.07%      1.73% / 1.26%      1.74% / 1.27%
SLVT share                                   9.2%               3.9%               3.7%               10.3%
Scan chains                                  24 of 889 to 890   24 of 889 to 890   24 of 1,115 to     24 of 1,115 to
                                             flops              flops              1,116 flops        1,116 flops
Scan wiring                                  3.14%              3.26%              2.83%              2.91%
Slowest lane's box visits per 1,000          250                250                250                250
BIST cycles, all memories in parallel        1,283              1,283              1,283              1,283
Global route overflow (tracks)               166                167                128                217
DRC windows in the run, judged markers       88 of 437, 0       88 of 437, 0       115 of 572, 0      119 of 594, 0
Sign-off                                     PASS, release      PASS, release      PASS, release      FAIL (clocks,
                                             (run r29)                                                record)
===========================================  =================  =================  =================  =================

The power and drop rest on the memories' typical-only model and are
estimates. Release 1.1's records give no port register window or clock pin
slew figure, shown as a dash. The hold buffers of r4-10 are the repairs' own
counts (1,474 after the clock tree, 251 at global route, 453 in the route
finish); ``make LEVEL=rtu4 hold-buffers`` finds 2,178 in the routed block.
Those of r36 are 1,230, 149 and 380. Against release 1.1, ``rtu`` gains 8.9
ps of setup and 3.4 ps of hold, takes 187 fewer hold buffers and 0.6% of
its die area less, and its SLVT share falls from 9.2% to 3.9%; its global
route overflow rises by one track, its scan wiring from 3.14% to 3.26%, its
drop on VDD from 1.02% to 1.20%, and its shift mode's setup slack falls by 31
ps, to +4,162.7 ps.

DRC beyond one draw
~~~~~~~~~~~~~~~~~~~

The release run's DRC check drew 115 of the die's 572 windows and found no
marker in a judged rule (93,594 markers in 15 rules that stock blocks break
too, not judged). On the same layout, ``signoff run signoff/rtu4.toml --only
drc --seed N``, seeds 1 to 4, each with its own ``--out`` (seed 1 beside the
sign-off, seeds 2 and 3 side by side after it, seed 4 in a clean checkout that
rebuilt r4-10's DEF byte for byte with ``make LEVEL=rtu4 final``), drew 115
windows each, and each passed with no marker in a judged rule.

Sign-off names no window, but each run leaves the shapes of each window that
it drew in a GDS of its own. ``scripts/drc_windows.py`` places each such window
on the die's grid (the die's width and height divided by 10 um and rounded up,
26 by 22 windows of 9.957 by 9.806 um, which gives the report's 572) by the
median centre of its small shapes, and stops if two windows of one run fall on
one place. Seeds 1 to 3 and the release draw ran in an earlier session, whose
files were lost with its machine; to count them, each was started again on
the rebuilt layout and stopped once its windows were cut. Seed 4, started a
second time so, cut the same 115 windows as its whole run, so a seed and the
layout fix the draw. The release run's draw is taken to be the one without
``--seed``; that was not compared with the release run's own files.

========  ==============  ===================  =================  =================================
Run       Windows drawn   Not drawn by the     Covered by the     Markers in rules that stock blocks
                          runs above           runs up to here    break too, not judged
========  ==============  ===================  =================  =================================
r4-10     115             115                  115                93,594 in 15 rules
seed 1    115             77                   192                96,440
seed 2    115             59                   251                98,614
seed 3    115             45                   296                96,165
seed 4    115             32                   328                96,930 in 16 rules
========  ==============  ===================  =================  =================================

Together the five draws covered 328 of the 572 windows (57.3%) with no marker
in a judged rule; 244 windows were never drawn. The release asked for the
windows covered out of 594, the count of r4-2's die; the released die has
572. The rule counts of seeds 1 to 3 were not recorded.

Timing models against flat timing
---------------------------------

``make views-check`` compares the slow timing model with flat timing of the
routed netlist and its SPEF at ``result_valid`` (clock to output, at zero
clock slew and the net's own load) and ``ray_valid`` (setup and hold). With
the models as the router's writer gives them, on the released layout of
``rtu4`` (run r4-9, whose DEF the release run r4-10 rebuilt byte for byte) and
on ``rtu``'s layout of run r35, it failed, as it did on r4-5, at the late arcs
only, with the same figures as on runs r4-7 and r33:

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

Late tables on a finer grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commits 7272ea0 to 5c7133a take each corner's model through a step of its own
after the writer (``flow/views_late.tcl``, ``scripts/model_late_tables.py``).
For every output's late clock arc it lists a grid of 14 clock slews (0, 5, 10,
15, 20, 30, 40, 60, 80, 120, 160, 200, 240 and 280 ps and the table's own
largest) and of loads from the net's own up to the table's largest through
the kit's load points and their geometric means, and the middle of every cell
of that grid. Flat timing of the routed block in the router, one corner a
session, without derates, measures the late clock-to-output of all 446 timed
outputs at both, and the late cell_rise and cell_fall tables take the grid's
delays in place of the writer's. Each table is then read between its points at
the middles, as a timing tool reads it, and raised by its own largest
shortfall there, as the writer raises its tables by theirs; a session reads
the result back like the writer's model. Kept at only the points that the
writer computes (8 slews and the kit's loads), the tables still read up to
0.83 ps short between them on ``rtu``'s layout, and with steps of 80 ps above
160 ps the slow tables of ``rtu4`` read 0.95 ps short at 200 ps, hence the
finer grid. Early arcs, transitions, checks and clock tree arcs stay as the
writer wrote them.

The shifts, and how far the writer's own late tables stood above flat timing
at their points (ps, over the 892 late tables of each model):

=====================  ===============  ===============  =========================
Model                  Shift, largest   Shift, mean      Writer's tables over flat
=====================  ===============  ===============  =========================
``rtu4`` slow (r4-11)  0.93             0.047            +0.06 to +1.40
``rtu4`` typical       0.60             0.044            +0.02 to +0.64
``rtu4`` fast          0.35             0.038            +0.00 to +0.64
``rtu`` slow (r36)     0.44             0.033            -0.00 to +1.18
``rtu`` typical        0.28             0.032            +0.01 to +0.65
``rtu`` fast           0.25             0.032            +0.02 to +0.62
=====================  ===============  ===============  =========================

At ``rtu4`` the largest shifts fall on ``node_req_addr`` outputs, whose delay
bends between 30 and 40 ps of clock slew (slow) or between 15 and 20 ps
(typical), so that a straight line between two points reads short in the
middle; at ``rtu`` on ``leaf_req_addr[7]`` and ``tdo``. There the writer's tables stood only 0.2 ps over flat timing at
their own points, so they read short between them by more than that. Each
table's shift and its worst middle are listed in the views' log
``late_CORNER_shifts.txt``.

With the new models ``make views-check`` passes at both levels (run r4-11 on
r4-10's layout of ``rtu4``, run r36 for ``rtu``):

==========================  =========  =========  =========  =========
Figure (ps)                 ``rtu4``   ``rtu4``   ``rtu``    ``rtu``
                            flat       model      flat       model
==========================  =========  =========  =========  =========
result_valid rise late      668.46     668.66     531.94     532.05
result_valid fall late      659.82     660.03     523.38     523.51
result_valid rise early     642.32     642.45     504.10     504.07
result_valid fall early     633.57     633.68     494.69     494.65
ray_valid rise setup        -3.31      -3.18      -63.25     -63.19
ray_valid fall setup        24.77      24.98      -42.01     -41.95
ray_valid rise hold         175.47     175.52     198.42     198.33
ray_valid fall hold         192.22     192.09     184.29     184.28
==========================  =========  =========  =========  =========

Every figure lies within 0.21 ps of flat timing. The late arcs at
``result_valid`` now stand 0.20 to 0.21 ps (``rtu4``) and 0.11 to 0.13 ps
(``rtu``) after flat timing: their tables' shifts (0.03 ps at the rise and 0.06
ps at the fall at ``rtu4``, 0.11 and 0.15 ps at ``rtu``) and, at ``rtu4``, the
0.15 to 0.18 ps by which the router's flat timing, from the database, reads
this arc later than the check's, from the netlist in OpenROAD; the writer's
early arcs there stand 0.11 to 0.13 ps later too. The check's point, zero clock slew and the net's own load, is a
point of the new tables; between points the shifts above bound the error at
the middles, and no point between the middles was measured.

What stays open
---------------

Nothing of the release stands in ``signoff/pending``. Both release runs, r4-10
and r36, ran while it held the project's own row for the timing model check,
which sign-off does not judge (it judges only rows keyed by a design and one
of its checks); the row was removed once the views of commit 5c7133a passed
that check at both levels. Weaknesses that fail no check:

* The clock tree and global route steps still time the ports from the clock
  tree step's choice of reference register (section "Release runs that
  failed"); the route finish repairs against sign-off's.
* DRC has covered 328 of ``rtu4``'s 572 windows over five draws, and 88 of
  ``rtu``'s 437 in its release run; the rest of each die was not checked.
* The models' late tables are measured at their points and at the middles of
  their cells only, and their shifts cover the shortfall found there.
* One run of ``.ci/run`` in a clean clone, with the view scripts of commit
  ee8e170 and ``rtu`` and ``rtu4`` side by side as ``make test`` runs them,
  failed at ``rtu``'s mutant check: its run with no mutant switched on failed
  every bench test (``workload``: results without their hit and leaf requests
  missing), while ``rtu4``'s passed. ``make LEVEL=rtu mutants`` in the same
  clone and a second whole run of ``.ci/run`` in another clone passed. The
  first run's files were overwritten by the rerun before they were read, and
  the cause is not known.
