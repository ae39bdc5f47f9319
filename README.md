# Tomar-MFC

Tomar-MFC is the memory flow controller of one tile of a 16-tile local-store
processor. It moves data between the tile's 256 KB local store and the chip
fabric for queued get and put commands, with a 64-entry command queue, a list
engine, an 8-entry SLB and a 256-entry TLB with refill, up to 24 transfers
on the fabric in each direction (`OUTSTANDING` = 24) held in 28 tracker slots,
and 32 tag groups read back over AHB-Lite. It is
one flat level, `mfc`, on ASAP7 at 933 MHz with ten SRAM macros, full scan,
memory BIST and an IEEE 1149.1 TAP. Release 1.1 gates the clocks of 12,964 of
its 17,489 registers behind 336 clock gates, which cut the workload power from
94.5 mW to 76.4 mW (the plan, Clock gating).

Release 1.1 is signed off at commit `3bc3b97`: its release run (`make signoff SIGNOFF_FLAGS=--release` in a fresh clone with an empty build folder) gave SIGNOFF PASS with every own check passing (`runs/release_1_1.rst`, Second release run). Release 1.0 (commit `f24e105`) is the previous release.

The 1.1 RTL is frozen at commit `9dfe528`, with the 1.1 outline
(`doc/plan.rst`, RTL freeze). Its last change arms the RTL's assertions by
the reset and changes no logic. An RTL change from then on names its reason
from a report, a review or a failing test in its commit message.

![routed layout](runs/routed.png)

## Targets and results

Figures are from the second release run of 1.1 (`runs/release_1_1.rst`)
unless another run is named.

| target | requirement | measured |
|---|---|---|
| workload power | at most 82.0 mW (release 1.1) | 76.4 mW at TT, func (94.5 mW in 1.0) |
| clock at SS, 0.63 V, 100 C | 1.072 ns, setup at least +50 ps at SS, hold at FF | setup +143.6 ps at SS, hold +8.6 ps at FF, all four modes |
| cells | at most 100,000 (locked) | 65,980 synthesized (76,871 in 1.0) |
| outline | height 1.3 x width, 54% (band 53 to 55%), die at most the locked ceiling | die 181.548 x 235.980 um (42,842 um2), 53.8% utilization |
| signal layers | M1 to M7 | M2 to M7, no overflow, no router violation |
| DRC and LVS | no class beyond a stock block's | both pass (DRC on sampled windows) |
| equivalence | netlist equal to the RTL; 1.1 RTL equal to 1.0 with gates as enables | equiv, rtl and `make release-equivalence` pass (17,489 of 17,489 registers paired) |
| scan | 16 chains within 2% | 16 chains of 1,092 or 1,093 flops; shift and capture pass on the final netlist, with gated flops predicted from their gates; every gated register timed in shift |
| BIST | within 50,000 cycles on the final netlist | done read 3,395 cycles after the run bit, no fail flag |
| reset | no control output unknown after reset | passes in four states, at power-up and for each reset alone during traffic |
| throughput | 99 beats per 100 cycles each way | get 100, put 100 |
| coverage | 90% of lines and branches | 98.8% lines, 96.8% branches |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30 and 17 of 20, with the release testbench alone |
| static IR drop | 2.4% at workload power | 1.97% on VDD, 1.73% on VSS at 76.4 mW |
| SLVT share | at most 32% | 0% (RVT and LVT only) |
| clock skew | 60 ps between register clock pins at SS | 42.4 ps (clk), 20.7 ps (tck), gated branches included |

Figures through the SRAMs rest on typical-only macro models and are
estimates. Each run and its report lines are in `runs/`.

## Release

Signed off: release 1.1, the clock-gated design, at commit `3bc3b97`, with SIGNOFF PASS in its release run and every own check passing (`runs/release_1_1.rst`). The previous release, 1.0, is the RTL and layout D at commit `f24e105`, signed off in its own release run (`runs/closure.rst`), and stays buildable by checking out that commit.

`make handoff` builds the GDS, the netlist with and without physical-only cells, the abstract LEF, the SPEF, each mode's SDC, Liberty of func, shift and capture at SS, TT and FF, and the pin order into `build/mfc/handoff/`; `doc/integration.rst` lists what each holds, and `doc/test.rst` is the test description. `signoff/pending` is empty.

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
| clock trees | `clock-report` | insertion delay, skew and slew of both trees in every mode at SS, TT and FF; register skew at SS; no clock pin unreached in the open timer but behind a gate the mode holds closed |
| scan shift | `gate-scan` | every chain shifts at its traced length and polarity on the final netlist |
| scan capture | `gate-capture` | one capture through every chain, each flop predicted from its clock gates; a stuck address bit and enable at each collar, and on the single-port collars' own pin nets, change that collar's bypass register |
| release equivalence | `release-equivalence` | the RTL equal to release 1.0 (commit `f24e105`), register by register, with each clock gate read as an enable |
| MBIST | `gate-bist` | all ten macros pass through the TAP within 50,000 cycles on the final netlist |
| reset | `gate-reset` | no control output is unknown after the resets, in four states; each reset alone leaves the other domains running |

The constraints set no slew limit on clock paths, so no clock slew check of
the project's own applies. The block is one level, so flat timing across a
hierarchy does not apply either.

## Limits of the tools

- The open timer (OpenSTA 3.1.0, which sign-off and the clock report run)
  passes no rising clock edge through an `ICGx1_ASAP7_75t_R` clock gate whose
  `SE` or `ENA` pin is held at 1 by case analysis, and `check_setup` names no
  unclocked register for it. The registers behind such a gate then go
  untimed. The router's own timer times them, and sign-off times them from
  its own copy of the cell library. The shift constraints therefore hold no
  value on a gate's pins (Tomar-MFC timing constraints, Clock gates), and the clock
  report stands in as the project's check: it fails on any register, latch
  or macro clock pin that no clock reaches in the open timer, in any mode at
  SS or FF, other than the registers behind a gate that the mode holds
  closed.

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/mfc.toml --only lock,design,bench,mutants,coverage`, the
project's Python tests, the flow through placement, the equivalence check,
the early sign-off run and the floorplan check, and fails when any of them
fails.
