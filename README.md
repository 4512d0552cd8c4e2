# Caruaru-RTU

`rtu` is the ray traversal unit of a ray-tracing GPU: one flat ASAP7 block,
repeated once per shader cluster, that takes rays on a 256-bit port, walks a
compressed four-wide BVH fetched from the cluster's L1, hands leaf-bound rays
to the triangle unit and returns each ray's nearest hit. It has three SIMT
lanes of 64 rays, nine 64 x 256 memories, a reduced-precision slab tester per
lane, AHB-Lite configuration, scan, and memory BIST behind an IEEE 1149.1 TAP.
It targets 900 MHz at the slow corner (SS, 0.63 V, 100 C).

![Routed block: placement density, the nine memories and the pins on their sides](doc/layout.png)

The picture shows the routed block as cell density, drawn from the DEF of run
r12, which equals run r14's byte for byte, with signal wiring and supplies
left out: the nine memories in their three
columns, lane 0 on the west and lanes 1 and 2 back to back, the channels and
strips between them, and the pins on the west, north, east and south edges.

The block is **signed off** at its outline. `make signoff` builds it from synthesis to the
routed GDS, runs the whole sign-off and then the project's own checks. Run r14,
a clean checkout of commit 94a6e3a with an empty build folder, gave
SIGNOFF PASS (27 checks passed, the others not applicable), and every own
check passed (record "Whole sign-off from a clean checkout"). Sign-off's lock
item was not applicable in that checkout, which had no locked files beside it
to compare with, and passed when run alone on the same files. The RTL was frozen at
commit e0eaf84, and the TAP was changed after the freeze for a reason recorded
in `runs/` (see doc/plan.rst, "RTL freeze", and the run record "Changes after
RTL freeze").

**Release 1.0 is commit 5094a2e** (run r16, record "Release 1.0"). In a clean
checkout of it, `make signoff` rebuilt the same layout and its own checks
passed, `make views` wrote and read back every hand-off view, and
`signoff run signoff/rtu.toml --release` gave SIGNOFF PASS with 29 checks
passed, the lock and the record among them. A first release sign-off ran out
of memory beside another run and was run again alone.

Open items, none of which fails a check: the routed block holds 10,147 hold
buffers, whose causes and the fixes not yet taken are in the run record "Hold
buffers"; the utilization (55.5%) and the scan wiring (3.90%) pass close to
their bounds; DRC runs on a fifth of the die's windows in a run; the
memories' timing, power and drop rest on a typical-only model.

## Targets and measured results

Figures come from run r14 (commit 94a6e3a, `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout) unless the row names another
run; records are in `runs/`. Memory paths, the memories' power and the drop
rest on their typical-only model and are estimates.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock | 900 MHz (1.111 ns), SS 0.63 V 100 C | setup met in all four modes at the slow, typical and fast corners; worst +32.0 ps (slow) | r14, 94a6e3a |
| Fabric and test clocks | 500 MHz, 50 MHz | met in every mode and corner | r14, 94a6e3a |
| Hold | 8 ps uncertainty, every mode and corner | met; worst +10.1 ps (fast) | r14, 94a6e3a |
| Size | about 48,000 cells (a first estimate, made before the RTL) | 84,755 cells after synthesis; the estimate left out most of the slab testers, so the planned size is now the measured one (doc/plan.rst, "Cell count"); at most 96,000 | r14, 94a6e3a |
| Outline | width 1.2 times height, 56% utilization; die at most 44,348 um2 | 230.688 x 192.240 um (44,347 um2); 55.5% routed (16,340 um2 of cells) | r14, 94a6e3a |
| Threshold voltages | SLVT at most 25% of cells | 8.8% | r14, 94a6e3a |
| Routing layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7 only | r14, 94a6e3a |
| Static IR drop | 3% at 1.25 times peak power (2.4% at the workload's) | VDD 7.1 mV (1.01%), VSS 7.7 mV (1.10%) at the workload's 84.2 mW (estimate) | r14, 94a6e3a |
| Scan | 24 chains within two flops | 24 chains of 889 to 890 flops, 4 lockup latches | r14, 94a6e3a |
| Scan wiring | under 4% of routed wirelength | 3.90% (scan_en tree, not counted: 2.53%) | r14, 94a6e3a |
| BIST | all memories in parallel, under 20,000 cycles | 1,283 cycles (estimate: behavioural memory model); each memory's fail bit shown on the final netlist | r14, 94a6e3a |
| Throughput | 237.5 box visits per 1,000 cycles, slowest lane | 250 | r14, 94a6e3a |
| DRC and LVS | no class of error beyond a stock block's | DRC passed on 96 of 480 of the die's 10 um windows (sign-off checks a fifth of them in a run); LVS passed (traced, no device extraction for ASAP7) | r14, 94a6e3a |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench and the memory's simulation model |
| `model/` | reference model and the generator of the test scenes |
| `tests/` | generated scenes (`cases/`), unit tests, the X check and the BIST run of the final netlist |
| `constraints/` | timing constraints by mode |
| `flow/` | floorplan, pins, power grid, placement, scan, clock tree and view scripts for the layout flow |
| `scripts/` | floorplan, scan and target checks, scan shift simulation, bump feed points, STIL, view read-backs, port clocks, hold buffers |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, the specification's limits, the bump feed points and the open items |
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

It runs the reference model's cases, the unit tests, the testbench with
coverage and mutants (`signoff run signoff/rtu.toml --only
lock,design,bench,coverage,mutants`), synthesis, floorplan and global
placement with the floorplan and scan checks, equivalence of the placed
netlist with the RTL, and the early sign-off run on the placed design.

`make signoff` builds the routed block (`make final`: clock tree, global and
detailed routing with timing repair on extracted parasitics, filler cells,
GDS), compares the bump feed points with the die, runs the whole sign-off
(`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) and then the project's own
checks of what sign-off does not measure: the targets above, the scan chains
against their description, a scan shift simulation of the final netlist
through every chain at 100 MHz, a four-state simulation in which no control
output is unknown after reset, and BIST through the TAP on the final netlist,
once with every memory good and once with each memory faulty alone.

`make views` writes the hand-off views into `build/views/` and reads each back:
the routed GDS, the final netlist, a LEF abstract with the supply pins on the
M9 straps, Liberty for the slow, typical and fast corners, the SPEF, the
constraints of each mode written whole from the routed database, and the scan
chains with their test protocol in STIL; `build/views/manifest.rst` lists their
sizes and checksums. `make port-clocks` measures the clock arrival at the port
registers, and `make hold-buffers` breaks the hold buffers down by endpoint.
Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make picture`, `make cases`, `make bench`. Build products go to `build/`.
