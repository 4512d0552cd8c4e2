Release 1.1
===========

Release 1.1 is commit 2258fdc, which holds the flow of commit d0b3202 with the
sign-off figures of run r28 in ``runs/signoff.csv``. It takes the hold buffers
of release 1.0 out at their causes and sizes the die for the smaller cell area
that this leaves. The RTL and the testbench are those of release 1.0.

Run r28 was made in a clean checkout of commit d0b3202 with an empty build
folder and the locked files beside it. ``make signoff SIGNOFF_FLAGS="--release
--record"`` built the block from synthesis to the GDS and passed every own
check, but its sign-off call stopped at once, because sign-off takes the two
flags only in separate runs. ``signoff run signoff/rtu.toml --record`` then
gave SIGNOFF PASS (28 checks passed, excerpt ``runs/signoff-r28.txt``), and
``make views views-figures port-clocks hold-buffers congestion`` and the model
check followed. Run r29 is the release run: a clean checkout of commit 2258fdc
with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release`` and
``make views``. It gave SIGNOFF PASS with 29 checks passed, the lock and the
record among them.

Causes and fixes
----------------

The record "Hold buffers" broke release 1.0's 10,147 hold buffers down by the
endpoints that they serve and proposed a fix for each class. Trial r15 took four
of them. The trials of this release (runs r17 to r27, table below) took the rest
and found the largest cause in the repair itself.

Padding by the hold repair
~~~~~~~~~~~~~~~~~~~~~~~~~~

By default the router's hold repair also pads ends that already meet its
margin, and it inserts the delay near the start points. On release 1.0's clock
tree database, with global-route parasitics and this release's flow
constraints, it inserted 3,805 buffers for 745 failing ends, and 813 when
told to pad only the ends that miss. With every other fix of this release in place, the padding
still cost 6,455 buffers in the clock tree and global route steps of run r17,
against 2,382 in run r18 without it. The repair is now told to pad only the
ends that miss (``tools/repair_hold.tcl``), in the clock tree's hook, at
global route and in the route finish.

Hold buffers on setup-critical paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's worst setup path, from ``g_lane[0].u_lane.ray_state[61][0]`` to
``g_lane[0].u_lane.done_row[0]``, held ``hold23725`` and ``hold31646`` on the
launching flop's output and ``hold28852`` at the D pin. The first was inserted
by the clock tree step. On that step's database every path through it had at
least +69 ps of hold slack at the fast corner with the buffer, about +46 ps
without it, so no end behind it missed hold. It was padding, and so were the other two, whose paths have
+88 and +94 ps of hold in the routed block. The same padding at the
start point put the delay on the long branch as well as the short one. Without
the padding the repair buffers the ends that miss, on their own branches.

Two more ways to slow a long path showed in the trials. In run r18 the hold
repair sized the input buffer of ``node_req_ready`` up to a delay cell, which
mended hold on its short branches and took 70 ps from its long ones, so the
cells at the ports now keep their size as well as their nets. In runs r21 and
r22 the clock tree was 10 to 12 buffers deep, registers shared only its first
level, and the worst setup path carried two hold buffers (175 ps) that the
repair had placed for failing ends sharing its first and last cells. With the tree built to a skew limit of 56 ps (below), no
hold buffer stands on the worst setup path of any later run.

On the release layout (run r28) the worst setup path at the slow corner runs
from ``g_lane[0].u_lane.u_slab_test.g_axis[1].g_side[0].u_plane.leading[3]``
to ``...u_product.product[3]`` through the slab tester's logic, with no
hold buffer, at +45.1 ps in every mode but shift.

Scan order and scan pins
~~~~~~~~~~~~~~~~~~~~~~~~

The chains are ordered after the tree by a search that prices each hop by its
wire and by the clock skew that its hold must cover: the late arrival at the
capturing flop less the early arrival at the launching one, each below the
tree net where the two clock paths part, beyond 8 ps at 0.65 um a ps. A hop
towards an earlier leaf costs nothing. On release 1.0's clock tree database
the search leaves 2,819 hops short of hold, by 13,294 ps in all, where the
windowed gathering by leaf left 4,632 by 31,287 ps, with 7% less hop wire.

Release 1.0 placed all 24 scan inputs at the south-west corner and all 24 scan
outputs at the south-east one, so every chain ran across the die to its pins,
through the strip under the centre memories. Each chain's pins now stand
together under the middle of its strip of flops, placed once global placement
has put the flops (``flow/scan_pins.tcl``). The scan wiring fell from 3.84% to
4.13% over runs r12 to r15 to 2.98% to 3.16% over runs r23 to r27.

Other fixes
~~~~~~~~~~~

* ``test_mode`` has no hold relation in the flow's constraints, since every
  sign-off mode holds it by case analysis (108 buffers in run r9).
* The hold margin is 2 ps in every repair, after the router's extracted hold,
  which came within 0.5 ps of sign-off's (runs r9 and r15).
* Each memory's clock buffer is fed two levels above its nearest leaf buffer.
* Each lane's ``u_work_node_gate`` is clocked from the net of its
  ``u_stage_gate``.
* The leaves of the registers behind ``node_rsp_data``, ``node_rsp_tag`` and
  ``ray_data`` are fed one level higher, and their buffers sized to bring them
  nearest to 15 ps before the mean arrival at the slow corner, and never more
  than 22 ps before it, inside the 30 ps that sign-off allows registers on port
  paths. A whole level was 32 to 45 ps at the slow corner and took them up to
  63 ps early (run r18).
* The tree is built with a skew limit of 56 ps, the limit that the tree builder
  reports as leaving room. With 30 ps it kept back what routing may add and
  balanced the rest by adding levels, up to 10 to 12 deep with 357 to 371 ps of
  latency. With 56 ps it built 7 to 10 levels, 307 to 327 ps, a skew of 20 ps,
  and a sixth fewer hold buffers (run r23).
* The repairs aim 30 ps beyond setup. Aiming at 0, the routed block's setup
  slack by the router's extraction came out anywhere from +7 to +35 ps over
  runs r17 to r24.

Congestion
----------

``make congestion`` reads the global router's congestion report and the
routed DEF, groups the overflowing gcell edges into hotspots, and names the
nets, units, pins and memories at each (``scripts/congestion_map.py``). On
release 1.0 (run r14's layout) all 377 tracks of overflow were horizontal (M4
189, M6 116, M2 72), 75% of them in the 20.5 um strip under the back-to-back
memory columns of lanes 1 and 2 and most of the rest on those columns' ray bank
pin edges. The memories block M1 to M4 over 67 by 146 um at the centre of the
die, so east-west traffic either takes M6 over them or the strips below and
above. The hotspots in the south strip were crossed by about 500 nets each, of
which most only passed through: lane 1's own nets (lane 1 did not fit in
channel A, which was at its density limit, and a third of it was placed in
channel B), the leaf port's own nets, about 200 scan nets of chains that ran
to the corners, and the clock root.

Three causes were taken out. The channels are sized by the registers that
stand in them (channel A 67.61 um, channel B 56.65 um, where both were
64.1 um), the scan pins stand under their chains, and the south strip takes
65% of the height that the memories leave (24.8 um, where it was 20.5 um),
because the west and east pins, and with them the traffic between the ray
port, the lanes and the leaf port, are in the lower half. At the same flow and
die, run r25 with centred memories overflowed by 732 tracks and run r27 with
the south share by 166.

On the release layout (run r28, ``runs/congestion-r28.png``; run r14's is
``runs/congestion-r14.png``) the overflow is 166 tracks: M6 99, M4 53, M2 11
and 3 vertical. Of it, 75 lie over cell rows, 52 over a memory within 2 um of
its pin edge and 34 in the memories' halos and gaps. The largest hotspot (28
tracks) is the pin edge of lane 1's ray bank, crossed by lane 1's own nets to
that bank and by the ray write bus from the ray port to lanes 1 and 2, which
can only take M6 over the memories. The others sit where the south strip meets
the centre columns (6 to 14 tracks each) and at lane 2's ray bank pin edge.
None of these was taken out: moving the ray port's bus off the pin edges needs the
ray port closer to lanes 1 and 2 or a wider halo at the ray banks, which was
not tried. The detailed router leaves no marker.

Sign-off, own checks and views (run r28)
----------------------------------------

The whole sign-off passed 28 checks, with frozen, antenna, rebuilt, levels,
faults and record not applicable (the last because the run wrote the record).
Setup is met in all four modes at the slow, typical and fast corners, worst
+45.1 ps, and hold worst +1.4 ps at the fast corner. The clocks check, which
holds the registers on port paths near the mean arrival at every corner,
passed its 44 items. DRC ran on 88 of the die's 437 windows. The rtl check
passed with 347 of its 66,998 compare points resting on 20,000 random cycles
instead of a proof (slab tester product bits among them); the equivalence
check of the final against the synthesized netlist passed without that note,
with ``scan_en`` at 0 and the scan outputs left out as before. The own checks all
passed::

    === targets passed
    === scan-check passed
    scan shift: 24 chains, 3566 cycles of 10 ns, 85584 checks, 0 errors
    === x-check passed
    bist macros: 10 runs, 10 passed, 0 failed

``make views`` wrote and read back every view in three and a half minutes, and
each mode's written constraints gave the committed files' worst slacks and
constrained endpoints at the slow corner (functional: setup +38.5 ps, hold
+6.0 ps, 45,724 endpoints). The views' manifest:

===============  ===========  ================================================================
File             Bytes        SHA-256
===============  ===========  ================================================================
rtu.gds          140,470,644  3ebef06ab3ec9a9a551b14f0b0c6cb72ec5ae51e38cf26674ab9b9bbf4eaeee7
rtu.lef              221,778  67dbb19b8c2ae11cbf039db8e77f68de21ecd0833eb4dd9993d28f7f01355691
rtu_slow.lib       3,713,423  825b59934dcc2b54c8e4c9276ea9d869ca2198ea06161888a6c2773fa7a0e70a
rtu_typical.lib    3,718,153  0cb12e10efa9031f096afc98b70ca81813a0804b4e5294c4724ad4dbe83f2e09
rtu_fast.lib       3,692,902  69be29a798be540aedb748cb2fcedb00101b9845ee411aff96375938b520febb
rtu.spef         137,261,474  2c908bd979a70dd44acbd31f6f21e8a2d302528fff12f28dd9e7e5f0282afa25
rtu.v             13,553,671  f2b55c207f20cd061be9f675e1dcf3eb868d4ec752f61b24d460a40c6fa9cb94
rtu_func.sdc         663,141  bb830240e8ce685ef7ee1a1ae641b68750d67f415821d960653bb3e1a2e92a35
rtu_shift.sdc      2,258,185  528a4f08473efb444d14ffe0b508d601478a5b7c815dcdf4256d5042abff4010
rtu_capture.sdc      663,204  ab9f14d4ffb66f04308434b34fafe78f3ca4ffe51af77b35042490aee02df330
rtu_bist.sdc         663,296  7892e7ddae5175bc17379acb06d3734f90f8ab36d7da012bfd90b768fc435f15
rtu.stil           1,368,619  9610743d2ee6abad0f2150ac8da83da2fdb52aa6b5d2666c3dc08f9cd3f84381
===============  ===========  ================================================================

Release run (run r29)
---------------------

In a clean checkout of commit 2258fdc with an empty build folder and the
locked files beside it, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt the
layout of run r28, whose DEF it equals byte for byte, and the whole sign-off
with the release bars gave SIGNOFF PASS with 29 checks passed, the lock (3 of 3
items) and the record (19 of 19 figures equal to ``runs/signoff.csv``) among
them; frozen, antenna, rebuilt, levels and faults were not applicable (excerpt
``runs/signoff-r29-release.txt``). Every own check passed, with the same lines
as in run r28. ``make views`` then wrote and read back every view in three
minutes. Each view has the checksum of run r28's above, but for the GDS, whose
header holds the time it was written (SHA-256 66c0814e...). The run took 91
minutes for the flow, the sign-off and the own checks, and 3 for the views.

Before and after
----------------

Release 1.0's figures are those of runs r14 and r16 (the same layout; the
hold buffer classes from ``make hold-buffers`` on it, rebuilt from commit
f396eb4 with the same DEF and views), and release 1.1's those of run r28.

==================================================  ====================  ====================
Figure                                              Release 1.0           Release 1.1
==================================================  ====================  ====================
hold buffers (``make hold-buffers``)                10,147 (652.6 um2)    1,946 (164.2 um2)
\- on scan hops between clock leaves                4,776                 210
\- on scan inputs to their first flops              14                    33
\- on memory inputs                                 449                   0
\- functional, the three lanes                      3,342                 393
\- functional, node fetch                           909                   889
\- functional, ray port                             331                   399
\- functional, leaf port                            145                   22
\- functional, AHB, BIST, scheduler, completion     180                   0
\- scan enable pins                                 1                     0
hold buffers on the worst setup path, slow corner   3 (180 ps)            0
leaf changes along the chains                       6,294                 5,914
scan wiring                                         3.90%                 3.14%
standard-cell area (sign-off)                       16,214 um2            15,580 um2
die                                                 230.688 x 192.240 um  226.800 x 189.000 um
                                                    (44,347 um2)          (42,865 um2)
utilization (``make targets``)                      55.5%                 56.1%
SLVT share                                          8.8%                  9.2%
clock tree buffers (core_clk, tree builder)         1,444                 1,147
clock tree latency at the slow corner (estimate     300 to 323 ps         329 to 345 ps
after the tree)
global route overflow                               377 tracks            166 tracks
power at the workload, typical corner               84.2 mW               83.7 mW
drop, VDD, at the workload                          7.09 mV (1.01%)       7.12 mV (1.02%)
drop, VSS, at the workload                          7.67 mV (1.10%)       7.65 mV (1.09%)
worst setup, func, capture, bist (slow)             +32.0 ps              +45.1 ps
worst setup, shift (slow)                           +4,084.5 ps           +4,194.0 ps
worst hold, every mode (fast)                       +10.1 ps              +1.4 ps
==================================================  ====================  ====================

The power and drop rest on the memories' typical-only model and are
estimates, with every memory at 3 mW. Sign-off's table of instance power gives
the change (typical corner, logic and memory pins only): the clock tree
buffers fell from 5.89 to 5.50 mW with 1,172 buffers in the routed block
against 1,470, the hold buffers from 0.35 to 0.10 mW, and the registers and
the rest of the logic stayed within 0.1 mW (27.47 and 27.53 mW). The hold
buffers are few and mostly on paths that switch little, so most of the
saving is the clock tree's.

The worst hold path of release 1.1 is a scan hop from
``g_lane[0].u_lane.work_scale_inverted[113]`` to
``g_lane[0].u_lane.stage_scale[111]`` (SI), between the registers behind the
lane's two clock gates, at +1.4 ps in every mode at the fast corner. The gates
now share their feeding net, but their own subtrees still differ.

The node fetch and the ray port, mostly the registers behind ``node_rsp_data``
and ``ray_data``, still take 1,288 hold buffers, against 1,240 in release 1.0. Their leaves were moved only as far as
the 30 ps window at the slow corner allows, about 15 ps, and the tree built to
a skew limit of 56 ps placed some of them later than before: in sign-off's
arrivals of run r27, whose layout is run r28's, ``u_node_fetch.response_data``
registers stand from 6.9 ps before to 22.8 ps after the mean arrival at the
fast corner, and without their buffers the ``node_rsp_data`` paths would miss
hold by 30.5 ps on average (13.3 ps in run r9). This class is the largest
left.


Trials
------

=====  ===============================================  ========  ===========  ==========  ===========  ======  ========
Run    Change against the run before                    Hold      Setup,       Cell area   Utilization  Scan    Overflow
                                                        buffers   hold (ps,    (um2)                    wiring
                                                                  router)
=====  ===============================================  ========  ===========  ==========  ===========  ======  ========
r17    r15's four fixes, lane gates, port leaves one    6,455     +34.8,       \-          \-           \-      \-
       level up, die for 15,900 um2                     (two      +2.9
                                                        steps)
r18    hold repair pads only failing ends               2,405     +19.0,       15,851      55.7%        3.88%   393
                                                                  +2.1
r19    scan pins under their strips, channels by        1,613     +16.8,       15,699      55.2%        3.24%   282
       registers                                                  +2.4
r20    port cells held, die for 15,700 um2              2,432     +27.9,       15,877      56.5%        3.28%   411
                                                                  +2.2
r21    port leaves sized within 22 ps of the mean       2,270     +7.8,        \-          \-           \-      366
                                                                  +2.1
r22    scan order priced by skew                        1,708     +10.1,       \-          \-           \-      382
                                                                  +2.2
r23    tree skew limit 56 ps                            1,433     +22.5,       15,583      55.5%        2.98%   380
                                                                  +2.3
r24    die for 15,580 um2                               1,080     +7.1,        15,640      56.2%        3.05%   418
                                                                  +2.6
r25    setup margin 30 ps, die for 15,640 um2           1,646     +37.6,       15,829      56.6%        3.03%   732
                                                                  +2.2
r26    as r25, die for 15,760 um2                       1,524     +31.0,       15,664      55.5%        3.16%   268
                                                                  +2.1
r27    as r25, south strip 65% of the free height       1,946     +38.6,       15,701      56.1%        3.14%   166
                                                                  +2.2
=====  ===============================================  ========  ===========  ==========  ===========  ======  ========

Hold buffers are the repair's messages of the clock tree, global route and
route finish steps. Setup and hold are the route finish's reading on its own
extraction, after its last kept round. Cell area, utilization and scan wiring
are ``make targets``'s, and overflow the global route's last iteration. A dash
marks a figure that was not measured before the run's folder was reused. Run
r18 was also timed by sign-off (``--only timing``): setup +18.3 ps (the
``node_req_ready`` path through its resized input buffer) and hold +1.8 ps.
Run r27 was timed by sign-off (``--only slack,clocks,electrical``), which
passed slack and electrical (+45.1 ps setup, +1.4 ps hold) and was stopped
before its clocks check to free the machine for run r28.
Runs r18 to r27 show how far the cell area moves with small changes of the
die, 15,583 to 15,877 um2, which is 1.9% against the ±0.9% that the
utilization target allows.

Failed or unchecked
-------------------

* The worst hold slack fell from +10.1 to +1.4 ps, inside the target of at
  least 0 with the 8 ps uncertainty, because the repairs now work to a margin
  of 2 ps instead of padding.
* The registers behind the north and west data inputs still take 1,288 hold
  buffers (above). The lane clock gates leave a hold path at +1.4 ps.
* The global route still overflows by 166 tracks at the ray banks' pin edges
  and the mouths of the south strip, which the detailed router resolves.
* The routed cell area moved between 15,583 and 15,877 um2 over runs r18 to
  r27 with small changes of the die or the flow. The utilization target allows
  about 0.9% either way, so the die is to be sized again from the area that a
  changed flow reaches.
* The tree's skew limit of 56 ps leaves the registers on port paths further
  apart than in release 1.0: at the slow corner with the derate the north port
  registers span 43.4 ps and the east ones 70.6 ps (``make port-clocks``),
  against 29.9 and 28.9 ps. Sign-off's clocks check, which holds registers on
  port paths near the mean arrival, passed in every mode and corner (44 of 44 items).
* The scan order's figures of hops short of hold are the search's own model
  at the fast corner, calibrated at 8 ps on release 1.0's layout. The hold
  buffer estimates of ``make hold-buffers`` count the wire after the last
  buffer as removed.
* Runs r17 to r26 were judged by the router's extraction and ``make targets``
  alone. Runs r18 and r27 were also timed by sign-off, neither through all its
  timing checks.
* The memories' timing, power and drop rest on their typical-only model.
