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
