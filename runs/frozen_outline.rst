Frozen outline
==============

The first full pass on the trial core of 184.03 x 239.76 um routed 13,248 um2
of standard cells and 9,760 um2 of macros, 52% of that core. We froze the
outline from it at 54% with height 1.3 times width: die 183.276 x 238.140 um,
core 181.116 x 235.980 um (see the plan, Floorplan). Each pass below ran
``make final`` from synthesis on eight threads in about 25 minutes, and
``make signoff SIGNOFF_FLAGS=--record`` on four.

First sign-off on the frozen outline
------------------------------------

The rebuilt layout (A) needed one change to route: three spacing violations
at one list-macro pin beside its supply pin. The routing stage now takes the
wires off the nets that the router names and routes them again on their
guides, and the first round cleared them. The whole sign-off then passed 21
checks, slack in all 84 items among them (setup +97.9 ps at SS, hold +10.9
ps at FF), with DRC on 92 sampled windows free of any rule beyond a stock
block's, and failed three:

::

   fail registers: 560 of 17489 registers' next states differ from the RTL: u_core.back.put_path.order_end[0][0], ...
   fail drop/VDD: 7.4957 % (at most 2.4), 52.5 mV at u_core.front.queue.words_low.u_macro (21.244, 139.2)
   fail drop/VSS: 4.772 % (at most 2.4), 33.4 mV at u_core.front.queue.words_low.u_macro (21.244, 139.2)
   fail slew/func/TT: 82.056 ps (at most 60), u_core.dispatch.u_refill.hold[179]$_DFFE_PP_/CLK; 114 of 17491 pins over

Cause and fix
-------------

* The 560 registers are the five arrays of the put path's send order (28
  entries of slot, first and last beat, start and end). From a state with the
  tail pointer past the last entry the netlist wrote an entry, where the RTL
  writes nothing. The pointer never gets there from reset, but the check
  compares next states from any matching state. The write now names the
  bound (commit ``4be0740``), and synthesis gives 76,881 cells for 76,963.
* The drop was about 25 mV even under the bumps, and rose to 52 mV at the
  west SRAM column. A 3 x 4 bump array, centred with whole pitches, left
  40 um bare at the die's edges, and each bump fed its two M9 straps at one
  point, where the thin M9 loses some 10 mV within a few microns of an
  11 mA point source. The array now holds as many rows and columns as keep
  every 16 um pad inside the die (4 x 5), and each strap under a pad is fed
  every 2 um along it, as the pad contacts it.
* The clock pins over 60 ps sat on leaf nets that also carried an SRAM clock
  pin (25 fF each, two on the two-clock macros). Each SRAM now has a BUFx8 of
  its own, driven from the net that feeds the nearest leaf buffer.
* With the new buffers one M2 track overflowed in the 3 um gap between the
  two stacked put banks. Only M6 runs east to west over a bank, so the banks
  of each column now stand 6 um apart inside their halos, and M2 keeps back
  0.35 of its tracks instead of 0.4.

=========================  ============  ============
figure                     layout A      layout B
=========================  ============  ============
cells synthesized          76,963        76,881
flow setup at SS           +88.5 ps      +103.9 ps
flow hold at FF            +10.2 ps      +4.7 ps
register clock skew at SS  62.2 ps       23.5 ps
bumps                      3 x 4         4 x 5
utilization                53.9%         53.9%
=========================  ============  ============

The flow figures are the final stage's, on its own extraction. The skew is
``make clock-report``'s spread of the register clock arrivals, which also
found the worst clock slew at TT on layout A (82.9 ps) before the sign-off
did.

Second sign-off on the frozen outline
-------------------------------------

On layout B the whole sign-off passed 27 checks and failed one:

::

   PASS  rtl          7 of 7 items passed, 1480 s
   PASS  slack        84 of 84 items passed, 1332 s
   PASS  clocks       32 of 32 items passed, 3757 s
   PASS  drc          3 of 3 items passed, 3361 s
   FAIL  ir           1 of 2 items passed, 2170 s
           fail drop/VDD: 3.2221 % (at most 2.4), 22.6 mV at u_core.front.queue.words_high.u_macro (21.244, 171.6)
   SIGNOFF FAIL mfc (not signed off): 27 passed; failed: ir

Setup slack is +119.9 ps at SS and hold +5.2 ps at FF. The average drop fell
from 29.4 mV to 4.8 mV, and VSS passed. What is left is at the two-clock
macros of the west column: about 11 mV over the region, and 11 mV more at
the macro's own supply pin, where its current enters the grid through the
V4 cuts of two M5 straps 0.12 um wide. The macro grid's M5 straps went from
a 3.36 um to a 1.68 um pitch (layout C1), which gave 2.55% (17.9 mV, 6 mV of
it at the pin) in an ``--only power,ir`` run, and then to 1.12 um (layout C).

Third sign-off on the frozen outline
------------------------------------

On layout C the VDD drop was 2.47% (17.3 mV at the same queue macro pin, VSS
2.00%), against 2.4%. The denser straps took only 0.6 mV off, so what is left
is the regional drop of the west column, which spreads laterally through the
M8 and M9 mesh. The mesh straps went from 1.6 um to 1.96 um, the widest that
the deck allows (layout D).

Layouts B to D share their placement, whose worst setup slack is -44.8 ps
with ideal clocks at SS (within the 54 ps allowed), and differ from the
clock tree on. On layout D an ``--only power,ir`` run passed: 2.12% (14.9 mV) on VDD and
1.79% (12.5 mV) on VSS, at 94.5 mW of workload power.

======================  =========  =========  =========  =========
figure                  layout B   layout C1  layout C   layout D
======================  =========  =========  =========  =========
macro M5 strap pitch    3.36 um    1.68 um    1.12 um    1.12 um
M8 and M9 strap width   1.6 um     1.6 um     1.6 um     1.96 um
VDD drop                3.22%      2.55%      2.47%      2.12%
VSS drop                passed     passed     2.00%      1.79%
flow setup at SS        +103.9 ps  +84.6 ps   +90.4 ps   +85.6 ps
flow hold at FF         +4.7 ps    +4.0 ps    +3.6 ps    +5.4 ps
======================  =========  =========  =========  =========

On layout C the whole sign-off failed only ir, as on layout B. On layouts
B, C1 and D the gate-level scan, MBIST and reset runs, the clock report, the
SLVT count and the floorplan check passed (``make gate-scan gate-bist
gate-reset clock-report check-vt check-final``); they were not run on layout
C. On layout A the clock report failed (register skew 62.2 ps at SS against
60 ps), and the gate-level runs and the floorplan check passed. On layout D the register skew of clk is
19.2 ps at SS and MBIST reads done 3,395 cycles after the run bit.

Whole sign-off on layout D
--------------------------

``make signoff SIGNOFF_FLAGS=--record`` on layout D passed every check, and
then every check of the project's own:

::

   PASS  slack        84 of 84 items passed, 1276 s
   PASS  ir           2 of 2 items passed, 1291 s
   PASS  rtl          7 of 7 items passed, 1116 s
   PASS  drc          3 of 3 items passed, 2673 s
   PASS  clocks       32 of 32 items passed, 3130 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS mfc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SLVT share: PASS
   floorplan check: PASS
   clock report: checks passed
   gate scan: PASS
   gate bist: PASS
   gate reset: PASS

Setup slack is +94.0 ps at SS and hold +8.1 ps at FF, the worst clock slew
at TT is 24.4 ps, the drop 2.12%, and utilization 53.8% of the frozen core.
DRC ran on sampled windows, as the sign-off draws them. ``runs/signoff.csv``
holds this run's figures for the record check of later runs.
