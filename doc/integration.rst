Integration notes
=================

The block is placed 96 times in the GPU, once per shader cluster. This chapter
gives what the top level must provide around it. The behaviour at the ports is
specified in the chapter "Interface and behaviour", and the timing targets in
the chapter "Implementation plan".

The block comes in two variants with the same ports, port sides, budgets and
top module ``rtu``: ``rtu`` with three lanes and ``rtu4`` with four, both
released in release 2.1 (record "Release 2.1"). A chip carries one of the two.
Release 2.1 gives each variant its own identification (section
"Identification") and mends three faults of the RTL (chapter "Implementation
plan", section "Mends"). Both variants are laid out again from synthesis with
release 2.0's floorplan, so the ports, port sides, budgets and outlines are
unchanged, while the pins move along their sides with the new placement and
the top level takes release 2.1's LEF. The figures of this chapter are
``rtu``'s, from the layout of release 2.1 (release run r43) and the views
written from it (run r44), unless a section names another run.

The variants differ at the ports only in their identification (section
"Identification"), in the node response pool, which the L1 must count, and in
the BIST status. ``rtu`` grants 8 credits after reset and ``rtu4`` grants 10,
and the BIST status of ``rtu4`` has twelve fail bits where ``rtu``'s has nine.

Clocks
------

==============  =========  ===============================================================
Clock           Period     Source
==============  =========  ===============================================================
``core_clk``    1.111 ns   cluster core clock; also clocks the node, leaf, ray and
                           completion ports
``fabric_clk``  2.0 ns     configuration fabric clock of the AHB-Lite port
``tck``         20 ns      test clock of the TAP
==============  =========  ===============================================================

The three clocks are asynchronous to each other. In scan shift ``core_clk`` and
``fabric_clk`` run at 10 ns with the same phase, because a chain may pass from
one domain to the other through a lockup latch.

Resets
------

* At power-up, ``core_rst_n`` and ``fabric_rst_n`` must be low for at least
  eight cycles of each clock while both clocks run. The configuration
  handshake between the two domains is cleared only while the core reset is
  seen by the fabric side.
* ``fabric_rst_n`` is asserted asynchronously and released synchronously with
  ``fabric_clk``, as an AHB-Lite HRESETn is. The slave takes it directly as
  the asynchronous reset of its data-phase registers, so that ``hreadyout`` is
  high while it is low and a transfer that arrives in the first cycles after
  the release is held.
* ``core_rst_n`` may be asserted and released at any time, and is held low
  for at least eight ``core_clk`` cycles also when it is asserted alone. The
  L1 and the triangle unit of the cluster must discard what they hold for the
  unit under the same reset.
* ``trst_n`` is held low in functional use. It resets the TAP asynchronously,
  also with ``tck`` stopped.

Identification
--------------

Each variant of release 2.1 reads its own IDCODE through the TAP and its own
CONFIG over AHB-Lite. Parts of release 2.0 read the same IDCODE and ID in both
variants and end a transfer to 0x014 with the ERROR response, because CONFIG
lies outside their map. A release 2.0 ``rtu4`` therefore cannot be told from
``rtu`` by its IDCODE.

===================  ==============  ==============  ============================
Value                ``rtu`` 2.1     ``rtu4`` 2.1    Release 2.0, both variants
===================  ==============  ==============  ============================
TAP IDCODE           0x20A75001      0x20A76001      0x10A75001
ID at 0x000          0x52545502      0x52545502      0x52545501
CONFIG at 0x014      0x00090803      0x000C0A04      ERROR response
===================  ==============  ==============  ============================

CONFIG gives the lane count in bits 7:0, the credits sent after reset in bits
15:8 and the memory count in bits 23:16 (chapter "Interface and behaviour",
section "Identification"). A tester picks the scan patterns and BIST
expectations of a part by its IDCODE. A driver reads CONFIG for the lane count
only where ID reads 0x52545502.

Programming sequence
--------------------

1. Release the resets.
2. Write NODE_BASE, LEAF_BASE and ROOT_INDEX over AHB-Lite. Each write waits
   while the previous one is still on its way to the core (STATUS bit 0).
3. Send rays. ``ray_ready`` rises once the core holds the configuration.

The configuration is changed only while the unit is idle. After a core reset
alone, the core fetches the values again by itself.

Memory BIST
-----------

BIST runs only through the TAP. ``trst_n`` is released with ``tck`` stopped or
low, and the controller leaves Test-Logic-Reset on the first rising edge with
``tms`` low. The core clock and reset must be running and released, because
the March runs at ``core_clk``.

1. Select BIST_CTRL (instruction 1000) and shift in 1, the start bit. It takes
   effect on the falling edge of ``tck`` in Update-DR.
2. The unit lowers ``ray_ready``, finishes the rays in flight and runs March C-
   on every memory at once. The L1, the triangle unit and the cluster must keep
   answering until the rays have drained. With no ray in flight the run takes
   1,283 ``core_clk`` cycles from its first March operation.
3. Select BIST_STATUS (instruction 1001) and shift out 29 bits until ``done``
   (bit 0) is 1. Bits 12 to 1 are the fail bits and bits 28 to 13 the cycle
   count, both valid while ``done`` is 1.
4. Shift 0 into BIST_CTRL to give the memories back to the lanes. A TAP reset
   also ends the run.

=================  =========  ======================
BIST_STATUS bit    Fail bit   Memory
=================  =========  ======================
1                  0          lane 0 node memory
2                  1          lane 0 stack memory
3                  2          lane 0 ray memory
4                  3          lane 1 node memory
5                  4          lane 1 stack memory
6                  5          lane 1 ray memory
7                  6          lane 2 node memory
8                  7          lane 2 stack memory
9                  8          lane 2 ray memory
10 to 12           9 to 11    none, read 0
=================  =========  ======================

The table gives the BIST_STATUS bit of each memory. The memory instances are
``g_lane[n].u_lane.u_{node,stack,ray}_bank.u_ram``. The mapping of every bit
was shown on the final netlist (``make bist-macros``), one run with every
memory good and one with each memory faulty alone.

Scan
----

There are 24 chains between ``scan_in[i]`` and ``scan_out[i]``. Shift with
``test_mode`` and ``scan_en`` high and capture with ``test_mode`` high and
``scan_en`` low. The scan flip-flops drive only their inverted output, so a
chain inverts at some positions: the chain description gives the order, the
clock domain and the inversion parity of every position, and the lockup
latches. The flow writes it as ``scan_chains_cts.txt`` beside the final
database, after the chains are reordered for the clock skew of each hop. Every
chain ends in the core domain, and a chain that also holds fabric registers
begins with them and passes to the core through a lockup latch. Each chain
serves one strip of flops across the die, and its ``scan_in`` and
``scan_out`` stand together on the south edge under that strip, in the order
of the strips from west to east.

Pins and budgets
----------------

=========================  ======  ================================================
Interface                  Side    Budget at the pins (input and output delay)
=========================  ======  ================================================
ray and completion ports   west    445 ps, lower half of the edge
node request and response  north   610 ps
leaf request and return    east    500 ps, lower half of the edge
AHB-Lite                   south   half the ``fabric_clk`` period
TAP                        south   half the ``tck`` period; ``tdo`` from the
                                   falling edge
scan and test pins         south   half the shift period
clocks and resets          south
=========================  ======  ================================================

The delays count from the mean clock arrival at the block's registers. The
pins of the routed block (run r43) stand as follows.

=====  =====  =====  ==============================================================
Side   Layer  Pins   Ports
=====  =====  =====  ==============================================================
west   M6     310    ``ray_*`` (266) and ``result_*`` (44), in the lower half
north  M5     562    ``node_req_*`` (41) and ``node_rsp_*`` (521)
east   M6     345    ``leaf_req_*`` (302) and ``leaf_rsp_*`` (43), in the lower half
south  M5     152    AHB-Lite (``h*``, 93), TAP with ``tck`` and ``trst_n`` (5),
                     ``scan_in`` (24), ``scan_out`` (24), ``scan_en``,
                     ``test_mode``, ``core_clk``, ``fabric_clk``, ``core_rst_n``
                     and ``fabric_rst_n``
=====  =====  =====  ==============================================================

Every functional input and output meets a register inside the block, with
three exceptions that fan out further: the ready inputs ``leaf_req_ready``, ``node_req_ready`` and
``result_ready`` reach 317, 73 and 53 registers through the pop logic of their
queues, and ``hrdata`` comes from the AHB registers through the read
multiplexer (up to 11 registers a bit). Their budgets were met at sign-off all
the same (figures from the routed layout of run r43, ``make port-clocks``). In
release 2.1 the read multiplexer also decodes CONFIG, whose bits are constants
on ``hrdata`` bits that it already drove, so no register is added to these
paths.

Clock arrival at the port registers
-----------------------------------

The port budgets count from the mean clock arrival at the block's registers,
so the parent needs the insertion delay of each clock at the registers behind
the ports. ``make port-clocks`` measures it on the routed block from the DEF,
the SPEF of the views and the functional constraints, one corner a session
(``scripts/port_clocks.tcl``). The figures are late arrivals of the active edge
at the register clock pins, from the clock port, with the constraints' 5%
derate, so the underated insertion is about 5% lower. The layout of release
2.1 (run r43) gave the following (ps).

==============  ================  =========  =========================  =========================
Clock           Ports             Registers  Slow: min / mean / max     Fast: min / mean / max
                                             (skew)                     (skew)
==============  ================  =========  =========================  =========================
``core_clk``    west (ray,        320        342.9 / 346.4 / 372.0      205.2 / 207.7 / 220.9
                completion)                  (29.1)                     (15.7)
``core_clk``    north (node)      594        322.7 / 340.8 / 372.1      189.8 / 204.9 / 221.5
                                             (49.4)                     (31.7)
``core_clk``    east (leaf)       403        344.3 / 352.4 / 379.3      203.8 / 212.8 / 224.6
                                             (35.0)                     (20.9)
``core_clk``    ``core_rst_n``    2          368.4 / 368.5 / 368.5      220.1 / 220.1 / 220.2
                                             (0.1)                      (0.1)
``core_clk``    all functional    1,319      322.7 / 345.7 / 379.3      189.8 / 208.1 / 224.6
                                             (56.5)                     (34.8)
``fabric_clk``  AHB-Lite,         116        70.0 / 70.7 / 71.3         39.8 / 40.5 / 41.0
                ``fabric_rst_n``             (1.3)                      (1.2)
``tck``         TAP               46         119.2 / 119.8 / 120.4      65.1 / 65.5 / 66.0
                                             (1.2)                      (0.9)
==============  ================  =========  =========================  =========================

The scan and test inputs reach their 45 registers at 343.0 to 380.4 ps (slow)
and 206.4 to 227.1 ps (fast) of ``core_clk``. The constraints hand the parent the same
reference as ``-reference_pin`` on a register near the mean, and the timing
models carry the insertion delay in their clock-to-output arcs.

Power
-----

Signals use M1 to M7. The block's grid has M8 and M9 straps for the bumps above
it, which stand on a 50 um pitch in a checkerboard of VDD and VSS, the first
(VDD) at (25, 25) um from the block's lower-left corner. M8 runs across and M9
up the block, both as 1.6 um straps in VDD and VSS pairs on a 6.25 um pitch.
The VDD strap nearest a bump line is centred 1.5625 um before it, so that two
straps of each net lie under every bump pad. M7 straps on a 12.5 um pitch carry
only the via stacks down to the M6 and M5 stripes and the M1 and M2 rails. The
memories' M4 supply pins meet the M5 stripes above them.

The bump plan of the drop check (``signoff/rtu.bumps.toml``) feeds each bump at
five points on each of the two M9 straps of its net under the pad, at most
6 um from the bump's centre, which assumes a pad of about 16 um. Its 90 VDD
and 90 VSS points are generated from the final DEF's straps by
``scripts/bump_sources.py``, and ``make bumps`` checks the committed copy
against the die.

The workload run of the testbench is the peak workload (dense box warps,
every bank busy in each of its slots, node fills at full rate). On the layout
of release 2.1 (run r43) sign-off computes 83.3 mW for it at the typical
corner (0.7 V), so each rail carries about 119 mA, VDD in and VSS out. At 1.25
times that power, 104.1 mW, each rail carries about 149 mA.

==========================  ==========  ==========  ==========  ==========
Rail                        Drop at     Share of    Drop at     Share of
                            workload    0.7 V       1.25 times  0.7 V
==========================  ==========  ==========  ==========  ==========
VDD                         7.62 mV     1.09%       9.5 mV      1.36%
VSS                         7.53 mV     1.08%       9.4 mV      1.34%
==========================  ==========  ==========  ==========  ==========

The figures at 1.25 times are the workload's scaled with the current, since a
static drop is linear in it (run r43, estimates). Release 2.0's layout (run
r36) gave 1.20% and 1.07% at the workload.

The drop limit of 3% at 1.25 times the peak workload's power is the whole
supply path's. The block takes 2.4% of it at the workload's own power, which
is the same drop scaled to the workload's current, and leaves the rest to the
bumps and the package. The figures of the release run are in the chapter
"Runs"; every memory counts 3 mW, and the memories' power rests on their
typical-only model, so the power and drop are estimates.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/rtu/views/`` from
the final routed database (``6_final.odb``), its GDS and the scan chain
description that the clock tree step leaves beside it. Each view is read back
as soon as it is written, and a view whose read-back fails is removed, so the
target stops at the first view that fails. The target is incremental, and a
view is written again only when one of its inputs has changed. Most of a
run is the flat timing that measures the timing models' tables (below). A
whole run took 16 to 18 minutes at ``rtu`` (run r44), and the three timing
models alone took 18 minutes at ``rtu4`` (run r4-18).
``make views-manifest`` prints the size and SHA-256 of every view as a table
for the run record (``build/rtu/views/manifest.rst``).

.. list-table::
   :header-rows: 1
   :widths: 14 18 34 34

   * - View
     - File
     - Made by
     - Read back
   * - Layout
     - ``rtu.gds``
     - a copy of the final GDS
     - the only top cell is ``rtu``, its bounding box equals the DEF's die,
       and it has shapes on M9 (KLayout's Python module). Sign-off runs DRC
       and LVS on the same GDS
   * - Abstract
     - ``rtu.lef``
     - OpenROAD's ``write_abstract_lef -bloat_occupied_layers``
     - one pin for every port, each signal pin on the layer of its pin in the
       layout, M1 to M7 blocked, VDD and VSS on M9 only, and every feed point
       of the bump plan (``signoff/rtu.bumps.toml``) on an M9 shape of its own
       net's pin
   * - Timing models
     - ``rtu_slow.lib``, ``rtu_typical.lib``, ``rtu_fast.lib``
     - the router's ``write_timing_model``, one session for each corner (SS,
       TT and FF cell libraries); then the late clock-to-output tables and
       the setup and hold tables of the inputs are measured by flat timing of
       the routed block, two sessions a corner (``flow/views_late.tcl``,
       ``scripts/model_late_tables.py``)
     - one pin for every port, a clock-to-output arc at every output, a setup
       check at every input that the functional mode times, and a
       clock-to-output delay above zero at ``result_valid``, on the writer's
       model and again on the final one
   * - Parasitics
     - ``rtu.spef``
     - extraction of the routed wires with the platform's rules
     - read onto the routed netlist in every corner's session, where only
       drivers without a load may lack parasitics
   * - Netlist
     - ``rtu.v``
     - the final netlist with scan and BIST, without taps, fillers and
       decaps
     - no physical-only cell, scan flip-flops and the BIST present, every
       cell linked to the slow Liberty by Yosys
   * - Constraints
     - ``rtu_func.sdc``, ``rtu_shift.sdc``, ``rtu_capture.sdc``,
       ``rtu_bist.sdc``
     - OpenSTA's ``write_sdc``, after the committed mode file is read on the
       routed database with its parasitics and the built tree, one session
       for each mode (``flow/views_sdc.tcl``)
     - a fresh session at the slow corner reads the netlist, the SPEF and the
       written file, which must source nothing and raise no warning, and must
       give the committed file's worst setup and hold slack to 1 ps and the
       same number of constrained endpoints (``flow/views_timing.tcl``)
   * - Scan chains and test protocol
     - ``rtu.stil``
     - ``scripts/write_stil.py``, from ``scan_chains_cts.txt`` and the
       periods of the shift and capture mode files
     - ``scripts/check_stil.py`` parses the file and compares each chain's
       ports, length, cells in order, inversions, lockup latches and output
       inversion with the chain description and with the chain traced through
       the SI pins of the netlist. It also checks the periods and the pins
       that each procedure holds

Each read-back was seen to fail once on a damaged input or a damaged copy of
its view.

Abstract
~~~~~~~~

The abstract blocks every layer that the block uses over the whole outline
(M1 to M9 and the threshold-voltage layers), so the parent routes nothing
across the block. Signal pins are at the edges, on M6 at the west and east
edges and on M5 at the north and south edges. VDD and VSS are pins on the M9
straps, where the bumps land. The M8 straps lie under the M8 obstruction,
because the parent reaches the grid only through the bumps. The abstract
states no symmetry, so a parent that mirrors the block must allow it in its
own copy.

Timing models
~~~~~~~~~~~~~

Each model is written in a session that holds only its own corner's
libraries. With several corners loaded, the fast model would take the slow
corner's clock-to-output and hide hold misses at the parent. The session reads
the SPEF, the functional constraints (``test_mode`` and ``scan_en`` held low)
and propagates the clocks. It sets the Tcl variable ``skip_port_drivers`` to 1,
which makes ``rtu_ports.sdc`` leave out its port drivers, because the model
would count the clock port's driver into every arc and the parent adds its
own. The other sessions leave the variable unset, so the drivers stay.

The clock-to-output arcs count from the block's clock pin and contain the
clock tree's insertion delay, which the clock-tree-path arcs of each clock
state as well. A parent timed with ideal clocks subtracts it, as OpenSTA does.
The delays carry no derate, while the setup and hold checks carry the block's
own 5% derates. The parent therefore applies its derates to the delays and its
own clock uncertainty to the checks.

The writer keeps fewer points in a late table than it computes and raises
each late table as a whole by the largest shortfall of interpolation at the
points that it leaves out, up to 1.18 ps above flat timing at its own points
on the layout of run r36, while reading short by more than its shift in the
middle of some cells (record "Release 2.0", section "Timing models against
flat timing"). The views therefore replace the late clock-to-output tables of
every output: flat timing of the routed block, one corner a session,
without derates and with the inputs of a gate taken one by one as below,
measures them at 14 clock slews from 0 to the table's
largest and at loads from the net's own to the table's largest, through the
kit's load points and their geometric means, and at the middle of every cell
of that grid. Each table takes the grid's delays and is raised by its own
largest shortfall at the middles, so that no late delay reads short of flat
timing at a point measured. On the views of run r44 the shifts are 0 to
0.49 ps at the slow corner (mean 0.04 ps), up to 0.31 ps at the typical and
0.22 ps at the fast; each model's log ``late_CORNER_shifts.txt`` lists them.

The writer's setup and hold tables come from the router's own timing of the
block, which takes the inputs of a gate that share a net as switching
together. Where such a gate lies on a path from an input, its merged slew
differs from that of sign-off's timer, which takes the inputs one by one, and
a check can stand a picosecond or more from flat timing at every point of its
table. The views therefore also replace the setup and hold tables of every
input, rise and fall, against the clock and edge that the writer gave them.
Flat timing, one session a corner, with the inputs of a gate taken one by one
and with the functional constraints' derates, measures each figure as the
model check takes it, worst over the endpoints of the port: the data delay
from the port, less (setup) or plus (hold) the clock latency of the capturing
register, plus the library check, with no port delay and no uncertainty. Each
input starts at its clock's edge with no delay, and every input takes the same
slew, so one timing update serves all ports. The resets reach their registers
only under their delay bounds, and their recovery checks are taken from those
paths with the register's clock latency. The grid has 19 clock slews from 0
to 280 ps and the table's largest, and 21 data slews from 0 to 280 ps and the
port's largest, with steps of 5 ps at the low end and points where the tables
bend (the docstring of ``scripts/model_late_tables.py`` gives the points and
how they were chosen). Each table takes the grid's figures and is raised by
its own largest shortfall at the middles of its cells, where a setup or hold
figure that reads below flat timing is short. Each model's log
``constraint_CORNER_shifts.txt`` lists the shifts. On the views of run r44
they are at most 0.16 ps at the slow corner (mean 0.03 ps), 0.13 ps at the
typical and 0.11 ps at the fast. At the slow corner the writer's tables had
stood from 9.9 ps below flat timing (the setup of ``leaf_rsp_valid``) to
11.8 ps above it (the setup of ``hwdata[12]``) at their own points, and 500 of
them read more than 0.5 ps below it at some point. Early arcs, transitions and
clock tree arcs are the writer's.

``make views-check`` compares the slow model with flat timing of the netlist
and the SPEF at two ports, in OpenROAD with the functional constraints
(``scripts/model_check.sh``), and allows 0.5 ps. On the views of run r44 the
clock-to-output at ``result_valid`` with no external load lies within 0.19 ps
of the flat arrival without the derate, and the setup and hold checks of
``ray_valid`` within 0.13 ps of the flat ones with the derates:

==================================  ============  ============  ========  ==========
Figure (slow, ps)                   Flat,         Flat,         Model     Model
                                    derated       underated               against
==================================  ============  ============  ========  ==========
``result_valid`` rise late          566.55        539.57        539.61    underated
``result_valid`` fall late          558.62        532.02        532.14    underated
``result_valid`` rise early         486.21        511.80        511.62    underated
``result_valid`` fall early         478.16        503.33        503.14    underated
``ray_valid`` rise setup            -157.60       -180.16       -157.48   derated
``ray_valid`` fall setup            -164.70       -187.51       -164.57   derated
``ray_valid`` rise hold             278.52        256.43        278.50    derated
``ray_valid`` fall hold             266.07        243.03        266.03    derated
==================================  ============  ============  ========  ==========

The late arcs stand 0.04 and 0.12 ps after flat timing. With the writer's
own setup and hold tables, the same layout gave +1.04 ps at the fall hold of
``ray_valid``, and the check failed.

The models cover the functional mode only. Scan shift, capture and BIST are
timed flat at the parent, from the netlist, the SPEF and the mode's
constraints. The crossing bounds between the clocks end at a clock, and the
model leaves such exceptions out. No port of the block has checks or arcs
against more than one clock, so this changes no port arc. The memories have a
typical view only and are read at every corner, so the figures of paths
through them, among them the minimum period, are estimates.

``make views-figures`` reads the figures below from the three models
(``scripts/views_figures.py``), here from the views of run r44. They are at
zero input slew and the least load of the tables (10.39 fF at
``result_valid``, its own pin and wire). The clock-to-output is that of
``result_valid``, and the setup and hold checks are those of ``ray_valid``,
each the worse of rise and fall. The insertion delay is that of ``core_clk``,
from the least of its early clock-tree-path arcs to the greatest of its late
ones, over both edges. The minimum period is the model's minimum period check
on the ``core_clk`` pin, an estimate because it may rest on memory paths.

=======  ==============  ===============  ===============  ======  =====  ===========
Corner   Insertion (ps)  Clock to output  Clock to output  Setup   Hold   Minimum
                         early (ps)       late (ps)        (ps)    (ps)   period (ps)
=======  ==============  ===============  ===============  ======  =====  ===========
slow     256.5 to 368.3  503.1            539.6            -157.5  278.5  1,074.4
typical  191.2 to 276.4  361.5            383.2            -127.3  210.8  759.8
fast     154.1 to 224.2  280.9            295.1            -107.5  175.5  649.1
=======  ==============  ===============  ===============  ======  =====  ===========

Constraints
~~~~~~~~~~~

Each mode's file stands alone. It holds the clocks and their propagation,
the uncertainty, the derates, the case analysis, the crossing and reset
exceptions with the reason of each as a comment above it, the port loads and
driving cells, and the port delays. The committed mode files reach the same
constraints through ``constraints/rtu_clocks.sdc``,
``constraints/rtu_ports.sdc`` and the sign-off command's ``at_mean_arrival``,
which a parent does not have. Where the timer merges exceptions of equal kind
and value into one command, the comments above it give the reason of each.

The port delays keep the ``-reference_pin`` form. Each counts from the clock
pin of the register nearest the mean arrival of its clock, so it follows the
tree's latency at whichever corner the parent times, where a number would hold
at one corner only. The register is chosen at the slow corner. At the fast
corner the committed files choose their own register, whose latency can differ
by about a picosecond. On the views of run r44 the written files gave exactly
the committed files' worst slacks and constrained endpoints at the slow corner
(functional mode, in the router's timing: setup +36.6 ps, hold +17.2 ps,
45,741 endpoints). The fast
corner was compared on the database of run r9 only, where the written files
gave the same worst hold slack and a worst setup slack 0.96 ps lower. The driving cell (``BUFx2_ASAP7_75t_L``) is named without
its library, so that the line holds at every corner.

The four files of run r9 were also read without a warning by OpenSTA 3.1 on
its own, with the netlist and the slow libraries; this was not repeated on
later views. The timing models are not
written from these files but from the committed functional file, without the
port drivers, as described above.

Scan chains and test protocol
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rtu.stil`` gives the chains and their protocol in STIL (IEEE 1450), without
patterns. Each chain lists its cells from scan input to scan output by their
instance names in the flat netlist, with ``ScanLength``, ``ScanIn``,
``ScanOut`` and ``ScanInversion``, the inversion from scan input to scan
output. A ``!`` before a cell marks a cell that holds the complement of the
cell before it, because each scan flip-flop feeds the next one from QN. A
comment at its place in the list names each lockup latch and its clock, and a
comment above each chain gives its clock domains in order. Every chain ends in
the core domain. In run r43, chains 5, 6 and 7 begin with fabric registers and
pass to the core through their lockup latch.

The test setup and every procedure hold ``test_mode``, ``core_rst_n`` and
``fabric_rst_n`` at 1 and ``tck`` and ``trst_n`` at 0, which keeps the TAP in
reset.

========================  ========  ===========  ===============================
Procedure                 Period    ``scan_en``  Clocks
========================  ========  ===========  ===============================
``test_setup`` (macro)    10 ns     0            low
``load_unload``           10 ns     1            ``core_clk`` and ``fabric_clk``
                                                 pulsed in phase in every shift
``capture``               1.111 ns  0            low
``capture_core_clk``      1.111 ns  0            ``core_clk`` pulsed once
``capture_fabric_clk``    2 ns      0            ``fabric_clk`` pulsed once
========================  ========  ===========  ===============================

Inputs change at the start of each cycle and outputs are strobed at a fifth
of it. A pulsed clock is high from a quarter to three quarters of the cycle,
with the duty cycle of the mode files' clocks. Capture pulses one clock at its
functional period, because the two domains are asynchronous outside shift.

Four-lane variant ``rtu4``
--------------------------

``rtu4`` has the ports, port sides, budgets, clocks, modes and test scheme of
``rtu``, and everything above holds for it except what this section gives. Its
views are named ``rtu4`` (``rtu4.gds``, ``rtu4.lef``, ``rtu4_slow.lib`` and so
on, written into ``build/rtu4/views/`` by ``make LEVEL=rtu4 views``), and their
top cell and Liberty cell are ``rtu``, as in ``rtu``'s views. A chip therefore
carries one variant or the other, never both under one name. The figures of
this section are those of release 2.1, from the release run r4-17 (record
"Release 2.1"), unless they name another run.

Node response credits
~~~~~~~~~~~~~~~~~~~~~

The node response pool has ten entries, so after a core reset
``node_rsp_credit`` is high for ten consecutive cycles, where ``rtu`` grants
eight (chapter "Interface and behaviour", node response port). The L1 must
count up to ten credits. The four-state check of r4-17's final netlist saw
``node_rsp_credit`` high for ten cycles after reset.

BIST fail bits
~~~~~~~~~~~~~~

BIST_STATUS has the same 29 bits. All twelve fail bits name a memory: bits 10,
11 and 12 of BIST_STATUS (fail bits 9, 10 and 11) are lane 3's node, stack and
ray memories, which read 0 in ``rtu``. Every bit was shown on the final netlist
of r4-17 (``make LEVEL=rtu4 bist-macros``): with every memory good the run
reported no fail bit, and with each memory faulty alone exactly its own bit
(fail mask 001 to 800), after 1,283 cycles in each run.

Pins
~~~~

The die is 258.876 by 215.730 um. The pins stand on the same sides and layers
as ``rtu``'s, with the same counts:

=====  =====  =====  ==============================================================
Side   Layer  Pins   Ports
=====  =====  =====  ==============================================================
west   M6     310    ``ray_*`` (266) and ``result_*`` (44), in the lower half
north  M5     562    ``node_req_*`` (41) and ``node_rsp_*`` (521)
east   M6     345    ``leaf_req_*`` (302) and ``leaf_rsp_*`` (43), in the lower half
south  M5     152    AHB-Lite, TAP, scan, ``scan_en``, ``test_mode``, clocks and
                     resets, as in ``rtu``
=====  =====  =====  ==============================================================

Clock arrival at the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make LEVEL=rtu4 port-clocks`` on the routed layout of r4-17 gave these late
arrivals (ps, with the constraints' 5% derate, as for ``rtu`` above):

==============  ================  =========  =========================  =========================
Clock           Ports             Registers  Slow: min / mean / max     Fast: min / mean / max
                                             (skew)                     (skew)
==============  ================  =========  =========================  =========================
``core_clk``    west (ray,        320        333.2 / 349.5 / 353.5      193.7 / 210.4 / 214.9
                completion)                  (20.3)                     (21.2)
``core_clk``    north (node)      594        311.5 / 327.9 / 345.4      180.0 / 196.0 / 208.3
                                             (33.9)                     (28.3)
``core_clk``    east (leaf)       403        327.8 / 333.8 / 350.4      187.0 / 194.4 / 207.8
                                             (22.6)                     (20.8)
``core_clk``    ``core_rst_n``    2          339.9 / 340.0 / 340.0      202.3 / 202.3 / 202.3
                                             (0.1)                      (0.1)
``core_clk``    all functional    1,319      311.5 / 335.0 / 353.5      180.0 / 199.0 / 214.9
                                             (42.0)                     (34.9)
``fabric_clk``  AHB-Lite,         116        75.5 / 76.5 / 77.1         43.2 / 44.1 / 44.8
                ``fabric_rst_n``             (1.7)                      (1.6)
``tck``         TAP               46         121.3 / 122.7 / 123.7      67.4 / 69.5 / 72.1
                                             (2.4)                      (4.6)
==============  ================  =========  =========================  =========================

The scan and test inputs reach their 45 registers at 329.1 to 357.8 ps (slow)
and 189.0 to 214.0 ps (fast) of ``core_clk``.

Power and bumps
~~~~~~~~~~~~~~~

The grid and the bump scheme are ``rtu``'s. The bump plan of ``rtu4``
(``signoff/rtu4.bumps.toml``, generated from the final DEF by ``make LEVEL=rtu4
bumps``) feeds 100 VDD and 100 VSS points, five on each of the two M9 straps
of its net under each bump. On the layout of r4-17 sign-off computes 109.9 mW
for the peak workload at the typical corner (0.7 V), so each rail carries
about 157 mA; at 1.25 times that power, 137.4 mW, about 196 mA.

==========================  ==========  ==========  ==========  ==========
Rail                        Drop at     Share of    Drop at     Share of
                            workload    0.7 V       1.25 times  0.7 V
==========================  ==========  ==========  ==========  ==========
VDD                         11.9 mV     1.70%       14.9 mV     2.13%
VSS                         8.7 mV      1.24%       10.9 mV     1.55%
==========================  ==========  ==========  ==========  ==========

The figures at 1.25 times are the workload's scaled with the current (run r4-17,
estimates). The largest drops lie over lane 3's node memory (VDD) and stack
memory (VSS), near the east edge. The four lanes draw 1.32 times the power of
``rtu`` on 1.31 times its die area (runs r4-17 and r43).

Timing models
~~~~~~~~~~~~~

``make LEVEL=rtu4 views-figures`` reads these figures from the three models
(the insertion delay is that of ``core_clk`` over all its arcs, at zero input
slew; clock to output at ``result_valid`` with the least load; setup and hold
at ``ray_valid``; the minimum period is an estimate, because it may rest on
memory paths):

=============  ==============  ===============  ===============  =====  =====  ===========
Model          Insertion (ps)  Clock to output  Clock to output  Setup  Hold   Minimum
                               early (ps)       late (ps)        (ps)   (ps)   period (ps)
=============  ==============  ===============  ===============  =====  =====  ===========
rtu4_slow      238.7 to 349.1  556.3            587.7            37.2   138.8  1,056.9
rtu4_typical   174.6 to 262.1  394.4            414.1            24.9   99.9   757.2
rtu4_fast      137.2 to 213.2  303.1            316.8            15.9   80.7   631.1
=============  ==============  ===============  ===============  =====  =====  ===========

The figures are those of the views of run r4-18, written from the layout of
the release run r4-17.

``make LEVEL=rtu4 views-check`` compares the slow model with flat timing of the
routed netlist and its SPEF at ``result_valid`` and ``ray_valid``. On the views
of r4-18 every figure lies within 0.19 ps: the late clock-to-output at
``result_valid`` 0.19 ps (rise, 587.70 against 587.51 ps) and 0.12 ps (fall)
after flat timing, the early arcs within 0.06 ps and the checks at
``ray_valid`` within 0.12 ps. The late tables' shifts are 0 to 0.25 ps at the
slow corner (mean 0.04 ps), 0.15 ps at the typical and 0.11 ps at the fast,
and the setup and hold tables' shifts 0.25, 0.19 and 0.16 ps. At the slow
corner the writer's setup and hold tables had stood from 15.2 ps below flat
timing (the setup of ``node_rsp_data[329]``) to 6.9 ps above it at their own
points, and 755 of them read more than 0.5 ps below it at some point.

Known deviations and estimates
------------------------------

* The memories have a typical view only, read at every corner with a 10%
  derate. Paths through them, the minimum period in the timing models, their
  3 mW each of power and the static drop are estimates.
* The block synthesizes to about 85,000 cells, against the first estimate of
  about 48,000 in the plan, which was made before the RTL and left out most of
  the slab testers (chapter "Implementation plan", section "Cell count").
* ``leaf_req_ready``, ``node_req_ready`` and ``result_ready`` fan out to more
  than one register, and ``hrdata`` comes through the read multiplexer, as
  given under "Pins and budgets". Their budgets are met.
* Sign-off runs the kit's DRC deck on a fifth of the die's 10 um windows in a
  run, not on the whole die. ASAP7 has no LVS deck, so LVS traces the GDS's
  metal and vias to the cells' pins and extracts no device.
* The drop assumes a bump pad of about 16 um, with feed points within 6 um of
  the bump's centre.
* The timing models cover the functional mode only.
* The STIL file holds the chains and the protocol, without patterns.
* The routed block of release 2.1 holds 1,687 hold buffers (run r43), against
  1,759 in release 2.0, 1,946 in release 1.1 and 10,147 in release 1.0. Their causes and the fixes
  are in the run records "Hold buffers", "Release 1.1" and "Release 2.0".
* The timing models' late clock-to-output tables and the setup and hold
  tables of the inputs are measured at their points and at the middles of
  their cells, and each is raised by its largest shortfall there; a table may
  read short of the block between those points, which was not measured. The
  setup and hold tables are measured with every input at the same slew.
* The timing models of release 2.0 keep the writer's setup and hold tables.
  On release 2.1's layouts such tables read up to 9.9 ps (``rtu``) and 15.2 ps
  (``rtu4``) below flat timing at some inputs, so a parent timed with release
  2.0's models may see optimistic setup and hold margins there. Release 2.0's
  own models were not measured against flat timing at every input.
* Sign-off's DRC covered 221 of ``rtu``'s 437 windows and 247 of ``rtu4``'s
  572 on release 2.1's layouts, in the release runs and further draws (record
  "Release 2.1", section "DRC draws of the new layouts").
