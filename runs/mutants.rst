Mutant runs
===========

First run
---------

Run ``mutants-1``: ``signoff run signoff/rtu.toml --only lock,design,bench,mutants``
on commit 936f98f, six cores, 8 min 28 s. The testbench passed all twelve runs
(17 items) on the RTL, and the mutants check passed both of its draws: the
bars are 26 of 30 mutants over all modules and 14 of 20 in control logic.

Four mutants survived:

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - What it changes
   * - all
     - ``round_robin_pick``: ``position >= start`` stuck at 1, in lane 1's list pick
     - lane 1's list picks the lowest row instead of the first at or after the previous pick
   * - all
     - ``lane``: the reset of ``box_found`` lost
     - a stale flag after a core reset in mid-visit
   * - control
     - ``ahb_regs``: the synchronized ``core_up`` stuck at 1
     - the fabric side sees the core as out of reset while it is held in reset
   * - control
     - ``slab_plane``: a bit of the trailing-zero count stuck at 1
     - a rounding corner of one plane sum

Each survivor stands for a test that is still missing: a round-robin order
check on every list of every lane, a core reset at each cycle of a box visit,
a register write while the core is held in reset checked against PENDING, and
a plane-sum vector whose sum has its lowest set bit at that position. They are
listed as open until those tests are in.

Second run
----------

Run ``mutants-2``: ``make mutants`` (testbench, coverage and mutants) on commit
366bfa0, after the late-row order check, the STATUS read during a core reset
and the slab tester's rework had landed. The testbench passed its twelve runs,
coverage passed its three items, and the mutants check passed both draws.
Survivor 6 of the first run is now caught by the late-row order check of
``+test=ahb``, and survivor 90 by the STATUS read of ``+test=core_reset``; both
were shown to fail on a hand edit of a copy of the RTL. Survivor 107 no longer
exists, since the slab tester lost its trailing-zero counts. The edits move the
draw, and four mutants survived this one:

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Status
   * - all
     - ``slab_test``: bit 2 of lane 2's ``early_t_min`` capture stuck at 1
     - open: a near-key ray whose ``t_min`` bit 2 decides the key is needed in
       every lane, not only in some
   * - all
     - ``lane``: the reset of lane 2's ``box_found`` lost (survivor 20 of the
       first run)
     - argued in the chapter "Verification" to change no output, since the
       flag is rewritten a cycle before it is first read; a listed weakness
   * - all
     - ``slab_test``: lane 1's ``t_min_kept`` selection with ``~takes`` stuck
       at 0
     - open: the same near-key ray, in lane 1
   * - control
     - ``lane``: lane 2's ``complete_pop`` inverted as the load condition of
       ``complete1_row``
     - argued in the chapter "Verification" (the register loads the same row
       before the pop and holds it through the pop); a listed weakness

Third run
---------

Run ``mutants-3``: ``make mutants`` on commit e0eaf84, where the slab tester is
back at the stage split of 936f98f and the testbench has the late-row order
check and the STATUS read. Testbench, coverage and mutants passed. The draw is
that of the first run for the RTL, and only two mutants survived: the reset
of lane 2's ``box_found`` (survivor 20) and bit 2 of a trailing-zero count in
lane 1's slab tester (survivor 107). Both are argued in the chapter
"Verification" to change no output under any input, and stay listed as
weaknesses, not as passes. The second run's two slab survivors belonged to the
withdrawn slab tester.

Fourth run
----------

Run ``mutants-4``: ``make mutants`` and ``make LEVEL=rtu4 mutants`` side by
side, each in a build folder of its own, on commit 8efd8e9 with the behind
scene added. The four-lane check before it had left mutant 102 as a survivor,
bit 2 of the registered trailing-zero count of lane 3's near z plane inverted,
because no scene had a grazing pair whose entry lies on a negative near plane.

The generator now writes a fifth scene, ``behind``, of 48 such pairs, eight for
each axis and sign of the inverse, and ``+test=starve`` sends its 96 rays
through each lane in turn after its own checks. The bench keeps its twelve
runs, because a thirteenth failed the sign-off design check ("13 runs (at most
12)"). ``+test=starve`` now takes 0.5 s at three lanes and 1.0 s at four.

The edit was made in a copy of the project, where a parameter passed through
``lane`` and ``slab_test`` inverts bit 2 of ``trailing`` in lane 3's near z
plane alone, and the copy's bench was run with ``signoff run
signoff/rtu4.toml --only design,bench``. Every run passed except
``+test=starve``, which failed on seven rays of the behind scene, all in lane 3
(ids ``c0`` to ``ff``):

::

   13203.5 ns ERROR ray 66 (id f5): 0 leaf requests, expected 1
   13790.6 ns ERROR ray 85 (id d3): 1 leaf requests, expected 0
   14013.0 ns ERROR ray 90 (id eb): 1 leaf requests, expected 2

Without the edit, ``make bench`` passed all twelve runs at both levels. The
same edit was also moved to the near plane of x and of y, in copies of the
slab tester run in its own testbench only, where 8 and 7 of the 16 pairs of
that axis changed a hit.

.. list-table::
   :header-rows: 1

   * - Level
     - Before: all, control
     - Before: survivors
     - ``mutants-4``: all, control
     - ``mutants-4``: survivors
   * - ``rtu``
     - 29 of 30, 19 of 20
     - 20, 107
     - 29 of 30, 19 of 20
     - 20, 107
   * - ``rtu4``
     - 29 of 30, 18 of 20
     - 21, 108, 102
     - 29 of 30, 19 of 20
     - 21, 108

Mutant 102 is now caught by ``+test=starve``. The four remaining survivors are
the two edits argued in the chapter "Verification" to change no output, the
reset of lane 2's ``box_found`` and bit 2 of the trailing-zero count of lane 1's
far z plane, numbered 20 and 107 at three lanes and 21 and 108 at four. The
coverage check reached 99.14% of lines and 98.52% of branches at both levels,
one branch more than before, where the interval order compares a negative
``t_min`` with a negative ``t_max``. The checks took 9 min 44 s at three lanes
and 11 min 3 s at four.

Release 2.1
-----------

Runs ``mut-2.1`` (``rtu``) and ``mut-2.1-4`` (``rtu4``): ``signoff run
signoff/LEVEL.toml --only lock,design,bench,coverage,mutants -j 4``, one level
at a time, in a clone of commit 107f752 whose ``rtl/``, ``tb/``, ``tests/unit/``
and ``model/`` were replaced by the patched copy that ``eco/variant-id.patch``
gives. The RTL is thus that of release 2.1, with CONFIG and the new ID and
IDCODE, and the testbench is the one that checks them (chapter
"Verification", section "Release 2.1: variant identification"). Lock, design,
bench, coverage and mutants passed at both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - All, control
     - Survivors
     - Time
   * - ``rtu``
     - ``mut-2.1``
     - 29 of 30, 19 of 20
     - 20, 107
     - 11 min 0 s
   * - ``rtu4``
     - ``mut-2.1-4``
     - 29 of 30, 19 of 20
     - 21, 108
     - 12 min 17 s

The counts and survivors are those of ``mutants-4``, and the counts include
the mutants that hung the bench, 105 at three lanes and 10, 18 and 22 at four.
The survivors are the same two edits, the reset of lane 2's ``box_found`` and
bit 2 of the trailing-zero count of lane 1's far z plane, which the chapter
"Verification" argues change no output. Coverage reached 99.14% of lines (1,498
of 1,511) and 98.52% of branches (733 of 744) at both levels, as in
``mutants-4``. The new CONFIG item of the read multiplexer is covered, and the
misses are the released ones.

Neither draw put a mutant in the new logic. Six mutants at each level fell in
the register slave, the TAP and the slave's synchronizers, all in released
logic. At three lanes 8, 14, 18, 90 and 97 were caught and 105 hung, and at
four lanes 7, 14, 90, 100 and 105 were caught and 18 hung.

The new logic was therefore also mutated by hand. Each of 17 edits of
``rtl/ahb_regs.sv`` or ``rtl/tap.sv`` was made in its own copy of the same
clone and run through the sign-off bench check, ``signoff run
signoff/LEVEL.toml --only design,bench -j 2``, at both levels. All 34 runs
failed the bench, so every edit was caught at both levels. These hand mutants
are not part of the sign-off mutant check, which draws its own mutants and
did not see them.

.. list-table::
   :header-rows: 1

   * - Edit
     - Runs that fail, at both levels
   * - ID bit 0 or bit 1 inverted
     - ``ahb``, ``core_reset``, ``fabric_reset``
   * - CONFIG bit 0 (lanes), 11 (credits), 16 (memories) or 31 (zero)
       inverted
     - ``ahb``, ``core_reset``, ``fabric_reset``
   * - upper bound of the map (``select <= SEL_CONFIG``) at 7 instead of 5
     - ``ahb``, where 0x018 and 0x01C read OKAY
   * - upper bound of the map at 4
     - ``ahb``, ``core_reset``, ``fabric_reset``
   * - upper bound of the map at 1
     - all twelve, because writes to LEAF_BASE and ROOT_INDEX end with ERROR
   * - bound comparison of the map stuck at 1
     - ``ahb``, where 0x018 and 0x01C read OKAY
   * - CONFIG's item of the read multiplexer at select 7, 4 or 1
     - ``ahb``, ``core_reset``, ``fabric_reset``
   * - IDCODE bit 0, 12 (part number) or 28 (version) inverted
     - ``tap_reset``, ``bist``, both ``bist_fault`` runs
   * - IDCODE's choice of the level inverted
     - ``tap_reset``, ``bist``, both ``bist_fault`` runs

Bits that were not edited by hand are checked in the same way, because ID and
IDCODE are compared as whole words and each CONFIG field as a whole byte.

Release 2.1 with the mends
--------------------------

Run ``ci-2.1-2`` (``.ci/run`` in a clean clone of commit a71381d) made the
mutant check of both levels on release 2.1's RTL with the mends and the
testbench that checks them (``make mutants``). Both passed with the same
survivors as before, 20 and 107 at ``rtu`` and 21 and 108 at ``rtu4``, for
which the written arguments above stand. Coverage reached 99.14% of the lines
and 98.5% of the branches at both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Survivors
   * - ``rtu``
     - 29 of 30
     - 19 of 20
     - 20, 107
   * - ``rtu4``
     - 29 of 30
     - 19 of 20
     - 21, 108

The draw put no mutant in the lines that the mends changed. Each mend's check
failed on the RTL before it at both levels (chapter "Verification", section
"Mends of release 2.1"), which stands for an edit that undoes the mend. The
BIST engine's default state is still not reached.
