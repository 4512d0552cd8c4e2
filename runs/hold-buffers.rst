Hold buffers
============

The breakdown below is of run r9 (flow commit a906276), which holds 12,212 hold buffers, 777 um2 or 4.7% of its
16,469 um2 of standard cells. The repair names every buffer it inserts for hold
``hold<n>`` from one counter, so the routed database tells them from the other
buffers, and the numbers tell the step that inserted them. Each step's count was
read from its own database:

=====================  ================  ==================  =====================
Step                   Inserted (log)    In the routed       Names
                                         database
=====================  ================  ==================  =====================
clock tree             5,528             5,240               hold22608 to hold28136
global route           3,877             3,877               hold28137 to hold32536
route finish           3,095             3,095               from hold32537
=====================  ================  ==================  =====================

The global route step removed 288 of the first step's buffers. The figure of
9,405 in the record of the routed runs is the sum of the first two steps'
messages and leaves out the route finish. So do the counts of runs r6 and r7
that the flow settings quote for the hold margin (10,324 and 9,329), whose route
finishes inserted 3,028 and 3,115 more::

    [INFO RSZ-0032] Inserted 5528 hold buffers.       (clock tree)
    [INFO RSZ-0032] Inserted 3877 hold buffers.       (global route)
    [INFO RSZ-0032] Inserted 3095 hold buffers.       (route finish)

Method
------

``make hold-buffers`` runs ``scripts/hold_buffers.tcl`` in OpenROAD, first at
the slow corner and then at the fast one. OpenROAD cannot read the router's
database (schema revision 0.139 against its 0.129), so the script reads the DEF
that the export step writes from ``6_final.odb``. Each hold buffer is followed
forward through further hold buffers and through logic to the register, memory
and port pins that it reaches, and each pin is classed:

* scan hops, at the SI pin of a flop fed from the previous flop of its chain,
  split by whether the two flops' clock pins hang on the same leaf net, with
  the hops into or out of a lockup latch and from a scan input apart;
* memory inputs (``addr_in``, ``wd_in``, ``we_in``, ``ce_in``);
* functional inputs (D pins) by unit, the first stage of a ``sync_2ff`` or
  ``reset_sync`` as a crossing;
* output ports, and any other pin by its cell and pin name.

A buffer that reaches pins of several classes is counted under the class of the
pin with the least hold slack. Such buffers number 399: 371 reach functional
and scan pins, 25 functional and memory pins, and 3 memory and scan pins.

The timing uses the fast Liberty of the three thresholds with the memories'
typical view, the flow's constraints (``constraints/rtu_flow.sdc`` as read
after the tree) and parasitics that OpenROAD extracted with the kit's
``rcx_patterns.rules`` and the platform's via resistances. The kit has one set
of rules, so the minimum RC is that set. The worst hold slack is +9.29 ps, as in
sign-off (+9.3 ps). The slow corner, on the same parasitics, has +25.2 ps.

The slack that an endpoint would have without its buffers is an estimate. It is
taken on up to three paths through hold buffers into the endpoint, as the
path's slack less the delay from the first buffer's input to the pin after the
last buffer. The wire after the last buffer is counted as removed and the
driver's lighter load is ignored, so the estimate errs low by a few ps. For a
margin of M ps, each path keeps the fewest of its buffers, longest delay first,
that lift it to M. A buffer is still needed when some path keeps it at either
corner. 296 buffers lie on no path found and are counted as needed.

Classes
-------

=====================================  =======  =========  ==========  =======  =======  =======
Class (fast corner)                    Buffers  Endpoints  Area (um2)  Needed   Needed   Needed
                                                                       at 5 ps  at 2 ps  at 0 ps
=====================================  =======  =========  ==========  =======  =======  =======
scan hops between leaves               7,530    5,452      462.2       2,808    1,462    823
scan hops within a leaf                0        1          0           0        0        0
scan input to first flop               19       8          1.2         9        9        7
lockup latch hops                      0        0          0           0        0        0
memory inputs (``wd_in``)              615      617        36.1        326      188      117
memory inputs (``addr_in``)            2        10         0.2         0        0        0
memory inputs (``ce_in``)              0        7          0           0        0        0
functional, ``g_lane[0].u_lane``       596      1,108      39.7        255      240      235
functional, ``g_lane[1].u_lane``       787      1,233      51.1        246      246      245
functional, ``g_lane[2].u_lane``       865      1,458      60.4        307      300      295
functional, ``u_node_fetch``           1,013    655        73.0        488      473      461
functional, ``u_ray_port``             456      247        31.5        242      242      240
functional, ``u_leaf_port``            207      545        13.4        12       7        6
functional, ``u_bist``                 59       60         4.0         22       22       22
functional, ``u_scheduler``            28       38         2.0         11       11       11
functional, ``u_result_port``          14       99         1.0         4        4        4
functional, ``u_ahb_regs``             8        191        0.5         1        1        1
functional, top level                  5        1          0.4         5        5        5
crossings                              0        0          0           0        0        0
output ports                           0        0          0           0        0        0
other: SE pins of scan flops           8        1,248      0.6         0        0        0
all                                    12,212   12,980     777.1       4,736    3,210    2,472
=====================================  =======  =========  ==========  =======  =======  =======

``u_tap`` has no buffered endpoint. The buffers add up to 225 ns of cell delay
at the fast corner (an HB1xp67 gives 15.6 ps on average, an HB4xp67 39.8 ps).
Only 4,736 buffers are needed at the present margin of 5 ps by sign-off's
parasitics, so 7,476 of them were inserted on the estimates of earlier steps or
beyond what the margin asks.

Route finish
------------

The route finish read a hold slack of +3.5 ps, found three endpoints under its
margin of 5 ps with hold violations, and inserted 3,095 buffers on 3,005
endpoints (180 um2)::

    [INFO RCX-0910] Routed: setup slack 16.947, total 0.000, hold slack 3.538, pins at or over limits 0.
    [INFO RSZ-0046] Found 3 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3095 hold buffers.
    [INFO RCX-0911] Round 1 kept: setup slack 16.947, total 0.000, hold slack 9.641, pins at or over limits 0.

Without them, 40 of those endpoints would be below 0 at the fast corner and 184
below 5 ps by the estimate (worst -6.1 ps), and none below 5 ps at the slow
corner. The other 2,800 or so met the margin before the round. The round
changed no setup slack, so it was spent on hold alone. The route finishes of
runs r6 and r7 inserted about as many. The cause lies in the repair, which
buffers far more endpoints than the three it reported, and none was found in
the design.

The proposed fix is ``-hold_margin 2`` in place of ``-hold_margin 5`` in
``tools/route_finish.tcl``. The router's extraction reads hold within 0.4 ps of
sign-off's (+9.64 against +9.29 ps), so 2 ps covers that difference. The
expected gain is most of the 3,095 buffers, with sign-off hold near the +3.5 ps
that the router read before the round.

Scan hops
---------

The chains were reordered by clock leaf after the tree, from 12,084 hops
between leaves to 8,315 (``flow/scan_reorder.tcl``, a window of 32 flops and
2 um of cost for each change of leaf). Of those 8,315 hops, 5,452 have 7,691
buffers on their paths, while one of the 13,003 hops within a leaf has one. A hop between
leaves launches at the early arrival of one branch of the tree and captures at
the late arrival of another, and only the common part of the two branches gets
its pessimism removed. The figures are means at the fast corner over the
buffered hops:

============================================  ===========
Figure                                        ps
============================================  ===========
clock to QN of the launching flop             36.8
SI hold requirement                           7.6
hold uncertainty less pessimism removed       -0.8
capture late less launch early clock arrival  25.9 (p90 31.9)
slack without buffers                         4.2 (p10 -2.5)
============================================  ===========

The buffers follow the depth at which the two leaves meet in the tree:

==============================  =======  =============  =======  ==================
Leaves meet, levels above the   Hops     Buffered hops  Buffers  Pessimism removed,
capture leaf                                                     buffered (ps)
==============================  =======  =============  =======  ==================
0 (same leaf)                   13,003   1              1        22.7
1                               1,523    1              1        22.7
2                               418      66             66       15.6
3                               878      414            458      13.6
4                               3,540    3,145          3,998    10.1
5 or more                       1,956    1,826          3,168    5.3
==============================  =======  =============  =======  ==================

The 27 groups of the chain description between lockup latches span leaves
whose flops, taken one leaf after another, would make 2,598 changes of leaf
instead of 8,315. At sign-off's parasitics 2,579 of the 5,461 buffered scan
endpoints would keep 5 ps without their buffers.

The proposed fix is in ``flow/scan_reorder.tcl``. Before the window pass, each
group is ordered by leaf, so that a chain takes the flops of one leaf together
and moves to the nearest flop of the next leaf. A change of leaf is then priced
by the depth at which the two leaves meet, 2 um for leaves whose drivers share
an input net and 40 um where they meet three or more levels up. With 2,598
changes at the present 0.92 buffers a change, about 5,000 fewer buffers are
expected, and more where the remaining changes fall between neighbouring leaves.
The scan wire, 3.45% of the routed wire against the specification's 4%, was not
estimated for this order.

Port inputs
-----------

The north and west data inputs count from the mean register clock arrival with
a minimum input delay of 0, which the specification's port limits fix. Their
registers capture on the late arrival, so the input buffer alone is too short:

====================================================  ==========  =======  ========  ==================
Path                                                  Endpoints   Buffers  Needed    Slack without
                                                                           at 5 ps   buffers (ps)
====================================================  ==========  =======  ========  ==================
``node_rsp_data`` to ``u_node_fetch.response_data``   504         949      468       -13.3 (p10 -22.4)
``ray_data`` to ``u_ray_port.new_ray``                242         455      242       -9.2 (p10 -13.9)
``node_rsp_tag``                                      7           12       7         -18.6
``leaf_rsp_t``, ``leaf_rsp_id``                       80          63       6         8.4, 5.8
``scan_in`` to the first flops                        8           19       9         -8.1
====================================================  ==========  =======  ========  ==================

The capture clock arrives a mean 23.5 ps (node response) and 14.6 ps (ray
input) after the port's launch at the fast corner.

The proposed fix is in ``flow/cts.tcl``. The ``u_node_fetch.response_data``
and ``u_ray_port.new_ray`` registers are clocked from buffers of their own, fed
one level above their nearest leaf buffer as the memories are, so that they
capture earlier by as much of a tree level as sign-off's window allows, which
holds port registers within 30 ps of the mean arrival at every corner. The north
and west budgets leave 501 and 666 ps inside the block for setup. The expected gain is up to the 717 buffers
that these paths still need.

Lane clock gates
----------------

In each lane the ``stage_scale`` and ``stage_bounds`` registers are copied into
``work_scale_inverted`` and ``work_near_inverted``, a mean 1.5 and 2.2 um away,
through the scan path as well as the data path. The first group is clocked behind the
gate ``u_stage_gate`` and the second behind ``u_work_node_gate``, and the tree
hangs the two gates of each lane on different nets. In lane 0 they stand on
``clknet_leaf_1_core_clk`` and ``clknet_leaf_5_core_clk``, which meet at
``clknet_1_0__f_core_clk``, one and two levels above the gates. The capture late
arrival follows the launch early arrival by 35 ps at the fast corner:

=====================================================  ==========  =======  =======  ==============
Pair                                                   Endpoints   Buffers  Needed   Slack without
                                                                            at 5 ps  buffers (ps)
=====================================================  ==========  =======  =======  ==============
``stage_scale`` to ``work_scale_inverted``, D and SI   360 (D)     870      378      -6.4 (D)
``stage_bounds`` to ``work_near_inverted``, D and SI   288 (D)     699      314      -6.1 (D)
=====================================================  ==========  =======  =======  ==============

The proposed fix is in ``flow/cts.tcl``. Once the tree is built, the clock
input of each lane's ``u_work_node_gate`` moves to the net that feeds its
``u_stage_gate``, so that the two branches share all but the gates' own
subtrees, and the repair that follows takes up the change of arrival. The
expected gain is up to the 692 buffers that these pairs still need. The
subtrees under the two gates, of three and two levels, still differ, so part of
the skew stays.

Test mode
---------

``test_mode`` counts from the ideal clock edge with a minimum input delay of 0,
while the registers it reaches through the reset bypass capture at about
185 ps. Its 1,250 endpoints would miss hold by 34 ps on average without the 108
buffers that stand on its paths. Every sign-off mode holds ``test_mode`` by case
analysis, so only the flow's constraints see this hold check.

The proposed fix is a line in ``constraints/rtu_flow.sdc`` beside its input
delay::

    # test_mode is static in every mode, so it has no hold relation to any clock
    set_false_path -hold -from [get_ports test_mode]

The expected gain is the 108 buffers on its paths.

Memory inputs
-------------

The memories hold 617 buffers, all but two on ``wd_in`` of the ray and stack
banks, 0.26 a memory input over the nine memories and at most 0.74 on one stack
bank, inside the plan's budget of about one. The memory hold requirement is
50 ps in the Liberty at every corner. At the fast corner the memory clock pins'
early arrival leads the early arrival of the registers that launch into them
by 1.1 to 13.6 ps, and the paths from those registers are a clock-to-Q of
43.8 ps and one or two gates. The plan drives the memory clocks ahead of the
register tree so that this hold needs about one buffer a memory input, and it
needs far fewer:

=========================  ============  ========  =======  ==============  ==============
Memory                     Lead, fast    Buffered  Buffers  Setup in,       Setup out,
                           (ps)          inputs             slow (ps)       slow (ps)
=========================  ============  ========  =======  ==============  ==============
``g_lane[0]`` stack bank   7.9           194       195      172.1           227.1
``g_lane[1]`` stack bank   13.6          1         1        217.4           164.4
``g_lane[2]`` stack bank   1.1           188       188      218.7           228.2
``g_lane[0]`` ray bank     5.4           114       114      149.0           493.0
``g_lane[1]`` ray bank     4.1           114       116      207.4           530.8
``g_lane[2]`` ray bank     3.2           19        19       238.3           585.7
node banks                 4.8 to 10.3   4         6        168.7 to 195.5  557.3 to 573.8
=========================  ============  ========  =======  ==============  ==============

Only 326 of the 617 are needed at 5 ps, and 117 at 0 ps. The proposed fix is
in ``flow/cts.tcl``, whose memory clock buffers would be fed two levels above
the nearest leaf buffer instead of one. That moves the memory clocks about one
tree level earlier, for which the setup into the memories keeps at least 149 ps
at the slow corner. The expected gain is most of the 326 buffers still needed.
The memory figures rest on the memories' typical-only model and are estimates.

Other classes
-------------

No crossing input and no output port is buffered. Eight buffers in the
``scan_en`` tree reach 1,248 SE pins, which keep 60 ps without them. The
functional endpoints of ``u_leaf_port``, ``u_result_port`` and ``u_ahb_regs``
hold 229 buffers, of which 17 are needed. No cause was found for the remaining
functional buffers of the lanes, ``u_bist`` and ``u_scheduler`` beyond those
above.

Margin
------

Counting the buffers still needed at either corner by sign-off's parasitics,
the margin costs 1,526 buffers from 2 to 5 ps and 738 from 0 to 2 ps. The
endpoints fall as follows by slack without their buffers at the fast corner:

=====================  =======  =======  =======  ===========
Class                  Below 0  0 to 2   2 to 5   5 and above
=====================  =======  =======  =======  ===========
scan                   914      646      1,322    2,579
memory                 117      71       138      308
functional             2,541    24       37       3,033
=====================  =======  =======  =======  ===========

The proposed fix is ``HOLD_SLACK_MARGIN = 2`` in ``flow/config.mk`` once the
route finish works to 2 ps as above, because the route finish then catches what
the estimates of the earlier steps miss. The expected gain is about 1,500
buffers by the count above, before the fixes at the causes, which take most of
the endpoints between 0 and 5 ps with them.

Failed or unchecked
-------------------

* No fix was tried, and every gain above is an estimate from the routed layout
  of r9. Removing buffers changes placement and routing, which this does not
  follow.
* The slack without buffers is taken on up to three paths for each endpoint,
  counts the wire after the last buffer as removed and ignores the driver's
  load. 296 buffers lie on no path found.
* The flow's constraints were timed, not the four sign-off modes. Shift and
  capture time the same scan and functional hold checks.
* The step of each buffer comes from the first name of each step, read from
  the step databases ``4_cts.odb``, ``5_1_grt.odb`` and ``5_2_route.odb`` with
  the router.
* The kit has one set of extraction rules, so the fast corner's minimum RC is
  the nominal extraction.
* A buffer's class follows the endpoint with the least slack at the corner
  timed, so the slow corner puts 7,518 buffers rather than 7,530 under scan
  hops between leaves. The table is the fast corner's.
* The record of the routed runs and the flow settings still quote hold buffer
  counts without the route finish's buffers.

Fix taken in the closing run
----------------------------

The chain order was the cause that the flow could change at once without a
new exception or timing margin. Two orders were tried, both from the same
netlist (run r10's, with the TAP of commit ff74850):

==========================================  =========  ==========  ===========  ===============
Run                                         Leaf       Hold        Scan wiring  Utilization
                                            changes    buffers
==========================================  =========  ==========  ===========  ===============
r10, or-opt alone (as r9)                   \-         11,172      3.36%        56.0%
r11, whole groups gathered by leaf          3,586      9,677       10.75%       55.1%
r12, gathered in windows of 48 flops        6,294      10,212      3.90%        55.5%
==========================================  =========  ==========  ===========  ===============

Leaf changes are after the reorder, from 11,970 as stitched, and hold buffers
are the repair's messages of all three steps. Gathering whole groups took the
chains across the die and missed the scan wiring target, so the flow gathers
in windows (``flow/scan_reorder.tcl``). Run r12's layout is the closing run's,
byte for byte. ``make hold-buffers`` on it counts 10,147 hold buffers, 652 um2,
against 12,212 and 777 um2 in r9: 4,776 on scan hops between leaves (7,530 in
r9), 447 on memory inputs (617), 3,342 on the lanes' functional paths (2,248)
and 909 on the node fetch (1,013). No scan hop within a leaf is buffered. At
sign-off's parasitics 4,401 of the 10,147 are still needed at 5 ps and 3,009 at
0 ps.

Trial of the route finish margin
--------------------------------

Run r13 took r12's flow with ``-hold_margin 2`` in the route finish and the
hold false path from ``test_mode`` in the flow's constraints. Its route finish
read +4.4 ps of hold and inserted no buffer, and the two earlier steps inserted
4,884 and 3,244, 8,128 in all, with the router's setup slack at +37.1 ps. Its
cell area fell to 16,211 um2 (55.1% on the frozen die) and its scan wiring
came to 4.13%, so two targets failed, and it was not taken. The scan wiring of
the windowed order varies from 3.90% to 4.13% between these runs, too close to
the 4% target. Run r13 was not signed off.

Trial of four fixes together
----------------------------

Run r15 took the flow of commit 4468b5a with four of the fixes above: the
route finish at ``-hold_margin 2``, the hold false path from ``test_mode`` in
the flow's constraints, the memory clock buffers fed two levels above their
nearest leaf buffer, and leaf gathering in windows of 32 flops. Its die was
sized for 16,200 um2 of cells (229.392 x 191.160 um, 43,851 um2), since fewer
buffers leave less area.

=====================================  ==============  ==============
Figure                                 r12 (= r14)     r15
=====================================  ==============  ==============
hold buffers, repair messages          10,212          6,726
leaf changes after reorder             6,294           6,006
scan wiring                            3.90%           3.84%
utilization                            55.5%           55.6%
sign-off setup, slow corner            +32.0 ps        +68.8 ps
sign-off hold, fast corner             +10.1 ps        +6.9 ps
=====================================  ==============  ==============

The route finish inserted no buffer (the router read +7.4 ps of hold), and
sign-off's timing checks alone (``--only timing``) passed in every mode and
corner. Its worst hold path runs from ``stage_scale[1]`` to
``work_scale_inverted[1]`` in lane 2, the pair under two clock gates that the
lane clock gate fix above would join. Run r15 had no whole sign-off, and its
bump plan would need new feed points for the smaller die.

Fixes taken in release 1.1
--------------------------

Release 1.1 takes every fix above and found the largest cause in the repair
itself, which padded ends that already met its margin. The record "Release
1.1" gives each cause, the trials and the counts of the release run.

Open in release 1.0
-------------------

* The route finish margin, the ``test_mode`` hold exception, the port input
  registers, the lane clock gates and the memory clock feed, each proposed
  above, are not taken yet. Each fewer buffer lowers the cell area on the
  frozen die, whose utilization must stay within 55.5% to 56.5%, so the die is
  sized again from the area that they leave.
* The windowed gathering leaves the scan wiring within 0.1 to 0.2 points of its
  target. A smaller window, or a leaf price that follows the depth at which two
  leaves meet, is the next step.
