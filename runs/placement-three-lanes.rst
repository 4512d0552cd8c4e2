Placement at three lanes
========================

Global placement of the three-lane block at the slow corner, with ideal
clocks, the specification's setup uncertainty (33.3 ps on ``core_clk``), 5%
derates on cells and nets and 10% on the memories. The die is sized from
15,500 um2 of standard cells at 56% (226.2 x 188.5 um), with the memories in
three columns and lanes 1 and 2 back to back. Scan flip-flops are swapped in
after the floorplan and stitched into 24 chains after global placement.

Run ``place-3a`` (commit 0254727) was the first. Its worst paths were the
slab tester's last stage, from the ``t_min`` capture through about 22 levels
to ``result_t_entry``, and a group of lane paths: the ``ray_ready`` pin
register, the frame counter into the per-ray state, the stack read into the
request register and the child-distance compare::

    g_lane[1].u_lane.u_slab_test.result_t_entry[18]   1202.6 arrival  -192.1 slack
    g_lane[1].u_lane.u_slab_test.result_t_entry[20]   1153.1 arrival  -116.6
    g_lane[0].u_lane.u_slab_test.result_hit           1154.1 arrival  -115.3

The lane paths were cut in the RTL: ``ray_ready`` got a register of its own,
the warp type is chosen in cycle 3 of the frame before it issues, the node
base is added after the request arbitration in a queue stage, the leaf
address is formed in the lane, the pushes are prepared a step a cycle ahead of
the write, and finished rays pass a register before the completion port. Run
``place-3b`` (commit 936f98f) placed the result:

=================================  ===========  ===========
Figure                             place-3a     place-3b
=================================  ===========  ===========
cells after synthesis              83,861       85,422
flip-flops                         20,792       21,397
setup WNS, ``core_clk``            -192.1 ps    -24.5 ps
setup TNS                          -8,174 ps    -114 ps
hold WNS (before hold repair)      -8.8 ps      -8.7 ps
utilization (plan's definition)    53.7%        55.1%
scan chains (flops each)           864 to 865   889 to 890
=================================  ===========  ===========

The worst path of ``place-3b`` lies inside one slab tester's plane sum, from
the start register through the rounding adders to the trailing-zero count::

    g_lane[0].u_lane.u_slab_test...u_plane.trailing[0]   1069.7 arrival  -24.5 slack
    g_lane[0].u_lane.u_slab_test...u_plane.trailing[1]   1058.1 arrival  -21.6
    g_lane[0].u_lane.u_slab_test...u_plane.leading[0]    1050.7 arrival  -14.2

That is 2.2% of the period, within the 5% that this stage allows.

Run ``place-3c`` (commit 366bfa0) tried a slab tester that folds the three axes
into one plane unit a cycle and drops the trailing-zero counts. It placed
worse, on the plane sum's leading-zero count::

    g_lane[0].u_lane.u_slab_test...u_plane.leading[0]    1183.7 arrival  -135.5 slack
    g_lane[2].u_lane.u_slab_test...u_plane.leading[0]    1156.8 arrival  -109.1
    g_lane[0].u_lane.u_slab_test...u_plane.leading[1]    1146.0 arrival   -92.4

with a TNS of -7,472 ps, so commit e0eaf84 returned the slab tester to the
stage split of ``place-3b``. Run ``place-3d`` placed that commit. The
hold misses are on scan inputs and are left to the hold repair after the clock
tree. The utilization of 55.1% leaves too little room for the clock tree and
hold buffers under the 56% target, so the die will grow when the outline is
fixed at RTL freeze.

Density by region in ``place-3b`` (``scripts/region_density.tcl``, cell area
by cell centre over the whole region, halos and blocked gaps included):

=========================================  ================  =======
Region                                     Cells (um2)       Density
=========================================  ================  =======
south strip, below the memories            2,300             55.9%
north strip, above the memories            2,815             57.7%
channel between lane 0 and lanes 1 and 2   4,934             54.4%
channel east of lane 2                     5,204             57.3%
=========================================  ================  =======

The channels stay under the plan's 60%, so no partial blockage was needed.

Every constraint file matched its objects and left no endpoint untimed, the
floorplan and scan checks passed, the placed netlist was proved equal to the
RTL, and the early sign-off run passed its constraint, exception and tap
checks in all four modes. None of these figures come from a routed layout.
