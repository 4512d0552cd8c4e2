Changes after RTL freeze
========================

The RTL was frozen at commit e0eaf84. Two points of the interface were read
again afterwards. One changed the RTL, the other only the specification.

TAP update edge
---------------

IEEE 1149.1 loads the parallel outputs of the instruction register in
Update-IR, and of a data register in Update-DR, on the falling edge of ``tck``.
The TAP loaded the instruction and the BIST start bit on the rising edge that
leaves those states, half a period late. Both registers now load on the
falling edge (review item T1). The TAP is not scanned, so the chains do not
change.

The TAP unit test gained steps that sample the instruction and ``bist_start``
just after the rising edge into Update-IR or Update-DR, just before and just
after the falling edge, and just before the next rising edge. On the TAP of
e0eaf84 they fail::

    FAIL 17921000: instruction in Update-IR: 2 after the falling edge and 2 before the next rising edge, expected 8
    FAIL 18041000: start bit set in Update-DR: 0 after the falling edge and 0 before the next rising edge, expected 1
    FAIL 18161000: start bit cleared in Update-DR: 1 after the falling edge and 1 before the next rising edge, expected 0

With the change the unit test gives 51 passed, 0 failed. A copy of the TAP
that loads on entering Update-IR fails the steps that expect no change before
the falling edge.

The testbench run ``+test=bist_busy`` then failed with ``ray 124 (id a9)
accepted while BIST has been requested``. The cleared start bit now falls half
a ``tck`` period before the testbench's scan returns, and the unit may take a
ray from then on, so the testbench clears its expectation at that falling edge.

The change moved synthesis. Run r10 (the flow of commit a906276 with the new
TAP) synthesized 84,755 cells against 85,422 for e0eaf84, the same 21,397
registers, 26,589 um2 against 26,633 um2, and synthesis's layout estimate of
the worst slack went from +3 ps to -98 ps (-4 ps with clock trees). The TAP
itself gained no cells of note, so the rest is the mapper's response to a
different netlist. After routing, r10 holds 16,472 um2 of cells (56.0% on the
frozen die) and the router's worst setup slack is +7.7 ps.

The timing checks of sign-off alone (``--only timing``) on r10 met setup and
hold in every mode and corner, worst +16.9 ps setup and +8.0 ps hold, both at
the slow corner, but the electrical check failed on one item::

    FAIL  electrical   24 of 25 items passed, 1776 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

Placement had given ``core_rst_n`` a buffer, and timing repair after the clock
tree removed it and drove a NAND gate and a hold buffer from the pin. From the
clock tree on, the net between each port and its buffer or inverter is now
held, so that no later repair touches it (1,358 nets in run r12).

PENDING during a core reset
---------------------------

The specification did not say what STATUS.PENDING reads after a register write
during a core reset. The chapter "Interface", section "Configuration after a
core reset", now says it. While the core is held in reset PENDING reads 0 and a
write completes with no wait state, its value travels with the reload, and
PENDING is high from shortly after the release until the reload has delivered
all three values. The reference model gained the rule (``ConfigRegisters``), and
``+test=core_reset`` checks it: no wait state and STATUS 0 for the write in
reset, then STATUS read back to back from the release, high from three core and
three fabric cycles after it until the reload ends, and low after.

The RTL already behaved so, and was not changed. In run ``+test=core_reset``
PENDING read high 18 times after the release and low from 54.7 ns after it.
Scratch copies of the AHB registers were seen to fail the new checks:

========================================================  ==========================================================
Scratch change                                            Failure
========================================================  ==========================================================
Request kept while the core is in reset                   ``register 010 reads 00000001, expected 00000000``
Writes held while the core is in reset                    ``write ... gave OKAY with 89 wait states, expected OKAY
                                                          and none``
PENDING from the handshakes alone, not the reload         ``PENDING high again 43.7 ns after the core reset
                                                          release, with no write``
NODE_BASE write ignored in reset                          ``register 004 reads 01234000, expected 02348000``
========================================================  ==========================================================

A PENDING that fell before the third value arrived would not be caught, since
``ray_ready`` still holds the rays back until the reload ends. The chapter
"Verification" lists this.
