Release 2.0: base respin
========================

Release 2.0 takes the function of release 1.4 exactly and builds it again
from synthesis at the 1,066.7 MHz constraints (937.5 ps) on the frozen 1.1
outline, with 1.4's pins, pin order, abstract and clock insertion and 84
groups of spare cells (plan, Release 2.0: base respin with spare cells;
design review, rows K1 to K6). This record covers the fold, the first look,
the spare stage, the closure runs and the release run.

Fold
----

``rtl/`` and ``tb/`` took the two functional patches and the two bench
patches in release order. Both folders then equalled the lock byte for byte
(``signoff lock``: 0 of 44 locked files missing or changed), and so the
copies that 1.4 was signed off with. ``eco/``, the three 1.x ECO stages,
``mfc_eco`` and the proof of 1.1 against 1.0 left the head. The CI part of
sign-off on the folded RTL:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 23 s
   PASS  bench        16 of 16 items passed, 70 s
   PASS  coverage     3 of 3 items passed, 76 s
   PASS  mutants      3 of 3 items passed, 308 s

Synthesis at 937.5 ps gave 65,907 cells and 17,495 registers (65,980 and
17,489 for the 1.1 RTL at 1,072 ps; the functional changes add six
registers).

First look
----------

The placed design (scan flops, clock gates, 5% OCV and 32 ps of uncertainty
in, ideal clocks, SS) read -129.7 ps in func, with 21,501 um2 of cells and
macros (51%, against the band's 53 to 55% at the end). Release 1.1 at the
same stage and 1,072 ps read -135.5 ps. The endpoints below +50 ps by unit and
kind (``make endpoint-table TABLE_STAGE=spares``), against release 1.3's
routed start at 937.5 ps (run record Speed ECO, First look):

=============================  ====================  ==========  ======================
unit, func                     kind                  2.0 placed  1.3 routed at 937.5 ps
=============================  ====================  ==========  ======================
``u_core.dispatch.g_context``  register to register  4, -129.7   14, +9.8
``u_core.dispatch.g_context``  through a macro       16, -15.8   none
``u_core.dispatch.u_refill``   register to register  29, -40.3   17 (inputs), +27.8
``u_core.front.queue``         register to register  20, -6.9    7, +28.1
``u_core.front.queue``         through a macro       7, -65.9    none
``u_core.front.registers``     register to register  1, -94.8    115 (inputs), +7.1
``u_core.back.get_path``       register to register  5, +28.9    40, +14.0
``u_core.back.put_path``       register to register  4, +7.9     20, +16.9
``u_core.dispatch.u_tlb``      through a macro       7, -14.7    3, +29.7
all units, inputs              input                 none        199, +6.4
=============================  ====================  ==========  ======================

With ideal clocks the port budgets count from the clock edge, so no input
shows at placement; after the tree they are the limit, as in 1.3. In capture
mode the TLB tag collar's bypass registers read -267.2 ps at placement (225
endpoints from ``xfer_valid`` of a context), which the tree and repair
closed.

Spare stage
-----------

``flow/spares.tcl`` runs after placement and scan stitching. On a grid of 11
columns by 12 rows over the core (16.31 x 19.48 um a cell) 84 points stand
clear of the macros, their halos and the staging channel (114.24 to 123.12 um
high, 60.10 to 96.53 um wide), and each takes a group of 16 cells with the
placed design locked:

::

   spares: staging channel 114.24 to 123.12 um high, 60.10 to 96.53 um wide
   spares: grid of 11 columns by 12 rows at 16.31 x 19.48 um, 84 points clear of the macros, halos and channel
   spares: 84 groups of 16 cells, 193.5 um2, farthest cell 5.2 um from its grid point

Two faults were found and fixed on the way:

* The first stage tied only the inputs of type signal, and the kit marks
  ``CLK`` as a clock pin, so the flops' clock pins were left open (the
  floorplan check's new spare test named all 336).
* The early sign-off run then failed ``constrained``: ``clock/func: 336
  register clock pins have no clock: spare_0_0_SDFHx1_0/CLK ...``. The timer
  takes no constant from a tie cell, so the constraints now state the tie
  outputs at 0 (Tomar-MFC timing constraints, Spare cells). The early run then
  passed (33 of 33 constrained items, 23 exceptions).

The gate-level scan and capture runs failed next on ``336 scan flops are on
no chain, the first spare_0_0_SDFHx1_0``; the chain tracing now leaves the
spare flops out of that count, with the reason.

Closure runs
------------

Figures are the flow's own, at SS for setup in the at-speed modes and at FF
for hold, after the ECO stage unless a stage is named. The route of every run
ended with no violation.

===  ==========================================  ===============  ==========  =============
run  change                                      setup, ps        hold, ps    result
===  ==========================================  ===============  ==========  =============
1    flow of 1.1 at 937.5 ps, spare stage        +59.2 routed     +7.5        pins moved
2    flops' clock pins tied                      stopped          none        1 track over
3    up to 2 tracks over after the repair        +57.2            +15.2       pins moved
4    pins placed from the committed pin order    +19.9            +17.6       too slow
5    hold repair keeps 55 ps of setup, and       +50.1            +11.1       too slow
     LVT swaps in the ECO stage (14 cells)
6    hold padded to 10 ps                        +33.0            +11.5       too slow
7    root cells for 1.4's insertion              +49.2            +5.1        clk -28 ps
8    LVT delay cells only, BUFx3 at clk root     +31.7 routed     +4.8        stopped
9    RVT delay cells again                       +38.0 routed     +5.4        stopped
10   hold padded to 5 ps                         +42.3            +8.8        swap stage
11   swap stage on run 10                        +55.1            +8.8        released
===  ==========================================  ===============  ==========  =============

* Run 1 met timing, but the pin placer had moved most pins on the 2.0
  netlist, so the abstract and the pin order differed from 1.4's (4,464
  lines of the LEF). The floorplan now places every pin where the committed
  pin order puts it, and the built abstract equals ``views/mfc.lef``.
* Run 2 stopped before detailed routing with one M6 track over at the west
  face of the lower get bank (capacity 6, use 7), where a strap and every
  east-west wire over the staging column meet. Neither 100 overflow rounds
  nor M6 keeping back 0.05 of its tracks (which changed no capacity) moved
  it. The route now goes on with up to two tracks over after the repair, and
  detailed routing must end clean (it did, in every run).
* From run 4 on, the worst setup and the worst hold paths are the same: the
  fabric inputs into the get path (``fab_rsp_data[*]`` to
  ``u_core.back.get_path.rsp_data[*]``), 590 ps of the 937.5 ps period
  outside, through the port buffer and hold buffers (HB3 and HB2, 150 ps at
  SS). On run 4 the hold repair on global routes took setup from +30.0 to
  +2.7 ps with 3,361 hold buffers. Hold repair now keeps 55 ps of setup on
  the paths that it pads (``HOLD_SETUP_FLOOR``).
* Every picosecond of hold padding at FF costs about two of setup at SS on
  those paths. Sign-off read hold 2.7 and 4.3 ps kinder and setup 3.8 and 1.8
  ps harder than the flow on runs 5 and 7 (sign-off ``--only slack``: +46.3 and
  +47.4 ps setup, +13.8 and +9.4 ps hold), so hold is padded to 5 ps.
* Run 8 gave the hold repair LVT delay cells only, whose delay falls less from
  SS to FF (1.77 against 1.93 times for HB3). The repair then built chains of
  five RVT ``BUFx2`` instead and grew the area, so the run was stopped and
  the RVT delay cells kept.
* Run 5's trees came out faster than 1.4's (clock report on that layout, mean
  register insertion in func): ``clk`` 407.3 and 214.5 ps at SS and FF against
  442.6 and 232.5, ``tck`` 161.3 and 82.5 against 181.3 and 94.4, and the
  clock report failed the band. Run 7 put a ``BUFx16f`` between the ``clk``
  port and its tree and gave the ``tck`` root a ``BUFx4f``: ``tck`` came to
  178.6 and 86.9 ps, but ``clk`` only to 414.2 and 222.2 ps, because the
  strong buffer drives the wire to the root that the port drove before. A
  ``BUFx3`` there (runs 8 to 11) brought ``clk`` to 434.7 and 227.2 ps.

Swap stage
----------

Run 10 ended at +42.3 ps, with 17 endpoints below +50 ps, all fabric inputs
into the get path. The ECO stage's ``repair_timing`` with threshold-voltage
swaps alone (``-sequence vt_swap``) swapped 0 to 14 cells on runs 5 to 10 and
gained at most 6 ps, so the last stage is now release 1.4's swap procedure
(``flow/vt_swap.tcl``): the cells on the worst path to every endpoint below
+55 ps go from RVT to LVT in place, and a swap that leaves a path through
the cell under 3 ps of hold is taken back. SLVT is left out, since LVT
closed. One round:

::

   swap start: setup 42.3 ps at-speed modes, hold 8.8 ps fast, 0 limit violations, 17 endpoint paths below 50 ps
   swap round 1: 27 paths below 55.0 ps, 24 cells swapped, 0 taken back for hold, 0 paths short of LVT to SLVT, setup 55.1 ps at-speed modes, 55.1 ps all modes, hold 8.8 ps, 8.8 ps fast, 0 limit violations, R 72546 L 12290 SL 0
   swap: 24 cells swapped, setup 55.1 ps at-speed modes, 0 endpoint paths below 50 ps, SLVT 0.00% of 84836 cells

The 24 cells are 17 hold buffers (``HB1`` to ``HB4``), six port and repair
buffers and one rebuffer on those inputs. A swap keeps the cell's footprint,
pins and place, so no wire changed.

Clock insertion
---------------

The clock report on the final layout (``make clock-report``):

::

   clock report: clk mean register insertion 434.7 ps at the slow corner, 1.4's 442.6 ps, band 10 ps
   clock report: clk mean register insertion 227.2 ps at the fast corner, 1.4's 232.5 ps, band 10 ps
   clock report: tck mean register insertion 178.5 ps at the slow corner, 1.4's 181.3 ps, band 10 ps
   clock report: tck mean register insertion 86.7 ps at the fast corner, 1.4's 94.4 ps, band 10 ps
   clock report: checks passed

The band was seen to fail on run 5's layout (``check failed: clk mean
register insertion 407.3 ps at the slow corner, -35.3 ps from 1.4's 442.6
ps, outside the 10 ps band``, and likewise for the other three), and on the
same layout with the ``clk`` target at SS moved to 425 ps to check the band
itself (``-17.7 ps from 1.4's 425 ps``).

Release run
-----------

A fresh clone of ``19348e7`` with an empty build folder ran ``make -j4 signoff
SIGNOFF_FLAGS=--release`` and then ``make handoff`` (4,360 s, exit 2 for the
sign-off failures below, hand-off exit 0). Its DEF, netlist and chains equal
the working tree's byte for byte. An earlier release run (``d4a8718``) was
stopped when ``mfc_1067`` failed every check for want of its design
description: the sign-off rule read the grade's file name before the Makefile
set it. The lines of the run:

::

   PASS  slack        84 of 84 items passed, 1399 s
   PASS  ir           2 of 2 items passed, 1478 s
   FAIL  gatesim      12 of 24 items passed, 2252 s
           fail synth/test=reset: fails from seed2: %Error: mfc_tb_pkg.sv:197: Assertion failed in mfc_tb_pkg.fail: cycle 2: rfl_link_up rose 1 cycles after it fell, before the table walker's last discard in cycle 12
   PASS  mutants      3 of 3 items passed
   PASS  goals        10 of 10 items passed, 0 s
   FAIL  record       23 of 24 items passed, 0 s
   SIGNOFF FAIL mfc (not signed off): 28 passed; failed: gatesim, record; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL mfc_1067 (not signed off): 28 passed; failed: gatesim, record; not applicable: frozen, antenna, levels, faults
   clock report: clk mean register insertion 434.7 ps at the slow corner, 1.4's 442.6 ps, band 10 ps
   gate scan: PASS
   gate capture: PASS
   MBIST done read 3395 clk cycles after the run bit was set
   gate reset: fab_link_up low at least 12 cycles, rfl_link_up low at least 12 cycles

* ``gatesim`` ran the twelve bench runs on the synthesized and on the final
  netlist from four start states each (all ones and three random draws). The
  final netlist passed every run. The synthesized netlist failed all twelve
  from the second random start alone, in cycle 2: ``rfl_link_up`` starts
  high with ``link_early`` high, falls in cycle 1 and rises in cycle 2, all
  before the two-flop reset synchronizer has passed ``rst_n``. The
  table-walker model of the bench checks the link window from the first
  cycle, while the interface leaves every output undefined until the resets
  have been seen (Tomar-MFC interface, Power-up). The RTL and the bench are
  1.4's and locked for 2.0, so no change of ours can answer it, and the item
  stands in ``signoff/pending`` at both grades. Release 1.4's sign-off
  passed the same runs on its own synthesized netlist.
* ``record`` failed because ``runs/signoff.csv`` still held 1.4's figures;
  it now holds this run's.
* Every other check passed at both grades, and so did every own check (SLVT
  share, floorplan and scan with the spares, clock report with the insertion
  band, gate-level scan shift, capture, MBIST and reset).

1.4 against 2.0
---------------

Sign-off's figures of 1.4's release run (``3b0d732``) and of this run:

=====================================  ==================  ==================
figure                                 1.4                 2.0
=====================================  ==================  ==================
setup at SS, 933 MHz, ps               +186.4              +186.2
setup at SS, 1,066.7 MHz, ps           +51.9               +51.7
hold at FF, ps (both grades)           +9.3                +10.7
workload power, 933 / 1,066.7 MHz, mW  76.41 / 87.19       76.82 / 87.66
drop VDD / VSS at 933 MHz, %           1.97 / 1.74         2.02 / 1.72
drop VDD / VSS at 1,066.7 MHz, %       2.25 / 1.98         2.30 / 1.97
SLVT / LVT cells                       70 / 5,704          0 / 12,290
cells, synthesized / placed            64,614 / 83,931     65,897 / 84,836
standard-cell area, um2                12,636              12,787
utilization, %                         53.9                54.2
mean ``clk`` insertion SS / FF, ps     442.6 / 232.5       434.7 / 227.2
mean ``tck`` insertion SS / FF, ps     181.3 / 94.4        178.5 / 86.7
chains, flops                          1,092 to 1,097      1,092 to 1,093
spare groups                           none                84 (1,344 cells)
=====================================  ==================  ==================

What failed or went unchecked
-----------------------------

* ``gatesim`` on the synthesized netlist, above, at both grades. 2.0 is not
  signed off, and 1.4 stays the release.
* The flow pads hold to 5 ps and reads +8.8 ps at FF at the end, under the
  plan's +9.3 ps for the flow. Sign-off's own figure, the target, is
  +10.7 ps.
* The ``clk`` mean insertion at SS is 7.9 ps under 1.4's, inside the 10 ps
  band but near its edge. The root cells were chosen on a routed trial; a
  change of the tree moves it by a few picoseconds.
* The flow's results move by tens of picoseconds with small changes
  upstream (runs 3 to 10 span +19.9 to +57.2 ps). The swap stage closes the
  last picoseconds, and its hold floor of 3 ps stands on two comparisons of
  the flow's hold with sign-off's.
* Leakage at SS and the drop at SS were not measured (sign-off measures power
  at TT). No bench models a fabric with a 220-cycle round trip.
