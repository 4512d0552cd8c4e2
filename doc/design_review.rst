Design review
=============

The plan was reviewed against the requirements before design work, by readings
that took concrete cases through it step by step: ordinary operation at full
rate, limits, errors and mode changes, and the budgets. A second reading of the
plan added the cases S1 to S4. Each finding below held for the plan as written,
and the fix is part of the specification. T1 was found after RTL freeze, by
reading the TAP against IEEE 1149.1, and its fix went into the frozen RTL with
the reason recorded in the runs. The four-lane derivative ``rtu4`` was read
the same way, through ordinary operation, limits and mode changes and its
budgets, against the released block's RTL, testbench and flow; its findings
are D1 to D5, and runs at four lanes are those of ``signoff/rtu4.toml``. Runs
are named by their testbench arguments, as in the chapter "Verification".

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Leaf warps issued from queue counts alone, with ``leaf_req_ready`` low for a while, read rays that have nowhere to go, so rays are lost or the frame stalls.
     - high
     - Eight-entry leaf request buffer. A leaf warp issues only when its registered free count covers one request a lane.
     - ``test=random`` (both seeds), ``test=starve``
   * - R2
     - A fabric reset during a configuration handshake lets the core take the default or a mix of bits, and the stale acknowledge then swallows the first write after reset.
     - high
     - Handshake data in its own register, loaded when the request rises and never reset. After a fabric reset the fabric side waits for the synchronized acknowledge to fall.
     - ``test=fabric_reset``
   * - R3
     - A TAP released through a reset synchronizer ignores ``trst_n`` while ``tck`` is stopped, starts from X and loses the first TMS bits.
     - high
     - TAP flip-flops reset asynchronously by ``trst_n`` and are not scanned. The cluster holds ``trst_n`` low in functional use.
     - ``test=tap_reset``, four-state check after reset
   * - R4
     - BIST start checks idle in the cycle in which a ray can be accepted, so a ray meets the March, and under continuous traffic BIST never starts.
     - medium
     - Two-step entry. The start request lowers ``ray_ready``, the rays in flight finish, and the March begins after one idle cycle with ``ray_ready`` low.
     - ``test=bist_busy``
   * - R5
     - Credits sent in the first cycle after reset reach an L1 still in reset and are lost. With a credit loop near ten cycles, too few credits cap throughput.
     - medium
     - First credits eight cycles after the unit's reset release. Pool sized from the credit loop.
     - ``test=core_reset``, ``test=workload``
   * - R6
     - The flip-flop budget left out the per-ray state, so the cell count, die and chain lengths were understated.
     - high
     - Pending nodes stay on the stack, leaving 16 bits a ray in flip-flops, about 19,000 flip-flops at four lanes.
     - Trial synthesis, in runs/
   * - R7
     - ``tdo`` launched on the falling edge of ``tck`` was given half a period against the rising edge, about -0.7 ns.
     - high
     - Its half-period budget counts from its launching edge (``-clock_fall``), with the reason in the constraints.
     - Sign-off timing of ``tdo`` in every mode and corner
   * - R8
     - Lane logic packed into the two channels reaches about 69% there while the strips sit near 37%.
     - medium
     - Area budgeted by region. The channels hold only what must stand at the memory pins, under about 60%, with pin-edge halos.
     - Placement run with density by region, in runs/
   * - R9
     - Dense box warps alone leave the ray and stack memories idle most cycles, so IR drop would be judged below the peak.
     - medium
     - The workload also brings new rays, completions and leaf returns at the rate the frame allows.
     - ``test=workload``, sign-off power and IR
   * - R10
     - Completion needs the ray row for ``result_t`` but every ray memory slot was taken, so finished rays pile up.
     - medium
     - One ray memory slot alternates between a new ray's write and a finished ray's read.
     - ``test=workload``, ``test=random``
   * - R11
     - Slots held through the visit leave two cycles of margin at a 100-cycle round trip, and at 110 cycles throughput drops below 95%.
     - medium
     - A slot is freed once its second half is read. The L1 round trip is specified at 100 cycles or less.
     - ``test=workload``
   * - R12
     - A throughput figure summed over lanes hides one slow lane, and a fixed aggregate bar fails a correct three-lane build.
     - medium
     - The figure is the slowest lane's box visits per 1,000 cycles, against 237.5.
     - ``test=workload``
   * - R13
     - A find-first pick over a 64-bit list serves low rows first, so a high row can wait forever under steady traffic.
     - medium
     - Every list picks round robin from just past its last pick.
     - ``test=random`` with the per-ray watchdog
   * - S1
     - Pushing the nearest child too leaves an eight-entry stack one short. Hits of 4, 3 and 4 children need nine entries, so the root's farthest child is dropped and a hit there is lost.
     - high
     - Nine 28-bit entries in the 256-bit stack row (a 24-bit index from a configured base and a 4-bit leaf count), so the nearest child is kept as well.
     - ``test=random`` (overflow scene with the 4, 3, 4 case)
   * - S2
     - A leaf-bound ray can wait forever while the box queues stay full, because box always wins the comparison.
     - medium
     - A type passed over for 64 frames while nonempty is issued next, leaf once its buffer has room.
     - ``test=starve``
   * - S3
     - A core reset alone clears the core's applied configuration while the registers still show it, so later rays fetch the root from the default address.
     - high
     - After a core reset the core asks for a reload and keeps ``ray_ready`` low until every value has arrived.
     - ``test=core_reset``
   * - S4
     - An AHB write in the first cycle after a fabric reset is accepted in the address phase while the slave is still in reset inside, and is acknowledged but lost.
     - medium
     - The address-phase capture is left out of the delayed reset. A transfer captured during the internal reset waits with ``hreadyout`` low and is carried out after the release.
     - ``test=fabric_reset``
   * - T1
     - The instruction register's and BIST_CTRL's parallel outputs loaded on the rising edge of ``tck`` that leaves Update-IR or Update-DR, half a period later than IEEE 1149.1 requires, so a new instruction or start bit was seen one falling edge late.
     - low
     - Both load on the falling edge of ``tck`` in Update-IR and Update-DR. The TAP is not scanned, so no chain changes.
     - TAP unit test (update edge steps), ``test=bist``, ``test=tap_reset``
   * - D1
     - The testbench fixed ``LANES`` at 3. Against ``rtu4`` it sent no ray to lane 3, took the slowest of lanes 0 to 2 as the throughput figure with the response port at three quarters of its rate, and expected nine fail bits, so lane 3 and the four-lane pool were never exercised.
     - high
     - The testbench takes ``LANES`` from the design's define, every run stays, each fails when a lane finishes no ray, and the fault runs expect twelve fail bits at four lanes.
     - At four lanes: ``test=workload`` (figure over four lanes), ``test=random`` (both seeds), ``test=bist_fault`` on lane 3's ray memory (bit 11) and on all memories (``fff``)
   * - D2
     - At a width 1.2 times the height the die gains less than a fourth column's width, so beside stacked memories the two channels reach about 76% density, and slab testers and read registers spill away from the 768-bit read data.
     - high
     - Each column's memories are spread over about 180 um with the gaps open for cells and for east-west wires below M5, and the channels are sized by their registers.
     - Runs ``place-4b`` and r4-2: density by region (``make density``), congestion map (``make congestion``)
   * - D3
     - Limits drafted with twice the measured four-lane count would have let sign-off accept 330,000 cells, where the specification gives 48,000 for four lanes and twelve memories.
     - medium
     - The limits keep the cell setting of 96,000, so the ceiling is 144,000. The outline joins the limits after the first full pass.
     - Sign-off's size check on ``rtu4`` (run r4-2, 113,352 cells)
   * - D4
     - With every lane freeing its pool entry in the same cycle of the frame, eight entries carry exactly one node a cycle, and a lane that receives two responses in one frame lowers the throughput figure towards the bar.
     - medium
     - Pool and credits after reset follow the lane count: eight at three lanes, ten at four.
     - ``test=workload`` at four lanes (250 in every lane; the loop used at most eight of ten entries), the reset runs (ten credits before the first response)
   * - D5
     - A 50 um bump grid from (25, 25) um puts 5 by 4 bumps on both dies, so each bump carries a third more current and the farthest grid point is 91 um from a bump, against 69 um.
     - low
     - The bump plan is generated for the die, and the drop is expected at 1.5 to 1.8% per rail at the workload, against 2.4%.
     - Sign-off's drop check on ``rtu4`` (run r4-2: VDD 1.74%, VSS 1.27%)

Release 2.1's identification (chapter "Implementation plan", section "Release
2.1: variant identification") was first planned as an ECO on each released
layout, and in that form it was read against the requirements, the plan and
the released RTL by one independent reading. It worked the change through
ordinary operation, resets, test modes and the ECO's sign-off. Each finding
below held for the change as first planned, and its fix is part of the plan.
E1 and E2 concern the ECO, whose scripts and checks run at commit 27d3108
(record "Release 2.1"). Release 2.1 is now laid out from its RTL, and E3 and
E4 hold for it. The runs that cover them are named by what they check.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The new cells need sites that filler cells hold, and the refill and the timing repair add cells. With only the replaced logic cells excepted, the ``[frozen]`` placement item fails on every removed filler, and the predicted cell counts fail on every repair buffer and new filler.
     - high
     - The ECO script writes every cell that it removes, logic and filler. The prediction counts logic cells only, and repair and filler cells are counted apart, each with its own bound. Sign-off's frozen comparison turned out to leave filler cells out and to fail on an excepted name that matches no change, so the configuration excepts exactly the removed logic cells, with the reason, and the project's own comparison of the two layouts checks the removed and added fillers.
     - The ECO sign-off's frozen check with placement kept and its goals on the counts, and ``make eco-check``, at each level
   * - E2
     - Comparing the patched copy's synthesis, which has no scan, with the routed netlist marks every ``scan_out`` cone, scan connection and lockup latch as changed, and a script that follows it cuts the chains.
     - high
     - The released RTL's synthesis is compared with the patched copy's, both from the same script before scan insertion. The changed cones are mapped onto the routed netlist by the registers and ports that bound them.
     - The written prediction against the cells that the ECO added and removed. The scan check, the scan shift through all 24 chains and equivalence on the ECO netlist
   * - E3
     - With only ``rtu4``'s part number changed, a release 2.1 ``rtu`` reads the same IDCODE and ID as a release 2.0 ``rtu``, although its register map differs.
     - high
     - Version 2 in the IDCODE at both levels (0x20A75001 and 0x20A76001) and the new ID 0x52545502, so a driver reads CONFIG only where the ID says it exists.
     - Testbench reads of IDCODE and ID at both levels, on the RTL and on the final netlist
   * - E4
     - The plan said that every functional port is registered, but ``hrdata`` is driven through the read multiplexer from the registered address phase, so the new decode lies on an output path. If ``hrdata`` were registered, a CONFIG bit on an ``hrdata`` bit that no register drove would need a new flip-flop.
     - low
     - The plan names ``hrdata`` as driven through the read multiplexer. The new decode stands under the south output budget, and CONFIG's fields fall on bits that the read multiplexer already drives.
     - Sign-off timing of ``hrdata`` in every mode and corner, at each level

Three faults of the RTL, M1 to M3, were found in release 2.0's RTL, with the
identification applied, by testbench runs that probe rules of the chapter
"Interface and behaviour" at the edges of their windows. Each held at both
levels, and each fix is in release 2.1 (chapter "Implementation plan",
section "Mends"). Each is covered by a testbench check that failed on the RTL
before the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A ray taken from six cycles before to three cycles after a BIST start request, or held in the input register behind its own id, is overwritten by the March and returns 0xAAAAAAAA or 0x55555555 with no hit. The ray port's idle flag rose one edge before the lane's fell, and a ray could still be taken after the controller's settle cycle.
     - high
     - The ray port's idle flag is registered from the input register's present state, as the lanes' flags are from theirs, and the controller settles for three cycles before it waits for idle.
     - ``test=bist_busy``, at both levels
   * - M2
     - ``hreadyout`` stays low from the fall of ``fabric_rst_n`` to the next edge of ``fabric_clk``, so that edge samples it low in a reset that starts during a waited data phase.
     - medium
     - The three data-phase registers take ``fabric_rst_n`` as an asynchronous reset and stay unscanned, and the release stays synchronous with the pin.
     - ``test=fabric_reset``, and the power-up of every run, at both levels
   * - M3
     - A BIST_STATUS capture within two ``tck`` edges of a core reset reads ``done`` high with cleared ``cycles`` and ``fail``, so a failing memory reads as good.
     - high
     - ``fail`` and ``cycles`` change only on the edge on which ``done`` rises, and a start request or a core reset clears ``done`` alone.
     - ``test=core_reset`` and both ``test=bist_fault`` runs, at both levels
