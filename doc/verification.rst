Verification
============

The unit is verified at its ports. A reference model gives the result of every
ray, and a self-checking testbench (``rtu_tb``) drives ``rtu`` with models of
the shader cluster, the L1, the triangle unit, an AHB-Lite master and a TAP
controller. Every finished ray is compared with the model's result, and every
port is checked against the chapter "Interface and behaviour" in each cycle.
The expected results come from the model alone, which follows that chapter.

Reference model
---------------

``model/rtu_model.py`` is Python 3 with the standard library only. It computes
every operation of the slab test exactly, on integers, and then rounds once, as
the section "Reduced-precision arithmetic" states.

==============================================  ===========================================================
Function                                        Result
==============================================  ===========================================================
``slab_child(node, ray, child)``                ``(hit, t_entry)``, with ``t_entry`` as FP32 bits; ``node``
                                                is the 512-bit record, ``ray`` the 256-bit record with the
                                                current ``t_max``
``slab_detail(node, ray, child)``               ``(hit, t_entry, t_exit)``, ``t_exit`` being the smallest
                                                ``t_far`` or ``t_max``
``slab_node(node, ray)``                        the four children's results
``push_order(node, ray)``                       hit children, farthest first, as they are pushed
``trace_ray(ray, nodes, config, triangle)``     a ``Trace``; ``result()`` gives ``(result_t``,
                                                ``result_hit, result_overflow)``, and it counts box and
                                                leaf visits
``triangle_unit(leaf_index, count, ray)``       the testbench's triangle unit, ``(hit, t)``
``rd(value)``, ``ru(value)``                    RD and RU of an exact value to an RP bit pattern
``ConfigRegisters()``                           the registers, STATUS.PENDING and the core's applied copy,
                                                event by event: ``write`` (True when the write waits),
                                                ``core_reset``, ``core_release``, ``deliver`` and
                                                ``complete_reload``
==============================================  ===========================================================

The RP fraction width is ``RP_FRACTION_BITS`` (7, as the section states).
``slab_child`` raises ``Unspecified`` for inputs outside the ranges of the
section "Number formats", for which the specification defines no result. It
returns ``t_entry`` for absent and missed children too.

``model/test_rtu_model.py`` holds hand-worked cases: RD and RU of 1/3, a carry
into the exponent, results below 2^-126, a slab test with ``inv = 1/3`` whose
products round in both directions, a negative inverse, ``t_min`` above every
``t_near``, a ``t_max`` cut, an absent child, and the four, three and four
pushes that fill exactly nine stack entries. Most were worked for 11 fraction
bits and run at that width; the rounding and ``inv = 1/3`` cases are also worked
for 7 bits. A random test checks that the test never misses a child that exact
arithmetic hits. Four event sequences follow the section "Configuration after
a core reset": writes back to back, a write while the core is held in reset, a
reset that ends one handshake and a waiting write, and a write during the
reload. Run it with ``python3 -m unittest`` in ``model/``. With the choice of
``inv_dn`` and ``inv_up`` swapped in a copy of the model, two of its cases fail.
With a core reset that leaves the handshake under way, in a copy of the model,
the reset case fails with PENDING still high.

Triangle unit of the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The triangle unit is part of the testbench, so its answers are defined here. It
is a function of the leaf request alone, never of the ray id, so a result does
not depend on the id the cluster picks. The leaf index is
``(leaf_req_addr - LEAF_BASE) / 64`` and ``o_x``, ``o_y``, ``o_z`` are the
origin fields of ``leaf_req_ray``.

#. ``s = index[23:0] ^ (count << 24) ^ o_x ^ rotl(o_y, 8) ^ rotl(o_z, 16)``
#. ``h`` is the 32-bit MurmurHash3 finalizer of ``s``.
#. The candidate distance ``t`` has sign 0, biased exponent ``127 + h[6:4]`` and
   fraction ``h[29:7]``, so it lies in [1, 256).
#. The unit reports a hit at ``t`` when ``h[3:0] < count`` and ``t`` lies in the
   request's [``t_min``, ``t_max``], compared as real numbers. Otherwise it
   reports no hit with ``leaf_rsp_t`` = 0.

``tb/triangle_model.sv`` and ``triangle_unit`` implement the same function.

Test scenes
-----------

``model/gen_cases.py`` builds five compressed four-wide BVHs and their rays,
traces every ray with the model and writes the files below to ``tests/cases/``.
Node bases are the exact lower corners of the node boxes, scales are the
smallest powers of two that cover them, and child bounds are quantized outward.
Absent children carry random bounds and pointer fields, which the unit must
ignore. Regenerate the files with ``make cases`` (``python3
model/gen_cases.py``, about 90 s);
they are committed with the generator.

=========  =====  ======  ====  ===============  ====  ========  ===================================================
Scene      Nodes  Leaves  Rays  Visits a ray     Hits  Overflow  Purpose
                                (box, leaf)
=========  =====  ======  ====  ===============  ====  ========  ===================================================
general    69     208     720   6.2, 0.8         172   0         BVH over 240 random boxes, rays from all sides,
                                                                 with ``t_max`` cuts, positive and negative
                                                                 ``t_min``, axis-parallel rays and the grazing
                                                                 pairs below
deep       47     59      1000  26.8, 1.7        697   991       a chain of 18 nested boxes with side branches, so
                                                                 box warps stay dense
starve     45     19      192   22.3, 0.0        1     123       box-only rays, and one ray (the 65th) bound for a
                                                                 leaf under a node that no other ray visits
overflow   75     213     272   15.3, 17.6       142   114       overlapping subtrees; the first ray is the case
                                                                 below, the last 80 the near-key rays
behind     17     52      128   3.8, 0.8         32    0         BVH over 60 random boxes, grazing pairs whose
                                                                 entry is a negative ``t_near``, and rays with
                                                                 ``t_min`` = -0 from inside children
=========  =====  ======  ====  ===============  ====  ========  ===================================================

The last 400 rays of the general scene are 200 grazing pairs. In each, the
interval of a random ray ends exactly on the ``t_entry`` (as ``t_max``) or the
``t_exit`` (as ``t_min``) of a child on its path, or shrinks to the point
``t_entry``, and its partner ends one FP32 step outside (for the point, with
``t_max`` one step below ``t_min``). Only pairs whose two results differ are
kept, so a slab tester one RP step off in either direction at that child
changes a result.

The behind scene holds 48 grazing pairs whose entry lies behind the origin,
eight for the near plane of each axis with a positive inverse and eight with a
negative one. The line of each ray meets that plane inside the near face of a
child, so the plane's negative ``t_near`` is the child's entry, above the other
two ``t_near`` and above ``t_min``. The exact distance to the plane, before it
is rounded to ``d_near``, has 5 to 8 significant bits in one pair and 9 to 12
in the next, so whether RP rounding moves it turns on its lowest bits. The
first ray's ``t_max`` is the entry and its partner's lies one FP32 step below
it. A pair is kept only where the first ray alone hits the child and the two
make different numbers of leaf requests. Both intervals are negative, so no
triangle reports a hit, and a near distance rounded one step off in either
direction changes the leaf requests of one ray of the pair.

The last 32 rays of the behind scene have ``t_min`` = -0 and start inside
hit children, which then take -0 as their distance key. That key ranks as +0:
nearer than every positive key, and level with another -0 key, where the lower
child number counts as nearer. Each ray starts inside a child of a random node
and is aimed at a child of lower number: in the even rays it starts outside
that child, whose key is then positive, and in the odd ones inside it, so that
both keys are -0. A ray is kept only where swapping the two children in that
node's push order changes the result or the number of leaf requests. The
slab tester passes -0 on as the key, and the lane compares it with the keys of
the children tested before it, so a -0 key ranked wrongly against a positive
key, or a tie of two -0 keys broken the wrong way, changes an output. These
rays have ``t_max`` at 2^20, and each of them ends with a hit.

The last 80 rays of the overflow scene are near-key rays. Their ``t_min`` lies
one to three FP32 steps below the RP key of one hit child, while another hit
child of the same node takes ``t_min`` as its key. They are kept only where
swapping the two children in the push order changes the result, so a key that
takes the wrong pattern from ``t_min``, or a tie broken the wrong way, changes
a result.

The first ray of the overflow scene hits four children at the root, three at
the next visit and four at the third, which takes its stack to nine entries.
Its only hit lies in the root's farthest child, at the bottom of the stack. The
generator checks that a nine-entry stack returns that hit without overflow and
that an eight-entry stack would lose it.

Each scene ``S`` has these files, each opening with a comment line that names
the generator.

====================  ========================================================================
File                  Content, one hexadecimal word a line
====================  ========================================================================
``S_scene.hex``       root index, first node index, node count, leaf count, ray count, the node
                      index that only the watched ray visits (all ones for none)
``S_nodes.hex``       node records (512 bits) from the first node index on
``S_leaves.hex``      triangle count of each leaf index (0 for none)
``S_rays.hex``        ray records (256 bits)
``S_expect.hex``      per ray: bits 31:0 ``result_t``, 32 hit, 33 overflow, 34 the watched ray of
                      the starve scene, 47:36 box visits, 63:48 leaf requests
====================  ========================================================================

Testbench
---------

``tb/rtu_tb.sv`` instantiates the unit as ``dut`` with its default parameters
and reads the scenes with ``$readmemh``. It uses no DPI, writes no file and
does not look inside ``dut``. The clocks are asynchronous, with non-harmonic
start offsets: ``core_clk`` from ``+period_ns`` (default 1.111 ns),
``fabric_clk`` 2.0 ns and ``tck`` 20 ns.

The same testbench verifies both levels of the unit. The top and the testbench
take ``LANES`` from the define ``RTU_LANES`` (3 where it is not defined), which
the level's design file sets, so the two cannot differ. The testbench's
``POOL``, the size ``P`` of the node response pool of the section "Node
response port", follows ``LANES`` as the unit's does, and the L1 model takes it
as a parameter.

=========  =====  ========  ====  =====================  =====================
Level      Lanes  Memories  P     Design file            Sign-off configuration
=========  =====  ========  ====  =====================  =====================
``rtu``    3      9         8     ``design.json``        ``signoff/rtu.toml``
``rtu4``   4      12        10    ``designs/rtu4.json``  ``signoff/rtu4.toml``
=========  =====  ========  ====  =====================  =====================

=====================  =========================================================================================
Module                 Drives and checks
=====================  =========================================================================================
``ray_source``         ray port: valid held with stable data until taken, random gaps, ids round robin over
                       lanes and over rows or from the lowest free row, an id reused while its ray is in
                       flight, or an id chosen by the run
``result_sink``        completion port: random ``result_ready`` with stalls; a result stays offered, unchanged,
                       until taken
``l1_model``           node ports: ``node_req_ready`` with random stalls, round trip of 1 to 100 cycles with an
                       extra delay for each lane, responses out of order and only while a credit is held; checks
                       request stability, tag lane and reuse, that the address is a node of the scene, and that
                       credits held plus responses not yet credited never exceed ``P``
``triangle_model``     leaf ports: ``leaf_req_ready`` random, low for 200 to 1,200 cycles at a time and dropped
                       just after a request; returns out of order, held until taken; checks request stability,
                       lane and one request a ray
``ahb_master``         AHB-Lite: pipelined transfers; checks the two-cycle ERROR response and ``hreadyout`` high
                       from the fall of ``fabric_rst_n`` and at every edge of a fabric reset
``tap_driver``         TAP: IR and DR scans, with or without a pause and with no shift at all; follows the
                       controller state and checks ``tdo`` low outside Shift-IR and Shift-DR
``rtu_tb``             clocks, resets, runs and the scoreboard below
=====================  =========================================================================================

The scoreboard follows every ray id. In every run it checks:

* each finished ray's ``result_t``, ``result_hit`` and ``result_overflow``, and
  the number of its leaf requests, against the model, and exactly one result a
  ray;
* each leaf request against its ray: the record's fields other than ``t_max``
  unchanged, ``t_max`` equal to the last hit returned to that ray (or its own),
  no second request outstanding, the address and count of a leaf of the scene;
* no result while a leaf request of the ray is outstanding;
* the first node request of an idle unit after configuration or reset is the
  root, ``NODE_BASE + ROOT_INDEX * 64``;
* a ray sent on an id in flight: ``ray_ready`` low until the earlier result has
  been taken;
* from the second edge of a core reset: ``ray_ready``, ``leaf_rsp_ready``,
  ``node_rsp_credit`` and every valid output low; the L1 model and triangle unit
  leave reset a cycle after the unit;
* after the release: no credit in the first ten cycles, then ``P`` in
  consecutive cycles, and exactly ``P`` before the first response;
* ``P`` credits held by the L1 whenever the unit is idle, and no node response
  without a credit, counted at the port;
* a per-ray latency limit (20,000 cycles, 40,000 in the random runs) and a
  global limit of 200 us, either of which fails the run.

The workload and random runs also print the rays finished in each lane, and
fail when a lane has finished none, so neither can pass with a lane unused. The
starve run fails when a lane does not finish every ray of the behind scene
that was held to it.

A run ends with ``BENCH PASS``, or with ``BENCH FAIL`` followed by one
``$error`` that counts the failed checks. Each failed check is printed on its
own line, and a run stops after 20.

Runs
----

Every run is one build of the testbench, selected with ``+test``. Both levels
run the same twelve, whose plusargs in the two design files differ only in the
memory that the single-memory fault run names and in the mask of the all-memory
run. Run times are the CPU seconds on one thread that Verilator reports in the
sign-off bench check of each level.

=========================================================================  ====================================================================  ================  ========  ========
Run                                                                        Drives and checks                                                     Rules             ``rtu``   ``rtu4``
=========================================================================  ====================================================================  ================  ========  ========
``+test=workload``                                                         deep scene, every port ready, L1 at 100 cycles, new rays as fast as   Lanes, frame an   2.5 s     2.0 s
                                                                           the unit takes them on the lowest free row; counts node responses     bank slots;
                                                                           by tag lane in the 1,000 cycles after 2,000 of warm-up, and the       lists
                                                                           cycles in them with a response due but no credit
``+test=random +seed=1``, ``+seed=2``                                      general and overflow scenes, back-pressure on every port, L1 out of   Traversal, all    3.6 s,    3.8 s,
                                                                           order with lane skew, long leaf stalls, reused ids; the second seed   ports             8.0 s     9.7 s
                                                                           puts node and leaf addresses across 2^32, runs the overflow scene
                                                                           first, takes the lowest free row and reuses ids back to back
``+test=starve``                                                           starve scene, L1 at 20 cycles; the leaf-bound ray must finish         Lists and         0.7 s     1.1 s
                                                                           within 2,000 cycles while at least ``LANES * 16`` box rays are in     scheduler; slab
                                                                           flight, and its leaf request must come at least 64 frames after       test
                                                                           the fill of its last node; then the behind scene once in each lane,
                                                                           with the ray port's ids held to that lane, which must finish all of
                                                                           its rays
``+test=core_reset``                                                       three core resets in traffic with a ray offered in the first cycle    Resets of one     1.9 s     2.4 s
                                                                           after each; a register write during the reload; one while the core    domain, credits,
                                                                           is held in reset, with no wait state and ``STATUS`` 0 before and      configuration
                                                                           after it, then ``STATUS`` read back to back from the release, 1 from  after a core
                                                                           three core and three fabric cycles on until the reload ends and 0     reset
                                                                           after it, and rays on the written value; a core reset during a
                                                                           March, after which ``done`` is clear and no run starts until the
                                                                           start bit falls and rises again; after a finished run, with the
                                                                           start bit high, BIST_STATUS selected and ``tck`` stopped, a scan
                                                                           with a core reset of 12 cycles asserted 3, 12, 21, 30 and 39 ns
                                                                           before the edge that leaves Capture-DR, which must capture 0 or
                                                                           the finished run whole
``+test=fabric_reset``                                                     a fabric reset with rays in flight and a handshake under way; one     Fabric reset      1.5 s     2.1 s
                                                                           while a second write waits, which must not be applied; then a
                                                                           reset at each of 12 fabric cycles after a ``NODE_BASE`` write and
                                                                           a ``LEAF_BASE`` write in the first cycle after the release, each
                                                                           value checked through the addresses of 12 later rays; then a reset
                                                                           at four moments of a fabric cycle while a ``LEAF_BASE`` write waits
                                                                           behind a ``NODE_BASE`` write, which must not be applied
``+test=tap_reset``                                                        ``trst_n`` pulsed in traffic; BIST started in traffic, then           TAP reset,        0.7 s     1.1 s
                                                                           ``trst_n`` pulsed with ``tck`` stopped during the March and IDCODE    Memory BIST
                                                                           read from the first edge after the release; traffic resumes; a full
                                                                           run then passes
``+test=ahb``                                                              reset values, field widths, ERROR for sizes 0, 1 and 3, unmapped      Configuration     1.1 s     1.2 s
                                                                           and unaligned addresses and read-only writes; IDLE, BUSY and          registers; ray
                                                                           unselected transfers; PENDING and wait states of back-to-back         port; lists
                                                                           writes; the written values used by rays; eight rounds, a cycle
                                                                           apart, of an id reused right after the port's last ray finished
                                                                           while its own ray waits at a closed leaf port; then every row of
                                                                           every lane filled with the completion port closed, after which each
                                                                           lane's results must come out as one rotation of its rows (the
                                                                           first four a lane, which may have been picked earlier, aside); then,
                                                                           with row 47 the last result of each lane, rows 48 to 63 and then
                                                                           row 45 finish with the port closed, and every row given after row
                                                                           45 must be lower than the row given before it
``+test=bist``                                                             IDCODE after reset, IR capture, bypass for EXTEST, SAMPLE, BYPASS,    Test access       0.9 s     1.0 s
                                                                           an unused code and an IR update with no shift; scans through the      port, Memory
                                                                           pause states; a run stopped by clearing the start bit; a full run     BIST
                                                                           with every fail bit clear; rays before and after
``+test=bist_busy``                                                        BIST requested with ``ray_valid`` held high; no ray taken from a tck  Memory BIST       2.3 s     2.9 s
                                                                           period and 16 core cycles after the start bit's update until it
                                                                           falls; the rays in flight finish and the run passes; then a ray
                                                                           held in the input register behind its own id, whose earlier ray's
                                                                           result the cluster holds back, while the start bit is set, which
                                                                           must finish with the model's result before ``done`` rises; then one
                                                                           ray offered to an idle unit in each core cycle from 16 before to 7
                                                                           after the falling ``tck`` edge that sets the start bit, each ray
                                                                           taken checked against the model
``+test=bist_fault +ram_fault=MEMORY +fail_bit=N``                         a stuck bit in one memory; exactly its fail bit set, also in a        Memory BIST       0.7 s     1.0 s
                                                                           capture with a core reset 15 ns before it, as in
                                                                           ``+test=core_reset``. ``rtu`` names lane 1's stack memory
                                                                           (``g_lane[1].u_lane.u_stack_bank.u_ram``, bit 4), ``rtu4`` lane 3's
                                                                           ray memory (``g_lane[3].u_lane.u_ray_bank.u_ram``, bit 11)
``+test=bist_fault +ram_fault=u_ram +fail_mask=MASK``                      a stuck bit in every memory; every fail bit of the level set, also    Memory BIST       0.7 s     0.8 s
                                                                           in a capture with a core reset 15 ns before it; mask
                                                                           ``1ff`` in ``rtu`` and ``fff`` in ``rtu4`` (``+fail_all`` takes the
                                                                           mask from ``LANES``)
=========================================================================  ====================================================================  ================  ========  ========

Every run also checks, through the AHB-Lite driver, that ``hreadyout`` is
high 0.05 ns after ``fabric_rst_n`` falls and at every rising edge of
``fabric_clk`` while it is low, the first edge included, at power-up too.

The twelve runs took 24.8 s together at three lanes and 29.1 s at four. The
longest, ``+test=random +seed=2``, ends at 168 us of simulated time at four
lanes, within the global limit of 200 us. ``+cases=DIR`` reads the scenes from
another folder. With the sign-off coverage check (``make mutants`` at each
level), the runs reached 99.27% of the RTL's lines and 98.66% of its branches,
with the same ten misses at both levels. The misses are the box starvation
rule below, the scheduler's fifth rule (which the third always takes first),
the reset synchronizers in test mode, the BIST engine's default state and a few
rounding corners.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

With ``general_expect.hex`` changed in one bit of one ray's ``result_t`` (a copy
under ``build/``), ``+test=ahb`` reports that ray and ends with ``BENCH FAIL``.
``+test=bist_fault`` fails with the wrong ``+fail_bit`` and without
``+ram_fault``. At four lanes it fails with ``+fail_bit=10`` on lane 3's ray
memory and with ``+fail_mask=1ff``, and at three lanes with ``+fail_mask=fff``.
With the bound of the PENDING rise cut to 2 ns in a copy of the testbench,
``+test=core_reset`` reports PENDING low 2.7 ns after the release. A copy of
the testbench that sends no ray to lane 3 fails at four lanes with "no ray
finished in lane 3", and one that lets the rays of the behind scene take any
lane fails at four lanes with "lane 0 finished 32 of the 128 rays of the behind
scene". Single edits of a copy of the RTL were caught as follows, at three
lanes unless the edit says otherwise.

===========================================================  =========================  ==========================================
Edit                                                         Run                        Failure
===========================================================  =========================  ==========================================
leaf starvation rule of the scheduler disabled               ``+test=starve``           leaf-bound ray took 4,006 cycles
stack of eight entries instead of nine                       ``+test=random +seed=1``   first overflow ray loses its hit
equal distance keys ordered the other way                    both ``random`` runs,      node requests outside the scene
                                                             ``+test=workload``
lists pick the lowest row instead of round robin             ``+test=workload``         rays in flight over 20,000 cycles
the same in lane 1 only                                      ``+test=workload``         a ray in flight for 28,070 cycles
one credit withheld                                          ``+test=workload``,        seven credits held by an idle unit
                                                             ``+test=random +seed=1``
an empty leaf type counted as passed over                    ``+test=starve``           leaf request 34 cycles after the fill
bit 2 of ``t_min`` stuck at 1 in the slab tester             both ``random`` runs       grazing rays lose their hit
``t_min`` kept as the key when RU(``t_min``) equals the      both ``random`` runs       near-key rays take the wrong leaves
nearest ``t_near``
ray port writes without waiting a cycle for the row check    ``+test=ahb``              the lane's own assertion fires
overflow flag not cleared for a new ray                      both ``random`` runs,      a new ray reports overflow
                                                             ``+test=workload``
row 45 of lane 1's list pick taken as if it followed the     ``+test=ahb``              row 45 given third of 17 in lane 1
start
"core out of reset" stuck high on the fabric side            ``+test=core_reset``       ``STATUS`` reads 1 while the core is held
                                                                                        in reset
PENDING from the handshakes alone, without the reload        ``+test=core_reset``       PENDING high again 43.7 ns after the
                                                                                        release, after reading 0
request kept while the core is held in reset                 ``+test=core_reset``       ``STATUS`` reads 1 after the write
writes held while the core is held in reset                  ``+test=core_reset``       the write in reset took 89 wait states
a ``NODE_BASE`` write ignored while the core is held in      ``+test=core_reset``       the old value read back, and node requests
reset                                                                                   outside the scene
a pool of eight entries at four lanes                        ``+test=workload``,        credit burst broken after 8 credits; 8
                                                             ``+test=core_reset``       credits before the first response, not 10;
                                                                                        an idle L1 holds 8, expected 10
bit 2 of the trailing-zero count of lane 3's near z plane    ``+test=starve``           seven rays of the behind scene in lane 3
inverted, at four lanes                                                                 make one leaf request too few or too many
a child keyed -0 counted nearer than an earlier child keyed  ``+test=starve``, at       in lane 0, until the run stops at 20 failed
+0 or -0 and farther than one keyed positive                 three and at four lanes    checks: a node request outside the scene,
                                                                                        and 16 rays with ``t_min`` = -0 that make
                                                                                        the wrong number of leaf requests, three
                                                                                        of them with the wrong ``result_t``
===========================================================  =========================  ==========================================

The sign-off mutant check of commit 936f98f (run mutants-1), at three lanes,
drew 50 mutants. Of the 30 drawn over all modules, 27 were caught, one hung the
bench and two survived. Of the 20 drawn in control logic, 16 were caught, two
hung and two survived. The survivors and the answer to each are listed below.
The two new checks were each seen to fail with the edit made in a copy of the
RTL. Two survivors change no output under any input sequence, so no test can
catch them.

* Row 45 of lane 1's list pick taken as if it followed the start. Row 45 then
  wins whenever the start lies above it, and the pick goes on from row 46, so
  a full list still comes out as a rotation, one that begins at row 45. The
  late-row check of ``+test=ahb`` has row 45 finish while rows above it wait
  behind a start above it. With the edit, lane 1 gave row 45 as its third
  result of 17 and the run failed. The check is made in every lane, but the
  row is fixed, so the same edit at another row is caught only where its
  rotation happens to show it.
* The reset of lane 2's box pick flag (``box_found``) removed. This edit
  cannot change an output, and it is listed as a weakness of the mutant
  check rather than of the testbench. The flag is read only by the scheduler,
  through the box lane count of cycle 3 and the warp issue of cycle 0. The
  core reset holds the frame counter and the lanes' copies of it at 0 and
  clears the scheduler's prepared warp type, and the prepared type is the
  only way the flag reaches an issue. After the release the lane writes the
  flag in cycle 2 of its first frame from the list pick, which does not
  depend on the flag, and the scheduler first samples the box lane count in
  cycle 3 of that frame. The stale flag, X at power-up included, is therefore
  overwritten one cycle before it is first read, for any reset length.
* The fabric's synchronized copy of "core out of reset" stuck high. While the
  core is held in reset the fabric side then sees a core that is up with no
  valid configuration, starts a reload that cannot end, and reports PENDING
  with no value written. ``+test=core_reset`` now reads ``STATUS`` while the
  core is held in reset and expects 0. With the edit it read 1 and the run
  failed.
* Bit 2 of the trailing-zero count of the far z plane forced high in lane 1's
  slab tester, at the step of the count's chain that tests bit 12 of the
  plane sum. This edit cannot change an output either, and it is listed as a
  weakness. Each later step, for bits 11 to 0, replaces the count when its
  bit is set, so the edit reaches the count only when bits 11 to 0 of the sum
  are all zero. The count is then 12 to 18, and with the edit 12 to 15 or 28
  to 30. The product stage reads the count only to decide whether the
  distance lost bits, which it did when the leading and trailing counts add
  up to less than 10 (the window of 18 bits less the 8-bit significand), so
  a count of 12 or more gives an exact distance with and without the edit.
  A later version of the slab tester without the trailing-zero counts placed
  worse and was withdrawn, so the counts and this survivor are back.

The round-robin edits pass both ``random`` runs and ``+test=starve``, whose
lists are seldom full. In the workload the cluster reuses the lowest free row,
so an unfair list keeps high rows waiting until the stream of new rays ends,
and the per-ray limit catches it. With the rows taken in turn, as before, the
edit in lane 1 alone stayed under the limit.

With the testbench as it now stands, the mutant check of each level's
sign-off configuration gave the results below. Its bars are 85% of the draw
over all modules and 70% of the draw in control logic.

=========  =====================  ===========  =============  =============
Level      Configuration          All modules  Control logic  Survivors
=========  =====================  ===========  =============  =============
``rtu``    ``signoff/rtu.toml``   29 of 30     19 of 20       20, 107
``rtu4``   ``signoff/rtu4.toml``  29 of 30     19 of 20       21, 108
=========  =====================  ===========  =============  =============

Survivors 20 and 107 are the reset of lane 2's ``box_found`` and the
trailing-zero count of lane 1's far z plane, described above. The draw at four
lanes numbers the same two edits 21 and 108.

Mutant 102 of the four-lane draw inverts bit 2 of the registered trailing-zero
count of lane 3's near z plane. The product stage reads the count only to
decide whether the near distance lost bits, and rounds a near distance away
from zero only where its ``t_near`` is negative. The edit therefore changes a
result only where a negative ``t_near`` sets the entry and a count four higher
or lower moves that decision. No scene had a grazing pair whose entry lies on a
negative near plane, so the mutant survived until the behind scene was added
and ``+test=starve`` sent its rays through every lane. With the edit made in a
copy of the RTL, seven of the 16 pairs of the z plane failed in lane 3, and
the mutant check now catches the mutant with the same run.

Figures
-------

The figures are the same at both levels, from the sign-off bench check of each.

=================================  =======  =============================  ===========================================
Figure                             Value    Run                            Meaning
=================================  =======  =============================  ===========================================
``lane_visits_per_kcycle``         250      ``+test=workload``             node fills of the slowest lane in the
                                                                           window, each fetched node being visited once
``workload_start_ns``,             2345.9,  ``+test=workload``             the window, for power analysis
``workload_end_ns``                3457.9
``bist_cycles``                    1283     ``+test=bist``                 ``cycles`` of BIST_STATUS; the memory model
                                                                           is behavioural, so this is an estimate
=================================  =======  =============================  ===========================================

The testbench prints the throughput figure and does not judge it. The limit of
237.5 is the specification's goal and is judged at sign-off. Every lane made
250 in the window, lanes 0 to 2 at three lanes and lanes 0 to 3 at four, and at
both levels no cycle of the window had a node response due without a credit.

At four lanes and 250 visits a lane, the workload takes one node response a
cycle, the port's full rate, so the credit loop was measured in a copy of the
testbench whose L1 model records the fewest credits it held after a response,
from cycle 2,500 to the end of the workload run. With ten pool entries the L1
held at least two credits, so the loop used at most eight entries. With eight
entries, in a copy of the RTL, the L1 ran down to no credit, but no response was
ever due without one and every lane still made 250. The two spare entries of the
ten serve a lane that receives two responses in one frame.

Gate-level runs and BIST on the final netlist
---------------------------------------------

The sign-off command runs every run of the testbench on the synthesized and the
final netlist, from three random register states and from all ones. Its runs
``+test=bist`` and ``+test=bist_fault`` are the simulation of the final netlist
in which BIST runs on every memory through the TAP and reports pass or fail per
memory. The netlist keeps each memory's instance name as one escaped identifier,
which ``+ram_fault`` matches, so the faults land in the named memories.
``+test=bist`` shows every memory of the level pass with done set. The run with
``+ram_fault=u_ram`` puts a fault into every memory and shows all of the level's
fail bits set, nine in ``rtu`` with bits 9 to 11 clear and twelve in ``rtu4``.
The single-memory run shows exactly the named memory's fail bit set. For
``rtu4`` none of these runs has been made, because its routed netlist does not
exist yet. They follow in its first full sign-off.

The protocol checks of the testbench judge an output only from the second
clock edge of its reset, because the netlists start from random register
values.

The mapping of every fail bit to its memory is shown by the netlist BIST run
(``make bist-macros``, with ``LEVEL=rtu4`` for the derivative, where ``NETLIST``
can name another netlist). It simulates the final netlist in four states from X
with the kit's cell models and without timing, in the testbench
``tests/netlist/bist_macros_tb.sv`` and its driver
``tests/netlist/bist_macros.py``. The clocks run at their functional periods
with ``test_mode`` and ``scan_en`` low. ``core_rst_n`` and ``fabric_rst_n`` are
held low for 16 cycles of their own clocks, ``trst_n`` is pulsed, and every
other input is idle with its ready high. BIST is started and read through the
TAP alone, with ``tap_driver``. BIST_STATUS is read once, the start bit is set
through BIST_CTRL, and BIST_STATUS is then read until ``done`` is set, at most
20 times.

The testbench is run once with every memory good and once with ``+ram_fault`` on
each memory alone, ten runs for ``rtu`` and 13 for ``rtu4``. The driver expects
``done`` low before the start and high at the end, the fail bit of the faulty
memory and no other (none in the good run), and 1,283 cycles, the figure
``bist_cycles`` above. The driver takes the memories from the netlist and gives
each its fail bit by the rule of the section "Test access port", from the lane
and the kind in its instance name. The make target passes the level's lane count
``N`` (``--lanes``), and the netlist must then hold exactly the ``3N`` memories
of lanes 0 to ``N - 1``. Another set of memories, or a memory whose name does
not fit the rule, stops the driver with "cannot run", which fails. A run also
fails when the fault did not land in the named memory alone, when the TAP driver
reports an error, and on a simulator error, a time-out or a status it cannot
read. The driver prints one line a run and a summary, and writes them to
``result.txt`` beside the logs in ``sims/bist_macros`` of the build folder.

On the final netlist of run r9, with a table in which lane 0's node memory and
lane 2's ray memory trade fail bits (``--bit-map-file``), the runs of those two
memories fail and the other eight pass. With a fault planted in lane 1's node
memory (``--run none --plusarg``), the good run reads fail bit 3 and fails.
Only the memory model's own fault, bit 17 of word 9 read as 1, is planted.
With the fail bits taken from the rule, the driver stops with "cannot run"
when given the wrong lane count for a netlist, and when one memory of a
four-lane netlist is renamed. On a four-lane netlist in which lane 0's node
memory and lane 3's ray memory trade names, the runs of those two memories
fail, and the good run and that of lane 3's stack memory pass.

On the final netlist of run r14, with the TAP that loads its start bit on the
falling edge, all ten runs of ``rtu`` passed, each reading ``done``, exactly the
expected fail bit and 1,283 cycles. The routed ``rtu4`` netlist does not exist
yet. On its netlist after global placement all 13 runs passed in the same way,
and the four-state check of functional use from reset passed too. Both are run
again on the routed netlist in the first full sign-off of ``rtu4``.

======================  ===========  ==============  ==============
Faulty memory           Fail bit     ``rtu``, r14    ``rtu4``,
                        expected                     placed
======================  ===========  ==============  ==============
none                    \-           000             000
lane 0 node             0            001             001
lane 0 stack            1            002             002
lane 0 ray              2            004             004
lane 1 node             3            008             008
lane 1 stack            4            010             010
lane 1 ray              5            020             020
lane 2 node             6            040             040
lane 2 stack            7            080             080
lane 2 ray              8            100             100
lane 3 node             9            \-              200
lane 3 stack            10           \-              400
lane 3 ray              11           \-              800
======================  ===========  ==============  ==============

The last two columns give the fail bits read, in hexadecimal.

Identification
--------------

Each variant reads its own IDCODE, both read ID 0x52545502, and CONFIG at
0x014 gives the lane, credit and memory counts (chapter "Interface and
behaviour", section "Identification"). The testbench takes the expected values
from ``LANES``. IDCODE must read 0x20A75001 at three lanes and 0x20A76001 at
four. CONFIG must hold ``LANES``, ``P`` and ``3 * LANES`` in its three low
bytes and 0 in bits 31:24. ``P`` is the credit count that the scoreboard
checks after every core reset, so the credit field is tied to the credits seen
at the port. Each field is compared on its own, and a failure prints all four.

==================================  ==========================================================================
Run                                 Identification checks
==================================  ==========================================================================
``+test=ahb``                       ID and CONFIG after reset. Writes of all ones and all zeros to CONFIG end
                                    with the two-cycle ERROR response, and so do byte and halfword reads of
                                    CONFIG, an unaligned read at 0x016, a read of the alias at 0x034 and reads
                                    and writes at 0x018 and 0x01C. CONFIG, ID, STATUS and NODE_BASE then read
                                    their earlier values. A CONFIG read issued right behind a write to CONFIG
                                    gets OKAY with no wait state and the unchanged value.
``+test=core_reset``                ID and CONFIG are read while the core is held in reset, beside the reads
                                    of STATUS and NODE_BASE made there.
``+test=fabric_reset``              With rays in flight, three more fabric resets, with a CONFIG read, an ID
                                    read and a write to CONFIG in the first cycle after each release. The
                                    write must end with ERROR, and CONFIG is read again after it. Every ray
                                    must then finish with the model's result.
``+test=tap_reset``                 IDCODE after ``trst_n`` with no IR scan, again after BYPASS is loaded and
                                    five clocks with TMS high return the TAP to Test-Logic-Reset, and after
                                    ``trst_n`` pulsed with ``tck`` stopped.
``+test=bist`` and both             IDCODE by an IR scan of 0010, with and without a pause in Pause-DR.
``+test=bist_fault`` runs
==================================  ==========================================================================

The unit tests of the register slave (``tests/unit/ahb_regs_tb.sv``) and of
the TAP (``tests/unit/tap_tb.sv``) take a parameter ``LANES``.
``tests/unit/run.sh`` builds and runs each of them at three and at four lanes,
in ``build/unit/NAME/lanes3`` and ``build/unit/NAME/lanes4``. ``ahb_regs_tb``
gives the slave 8 or 10 credits and expects CONFIG as a literal of the level
(0x00090803 or 0x000C0A04), not as a value formed from the parameters. It reads
CONFIG after reset, while the core is held in reset and in the first cycle
after a fabric reset. It writes CONFIG, checks the two-cycle ERROR and reads
the value back, both as separate transfers and with the read issued right
behind the write. A byte read of CONFIG, reads at 0x018 and 0x01C, a write at
0x018 and a read of the alias at 0x034 must end with ERROR. ``tap_tb`` reads
IDCODE after ``trst_n`` with no IR scan, after Test-Logic-Reset by TMS from
BYPASS, by IR scan, through Pause-DR and after ``trst_n`` in the middle of a
shift. The reference model never reads ID, CONFIG or IDCODE.

Mends of release 2.1
--------------------

Faults M1 to M3 of the chapter "Design review" each have a check that failed
on the RTL before its fix, at both levels, and passes on release 2.1's RTL.

====  ==========================  ============================================================================
Id    Run                         Failure on the RTL before the fix
====  ==========================  ============================================================================
M1    ``+test=bist_busy``         The ray held behind its own id came back with ``result_t`` 0xAAAAAAAA, no
                                  hit and no leaf request, after BIST had finished with it in flight. In the
                                  sweep, rays taken from 6 cycles before to 3 cycles after the start request
                                  came back wrong, 10 of them at three lanes and 9 at four.
M2    every run,                  ``hreadyout`` read low just after ``fabric_rst_n`` fell and at the first
      ``+test=fabric_reset``      edge in reset, at power-up in every run, and in the waiting-write resets.
M3    ``+test=core_reset``, both  Every capture read 0x00000001 (``done`` 1, ``fail`` 0, ``cycles`` 0)
      ``+test=bist_fault`` runs   where the finished run read 0x00A06001, and the failing memories' bits read
                                  0.
====  ==========================  ============================================================================

The unit tests check the same rules at the module. On the RTL before the fix,
``ahb_regs_tb`` failed 5 of its 210 checks on ``hreadyout`` during a fabric
reset, and ``bist_tb`` 5 of its 51 on results that were cleared at a core
reset or changed off the edge on which ``done`` rises. ``tap_tb`` reads
BIST_STATUS across a core reset; its check, seen to fail on a driver that
cleared the results together with ``done``, passes on the RTL before and
after the fix, because the fault lay in the BIST engine. On release 2.1's RTL
``ahb_regs_tb`` passes 210 checks and ``tap_tb`` 55, at three and four lanes,
and ``bist_tb`` 51.

Readings of the specification
-----------------------------

These points of the chapter "Interface and behaviour" leave room, and the
testbench takes them as follows.

* Registered outputs of the core ports cannot change before the first clock
  edge in reset. The rules "``ray_ready`` is low while the core is in reset"
  and the same for ``leaf_rsp_ready`` are checked from the second edge of the
  reset, and a transfer at the first edge is taken as dropped with the reset.
  ``hreadyout`` high during a fabric reset is checked from the fall of the pin.
* ``ray_ready`` must be low from one ``tck`` period and 16 core cycles after the
  update of the BIST start bit. The specification gives no bound.
* After a core reset with the start bit still high, ``ray_ready`` is not
  checked to rise after the reload.
* That a TAP reset keeps ``done``, ``fail`` and ``cycles`` is not checked.
* A ``STATUS`` read counts at the ``fabric_clk`` edge that samples its address
  phase. The release is the rise of the ``core_rst_n`` pin, so every read from
  three ``core_clk`` and three ``fabric_clk`` cycles (9.3 ns) after it must give
  PENDING high until the first read of 0, and reads before that may give
  either value. The reload is taken as ended at that first 0, after which
  PENDING must stay low while nothing is written. A PENDING that fell before
  the third value arrived would not be seen, because ``ray_ready`` still
  holds the rays back until the reload ends.
* ``t_entry`` is ``t_min`` only when ``t_min`` is strictly greater than every
  ``t_near``. The two readings differ only for ``t_min = -0``.

Not covered
-----------

* Scan shift and capture, which the scan shift simulation covers.
* The box starvation rule of the scheduler. Every ray starts with a box visit
  and a visit pushes at most four leaves, so leaf-only traffic long enough for
  a box type to be passed over in 64 frames arises only in a short transient,
  too short to tell a unit with the rule from one without it.
* Rays whose lane field is ``LANES`` or more, and inputs outside the ranges of
  "Number formats", for which no result is specified.
* ``hready`` low from another slave, and AHB bursts.
* A configuration change while rays are in flight.
* The order in which rays finish, which is free.
* In the RTL testbench, a fault in one memory alone other than lane 1's stack
  memory in ``rtu`` and lane 3's ray memory in ``rtu4``. The netlist BIST run
  covers every memory. In both, faults other than a stuck-at-1 bit.
* Which bits of a plane sum's trailing-zero count the behind scene reaches.
  Its pairs are chosen by the width of the exact distance, which the
  reference model gives, and not by the counts the slab tester forms, so an
  edit of another bit of the count is caught only where a pair happens to
  show it.
* A BIST_STATUS capture torn at the start of a run. The start bit is set in
  Update-DR and BIST_STATUS is captured only after an IR scan, so the capture
  comes at least eleven ``tck`` edges after the start request.
