Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input, made in a copy
under ``build/``, and failed. The sign-off command's own checks are not
listed here.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Check
     - Bad input
     - Result
   * - ``scripts/check_floorplan.py``
     - a placed DEF with lane 1's stack memory turned to E; a DEF with a gap
       blockage between stacked memories removed
     - exit 1 with three failures (orientation, overlap, gap); exit 1 on the
       gap check
   * - ``scripts/check_scan.py``
     - a chain description with one flop removed (chain 7, position 600); a
       lockup latch bypassed in the layout; a chain rewired to end on a
       synchronizer's first stage
     - exit 1 with three mismatches; "without a lockup latch"; "ends on a flop
       receiving data from core_clk"
   * - ``scripts/scan_shift_sim.py``
     - the same description with one flop removed; two flops swapped
     - 2,330 state errors, exit 1; two state errors
   * - ``tests/netlist/x_check.py`` (X check after reset)
     - the clock tree netlist with the output buffer of ``ray_ready`` cut from
       its port; the same netlist with the core reset never asserted
       (``+core_reset_cycles=0``)
     - "ray_ready is z at 5.697 ns", 2,027 unknown samples, exit 1; "ray_ready
       is x at 5.697 ns" and the other five core control outputs, 12,144
       unknown samples, exit 1
   * - layout checks of ``make place`` (constraints read on the placed design,
       untimed endpoints, supplies)
     - the first stitched layout, whose added scan cells had no supply
       connections; a register fed only by a reset, untimed in the test modes
     - 2,398 supply pins on no net; one unconstrained endpoint (both then
       fixed in the flow and the constraints)
   * - unit tests of ``ahb_regs``, ``tap`` and ``bist`` with the memories
     - an expected ID of 0x52545502; an expected IDCODE of 0x10A75003; bank 0
       also expected to fail
     - 176 passed, 1 failed; 44 passed, 1 failed; 38 passed, 8 failed
   * - slab tester unit test
     - the vectors with one ``t_entry`` bit and one hit bit flipped
     - 2 failed, exit 1
   * - reference model's cases
     - the model with the choice of ``inv_dn`` and ``inv_up`` swapped
     - two cases fail
   * - testbench
     - ``general_expect.hex`` with one bit of one ray's ``result_t`` flipped
     - ``+test=ahb`` reports the ray and ends with ``BENCH FAIL``

The scan shift simulation runs on a stitched netlist; it joins ``make signoff``
once the flow produces the final netlist.
