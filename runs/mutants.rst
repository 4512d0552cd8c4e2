First mutant run
================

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
