Integration notes
=================

The block is placed 96 times in the GPU, once per shader cluster. This chapter
gives what the top level must provide around it. The behaviour at the ports is
specified in the chapter "Interface and behaviour", and the timing targets in
the chapter "Implementation plan".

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
  ``fabric_clk``, as an AHB-Lite HRESETn is. The slave samples it directly to
  hold a transfer that arrives in the first cycles after the release.
* ``core_rst_n`` may be asserted and released at any time, and is held low
  for at least eight ``core_clk`` cycles also when it is asserted alone. The
  L1 and the triangle unit of the cluster must discard what they hold for the
  unit under the same reset.
* ``trst_n`` is held low in functional use. It resets the TAP asynchronously,
  also with ``tck`` stopped.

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

1. Select BIST_CTRL (instruction 1000) and shift in 1 (the start bit).
2. The unit lowers ``ray_ready``, finishes the rays in flight and runs March C-
   on every memory at once, in about 1,300 core cycles. The L1, the triangle
   unit and the cluster must keep answering until the rays have drained.
3. Select BIST_STATUS (instruction 1001) and shift out 29 bits until ``done``
   is 1. A fail bit of 1 names a faulty memory.
4. Shift 0 into BIST_CTRL to give the memories back to the lanes.

Scan
----

There are 24 chains between ``scan_in[i]`` and ``scan_out[i]``. Shift with
``test_mode`` and ``scan_en`` high and capture with ``test_mode`` high and
``scan_en`` low. The scan flip-flops drive only their inverted output, so a
chain inverts at some positions: the chain description gives the order, the
clock domain and the inversion parity of every position, and the lockup
latches. The flow writes it as ``scan_chains_cts.txt`` beside the final
database, after the chains are reordered by clock leaf. Every chain ends in
the core domain, and a chain that also holds fabric registers begins with
them and passes to the core through a lockup latch.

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

The delays count from the mean clock arrival at the block's registers. Every
functional port is registered inside the block. The west and east pins are on
M6, the north and south pins on M5.

Power
-----

Signals use M1 to M7. The block's grid has M8 and M9 straps for the bumps above
it, which stand on a 50 um pitch in a checkerboard of VDD and VSS, the first
(VDD) at (25, 25) um from the block's lower-left corner. The straps come in
VDD and VSS pairs on a 12.5 um pitch, 3.2 um wide, with the VDD strap centred
3.125 um before each bump line and the VSS strap 3.125 um after it, so one strap
of each net lies under every bump pad. The sign-off drop is computed with five
feed points on that strap within 6 um of the bump's centre. The block's static
drop stays within its own share of 3% at 1.25 times the peak workload's power.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/views/`` from
the final routed database. Each view is read back as soon as it is written, and
the target stops at the first check that fails.

.. list-table::
   :header-rows: 1
   :widths: 14 18 34 34

   * - View
     - File
     - Made by
     - Checked by
   * - Layout
     - ``rtu.gds``
     - a copy of the final GDS
     - not checked by this target; sign-off runs DRC and LVS on the
       layout's GDS
   * - Abstract
     - ``rtu.lef``
     - OpenROAD's ``write_abstract_lef -bloat_occupied_layers``
     - read back: one pin for every port, each signal pin on the layer of
       its pin in the layout, M1 to M7 blocked
   * - Timing models
     - ``rtu_slow.lib``, ``rtu_typical.lib``, ``rtu_fast.lib``
     - OpenROAD's ``write_timing_model``, one session for each corner (SS,
       TT and FF cell libraries)
     - read back: one pin for every port, a clock-to-output arc at every
       output, a setup check at every input that the functional mode times,
       and a clock-to-output delay above zero at ``result_valid``
   * - Parasitics
     - ``rtu.spef``
     - extraction of the routed wires with the platform's rules
     - read back onto the routed netlist in every corner's session, where
       only drivers without a load may lack parasitics
   * - Netlist
     - ``rtu.v``
     - the final netlist with scan and BIST, without taps, fillers and
       decaps
     - no physical-only cell, scan flip-flops and the BIST present, every
       cell linked to the slow Liberty by Yosys
   * - Constraints
     - ``constraints/rtu_func.sdc``, ``rtu_shift.sdc``, ``rtu_capture.sdc``,
       ``rtu_bist.sdc``, with ``rtu_clocks.sdc`` and ``rtu_ports.sdc``
     - the committed files, copied unchanged
     - the functional mode is read from the copies by every timing-model
       session; the other three modes are not read by this target

Each check was seen to fail once on a damaged copy of its view.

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
own clock uncertainty to the checks. This was compared with flat timing of the
same layout at the slow corner at two ports only. The clock-to-output at
``result_valid`` with no external load is the flat arrival without the 5%
derate (673.4 ps against 706.6 ps), and the setup and hold checks of
``ray_valid`` equal the flat ones with derates (-38.2 ps and 206.7 ps).

The models cover the functional mode only. Scan shift, capture and BIST are
timed flat at the parent, from the netlist, the SPEF and the mode's
constraints. The crossing bounds between the clocks end at a clock, and the
model leaves such exceptions out. No port of the block has checks or arcs
against more than one clock, so this changes no port arc. The memories have a
typical view only and are read at every corner, so the figures of paths
through them, among them the minimum period, are estimates.

The figures below are from the routed layout of run r1, at zero input slew
and the least load of the tables (10.24 fF at ``result_valid``, its own pin
and wire). The clock-to-output is that of ``result_valid``, and the setup and
hold checks are those of ``ray_valid``, each the worse of rise and fall. The
insertion delay is that of ``core_clk``.

=========  ==============  ===============  ===============  ======  ======
Corner     Insertion (ps)  Clock to output  Clock to output  Setup   Hold
                           early (ps)       late (ps)        (ps)    (ps)
=========  ==============  ===============  ===============  ======  ======
slow       307.6 to 351.0  638.9            673.4            -38.2   206.7
typical    224.0 to 260.0  464.0            486.2            -44.0   158.2
fast       176.7 to 210.1  362.9            380.9            -44.4   132.2
=========  ==============  ===============  ===============  ======  ======

The minimum period of ``core_clk`` in the models is 1,106.3 ps at the slow
corner, 797.8 ps at the typical one and 648.2 ps at the fast one (estimates,
because they may rest on memory paths).

Constraints
~~~~~~~~~~~

The mode files source ``constraints/rtu_clocks.sdc`` and
``constraints/rtu_ports.sdc`` by these relative paths, so they are copied with
them and read with ``build/views/`` as the working directory. ``rtu_ports.sdc``
sources the sign-off command's ``/opt/signoff/sdc.tcl``, which places the port
budgets at the mean clock arrival of the registers. A parent that reads the
constraints elsewhere needs that file, or its own ``at_mean_arrival``.
