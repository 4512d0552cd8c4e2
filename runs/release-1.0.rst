Release 1.0
===========

The release is made from commit 5094a2e, which holds the design of the
signed-off commit 94a6e3a with the sign-off figures of run r14 in
``runs/signoff.csv``. In a clean checkout of it, with an empty build folder
and the locked limits beside it, ``make signoff SIGNOFF_FLAGS=--release`` and
then ``make views port-clocks`` were run (run r16). The release sign-off is the
whole sign-off with the release bars, under which nothing may be open.

Flow, own checks and views
--------------------------

The flow rebuilt the block from synthesis to the GDS, and its routed DEF
equals run r14's byte for byte. The project's own checks all passed:

::

    === targets passed
    === scan-check passed
    scan shift: 24 chains, 3566 cycles of 10 ns, 85584 checks, 0 errors
    X CHECK PASSED
    bist macros: 10 runs, 10 passed, 0 failed

``make views`` wrote and read back every view. Each mode's constraints, read
in a fresh session at the slow corner, gave the committed files' worst slacks
and constrained endpoints::

    rtu_func.sdc at the slow corner: setup 20.043, hold 21.626, 45722 constrained endpoints
    rtu_shift.sdc at the slow corner: setup 4067.681, hold 21.626, 45720 constrained endpoints
    rtu_capture.sdc at the slow corner: setup 20.043, hold 21.626, 45720 constrained endpoints
    rtu_bist.sdc at the slow corner: setup 20.043, hold 21.626, 45715 constrained endpoints
    STIL read-back passed: 24 chains, 21345 cells and 4 lockup latches as the description and the netlist give them
    rtu.gds: top cell rtu, 230.688 by 192.240 um as the die, 2232 shapes on M9

These slacks come from the view read-back's own timing session (one corner,
the netlist and the SPEF), not from sign-off. The views' manifest:

===============  ===========  ================================================================
File             Bytes        SHA-256
===============  ===========  ================================================================
rtu.gds          143,318,764  ee674dffd7db885e7971adf92da2555f24ca0dd6f679a4a904d505fdf3cf6eaa
rtu.lef              224,225  a171f65c9220c2a946e685d5c1372ad52987271c0b23ddd889abfc78f0c7deeb
rtu_slow.lib       3,665,286  ab151fbfbb4ed15a86a0fdad47898e924040abeecf4340908d3ff229658e3dfb
rtu_typical.lib    3,659,631  c7099ee4647b2f7686af21a7a51af383dcf4faf8ce316dc1eac1e24621019315
rtu_fast.lib       3,628,004  152bc0834e578b7f3bcbab7c110977ee6ef103ca7aa24cadf7b0fd05e7bdab43
rtu.spef         144,890,878  69be79ea42c3b6f317fc867e13b3521b4386fd74cb114adc3c54e043cf5cc8bd
rtu.v             14,258,934  fd05d1075d6754c852a848c845bee7df2e3dfaed1a14627a26f03d0cdc26a3da
rtu_func.sdc         660,608  39b37316d28613a441774cb572169e625b1579d8ed69212c925db07b4e9b4765
rtu_shift.sdc      2,255,652  0ca2ee59b70ff569b85f14e5438de850f672f342811134114940914a457f1649
rtu_capture.sdc      660,671  2d631b9e538487bef7e9c4cbcbf2445a720aa6ea0adb5f81935dc6f2fe3128bc
rtu_bist.sdc         660,763  83e9266befce9f932f4666ebbd39b3fc49e8a7470ce9a9ca975f31de85beb72b
rtu.stil           1,368,619  70ecebd311c5a2a896c112f23852ba1f45cafe70e342e494925a87f595c53357
===============  ===========  ================================================================

Every view but the GDS has the checksum of the same view built from run r12's
database. The GDS differs in its header only, which holds the time it was
written.

Release sign-off
----------------

The first release sign-off did not finish. Eighteen checks had passed, the
lock check among them, and none had failed, when the machine ran out of memory
2,054 s into the run and stopped it::

    PASS  power        5 of 5 items passed, 2054 s
    /bin/bash: line 9:  3757 Killed                  signoff run signoff/rtu.toml -D build=build --release

A timing run of trial r15 had been started beside it, and together they took
more memory than the machine has. The release sign-off was then run again
alone on the same build folder (``signoff run signoff/rtu.toml -D build=build
--release``), in 5,544 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        84 of 84 items passed, 2057 s
    PASS  drc          3 of 3 items passed, 2473 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rtu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run r14's: setup +32.0 ps (slow), hold +10.1 ps (fast),
84.2 mW, 1,283 BIST cycles and 250 box visits per 1,000 cycles in the slowest
lane. The lock and the record checks, not applicable in run r14, passed here.
The report's main lines are in ``runs/signoff-r16-release.txt``.

Release 1.0 is therefore commit 5094a2e, with the views listed above.

What failed or went unchecked
-----------------------------

* The first release sign-off, stopped by the lack of memory, as above.
* DRC ran on 96 of the die's 480 windows, which sign-off draws for the run.
* LVS traced metal and vias only, since ASAP7 has no LVS deck, and the
  memories are black boxes.
* The memories' timing, power and drop rest on their typical-only model and
  are estimates.
* The timing models' figures in the integration notes come from run r1 and
  were not measured again.
