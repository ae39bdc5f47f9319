Link-window ECO
===============

Release 1.1 holds ``fab_link_up`` low for 11 cycles and ``rfl_link_up`` for
9 after a reset of minimum length (design review, row C3). Release 1.2 gives
both 12 by a functional ECO on the routed and signed-off 1.1 database (plan,
Release 1.2: link window ECO). The 1.1 RTL, constraints and layout scripts
are unchanged, and ``make final`` still builds exactly 1.1.

Bench fixes
-----------

* The fabric, refill and local-store models declared ``longint t = cycle;``
  in static ``always`` blocks. They now declare it ``automatic``, and all
  twelve bench runs pass in the event simulator on the 1.1 RTL and on the
  patched copy, as they do in Verilator. With the old models every run
  failed there.
* Each bench run in the event simulator, on the 1.1 RTL and on the patched
  copy, four states from the start:

  ===================  ===========  ================
  run                  1.1 RTL      patched copy
  ===================  ===========  ================
  ``workload``         BENCH PASS   BENCH PASS
  ``bist``             BENCH PASS   BENCH PASS
  ``lists``            BENCH PASS   BENCH PASS
  ``translation``      BENCH PASS   BENCH PASS
  ``ordering``         BENCH PASS   BENCH PASS
  ``errors``           BENCH PASS   BENCH PASS
  ``ahb``              BENCH PASS   BENCH PASS
  ``reset``            BENCH PASS   BENCH PASS
  ``resets_other``     BENCH PASS   BENCH PASS
  ``random +seed=1``   BENCH PASS   BENCH PASS
  ``small``            BENCH PASS   BENCH PASS
  ``counterexamples``  BENCH PASS   BENCH PASS
  ===================  ===========  ================

* The AHB-Lite run now reads back the eight SLB high words, each with its own
  ESID bits and the parity of its index as the valid bit. It catches mutant 6
  (run record Mutants, Release 1.1, SLB high words read back).

Steps
-----

The ECO's target, ``make eco-link``, builds under ``build/mfc_eco/``:

#. ``eco-sources``: copies of ``rtl/`` and ``tb/`` with the RTL patch and the
   bench patch applied, and a design description that names them.
#. ``eco-synth``: the patched RTL synthesized with the 1.1 settings, 66,087
   cells against 1.1's 65,980. Synthesis maps the whole design again, so the
   count moves by more than the change. This netlist is only the reference of
   sign-off's equivalence, and the layout keeps 1.1's cells.
#. ``layout``: the ECO script on the routed 1.1 database, which checks the
   structure it expects, makes and connects the new cells, stitches the new
   registers into chain 0, routes the changed nets incrementally, fills, and
   writes the database and DEF.
#. ``final``: the netlist, SPEF and merged GDS, by the same script as 1.1's
   final stage.

A first version of the script turned the fabric link's AND3 compare into a
NOR3 in place (one cell resized). Its routed layout met timing, but the
gate-level reset run on it never saw ``fab_link_up`` rise:

::

   6353.208 ns: fab_link_up low for 0 cycles, expected at least 12
   6353.208 ns: fab_link_up up at edge R+-5908, expected R+12 at the latest

Synthesis had shared the link's next-state gate, the AO21 after the compare,
with ``link_count`` bit 2's next state, so the swap also changed the count.
The script now leaves the AO21 and its compare in place and gives
``fab_link_up`` a copy of the AO21 with a NOR3 compare of the same three
nets. The run then passed, and sign-off's equivalence would have caught the
first version too.

The ECO's own lines:

::

   eco fabric link: eco_fab_link_compare (NOR3) and eco_fab_link_next (copy of _109151_) drive u_core.back.fabric_request.fab_link_up$_SDFFE_PP0P_
   eco refill link: 3 registers (...link_wait\[0\]$_DFF_P_, ...link_wait\[1\]$_SDFF_PP0_, ...link_wait\[2\]$_SDFF_PP0_) ahead of u_core.dispatch.u_refill.link_early$_DFF_P_
   eco scan: chain 0 takes the registers after u_core.dispatch.u_refill.link_early$_DFF_P_, lengths 1092 to 1096 (0.37%)
   eco: 90483 cells before, 90491 after, 19 nets routed again
   eco_link_global_route: setup 120.1 ps func, 120.1 ps all modes, tns 0.0 ps, hold 24.9 ps slow, 14.1 ps fast, 0 limit violations
   eco link detailed route: 0 violations
   eco_link: setup 139.0 ps func, 139.0 ps all modes, tns 0.0 ps, hold 12.2 ps slow, 10.4 ps fast, 0 limit violations

We judged the change at global route first. There the touched endpoints had
at least 377.3 ps of setup slack and 18.9 ps of hold slack in every mode, and
the layout had no limit violation. Global route estimates the wires of every
net, so its setup figure (+120.1 ps) is below the routed one. After detailed
routing the router's timer gives exactly the figures of 1.1's final stage
(+139.0 ps setup, +10.4 ps hold at FF), and the touched nets needed no repair.
The script has no repair step of its own. It stops at global route on any
limit violation or setup or hold miss, which could only be on a touched net,
since 1.1 has none. Detailed routing of the changed nets took 2.4 s.

What changed
------------

The RTL patch is the whole change of the RTL: ``link_count == 3'd4`` instead
of ``3'd3`` in the fabric request, and ``link_wait[2:0]`` ahead of
``link_early`` in the refill unit. Sign-off's equivalence proves the ECO's
netlist equal to the patched RTL's synthesized netlist, and its ``rtl``
check the netlist equal to the patched RTL.

Sign-off's frozen check compares the ECO's final DEF with 1.1's and keeps
ports, pins, pin order, outline, placement and the clock tree, the three new
registers excepted as new sinks:

::

   PASS  frozen       7 of 7 items passed, 133 s
   figures: cells_added=8 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=24

=======================================================  ==================  ===========================
cell                                                     master              joins
=======================================================  ==================  ===========================
``eco_fab_link_compare``                                 NOR3x1              ``link_count`` 0 to 2
``eco_fab_link_next``                                    AO21x1              ``fab_link_up`` D
``u_core.dispatch.u_refill.link_wait[0]$_DFF_P_``        SDFHx1              reset, chain 0
``u_core.dispatch.u_refill.link_wait[1]$_SDFF_PP0_``     SDFHx1              reset, chain 0
``u_core.dispatch.u_refill.link_wait[2]$_SDFF_PP0_``     SDFHx1              reset, chain 0
``eco_link_wait_1_next``                                 NOR2x1              ``link_wait[1]`` D
``eco_link_wait_2_next``                                 NOR2x1              ``link_wait[2]`` D
``eco_link_early_next``                                  NOR2x1              ``link_early`` D
=======================================================  ==================  ===========================

No cell was removed, resized or moved. The script routed 19 nets again: the
three ``link_count`` nets, ``fab_link_up``'s old next-state net and the
nets of the AO21's other inputs, the reset nets of the refill unit, the clock
leaf ``clknet_leaf_296_clk``, the ``scan_en`` group net, ``link_early``'s
output (which drives the first new register's scan input) and the new nets.
Sign-off counts 24, because the router also moved the wires of five nets
beside them (``_016392_``, ``_016453_``, ``_034915_``, ``_045103_`` and
``_055212_``).

The handed-off netlist holds the new registers:

::

   SDFHx1_ASAP7_75t_R \u_core.dispatch.u_refill.link_wait[0]$_DFF_P_  (.CLK(clknet_leaf_296_clk),
   SDFHx1_ASAP7_75t_R \u_core.dispatch.u_refill.link_wait[1]$_SDFF_PP0_  (.CLK(clknet_leaf_296_clk),
   SDFHx1_ASAP7_75t_R \u_core.dispatch.u_refill.link_wait[2]$_SDFF_PP0_  (.CLK(clknet_leaf_296_clk),

and its abstract and pin order are byte for byte those of 1.1 (``views/``).

Link windows
------------

The ECO's bench patch makes the ring-stop and table-walker models hold what
they owe until the twelfth cycle after their link falls, and fail if the link
rises earlier. The reset runs count each link's low run after every reset of
minimum length and print the least.

=========================================  ==================  ==================
run                                        ``fab_link_up``     ``rfl_link_up``
=========================================  ==================  ==================
ECO bench on the patched RTL               12                  12
ECO bench on the 1.1 RTL (bench patch      11 (fails)          9 (fails)
alone)
gate-level reset run, 1.1 netlist          11                  9
gate-level reset run, 1.2 netlist          12 (up at R+8)      12 (up at R+8)
=========================================  ==================  ==================

The second row is the same counting on the unpatched RTL, so a figure of 12
does not come from the way it is counted. The gate-level reset run takes the
expected windows as options. On the 1.1 netlist with 12 and 12 it fails on
the link check alone:

::

   6353.208 ns: fab_link_up low for 11 cycles, expected at least 12
   6353.208 ns: rfl_link_up low for 9 cycles, expected at least 12

The ECO's bench catches 28 of 30 mutants and 17 of 20 in control logic, with
98.9% of lines and 97.0% of branches covered.

Sign-off of the ECO
-------------------

The first whole sign-off of ``mfc_eco`` ran before the bench patch was in the
patched copy, so the reset runs printed no link figures. It passed 29 checks
and failed goals on the two missing figures, and recorded the layout's
figures. The ECO's bench then ran with the patch (``--only
design,bench,coverage,mutants --record``), and both figures read 12.

Release run
-----------

``make -j4 signoff SIGNOFF_FLAGS=--release`` and then ``make handoff``, in a
fresh clone of ``cc158f5`` with an empty build folder, rebuilt the 1.1
database, applied the ECO, ran sign-off on ``mfc`` and ``mfc_eco`` side by
side at four jobs each, every own check on both layouts and the release
equivalence, and built 1.2's hand-off views, exit 0 after 3,682 s. Both final
DEFs equal those built in the working tree byte for byte, so the 1.1
database rebuilds exactly. Sign-off's last lines:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2568 s
   PASS  mutants      3 of 3 items passed, 2772 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mfc: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 259 s
   PASS  equiv        6 of 6 items passed, 2411 s
   PASS  drc          3 of 3 items passed, 2594 s
   PASS  mutants      3 of 3 items passed, 2795 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS mfc_eco: 31 passed; not applicable: antenna, levels, faults

The own checks, first on the 1.1 layout and then on the ECO's:

::

   cells 83916: RVT 79257, LVT 4659, SLVT 0 (0.0%)
   utilization 53.8%, 16 chains of 1092 to 1093 flops
   clock report: clk register skew 42.4 ps in func at the slow corner, limit 60 ps
   clock report: checks passed
   gate scan: PASS
   gate capture: PASS
   MBIST done read 3395 clk cycles after the run bit was set
   gate reset: fab_link_up low at least 11 cycles, rfl_link_up low at least 9 cycles
   gate reset: PASS

   cells 83924: RVT 79265, LVT 4659, SLVT 0 (0.0%)
   utilization 53.8%, 16 chains of 1092 to 1096 flops
   clock report: clk register skew 42.4 ps in func at the slow corner, limit 60 ps
   clock report: checks passed
   gate scan: PASS
   gate capture: PASS
   MBIST done read 3395 clk cycles after the run bit was set
   gate reset: fab_link_up low at least 12 cycles, rfl_link_up low at least 12 cycles
   gate reset: PASS

   release equivalence: EQUIVALENT (exit 0)
   registers paired 17489 of 17489, clock gates read as enables 336, other registers unpaired 0, points compared 37185 of 37185, 3 s

Release 1.2 is signed off at ``cc158f5``.

Release 1.1 against release 1.2
-------------------------------

Both columns are from the release run above.

=================================  ======================  ======================
figure                             1.1 (``mfc``)           1.2 (``mfc_eco``)
=================================  ======================  ======================
setup at SS, worst mode            +143.6 ps               +144.3 ps
output setup at SS                 +220.5 ps               +218.7 ps
hold at FF, worst mode             +8.6 ps                 +8.9 ps
output hold at FF                  +55.4 ps                +55.1 ps
static drop, VDD and VSS           1.973% and 1.734%       1.973% and 1.734%
workload power                     76.37 mW                76.38 mW
cells in the final netlist         83,916                  83,924
cell area                          12,633.3 um2            12,634.9 um2
scan chains                        1,092 to 1,093 flops    1,092 to 1,096 flops
``fab_link_up`` window, RTL        11 cycles               12 cycles
``rfl_link_up`` window, RTL        9 cycles                12 cycles
both windows, final netlist        11 and 9 cycles         12 and 12 cycles
mutants, all and control           28 of 30, 17 of 20      28 of 30, 17 of 20
=================================  ======================  ======================

Setup and hold hold the 1.1 margins. The worst setup path of 1.2 is inside
the block (a context's ``ea`` to its ``page_high_next``), at +144.3 ps, and
the 1.1 worst, ``fab_ack_tag[5]`` into the put path, has more slack. The port
budgets count from the mean clock arrival at the registers, which the three
new sinks move. The output margins lose 1.9 ps of setup and 0.3 ps of hold
for the same reason. At global route every endpoint that the ECO touched had
at least 377.3 ps of setup slack.

What failed or went unchecked
-----------------------------

* Where a TAP reset ends an MBIST start a few cycles in, the functional
  reset lasts less than a minimum ``rst_n`` and the links stay low 10 and 11
  cycles on 1.2 (9 and 10 on 1.1). The interface gives the window after a
  reset of minimum length only. The ECO's bench lets the models discard at
  once in that loop of ``test=resets_other``, so the window is not checked
  there.
* The ECO script repairs nothing. It would stop at global route on a miss,
  and none occurred.
* The patched RTL's synthesized netlist (66,087 cells) is the reference of
  equivalence only. The release equivalence stays a check of the 1.1 RTL
  against 1.0, since the patch differs from 1.0 by design.
* The gate-level reset run applies one ``rst_n`` of minimum length, so its
  least window is that reset's.
