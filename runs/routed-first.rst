First routed runs
=================

The flow was taken on from placement through the clock tree, global routing
with repair, detailed routing, filler cells and the GDS, and the first whole
sign-off run was made on the result. Three runs decided the settings that the
flow now holds.

Run r1
------

Run ``r1`` was made from the RTL and flow of commit 60f4524, with the route
stages of commit 7ea753a wired in by hand and a cell area estimate of
16,600 um2 (die 231.3 x 192.8 um). It had neither the scan reordering nor the
hold buffers of the later runs. It reached the GDS in about 25 minutes.

The router left 12 violations, all metal spacing between the back-to-back
memories of lanes 1 and 2, whose obstructions stood 14 nm apart::

    violation type: Metal Spacing
        srcs: inst:g_lane\[1\].u_lane.u_ray_bank.u_ram inst:g_lane\[2\].u_lane.u_ray_bank.u_ram
        bbox = (132.2860, 21.6000) - (132.3000, 68.4000) on Layer M1

Those memories now keep a 0.54 um gap (commit 7ea753a). The clock tree step
added 10,069 hold buffers and global routing 4,985 more, 15,054 in all, and the
routed block measured 56.1% (16,654 um2 of cells).

The whole sign-off run (``signoff run signoff/rtu.toml -D build=build/r1``)
took about 80 minutes. What it found, besides the rows of the pending list that
it no longer needed:

* ``slack``: setup met in every mode and corner (worst +10.7 ps, slow corner)
  and hold met in the functional, capture and BIST modes (worst +6.7 ps, fast
  corner). Shift mode missed hold on 78 endpoints, by up to -197 ps::

      fail hold/shift/SS: -0.19712 ns (at least 0), u_ahb_regs.request$_DFFE_PP_/QN
           to u_ahb_regs.u_request_sync.stage1$_DFF_P_/D; 78 of 45156 endpoints miss
      fail output_hold/shift/SS: -0.055658 ns (at least 0), u_ahb_regs.leaf_base[18]$_DFFE_PP_/QN
           to scan_out[8]; 2 of 446 endpoints miss

  The first kind are functional paths between the fabric and core domains,
  which shift mode times as synchronous but which end at data inputs that
  capture nothing while ``scan_en`` is high. The shift constraints now leave
  those data inputs out of the hold check (commit 746b865). The second kind are
  two chains that ended on fabric registers, whose tree is about 200 ps shorter
  than the core tree against which ``scan_out`` is timed. Every chain now ends
  in the core domain (commit 9cff5c1).
* ``crossings``: 323 crossings in each functional mode and 1,821 in capture
  had no entry. They are listed now, each with its scheme and reason.
* ``structure``: the two lockup latches and eight AHB inputs that the slave
  does not read were not listed.
* ``gatesim``: every run failed on both netlists at 1.6 ns with ``ERROR
  response without its first cycle``. The testbench judged ``hresp`` before the
  first reset edge, while the registers held their random start values. With
  the check gated (commit 84203a5), all twelve runs pass on the synthesized
  netlist of r1 from a random start.
* ``drc``: one marker of rule V0.M1.AUX.3 at (219.97, 78.97) um, which stock
  blocks do not break.
* ``ir``: passed, fed over every M9 strap for want of the bump plan's sources.

Everything else passed: lock, design, bench, coverage, mutants, placement,
macros, grid, antenna, routing, LVS, equivalence with the synthesized netlist,
the RTL check (345 of 66,999 compare points in the slab multipliers rest on
random cycles), power, parasitics, corners and electrical.

Clock tree with hold buffers and scan reordering
------------------------------------------------

Two clock tree steps were run from the placement of r1 in folders of their own:

* ``r2a``: the hold buffers HB1xp67 to HB4xp67 let through the platform's bar
  on fractional-drive cells.
* ``r2b``: as ``r2a``, with the scan chains reordered by clock leaf after the
  tree, in windows of 32 flops (an early version of ``flow/scan_reorder.tcl``).

=======================================  ========  ========  ========
Figure                                   r1        r2a       r2b
=======================================  ========  ========  ========
hold endpoints repaired after the tree   \-        7,094     4,006
hold buffers after the tree              10,069    7,802     5,036
design area after the tree (um2)         30,417    30,108    29,978
=======================================  ========  ========  ========

The reordering of ``r2b`` gathered each window's flops by leaf and doubled the
scan wiring, which the specification caps at 4% of the routed wire. The
committed version moves single flops up to 32 places along the chain where
that lowers the wire of their hops plus 2 um for each change of clock leaf. On
the placement of ``cts-1c`` it cut the hops between leaves from 11,471 to 8,009
and raised the scan wiring from 24.0 to 26.8 mm (half-perimeter estimate of
``scripts/check_scan.py``).

Run r3
------

Run ``r3`` was made from commit 7ea753a with a cell area estimate of
16,100 um2 (die 229.1 x 190.9 um). The clock tree added 4,352 hold buffers and
global routing 4,023, 8,375 in all against 15,054 in r1, and the routed block
measured 56.1% (16,156 um2). Global routing ended 660 tracks over the adjusted
capacity on 616 edges (r1: 795 on 789), all with free tracks.

The router left 12 violations, among them three shorts, at places where it
found more nets than tracks: the lower pin-edge corners of the ray memories
of lanes 1 and 2 and the pin edge of lane 2's node memory. The final report
then stopped, because extraction keeps no parasitics with shorts::

    [ERROR RCX-0577] 6 faults of the layout; no parasitics are kept.

The route step was run again with the route finish of commit f29ebdb, which
mends the router's markers and then repairs timing on extracted parasitics::

    [INFO RCX-0910] Routed: setup slack -56.137, total -3682.100, hold slack 4.943
    [INFO RCX-0911] Round 1 kept: setup slack 1.086, total 0.000, hold slack 11.470
    route finish: 1 markers left after timing repair

One short was left on M6 at (164.5, 42.8) um. Taking up the two nets and
routing them again first closed the short but left both nets open, at
(89.1, 18.0) and (164.6, 12.0) um, and the router asked for more room there::

    [WARNING DRT-9910] 2 violations are left after 12 rounds; this layout does not close.
    [INFO DRT-9984] Why: new starts and the exact solver did not open the last knots.
         Cure: more room at the places above: a lower density or more padding, a larger die

Every tight spot of the three runs lies where a channel opens onto the south
strip, below a ray memory's pin edge (``cts-1c``: x = 96 um, r1: 163 um, r3:
162 um, all at y = 17 to 19 um). Commit 11117ce kept cells there at half
density, which failed detailed placement because the rows there keep their tap
and end cells under the blockage, and commit 05a5ac8 made the blockage soft.
r3 reached no GDS, and its sign-off was not run.

Failed or unchecked
-------------------

* r1's sign-off ran before the crossings, the shift constraints and the
  testbench were mended, so its failures above are the record of that state,
  not of the current flow.
* Global routing of r1 and r3 ended with tracks over the adjusted capacity;
  detailed routing was started anyway, since every edge still had free tracks.
* The DRC marker of r1 was not traced to its cause.
* The IR drop of r1 was computed with every M9 strap as a source, which
  understates it.
