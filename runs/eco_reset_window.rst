Reset-window ECO
================

Release 1.2 keeps both links low 12 cycles only after an ``rst_n`` that the
synchronizer samples low for exactly 8 edges. An MBIST start that ``trst_n``
ends at once gives a 5-edge hold and 9-cycle windows, and an ``rst_n`` that
the synchronizer sees one edge short gives 11 (design review, rows H1 and
H5). Release 1.3 leaves both links low at least 12 cycles after every
functional reset, by a second functional ECO on the routed and signed-off 1.2
database (plan, Release 1.3: link window after every functional reset). The
1.1 RTL, constraints and layout scripts are unchanged, ``make final`` still
builds exactly 1.1, and ``make eco-link`` still builds 1.2.

Change
------

The second RTL patch, applied after the link-window patches to the same copy,
is the whole change of the RTL:

* ``fab_link_up`` rises when ``link_count`` reaches 5 (4 in 1.2).
* ``link_wait`` has four stages ahead of ``link_early`` (three in 1.2).
* Two ``hold_tail`` registers, cleared by the synchronized ``rst_n``, shift
  the MBIST hold on, and the functional reset is the OR of the synchronized
  ``rst_n``, the hold and both tail registers.

A link's window is the functional reset's length in edges plus 5. A minimum
``rst_n`` gives 13, the 7-edge ``rst_n`` 12, and the shortest hold (5 edges,
``k = 0``) with its 2-edge tail 12. The hold's own release stages are
unchanged (design review, row H4).

Bench
-----

The second bench patch measures every fall of each link while the checks
are on, fails on any low run under 12, and prints each run's least. The ring
stop and the table walker hold what they owe to the twelfth cycle after every
fall, with no waiver. New cases sit in the existing runs: four ``rst_n``
pulses that the synchronizer samples low for 7 edges in ``test=reset``, and in
``test=resets_other`` MBIST starts ended by ``trst_n``, timed from the first
``clk`` edge that samples the run bit. One case lowers ``trst_n`` before that
edge and must not start the engine. Cases ``k = 0`` to 23, one a cycle, and
three later ones (march, drain, finished engine) must each take both links
down once. The full MBIST runs of ``test=bist`` and ``test=resets_other`` are
measured too.

==============================================  ===============  ===============
run                                             ``fab_link_up``  ``rfl_link_up``
==============================================  ===============  ===============
``test=reset``, 1.3 copy (7-edge ``rst_n``)     12               12
``test=resets_other``, 1.3 copy (``k = 0``)     12               12
``bist``, ``translation``, ``counterexamples``  13               13
``test=resets_other``, 1.2 copy                 9 (fails)        9 (fails)
``test=reset``, 1.2 copy                        11 (fails)       11 (fails)
==============================================  ===============  ===============

Each abort case gives exactly ``k + 12`` cycles on the 1.3 copy (12 to 35),
and ``k + 9`` on the 1.2 copy. Two variants of the RTL patch that were one
count short were run once and not committed. A tail of one register fails
``test=resets_other`` with 11 cycles at ``k = 0``, and the 1.2 link counts with
the tail fail both reset runs with 11 cycles. The 1.2 bench passes the
one-register tail. Swapping the timing of the case before ``k = 0`` and of
``k = 0`` fails both of their checks, so the first edge that samples the run
bit is where the bench puts it.

All twelve runs also end with BENCH PASS in the event simulator with the same
figures and case lines (command in the tool notes). The bench catches 28 of
30 mutants and 17 of 20 in control logic, the same five survivors as the 1.2
bench, with 98.9% of lines and 97.0% of branches covered. No mutant of the
draw lands in the new logic, so the variants above stand in for that.

Sign-off keeps a run's figures only when the run passes. On the 1.2 copy the
failing runs' 9 and 11 are therefore not counted, and the goals
(``bench_min_fab_link_low_cycles`` and ``bench_min_rfl_link_low_cycles``)
read 12 from the passing runs. The bench check is what stops a short window
there. The goals were seen to fail with a bound of 13.

Steps
-----

``make eco-reset`` builds under ``build/mfc_eco/``:

#. ``eco-sources``: copies of ``rtl/`` and ``tb/`` with all four patches.
#. ``eco-synth``: the twice-patched RTL synthesized with the 1.1 settings,
   64,614 cells (66,087 for the 1.2 copy). It is only the reference of
   sign-off's equivalence.
#. ``layout``: the link-window stage on the routed 1.1 database, release
   1.2. Its procedures moved into a file that both stages share, and the stage
   rebuilt 1.2's DEF and chains byte for byte.
#. ``reset``: the reset-window stage on the 1.2 database, which checks the
   structure it expects, makes and connects the new cells, stitches the new
   registers, routes the changed nets incrementally, fills, and writes the
   database, DEF and chains.
#. ``final``: the netlist, SPEF and merged GDS, as for 1.1 and 1.2.

The stage's own lines:

::

   eco fabric link: eco_fab_link_compare/A moves to _015651_, the compare against 5
   eco refill link: u_core.dispatch.u_refill.link_wait\[3\]$_SDFF_PP0_ between ...link_wait\[2\]$_SDFF_PP0_ and ...link_early$_DFF_P_
   eco reset tail: hold_tail\[0\]$_SDFF_PP0_, hold_tail\[1\]$_SDFF_PP0_ after u_mbist.hold$_DFF_P_, _083729_ reads eco_hold_tail_any
   eco scan: chain 0 takes u_core.dispatch.u_refill.link_wait\[3\]$_SDFF_PP0_ after ...link_wait\[2\]$_SDFF_PP0_
   eco scan: chain 8 takes hold_tail\[0\]$_SDFF_PP0_, hold_tail\[1\]$_SDFF_PP0_ after u_mbist.hold$_DFF_P_
   eco scan: chain lengths 1092 to 1097 (0.46%)
   eco: 90491 cells before, 90498 after, 18 nets routed again
   eco_reset_global_route: setup 120.1 ps func, 120.1 ps all modes, tns 0.0 ps, hold 24.9 ps slow, 14.1 ps fast, 0 limit violations
   eco reset detailed route: 0 violations
   eco_reset: setup 139.0 ps func, 139.0 ps all modes, tns 0.0 ps, hold 12.2 ps slow, 10.4 ps fast, 0 limit violations

We judged the stage at global route first. Its figures equal those of the
link-window stage at global route, and the touched endpoints had at least
539.9 ps of setup slack (``fab_link_up``), 557.4 ps on the reset registers and
806.0 ps on the tail registers. After detailed routing the router's timer
gives 1.2's figures, and the touched nets needed no repair. Like the first
stage, the script has no repair step and stops at global route on any limit
violation or setup or hold miss.

The first layout of the stage wrote chain 8's length as 1,096, its 1,094
flops and its two lockup latches. The gate-level scan and capture runs stopped
on their own chain check (``chain 8: header gives length 1096, list holds 1094
flops``). A chain's length now grows by the registers inserted, and the
layout did not change.

What changed
------------

Sign-off's equivalence proves the final netlist equal to the twice-patched
RTL's synthesized netlist, and its ``rtl`` check equal to the twice-patched
RTL. The frozen check starts from 1.2's DEF and keeps ports, pins, pin order,
outline, placement and the clock tree, the three new registers excepted as new
sinks:

::

   PASS  frozen       7 of 7 items passed, 357 s
   figures: cells_added=7 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=20

=============================================  ========  =========================================
cell                                           master    joins
=============================================  ========  =========================================
``u_core.dispatch.u_refill.link_wait[3]``      SDFHx1    ``link_early``'s NOR2, chain 0
``eco_link_wait_3_next``                       NOR2x1    ``link_wait[3]`` D
``hold_tail[0]``                               SDFHx1    the AND3, ``hold_tail[1]``'s NOR3, chain 8
``hold_tail[1]``                               SDFHx1    the AND3, chain 8
``eco_hold_tail_0_next``                       NOR3x1    ``hold_tail[0]`` D
``eco_hold_tail_1_next``                       NOR3x1    ``hold_tail[1]`` D
``eco_hold_tail_any``                          AND3x1    the hold's inverter ``_083729_``
=============================================  ========  =========================================

Three start cells changed an input and kept their place: the NOR3
``eco_fab_link_compare`` (A from the inverter of ``link_count[0]`` to its
QN), ``eco_link_early_next`` (A from ``link_wait[2]`` to ``link_wait[3]``)
and ``_083729_`` (A from the hold's QN to the AND3). The new registers hang
on the clock leaves of their neighbours, ``clknet_leaf_296_clk``
(``link_wait``) and ``clknet_leaf_65_clk`` (the hold). The script routed 18
nets again, and sign-off counts 20, since the router also moved two
neighbours' wires.

The handed-off netlist holds the new registers:

::

   SDFHx1_ASAP7_75t_R \hold_tail[0]$_SDFF_PP0_  (.CLK(clknet_leaf_65_clk),
   SDFHx1_ASAP7_75t_R \hold_tail[1]$_SDFF_PP0_  (.CLK(clknet_leaf_65_clk),
   SDFHx1_ASAP7_75t_R \u_core.dispatch.u_refill.link_wait[3]$_SDFF_PP0_  (.CLK(clknet_leaf_296_clk),

and its abstract and pin order are byte for byte those of 1.1 (``views/``).
The ``tck`` minimum period of the models stays 1252.4 ps, since the TAP
segment of chain 8 keeps its positions.

Link windows
------------

The gate-level reset run counts each link's window after every functional
reset of the run (test description, What has been shown) and takes each
layout's least as options.

=========  =========  =========  =================  ===============
netlist    minimum    7-edge     MBIST start,       options
           ``rst_n``  ``rst_n``  least (``k = 0``)
=========  =========  =========  =================  ===============
1.1 final  11, 9      10, 8      8, 6               8, 6
1.2 final  12, 12     11, 11     9, 9               fails at 12, 12
1.3 final  13, 13     12, 12     12, 12             12, 12
=========  =========  =========  =================  ===============

Each pair gives ``fab_link_up`` and then ``rfl_link_up``. On the 1.2 netlist
with 12 and 12 the run fails on the window check alone:

::

   ERROR: tb/gate/mfc_gate_bench.svh:124: failed 8 of 76 times: every functional reset: links low at least 12 (fab) and 12 (rfl) cycles
   gate reset: fab_link_up low at least 9 cycles, rfl_link_up low at least 9 cycles
   gate reset: FAIL

On the 1.3 netlist it fails 4 of 76 windows with 13 and 13. The start from X
with the power-up sequence (``rst_n`` released eight ``clk`` cycles after
``trst_n`` falls) leaves none of the 12 control outputs unknown on 1.3. Both
full MBIST runs read done after 3,395 cycles with no fail flag, as on 1.2.

Release run
-----------

``make -j4 signoff SIGNOFF_FLAGS=--release`` and then ``make handoff``, in a
fresh clone of ``700c4bd`` with an empty build folder, rebuilt the 1.1
database, applied both ECOs, ran sign-off on ``mfc`` and ``mfc_eco`` side by
side at four jobs each, every own check on both layouts and the release
equivalence, and built 1.3's hand-off views, exit 0 after 4,684 s. The 1.1,
1.2 and 1.3 DEFs and the 1.3 chains equal those built in the working tree byte
for byte. Sign-off's last lines:

::

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mfc: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  sdc          43 of 43 items passed, 3422 s
   PASS  mutants      3 of 3 items passed, 3540 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS mfc_eco: 31 passed; not applicable: antenna, levels, faults

The own checks, first on the 1.1 layout and then on the ECOs':

::

   cells 83916: RVT 79257, LVT 4659, SLVT 0 (0.0%)
   utilization 53.8%, 16 chains of 1092 to 1093 flops
   clock report: clk register skew 42.4 ps in func at the slow corner, limit 60 ps
   clock report: checks passed
   gate scan: PASS
   gate capture: PASS
   MBIST done read 3395 clk cycles after the run bit was set
   gate reset: fab_link_up low at least 8 cycles, rfl_link_up low at least 6 cycles
   gate reset: PASS

   cells 83931: RVT 79272, LVT 4659, SLVT 0 (0.0%)
   utilization 53.9%, 16 chains of 1092 to 1097 flops
   clock report: clk register skew 42.4 ps in func at the slow corner, limit 60 ps
   clock report: checks passed
   4476 shifts at 10.0 ns
   gate scan: PASS
   gate capture: PASS
   MBIST done read 3395 clk cycles after the run bit was set
   gate reset: fab_link_up low at least 12 cycles, rfl_link_up low at least 12 cycles
   gate reset: PASS

   release equivalence: EQUIVALENT (exit 0)
   registers paired 17489 of 17489, clock gates read as enables 336, other registers unpaired 0, points compared 37185 of 37185, 5 s

Release 1.3 is signed off at ``700c4bd``.

Release 1.2 against release 1.3
-------------------------------

The 1.2 column is from its release run (run record Link-window ECO), the 1.3
column from the release run above.

======================================  ======================  ======================
figure                                  1.2                     1.3
======================================  ======================  ======================
setup at SS, worst mode                 +144.3 ps               +143.4 ps
setup at SS on ``fab_ack_tag[5]``       +145.6 ps               +143.4 ps
setup at SS in shift                    +615.8 ps               +591.8 ps
output setup at SS                      +218.7 ps               +220.5 ps
hold at FF, worst mode                  +8.9 ps                 +9.3 ps
output hold at FF                       +55.1 ps                +54.8 ps
static drop, VDD and VSS                1.973% and 1.734%       1.974% and 1.737%
workload power at TT                    76.38 mW                76.40 mW
cells in the final netlist              83,924                  83,931
cell area                               12,634.9 um2            12,636.5 um2
chains                                  1,092 to 1,096          1,092 to 1,097
registers                               17,492                  17,495
windows after a minimum ``rst_n``       12, 12                  13, 13
windows after a 7-edge ``rst_n``        11, 11                  12, 12
windows at ``k = 0``                    9, 9                    12, 12
bench goals (least over every run)      12 (minimum ``rst_n``   12, 12
                                        only)
mutants, coverage                       28/30, 17/20, 98.9%     28/30, 17/20, 98.9%
                                        and 97.0%               and 97.0%
======================================  ======================  ======================

The window figures hold at RTL (the ECO's bench) and on each final netlist
(gate-level reset run). The three setup losses have the following causes.

* Port budgets count from the mean clock arrival at the registers, and the
  SDC takes the register nearest to it as the reference pin. The three new
  sinks moved the mean, and the reference register's arrival at SS went from
  472.2 ps (``held_page[25]`` of context 0) to 474.3 ps (``older[3985]`` of
  the order unit). Every input budget therefore starts 2.1 ps later at SS, and
  the worst path of the block is now ``fab_ack_tag[5]`` into the put path
  again, as in 1.1 (+143.6 ps there). Output setup gains 1.8 ps by the same
  shift, and output hold loses 0.3 ps.
* In shift, ``rst_n`` reaches the reset registers through the bypass gate,
  which now also drives the two tail gates beside the hold register. The
  bound of 1,072 ps keeps 591.8 ps.

What failed or went unchecked
-----------------------------

* The first layout of the stage wrote a wrong length for chain 8 (see
  Steps). The gate-level scan and capture runs caught it.
* The whole sign-off of ``mfc_eco`` before the release run failed only its
  record check, on the figures that the change moves (synthesized cells,
  excepted endpoints, the first run's link figures). They were recorded with
  ``--only design,bench,coverage,mutants,size,exceptions --record``.
* Sign-off takes figures only from passing runs, so the goals alone would not
  have failed the 1.2 copy. The bench's own window check fails it.
* No case applies ``rst_n`` during a hold that ``trst_n`` cuts short. The
  functional reset is then the union of the synchronized ``rst_n`` and the
  hold with its tail, and the tail clears only while ``rst_n`` acts, so the
  window cannot fall below 12. This was reasoned from the RTL, not run.
* The per-cycle abort cases stop at ``k = 23`` in the bench and ``k = 20`` at
  gate level. Later aborts only lengthen the hold, and three later ones run
  at RTL.
* The gate-level runs have no delays, so the real ``trst_n`` and ``rst_n``
  timing against ``clk`` is not simulated. The 7-edge ``rst_n`` stands in for
  the synchronizer taking an edge late or early.
* The script has no repair step of its own, and nothing needed repair.
