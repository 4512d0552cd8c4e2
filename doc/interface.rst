Interface and behaviour
=======================

The ray traversal unit (``rtu``) takes rays from its shader cluster, walks a
compressed four-wide bounding volume hierarchy (BVH) whose nodes it fetches
from the cluster's L1, hands rays that reach a leaf to the triangle unit and
returns each finished ray with its nearest hit distance. This chapter gives
every port, format, register and rule that can be seen from outside the block,
in enough detail to build a checking testbench and a reference model from it.

``LANES`` is the number of SIMT lanes, 3 in ``rtu`` and 4 in the derivative
``rtu4``. It is taken from the define ``RTU_LANES``, and is 3 where that is not
defined. Software reads it from CONFIG (see `Identification`_). Each lane owns
64 rays, so the unit holds ``64 * LANES`` rays. All multi-bit fields are
little-endian: bit 0 is the least significant bit and the first field of a
table starts at bit 0.

Clocks and resets
-----------------

========================  =========  ==========================================
Port                      Direction  Description
========================  =========  ==========================================
``core_clk``              in         Core clock, 900 MHz (1.111 ns)
``core_rst_n``            in         Core reset, active low, asynchronous assert
``fabric_clk``            in         AHB-Lite clock, 500 MHz (2.0 ns)
``fabric_rst_n``          in         AHB-Lite reset, active low
``tck``                   in         Test clock, 50 MHz (20 ns)
``trst_n``                in         Test reset, active low, asynchronous
========================  =========  ==========================================

The three clocks are asynchronous to each other. ``core_rst_n`` and
``fabric_rst_n`` are asserted asynchronously and released inside the unit two
rising edges of their own clock after the pin rises. ``fabric_rst_n`` is
released synchronously with ``fabric_clk``, as an AHB-Lite HRESETn is, because
the slave also samples it directly (see `Fabric reset`_). At power-up both
resets are held low for at least eight cycles of each clock with both clocks
running. Each clock may run below its rated frequency, at any ratio to the
others. A core or fabric reset is then held low for at least eight cycles of
both ``core_clk`` and ``fabric_clk``. ``trst_n`` resets the test access port
(TAP) directly, also while ``tck`` is stopped. In functional
use the cluster holds ``trst_n`` low.

Number formats
--------------

Floating-point values are IEEE 754 binary32 (FP32). The cluster and the BVH
builder keep every FP32 field finite and normal or zero, with a magnitude in
[2^-60, 2^60] when nonzero. The inverse direction components are nonzero. The
result for other values is not specified.

Ray record (256 bits)
~~~~~~~~~~~~~~~~~~~~~

==========  ========  ========================================
Bits        Field     Description
==========  ========  ========================================
31:0        org_x     Origin x, FP32
63:32       org_y     Origin y, FP32
95:64       org_z     Origin z, FP32
127:96      inv_x     Inverse direction x, FP32, nonzero
159:128     inv_y     Inverse direction y, FP32, nonzero
191:160     inv_z     Inverse direction z, FP32, nonzero
223:192     t_min     Start of the ray interval, FP32
255:224     t_max     End of the ray interval, FP32
==========  ========  ========================================

The same layout is used on ``ray_data`` and ``leaf_req_ray``. On
``leaf_req_ray`` the ``t_max`` field holds the ray's current limit, which is
the nearest hit reported so far, or the original ``t_max`` before any hit.

Node record (512 bits)
~~~~~~~~~~~~~~~~~~~~~~

A node has a shared origin, one power-of-two scale for each axis and up to four
children, each with 8-bit quantized bounds and a child pointer.

==========  ===========  ==============================================
Bits        Field        Description
==========  ===========  ==============================================
31:0        base_x       Node origin x, FP32
63:32       base_y       Node origin y, FP32
95:64       base_z       Node origin z, FP32
103:96      exp_x        Scale exponent x, biased by 127
111:104     exp_y        Scale exponent y, biased by 127
119:112     exp_z        Scale exponent z, biased by 127
127:120     (reserved)   Zero
175:128     bounds0      Quantized bounds of child 0
223:176     bounds1      Quantized bounds of child 1
255:224     (reserved)   Zero
303:256     bounds2      Quantized bounds of child 2
351:304     bounds3      Quantized bounds of child 3
383:352     child0       Child pointer 0
415:384     child1       Child pointer 1
447:416     child2       Child pointer 2
479:448     child3       Child pointer 3
511:480     (reserved)   Zero
==========  ===========  ==============================================

Bits 255:0 are the node's first half and bits 511:256 its second half. The
first half holds all that the tests of children 0 and 1 need.

Each ``boundsN`` field holds six unsigned 8-bit values:

=======  ========  =======  ========
Bits     Field     Bits     Field
=======  ========  =======  ========
7:0      lo_x      31:24    hi_x
15:8     lo_y      39:32    hi_y
23:16    lo_z      47:40    hi_z
=======  ========  =======  ========

The child box on axis ``a`` is [base_a + lo_a * s_a, base_a + hi_a * s_a],
with the scale s_a = 2^(exp_a - 127). The builder keeps exp_a in [67, 179],
so that every scaled bound lies inside the number range above, and rounds the
quantized bounds outward so that the decoded box encloses the child.

Child pointer and stack entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ========  ==============================================
Bits     Field     Description
=======  ========  ==============================================
23:0     index     Node index, or leaf index when count is nonzero
27:24    count     Triangle count of a leaf, 1 to 15; 0 for a box node
30:28    (zero)
31       valid     Child present
=======  ========  ==============================================

A stack entry is the lower 28 bits of a child pointer: ``index`` and
``count``. The node address of a box entry is ``NODE_BASE + index * 64`` and the
address of a leaf entry is ``LEAF_BASE + index * 64``, both modulo 2^32. The
BVH root is a box node with index ``ROOT_INDEX``.

Reduced-precision arithmetic
----------------------------

The slab test works in a reduced-precision format (RP) with a sign, the FP32
exponent and 7 fraction bits, which matches the 8-bit quantized child bounds.
Every RP value is also an FP32 value whose 16 low bits are zero, and it travels
in that encoding. A nonzero RP value has a
magnitude in [2^-126, 2^128). Zero is always encoded as +0.

Two roundings are used. RD(v) is the largest RP value not above the exact real
number ``v``, and RU(v) the smallest RP value not below it. A nonzero ``v``
below 2^-126 in magnitude therefore rounds to 0 or to +-2^-126. Every operation
below computes its exact result from its (already rounded) operands and then
rounds once. Because each rounding moves a bound outward, the test never misses
a child whose decoded box exact arithmetic on the same FP32 inputs would hit.

Slab test of one child
~~~~~~~~~~~~~~~~~~~~~~

For each axis ``a`` in x, y, z, with ``org``, ``inv``, ``t_min`` and ``t_max``
from the ray record and the ray's current ``t_max``:

1. Once per node, ``rel_dn_a = RD(base_a - org_a)`` and
   ``rel_up_a = RU(base_a - org_a)``.
2. Once per ray visit, ``inv_dn_a = RD(inv_a)`` and ``inv_up_a = RU(inv_a)``.
3. The near plane is ``lo_a`` and the far plane ``hi_a`` when ``inv_a`` is
   positive, and the other way round when it is negative.
4. When ``inv_a`` is positive, ``d_near = RD(rel_dn_a + q_near * s_a)`` and
   ``d_far = RU(rel_up_a + q_far * s_a)``. When it is negative,
   ``d_near = RU(rel_up_a + q_near * s_a)`` and
   ``d_far = RD(rel_dn_a + q_far * s_a)``. Here ``q_near`` and ``q_far`` are
   the quantized values of the near and far planes.
5. ``t_near_a = RD(d_near * i)`` with ``i = inv_dn_a`` when ``d_near`` is zero
   or positive and ``i = inv_up_a`` when it is negative.
   ``t_far_a = RU(d_far * i)`` with ``i = inv_up_a`` when ``d_far`` is zero or
   positive and ``i = inv_dn_a`` when it is negative.
6. ``t_entry = max(t_near_x, t_near_y, t_near_z, t_min)`` and
   ``t_exit = min(t_far_x, t_far_y, t_far_z, t_max)``, compared as real numbers
   (-0 equals +0).
7. The child is hit when its pointer is valid and ``t_entry <= t_exit``.

``t_entry`` is the child's distance key. It is an RP value, or ``t_min`` when
``t_min`` is the largest of the four.

Traversal
---------

Each ray has a stack of up to nine entries, a depth, an overflow flag and a hit
flag. A new ray starts with one box entry, the root, and its hit and overflow
flags clear.

1. Fetch. The top entry is popped, and the node at its address is requested
   from the L1. When the response has been written into the unit, the ray waits
   for a box visit.
2. Box visit. The four children are tested against the ray's current
   ``t_max``. The hit children are pushed in order of decreasing distance key,
   so that the nearest is on top. Of two children with equal keys, the one with
   the lower child number counts as nearer.
3. Leaf. The top entry is popped and sent to the triangle unit with the ray.
   When the triangle unit reports a hit, the returned ``t`` becomes the ray's
   ``t_max`` and its hit flag is set. A return without a hit changes nothing.
4. After a visit or a leaf return the ray goes to fetch if the top entry is a
   box, to leaf if it is a leaf, and finishes if the stack is empty.

A push that would take the stack past nine entries first drops entries from the
bottom, as many as needed, and sets the ray's overflow flag. The finished ray
reports its ``t_max`` as ``result_t``, with its hit and overflow flags.

Each ray has at most one node request or leaf request outstanding, so its
result depends only on its record, the BVH and the triangle unit's answers, and
never on timing or on other rays.

Ray port (west)
---------------

====================  =====  ========================================================
Port                  Dir    Description
====================  =====  ========================================================
``ray_valid``         in     A ray is offered
``ray_ready``         out    The unit takes the ray at this edge if ``ray_valid``
``ray_id[7:0]``       in     Ray id: bits 7:6 select the lane, bits 5:0 the row
``ray_data[255:0]``   in     Ray record
====================  =====  ========================================================

A transfer happens at a rising edge of ``core_clk`` with ``ray_valid`` and
``ray_ready`` both high. The cluster picks the id. An id may be sent again once
the result of its earlier ray has been taken. A ray whose id is still in flight
is accepted and held in the input register until the earlier ray's result has
been taken, and ``ray_ready`` stays low meanwhile. An id whose lane field is
``LANES`` or more is not allowed.

``ray_ready`` is low while the core is in reset, until the core holds the
current configuration after a core reset (see `Configuration after a core
reset`_), and from a BIST start request until the BIST start bit falls again or
a core reset ends the request.

Completion port (west)
----------------------

========================  =====  ==================================================
Port                      Dir    Description
========================  =====  ==================================================
``result_valid``          out    A finished ray is offered
``result_ready``          in     The cluster takes it at this edge if ``result_valid``
``result_id[7:0]``        out    Ray id
``result_t[31:0]``        out    Final ``t_max``, FP32
``result_hit``            out    A leaf return reported a hit
``result_overflow``       out    The ray's stack overflowed at least once
========================  =====  ==================================================

Once raised, ``result_valid`` stays high with stable fields until taken.
Finished rays may come out in any order.

Node request port (north)
-------------------------

==========================  =====  ================================================
Port                        Dir    Description
==========================  =====  ================================================
``node_req_valid``          out    A node request is offered
``node_req_ready``          in     The L1 takes it at this edge if ``node_req_valid``
``node_req_addr[31:0]``     out    Node address, 64-byte aligned
``node_req_tag[6:0]``       out    Bits 6:5 lane, bits 4:0 node slot of the lane
==========================  =====  ================================================

Once raised, ``node_req_valid`` stays high with stable fields until taken.
Requests may come out in any order. A tag is not reused before its response
has arrived.

Node response port (north)
--------------------------

==========================  =====  ================================================
Port                        Dir    Description
==========================  =====  ================================================
``node_rsp_valid``          in     A response is delivered at this edge
``node_rsp_tag[6:0]``       in     Tag of the request it answers
``node_rsp_data[511:0]``    in     Node record
``node_rsp_credit``         out    One credit returned for each cycle it is high
==========================  =====  ================================================

The response port has no ready. The unit has a pool of ``P`` response
entries, eight when ``LANES`` is 3 and ten when it is 4, and the L1 may deliver
a response only while it holds a credit; each response uses one. Responses may
arrive in any order and in consecutive cycles, each with the tag of an
outstanding request.

After the core reset is released inside the unit, ``node_rsp_credit`` stays low
for eight ``core_clk`` cycles and is then high for ``P`` consecutive cycles,
which grants the L1 the ``P`` credits of the empty pool. Counted from the
rising edge of ``core_rst_n``, no credit is returned in the first ten cycles,
so an L1 released up to that late still counts every credit. Later, one credit
is returned for each pool entry that has been written into its lane.

Leaf request port (east)
------------------------

============================  =====  ================================================
Port                          Dir    Description
============================  =====  ================================================
``leaf_req_valid``            out    A leaf request is offered
``leaf_req_ready``            in     The triangle unit takes it at this edge
``leaf_req_id[7:0]``          out    Ray id
``leaf_req_addr[31:0]``       out    ``LEAF_BASE + index * 64`` of the leaf entry
``leaf_req_count[3:0]``       out    Triangle count of the leaf
``leaf_req_ray[255:0]``       out    Ray record with the ray's current ``t_max``
============================  =====  ================================================

Once raised, ``leaf_req_valid`` stays high with stable fields until taken.
Requests may come out in any order. The triangle unit may hold
``leaf_req_ready`` low for any time.

Leaf return port (east)
-----------------------

==========================  =====  ================================================
Port                        Dir    Description
==========================  =====  ================================================
``leaf_rsp_valid``          in     A leaf result is offered
``leaf_rsp_ready``          out    The unit takes it at this edge if ``leaf_rsp_valid``
``leaf_rsp_id[7:0]``        in     Ray id of an outstanding leaf request
``leaf_rsp_hit``            in     A triangle of the leaf was hit
``leaf_rsp_t[31:0]``        in     Hit distance, FP32, valid with ``leaf_rsp_hit``
==========================  =====  ================================================

The triangle unit reports a hit only for a distance in the request's
[``t_min``, ``t_max``]. The unit does not check it. Returns may come in any
order and in consecutive cycles. ``leaf_rsp_ready`` is low while the core is in
reset.

Lanes, frame and bank slots
---------------------------

This section is the unit's internal schedule. It sets the throughput and
decides what happens when two requests meet on one memory.

Each lane has three single-port memories of 64 words of 256 bits:

=========  ============================  ============================
Memory     Word                          Address
=========  ============================  ============================
ray        Ray record of one ray         Ray row
stack      Nine stack entries of a ray   Ray row
node       One half of a node            Node slot * 2 + half
=========  ============================  ============================

A stack word holds the nine entries as a ring. Bits 255:252 give the position
``b`` (0 to 8) of the bottom entry, and the entry ``d`` places above the bottom
lies at position ``p = (b + d) mod 9``, in bits 28p+27:28p. A push that
overflows moves the bottom position up instead of shifting the entries. A new
ray's stack word is not written: its first node request takes the root from
ROOT_INDEX. Each lane has 32 node slots. A slot is taken by a node
request and freed once the second half of its node has been read for the visit.

The lanes run in lock step on a frame of four ``core_clk`` cycles, numbered 0
to 3 and counted from the core reset release. Each memory access has a fixed
cycle of the frame:

=====  =================================  ===================  ==========================
Cycle  node memory                        ray memory           stack memory
=====  =================================  ===================  ==========================
0      read first half (box warp)         read (warp)          read (leaf warp)
1      read second half (box warp)        read (leaf return)   read (node request pop)
2      write first half (fill)            new ray write in     read (box visit, before
                                          even frames, result  its pushes)
                                          read in odd frames
3      write second half (fill)           write (leaf return)  write pushes (box visit)
=====  =================================  ===================  ==========================

The consequences for requests that meet on one resource are these.

* A fill and a warp never use a node memory in the same cycle. A fill is
  written in the two cycles of one frame. A warp reads only a node whose fill has
  been written completely.
* A leaf return and a warp never meet on one ray row, because a ray with a leaf
  request outstanding is in no queue. The leaf return's read and write of the
  row use cycles 1 and 3 of one frame.
* A new ray and a completion in one lane take turns, frame by frame. Each lane
  takes at most one new ray and completes at most one ray in every eight cycles.
* A lane sends at most one node request and accepts at most one leaf return in
  each frame.
* A box visit reads its ray's stack word again in cycle 2 of the frame before
  its pushes. No other access to that word can come between, because the ray is
  in no list during its visit.
* The unit has one ray input register, which passes its ray to the lane in
  cycle 2 of an even frame, so it takes at most one new ray between two such
  cycles; two accepts can be as few as three cycles apart.

Lists and scheduler
~~~~~~~~~~~~~~~~~~~

Each lane keeps four lists over its 64 rays: fetch, box queue, leaf queue and
done. Each list picks its next ray round robin: the first ray in the list at or
after the row just past its previous pick, wrapping at 64.

At cycle 0 of each frame the scheduler issues one warp of one type, box or
leaf, taking one ray from each lane whose queue of that type is not empty. The
type is chosen in cycle 3 of the frame before, from the queue flags and the
buffer's free count registered at that time. Let
``B`` and ``L`` be the number of lanes with a nonempty box or leaf queue, and
let a leaf warp be allowed when the leaf request buffer has at least ``LANES``
free entries. A type starves when it is nonempty and passed over in 64
consecutive frames.

1. A starving leaf type is issued if a leaf warp is allowed.
2. Otherwise a starving box type is issued.
3. Otherwise leaf is issued if ``L > B`` and a leaf warp is allowed.
4. Otherwise box is issued if ``B > 0``.
5. Otherwise leaf is issued if ``L > 0`` and a leaf warp is allowed.

A visit, from its decision cycle until the ray enters its next list, takes at
most 16 cycles, and nothing inside it waits. With dense box warps each lane
completes one box visit every four cycles. Back-pressure on the node request,
leaf request and completion ports only holds rays in the fetch, leaf and done
lists.

Configuration registers (AHB-Lite)
----------------------------------

==========================  =====  ================================================
Port                        Dir    Description
==========================  =====  ================================================
``hsel``                    in     Slave select
``haddr[11:0]``             in     Byte address
``htrans[1:0]``             in     Transfer type
``hwrite``                  in     Write
``hsize[2:0]``              in     Transfer size
``hburst[2:0]``             in     Burst type, ignored
``hprot[3:0]``              in     Protection, ignored
``hwdata[31:0]``            in     Write data
``hready``                  in     Previous transfer complete
``hreadyout``               out    This slave's transfer complete
``hrdata[31:0]``            out    Read data
``hresp``                   out    Error response
==========================  =====  ================================================

A transfer starts when ``hsel``, ``hready`` and ``htrans[1]`` are high at a
rising edge of ``fabric_clk``. Only 32-bit transfers (``hsize = 2``) to the
addresses below, 0x000 to 0x014, are legal. Every other transfer, and a write
to a read-only register, ends with the two-cycle ERROR response and changes
nothing without waiting for PENDING.

=======  ============  ======  ============  ===============================================
Offset   Register      Access  Reset         Description
=======  ============  ======  ============  ===============================================
0x000    ID            RO      0x52545502    Block identifier
0x004    NODE_BASE     RW      0x00000000    Bits 31:6 node base address, bits 5:0 read 0
0x008    LEAF_BASE     RW      0x00000000    Bits 31:6 leaf base address, bits 5:0 read 0
0x00C    ROOT_INDEX    RW      0x00000000    Bits 23:0 root node index, bits 31:24 read 0
0x010    STATUS        RO      0x00000000    Bit 0 PENDING: a value is on its way to the core
0x014    CONFIG        RO      constant      Lane, credit and memory counts of the variant
=======  ============  ======  ============  ===============================================

Reads complete with no wait state. Each write to NODE_BASE, LEAF_BASE or
ROOT_INDEX is sent to the core's applied copy through a request and acknowledge
handshake. PENDING is high from the write's data phase until the handshake has
ended. A write that starts while PENDING is high waits, with ``hreadyout`` low
in its data phase, until the previous write has ended. The core applies each
value as a whole, in the order written. The lanes read the applied copy through
a register one cycle old when they fetch a root node or form an address, so a value applied while rays are in flight
affects their later requests. Software changes the configuration only while the
unit is idle.

Identification
~~~~~~~~~~~~~~

ID and CONFIG hold constants. CONFIG gives the sizes of the variant:

=======  ==========  ========  =========  ===================================================
Bits     Field       ``rtu``   ``rtu4``   Description
=======  ==========  ========  =========  ===================================================
7:0      LANES       3         4          Number of lanes
15:8     CREDITS     8         10         Node response credits sent after a core reset,
                                          equal to the response pool entries ``P``
23:16    MEMORIES    9         12         Number of memories, three a lane
31:24    (zero)      0         0
=======  ==========  ========  =========  ===================================================

``rtu`` therefore reads 0x00090803 and ``rtu4`` reads 0x000C0A04. Both variants
read ID 0x52545502, and the TAP's IDCODE tells them apart (see `Test access
port`_).

Parts of release 2.0 read ID 0x52545501 in both variants and end every transfer
to 0x014 with the ERROR response, because CONFIG lies outside their map. A
driver reads CONFIG only where ID reads 0x52545502.

Configuration after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset clears the core's copy. After the release the core asks the fabric
side to send all three values again, and ``ray_ready`` stays low until they have
arrived. A write during that reload waits as above and is applied after it.

A core reset also ends any handshake under way. While ``core_clk`` runs,
PENDING reads 0 from the fourth rising edge of ``fabric_clk`` after
``core_rst_n`` falls until the release. A write in that time completes with no
wait state and changes its register, and the value reaches the core with the
reload. PENDING rises within three ``core_clk`` cycles and three ``fabric_clk``
cycles of the release and stays high until the reload has delivered all three
values, the written one included.

Fabric reset
~~~~~~~~~~~~

A fabric reset alone returns the registers to their reset values and leaves the
core's applied copy as it was. A handshake under way when the reset is asserted
still delivers the value that the bus accepted. After the release the fabric
side waits until the acknowledge of the previous handshake has fallen before it
sends another value.

``hreadyout`` is high while ``fabric_rst_n`` is low. A transfer whose address
phase falls in the first cycles after ``fabric_rst_n`` rises, while the slave
is still held in reset inside, is captured all the same. Its data phase then
keeps ``hreadyout`` low until the slave is out of reset, and the transfer is
carried out as usual.

A fabric reset during the reload that follows a core reset leaves the core
with old values, reset values or a mix of them. Software writes the three
registers again before rays are sent.

Resets of one domain
--------------------

==============  =================================================================
Reset           Effect
==============  =================================================================
Core            Every lane is emptied and every ray in flight is dropped, with
                its pending node and leaf requests. The node response and leaf
                return ports are ignored while it is asserted. After the release
                the ``P`` credits are returned as above and the configuration is
                reloaded. A BIST run is stopped, its results are cleared, and a
                new run waits until the BIST start bit has fallen and risen
                again. Meanwhile the lanes keep their memories and
                ``ray_ready`` rises after the reload. The L1 and the triangle
                unit discard what they hold for the unit under the same cluster
                reset.
Fabric          Registers return to their reset values. The core's copy and the
                rays in flight are untouched.
TAP             ``trst_n`` low, or five rising ``tck`` edges with ``tms`` high,
                puts the TAP in Test-Logic-Reset with IDCODE selected. The BIST
                start bit is cleared, a BIST run is stopped and the memories go
                back to the lanes. The rays and the configuration are untouched.
                The BIST results are kept.
==============  =================================================================

A core or fabric reset is held low for at least eight cycles of its own clock,
also when it is asserted alone. A shorter core reset can release the core
before the handshake between the fabric and the core has settled, and the
configuration reload then starts from an unknown state.

While a port's valid is low its other outputs carry no meaning and may take any
value, also unknown values in simulation. ``scan_out`` carries the last scan
flip-flop of each chain and has a meaning only in shift mode.

In the first cycle after its reset is released, each port behaves as in any
other cycle: a ray, result, request or AHB transfer in that cycle is handled in
full, or not accepted at all.

The handshake outputs of the core ports come straight from flip-flops, which
reset synchronously. At the first rising edge of ``core_clk`` at which
``core_rst_n`` is low they can still be high. A transfer at that edge is
dropped like every other ray or request in flight, since the cluster, the L1
and the triangle unit take the same reset. From the next edge on they are low.

Test access port
----------------

===========  =====  ===================================================
Port         Dir    Description
===========  =====  ===================================================
``tms``      in     Test mode select, sampled on the rising edge of ``tck``
``tdi``      in     Test data in, sampled on the rising edge of ``tck``
``tdo``      out    Test data out, changes on the falling edge of ``tck``
===========  =====  ===================================================

The TAP follows IEEE 1149.1. The instruction register is four bits long and
captures 0101. A new instruction takes effect on the falling edge of ``tck``
in Update-IR, and a new start bit on the falling edge in Update-DR. ``tdo`` is
low outside the Shift-IR and Shift-DR states. The
block has no pads, so the boundary-scan instructions select the bypass register.

============  ========  ==========================================================
Instruction   Code      Data register
============  ========  ==========================================================
EXTEST        0000      Bypass
SAMPLE        0001      Bypass
IDCODE        0010      32-bit identifier (below), selected after reset
BIST_CTRL     1000      1 bit: the BIST start bit, captured and updated
BIST_STATUS   1001      29 bits, read only (below)
BYPASS        1111      Bypass; so is every other code
============  ========  ==========================================================

=======  ==========  ===============================================================
Bits     Field       Description
=======  ==========  ===============================================================
0        done        The last run has finished its March
12:1     fail        One bit a memory, set when a read differed from the expected word
28:13    cycles      Core cycles from the first March operation to the end of the run
=======  ==========  ===============================================================

Memory ``m`` of lane ``n`` has fail bit ``3n + m``, with m = 0 for the node
memory, 1 for the stack memory and 2 for the ray memory. The fail bits of
absent lanes read 0. ``fail`` and ``cycles`` are valid while ``done`` is high.

The IDCODE register captures a value that names the variant and its version:

==========  ============  ========  ============
Variant     IDCODE        Version   Part number
==========  ============  ========  ============
``rtu``     0x20A75001    2         0x0A75
``rtu4``    0x20A76001    2         0x0A76
==========  ============  ========  ============

Parts of release 2.0 capture 0x10A75001 in both variants, so a release 2.0
``rtu4`` cannot be told from ``rtu`` by its IDCODE.

Memory BIST
-----------

Setting the start bit through BIST_CTRL starts a run in two steps. First the
core lowers ``ray_ready`` and lets the rays in flight finish, which needs the L1,
the triangle unit and the cluster to keep answering. The March begins once the
unit has been idle, with no ray in flight and no transfer pending, for one cycle
with ``ray_ready`` low. It runs March C- on every memory at once, with a solid
background and then a checkerboard, at ``core_clk``:

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

In the solid background the word 0 is all zeros. In the checkerboard word
address ``a`` has 0x5555...5 as its 0 when ``a`` is even and 0xAAAA...A when it
is odd. The word 1 is the complement of the word 0. A run takes about 1,300
cycles. It leaves every lane empty, and the memories' contents are not
specified afterwards.

A start request and a core reset clear ``done``, ``fail`` and ``cycles``, and
a TAP reset keeps them. After a run stopped before its end, BIST_STATUS reads
0. While the start bit stays high the memories stay with the BIST
engine. When it falls, the lanes take them back and ``ray_ready`` rises again.
Clearing the start bit during a run, or a TAP reset, stops the run.

Scan and test pins
------------------

====================  =====  ==================================================
Port                  Dir    Description
====================  =====  ==================================================
``scan_in[23:0]``     in     Scan chain inputs
``scan_out[23:0]``    out    Scan chain outputs
``scan_en``           in     Shift enable
``test_mode``         in     Test mode: reset synchronizers are bypassed
====================  =====  ==================================================

In functional use ``scan_en`` and ``test_mode`` are low. The chains are
described in the scan chain description delivered with the netlist.
