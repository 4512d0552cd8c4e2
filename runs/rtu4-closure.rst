Four-lane derivative, closure
=============================

The first full pass of ``rtu4`` (run r4-2, record "Four-lane derivative, first
pass") signed off every check but two: the clock pin slew at the typical corner
on one leaf of response registers, and the figure record, which only a closing
run writes. It also left 217 tracks over capacity at global route and timed
``scan_en`` in the flow against the core period. This record covers the flow
changes that closed them (commits f8d92d4 and c1b6b1c), the trials that judged
them, and run r4-5, the closed layout, with its whole sign-off. The RTL of both
levels is unchanged.

Clock pin slew
--------------

The clock tree step moves the leaves of the port registers one level up the
tree and sizes each moved buffer to bring its registers 15 ps before the mean
arrival at the slow corner. It chose by arrival alone. On r4-2 it set
``clkbuf_leaf_252_core_clk``, which drives 43 response registers, to BUFx3,
11.8 ps before the mean, and the slew at those registers was 71.1 ps at the
typical corner, where sign-off's limit of 60 ps binds. The sizing now also
holds the slew at every load of the buffer within 70 ps at the slow corner, by
the placement estimate that the step already uses. A leaf that no size brings
inside is split in two halves by position, each on its own buffer with the same
feed, and sized again; a leaf that still misses goes back to its place in the
tree.

The bound at the slow corner comes from r4-2's own leaves. Timed on sign-off's
extracted parasitics of r4-2 (a session at each corner on the final netlist and
the functional constraints), the port register leaves had these slews:

==============================  ======  =====  =========  ============  =====
Leaf                            Cell    Loads  Slow (ps)  Typical (ps)  Ratio
==============================  ======  =====  =========  ============  =====
``clkbuf_leaf_252_core_clk``    BUFx3   43     103.4      71.1          0.69
``clkbuf_leaf_255_core_clk``    BUFx4   33     74.0       52.3          0.71
``clkbuf_leaf_254_core_clk``    BUFx5   42     67.0       46.8          0.70
``clkbuf_leaf_251_core_clk``    BUFx5   41     65.8       46.1          0.70
==============================  ======  =====  =========  ============  =====

The placement estimate of the clock tree step gave 107.4, 76.8, 68.3 and 66.6
ps for the same leaves, within 4 ps of the extracted figures. At the ratio of
0.69 to 0.71, 70 ps at the slow corner is about 50 ps at the typical one.

Run on r4-2's placement and tree, the new sizing set leaf 252 to BUFx5, 20.4 ps
before the mean with 68.7 ps of slew at the slow corner, split leaf 255 (17 of
its 33 loads on a copy), found no size for either half and put it back. The
port registers came within -25.9 and +25.8 ps of the mean at the slow corner,
where r4-2 had -25.0 and +25.8 ps.

On the first closed layout (run r4-3) the worst clock pin of a register had
47.0 ps at the typical corner, on a moved leaf of 38 response registers
(BUFx5), and the next leaf 42.9 ps; at three lanes (run r31) the worst was
39.7 ps. These come from the views' own extraction, timed in the same way;
sign-off's figure of the closed layout r4-5 is below. Two leaves of r4-3 that
drive only clock gates had more: the leaf that feeds the stage and work node
gates of lanes 2 and 3 and one entry gate of the leaf port reached 83.4 ps at
the typical corner, and that of lanes 0 and 1 67.1 ps, because the clock tree
step hangs each lane's work node gate on its stage gate's net and the tree had
put the stage gates of two lanes on one leaf. Sign-off's slew limit counts register clock pins, which these leaves do
not drive, and the gates' Liberty limit is far above it, but the edge that
enters four lanes' gated trees is slower than it need be. It is listed as a
weakness.

The flow's constraints and ``scan_en``
--------------------------------------

Every sign-off mode holds ``scan_en`` by case analysis, at 0 in the functional,
capture and BIST modes and at 1 in shift, so none times a path from it. The
flow's constraints left it free and gave it half the core period, so that the
scan paths through the flops' scan inputs get hold repair. It then timed
``scan_en`` to every scan enable pin against the core clock and the fabric
clock, and repair spent buffers on those paths. In r4-2 the worst path of the
flow's constraints after the clock tree and its repair ran from ``scan_en`` to
the scan enable of the AHB registers, -65.3 ps against the fabric clock.

The flow's constraints now set a false path from ``scan_en``, with the reason
written beside it. ``scan_en`` stays an input without case analysis, so the
scan input paths are still timed and repaired for hold. After the clock tree
and its repair the flow's worst paths at the slow corner were (run r4-5):

==========  ============================================================  ===========  ===========
Group       Worst end                                                     r4-2 (ps)    r4-5 (ps)
==========  ============================================================  ===========  ===========
core_clk    a product register of a slab tester (r4-2: lane 3, z axis;    -26.5        +47.9
            r4-5: ``product_exponent[1]`` of lane 1's y axis)
fabric_clk  r4-2: scan enable of ``u_ahb_regs.leaf_base[23]``; r4-5:      -65.3        +154.1
            scan input of ``u_ahb_regs.root_index[9]``
==========  ============================================================  ===========  ===========

The synthesized netlists of both levels are the same byte for byte with and
without the false path.

Global route overflow
---------------------

In r4-2 global routing overflowed by 217 tracks, all but one horizontal, in
the south strip under lane 2's ray memory and along the pin edges of the centre
columns' memories. The congestion report named the nets in each hotspot: in
the largest, 578 nets, of which 367 only pass through, from lane 2 to lane 2
(179), lane 3 to lane 3 (95), inside the leaf port (45) and between lanes 0 and
3 (64), with 122 scan data nets. The columns' pin edges are lined with memory
pins on every M4 track, so the gcells that hold them have little room for any
wire that passes, and the wires that run along the strip from the ray port and
the leaf port to the far side turn up into them.

Each change was judged at global route, from the same synthesized netlist:

======  =========================================================  =========  ==================
Trial   Change (each on the one above, unless said)                Overflow   Port registers,
                                                                   (tracks)   slow (ps)
======  =========================================================  =========  ==================
r4-2    first pass, columns over 176.4 um                          217        -25.0 to +25.8
c1      the slew bound and split, and the false path from          197        -24.1 to +35.4
        ``scan_en``
c2      c1, and a moved leaf still more than 30 ps after its       123        -24.2 to +49.9
        target fed one more level up
c3      c1 without the soft blockages at the channel mouths        295        -25.1 to +100.2
r4-3    c1 with the columns over 172.08 um (span setting 174),     165        -19.7 to +18.2
        south strip 27.0 um
r4-4    r4-3 on the die resized for its cell area (below), south   232        -21.5 to +20.3
        strip 24.8 um
r4-5    r4-4 with the columns started at the nearest row step,     126        -20.0 to +30.9
        south strip 27.0 um
c4      r4-5, and the leaves of c2 raised together, then every     \-         -33.5 to +15.1
        moved leaf sized again
======  =========================================================  =========  ==================

The port register window is the clock tree step's own estimate at the slow
corner after its repair. Trial c2 fed the late leaves from a net that also
feeds other port leaves, so their arrival moved after they had been sized,
and the window widened to +49.9 ps against the flow's own 30 ps; c4 made the
raises together and sized every leaf again, which moved the early edge to
-33.5 ps instead, so neither was kept. Without the soft blockages at the
channel mouths (c3) the placer filled the corners where the ray memories' pins
meet the south strip, and overflow rose to 295 tracks, so they stay. Trial c3
also showed how the port window depends on the tree: with its placement the
gated tree of the ray input register came out about 90 ps late, which no leaf
buffer under the gate can correct.

Spreading the memories over 172.08 um sets the rows 62.64 um apart, the
closest that leaves each gap at least 14 um tall (15.84 um), and leaves the
strips 4.3 um more height. The south strip takes 65% of it, rounded to a whole
row step of 2.16 um. Rounded down, as at three lanes, the step below cost the
south strip 2.2 um on the resized die (r4-4), and overflow rose from 165 to
232 tracks; the spread columns now take the nearest step (commit c1b6b1c).
The south strip of r4-5 is 27.0 um and the north strip 14.5 um.

Run r4-5 overflowed by 126 tracks, against 166 in ``rtu``'s released layout
(r28) and 144 in ``rtu`` on this flow (r32). The rest is horizontal (M2 17, M4
43, M6 61 tracks, 4 vertical on M3 and 1 on M5): 69 over standard-cell rows of
the south strip, 40 over the centre memories within 2 um of their pin edges
and 17 in the halos beside them (``runs/congestion-r4-5.png``)::

  H1  (98.04, 17.10) - (98.61, 27.93)  horizontal, 16 gcells, overflow 27 tracks
    nets: 297 distinct (4 not in the DEF)
    scan data nets               65
    main flows                g_lane[1].u_lane -> g_lane[1].u_lane (95); g_lane[0].u_lane -> g_lane[0].u_lane (66);
                              g_lane[0].u_lane -> g_lane[3].u_lane (46); g_lane[1].u_lane -> g_lane[1].u_lane,u_leaf_port (20)
    vertical supply stripes within one gcell: M5 at x 98.58 98.77; M9 at x 98.44
  H2  (119.70, 17.10) - (120.27, 26.79)  horizontal, 13 gcells, overflow 16 tracks
  H3  (156.18, 40.47) - (157.32, 49.59)  horizontal, 12 gcells, overflow 12 tracks

The largest hotspots lie in the south strip under the centre columns where an
M5 stripe pair and an M9 strap pass within one gcell, east of the soft
blockage at lane 1's mouth, and carry lane 1's and lane 0's own wiring and the
wires from lanes 0 and 1 to lane 3 and the leaf port; the others lie along the
pin edges of the centre ray memories. Detailed routing left no marker. Not
tried: lane logic held to its own side of the centre columns, scan hops kept
out of the south strip, and the supply straps shifted off the pin edges.

Die and utilization
-------------------

Once the flow stopped repairing ``scan_en``, the routed cell area fell: r4-3
held 20,195 um2 of cells on the die sized for 20,660 um2, 54.6%, which does not
round to the specification's 56%. The die is sized again from r4-3's area
(``CELL_AREA_ESTIMATE``), within the locked outline of at most 56,689 um2: r4-5
is 258.876 by 215.730 um (55,847 um2), core 256.716 by 213.570 um, and holds
20,093 um2 of cells, 55.6%. ``rtu`` moved the same way, from 15,701 um2 in
release 1.1 to 15,491 um2 (run r31, 55.4% on release 1.1's die), and is sized
again to 226.152 by 188.460 um, where run r32 holds 15,512 um2, 56.0%. The
bump plans of both dies are generated again (``make bumps``).

Sign-off of run r4-5
--------------------

Run r4-5 is commit c1b6b1c: ``make LEVEL=rtu4 final``, then ``signoff run
signoff/rtu4.toml -D build=build/rtu4 -j 4 --record`` (3 hours 10 minutes on
four cores), beside the own checks and the views. Every check passed but two,
and those two failed only on the rows of ``signoff/pending`` that the run
cleared: the clock pin slew passed (36.3 ps at the typical corner against 60,
0 of 26,825 pins over), and the run wrote the derivative's 17 figures into
``runs/signoff.csv`` (excerpt ``runs/signoff-r4-5.txt``)::

  FAIL  clocks       44 of 45 items passed, 11400 s
          fail pending/slew/*: nothing fails under the pending row rtu4:clocks:slew/*: remove the row
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row rtu4:record: remove the row
          note: 17 figures were written to runs/signoff.csv, not compared

Both rows are removed with the record. A run with them removed is the next
whole sign-off of ``rtu4``, the release run from a clean checkout.

Timing met in every mode and corner (slack in ps):

=========  ===========  ===========  ===========  ==========  ==========  ==========
Mode       Setup SS     Setup TT     Setup FF     Hold SS     Hold TT     Hold FF
=========  ===========  ===========  ===========  ==========  ==========  ==========
func       +50.2        +196.1       +250.6       +11.6       +4.6        +0.3
capture    +50.2        +196.1       +250.6       +11.6       +4.6        +0.3
bist       +50.2        +196.1       +250.6       +11.6       +4.6        +0.3
shift      +4,198.2     +4,355.7     +4,434.1     +11.6       +4.6        +0.3
=========  ===========  ===========  ===========  ==========  ==========  ==========

The worst setup path at the slow corner runs inside lane 3's slab tester, from
the leading-zero count of its y axis far plane (``u_plane.leading``) to the
product exponent (``u_product.product_exponent[1]``). The worst hold path at the
fast corner runs from ``ray_data[244]`` into the ray port's input register
``u_ray_port.new_ray[244]``: the input counts its hold from the mean clock
arrival with no delay, and the register's leaf is clocked a little after the
mean. The route finish's hold margin is raised for it (below).

The clock tree's latency at the slow corner is 317 ps and its skew 90 ps. The
port registers lie within 52.0 ps of the mean arrival at the slow corner (44.3
at typical, 40.7 at fast), against the limit of 55.6 ps, all at one register,
``u_node_fetch.response_valid``, the register behind ``node_rsp_valid``. r4-2
had 32.2 ps. The clock tree step moves the leaves of the registers behind
``node_rsp_data``, ``node_rsp_tag`` and ``ray_data`` only, for their hold, so
this register stays on a late leaf of the north strip; it is the next fix.

Power at the workload is 110.3 mW (r4-2: 110.4 mW), and the static drop is
12.1 mV (1.73%) on VDD and 8.8 mV (1.25%) on VSS at 0.7 V, against 2.4%, at
the 100 feed points of each rail. Both rest on the memories' typical-only
model and are estimates. The RTL check rested 466 of 84,068 compare points on
20,000 random cycles, and the mutant check gave 29 of 30 and 19 of 20, with
survivors 21 and 108 (the two argued in the chapter "Verification").

===========================================  =============================  =============================
Figure                                       r4-2 (first pass, 9769b8d)     r4-5 (closure, c1b6b1c)
===========================================  =============================  =============================
Cells after synthesis (sign-off's count)     113,352                        113,352
Registers                                    26,822                         26,822
Cell area, sign-off / own targets (um2)      20,399 / 20,547                19,955 / 20,093
Die (um)                                     260.820 x 217.350              258.876 x 215.730
Die area (um2)                               56,689                         55,847
Utilization                                  55.5%                          55.6%
Worst setup, func, capture, bist (SS)        +20.8 ps                       +50.2 ps
Worst setup, shift (SS)                      +4,174.3 ps                    +4,198.2 ps
Worst hold, every mode (FF)                  +0.7 ps                        +0.3 ps (+1.7 in r4-6)
Hold buffers (flow's repairs)                1,433                          1,587
Clock pin slew at typical                    71.1 ps (fails)                36.3 ps
Port registers from the mean arrival         32.2 ps                        52.0 ps
Clock latency / skew (SS)                    330 / 64 ps                    317 / 90 ps
Power at the workload (estimate)             110.4 mW                       110.3 mW
Drop VDD / VSS (estimate)                    1.74% / 1.27%                  1.73% / 1.25%
SLVT share                                   10.3%                          4.2%
Scan chains                                  24 of 1,115 to 1,116 flops     24 of 1,115 to 1,116 flops
Scan wiring                                  2.91%                          2.82%
Slowest lane's box visits per 1,000          250                            250
BIST cycles, all memories in parallel        1,283                          1,283
Global route overflow (tracks)               217                            126
DRC windows, markers in judged rules         119 of 594, 0                  115 of 572, 0 (five draws:
                                                                            about 312 of 572, 0)
Sign-off                                     FAIL (27 passed; clocks,       FAIL only on the two cleared
                                             record)                        pending rows (27 passed)
===========================================  =============================  =============================

Two margins that the closure was to keep did not hold in r4-5: the worst hold
fell from +0.7 to +0.3 ps, and the port registers' window widened from 32.2 to
52.0 ps. The first is mended by the route finish's margin (r4-6: +1.7 ps); the
second is open.

Own checks
----------

All passed on r4-5's final netlist and layout, run beside the sign-off:

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
Targets (``make targets``)             outline 1.2000; utilization 55.6% (20,093 um2 over
                                       36,154); SLVT 4.2% of 126,688 cells; 24 chains of 1,115
                                       to 1,116 flops; twelve memories in R0 or MY; 1,369 pins
                                       on their sides; signals on M2 to M7; scan wiring 2.82%
Scan chains (``make scan-check``)      24 chains as described
Scan shift (``make scan-shift``)       24 chains, 4,470 cycles of 10 ns, 107,280 checks, no error
Four-state (``make x-check``)          no control output unknown after reset; ten credit cycles
BIST through the TAP                   13 of 13 runs: every memory good, then each of the twelve
(``make bist-macros``)                 faulty alone with exactly its fail bit (001 to 800), 1,283
                                       cycles each
=====================================  ==========================================================

Hand-off views
--------------

``make LEVEL=rtu4 views`` wrote every view of r4-5 under the name ``rtu4`` and
read each back (chapter "Integration notes"). ``make LEVEL=rtu4 views-check``
failed: the slow timing model gives the late clock-to-output at
``result_valid`` 1.52 ps (rise) and 0.97 ps (fall) after flat timing, against
the check's 0.5 ps, while every other figure lay within 0.24 ps. ``rtu``'s
views on the same flow (run r31) gave +0.73 ps at the same arc, where release
1.1's were within 0.2 ps. The miss stands in ``signoff/pending``.

================  ===========  ================================================================
File              Bytes        SHA-256
================  ===========  ================================================================
rtu4.gds          182,819,726  4c05fa6c0247c20e3a2d32b42ea4562799f12e68bd988a75527048ab2e081b21
rtu4.lef              223,980  f0fc2fbda397d9dc6ce520306e83a5453e795c6527d65c564e2f10eb0f4ed23c
rtu4_slow.lib       3,753,687  a42357686456aeca7e923c615f68523ca21ab12619ceb8d3d0ca83bc4ccdf46c
rtu4_typical.lib    3,727,251  f0eeff3dbcc0e6a025e0cc61bb13f4344b22cc8fc866d004a996a163519b950e
rtu4_fast.lib       3,706,977  ee57c54b330129211d6303d6a651f89eed391648be6e58aff94ab7dccbafaad5
rtu4.spef         182,057,695  d2d3cdc5ef5c33c896841c7ec993b802612ad06e8a12cb24ca4df1337482f4a8
rtu4.v             17,720,738  552999cb99c3c6907d09676ff34228b1a5b9bb05307354f361722b021aba8119
rtu4_func.sdc         653,196  536eb28f78530cb8eaa2afac06ab313e08f9af603ff00aa47ba5a1393ef25a9d
rtu4_shift.sdc      2,663,987  6acaaf23be1fb47236ba3ebb5ef715a208644eba773acd3c07971465e9e9b4e1
rtu4_capture.sdc      653,259  aa1227db31cd4f2d1f26bc0cc242f71bb2d82fd3e9c93220ea26cc9528e0e13d
rtu4_bist.sdc         653,351  7e32ee1916cd14547815d80a17f224e42097dbc927cedd905f5026f5ee094ded
rtu4.stil           1,708,295  56488f91cf1a460cafcc1886fe6adba053e828b80f0185202b4dc3d7b4850ee2
================  ===========  ================================================================

DRC beyond one draw
-------------------

Sign-off's DRC deck runs on a fifth of the die's 10 um windows in a run, drawn
by its seed. On r4-5's layout the whole sign-off ran it on 115 of the die's
572 windows, and four further runs (``signoff run signoff/rtu4.toml --only
drc --seed N``, seeds 1 to 4, each with its own ``--out``, two at a time)
drew 115 windows each. Every run passed with no marker in a judged rule:

========  ==============  =================================
Run       Windows drawn   Markers in rules that stock blocks
                          break too, not judged
========  ==============  =================================
r4-5      115             93,921
seed 1    115             97,005
seed 2    115             99,069
seed 3    115             96,276
seed 4    115             97,160
========  ==============  =================================

The five runs together covered about 312 of the 572 windows. The count places
each window by the extent of its clipped shapes, which is exact to within two
or three windows over the memories, where few shapes lie; sign-off lists no
window by name.

Hold margin at the route finish
-------------------------------

The route finish repairs hold on the router's own extraction to a margin of 2
ps. On r4-5 the router read +2.18 ps after its repair, and sign-off found
+0.3 ps at the fast corner, from ``ray_data[244]`` into the ray port's input
register, short of r4-2's +0.7 ps. Such port inputs count their hold from the
mean clock arrival, which each extraction places a little differently, and at
three lanes the two extractions had agreed within 0.5 ps. With a margin of 4
ps (run r4-6, the same flow from r4-5's synthesis) the route finish added 71
hold buffers where it had added 32, the router read +4.09 ps, and sign-off's
slack check (``--only slack``) gave +1.7 ps of hold, at ``node_rsp_data[8]``,
and +50.2 ps of setup, as r4-5. The change is commit
b4cccde; its layout is the one that the release run builds, and r4-5's
figures stand for it within the record's 2%.
