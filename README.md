# Tomar-MFC

Tomar-MFC is the memory flow controller of one tile of a 16-tile local-store
processor. It moves data between the tile's 256 KB local store and the chip
fabric for queued get and put commands, with a 64-entry command queue, a list
engine, an 8-entry SLB and a 256-entry TLB with refill, 28 transfers in
flight in each direction, and 32 tag groups read back over AHB-Lite. It is
one flat level, `mfc`, on ASAP7 at 933 MHz with ten SRAM macros, full scan,
memory BIST and an IEEE 1149.1 TAP. The design is **not signed off**: it has
been placed, and the open items stand in `signoff/pending`.

![placed layout](runs/placed.png)

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 1.072 ns | placed, ideal clocks: see `runs/runs.csv` | placement |
| setup / hold uncertainty | 32 / 8 ps | in every mode's SDC | constraints |
| cells | about 50,000 planned | 74,519 synthesized at `OUTSTANDING` = 24 | first synthesis |
| utilization | 54% final | placement in the 44 to 54% band, final not yet measured | placement |
| outline | height 1.3 x width | trial core 184 x 239 um | floorplan |
| signal layers | M1 to M7 | M2 to M7 in the router settings | not routed yet |
| scan | 16 chains within 2% | 16 chains within one element | placement |
| BIST | within 50,000 cycles | not yet run on the netlist | |
| throughput | 99 beats per 100 cycles each way | not yet measured by the bench | |
| static IR drop | 2.4% at workload power | not yet run | |
| SLVT share | at most 32% | 0% (synthesis maps RVT and LVT) | first synthesis |

Figures through the SRAMs rest on typical-only macro models and are
estimates.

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

It runs `signoff run signoff/mfc.toml --only lock,design,bench`, the
project's Python tests, the flow through placement, the equivalence check,
the early sign-off run and the floorplan check, and fails when any of them
fails.
