Runs
====

Each run that decided something has a record beside this table. Slack is at
the slow corner in ps, with ideal clocks before the clock tree. No run has
reached detailed routing, so there is no DRC count yet.

==========  =======  ======  ==================  ========  ==========  =========  ========  =====  ================  ===============================
Run         Commit   LANES   Stage reached       WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRC    Cell area (um2)   Record
==========  =======  ======  ==================  ========  ==========  =========  ========  =====  ================  ===============================
synth-4a    b77bd0b  4       synthesis           -321 *                                            20,733            Trial synthesis and the lane
                                                                                                                     count
slab-11     cc83354  \-      synthesis, alone    +6.7 *                                            1,553             Slab tester width
slab-7      7a8f1e5  \-      synthesis, alone    +77 *                                             1,045             Slab tester width
synth-4     fae4ceb  4       synthesis           -142 *                                            15,576            Trial synthesis and the lane
                                                                                                                     count
synth-3     fae4ceb  3       synthesis           -302 *                                            12,289            Trial synthesis and the lane
                                                                                                                     count
place-4a    a40d5af  4       global placement    -71.5     -1,238      -7.6       \-        \-     18,701            (first placement, die
                                                                                                                     256.6 x 213.8 um)
place-3a    0254727  3       global placement    -192.1    -8,174      -8.8       \-        \-     14,888            Placement at three lanes
mutants-1   936f98f  3       testbench, mutants                                                                      Mutant runs
place-3b    936f98f  3       global placement    -24.5     -114        -8.7       \-        \-     15,285            Placement at three lanes
cts-1c      49e7866  3       global route        -61.8     -3,323      -10.8      1,529     \-     16,162            Clock tree and global route,
                                                                                                                     first look
mutants-2   366bfa0  3       testbench, mutants                                                                      Mutant runs
place-3c    366bfa0  3       global placement    -135.5    -7,472      -9.4       \-        \-     15,298            Placement at three lanes
mutants-3   e0eaf84  3       testbench, mutants                                                                      Mutant runs
place-3d    e0eaf84  3       global placement    -24.5     -114        -8.7       \-        \-     15,285            Placement at three lanes
==========  =======  ======  ==================  ========  ==========  =========  ========  =====  ================  ===============================

Figures marked * are synthesis's own estimates, with fan-out wires and before
any repair. The row ``cts-1c`` gives the slow corner's setup after global
routing, the worse hold of the two corners, and the tracks over capacity; its
run had no repair after routing.
