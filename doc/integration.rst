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
* ``core_rst_n`` may be asserted and released at any time. The L1 and the
  triangle unit of the cluster must discard what they hold for the unit under
  the same reset.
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
latches.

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
it, which stand on a 50 um pitch in a checkerboard of VDD and VSS, the first at
(25, 25) um from the block's lower-left corner. The block's static drop stays
within its own share of 3% at 1.25 times the peak workload's power.

Hand-off views
--------------

The routed GDS, the LEF abstract, Liberty views for the slow and fast corners,
the final netlist with scan and BIST, the SPEF and the constraints of every mode
are built by the Makefile once the layout reaches routing. At this stage of the
project the flow ends at placement, and none of these views exist yet.
