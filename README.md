# Caruaru-RTU

`rtu` is the ray traversal unit of a ray-tracing GPU: one flat ASAP7 block,
repeated once per shader cluster, that takes rays on a 256-bit port, walks a
compressed four-wide BVH fetched from the cluster's L1, hands leaf-bound rays
to the triangle unit and returns each ray's nearest hit. It has three SIMT
lanes of 64 rays, nine 64 x 256 memories, a reduced-precision slab tester per
lane, AHB-Lite configuration, scan, and memory BIST behind an IEEE 1149.1 TAP.
It targets 900 MHz at the slow corner (SS, 0.63 V, 100 C). A derivative,
`rtu4`, builds the same RTL with four lanes and twelve memories (below).

![Routed block: placement density, the nine memories and the pins on their sides](doc/layout.png)

The picture shows the routed block of release 2.1 as cell density, drawn from
the DEF of run r42, which the release run r43 rebuilt byte for byte, with
signal wiring and supplies left out: the nine
memories in their three columns, lane 0 on the west and lanes 1 and 2 back to
back, the wider channel A between lanes 0 and 1, the strips below and above
the columns, and the pins on the west, north, east and south edges.

**Release 2.1** (record "Release 2.1") makes the two variants tell themselves
apart and mends three faults of the RTL. Release 2.0's `rtu` and `rtu4` read
the same TAP IDCODE (0x10A75001) and AHB-Lite ID (0x52545501). In release 2.1
`rtu` reads IDCODE 0x20A75001 and `rtu4` 0x20A76001, both read ID 0x52545502,
and the read-only register CONFIG at 0x014 reads 0x00090803 at `rtu` and
0x000C0A04 at `rtu4` (lanes, credits after reset, memories, a byte each;
chapter "Interface and behaviour"). The mends, M1 to M3 of the chapter "Design
review", are at both levels: rays taken around a BIST start request are no
longer overwritten by the March, `hreadyout` is high from the fall of
`fabric_rst_n`, and BIST_STATUS can no longer read `done` with results that a
core reset cleared. The testbench checks each of them, and each check failed
on the RTL before its mend. The mends add registers, so both levels are laid
out again from synthesis, with release 2.0's floorplan, die, pin sides and
budgets; the pins move along their sides, so the top level takes release
2.1's LEF.

**Release 2.1 is signed off at both levels.** `rtu`'s release run r43
(`make LEVEL=rtu signoff SIGNOFF_FLAGS=--release` in a clean checkout of
commit c0db608) and `rtu4`'s r4-17 (`make LEVEL=rtu4 signoff
SIGNOFF_FLAGS=--release`, commit c0cf678) each gave SIGNOFF PASS with the
release bars, 29 checks passed, and every own check passed: targets, scan
chains, the scan shift through all 24 chains, the four-state check, and BIST
through the TAP on the final netlist with every memory good and each memory
faulty alone. Both rebuilt the DEF of the layout runs r42 and r4-15 byte for
byte. Their views (runs r44 and r4-18, commit 51bf057) passed the timing model
check once the models' setup and hold tables were measured by flat timing; the
router's model writer had put some of them up to 9.9 ps (`rtu`) and 15.2 ps
(`rtu4`) short of sign-off's timer, so release 2.0's models may be
optimistic at some inputs (record "Release 2.1", section "Views of release
2.1").

**Release 2.0** holds both levels as released before the mends (record
"Release 2.0"), `rtu` in release run r36 and `rtu4` in r4-10. It is rebuilt
at commit 27d3108 (see "Building and testing").

Earlier releases of `rtu`: **release 1.1** is commit 2258fdc (run r29, record
"Release 1.1"), which took release 1.0's hold buffers out at their causes;
**release 1.0** is commit 5094a2e (run r16, record "Release 1.0"). `git
checkout` of either commit, then `make signoff` with an empty build folder,
rebuilds its layout.

Open items of `rtu`'s release 2.1, none of which fails a check: the worst
hold slack is +5.0 ps, at the port input `leaf_rsp_t[16]`; global routing
overflows by 151 tracks, which detailed routing resolves; the sign-off's RTL
check rests 347 of 67,046 compare points on random cycles; DRC runs on a fifth
of the die's windows in a run; the clock tree and global route steps time the
ports from the clock tree step's reference register, and only the route
finish from sign-off's; the memories' timing, power and drop rest on a
typical-only model.

## Four-lane derivative `rtu4`

`rtu4` is the unit at four lanes and twelve memories, so that the lanes
together take the node response port's one node a cycle. It has the same top
module, ports and targets, its own design file (`designs/rtu4.json`, which sets
`RTU_LANES=4`) and sign-off configuration (`signoff/rtu4.toml`, with the
locked limits that now hold its outline), and builds from the same scripts
with `make LEVEL=rtu4 TARGET` in `build/rtu4`. Its RTL is `rtu`'s with four
lanes. Its hand-off views are named `rtu4` and hold the top cell `rtu`, so a
chip carries one of the two variants (chapter "Integration notes").

![Routed rtu4: placement density, the twelve memories in spread columns](doc/layout-rtu4.png)

The picture shows release 2.1's layout of `rtu4` (run r4-15, which the release run r4-17 rebuilt byte for byte) as cell density: lane 0's column at
the west edge, lanes 1 and 2 back to back, lane 3 at the east edge, each
column's memories spread with open gaps, the two channels, and the soft
blockages at the channel mouths in the south strip.

**`rtu4` is released in release 2.1 (run r4-17, commit c0cf678).** The release run built the layout from synthesis, rebuilt run r4-15's DEF byte for byte, and gave SIGNOFF PASS with `--release`; every own check passed: targets, scan chains, the scan shift through all 24 chains, the four-state check, and BIST through the TAP on the final netlist with every memory good and each of the twelve faulty alone. Its views were written from the same layout at commit 51bf057 (run r4-18). Release 2.0's figures (run r4-10) stand beside them.

| Target | Specification | `rtu4`, release run r4-17 (commit c0cf678) | Release 2.0, run r4-10 (commit 828ecfd) |
| --- | --- | --- | --- |
| Core clock | 900 MHz (1.111 ns) | setup met in all four modes at every corner; worst +67.7 ps (slow) | +53.0 ps |
| Hold | 8 ps uncertainty | met; worst +6.5 ps (fast) | +6.7 ps |
| Size | at most 144,000 cells at this level | 113,940 cells after synthesis | 113,352 |
| Outline | width 1.2 times height, 56%; die at most 56,689 um2 | 258.876 x 215.730 um (55,847 um2); 55.7% routed (20,131 um2 of cells) | the same die; 55.7% |
| Threshold voltages | SLVT at most 25% | 7.1% | 3.7% |
| Static IR drop | 2.4% at the workload's power | VDD 11.9 mV (1.70%), VSS 8.7 mV (1.24%) at 109.9 mW (estimate) | 1.73%, 1.26% at 110.3 mW |
| Scan | 24 chains within two flops; wiring under 4% | 24 chains of 1,115 to 1,116 flops; 3.04% | 2.83% |
| BIST | under 20,000 cycles | 1,283 cycles (estimate: behavioural memory model); each of the twelve memories' fail bits shown on the final netlist | 1,283 cycles |
| Throughput | 237.5 box visits per 1,000 cycles, slowest lane | 250 in every lane | 250 |
| Clocks | port registers within 5% of the period; clock pin slew at most 60 ps (typical) | port registers within 21.1 ps of the mean; slew 48.7 ps | 27.5 ps; 33.7 ps |
| DRC and LVS | no class of error beyond a stock block's | DRC passed on 115 of 572 windows, and on 247 of 572 with two further draws; LVS passed (traced) | 115 of 572 in the run, 328 over five draws |
| Global route | (no target) | 244 tracks over capacity, detailed routing clean | 128 |
| Timing models | (own check) slow model within 0.5 ps of flat timing at two ports | within 0.19 ps; late arcs +0.19 and +0.12 ps (views of run r4-18, commit 51bf057) | within 0.21 ps (views of run r4-11) |

## Targets and measured results of `rtu`

Figures come from run r43, `rtu`'s release run of release 2.1 (commit
c0db608, the flow of commit 4f7262b, `make LEVEL=rtu signoff
SIGNOFF_FLAGS=--release` from a clean checkout), and its own checks; the
timing models' figures come from its views (run r44, commit 51bf057). Records
are in `runs/`. Memory paths, the memories' power and the drop rest on their
typical-only model and are estimates. Release 2.0's figures (run r36) stand
beside them in the record "Release 2.1", section "Release runs r43 and r4-17".

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock | 900 MHz (1.111 ns), SS 0.63 V 100 C | setup met in all four modes at the slow, typical and fast corners; worst +47.6 ps (slow) | r43, c0db608 |
| Fabric and test clocks | 500 MHz, 50 MHz | met in every mode and corner | r43, c0db608 |
| Hold | 8 ps uncertainty, every mode and corner | met; worst +5.0 ps (fast) | r43, c0db608 |
| Size | about 48,000 cells (a first estimate, made before the RTL) | 85,413 cells after synthesis (sign-off's count); the estimate left out most of the slab testers, so the planned size is now the measured one (doc/plan.rst, "Cell count"); at most 96,000 | r43, c0db608 |
| Outline | width 1.2 times height, 56% utilization; die at most 44,348 um2 | 226.152 x 188.460 um (42,621 um2); 56.2% routed (15,578 um2 of cells) | r43, c0db608 |
| Threshold voltages | SLVT at most 25% of cells | 5.9% | r43, c0db608 |
| Routing layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7 only | r43, c0db608 |
| Static IR drop | 3% at 1.25 times peak power (2.4% at the workload's) | VDD 7.62 mV (1.09%), VSS 7.53 mV (1.08%) at the workload's 83.3 mW (estimate) | r43, c0db608 |
| Scan | 24 chains within two flops | 24 chains of 889 to 890 flops, 3 lockup latches | r43, c0db608 |
| Scan wiring | under 4% of routed wirelength | 3.07% | r43, c0db608 |
| BIST | all memories in parallel, under 20,000 cycles | 1,283 cycles (estimate: behavioural memory model); each memory's fail bit shown on the final netlist | r43, c0db608 |
| Throughput | 237.5 box visits per 1,000 cycles, slowest lane | 250 | r43, c0db608 |
| Clocks | port registers within 5% of the period; clock pin slew at most 60 ps (typical) | port registers within 27.0 ps of the mean; slew 34.2 ps | r43, c0db608 |
| DRC and LVS | no class of error beyond a stock block's | DRC passed on 88 of 437 of the die's 10 um windows (sign-off checks a fifth of them in a run), and on 221 of 437 with three further draws on the same layout; LVS passed (traced, no device extraction for ASAP7) | r43, c0db608 |
| Timing models | (own check) slow model within 0.5 ps of flat timing at two ports | within 0.19 ps; late arcs +0.04 and +0.12 ps, checks at `ray_valid` within 0.13 ps | r44 views, 51bf057 |

Release 1.1 also had targets of its own against release 1.0 (record
"Release 1.1"):

| Figure | Release 1.0 (r14) | Target | Release 1.1 (r28) |
| --- | --- | --- | --- |
| Hold buffers (`make hold-buffers`) | 10,147 | at most 5,000 | 1,946 |
| Hold buffers on the worst setup path, slow corner | 3 | none | none |
| Worst setup slack, every mode, slow corner | +32.0 ps | at least +32.0 ps | +45.1 ps |
| Worst hold slack, every mode, fast corner | +10.1 ps | at least 0 | +1.4 ps |
| Power at the workload | 84.2 mW | lower | 83.7 mW |
| Global route overflow | 377 tracks | hotspots named, causes taken out where they allow | 166 tracks (record "Release 1.1", section "Congestion") |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench and the memory's simulation model |
| `eco/` | the patch of the identification ECO on release 2.0's layouts, which runs at commit 27d3108 |
| `designs/` | design file of `rtu4`, and those of the ECO's patched copies for commit 27d3108 |
| `model/` | reference model and the generator of the test scenes |
| `tests/` | generated scenes (`cases/`), unit tests, the X check and the BIST run of the final netlist |
| `constraints/` | timing constraints by mode |
| `flow/` | floorplan, pins, power grid, placement, scan, clock tree and view scripts for the layout flow |
| `scripts/` | floorplan, scan and target checks, scan shift simulation, bump feed points, STIL, view read-backs and figures, timing models' late and setup and hold tables and their check, port clocks, hold buffers, congestion map, DRC windows covered |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations of both levels, the specification's limits, the bump feed points, the open items, and the ECO's configurations and frozen tables for commit 27d3108 |
| `doc/` | plan, interface, integration, verification, design review |
| `runs/` | run table, run records and the sign-off figures |

## Tools

The project needs the installed `signoff` command (the sign-off), the tools
named in `tools/README.rst` (synthesis, layout, simulation, equivalence),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator,
Yosys, OpenROAD, KLayout, ImageMagick (for the picture), Python 3 and GNU make.

## Building and testing

The test command, which CI runs on every landing:

    make test

It runs the two levels side by side, each with a log in `build/`. Each level
gets the testbench with coverage and mutants (`make mutants`, `signoff run
signoff/LEVEL.toml --only lock,design,bench,coverage,mutants`), synthesis,
floorplan and global placement with the floorplan and scan checks,
equivalence of the placed netlist with the RTL, and the early sign-off run on
the placed design; `rtu` also gets the reference model's cases, the unit tests
and the slab tester's tests. A clean clone of commit a71381d took 20 minutes
(run ci-2.1-2). One run of `.ci/run` for release 2.0 failed once at `rtu`'s
mutant check and passed on the rerun; its cause was looked for and not found
(record "Release 2.1", section "The CI failure of release 2.0").

Every target takes the level: `make TARGET` builds `rtu` in `build/rtu`, and
`make LEVEL=rtu4 TARGET` builds `rtu4` in `build/rtu4`.

`make signoff` builds the routed block (`make final`: synthesis, floorplan,
placement with scan, clock tree, global and detailed routing with timing
repair on extracted parasitics, filler cells, GDS), compares the bump feed
points with the die, runs the whole sign-off of `signoff/LEVEL.toml`
(`SIGNOFF_FLAGS=--release` for the release bars; `--record`, in a run of its
own, renews `runs/signoff.csv`) and then the project's own checks of what
sign-off does not measure: the targets above, the scan chains against their
description, a scan shift simulation of the final netlist through every chain
at 100 MHz, a four-state simulation in which no control output is unknown
after reset, and BIST through the TAP on the final netlist, once with every
memory good and once with each memory faulty alone. For `rtu4` the sign-off
runs on four cores (`-j 4`) to stay within memory.

Release 2.0 is rebuilt by `git checkout 27d3108` and `make RELEASE=2.0
signoff` (with `LEVEL=rtu4` for `rtu4`) from an empty build folder. At that
commit `make signoff` without `RELEASE` builds the ECO that added the
identification alone to release 2.0's layouts; its patch, scripts and sign-off
configurations (`eco/`, `scripts/eco_*.py`, `flow/eco.tcl`, `tools/eco.mk`,
`signoff/*_eco*.toml`, `designs/*_eco.json`) stay in the tree for that commit
and are not part of the build or CI.

`make views` writes the hand-off views into `build/LEVEL/views/`, named by the level, and reads each back:
the routed GDS, the final netlist, a LEF abstract with the supply pins on the
M9 straps, Liberty for the slow, typical and fast corners (whose late
clock-to-output tables and setup and hold tables flat timing of the routed
block measures on a finer grid than the model writer keeps), the SPEF, the
constraints of each mode written whole from the routed database, and the scan
chains with their test protocol in STIL; `build/LEVEL/views/manifest.rst` lists their
sizes and checksums. `make views-figures` reads the timing models' figures for
the integration notes, and `make views-check` compares the slow model with flat
timing at two ports. `make port-clocks` measures the clock arrival at the port
registers, `make hold-buffers` breaks the hold buffers down by endpoint, and
`make congestion` groups the global route's overflow into hotspots with the
nets and units that cross them, and draws a map.
Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make picture`, `make density`, `make cases`, `make bench`. Build products go to
`build/LEVEL/`. The views of `rtu4` are `rtu4.gds`, `rtu4.lef`, `rtu4_slow.lib`
and so on, each with the top cell `rtu`.
