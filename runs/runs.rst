Runs
====

Each run that decided something has a record beside this table. Slack is in
ps, at the slow corner with ideal clocks before the clock tree.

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
r1          60f4524  3       GDS, sign-off       +10.7 s   0 s         -197 s     795       12     16,654            First routed runs
r2a         7ea753a  3       clock tree          \-        \-          \-         \-        \-     \-                First routed runs
r2b         7ea753a  3       clock tree          \-        \-          \-         \-        \-     \-                First routed runs
r3          7ea753a  3       detailed route      +1.1 x    0 x         +11.5 x    660       1      16,156            First routed runs
r4          05a5ac8  3       GDS, sign-off       +63.7 s   0 s         +10.7 s    455       0      16,224            Routed block at RTL freeze
r6          57305f7  3       GDS, sign-off       +23.8 s   0 s         +10.7 s    425       0      16,503            Routed block at RTL freeze
r7          57305f7  3       GDS                 +20.3 x   0 x         +8.8 x     423       1      16,455            Routed block at RTL freeze
r8          d64596b  3       GDS                 +22.3 x   0 x         +8.1 x     415       0      16,518            Routed block at RTL freeze
r9          a906276  3       GDS, sign-off       +37.3 s   0 s         +9.3 s     220       0      16,469            Routed block at RTL freeze
r10         ff74850  3       GDS, timing         +7.7 x    0 x         +9.6 x     438       0      16,472            Changes after RTL freeze
r11         ff74850  3       GDS                 +4.0 x    0 x         +10.6 x    457       0      16,225            Hold buffers (reorder of whole
            + local                                                                                                  groups)
r12         dc4b38c  3       GDS                 +1.5 x    0 x         +10.5 x    377       0      16,340            Hold buffers
r13         dc4b38c  3       GDS                 +37.1 x   0 x         +4.4 x     281       0      16,211            Hold buffers (route finish
            + local                                                                                                  margin, test_mode)
r14         94a6e3a  3       GDS, sign-off,      +32.0 s   0 s         +10.1 s    377       0      16,340            Whole sign-off from a clean
            clean    \-      own checks                                                                              checkout
r15         4468b5a  3       GDS, timing         +68.8 s   0 s         +6.9 s     360       0      16,095            Hold buffers (four fixes,
            + local                                                                                                  die 229.392 x 191.160 um)
r16         5094a2e  3       GDS, release        +32.0 s   0 s         +10.1 s    377       0      16,340            Release 1.0
            clean    \-      sign-off, own
                             checks, views
r17         f396eb4  3       GDS                 +34.8 x   0 x         +2.9 x     \-        \-     \-                Release 1.1 (trials)
            + local
r18         f396eb4  3       GDS, timing         +19.0 x   0 x         +2.1 x     393       \-     15,851            Release 1.1 (trials)
            + local
r19         f396eb4  3       GDS                 +16.8 x   0 x         +2.4 x     282       \-     15,699            Release 1.1 (trials)
            + local
r20         f396eb4  3       GDS                 +27.9 x   0 x         +2.2 x     411       \-     15,877            Release 1.1 (trials)
            + local
r21         f396eb4  3       GDS                 +7.8 x    0 x         +2.1 x     366       0      \-                Release 1.1 (trials)
            + local
r22         f396eb4  3       GDS                 +10.1 x   0 x         +2.2 x     382       \-     \-                Release 1.1 (trials)
            + local
r23         f396eb4  3       GDS                 +22.5 x   0 x         +2.3 x     380       \-     15,583            Release 1.1 (trials)
            + local
r24         f396eb4  3       GDS                 +7.1 x    0 x         +2.6 x     418       \-     15,640            Release 1.1 (trials)
            + local
r25         f396eb4  3       GDS                 +37.6 x   0 x         +2.2 x     732       0      15,829            Release 1.1 (trials)
            + local
r26         f396eb4  3       GDS                 +31.0 x   0 x         +2.1 x     268       0      15,664            Release 1.1 (trials)
            + local
r27         f396eb4  3       GDS, timing         +38.6 x   0 x         +2.2 x     166       0      15,701            Release 1.1 (trials)
            + local
r28         d0b3202  3       GDS, sign-off,      +45.1 s   0 s         +1.4 s     166       0      15,701            Release 1.1
            clean    \-      own checks, views
r29         2258fdc  3       GDS, release        +45.1 s   0 s         +1.4 s     166       0      15,701            Release 1.1
            clean    \-      sign-off, own
                             checks, views
synth-3c    81dd4e5  3       synthesis           -236 *                                            12,584            Four-lane derivative, first
                                                                                                                     pass
synth-4b    81dd4e5  4       synthesis           -144 *                                            16,414            Four-lane derivative, first
                                                                                                                     pass
place-4b    9769b8d  4       global placement    -214.1    -15,320     +8.0       \-        \-     18,845            Four-lane derivative, first
            + local                                                                                                  pass
r4-1        9769b8d  4       GDS                 +13.9 x   0 x         +2.3 x     395       0      20,660            Four-lane derivative, first
            + local                                                                                                  pass
r4-2        9769b8d  4       GDS, sign-off,      +20.8 s   0 s         +0.7 s     217       0      20,547            Four-lane derivative, first
                             own checks                                                                              pass
r30         9769b8d  3       GDS                 +38.6 x   0 x         +2.2 x     166       0      15,701            Four-lane derivative, first
                                                                                                                     pass
mutants-4   36e16ba  3, 4    testbench, mutants                                                                      Mutant runs
c1          93ad801  4       GDS                 +43.5 x   0 x         +2.2 x     197       0      20,149            Four-lane derivative, closure
            + local
c2          93ad801  4       global route        \-        \-          \-         123       \-     \-                Four-lane derivative, closure
            + local
c3          93ad801  4       global route        \-        \-          \-         295       \-     \-                Four-lane derivative, closure
            + local
r4-3        f8d92d4  4       GDS, own targets    +42.0 x   0 x         +2.0 x     165       0      20,195            Four-lane derivative, closure
r31         f8d92d4  3       GDS                 +38.6 x   0 x         +2.1 x     144       0      15,491            Four-lane derivative, closure
r4-4        f8d92d4  4       global route        \-        \-          \-         232       \-     \-                Four-lane derivative, closure
            + local
r32         c1b6b1c  3       GDS, own targets    +48.2 x   0 x         +2.1 x     144       0      15,512            Four-lane derivative, closure
r4-5        c1b6b1c  4       GDS, sign-off,      +50.2 s   0 s         +0.3 s     126       0      20,093            Four-lane derivative, closure
                             own checks, views
r4-6        b4cccde  4       GDS, timing         +50.2 s   0 s         +1.7 s     126       0      20,095            Four-lane derivative, closure
c4          c1b6b1c  4       clock tree          \-        \-          \-         \-        \-     \-                Four-lane derivative, closure
            + local
r4-7        6b2ec96  4       GDS, sign-off       +46.8 x   0 x         -0.17 s    128       \-     \-                Release 2.0
r33         6b2ec96  3       GDS, views          +45.0 x   0 x         +4.3 x     167       \-     \-                Release 2.0
r4-8        370e1a5  4       GDS, sign-off       +46.8 x   0 x         -0.15 s    128       0      \-                Release 2.0
                             (stopped), views
r34         370e1a5  3       GDS, views          +45.0 x   0 x         +8.0 x     167       0      \-                Release 2.0
r4-9        370e1a5  4       GDS, timing, views  +53.0 s   0 s         +6.7 s     128       0      \-                Release 2.0
            + local
r35         370e1a5  3       GDS, timing, views  +54.0 s   0 s         +4.8 s     167       0      \-                Release 2.0
            + local
r4-10       828ecfd  4       GDS, sign-off       +53.0 s   0 s         +6.7 s     128       0      20,149            Release 2.0
                             (release), own
                             checks, views
r36         3212364  3       GDS, sign-off       +54.0 s   0 s         +4.8 s     167       0      15,523            Release 2.0
                             (release), own
                             checks, views
r4-11       5c7133a  4       views of r4-10's    +53.0 s   0 s         +6.7 s     128       0      20,149            Release 2.0
                             layout
mut-2.1     107f752  3       testbench, mutants                                                                      Mutant runs
            + patch
mut-2.1-4   107f752  4       testbench, mutants                                                                      Mutant runs
            + patch
r37         6b1f0ce  3       ECO GDS, sign-off   \-        \-          \-         \-        0      \-                Release 2.1
                             refused
r38         ae04f44  3       ECO GDS, sign-off   +54.0 s   0 s         +4.7 s     \-        0      15,526            Release 2.1
                             (release, record
                             failed), own
                             checks
r39         ae04f44  3       sign-off, record    \-        \-          \-         \-        \-     \-                Release 2.1
                             of exceptions
r4-12       e67d58d  4       ECO GDS, frozen,    \-        \-          \-         \-        0      \-                Release 2.1
                             equivalence
r4-13       c4a78b5  4       ECO GDS, own        \-        \-          \-         \-        0      \-                Release 2.1
                             ECO checks, record
ci-2.1-1    4f14b34  3, 4    CI                                                                                      Release 2.1
r40a        4af5096  3       GDS, timing         +41.5 s   0 s         +5.9 s     175       0      \-                Release 2.1
r4-14a      4af5096  4       GDS, timing         +49.9 s   0 s         +5.5 s     244       0      \-                Release 2.1
r40         c8eae03  3       GDS, timing,        +60.2 s   0 s         +5.8 s     149       0      15,515            Release 2.1
                             record of routing
r4-14       c8eae03  4       GDS, timing         +57.5 s   0 s         +5.5 s     248       0      20,037            Release 2.1
r41         a71381d  3       GDS, sign-off       +60.2 s   0 s         +5.8 s     149       0      15,515            Release 2.1
                             (release, clocks
                             and record
                             failed), own
                             checks
r42         4f7262b  3       GDS, timing,        +47.6 s   0 s         +5.0 s     151       0      15,457            Release 2.1
                             record of timing
r4-15       4f7262b  4       GDS, timing         +67.7 s   0 s         +6.5 s     244       0      19,992            Release 2.1
ci-2.1-2    a71381d  3, 4    CI                                                                                      Release 2.1
ci-2.1-3    182d05b  3, 4    CI                                                                                      Release 2.1
r4-16       c0db608  4       record of                                                                               Release 2.1
                             exceptions
r43         c0db608  3       GDS, sign-off       +47.6 s   0 s         +5.0 s     151       0      15,457            Release 2.1
                             (release,
                             passed), own
                             checks
r44         51bf057  3       views of r43's                                                                          Release 2.1
                             layout
r4-17       c0cf678  4       GDS, sign-off       +67.7 s   0 s         +6.5 s     244       0      19,992            Release 2.1
                             (release,
                             passed), own
                             checks
r4-18       51bf057  4       views of r4-17's                                                                        Release 2.1
                             layout
==========  =======  ======  ==================  ========  ==========  =========  ========  =====  ================  ===============================

Figures marked * are synthesis's own estimates, with fan-out wires and before
any repair. Figures marked s come from the whole sign-off run (extracted
parasitics, every mode and corner; the worst setup and the worst hold of any
mode), and those marked x from the router's own extraction after its timing
repair. The DRC column of the routed runs counts the router's markers left
after detailed routing; run r1 was made from commit 60f4524 with the route
stages of 7ea753a added by hand. Runs r17 to r26 were made from commit f396eb4 with the changes of their row
in the record "Release 1.1" and those above it (``+ local``). Run r27 was made
the same way, and a run of commit d0b3202 gave its DEF byte for byte. The row ``cts-1c`` gives the slow corner's setup after global
routing, the worse hold of the two corners, and the tracks over capacity; its
run had no repair after routing. Runs ``place-4b`` and r4-1 were made from the
files of commit 9769b8d with the memory columns spread over 190 um, one
pin-edge halo for each column and the die sized for 19,900 um2 of cells
(``+ local``); r30 rebuilt ``rtu`` and gave
release 1.1's final netlist, SPEF, LEF and slow Liberty byte for byte. Runs c1 to c3 were made from the
files of commit 93ad801 with the flow changes of commit f8d92d4 but the columns
over 176.4 um, and c2 and c3 with the changes of their rows in the record
"Four-lane derivative, closure"; r4-4 was r4-3's flow on the die of commit
c1b6b1c with the columns started at the row step below, and c4 was r4-5 with
the leaf raises of that record. Run r4-6 was r4-5 rerun from synthesis with the route finish of
commit b4cccde, and its timing comes from sign-off's slack check alone (``--only slack``). Runs r4-9 and r35 were made from commit
370e1a5 with the route finish of commit 828ecfd, and their timing comes from
sign-off's slack and electrical checks alone (``--only slack,electrical``);
the release run r4-10 rebuilt r4-9's DEF byte for byte. Run r36's flow is that
of commit 828ecfd, and its views were written at commit 5c7133a in the same
checkout. Run r4-11 rebuilt r4-10's DEF byte for byte at commit 3212364 and
wrote its views at 5c7133a; its timing figures are r4-10's. The hold of runs r4-7
and r4-8 is sign-off's, the setup the router's. Runs mut-2.1 and mut-2.1-4 ran in a clone of commit 107f752 with
the patched RTL, testbench and unit tests in place of the released ones (``+
patch``), the same files as ``eco/variant-id.patch`` of commit 62f4adf gives.
Runs r40a, r4-14a, r40, r4-14, r42 and r4-15 are release 2.1 laid out from
its RTL, and their timing comes from sign-off's slack, clocks and electrical
checks alone (``--only slack,clocks,electrical``, with exceptions at r42 and
r4-15); their cell area is sign-off's placement figure. Run r41 rebuilt r40's
DEF byte for byte, the release runs r43 and r4-17 rebuilt those of r42 and
r4-15, and run r4-16 rebuilt r4-15's in the working checkout. Runs r44 and
r4-18 wrote the views of the release runs' layouts at commit 51bf057, r44 from
a copy of r43's build folder.
The ECO runs' overflow is not given: their global route was incremental, and
left no congestion marker near the changed cells (record "Release 2.1"); the
DRC column counts the router's markers after the ECO's detailed route. Run
r4-12's ECO was made in the working folder on the files of commit e67d58d.
