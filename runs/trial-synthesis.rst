Trial synthesis and the lane count
==================================

Synthesis at the slow corner (SS, 0.63 V, 100 C) with a 1.111 ns clock, the
project's synthesis script and registers kept by name, at both lane counts
that the specification allows. Run ``synth-4a`` was the first synthesis of the
whole RTL (commit b77bd0b, slab tester of 11 fraction bits). Runs ``synth-3``
and ``synth-4`` were made on commit fae4ceb, after the lane registers were
trimmed (from about 5,970 to 3,150 a lane) and the slab tester was narrowed
(record "Slab tester width").

=========  =====  =======  ==========  ===============  =====  ============================
Run        LANES  Cells    Registers   Cell area (um2)  SLVT   Synthesis's slack estimate
=========  =====  =======  ==========  ===============  =====  ============================
synth-4a   4      148,633  31,068      20,733           11.9%  -321 ps
synth-4    4      109,619  24,994      15,576           12.6%  -142 ps
synth-3    3      83,861   20,792      12,289           9.5%   -302 ps
=========  =====  =======  ==========  ===============  =====  ============================

The cell area excludes the memories (1,556 um2 each). The slack figures are
synthesis's own estimates with ideal clocks and fan-out wires, before any
repair; placement gives the figures that count (record "Placement at three
lanes").

Three lanes come nearest the planned 48,000 cells, so ``LANES`` is 3. The
count is still 75% over the plan. The breakdown of ``synth-3h``, the RTL of
``synth-3`` with local edits of the node fetch, synthesized with its hierarchy kept
(85,631 cells), shows
where the plan's estimate of about 40,000 combinational cells fell short:

=================================================  ==========  =======
Unit                                               Instances   Cells
=================================================  ==========  =======
lane logic: per-ray state, lists, node slots,      3           35,334
visit pipeline (with its round-robin pickers)
slab tester                                        3           25,080
node fetch (response register, pool of 8 x 519)    1           10,799
memory wrappers (BIST multiplexers, comparators)   9           6,394
leaf port (8-entry request buffer)                 1           5,395
AHB registers, ray and result ports, BIST, TAP,    1 each      2,629
scheduler, synchronizers
=================================================  ==========  =======

The slab tester computes, for each child and each of three axes, two plane
offsets and two products with directed rounding every cycle (six adders and six
8 x 8 multipliers a lane), which the plan did not count. The lanes carry 16
bits of state for each of 64 rays with several update sources, four 64-row
round-robin lists, and four visit contexts with a 252-bit stack word each,
because a visit spans four frames. No function was cut or padded to approach
the plan.
