Slab tester width
=================

The first slab tester used 11 fraction bits (12-bit significands) and three
offset units. Synthesized alone at 1.111 ns at the slow corner (run
``slab-11``, commit cc83354) it had 13,149 cells, 1,079 registers and 13.5% SLVT, with its
slowest stage, the offset's alignment, at 6.7 ps of slack. At four lanes it
made up a third of the block.

The reduced-precision format was narrowed to 7 fraction bits (8-bit
significands), which matches the 8-bit quantized child bounds, and one offset
unit now serves the three axes in the three cycles after the start. The test
stays conservative: each operation still rounds its exact result outward, so a
narrower format only lets more children through. Run ``slab-7``, on commit
7a8f1e5:

==============================  ========  ========
Part                            slab-11   slab-7
==============================  ========  ========
offset units                    3,576     1,516
plane sums (6)                  4,422     2,837
products (6)                    3,046     2,351
captures, select and compare    2,105     2,033
total cells                     13,149    8,737
registers                       1,079     962
SLVT share                      13.5%     15.4%
latency (cycles)                6         7
==============================  ========  ========

The unit test passes at 7 and 11 bits against the reference model, which takes
the width as a parameter. The lane accepts a latency of up to 7 and still ends
a box visit within 16 cycles.

The first placement of the whole block (record "Placement at three lanes")
showed that this version's last stage is too deep once placed.
