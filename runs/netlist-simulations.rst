Netlist simulations after the clock tree
========================================

The X check after reset and the scan shift simulation run on the final netlist
as part of ``make signoff`` (targets ``x-check`` and ``scan-shift``). The final
netlist does not exist yet, so both were run on the netlist of run ``cts-1b``
(record "Clock tree and global route, first look"), written after the clock
tree and timing repair from the RTL of commit 49e7866. It holds 84,624 cells,
nine memories, 21,345 scan flip-flops in 24 chains of 889 or 890 with two
lockup latches, the clock tree and 9,346 hold buffers. The netlist and its chain
description were copied to ``build/sims/inputs`` and the targets pointed at
them::

    make x-check NETLIST=build/sims/inputs/4_cts.v
    make scan-shift NETLIST=build/sims/inputs/4_cts.v SCAN_CHAINS=build/sims/inputs/scan_chains.txt

Both simulations are four-state and start every register from X. The cells use
the kit's behavioural models with their timing checks and delays off, in one
copy for each threshold flavour, and the memories use the testbench's model.
Taps, fillers and decaps are empty modules.

X check after reset
-------------------

``tests/netlist/x_check_tb.sv`` runs the block in functional use. The clocks
run at their functional periods (``core_clk`` 1.111 ns, ``fabric_clk`` 2.0 ns,
``tck`` 20 ns) with unrelated phases. ``test_mode``, ``scan_en`` and
``scan_in`` are low, and ``trst_n`` stays low throughout, as the cluster holds
it. Every other input stands at an idle value: valids and ``hsel`` low, readies
and ``hready`` high, ``tms`` high, data zero. ``core_rst_n`` is held low for 32
core cycles and ``fabric_rst_n`` for 16 fabric cycles, which gives each reset at
least eight cycles of each clock. The check starts four core cycles after the
resets fall and lasts until 2,000 core cycles after the core reset rises. An
unknown value (X or Z) on a control output fails the run with the output's name
and the time.

.. list-table::
   :header-rows: 1

   * - Control output
     - Clock
     - Sampled at
   * - ``ray_ready``, ``result_valid``, ``node_req_valid``, ``node_rsp_credit``,
       ``leaf_req_valid``, ``leaf_rsp_ready``
     - ``core_clk``
     - falling edge
   * - ``hreadyout``, ``hresp``
     - ``fabric_clk``
     - falling edge
   * - ``tdo``
     - ``tck``
     - rising edge

The data outputs are checked only while their valid is high, because the
interface specification defines a port's fields only together with its valid
(Interface and behaviour, the sections of each port). It does not say so in
words, and this check relies on that reading. No transfer takes place in an idle
run, so these checks never fire here.

.. list-table::
   :header-rows: 1

   * - Data output
     - Must be known
   * - ``result_id``, ``result_t``, ``result_hit``, ``result_overflow``
     - while ``result_valid`` is high
   * - ``node_req_addr``, ``node_req_tag``
     - while ``node_req_valid`` is high
   * - ``leaf_req_id``, ``leaf_req_addr``, ``leaf_req_count``, ``leaf_req_ray``
     - while ``leaf_req_valid`` is high
   * - ``hrdata``
     - in a read data phase (none in this run)
   * - ``scan_out``
     - never in functional use (unknown samples are counted)

Run ``xcheck-cts`` passed::

    x check: resets released by 35.721 ns, window 5.613 to 2259.721 ns, 14529 samples of 9 control outputs
    x check: node_rsp_credit high in 8 cycles, ray_ready rose at 81.313 ns
    x check: result_t unknown in 2027 samples, all with its valid low
    x check: scan_out unknown in 2027 of 2027 core cycles (not checked in functional use)
    X CHECK PASSED

Every control output was known from the start of the window. The ten data
outputs of the completion, node request and leaf request ports were unknown in
every sample, with their valids low, because their registers have no reset. ``hrdata`` was known
throughout. The eight credit cycles and the rise of ``ray_ready`` after the
configuration reload show that the reset and the reload both took place. No
X that the real circuit would not have was met, so nothing needed a diagnosis
for pessimism. The kit's clock gate model (ICGx1) was checked on its own with
timing off: it gates, holds its enable while the clock is high and passes an
unknown enable as X.

Reset length
------------

The same check with shorter resets, on the same netlist:

========================  ===========  ===========  ====================================================
Run                       Core reset   Fabric       Result
                          (cycles)     reset
========================  ===========  ===========  ====================================================
``xcheck-cts``            32           16           passed
``xcheck-8-8``            8            8            passed, ``ray_ready`` rose at 59.073 ns
``xcheck-5-16``           5            16           passed
``xcheck-4-16``           4            16           failed, ``ray_ready`` unknown to the end
``xcheck-4-4``            4            4            failed, ``ray_ready`` unknown to the end
``xcheck-1-1``            1            1            failed, ``ray_ready`` unknown to the end
========================  ===========  ===========  ====================================================

The configuration handshake is cleared only through the core reset's effect on
the fabric side. The fabric's ``request`` falls once ``core_up`` has crossed
through a synchronizer, and the core's copy of ``request`` is a synchronizer
with no reset. A core reset of four core cycles ends, two synchronizer cycles
later, before that copy is known, so the first ``apply`` is unknown and the
``arrived`` bits, ``cfg_valid`` and then ``ray_ready`` stay unknown. In the
real circuit the core would act on whatever the request and its
never-reset value held at power-up, and could count a value as arrived that was
never written. The specification's power-up rule of eight cycles of each clock
is well clear of the five core cycles that sufficed at these clock rates. It gives no
minimum for a core reset alone later on, and such a reset must also last long
enough for ``core_up`` to reach the fabric side.

Scan shift
----------

``scripts/scan_shift_sim.py`` shifts every chain with ``scan_en`` and
``test_mode`` high and ``core_clk`` and ``fabric_clk`` in phase at 10 ns. It
flushes a 0011 pattern, loads random bits and unloads them, checks every
``scan_out`` bit against the chain description and every flip-flop's state
after the load. Run ``shift-cts`` passed::

    scan shift: 24 chains, 3566 cycles of 10 ns, 85584 checks, 0 errors

The checks are 64,239 ``scan_out`` bits and the states of all 21,345
flip-flops. The X check took 5 s and the scan shift 7 s of wall time on four
threads.

BIST runs on a flat netlist
---------------------------

The sign-off's netlist simulation repeats every testbench run on the final
netlist, with the testbench's memory model. The model's ``+ram_fault=NAME``
sticks bit 17 of word 9 at 1 in each memory whose path, as ``%m`` prints it,
ends with ``NAME``. The flat netlist keeps each memory's hierarchical name as
one escaped identifier (``\g_lane[1].u_lane.u_stack_bank.u_ram``), and both
the simulator and Verilator print it without the backslash and the trailing
space, as ``rtu_tb.dut.g_lane[1].u_lane.u_stack_bank.u_ram``. A small flat test
module showed that ``g_lane[1].u_lane.u_stack_bank.u_ram`` then matches lane
1's stack memory alone and ``u_ram`` matches all nine. A name that matched
nothing would leave the fail bits at zero and fail the fault runs, so it
cannot pass unseen.

The three BIST runs cover this much:

* ``+test=bist``: done is set, all twelve fail bits read 0 (nine memories, three
  absent), the run takes 1,280 to 19,999 cycles, and rays run before and after.
* ``+fail_bit=4``: a fault in lane 1's stack memory sets fail bit 4 and no other.
* ``+ram_fault=u_ram +fail_mask=1ff``: the same fault in all nine memories sets
  bits 0 to 8 and leaves 9 to 11 clear.

So BIST is seen to run on every memory and to detect a fault in each, but which
bit reports which memory is checked for one memory only. That memory, bit 4, is
the one whose bit stays in place if the lanes were numbered in reverse or the
node and ray memories were swapped, so neither mistake would be seen. A single
fault run in a corner memory (for example ``+ram_fault=g_lane[0].u_lane.u_ray_bank.u_ram
+fail_bit=2``) would see both. Checking each of the nine needs more runs than
the testbench's twelve allow, or a model that takes a list of memories. Only a
stuck-at-1 read of one cell is injected, so stuck-at-0, coupling and address
faults are not exercised.

Failed or unchecked
-------------------

* Both simulations ran on the netlist after the clock tree, not on the final
  netlist, which the flow has not written yet.
* Cell delays and timing checks are off, so the X check sees neither glitches
  nor timing faults, and it samples each output once a cycle.
* The X check is idle: no ray, AHB or TAP transfer takes place, so the data
  outputs' checks never fire.
* A core reset shorter than five core cycles leaves the configuration unknown,
  as above. The specification bounds this at power-up only.
* The BIST runs check fail bit attribution for one memory of nine.
