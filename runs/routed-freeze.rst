Routed block at RTL freeze
==========================

Run r4 is the frozen RTL of commit e0eaf84 taken through the flow of commit
05a5ac8 with ``make final BUILD=build/r4``, from synthesis to the GDS, and
signed off with ``signoff run signoff/rtu.toml -D build=build/r4 --record``.
The flow took about 45 minutes beside the sign-off run of r1.

Layout
------

=============================================  ===============================
Figure                                         r4
=============================================  ===============================
die                                            229.392 x 191.160 um
standard-cell area, routed                     16,224 um2
utilization (plan's definition)                56.1%
SLVT share of cells (taps, filler, decap out)  9.2% (9,752 of 106,331)
hold buffers (tree and global route)           8,640
scan hops between clock leaves, stitched       11,411
scan hops between clock leaves, reordered      7,859
global route, tracks over adjusted capacity    455 on 421 edges, all with free
                                               tracks
tightest global route area                     (104.9, 16.0) um, 106%
router's markers after the route finish        0
routed setup and hold, router's extraction     +4.3 ps, +11.0 ps
scan wiring, routed                            3.30% of 868 mm
=============================================  ===============================

The router's own reading before its timing repair was a setup slack of
+4.4 ps, and one round of repair mended hold (+4.6 to +11.0 ps)::

    [INFO RCX-0910] Routed: setup slack 4.410, total 0.000, hold slack 4.607
    [INFO RCX-0911] Round 1 kept: setup slack 4.271, total 0.000, hold slack 10.962
    route finish: 0 markers left after timing repair

Sign-off
--------

Setup and hold are met in all four modes at the slow, typical and fast
corners (84 of 84 items). The worst setup slack is +63.7 ps at the slow corner
and the worst hold slack +10.7 ps at the fast corner, the same in the
functional, capture and BIST modes, and shift mode has +4.13 ns of setup and
the same hold. The gate-level runs pass on both netlists from every start, DRC
passes with no class of marker beyond a stock block's, LVS, equivalence and
the RTL check pass, and the testbench gives 250 box visits per 1,000 cycles in
the slowest lane and 1,283 BIST cycles.

Three checks failed:

* ``ir``: with the bump plan's feed points in place of every M9 strap, VSS
  dropped 2.45% against the limit of 2.4%, at the lower-left corner, which
  lies 50 um from the nearest VSS bumps::

      fail drop/VSS: 2.4523 % (at most 2.4), 17.2 mV at clkbuf_leaf_7__023454_ (3.942, 15.66)

  VDD dropped 11.6 mV (1.66%). The drop is 8 to 13 mV over most of the die and
  rises towards the corners that are far from a bump of the net, so the
  lateral grid carries most of it. Straps of 3.2 um (commit 0f57efb) were
  refused by the grid generator, since M8 and M9 allow 2 um at most::

      [ERROR PDN-0107] Width (3.2000 um) specified for layer M8 is greater than maximum width (2.0000 um).

  The M8 and M9 pairs now stand on a 6.25 um pitch, so that two straps of each
  net lie under every bump pad and the top straps carry twice the metal
  (commit 57305f7).
* ``electrical``: three scan inputs drove their first flip-flop directly,
  without a port buffer::

      fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[6], scan_in[7], scan_in[8]

  These are the three chains that now begin in the fabric domain. The scan
  inputs are unread in the RTL and get no port buffer from the flow, and in
  the other chains a hold buffer had stood in for one. The stitching now
  buffers every scan input (commit f412d34).
* ``crossings``: the entry for fabric registers at the scan outputs matched
  nothing once every chain ended in the core domain, and was removed.

The project's own checks on r4 passed: the target check (all eight targets),
the scan check against the reordered description, the scan shift simulation of
the final netlist (24 chains, 85,584 checks, no error) and the X check after
reset.

Runs r6 and r7
--------------

Run r6 (commit 57305f7) carried the fixes above: buffered scan inputs and two
M8 and M9 straps of each net under every bump pad. Its sign-off passed every
check that had failed in r4:

=====================================  ================  ================
Figure                                 r4                r6
=====================================  ================  ================
worst setup slack, slow corner         +63.7 ps          +23.8 ps
worst hold slack, fast corner          +10.7 ps          +10.7 ps
static drop, VDD                       11.6 mV (1.66%)   7.1 mV (1.02%)
static drop, VSS                       17.2 mV (2.45%)   7.7 mV (1.10%)
power at the workload (typical)        83.6 mW           84.2 mW
scan inputs without a port buffer      3                 0
routed cell area                       16,224 um2        16,503 um2
utilization                            56.1%             57.0%
hold buffers                           8,640             10,324
=====================================  ================  ================

The DRC deck, run on 92 of the die's 460 windows, found three markers of a
rule that stock blocks do not break::

    fail rule/V0.M1.AUX.3: 3 of 'V0 must exactly be the same width as M1 along the
         direction perpendicular to the M1 length' at (43.28, 68.44) in rtu,
         (167.30, 174.29) in rtu, (218.14, 90.58) in rtu

Each lies on a short M1 jog that the router made beside a cell pin (for
example net ``_004878_`` at (167.301, 174.267) um), so signals are now routed
from M2 (commit add45c3), as in the platform's own setting. The routed cell
area grew by 279 um2 over r4 without a change of die, most of it in hold
buffers and in the buffers of the ``scan_en`` tree (1,965 nets against 1,451),
so the utilization target was missed.

Run r7 (commit 57305f7 with the hold margin of 5 ps in place of 10 ps that
commit add45c3 holds)
took 9,329 hold buffers and routed 16,455 um2 of cells (56.9%). Its route
finish rerouted the nets of one corner spacing marker and left one net open,
so the route step stopped. The reroute is now kept only when it leaves fewer
markers and no new fault of wiring (commit a7ab470), and r7's route step, run
again with it, kept the one marker.

The routed cell area moved between 16,224 and 16,503 um2 over r4, r6 and r7
with the same netlist, so the die is now sized from 16,300 um2 (230.040 x
191.700 um), which holds that whole range within half a percent of 56%
(commit d64596b).

Run r8, the flow of that commit with signals from M2, left no marker after
the route finish, whose timing repair took the routed setup slack from
-42.9 ps to +22.3 ps::

    [INFO RCX-0910] Routed: setup slack -42.922, total -1450.384, hold slack 2.482
    [INFO RCX-0911] Round 1 kept: setup slack 22.291, total 0.000, hold slack 8.075

It routed 16,518 um2 of cells, 56.6% of its die, one row short of the target.
Commit a906276 sizes the die from that area (230.688 x 192.240 um), and run r9
is the flow of that commit.

Run r9
------

Run r9 (``make final BUILD=build/r9``, about 10 minutes on an idle machine)
routed 16,469 um2 of cells, 56.0% of its die, with 9,405 hold buffers from the tree and global route (12,212 with the route finish's, record "Hold buffers"), 220
tracks over the adjusted capacity after global routing and no marker after the
route finish (routed setup +16.9 ps and hold +9.6 ps by the router's own
extraction). Its whole sign-off run gave:

=====================================  =======================================
Check or figure                        r9
=====================================  =======================================
worst setup slack                      +37.3 ps (slow corner, functional,
                                       capture and BIST modes)
worst hold slack                       +9.3 ps (fast corner, every mode)
shift mode                             +4.12 ns setup, +9.3 ps hold
static drop, VSS                       7.5 mV (1.07%); VDD not computed, see
                                       below (rerun: 7.1 mV, 1.01%)
power at the workload (typical)        83.9 mW
DRC                                    passed on 96 of the die's 480 windows
LVS, equivalence, RTL check            passed
gate-level runs                        passed on both netlists from every start
crossings, structure, electrical       passed
=====================================  =======================================

The run ended ``SIGNOFF FAIL`` with 27 checks passed and one failed: the drop
check stopped on VDD, because one of its feed points lay off the core::

    ERROR ir           1 of 2 items passed, 2637 s
            error drop/VDD: power.sources: ['M9', 229.688, 19.0] lies on no wire of VDD

The feed points had been made from the die alone, and the strap that the bump
at x = 225 um would feed on the right lies beyond the core's edge on the wider
die. ``scripts/bump_sources.py`` now reads the M9 straps of each net from the
DEF and keeps only the points that lie on one (commit 0e17675). The drop check
alone, run again on r9 with those points (``--only ir``), passed: VDD 7.1 mV
(1.01%) and VSS 7.5 mV (1.07%) against 2.4%::

    PASS  ir           2 of 2 items passed, 1201 s
            note: static, with ideal supplies: VDD at the 90 points of power.sources; VSS at the 100 points of power.sources

Every check of the sign-off has thus passed on r9, in the whole run or in the
rerun of its drop check, but no single whole run has given SIGNOFF PASS. The constraint checks (sdc,
constrained, exceptions, clocks) passed in all four modes; they had not
finished in any earlier whole run. An excerpt of the report is in
``runs/signoff-r9.txt``, and the run's main figures in ``runs/signoff.csv``.

The project's own checks on r9 passed: every target (utilization 56.0%, SLVT
7.1%, scan wiring 3.45%, 24 chains of 889 to 890 flops), the scan check
against the reordered description, the scan shift simulation of the final
netlist (85,584 checks, no error) and the X check after reset. ``make views``
wrote and read back every hand-off view from r9's database.

Failed or unchecked
-------------------

* The routed cell area moves by up to 300 um2 (1.8%) between runs of one
  netlist, so the utilization of a later run can leave the half percent round
  56% on the same die.
* The DRC deck runs on a fifth of the die's windows, drawn afresh by each run;
  r4's draw found no V0.M1.AUX.3 marker where r6's found three, so a pass
  covers only the windows drawn.
* The memories' timing and power come from their typical-only model, so the
  memory paths, the power and the drop are estimates.
* The drop was computed with five feed points on each of the two straps of
  each net under each bump, within 6 um of its centre, which assumes a pad of
  about 16 um.
* The timing sign-off runs of r1, r4 and r6 were stopped before their last
  checks of the constraints, once a later layout had replaced them.
