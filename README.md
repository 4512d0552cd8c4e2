# Caruaru-RTU

`rtu` is the ray traversal unit of a ray-tracing GPU: one flat ASAP7 block,
repeated once per shader cluster, that takes rays on a 256-bit port, walks a
compressed four-wide BVH fetched from the cluster's L1, hands leaf-bound rays
to the triangle unit and returns each ray's nearest hit. It has three SIMT
lanes of 64 rays, nine 64 x 256 memories, a reduced-precision slab tester per
lane, AHB-Lite configuration, scan, and memory BIST behind an IEEE 1149.1 TAP.
It targets 900 MHz at the slow corner (SS, 0.63 V, 100 C).

![Placed layout](doc/layout.png)

The block is **not signed off**. The flow that `make` runs ends at placement.
A first clock tree and global route were tried with separate settings
(`flow/route.mk`, record in `runs/`); detailed routing, the GDS and the whole
sign-off run are still to come, and `signoff/pending` lists what stays open.

## Targets and measured results

Figures come from the run named beside them (records in `runs/`); none comes
from a routed layout yet. Slack is at the slow corner with ideal clocks, before
the clock tree and hold repair.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock | 900 MHz (1.111 ns), SS 0.63 V 100 C | setup WNS -24.5 ps, TNS -114 ps after global placement | place-3d, e0eaf84 |
| Fabric and test clocks | 500 MHz, 50 MHz | setup met after global placement | place-3d, e0eaf84 |
| Hold | 8 ps uncertainty | -8.7 ps on scan inputs, before hold repair | place-3d, e0eaf84 |
| Size | about 48,000 cells | 85,422 cells at three lanes, 78% over the plan (breakdown in runs/) | place-3d, e0eaf84 |
| Outline | width 1.2 times height, 56% utilization | 226.2 x 188.5 um; 55.1% after global placement | place-3d, e0eaf84 |
| Threshold voltages | SLVT at most 25% of cells | 10.1% after synthesis | place-3d, e0eaf84 |
| Routing layers | signals M1 to M7, M8 and M9 for power | set in the flow; not routed yet | |
| Static IR drop | 3% at 1.25 times peak power (2.4% at the workload's) | not measured yet | |
| Scan | 24 chains within two flops | 24 chains of 889 to 890 flops, 2 lockup latches | place-3d, e0eaf84 |
| Scan wiring | under 4% of routed wirelength | not routed yet | |
| BIST | all memories in parallel, under 20,000 cycles | 1,283 cycles (estimate: behavioural memory model) | mutants-3, e0eaf84 |
| Throughput | 237.5 box visits per 1,000 cycles, slowest lane | 250 | mutants-3, e0eaf84 |
| Port budgets, modes | four modes, budgets by side | constraints pass the early sign-off run in all four modes | place-3d, e0eaf84 |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench and the memory's simulation model |
| `model/` | reference model and the generator of the test scenes |
| `tests/` | generated scenes (`cases/`), unit tests of the slab tester and the periphery |
| `constraints/` | timing constraints by mode |
| `flow/` | floorplan, pins, power grid, placement and scan scripts for the layout flow |
| `scripts/` | floorplan and scan checks, scan shift simulation |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | plan, interface, verification, design review |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command (the sign-off), the tools
named in `tools/README.rst` (synthesis, layout, simulation, equivalence),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator,
Yosys, OpenROAD, Python 3 and GNU make.

## Building and testing

The test command, which CI runs on every landing:

    make test

It runs the reference model's cases, the unit tests, the testbench with
mutants (`signoff run signoff/rtu.toml --only lock,design,bench,mutants`),
synthesis, floorplan and global placement with the floorplan and scan checks,
equivalence of the placed netlist with the RTL, and the early sign-off run on
the placed design. Other targets: `make synth`, `make floorplan`,
`make place`, `make detail-place`, `make picture`, `make cases`, `make bench`.
Build products go to `build/`.
