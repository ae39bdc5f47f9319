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
94.5 mW to 76.4 mW (the plan, Clock gating). Release 1.2 is a functional ECO
on the routed 1.1 database that holds both links low for 12 cycles after a
reset of minimum length, where 1.1 gave 11 (`fab_link_up`) and 9
(`rfl_link_up`) (the plan, Release 1.2: link window ECO). Release 1.3 is a
second functional ECO, on the routed 1.2 database, that holds both links low
at least 12 cycles after every functional reset, including an MBIST start that
`trst_n` ends at once (9 cycles on 1.2) and an `rst_n` that the synchronizer
sees one edge short (11 on 1.2) (the plan, Release 1.3: link window after
every functional reset).

Release 1.3 is signed off at commit `700c4bd`: its release run (`make signoff SIGNOFF_FLAGS=--release` in a fresh clone with an empty build folder) rebuilt the 1.1 database, applied both ECOs and gave SIGNOFF PASS for both `mfc` (release 1.1's layout) and `mfc_eco` (release 1.3's), with every own check passing on both layouts (run record Reset-window ECO, Release run).

The RTL stays frozen at the 1.1 RTL of commit `9dfe528`, with the 1.1 outline
(the plan, RTL freeze). The ECOs' RTL changes live only in the patches
`eco/rtl.patch` and `eco/rtl_reset.patch`, and their bench changes in
`eco/tb.patch` and `eco/tb_reset.patch`, which the ECO targets apply in that
order to copies. An RTL change
names its reason from a report, a review or a failing test in its commit
message.

![routed layout](runs/routed.png)

## Targets and results

Figures are from the release run of 1.3 (run record Reset-window ECO) unless
another run is named.

| target | requirement | measured |
|---|---|---|
| workload power | at most 82.0 mW (from release 1.1) | 76.4 mW at TT, func (94.5 mW in 1.0) |
| clock at SS, 0.63 V, 100 C | 1.072 ns, setup at least +50 ps at SS, hold at FF | setup +143.4 ps at SS, hold +9.3 ps at FF, all four modes (1.2: +144.3 and +8.9 ps; 1.1: +143.6 and +8.6 ps) |
| cells | at most 100,000 (locked) | 64,614 synthesized from the twice-patched RTL (66,087 for 1.2's copy, 65,980 in 1.1, 76,871 in 1.0); the two ECOs add 8 and 7 cells to the 1.1 layout (83,931 in the final netlist) |
| outline | height 1.3 x width, 54% (band 53 to 55%), die at most the locked ceiling | die 181.548 x 235.980 um (42,842 um2), 53.9% utilization |
| signal layers | M1 to M7 | M2 to M7, no overflow, no router violation |
| DRC and LVS | no class beyond a stock block's | both pass (DRC on sampled windows) |
| equivalence | netlist equal to the RTL; 1.1 RTL equal to 1.0 with gates as enables | equiv and rtl pass on both layouts (the ECOs' against the twice-patched RTL); `make release-equivalence` passes (17,489 of 17,489 registers paired) |
| scan | 16 chains within 2% | 16 chains of 1,092 to 1,097 flops; shift and capture pass on the final netlist, with gated flops predicted from their gates; every gated register timed in shift |
| BIST | within 50,000 cycles on the final netlist | done read 3,395 cycles after the run bit, no fail flag |
| reset | no control output unknown after reset | passes in four states, at power-up and for each reset alone during traffic |
| throughput | 99 beats per 100 cycles each way | get 100, put 100 |
| coverage | 90% of lines and branches | 98.9% lines, 97.0% branches (1.1: 98.8% and 96.8%) |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30 and 17 of 20, with the release testbench alone (1.1, 1.2 and 1.3) |
| static IR drop | 2.4% at workload power | 1.97% on VDD, 1.74% on VSS at 76.4 mW |
| link windows | both links low at least 12 cycles after every functional reset (release 1.3) | at least 12 and 12 cycles over every bench run and on the final netlist, from an `rst_n` seen one edge short and an MBIST start ended at `k = 0` (13 after a minimum `rst_n`); 1.2 gave 9 and 9, 1.1 gave 8 and 6 |
| SLVT share | at most 32% | 0% (RVT and LVT only) |
| clock skew | 60 ps between register clock pins at SS | 42.4 ps (clk), 20.7 ps (tck), gated branches included |

Figures through the SRAMs rest on typical-only macro models and are
estimates. Each run and its report lines are in `runs/`.

## Release

Signed off: release 1.3, the reset-window ECO, at commit `700c4bd`, with SIGNOFF PASS for `mfc_eco` and for `mfc` in its release run and every own check passing on both layouts (run record Reset-window ECO). The previous release, 1.2, the link-window ECO at commit `cc158f5` (run record Link-window ECO), is the second ECO's start: `make eco-link` rebuilds its routed database, and the second ECO is a scripted stage on it. Release 1.1, the clock-gated design at commit `3bc3b97` (run record Release 1.1: clock gating), is the start of both ECOs: its routed database is rebuilt by `make final`. Release 1.0, the RTL and layout D at commit `f24e105` (run record Closure from a clean checkout), stays buildable by checking out that commit.

`make handoff` builds release 1.3's views from the ECO's database, SPEF and GDS into `build/mfc_eco/handoff/`: the GDS, the netlist with and without physical-only cells, the abstract LEF, the SPEF, each mode's SDC, Liberty of func, shift and capture at SS, TT and FF, and the pin order. `make handoff LAYOUT=mfc` builds release 1.1's. The integration notes list what each view holds, and the test description gives the tests. `signoff/pending` is empty.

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
    make final                   # clock tree, routing, ECO and the merged GDS of release 1.1
    make eco-link                # release 1.2: the link-window ECO on the routed 1.1 database
    make eco-reset               # release 1.3: the reset-window ECO on the routed 1.2 database
    make equivalence             # placed netlist against the RTL
    make early                   # sign-off's constraint and tap checks on the placed layout
    make check-floorplan         # the floorplan and scan targets
    make handoff                 # every hand-off view (see doc/integration.rst)
    make model                   # the Murphi models (outside CI)

`make signoff` rebuilds both layouts and the hand-off views from the
checkout, runs `signoff run signoff/mfc.toml` (release 1.1's layout) and
`signoff run signoff/mfc_eco.toml` (release 1.3's) side by side, then the
project's own checks on each layout, and fails when any of them fails
(`SIGNOFF_FLAGS=--release` gives the release run). `make own-checks
LAYOUT=mfc` or `LAYOUT=eco` runs the checks of one layout, and the
gate-level reset run takes that layout's link windows:

| check | target | what it holds |
|---|---|---|
| SLVT share | `check-vt` | at most 32% of the final netlist's cells |
| floorplan and scan | `check-final` | frozen outline, utilization, pin sides, macro orientation and keep-outs, routing layers, scan flops, 16 chains within 2% |
| clock trees | `clock-report` | insertion delay, skew and slew of both trees in every mode at SS, TT and FF; register skew at SS; no clock pin unreached in the open timer but behind a gate the mode holds closed |
| scan shift | `gate-scan` | every chain shifts at its traced length and polarity on the final netlist |
| scan capture | `gate-capture` | one capture through every chain, each flop predicted from its clock gates; a stuck address bit and enable at each collar, and on the single-port collars' own pin nets, change that collar's bypass register |
| release equivalence | `release-equivalence` | the 1.1 RTL equal to release 1.0 (commit `f24e105`), register by register, with each clock gate read as an enable; run once, since the ECO's patch differs from 1.0 by design |
| MBIST | `gate-bist` | all ten macros pass through the TAP within 50,000 cycles on the final netlist |
| reset | `gate-reset` | no control output is unknown after the resets, in four states; each reset alone leaves the other domains running; each link low at least its window after every functional reset (the least over the run's cases: 8 and 6 cycles on 1.1, 12 and 12 on 1.3), and up within eight cycles of the end of an `rst_n` |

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

It runs `signoff run signoff/mfc.toml --only lock,design,bench,mutants,coverage`,
applies the ECO's patches and runs `signoff run signoff/mfc_eco.toml --only
lock,design,bench`, then the project's Python tests, the flow through placement, the equivalence check,
the early sign-off run and the floorplan check, and fails when any of them
fails.
