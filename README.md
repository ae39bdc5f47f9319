# Tomar-MFC

Tomar-MFC is the memory flow controller of one tile of a 16-tile local-store
processor. It moves data between the tile's 256 KB local store and the chip
fabric for queued get and put commands, with a 64-entry command queue, a list
engine, an 8-entry SLB and a 256-entry TLB with refill, up to `N + 4` = 28
transfers on the fabric in each direction (`N` is `OUTSTANDING`, 24), one in
each tracker slot, and 32 tag groups read back over AHB-Lite. It is one flat level, `mfc`, on
ASAP7 with ten SRAM macros, full scan, memory BIST and an IEEE 1149.1 TAP,
and one layout serves two speed grades: `clk` at 933 MHz (1.072 ns) and at
1,066.7 MHz (0.9375 ns) for the 8,533 MT/s memory grade.

Release 2.0 is a new base. Its RTL is release 1.4's, with the two
functional changes of releases 1.2 and 1.3 folded in, and three repairs
(the plan, Release 2.0: RTL repairs): a PROXY_CMD write while a proxy command
waits now gets an ERROR response instead of holding the bus, the request
stage sends with any pool of one or more request credits, and test mode
leaves a flop of its own. It is implemented afresh from synthesis at
937.5 ps on the frozen 1.1 outline, with 1.4's pins, pin order and abstract
and 1.4's clock insertion, so that it replaces 1.4 in the chip in place
(software must poll PROXY_STATUS before a proxy write), and it carries 84
groups of spare cells for metal-only ECOs (the plan, Release 2.0: base
respin with spare cells). The red squares in the picture mark the spare
groups.

Release 2.0 is signed off. Its release run (commit `6f4cab1`, 6,051 s, run
record Release 2.0: RTL repairs) gave SIGNOFF PASS for both configurations,
`mfc` at 933 MHz and `mfc_1067` at 1,066.7 MHz, with 30 checks passed each
and every own check passing, and `make handoff` built every view. Release
1.4 (commit `3b0d732`) was the release before it.

![routed layout with the spare groups marked](runs/routed.png)

## Targets and results

Figures are from the release run of 2.0 at commit `6f4cab1` (run record
Release 2.0: RTL repairs), at each speed grade where the grade matters, with
release 1.4's beside them.

| target | requirement | 2.0 at 933 MHz (`mfc`) | 2.0 at 1,066.7 MHz (`mfc_1067`) | 1.4 |
|---|---|---|---|---|
| setup at SS | at least +50 ps in func, capture and bist | +198.6 ps (func, bist), +199.3 ps (capture) | +64.1 ps (func, bist), +64.8 ps (capture) | +186.4 and +51.9 ps |
| hold at FF | at least +5 ps in sign-off's figure | +8.0 ps | +8.0 ps | +9.3 ps |
| workload power | at most 82.0 and 93.7 mW | 76.72 mW | 87.61 mW | 76.41 and 87.19 mW |
| static IR drop | at most 2.4% on each rail | 1.96% on VDD, 1.75% on VSS | 2.24% on VDD, 2.00% on VSS | 1.97/1.74% and 2.25/1.98% |
| clock insertion | `clk` and `tck` means within 10 ps of 1.4's at SS and FF | `clk` 448.0 and 235.3 ps, `tck` 190.7 and 95.8 ps (clock report) | the same tree | `clk` 442.6 and 232.5 ps, `tck` 181.3 and 94.4 ps |
| clock skew | 60 ps between register clock pins at SS | 34.8 ps (`clk`), 15.0 ps (`tck`) | the same tree | 42.4 and 20.7 ps |
| pins and abstract | equal to 1.4's | the rebuilt LEF and pin order equal the committed views | the same | |
| SLVT share | at most 32% | 0% (86,010 cells: 72,271 RVT, 13,739 LVT) | the same netlist | 0.08% |
| cells | at most 100,000 | 65,983 synthesized, 86,010 placed | the same | 64,614 and 83,931 |
| outline | 54% (band 53 to 55%), die at most the locked ceiling | die 181.548 x 235.980 um (42,842 um2), 54.4% | the same | 53.9% |
| spare cells | about 80 groups of 16 cells | 84 groups, 193.5 um2, each cell within 4.9 um of its grid point | the same | none |
| signal layers | M1 to M7 | M2 to M7, no router violation | the same | |
| DRC and LVS | no class beyond a stock block's | both pass | both pass | |
| equivalence | netlist equal to the RTL | equiv and rtl pass | equiv and rtl pass | |
| scan | 16 chains within 2% | 16 chains of 1,092 to 1,093 flops; shift and capture pass on the final netlist | capture at 0.9375 ns | |
| BIST | within 50,000 cycles on the final netlist | done read 3,395 cycles after the run bit at gate level, no fail flag | the bench's MBIST run reads done after 3,305 cycles | |
| link windows | both links low at least 12 cycles after every functional reset | at least 12 and 12 over every bench run and on the final netlist | at least 12 and 12 | |
| throughput | 99 beats per 100 cycles each way | plain commands: get 100, put 100; a put list of 128-byte elements 94.12 (bound 16/17), a put stream beside a get list 94.46 | the same bench | |
| coverage | 90% of lines and branches | 99.2% lines, 97.2% branches | the same | |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | the same | |
| bench on netlists | every bench run on the synthesized and final netlists | all twelve pass from all four start states on both | the same | passed |

Figures through the SRAMs rest on typical-only macro models and are
estimates. Each run and its report lines are in `runs/`.

## Release

Release 2.0 is signed off at commit `6f4cab1`, by `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone with an empty build folder and
then `make handoff`. `signoff/pending` is empty, and the commits after it
change documents and the run records only. The three repairs were laid out
by a new run of the flow, not by an ECO, so no ECO script or metal patch
exists for them, and the spare groups are all unused. The first 2.0 layout,
without the repairs, is built by checking out commit `ba1e745`.

`make handoff` builds the views of the final layout into
`build/mfc/handoff/`: the GDS, the netlist with and without physical-only
cells, the abstract LEF and the pin order (both equal to release 1.4's, which
sign-off holds), the SPEF, each mode's SDC for each grade
(`mfc_MODE_933.sdc`, `mfc_MODE_1067.sdc`), Liberty of func, shift and capture
at SS, TT and FF, the SRAM arc table and the spare table (`mfc_spares.csv`,
one row a group with its place and cells). The integration notes list what
each view holds, and the test description gives the chains, the TAP
instructions and the BIST procedure of 2.0. Every flop has a new place in the
chains, so release 1.4's scan patterns do not apply to a 2.0 die.

Release 1.4 (commit `3b0d732`), 1.3 (`700c4bd`), 1.2 (`cc158f5`), 1.1
(`3bc3b97`) and 1.0 (`f24e105`) stay buildable by checking out their commits.
The ECO patches and stages that built 1.2 to 1.4, and the proof of the 1.1
RTL against 1.0 (`make release-equivalence`), stay with those commits: the 2.0
RTL differs from 1.0 by both functional changes and the three repairs on
purpose, so that proof no longer applies, and sign-off proves the 2.0
netlist against the RTL on main.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `mfc_pkg.sv` holds the sizing parameter |
| `models/` | simulation models of the four SRAM macro types |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model and the Murphi protocol models |
| `constraints/` | SDC for the four modes over one shared clock and interface file, and func with test mode free for the test-mode crossing check |
| `flow/` | the layout scripts, one a stage, and their settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configurations (and the test-mode crossing run's), the locked limits and the pending list |
| `doc/` | the plan, the interface, the constraints, the design review, the test description and the integration notes |
| `views/` | the abstract LEF and the pin order of release 1.4, which the floorplan places the pins from and sign-off holds the rebuilt ones equal to |
| `runs/` | the run table, run records and layout pictures |

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off),
the tools listed in `tools/README.rst`, OpenROAD, KLayout and Verilator.
`build/` is made by the Makefile when it is missing.

    make synth floorplan place   # through detailed placement
    make spares                  # the spare groups, after placement
    make final                   # clock tree, routing, ECO, swaps and the merged GDS
    make equivalence             # netlist of the spare stage against the RTL
    make early                   # sign-off's constraint and tap checks on the placed layout
    make check-floorplan         # the floorplan, scan and spare targets
    make handoff                 # every hand-off view (see doc/integration.rst)
    make model                   # the Murphi models (outside CI)

`make signoff` rebuilds the layout and the hand-off views from the checkout,
runs `signoff run signoff/mfc.toml` (933 MHz) and `signoff run
signoff/mfc_1067.toml` (1,066.7 MHz) side by side, then the project's own
checks on the final layout, and fails when any of them fails
(`SIGNOFF_FLAGS=--release` gives the release run). `make own-checks` runs the
own checks alone:

| check | target | what it holds |
|---|---|---|
| SLVT share | `check-vt` | at most 32% of the final netlist's cells |
| floorplan and scan | `check-final` | frozen outline, utilization, pin sides, macro orientation and keep-outs, routing layers, scan flops, 16 chains within 2%, and the spare groups (count, grid, contents, names, ties, off the chains and clock nets) |
| clock trees | `clock-report` | insertion delay, skew and slew of both trees in every mode at SS, TT and FF; register skew at SS; each clock's mean register insertion within 10 ps of release 1.4's at SS and FF; no clock pin unreached in the open timer but a register's or lockup latch's behind a gate the mode holds closed or a spare flop's |
| test-mode crossing | `check-test-mode` | sign-off's crossings check with the case analysis on test mode taken off (`signoff/mfc_test_mode.toml`): the test-mode level into `clk` leaves one flop of the TAP |
| scan shift | `gate-scan` | every chain shifts at its traced length and polarity on the final netlist |
| scan capture | `gate-capture` | one capture through every chain, each flop predicted from its clock gates; a stuck address bit and enable at each collar change that collar's bypass register |
| MBIST | `gate-bist` | all ten macros pass through the TAP within 50,000 cycles on the final netlist |
| reset | `gate-reset` | no control output is unknown after the resets, in four states; each reset alone leaves the other domains running; each link low at least 12 cycles after every functional reset, and up at the eighth edge after the first edge that samples `rst_n` high (the check allows four edges more) |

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
  SS or FF, other than the registers and scan lockup latches behind a gate
  that the mode holds closed and the spare flops, whose clock pins are tied
  low.
- The timer carries no constant out of a tie cell, so the constraints state
  the spare groups' tie outputs at 0 by case analysis (Tomar-MFC timing
  constraints, Spare cells).

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/mfc.toml --only lock,design,bench,mutants,coverage`
and `signoff run signoff/mfc_1067.toml --only lock,design`, then the
project's Python tests, the flow through the spare stage at 937.5 ps, the
equivalence check, the early sign-off run and the floorplan check, and fails
when any of them fails.
