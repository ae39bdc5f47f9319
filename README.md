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
every functional reset). Release 1.4 serves the 8,533 MT/s speed grade as
well: a timing ECO on the routed 1.3 database swaps 1,184 cells to faster
threshold voltages in place (1,115 RVT to LVT, 70 LVT to SLVT, no wire
changed), so that the one layout keeps +51.9 ps of setup at SS with `clk` at
1,066.7 MHz (0.9375 ns), where 1.3 kept +8.9 ps, and +186.4 ps at 933 MHz
(the plan, Release 1.4: the 8,533 MT/s speed grade).

Release 1.4 is signed off at commit `3b0d732`: its release run (`make signoff SIGNOFF_FLAGS=--release` in a fresh clone with an empty build folder, then `make handoff`) rebuilt the 1.1 database, applied both functional ECOs and the speed ECO, and gave SIGNOFF PASS for `mfc` (release 1.1's layout), `mfc_eco` (release 1.4's at 933 MHz) and `mfc_1067` (release 1.4's at 1,066.7 MHz), with every own check passing on both layouts (run record Speed ECO, Release run).

The RTL stays frozen at the 1.1 RTL of commit `9dfe528`, with the 1.1 outline
(the plan, RTL freeze). The functional ECOs' RTL changes live only in the patches
`eco/rtl.patch` and `eco/rtl_reset.patch`, and their bench changes in
`eco/tb.patch` and `eco/tb_reset.patch`, which the ECO targets apply in that
order to copies. An RTL change
names its reason from a report, a review or a failing test in its commit
message.

![routed layout](runs/routed.png)

## Targets and results

Figures are from the release run of 1.4 (run record Speed ECO), at each speed
grade where the grade matters, unless another run is named.

| target | requirement | 933 MHz (`mfc_eco`) | 1,066.7 MHz (`mfc_1067`) |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C | setup at least +50 ps at SS in every at-speed mode, hold at FF | 1.072 ns: setup +186.4 ps (func, bist), +186.6 ps (capture), hold +9.3 ps; 1.3 gave +143.4 and +9.3 ps | 0.9375 ns: setup +51.9 ps (func, bist), +52.1 ps (capture), hold +9.3 ps; 1.3 gave +8.9 and +9.3 ps |
| workload power | at most 82.0 mW at 933 MHz, 93.7 mW at 1,066.7 MHz | 76.41 mW at TT, func, workload at 1.072 ns (94.5 mW in 1.0) | 87.19 mW at TT, func, workload at 0.9375 ns |
| static IR drop | 2.4% on each rail at workload power | 1.97% on VDD, 1.74% on VSS | 2.25% on VDD, 1.98% on VSS |
| SLVT share | at most 32% | 0.08% (70 of 83,931 cells; 5,704 LVT); 1.3 had none | the same netlist |
| cells | at most 100,000 (locked) | 64,614 synthesized from the twice-patched RTL (65,980 in 1.1, 76,871 in 1.0); the functional ECOs add 8 and 7 cells to the 1.1 layout and the speed ECO none (83,931 in the final netlist) | the same |
| outline | height 1.3 x width, 54% (band 53 to 55%), die at most the locked ceiling | die 181.548 x 235.980 um (42,842 um2), 53.9% utilization | the same |
| signal layers | M1 to M7 | M2 to M7, no overflow, no router violation; the speed ECO changed no wire | the same |
| DRC and LVS | no class beyond a stock block's | both pass (DRC on sampled windows), the SLVT cells from their own GDS | the same |
| equivalence | netlist equal to the RTL; 1.1 RTL equal to 1.0 with gates as enables | equiv and rtl pass on both layouts (the ECOs' against the twice-patched RTL); `make release-equivalence` passes (17,489 of 17,489 registers paired) | equiv and rtl pass |
| frozen | 1.4 keeps 1.3's logic, pins, placement, clock tree and every metal and via layer | 1,184 cells resized, none added, removed or moved, no net rerouted | the same |
| scan | 16 chains within 2% | 16 chains of 1,092 to 1,097 flops; shift and capture pass on the final netlist; capture at speed | capture at 0.9375 ns in the capture mode |
| BIST | within 50,000 cycles on the final netlist | done read 3,395 cycles after the run bit at gate level, no fail flag | the bench's MBIST run reads done after 3,305 cycles (2,892 at 933 MHz) |
| reset | no control output unknown after reset | passes in four states, at power-up and for each reset alone during traffic | the bench's reset runs pass at 0.9375 ns; sign-off's gate-level runs pass from four starts |
| link windows | both links low at least 12 cycles after every functional reset | at least 12 and 12 over every bench run and on the final netlist; 1.2 gave 9 and 9, 1.1 gave 8 and 6 | at least 12 and 12 over every bench run |
| throughput | 99 beats per 100 cycles each way | get 100, put 100 | get 100, put 100 (a 192-cycle round trip is 180 ns here; see the integration notes, Speed grades) |
| coverage | 90% of lines and branches | 98.9% lines, 97.0% branches | 98.9% lines, 97.0% branches |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30 and 17 of 20, with the release testbench alone | 28 of 30 and 17 of 20 |
| clock skew | 60 ps between register clock pins at SS | 42.4 ps (clk), 20.7 ps (tck), gated branches included; the tree is 1.3's | the same tree |

Figures through the SRAMs rest on typical-only macro models and are
estimates. Each run and its report lines are in `runs/`.

## Release

Signed off: release 1.4, the speed ECO, at commit `3b0d732`, with SIGNOFF PASS for `mfc`, `mfc_eco` and `mfc_1067` in its release run and every own check passing on both layouts (run record Speed ECO). `make eco-speed` builds it from the routed 1.3 database. The previous release, 1.3, the reset-window ECO at commit `700c4bd` (run record Reset-window ECO), is the speed ECO's start: `make eco-reset` rebuilds its routed database and DEF. Release 1.2, the link-window ECO at commit `cc158f5` (run record Link-window ECO), is the second ECO's start: `make eco-link` rebuilds it. Release 1.1, the clock-gated design at commit `3bc3b97` (run record Release 1.1: clock gating), is the start of the ECOs: its routed database is rebuilt by `make final`. Release 1.0, the RTL and layout D at commit `f24e105` (run record Closure from a clean checkout), stays buildable by checking out that commit.

`make handoff` builds release 1.4's views from the speed ECO's database, SPEF and GDS into `build/mfc_eco/handoff/`: the GDS, the netlist with and without physical-only cells, the abstract LEF and the pin order (both equal to release 1.1's), the SPEF, each mode's SDC for each grade (`mfc_MODE_933.sdc`, `mfc_MODE_1067.sdc`), Liberty of func, shift and capture at SS, TT and FF (the same at both grades), and the SRAM arc table. `make handoff LAYOUT=mfc` builds release 1.1's. The integration notes list what each view holds and which SDC goes with which grade, and the test description gives the tests. `signoff/pending` is empty.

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
    make eco-speed               # release 1.4: the speed ECO on the routed 1.3 database, and its GDS
    make equivalence             # placed netlist against the RTL
    make early                   # sign-off's constraint and tap checks on the placed layout
    make check-floorplan         # the floorplan and scan targets
    make handoff                 # every hand-off view (see doc/integration.rst)
    make model                   # the Murphi models (outside CI)

`make signoff` rebuilds both layouts and the hand-off views from the
checkout, runs `signoff run signoff/mfc.toml` (release 1.1's layout) and
`signoff run signoff/mfc_eco.toml` (release 1.4's at 933 MHz) side by side,
then `signoff run signoff/mfc_1067.toml` (release 1.4's at 1,066.7 MHz)
beside the project's own checks on each layout, and fails when any of them
fails (`SIGNOFF_FLAGS=--release` gives the release run). Three sign-off runs
at once need more memory than the machine's 47 GB. `make own-checks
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
| reset | `gate-reset` | no control output is unknown after the resets, in four states; each reset alone leaves the other domains running; each link low at least its window after every functional reset (the least over the run's cases: 8 and 6 cycles on 1.1, 12 and 12 on 1.4), and up within eight cycles of the end of an `rst_n` |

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
lock,design,bench` and `signoff run signoff/mfc_1067.toml --only lock,design`, then the project's Python tests, the flow through placement, the equivalence check,
the early sign-off run and the floorplan check, and fails when any of them
fails.
