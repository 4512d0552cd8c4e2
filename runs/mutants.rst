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
