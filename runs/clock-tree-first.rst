Clock tree and global route, first look
=======================================

The three-lane block of commit 49e7866 was synthesized from that commit's RTL,
placed with ``make detail-place BUILD=build/cts`` and taken on through the
flow's clock tree, timing repair and global routing steps in the same build
folder. The settings for these steps are in ``flow/route.mk``, which the flow
settings do not read yet, so it was passed to make on the command line. Placement
itself was left as it is, and its floorplan checks passed (55.2% utilization by
the plan's definition). The commands were::

    make detail-place BUILD=build/cts RTL_FILES="$(ls build/cts/rtl_head/*.sv)"
    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
      WORK_HOME=$PWD/build/cts/flow CELL_AREA_ESTIMATE=15500 \
      --eval 'include flow/route.mk' \
      do-3_place do-3_place.sdc do-4_1_cts do-4_cts do-5_1_grt

where ``build/cts/rtl_head`` held the commit's RTL files, and the second command
also set ``OPENROAD_EXE`` and ``SYNTH_NETLIST_FILES`` as the project's make
include sets them. The tree and route steps of each run below started from a
copy of the same ``3_place.odb`` in a work folder of their own.

The tree is built from LVT buffers (BUFx4 to BUFx12, no inverters) with a skew
bound of 30 ps, and its wires are estimated on M5. Once it is built, the flow
SDC is read again, so that the port budgets count from the mean clock arrival at
the registers, and timing is repaired at the slow and fast corners with a hold
margin of 10 ps, followed by detailed placement. Global routing ran without the
repair that usually follows it, so its slacks show what the router's wires do
to the repaired placement.

Memory clocks
-------------

Three ways of clocking the memories were run from the same placement. In the
last two the memory clock pins are taken off ``core_clk`` before the tree is
built and put back on the register tree afterwards.

* ``cts-1a``: the pins stay on the net and the tree builder gives them a tree of
  their own (``PRE_CTS_TCL`` set on the command line to a script that only sets
  the clock wires' RC).
* ``cts-1b``: each pin goes on the input net of its nearest leaf buffer (an
  earlier version of ``flow/cts.tcl``).
* ``cts-1c``: each memory gets a BUFx4 of its own, fed from the net one level
  above its nearest leaf buffer. This is what ``flow/cts.tcl`` does.

A memory clock pin is 25 fF, about 55 register clock pins. In ``cts-1b`` it
slowed every register behind the loaded nets, which raised the latest register
latency by 35 ps and the hold buffer count by a fifth. The buffer of ``cts-1c``
avoids that and still clocks each memory about 15 ps (slow) and 10 ps (fast)
ahead of the mean register arrival:

=============================================  ==========  ==========  ==========
Figure                                         cts-1a      cts-1b      cts-1c
=============================================  ==========  ==========  ==========
mean register arrival, slow / fast (ps)        306 / 178   302 / 176   300 / 176
memory clock ahead of that mean (ps)           -1 / 0      10 / 1      15 / 11
memory clock arrival, slow (ps)                282 to 335  263 to 321  254 to 320
memory input hold before repair (ps)           -9.2        -13.8       -5.4
latest register latency after repair (ps)      341.3       375.8       334.3
hold buffers on memory inputs                  86          64          3
hold buffers in all                            7,762       9,346       7,884
setup WNS after repair, slow (ps)              -52.3       -44.6       -43.1
=============================================  ==========  ==========  ==========

The arrival ranges run from the early to the late derate, and the memory clock's
lead is taken between midpoints. The macro tree of ``cts-1a`` clocked the
memories at the registers' mean, so a memory clocked far ahead of its registers
was not seen here. With ``cts-1c`` the memory input hold of 50 ps is met at both
corners with three buffers, against the plan's budget of about one a memory
input. The
memory timing rests on the memories' typical-only model, so these memory figures
are estimates.

Results of cts-1c
-----------------

=====================================================  ====================  ====================
Figure                                                 after tree, repair    after global route
=====================================================  ====================  ====================
``core_clk`` latency, slow (ps)                        253.8 to 334.3        269.3 to 386.7
``core_clk`` latency, fast (ps)                        145.1 to 197.7        154.4 to 236.7
``core_clk`` skew, tree's own (ps)                     18.9                  \-
``core_clk`` register spread, timer, derates (ps)      64.5                  \-
``fabric_clk`` latency, slow / fast (ps)               65.1 to 78.1 /        \-
                                                       36.6 to 43.7
``tck`` latency, slow / fast (ps)                      95.0 to 109.8 /       \-
                                                       51.8 to 59.7
setup WNS ``core_clk``, slow (ps)                      +3.3                  -61.8
setup WNS, crossing bound, slow (ps)                   -43.1                 -67.7
setup TNS, all corners (ps)                            -1,131                -3,323
setup WNS, fast (ps)                                   +164.1                +185.5
hold WNS, slow / fast (ps)                             +22.3 / +6.5          -7.0 / -10.8
hold TNS (ps)                                          0                     -104
clock buffers (tree and memories)                      1,237                 \-
hold buffers                                           7,884                 \-
utilization (plan's definition)                        58.3%                 \-
=====================================================  ====================  ====================

The latency rows are the earliest and latest arrival at any register or memory
clock pin, derates included. The memories are the earliest pins. The tree's own
skew is the tree builder's figure before derates. The flow's skew report gives
220 ps of setup skew for ``core_clk`` at the slow corner, but that pair is a
register and the clock pin of ``u_ray_port.u_input_gate.u_icg``, which the tree
reaches 177 ps before its last register. It is a clock gate's enable check, not
skew between registers. The flow's own report after the tree step
(``4_cts_final.rpt``) was written before the hook ran, with the memories off the
clock and the SDC not read again, so its slack of -249 ps means nothing. The
figures above come from ``4_cts_post_repair.rpt``, ``5_global_route.rpt`` and
the hook's reports by corner in the step logs.

Repair took 95 s and the tree step about two minutes in all, so nothing came
near the 20 minute limit. A second run of ``cts-1c`` after the hook's comments
were edited gave the same figures.

Setup
-----

The only setup miss after repair is a crossing bound, from ``test_mode`` into
the fabric registers ``u_ahb_regs.send_value``::

    u_ahb_regs.send_value[17]$_DFFE_PP_/D   1077.3 required  1120.4 arrival  -43.1 slack

The SDC bounds core to fabric paths by one core period with
``-ignore_clock_latency``. ``test_mode`` has an input delay of half a core
period against ``core_clk``, and once the tree is built that delay is counted
from a register's clock pin, so the path starts about 360 ps of tree latency late.
That latency is not ignored by the bound. The path is real only as far as
``test_mode`` is static, which every sign-off mode holds it, so the constraint,
not the logic, needs a look. It was not changed here.

After global routing, ``core_clk`` misses by 61.8 ps at the slow corner, in the
slab tester (``u_slab_test.early_ordered``), and hold misses by 10.8 ps at the
fast corner on scan inputs. Both are left to the repair after global routing,
which was not run.

Hold
----

Of the 7,884 hold buffers (618 um2), 4,411 sit on scan paths from one flip-flop's
output to the next one's scan input, 2,807 on functional data inputs and 663 on
other logic. The chains were stitched by placement, before the tree existed, so
neighbours in a chain are often on different leaf buffers, and the 65 ps spread
of the registers appears as hold on the short scan hops. Restitching or
reordering the chains by leaf buffer after the tree would remove most of these.

Utilization
-----------

Utilization by the plan's definition, from a DEF written as the project's export
step writes it, rose from 55.2% after detailed placement to 58.3% (16,162 um2 of
cells over 27,725 um2). Of the 870 um2 added, 618 are hold buffers and 210 the
clock tree. The floorplan check fails it against the 56% target, and the routed
block will be higher still.

Congestion
----------

Global routing ended with 1,529 tracks over the adjusted capacity on 1,423
gcell edges, all on edges that still have free tracks, and 1,066 mm of wire
(``cts-1b``: 1,309 tracks on 1,234 edges). Of the overflow, 89% lies in the
south strip below the memories between x = 80 and 160 um, almost all on the
horizontal layers M2, M4 and M6. That strip carries the ray write bus to the
ray banks, the clock roots and the south pins. The tightest spot is at
(95.8, 17.1) to (98.0, 19.4) um, at the lower left corner of lane 1's ray bank
where the channel between lane 0 and lanes 1 and 2 opens onto the strip, at
114% of what detailed routing can fill. About 2% of the die is above 100%.

=======================  =========  =========  =============
Layer                    Demand     Usage      Overflow
=======================  =========  =========  =============
M2                       180,736    29.3%      360
M4                       321,413    43.2%      641
M6                       284,984    42.8%      512
all                      1,463,251  30.1%      1,529
=======================  =========  =========  =============

Failed or unchecked
-------------------

* Utilization is 58.3% against the 56% target after repair alone.
* The crossing bound from ``test_mode`` misses by 43.1 ps after repair and
  67.7 ps after global routing. ``core_clk`` misses by 61.8 ps and hold by
  10.8 ps after global routing, with no repair there.
* The floorplan check traces only 23 of the 24 scan chains on the repaired
  layout, because its walk from one flip-flop to the next stops after six
  buffers and does not know the CKINVDC inverters that repair uses. A scratch
  copy that walks twelve levels and knows those cells traced all 24 chains with
  889 to 890 flip-flops, and the scan check passed. The check itself was not
  changed.
* The skew of port registers against the mean arrival, which sign-off limits,
  was not measured, and neither was clock slew at typical.
* The repaired netlist rebuilt 1,683 logic cones and was not checked for
  equivalence. Detailed routing, extraction, sign-off and the GDS were not run.
