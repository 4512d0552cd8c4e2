# Caruaru-RTU

`rtu` is the ray traversal unit of a ray-tracing GPU: one flat ASAP7 block,
repeated once per shader cluster, that takes rays on a 256-bit port, walks a
compressed four-wide BVH fetched from the cluster's L1, hands leaf-bound rays
to the triangle unit and returns each ray's nearest hit. It has three SIMT
lanes of 64 rays, nine 64 x 256 memories, a reduced-precision slab tester per
lane, AHB-Lite configuration, scan, and memory BIST behind an IEEE 1149.1 TAP.
It targets 900 MHz at the slow corner (SS, 0.63 V, 100 C).

![Routed layout](doc/layout.png)

The block is **not signed off** yet. `make signoff` builds it from synthesis
to the routed GDS, runs the whole sign-off and then the project's own checks;
it has not been run end to end from a clean checkout. Run r9 below is the
flow of the frozen RTL, signed off from the same files; `signoff/pending` lists
what stays open and `runs/` keeps the records. The RTL is frozen at commit
e0eaf84 (see doc/plan.rst, "RTL freeze").

## Targets and measured results

Figures come from the run named beside them; records are in `runs/`. Run r9 is
the routed block of commit a906276 (RTL of e0eaf84), signed off with
`signoff run signoff/rtu.toml -D build=build/r9 --record`. Memory paths, the
memories' power and the drop rest on their typical-only model and are
estimates.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock | 900 MHz (1.111 ns), SS 0.63 V 100 C | setup met in all four modes at the slow, typical and fast corners; worst +37.3 ps (slow) | r9 sign-off, a906276 |
| Fabric and test clocks | 500 MHz, 50 MHz | met in every mode and corner | r9 sign-off, a906276 |
| Hold | 8 ps uncertainty, every mode and corner | met; worst +9.3 ps (fast) | r9 sign-off, a906276 |
| Size | about 48,000 cells | 85,422 cells after synthesis, 78% over the plan (breakdown in runs/) | place-3d, e0eaf84 |
| Outline | width 1.2 times height, 56% utilization | 230.688 x 192.240 um; 56.0% routed (16,469 um2 of cells) | r9, a906276 |
| Threshold voltages | SLVT at most 25% of cells | 7.1% routed | r9, a906276 |
| Routing layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7 only | r9, a906276 |
| Static IR drop | 3% at 1.25 times peak power (2.4% at the workload's) | VDD 7.1 mV (1.01%), VSS 7.5 mV (1.07%) at the workload's 83.9 mW (estimate) | r9 sign-off and its drop check run again, 0e17675 |
| Scan | 24 chains within two flops | 24 chains of 889 to 890 flops, 3 lockup latches | r9, a906276 |
| Scan wiring | under 4% of routed wirelength | 3.45% (scan_en tree, not counted: 2.54%) | r9, a906276 |
| BIST | all memories in parallel, under 20,000 cycles | 1,283 cycles (estimate: behavioural memory model) | r9 sign-off, a906276 |
| Throughput | 237.5 box visits per 1,000 cycles, slowest lane | 250 | r9 sign-off, a906276 |
| DRC and LVS | no class of error beyond a stock block's | DRC passed on 96 of the die's 480 windows; LVS passed (traced, no device extraction for ASAP7) | r9 sign-off, a906276 |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench and the memory's simulation model |
| `model/` | reference model and the generator of the test scenes |
| `tests/` | generated scenes (`cases/`), unit tests, the X check of the final netlist |
| `constraints/` | timing constraints by mode |
| `flow/` | floorplan, pins, power grid, placement, scan, clock tree and view scripts for the layout flow |
| `scripts/` | floorplan, scan and target checks, scan shift simulation, bump feed points |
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
GDS), compares the bump feed points with the die, runs the whole sign-off and
then the project's own checks of what sign-off does not measure: the targets
above, the scan chains against their description, a scan shift simulation of
the final netlist through every chain at 100 MHz, and a four-state simulation
in which no control output is unknown after reset. `make views` writes the
hand-off views (GDS, LEF, Liberty for each corner, SPEF, netlist, SDC) into
`build/views/`. Other targets: `make synth`, `make place`, `make cts`,
`make route`, `make picture`, `make cases`, `make bench`. Build products go to
`build/`.
