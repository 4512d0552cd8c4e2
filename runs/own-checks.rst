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
   * - ``scripts/check_floorplan.py``, chain walk through any number of
       buffers and the CKINVDC inverters
     - the clock-tree DEF of commit 49e7866 with ``scan_out[5]`` taken off
       its net
     - exit 1, "23 chains from scan_in to scan_out"; the unedited DEF gives 24
   * - ``scripts/check_targets.py``, outline
     - the clock-tree DEF with a die outline of six corners; the same DEF
       with the die widened to 235.8 um
     - exit 1, "polygon of 6 corners"; exit 1, width/height 1.2512 (and 68
       east ports then nearer the south edge)
   * - ``scripts/check_targets.py``, utilization
     - the unedited clock-tree DEF
     - exit 1, 59.0% against 56%
   * - ``scripts/check_targets.py``, SLVT share
     - the clock-tree DEF with every RVT ``INVx1`` and ``AO32x1`` made SLVT
     - exit 1, 29.9% of 106,074 cells
   * - ``scripts/check_targets.py``, scan chains
     - the chain description without chain 23 and with one flop renamed; the
       clock-tree DEF with ``scan_out[5]`` taken off its net
     - exit 1, "23 chains", one element not in the layout and chain 23 traced
       but not described; exit 1, chain 5 not as described
   * - ``scripts/check_targets.py``, memory orientation and ports
     - the clock-tree DEF with lane 1's ray bank turned to E; the same DEF
       with ``scan_in[3]`` moved to the west edge
     - exit 1, "8 of 9 memories in R0 or MY"; exit 1, "scan_in[3] (west)"
   * - ``scripts/check_targets.py``, signal layers and scan wirelength
     - a small routed DEF of two scan flops, an inverter and a buffer
       (T junction, via stacks, a patch, a mask and a wire extension); copies
       with one net taken up to M8, with the wire to the second flop's SI
       ending off the pin, with the net from that flop to the buffer left
       unrouted, and with an unknown via
     - the scan share is 38.81%, equal to the sum worked out from the
       route's coordinates (7,450 of 19,195 database units), so it fails
       against 4%; exit 1, "1 nets reach M8"; exit 1 twice, "1 pins not
       joined to their driver"; exit 1, "cannot run" with the line and the
       via's name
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
   * - bump feed points against the die (``make bumps``,
       ``scripts/bump_sources.py``)
     - the routed DEF of run r1 (die 231.3 x 192.8 um) against the feed points
       made for the die of r4; a DEF without a rectangular die; a DEF with a
       die but no M9 stripes
     - ``cmp`` reports the files differ, exit 1; "no UNITS or rectangular
       DIEAREA", exit 1; "no M9 stripes of VDD and VSS", exit 1
   * - read-back checks of the hand-off views (``make views``)
     - a LEF without one pin, with a pin on another layer and without the M7
       obstruction; a Liberty model without one output's arcs, without one
       pin, with zeroed clock-to-output tables and without one input's setup
       check; a SPEF without the net of ``result_valid``; a netlist with a
       filler and with an unknown cell; a missing ``rtu_clocks.sdc``
     - each failed with its message, and passed on the good files

``make signoff`` runs the target check, the scan check, the scan shift
simulation and the X check on the final layout and netlist after the sign-off
run, and compares the bump feed points with the final die before it.
