# Tomar-MFC

Tomar-MFC is the memory flow controller of one tile of a 16-tile local-store
processor. It moves data between the tile's 256 KB local store and the chip
fabric for queued get and put commands, with a 64-entry command queue, a list
engine, an 8-entry SLB and a 256-entry TLB with refill, 28 transfers in
flight in each direction, and 32 tag groups read back over AHB-Lite. It is
one flat level, `mfc`, on ASAP7 at 933 MHz with ten SRAM macros, full scan,
memory BIST and an IEEE 1149.1 TAP. The design is **not signed off**: it has
been placed and routed to a merged GDS, and the open items stand in
`signoff/pending`.

The RTL is frozen at commit `4be0740`, with the outline, since 24 December
(`doc/plan.rst`, RTL freeze). An RTL change from then on names its reason
from a report, a review or a failing test in its commit message.

![routed layout](runs/routed.png)

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 1.072 ns | sign-off slack passes in all 84 items (four modes, SS, TT, FF) on the first routed layout; flow: setup +80 ps, hold +12.5 ps | `runs/first_route.rst` |
| placed timing | within 54 ps of the period | -53 ps worst setup slack, ideal clocks | `runs/first_placement.rst` and later |
| cells | about 50,000 planned | 74,519 synthesized at `OUTSTANDING` = 24, the nearest in range | `doc/plan.rst`, Cell count |
| utilization | 54% final | 52% routed | `runs/first_route.rst` |
| outline | height 1.3 x width | core 184 x 239 um (trial, not yet frozen) | floorplan |
| signal layers | M1 to M7 | M2 to M7, no overflow, no router violation | `runs/first_route.rst` |
| DRC and LVS | no class beyond a stock block's | LVS passes; DRC unfinished, four unexplained rules in its first windows | `runs/first_route.rst` |
| scan | 16 chains within 2% | 16 chains within one flop | placement |
| BIST | within 50,000 cycles | 2,892 cycles in the RTL bench; not yet run on the final netlist | `runs/bench_bringup.rst` |
| throughput | 99 beats per 100 cycles each way | get 100, put 100 | `runs/bench_bringup.rst` |
| coverage | 90% of lines and branches | 98.6% lines, 96.4% branches | sign-off coverage check |
| static IR drop | 2.4% at workload power | not yet measured (the workload gave no verdict on that layout) | `runs/first_route.rst` |
| SLVT share | at most 32% | 0% (RVT and LVT only) | synthesis settings |

Figures through the SRAMs rest on typical-only macro models and are
estimates. The figures of the sign-off run itself, and every item that it
failed, are in `runs/first_route.rst` and `signoff/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `mfc_pkg.sv` holds the sizing parameter |
| `models/` | simulation models of the four SRAM macro types |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model and the Murphi protocol models |
| `constraints/` | SDC for the four modes over one shared clock and interface file |
| `flow/` | the layout scripts, one a stage, and their settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the plan, the interface, the constraints and the design review |
| `runs/` | the run table, run records and layout pictures |

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off),
the tools listed in `tools/README.rst`, OpenROAD, KLayout and Verilator.
`build/` is made by the Makefile when it is missing.

    make synth floorplan place   # through detailed placement
    make equivalence             # placed netlist against the RTL
    make early                   # sign-off's constraint and tap checks on the placed layout
    make check-floorplan         # the floorplan and scan targets
    make model                   # the Murphi models (outside CI)

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/mfc.toml --only lock,design,bench,mutants,coverage`, the
project's Python tests, the flow through placement, the equivalence check,
the early sign-off run and the floorplan check, and fails when any of them
fails.
