Speed ECO
=========

The 8,533 MT/s memory speed grade runs the fabric, and this block, at
1,066.7 MHz (``clk`` at 0.9375 ns). Release 1.3 meets that clock at SS with
only +8.9 ps. Release 1.4 raises the margin to at least +50 ps at SS in every
at-speed mode by swapping cells to faster threshold voltages in place on the
routed 1.3 database, and the one resulting layout is signed off at both grades
(plan, Release 1.4: the 8,533 MT/s speed grade; design review, rows J1 to J5).
The RTL, the bench, the 1.1 flow and both functional ECO stages are unchanged:
``make final`` still builds exactly 1.1, ``make eco-link`` 1.2 and ``make
eco-reset`` 1.3 (the DEFs of this session's builds and of the release run equal
those of the 1.3 release run byte for byte).

Change
------

* Constraints: every mode file reads the grade's at-speed ``clk`` period from
  ``CLK_PERIOD_PS`` and stops without it. The bounds on ``rst_n``, ``trst_n``,
  the crossings and the lockup latches are that period in every mode, shift
  included. Release 1.1 rebuilt from the changed constraints gave its DEF
  byte for byte.
* Sign-off configurations: ``mfc`` and ``mfc_eco`` take the 933 MHz modes
  (``CLK_PERIOD_PS`` = 1072) and the 82.0 mW goal from one grade file; the
  new ``mfc_1067`` sets 937.5 ps for its modes, reads the locked 1,066.7 MHz
  limits (with the 93.7 mW goal and the scaled macro estimates) and has its
  own design description, the twice-patched copy's with ``clk`` at 0.9375
  ns, made by ``make eco-sources``. The shared project file keeps what all
  three share. Both 1.4 configurations start ``[frozen]`` from the 1.3 DEF.
* Layout: ``flow/eco_speed.tcl``, a third stage on the reset-window stage's
  database (``build/mfc_eco/speed``), whose output the final stage streams
  with the SLVT cells' GDS. ``make eco-speed`` builds it; ``make eco-reset``
  now stops at the 1.3 database and DEF.
* Hand-off: each mode's constraints for both grades (``mfc_MODE_933.sdc``,
  ``mfc_MODE_1067.sdc``), each checked for its period and bounds; the
  abstract leaves out the implant layers, so that 1.1's and 1.4's abstracts
  stay equal (with them, 1.4's gained SLVTN and SLVTP obstructions).
* ``make signoff`` runs ``mfc`` and ``mfc_eco`` side by side and then
  ``mfc_1067`` beside the own checks (see What failed).

First look
----------

Sign-off's timing, power and drop of ``mfc_1067`` on the 1.3 layout
(``signoff run signoff/mfc_1067.toml --only timing,power,ir``, before any
swap; the before column below) gave setup at SS of +8.9 ps in func and
bist and +9.2 ps in capture, +457.3 ps in shift (its ``rst_n`` bound now
937.5 ps), hold at FF of +9.3 ps, 87.19 mW with the workload clocked at
0.9375 ns, and drops of 2.25% on ``VDD`` and 1.98% on ``VSS``. Every check of
that run passed; only the margin was short.

The stage's table of every endpoint below +50 ps at 0.9375 ns, with sign-off's
extraction of the same DEF read in place of its own (the stage with
``SPEF`` set and stopped after the table), counted the worst path to each
endpoint:

=========  =====  ======  ===========  ==============  ======  ==============
mode       input  output  register to  through a       total   worst, ps
                          register     macro
=========  =====  ======  ===========  ==============  ======  ==============
func       199    2       93           3               297     +6.4 (input)
capture    150    1       77           3               231     +9.8
bist       199    2       93           3               297     +6.4 (input)
=========  =====  ======  ===========  ==============  ======  ==============

By unit, in func (the units with the 199 inputs: ``u_core.front.registers``
115 from the AHB-Lite slave at +7.1 ps, ``u_core.back.get_path`` 39 at
+12.5 ps, ``u_core.dispatch.u_refill`` 17 at +27.8 ps,
``u_core.back.g_tracker[0]`` 13 at +35.7 ps, ``u_core.back.put_path`` 10 at
+6.4 ps; the register-to-register paths in ``u_core.back.get_path`` 40 at
+14.0 ps, ``u_core.back.put_path`` 20 at +16.9 ps, ``u_core.front.queue`` 7
at +28.1 ps and the two contexts 14 at +9.8 ps; the three paths through a
macro in the TLB at +29.7 ps). The worst path, ``fab_ack_tag[5]`` into the
put path's tag match, runs through its port buffer and three hold buffers,
all RVT. The worst register-to-register paths, in the contexts' page
compare, were already 21 LVT cells of 23. The stage's own extraction read
the same start at +4.5 ps with 383 endpoints in func (175 inputs, 2 outputs,
198 register to register, 8 through a macro): it is about 2 ps kinder than
sign-off on the inputs and 5 ps harder on the register-to-register paths,
which is why the stage works to +55 ps.

Rounds
------

Each round swapped every RVT cell on the worst path to each endpoint below
+55 ps, or, on a path with no RVT cell left, LVT cells to SLVT, slowest arc
first, until an estimate of 15% of each swapped arc covered the shortfall.
Each swap whose cell then had a path under 15 ps of hold was taken back (one,
in round 1). Setup in every mode at SS, hold in every mode at both corners
and the slew, capacitance and fanout limits were timed after every round.

=====  ===========  ======  ============  =======  ======  =====
round  paths under  swaps   worst setup   RVT      LVT     SLVT
       +55 ps               at SS, ps
=====  ===========  ======  ============  =======  ======  =====
start  1,472                +4.5          79,272   4,659   0
1      1,472        1,089   +15.6         78,231   5,652   48
2      152          36      +34.9         78,207   5,664   60
3      63           26      +37.1         78,182   5,688   61
4      27           8       +40.3         78,177   5,690   64
5      15           5       +41.5         78,172   5,695   64
6      12           4       +41.5         78,169   5,697   65
7      12           5       +42.8         78,165   5,700   66
8      9            3       +43.6         78,163   5,701   67
9      6            1       +44.0         78,162   5,702   67
10     6            1       +44.6         78,161   5,703   67
11     6            1       +45.0         78,160   5,704   67
12     6            3       +53.6         78,160   5,701   70
13     3            1       +54.7         78,159   5,702   70
14     3            2       +55.1         78,157   5,704   70
=====  ===========  ======  ============  =======  ======  =====

Hold stayed at +10.4 ps at FF and +12.2 ps at SS in the stage's timing in
every round, with no limit violation. Swaps by unit over all rounds (a path's
unit is its register's; one cell went from RVT to LVT and later to SLVT):

=================================  ==========  ===========
unit                               RVT to LVT  LVT to SLVT
=================================  ==========  ===========
``u_core.back.fabric_request``     7           2
``u_core.back.g_tracker[0]``       49          2
``u_core.back.g_tracker[1]``       9           1
``u_core.back.get_path``           413         17
``u_core.back.put_path``           151         3
``u_core.dispatch.g_context[0]``   31          14
``u_core.dispatch.g_context[1]``   23          13
``u_core.dispatch.u_list``         8           0
``u_core.dispatch.u_refill``       132         4
``u_core.dispatch.u_tlb``          28          11
``u_core.front.intake``            14          0
``u_core.front.queue``             170         0
``u_core.front.registers``         31          3
``u_core.front.tag_groups``        49          0
total                              1,115       70
=================================  ==========  ===========

Each round's swaps by unit and threshold voltage (the stage's round table):

=====  ===========  ================================  =====
round  swap         unit                              cells
=====  ===========  ================================  =====
1      L to SL      ``u_core.back.fabric_request``    1
1      L to SL      ``u_core.back.get_path``          9
1      L to SL      ``u_core.dispatch.u_refill``      4
1      L to SL      ``u_core.dispatch.u_tlb``         9
1      L to SL      ``u_core.back.g_tracker[0]``      2
1      L to SL      ``u_core.dispatch.g_context[0]``  10
1      L to SL      ``u_core.dispatch.g_context[1]``  13
1      R to L       ``u_core.back.fabric_request``    7
1      R to L       ``u_core.back.get_path``          371
1      R to L       ``u_core.back.put_path``          136
1      R to L       ``u_core.dispatch.u_list``        8
1      R to L       ``u_core.dispatch.u_refill``      132
1      R to L       ``u_core.dispatch.u_tlb``         14
1      R to L       ``u_core.front.intake``           14
1      R to L       ``u_core.front.queue``            170
1      R to L       ``u_core.front.registers``        31
1      R to L       ``u_core.front.tag_groups``       49
1      R to L       ``u_core.back.g_tracker[0]``      49
1      R to L       ``u_core.back.g_tracker[1]``      6
1      R to L       ``u_core.dispatch.g_context[0]``  31
1      R to L       ``u_core.dispatch.g_context[1]``  23
2      L to SL      ``u_core.back.fabric_request``    1
2      L to SL      ``u_core.back.get_path``          2
2      L to SL      ``u_core.dispatch.u_tlb``         2
2      L to SL      ``u_core.front.registers``        3
2      L to SL      ``u_core.dispatch.g_context[0]``  4
2      R to L       ``u_core.back.get_path``          16
2      R to L       ``u_core.back.put_path``          1
2      R to L       ``u_core.dispatch.u_tlb``         6
2      R to L       ``u_core.back.g_tracker[1]``      1
3      L to SL      ``u_core.back.get_path``          1
3      R to L       ``u_core.back.get_path``          18
3      R to L       ``u_core.back.put_path``          1
3      R to L       ``u_core.dispatch.u_tlb``         5
3      R to L       ``u_core.back.g_tracker[1]``      1
4      L to SL      ``u_core.back.get_path``          2
4      L to SL      ``u_core.back.g_tracker[1]``      1
4      R to L       ``u_core.back.put_path``          2
4      R to L       ``u_core.dispatch.u_tlb``         3
5      R to L       ``u_core.back.get_path``          3
5      R to L       ``u_core.back.put_path``          1
5      R to L       ``u_core.back.g_tracker[1]``      1
6      L to SL      ``u_core.back.get_path``          1
6      R to L       ``u_core.back.get_path``          2
6      R to L       ``u_core.back.put_path``          1
7      L to SL      ``u_core.back.get_path``          1
7      R to L       ``u_core.back.get_path``          3
7      R to L       ``u_core.back.put_path``          1
8      L to SL      ``u_core.back.get_path``          1
8      R to L       ``u_core.back.put_path``          2
9      R to L       ``u_core.back.put_path``          1
10     R to L       ``u_core.back.put_path``          1
11     R to L       ``u_core.back.put_path``          1
12     L to SL      ``u_core.back.put_path``          3
13     R to L       ``u_core.back.put_path``          1
14     R to L       ``u_core.back.put_path``          2
=====  ===========  ================================  =====

The stage's table after the rounds holds no endpoint below +50 ps. No swap
needed a new footprint, so no net was routed again and no resizing was
tried. Sign-off's frozen check of both 1.4 configurations against the 1.3
DEF: 1,184 cells resized, none added, removed or moved, no net rerouted,
every metal and via layer (V0 to V9, M1 to M9) unchanged.

1.3 against 1.4
---------------

Sign-off figures of the 1.3 release run (933 MHz), of the first look (1.3 at
1,066.7 MHz) and of this session's whole sign-off runs of ``mfc_eco`` and
``mfc_1067`` on 1.4, which the release run repeated on the same DEF
(see Release run).

========================================================  ==================================  ==================================
figure                                                    1.3                                 1.4
========================================================  ==================================  ==================================
setup at SS, 933 MHz, func / capture / bist / shift       +143.4 / +143.7 / +143.4 / +591.8   +186.4 / +186.6 / +186.4 / +591.8
setup at SS, 1,066.7 MHz, func / capture / bist / shift   +8.9 / +9.2 / +8.9 / +457.3         +51.9 / +52.1 / +51.9 / +457.3
hold at FF, worst mode, both grades                       +9.3                                +9.3
worst path at 1,066.7 MHz                                 ``fab_ack_tag[5]``, input           ``fab_rsp_data[122]``, input
output setup at SS, 933 / 1,066.7 MHz                     +220.5 / +86.3                      +240.3 / +105.8
power, 933 MHz (of it leakage)                            76.40 (1.306) mW                    76.41 (1.308) mW
power, 1,066.7 MHz (of it leakage)                        87.19 (1.306) mW                    87.19 (1.308) mW
drop VDD / VSS, 933 MHz                                   1.97 / 1.74%                        1.97 / 1.74%
drop VDD / VSS, 1,066.7 MHz                               2.25 / 1.98%                        2.25 / 1.98%
SLVT share                                                0%                                  0.08% (70 of 83,931)
cells (final netlist)                                     83,931                              83,931
cell area                                                 12,636.5 um2                        12,636.5 um2
scan chains                                               1,092 to 1,097                      1,092 to 1,097
========================================================  ==================================  ==================================

Hold at FF is +9.3 ps in func and bist and +9.4 ps in capture and shift, on
both layouts and at both grades. Leakage is sign-off's at TT, which it
measures power at; the swaps added 2 uW there. The clock report of 1.4 equals
1.3's line for line, and the models' ``clk`` minimum period at SS fell from
933.3 to 882.6 ps.

What failed or went unchecked
-----------------------------

* The first whole sign-off ran the three configurations at once. The
  machine (47 GB) ran out of memory and stopped ``mfc_1067``'s run at its
  crossings check; ``mfc``'s run was then stopped by hand to give the other
  two room, and ``mfc_1067`` ran again beside ``mfc_eco``. ``make signoff``
  now runs ``mfc_1067`` after the other two.
* The stage times with its own extraction, about 2 to 5 ps from sign-off's,
  and by path kind in both directions; the 5 ps of the +55 ps target covered
  it (+55.1 ps in the stage, +51.9 ps in sign-off).
* The stage may swap a register at a path's start, but none was swapped. Of
  the 1,184 cells, 160 are ``HB1xp67`` hold buffers (on input paths such as
  ``fab_ack_tag``), 148 full adders, 123 inverters and 56 buffers; each kept
  at least 15 ps of hold on its paths.
* Leakage at SS, some seven times that at TT, is not measured; sign-off's
  power is at TT.
* The Liberty models serve both grades: each of the nine, written from the
  1,066.7 MHz constraints in a trial session on the 1.4 database, equalled
  the 933 MHz one but for its date line. That comparison is not part of
  ``make handoff``.
* The gate-level runs have no delays and run the same at either grade; they
  show the function of the 1.4 netlist (equal to 1.3's figures), not its
  speed.
* No bench run models a fabric with a 220-cycle round trip (design review,
  row J4).

Release run
-----------

The first release run, from a fresh clone of ``8bcd062`` with an empty build
folder (``make -j4 signoff SIGNOFF_FLAGS=--release``, then ``make
handoff``), rebuilt 1.1, both functional ECOs and the speed ECO with DEFs,
chains and swap list equal to this session's byte for byte, and gave
SIGNOFF PASS for ``mfc`` (30 passed; frozen, antenna, levels, faults N/A)
and ``mfc_eco`` (31 passed; antenna, levels, faults N/A), and every own
check passed on both layouts (release equivalence 17,489 of 17,489). It
failed ``mfc_1067``: the sign-off target did not make that configuration's
design description, which only ``make eco-sources`` made, so every check
but lock and rebuilt stopped with "there is no file
build/mfc_1067/design.json" (exit 2 after 4,873 s). Commit ``3b0d732``
makes it a prerequisite of ``make signoff``.

The second release run, from a fresh clone of ``3b0d732`` with an empty build
folder (``make -j4 signoff SIGNOFF_FLAGS=--release``, then ``make handoff``),
exited 0 after 7,084 s. Its 1.1, 1.3 and 1.4 DEFs and the 1.4 chains equal
this session's byte for byte, and its hand-off abstract and pin order equal
the committed ones. The last lines of the three sign-off reports:

::

    SIGNOFF PASS mfc: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS mfc_eco: 31 passed; not applicable: antenna, levels, faults
      figures: power_mw=76.41 period_ns=1.072 setup_slack_ns=0.18635 hold_slack_ns=0.009294
    SIGNOFF PASS mfc_1067: 31 passed; not applicable: antenna, levels, faults
      figures: power_mw=87.193 period_ns=0.9375 setup_slack_ns=0.05185 hold_slack_ns=0.009294
      bench_bist_cycles=3305 bench_fab_link_low_cycles=13 bench_rfl_link_low_cycles=13

The own checks, on both layouts (1.1, then 1.4):

::

    cells 83931: RVT 78157, LVT 5704, SLVT 70 (0.1%)      SLVT share: PASS (1.4)
    floorplan check: PASS (both)
    clock report: checks passed (both)
    gate scan: PASS, gate capture: PASS, gate bist: PASS, gate reset: PASS (both)
    release equivalence: EQUIVALENT (exit 0), 17489 of 17489 registers paired

The ``mfc_1067`` run took the figures recorded for it in ``8bcd062`` and
passed its record check. Commits after ``3b0d732`` change docs and run
records only.
