Release 1.1: clock gating
=========================

Release 1.1 gates the clocks of the register groups that hold, to cut the
workload power of release 1.0 (94.5 mW) to at most 82.0 mW with the function,
ports, sizing, macros and modes unchanged. The RTL has 336 gates serving
12,964 of the 17,489 registers (the plan, Clock gating). This record covers
the trial layouts, the first whole sign-off of the gated design, the first
release run, the three changes that followed it and the second release run.

Trial layouts
-------------

* The collar bypass gates alone (10 gates) went through the flow on the 1.0
  outline with +62 ps of setup in the flow's own report. The placement check
  failed on 2,783 unconstrained endpoints: the bypass registers and the scan
  inputs after them have no clock in func, since their gates carry test mode
  in the enable. The check now accepts exactly those, by cause.
* The fully gated RTL on the 1.0 outline read -494 ps of setup after the
  tree. The port budgets' reference register had been taken from a scene of
  another mode, in which the chosen bypass register has no clock. Each mode's
  constraints are now read with only that mode's scenes in view; the same
  database then read +107 ps on that port path.
* With that fix the gated design routed on the 1.0 outline with 12,820 um2
  of standard cells (22,580 um2 with the macros, 52.8% of the core), out of the
  53 to 55% band. Sign-off's power check on that layout gave 76.6 mW. The 1.1
  outline was derived from that figure (the plan, Floorplan): die 181.548 x
  235.980 um, 42,842 um2.

First whole sign-off
--------------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``005c949``
(the gated RTL on the 1.1 outline) gave SIGNOFF FAIL with 28 checks passed
and one failed, ``rtl``: sign-off's RTL reader took the per-entry gated tables
(unpacked arrays written from several clocks) as memories it could not map.
The tables are now packed arrays in the same element order, which the reader
maps; the rtl check then passed on that layout's netlist against the new RTL
(``--only rtl``: 1 passed, 3 of 54,896 compare points settled by 20,000
random cycles, ``get_path.fetch_last`` and both contexts' ``slb_found``). Of
the own checks, gate-capture failed on one collar fault: the collar table had
taken a net that moves only half of the fold. The rule was corrected (run
record Scan capture through the memory collars). Every other own check passed.

::

   PASS  power        4 of 4 items passed, 1157 s
   PASS  slack        84 of 84 items passed, 1473 s
   PASS  clocks       32 of 32 items passed, 3314 s
   PASS  mutants      3 of 3 items passed, 3051 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL mfc (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, levels, faults, record
   clock report: clk register skew 47.9 ps in func at the slow corner, limit 60 ps
   release equivalence: EQUIVALENT (exit 0)
   registers paired 17489 of 17489, clock gates read as enables 336, other registers unpaired 0, points compared 37185 of 37185, 6 s
   gate scan: PASS
   MBIST done read 3395 clk cycles after the run bit was set
   gate reset: PASS

Power by unit
-------------

Flip-flops and clock gates of each unit at the workload (func, TT), in mW,
from sign-off's instance power of the 1.0 release run and of the first whole
1.1 sign-off. The tag-group counters (7 flops a group) and the synchronizers,
TAP and MBIST engine are not gated.

========================  ======  ======  =====
unit                      1.0     1.1     gain
========================  ======  ======  =====
age matrix                4.764   0.204   4.559
tracker                   2.031   0.540   1.490
get path                  2.864   1.767   1.097
TLB                       1.070   0.054   1.016
queue                     2.521   1.550   0.971
put path                  2.488   1.552   0.936
AHB-Lite registers        1.004   0.243   0.761
contexts                  0.867   0.199   0.668
dispatch SLB copy         0.693   0.097   0.596
intake                    0.590   0.154   0.436
refill                    0.573   0.241   0.332
list engine               0.459   0.181   0.277
fabric request            0.297   0.120   0.177
all registers and gates   20.574  7.257   13.317
========================  ======  ======  =====

The per-unit figures are from the first whole sign-off's layout; the release
layout differs from it by the later RTL declarations and setup margin.

Setup margin
------------

The first layout of the packed-array RTL stopped at +41.7 ps in the flow's
own report, against +65.5 ps before: the worst path, an incrementer in a
context, starts from registers behind the position gate some 60 ps after
its capture register's clock, and repair worked only to 10 ps. With repair
working to 60 ps the same RTL routed at +102.4 ps in the flow's report, for
29 um2 more cell area.

First release run
-----------------

We ran ``make final handoff`` in a fresh clone of ``7a36ae9`` with an empty
build folder (four threads), then fast-forwarded the clone to ``656caaa``,
which adds only the recorded figures (``runs/signoff.csv``), and ran
``make signoff SIGNOFF_FLAGS=--release``. Sign-off refuses ``--record``
together with ``--release``, so the figures had been recorded beforehand on the
same layout in two ``--only ... --record`` runs. The second make rebuilt
nothing, and the sign-off and own checks took 3,595 s.

::

   PASS  rtl          7 of 7 items passed, 861 s
   PASS  power        4 of 4 items passed, 1400 s
   PASS  ir           2 of 2 items passed, 1735 s
   PASS  drc          3 of 3 items passed, 2910 s
   PASS  clocks       32 of 32 items passed, 3414 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL mfc (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults
   SLVT share: PASS
   floorplan check: PASS
   clock report: clk register skew 38.5 ps in func at the slow corner, limit 60 ps
   gate scan: PASS
   gate capture: PASS
   gate bist: PASS
   gate reset: PASS
   release equivalence: EQUIVALENT (exit 0)
   registers paired 17489 of 17489, clock gates read as enables 336, other registers unpaired 0, points compared 37185 of 37185, 4 s

The mutants check failed before its first run: the mutation bench did not
build (``BLKANDNBLK`` on eight registers of the SLB's ESID table). With the
table packed, its four high bits were written at a variable index in one
block and its low word in eight gated blocks, and the RTL reader made one
register of both. Commit ``d5457f4`` writes the high bits per entry; the
proof against 1.0 still pairs every register, and the mutation bench then
builds. No release run was made on that commit. Its layout, built by the
flow in the project folder, routed at +125.4 ps of setup and +7.6 ps of
hold in the flow's own report, with 22,560 um2 of cells and macros, and its
abstract and pin order are committed; sign-off has not judged it. It also changes the
synthesized netlist, so the committed abstract, pin order and recorded
figures were rebuilt only as far as noted below.

Even with the bench building, the release bar for mutants is not met. On the
gated RTL the locked testbench catches 25 of the 30 mutants that sign-off
draws (85% needs 26) and 17 of 20 in control logic (first whole sign-off).
The extra bench catches mutants 4, 13, 20 and 99 (28 of 30), but sign-off
counts it only outside a release. Mutants 4 (the barrier lookup of a head
in a queue slot of 16 or more) and 20 (the enable of a collar bypass gate,
seen only in test mode) are new to the 1.1 draw; the other three survivors
were survivors of 1.0 as well.

Survivors' tests in the release bench
-------------------------------------

The release testbench alone caught 24 of the 30 mutants of the current draw
(26 needed). The second bench's barrier, dispatch and scan-mode tests now
run at the end of the release bench's ``counterexamples`` run, because
sign-off allows twelve bench runs and the bench has twelve. The change only
adds lines to the bench. With it, the mutants check counts 27 of 30 and 17
of 20 in control logic, and each new test fails with the mutant that it
answers (run record Mutants, Release 1.1, clock-gated RTL).

Shift timed through the clock gates
-----------------------------------

The shift SDC held ``scan_en`` at 1 at the port, so every gate's ``SE`` pin
was constant 1 in shift. The open timer (OpenSTA 3.1.0) passes no rising
edge through an ``ICGx1_ASAP7_75t_R`` whose ``SE`` or ``ENA`` is held at 1.
On a netlist of one gate driving one flop, with ``SE`` held at 1 the flop's
``D`` had no path and ``check_setup`` listed only the output after it as
unconstrained, while with ``SE`` at 0 or free the path was timed. The
router's own timer times the path in all three cases. The layout's sessions
had held ``SE`` at 0 in shift, a value the pin never has there.

The shift SDC now holds ``scan_en`` at 1 only at the scan flops' ``SE`` pins
(17,478, found by query; the design has no scan mux), and the gates' test
pins stay free. The override is gone from the layout's sessions and the
hand-off script. The clock report counts the clock pins that no clock
reaches in the open timer. On the layout and shift SDC of ``656caaa`` it
failed:

::

   clock report: shift slow in the open timer, 17501 clock pins, 0 behind closed gates, 12964 others unreached
   check failed: shift slow: 12964 clock pins that no clock reaches, behind gates held at 1 (ENA X, SE 1) (336 gates), first register u_core.back.fabric_request.pending_addr[0]$_DFF_P_/CLK
   check failed: shift fast: 12964 clock pins that no clock reaches, behind gates held at 1 (ENA X, SE 1) (336 gates), first register u_core.back.fabric_request.pending_addr[0]$_DFF_P_/CLK

On the new layout it passes, with only the 1,216 collar bypass registers
unreached in func and bist, behind the ten bypass gates that those modes
hold closed.

Sign-off 1.6d times the gates from its own copy of the cell library, in
which their arcs carry no condition, so its shift figures already covered
the gated chain hops before the change. In the first release run the hop
from ``u_core.back.fabric_request.fab_req_addr[52]`` into
``u_core.dispatch.g_context[1].u_context.held_rpn[50]``, captured through
``u_held_gate``, read +12.9 ps of hold at FF. The new constraints add the
336 gates' test pins as endpoints, where ``scan_en`` is checked against its
4 ns port budget. Figures from sign-off, before in the first release run
(``656caaa``), after in the record run below (``9dfe528``):

================================  ===============  ===============
shift mode                        before           after
================================  ===============  ===============
setup at SS, ps                   +757.9           +615.7
hold at FF, ps                    +12.8            +8.6
setup endpoints at SS             37,227           37,563
hold endpoints at FF              37,217           37,553
unreached in the open timer       12,964           0
================================  ===============  ===============

Both setup figures are the ``rst_n`` bound into ``u_core.rst_front``. The
worst hold at FF is the AHB-Lite data input ``ahb_hwdata[20]`` into
``slb_wr_data[20]`` in every mode (+8.6 to +8.8 ps), and before it was a chain
hop between two ungated queue flops. A chain hop
through a gated branch from the same report:

::

   Startpoint: u_core.front.order.older_barrier[58]$_DFF_P_
   Endpoint: u_core.front.order.older[365]$_DFF_P_
   ...
        0.2502 v u_core.front.order.older[365]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
   ...
        0.1952 ^ u_core.front.order.g_row[58].u_older_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
        0.2414 ^ u_core.front.order.older[365]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        0.0109   slack (MET)

The flow routed the new constraints at +139.0 ps of setup and +10.4 ps of
hold at the fast corner in its own report, with the same cell area as
before (22,585 um2 with the macros).

Resets from a random start
--------------------------

A two-state random start of the RTL fired 41 assertion lines in 12 modules
at the first two ``clk`` edges, in 61 of 75 runs (the twelve runs with start
seeds 1 to 5, ``test=bist`` with 6 to 20). Each module now arms its checks
with a flag that its reset sets, and no logic changed: the proof against
1.0 still pairs 17,489 of 17,489 registers and the synthesized netlist is
the same. Three assertion lines still fire at the second edge in 17 runs,
for the reason given in the test description (Random start of the RTL).

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``9dfe528``
rebuilt the layout and wrote the 20 recorded figures (commit ``3bc3b97``).
It gave SIGNOFF PASS, 29 checks passed, and every own check passed, in
4,483 s:

::

   PASS  slack        84 of 84 items passed, 1442 s
   PASS  mutants      3 of 3 items passed, 3546 s
   PASS  constrained  33 of 33 items passed, 3574 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mfc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   clock report: clk register skew 42.4 ps in func at the slow corner, limit 60 ps
   release equivalence: EQUIVALENT (exit 0)
   registers paired 17489 of 17489, clock gates read as enables 336, other registers unpaired 0, points compared 37185 of 37185, 5 s

Second release run
------------------

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of ``3bc3b97``
with an empty build folder (four threads) built the layout, the hand-off
views, sign-off and every own check in 4,565 s, exit 0. The layout, the
hand-off abstract and pin order, and every sign-off figure but the bench's
simulation time equal those of the record run.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2965 s
   PASS  mutants      3 of 3 items passed, 3353 s
   PASS  constrained  33 of 33 items passed, 3686 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mfc: 30 passed; not applicable: frozen, antenna, levels, faults
   SLVT share: PASS
   floorplan check: PASS
   clock report: clk register skew 42.4 ps in func at the slow corner, limit 60 ps
   clock report: checks passed
   gate scan: PASS
   gate capture: PASS
   MBIST done read 3395 clk cycles after the run bit was set
   gate bist: PASS
   gate reset: PASS
   release equivalence: EQUIVALENT (exit 0)
   registers paired 17489 of 17489, clock gates read as enables 336, other registers unpaired 0, points compared 37185 of 37185, 4 s

The mutants check counted 27 of 30 and 17 of 20 with the release testbench
alone, and the workload power was 76.37 mW against the goal of 82.0 mW.
Release 1.1 is signed off at ``3bc3b97``.

Release 1.0 against release 1.1
-------------------------------

Release 1.0 figures are from its release run (run record Closure from a
clean checkout, Release run); release 1.1 figures from the second release
run above, with the register and clock powers from its power report.

==================================  ============  ============
figure                              1.0           1.1
==================================  ============  ============
workload power, mW                  94.5          76.4
  macros, mW                        60.7          60.7
  registers, mW                     20.6          7.1
  clock tree, mW                    9.1           4.4
  other logic, mW                   4.1           4.2
  leakage, mW                       1.30          1.31
setup slack at SS, ps               +94.0         +143.6
hold slack at FF, ps                +8.1          +8.6
synthesized cells                   76,871        65,980
standard cell area, um2             13,048        12,633
die area, um2                       43,645        42,842
utilization, %                      53.8          53.8
wire length, um                     695,868       654,907
mean clk arrival at SS, ps          +374.2        +442.6
static drop VDD / VSS, %            2.12 / 1.79   1.97 / 1.73
clk register skew at SS, ps         19.2          42.4
scan chains, flops                  1,092-1,093   1,092-1,093
MBIST, clk cycles (gate-level)      3,395         3,395
clock gates                         0             336
==================================  ============  ============

What failed or went unchecked
-----------------------------

* The first release run failed the mutants check, whose mutation bench did
  not build; ``d5457f4`` mended the RTL and no release run was made on it
  alone.
* Sign-off allows twelve bench runs, so the three survivors' tests run inside
  the existing ``counterexamples`` run rather than as runs of their own.
* Six mutants survive (0, 6, 16, 106, 107 and 109). Sign-off's proof gave no
  result for five and showed an output difference for mutant 16; its
  set-aside analysis stopped at its limit or found a difference for all six.
  Mutant 6 is a new weakness of the bench, not answered in this release.
* A two-state random start of the RTL still fires three assertion lines at
  the second ``clk`` edge, before ``rst_n`` reaches the units (test
  description, Random start of the RTL). The testbench's models keep a
  static ``longint t = cycle;`` in three locked files, which the simulator
  sets once, so those runs used a copy of the testbench outside the project.
* The clk register skew at SS is 42.4 ps (1.0: 19.2 ps), and the mean clock
  arrival 443 ps (1.0: 374 ps), since the gated branches are deeper.
* The ``tck`` minimum period path of the models was not derived again on the
  release layout (integration notes, Hand-off views).
* Several gate enables come from long cones and were kept exact (the put
  path's current transfer, the contexts' translation and transfer gates, the
  get path's return queue behind ``ls_wr_ready``); all are met at sign-off.
* The queue's per-slot fields, outstanding counts and the tag-group counters
  (seven flops a group) stay ungated.
