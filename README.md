# Tomar-MFC

Tomar-MFC is the memory flow controller of one tile of a 16-tile local-store
processor. It moves data between the tile's 256 KB local store and the chip
fabric for queued get and put commands, with a 64-entry command queue, a list
engine, an 8-entry SLB and a 256-entry TLB with refill, up to 24 transfers
on the fabric in each direction (`OUTSTANDING` = 24) held in 28 tracker slots,
and 32 tag groups read back over AHB-Lite. It is
one flat level, `mfc`, on ASAP7 at 933 MHz with ten SRAM macros, full scan,
memory BIST and an IEEE 1149.1 TAP. `make signoff` from a clean checkout of
commit `f24e105` rebuilt layout D byte for byte and gave SIGNOFF PASS, 30
checks passed, with every own check passing (`runs/closure.rst`).
`signoff/pending` is empty.

The RTL is frozen at commit `4be0740`, with the outline, since 24 December
(`doc/plan.rst`, RTL freeze). An RTL change from then on names its reason
from a report, a review or a failing test in its commit message.

![routed layout](runs/routed.png)

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 1.072 ns, hold at FF | sign-off slack passes in all 84 items (four modes at SS, TT and FF): setup +94.0 ps at SS, hold +8.1 ps at FF | `runs/closure.rst` |
| placed timing | within 54 ps of the period | -44.8 ps worst setup slack, ideal clocks | `runs/frozen_outline.rst`, layouts B to D |
| cells | at most 100,000 (locked); about 50,000 planned, an estimate that the plan corrects to about 75,000 at `OUTSTANDING` = 24, the nearest value in range | 76,881 synthesized | `doc/plan.rst`, Cell count |
| outline | height 1.3 x width, 54% | die 183.276 x 238.140 um, 53.8% utilization | `runs/closure.rst` |
| signal layers | M1 to M7 | M2 to M7, no overflow, no router violation | `runs/frozen_outline.rst` |
| DRC and LVS | no class beyond a stock block's | both pass (DRC on sampled windows) | `runs/closure.rst` |
| equivalence | netlist equal to the RTL | equiv and rtl pass | `runs/closure.rst` |
| scan | 16 chains within 2% | 16 chains of 1,092 or 1,093 flops; every chain shifts at its length in the gate-level run, and a capture observes a stuck address and enable at each of the ten collars | `runs/frozen_outline.rst`, `runs/scan_capture.rst` |
| BIST | within 50,000 cycles on the final netlist | done read 3,395 cycles after the run bit, no fail flag | `runs/frozen_outline.rst` |
| reset | no control output unknown after reset | passes in four states on the final netlist, at power-up and for each reset alone during traffic | `runs/frozen_outline.rst`, `make gate-reset` |
| throughput | 99 beats per 100 cycles each way | get 100, put 100 | sign-off bench, `runs/closure.rst` |
| coverage | 90% of lines and branches | 98.6% lines, 96.5% branches | sign-off coverage check, `runs/closure.rst` |
| mutants | 85% of 30, 70% of 20 in control | 90% and 85% | sign-off mutants check, `runs/closure.rst` |
| static IR drop | 2.4% at workload power | 2.12% on VDD, 1.79% on VSS at 94.5 mW | `runs/closure.rst` |
| SLVT share | at most 32% | 0% (RVT and LVT only) | `make check-vt`, `runs/closure.rst` |
| clock skew | 60 ps between register clock pins at SS | 19.2 ps (clk), 22.3 ps (tck) | `make clock-report`, `runs/closure.rst` |

Figures through the SRAMs rest on typical-only macro models and are
estimates. Each run and its report lines are in `runs/`, and every item that
is still open is in `signoff/pending`.

## Release

Signed off: the frozen RTL and layout D, rebuilt from commit `f24e105` by
`make signoff` with SIGNOFF PASS and every own check passing
(`runs/closure.rst`). `make handoff` builds the GDS, the netlist with and
without physical-only cells, the abstract LEF, the SPEF, each mode's SDC,
Liberty of func, shift and capture at SS, TT and FF, and the pin order into
`build/mfc/handoff/`; `doc/integration.rst` lists what each holds and leaves
out, and `doc/test.rst` is the test description. The release run
(`make signoff SIGNOFF_FLAGS=--release` in a fresh clone, then `make
handoff`) gave SIGNOFF PASS with every own check passing (`runs/closure.rst`,
Release run). Open items: none in `signoff/pending`; the link windows after
`rst_n` were corrected in the interface to the frozen RTL's (design review,
C3).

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
| `doc/` | the plan, the interface, the constraints, the design review, the test description and the integration notes |
| `views/` | the abstract LEF and the pin order, written by `make views` from the final layout and held equal to the rebuilt ones by sign-off |
| `runs/` | the run table, run records and layout pictures |

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off),
the tools listed in `tools/README.rst`, OpenROAD, KLayout and Verilator.
`build/` is made by the Makefile when it is missing.

    make synth floorplan place   # through detailed placement
    make final                   # clock tree, routing, ECO and the merged GDS
    make equivalence             # placed netlist against the RTL
    make early                   # sign-off's constraint and tap checks on the placed layout
    make check-floorplan         # the floorplan and scan targets
    make handoff                 # every hand-off view (see doc/integration.rst)
    make model                   # the Murphi models (outside CI)

`make signoff` rebuilds the layout and the hand-off views from the checkout,
runs `signoff run signoff/mfc.toml` on them and then the project's own
checks, and fails when any of them fails (`SIGNOFF_FLAGS=--release` gives the
release run):

| check | target | what it holds |
|---|---|---|
| SLVT share | `check-vt` | at most 32% of the final netlist's cells |
| floorplan and scan | `check-final` | frozen outline, utilization, pin sides, macro orientation and keep-outs, routing layers, scan flops, 16 chains within 2% |
| clock trees | `clock-report` | insertion delay, skew and slew of both trees in every mode at SS, TT and FF; register skew at SS |
| scan shift | `gate-scan` | every chain shifts at its traced length and polarity on the final netlist |
| scan capture | `gate-capture` | one capture through every chain; a stuck address bit and enable at each collar change that collar's bypass register |
| MBIST | `gate-bist` | all ten macros pass through the TAP within 50,000 cycles on the final netlist |
| reset | `gate-reset` | no control output is unknown after the resets, in four states; each reset alone leaves the other domains running |

The constraints set no slew limit on clock paths, so no clock slew check of
the project's own applies. The block is one level, so flat timing across a
hierarchy does not apply either.

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/mfc.toml --only lock,design,bench,mutants,coverage`, the
project's Python tests, the flow through placement, the equivalence check,
the early sign-off run and the floorplan check, and fails when any of them
fails.
