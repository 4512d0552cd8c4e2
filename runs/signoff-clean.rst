Whole sign-off from a clean checkout
====================================

Run r14 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
commit 94a6e3a, with its build folder a link to an empty folder and the
layout flow's threads fixed at eight. It rebuilt the block from synthesis to
the GDS, ran the whole sign-off in every mode and at every corner, and then
the project's own checks. The flow took about 10 minutes and the sign-off
4,714 seconds. Its routed DEF is byte for byte that of run r12, the trial of
the same flow, which shows that the flow repeats exactly.

Verdict
-------

::

    SIGNOFF PASS rtu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    === targets passed
    === scan-check passed
    === scan-shift passed
    === x-check passed
    === bist-macros passed

The lock item was not applicable there, because the checkout had no locked
files beside it to compare with. Sign-off's lock check alone (``--only lock``) in the
working checkout of the same files passed, 2 of 2 items. The report's main
lines are in ``runs/signoff-r14.txt``, and ``runs/signoff.csv`` holds its
figures.

Timing
------

Setup and hold are met in all four modes at the slow, typical and fast
corners (84 of 84 items). The worst paths of each mode:

=======  ======  ==========  =====================================  =====================================
Mode     Check   Slack (ps)  Start                                  End
=======  ======  ==========  =====================================  =====================================
func     setup   +32.0       ``g_lane[0].u_lane.ray_state[61][0]``  ``g_lane[0].u_lane.done_row[0]`` (D)
         (SS)
func     hold    +10.1       ``g_lane[1].u_lane.fetch_last[2]``     ``g_lane[1].u_lane.fetch_last[1]``
         (FF)                                                       (SI)
shift    setup   +4,084.5    ``u_ahb_regs.phase_select[1]``         ``hrdata[13]``
         (SS)
shift    hold    +10.1       as in func                             as in func
         (FF)
capture  setup   +32.0       as in func                             as in func
         (SS)
capture  hold    +10.1       as in func                             as in func
         (FF)
bist     setup   +32.0       as in func                             as in func
         (SS)
bist     hold    +10.1       as in func                             as in func
         (FF)
=======  ======  ==========  =====================================  =====================================

The worst setup path runs from a ray's state bit through 19 gates into the
registered pick of the done list. Three hold buffers stand on it, two on the
launching flop's output and one at the capturing D pin, and add 180 ps, so
hold repair limits the slowest functional path. The worst hold path is a scan hop between
two flops of one clock leaf, with no buffer, where the SI hold time of
7.1 ps, the 8 ps of uncertainty and the pessimism removed (25.5 ps) leave
10.1 ps. In shift mode the 10 ns period leaves every setup path over 4 ns of
slack, and the worst is the AHB read data against its half-period budget.

Power, drop and layout
----------------------

==============================================  ==================================
Figure                                          r14
==============================================  ==================================
power at the workload (typical corner)          84.2 mW (estimate)
drop, VDD, at the workload                      7.09 mV, 1.01% (estimate)
drop, VSS, at the workload                      7.67 mV, 1.10% (estimate)
limit, at the workload's power                  2.4%
DRC                                             96 of 480 windows, none failed;
                                                76,209 markers in 15 rules that
                                                stock blocks break too
die                                             230.688 x 192.240 um, 44,347 um2
utilization (plan's definition)                 55.5% (16,340 um2)
SLVT share                                      8.8%
scan wiring                                     3.90%
hold buffers (``make hold-buffers``)            10,147
cells after synthesis (sign-off's count)        84,746
==============================================  ==================================

The drop scales with the current, so at 1.25 times the workload's power it
would be 1.26% on VDD and 1.38% on VSS against the specification's 3%. The
memories count 3 mW each, and their only model is typical, so the power and
drop are estimates.

Own checks
----------

=====================  =================================================================
Check                  Result
=====================  =================================================================
targets                outline, utilization, SLVT share, chains, memory orientation, pin
                       sides, signal layers and scan wiring passed
scan chains            24 chains traced in the layout as described
scan shift             24 chains, 3,566 cycles of 10 ns, 85,584 checks, 0 errors
X check                no control output unknown after reset
BIST, every memory     10 runs, 10 passed: every memory good, then each of the nine
                       faulty alone, each with exactly its own fail bit, done set and
                       1,283 cycles
=====================  =================================================================

What was not checked
--------------------

* DRC ran on 96 of the die's 480 windows, which sign-off draws for the run.
* LVS traced the GDS's metal and vias to the cells' pins. ASAP7 has no LVS
  deck, so no device was extracted, and the memories are black boxes.
* The equivalence and RTL checks compared the netlist with ``scan_en`` at 0,
  and 350 of 66,998 compare points of the RTL check rest on 20,000 random
  cycles, not on a proof.
* The mutant run left survivors 20 and 107, both listed as weaknesses in the
  chapter "Verification".
