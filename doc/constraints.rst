Tomar-MFC timing constraints
============================

Tomar-MFC has two clocks, ``clk`` for the whole data path and ``tck`` for the
TAP, and is timed in four modes. Each mode has a short SDC file that sets its
periods and its case analysis and then reads ``constraints/mfc.sdc``, which
holds the clocks, derates, port budgets, resets and crossings for all of them.
The files are in ps and fF, the units of the ASAP7 Liberty.

The block has two speed grades (plan, Release 1.4: the 8,533 MT/s speed
grade): 933 MHz (``clk`` at 1072 ps) and 1,066.7 MHz (937.5 ps). Every mode
file reads the grade's at-speed period from the variable ``CLK_PERIOD_PS``,
and stops without it. Each sign-off configuration sets it for its own modes
(``mfc`` 1072, ``mfc_1067`` 937.5). The flow builds the one layout of
release 2.0 at 937.5 from synthesis on, and the hand-off writes each mode's
constraints once for each grade (plan, Release 2.0: base respin with spare
cells).

Clocks
------

=========  ========  ===============================  ======  =====
clock      port      period                           setup   hold
                                                      margin  margin
=========  ========  ===============================  ======  =====
``clk``    ``clk``   1072 or 937.5 ps (func,          32 ps   8 ps
                     capture, bist), 10000 ps
                     (shift)
``tck``    ``tck``   40000 ps (func, capture, bist),  32 ps   8 ps
                     10000 ps (shift)
=========  ========  ===============================  ======  =====

In shift both clocks come from one 100 MHz tester source, so paths between
them are timed as ordinary paths, lockup latches included. In the other modes
the two clocks are asynchronous. We declare no clock groups, because a group
would also remove the bound on the crossings. Instead every crossing has its
own bound (see Exceptions), and any other path between the clocks is timed as
if the clocks were related, so that it shows up as a failure.

Once the tree is built (``::clock_tree_built`` set to 1 before the SDC is
read) all clocks are propagated. The SDC must then be read again, between
clock tree synthesis and timing repair, so that the port budgets take their
reference pins from the built tree.

Cells and nets carry a 5% derate, early and late. The ten SRAM macros have
typical views only and carry 10% on their cell delays, so every path figure
through a macro is an estimate.

Port budgets
------------

Every port delay counts from the mean clock arrival at the registers, through
``at_mean_arrival`` of the sign-off Tcl library (``/opt/signoff/sdc.tcl``). Before
the tree this gives the plain clock, and after it a register near the mean as
the reference pin. Synthesis must be given ``/opt/signoff`` as its SDC folder,
so that the ``source`` line works there too. Every input is driven by
``BUFx4_ASAP7_75t_R``, and every minimum input delay is 0 ps.

The inside budget is what the port delay leaves of the period for the path
between the port and its register. For an input it is the period less the
setup margin, the input delay and the flop's setup time (28 ps for
``DFFHQNx1`` at SS). For an output it is the period less the setup margin,
the output delay and the flop's clock-to-output delay (107 ps for
``DFFHQNx2`` at SS). The port buffer, the wire to the pin and the 5% derate
come out of it, and so does the distance of the port register's clock
arrival from the mean.

======================  =====  ======  ====  ======  ======
interface               input  output  load  inside  inside
                                             input   output
======================  =====  ======  ====  ======  ======
command (``cmd_``)      430    430     3     582     503
local store (``ls_``)   430    430     3     582     503
fabric (``fab_``)       590    540     8     422     393
refill (``rfl_``)       540    540     6     472     393
AHB-Lite (``ahb_``)     540    540     6     472     393
======================  =====  ======  ====  ======  ======

Delays and budgets are in ps, loads in fF, at 933 MHz. Every input goes straight into a
register and every output comes straight from one, so the tightest figure,
393 ps for an output, is spent on the port buffer and the route from the
register to the pin. The same delays stand in shift. There the west outputs
take a 6 fF load, which the specification gives every port without a budget
of its own.

Port budgets at both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port delays stay in picoseconds at 1,066.7 MHz, because the neighbour
and the ring stop are not assumed faster. Each port path's inside share
therefore shrinks by the full 134.5 ps of the shorter period. The first pair
of columns is the period less the setup margin and the port delay, as the
plan counts it; the second pair also takes off the flop's setup time or
clock-to-output delay, as the table above does.

=========================  ========  ========  ==========  ==========
path                       plan,     plan,     inside,     inside,
                           933 MHz   1067 MHz  933 MHz     1067 MHz
=========================  ========  ========  ==========  ==========
command input              610       475.5     582         447.5
local-store input          610       475.5     582         447.5
fabric input               450       315.5     422         287.5
refill, AHB-Lite input     500       365.5     472         337.5
command output             610       475.5     503         368.5
local-store output         610       475.5     503         368.5
fabric output              500       365.5     393         258.5
refill, AHB-Lite output    500       365.5     393         258.5
=========================  ========  ========  ==========  ==========

The fabric inputs are the tightest. ``fab_ack_tag[5]`` limits release 1.3
at both grades (+143.4 ps at 933 MHz, +8.9 ps at 1,066.7 MHz in sign-off),
through its port buffer and three hold buffers that the fast corner's zero
minimum delay needs. Release 1.4 swapped its path's cells to LVT after
routing. Release 2.0 is synthesized and placed at 937.5 ps, so the flow
sees the faster grade's shares from the start.

The test ports have budgets of our own, scaled with the period:

* ``tms`` and ``tdi``: 75% of the ``tck`` period (30 ns, and 7.5 ns in
  shift). The chip's TAP changes them on the falling edge of ``tck`` (IEEE
  1149.1), and we allow a quarter period for its pads and wiring. The minimum
  stays 0 in case the chip launches them on the rising edge.
* ``tdo``: 25% of the ``tck`` period. It leaves on our falling edge and is
  taken on the chip's next rising edge, so a quarter period remains inside.
* ``scan_in``, ``scan_out`` and ``scan_en``: 40% of the ``clk`` period on each
  side (4 ns in shift). The tester reaches them through the chip's pads, and
  a chain's ends are single flops, so 20% of the period is plenty inside. In
  the at-speed modes the scan ports carry no data but keep the same share.

``scan_en`` is held at 0 at the port in func, capture and bist, so its input
delay times nothing there. In shift it is held at 1 only at the scan flops'
``SE`` pins, and its input delay times it into the clock gates' test pins
(see Clock gates). It changes only in the dead cycles that the tester puts
between the last shift and the capture pulses, and its buffer tree must
settle within one shift cycle (10 ns).

Modes
-----

=======  ===========  =========  ================  ========================
mode     ``scan_en``  test mode  collars           ``clk``, ``tck``
=======  ===========  =========  ================  ========================
func     0            off        functional ports  1072 or 937.5 ps, 40 ns
shift    1            on         free              10 ns, 10 ns
capture  0            on         free              1072 or 937.5 ps, 40 ns
bist     0            off        MBIST engine      1072 or 937.5 ps, 40 ns
=======  ===========  =========  ================  ========================

The collars are left free in shift and capture, since their engine select is
a scan flop there. Func and bist hold the collars apart so that each mode
times only its own paths into the macros.

Case analysis on inner pins needs names that synthesis and layout keep, and a
point at which the constant cuts the logic in the netlist as it does in the
RTL. Three kit cells are instantiated for that:

================================  ======================  ======================================
instance                          cell                    purpose
================================  ======================  ======================================
``u_tap.u_test_mode_buffer``      ``BUFx2_ASAP7_75t_R``   drives ``test_mode``, case analysis on
                                                          its ``Y``
``*.u_collar.u_engine_buffer``    ``BUFx2_ASAP7_75t_R``   drives the collar's engine select, case
                                                          analysis on its ``Y``
``u_reset_sync.u_bypass_gate``    ``AND2x2_ASAP7_75t_R``  passes ``rst_n`` to the test-mode
                                                          bypass
================================  ======================  ======================================

Test mode is a flop of the TAP, and the buffer gives the case analysis one
pin that synthesis keeps between that flop and the logic that reads it. The AND gate is needed
because synthesis merges the bypass multiplexer with the synchronizer's
output. Without it, ``rst_n`` reaches the functional registers through gates
that test mode alone does not block. The crossings check then sees ``rst_n``
on some 2,700 registers in func and bist, and all those paths are timed
against the 1072 ps bound.

Clock gates
-----------

Each clock gate is timed from its own Liberty arcs, setup of ``ENA`` at the
slow corner and hold at the fast one against its ``CLK``, in every mode and
with the uncertainty and derates of every register. No exception names a
gate. A gate stands near the root of its branch, so its clock arrives earlier
than its registers' clock by the insertion delay below it, and the enable has
that much less of the period.

* In func, capture and bist the gates follow their functional enables.
  The collars' bypass gates carry test mode in their enable, so in func and
  bist they are held closed and their registers take no clock. The timer
  lists those registers, and the scan inputs that follow them, as
  unconstrained endpoints.
* In shift ``scan_en`` is 1 at every gate's ``SE``, yet the shift SDC does
  not say so. A gate whose ``SE`` or ``ENA`` is held at 1 by case analysis
  passes no rising clock edge in the open timer (OpenSTA 3.1.0 here), which
  then leaves every register behind it untimed without listing it as
  unclocked. The shift SDC therefore holds ``scan_en`` at 1 only where it
  selects scan data: the ``SE`` pins of the scan flops (``SDFH*``, found by
  query) and, where the netlist has them, the scan muxes in front of
  asynchronous-reset flops (``scan_mux_*``, none in this design). The gates'
  test pins stay free, so the clock reaches every gated register and
  ``scan_en`` is checked at each gate's ``SE`` with its 4 ns port budget.
  The layout's sessions, the hand-off models and sign-off read this same
  SDC.
* The clock report counts, for each mode at the slow and the fast corner,
  the register, latch and macro clock pins whose active edge no clock
  reaches in the open timer on the final netlist. It fails on any that is
  not a register behind a gate that the mode holds closed.

Exceptions
----------

There is no multicycle path, no false path between registers of one clock
and no clock group. The exceptions below are all bounds on asynchronous
signals, each a maximum delay that ignores clock latency, with no hold check.
Every bound is the grade's at-speed ``clk`` period, in every mode and in
shift too (never shift's 10 ns): 1072 ps at 933 MHz and 937.5 ps at 1,066.7
MHz, the specification's limit at each grade.

====================  ===================================================  =============================
signal                paths                                                check
====================  ===================================================  =============================
``rst_n``             from the port, every mode                            crossings, synchroniser
``trst_n``            from the port, every mode                            crossings, listed with reason
MBIST run, TAP reset  ``tck`` to the first stage of ``u_mbist.u_sync``     crossings, synchroniser
MBIST done            ``clk`` to the first stage of ``u_tap.u_done_sync``  crossings, synchroniser
MBIST status          ``u_mbist.status`` to ``tck``                        crossings, qualified
scan chain hop        from each ``scan_lockup_*`` latch                    none, ``scan_en`` is low
====================  ===================================================  =============================

The crossing bounds apply in func, capture and bist. In shift the clocks are
related and the same paths are timed with setup and hold.

* ``rst_n`` is asynchronous and is synchronized on both edges by two ``clk``
  flops, so in func and bist its paths end at the first stage. In shift and
  capture it also reaches every reset through the bypass, and the bound then
  covers the whole reset tree (about 500 ps after placement). The crossings
  check proves the synchronizer's structure in func and bist. In the test
  modes it is listed with its reason.
* ``trst_n`` clears the TAP asynchronously and is released while ``tms`` is
  high, so its release changes no state.
* The MBIST run bit and the TAP reset are held levels that the engine takes
  through a two-flop synchronizer.
* MBIST done is a held level that the TAP takes through a two-flop
  synchronizer.
* The MBIST status is held from done until the next run or TAP reset. The
  TAP captures it together with the synchronized done, at least two ``tck``
  cycles (80 ns) after it last changed, which the 1072 ps (or 937.5 ps) bound keeps well
  inside. The bench's MBIST run must read the status only after done, and
  the reset runs must cover each cycle of this crossing.
* Where a chain passes from one clock to the other, the stitching puts a
  ``DLLx1`` lockup latch (``scan_lockup_*``). With ``scan_en`` low the hop
  carries nothing, but it is still a path between asynchronous clocks, so it
  is bounded like the crossings rather than cut. The netlists before
  stitching have no such latch, and the SDC then sets nothing here.

Test mode also crosses from ``tck`` into ``clk``, but it is a case-analysis
constant in every mode, so no timed path and no crossing remains. It leaves a
flop of its own (``u_tap.scan_mode``) that changes only when SCAN_MODE is
entered or left. To see the crossing at all, ``constraints/mfc_test_mode.sdc``
is the func mode without that case analysis. The crossings check runs on it
alone (``make check-test-mode``), where the test-mode level must come from
that one flop and is listed as static.

Spare cells
-----------

Every input of a spare group, the flops' clock pins included, is tied low by
the group's own ``TIELOx1`` (plan, Release 2.0: base respin with spare
cells). The timer carries no constant out of a tie cell, so the spare flops
would read as registers without a clock. The shared file therefore sets the
tie outputs (``spare_*_TIELOx1_*/L``) to 0 by case analysis in every mode,
with its reason beside it. The netlists before the spare stage have no such
pin, and the constraints then set nothing here. No path of the design runs
through a spare, so the value times nothing else.

Flow notes
----------

* Synthesis reads ``mfc_func.sdc`` with ``/opt/signoff`` as its SDC folder.
* The layout reads the same SDC. It must read it again after the chains are
  stitched, since the lockup bounds are set only for latches that exist when
  the file is read, and again after clock tree synthesis with
  ``::clock_tree_built`` set.
* The three case-analysis cells keep ``set_dont_touch`` through the layout.
* Every chain must begin and end on a ``clk`` flop, with the ``tck`` flops
  inside it between two lockup latches. The scan ports are timed against
  ``clk``, so a chain end on a ``tck`` flop is a path between asynchronous
  clocks in func, capture and bist, and it fails there.
* Lockup latches keep the prefix ``scan_lockup_``, which the SDC and the
  sign-off configuration's latch allowance name.
* The flow's own timing reports list ``u_reset_sync.u_sync.meta/D`` as an
  unconstrained endpoint, because only the bound on ``rst_n`` reaches it.
  Sign-off's constrained check counts that bound. The placement stage accepts
  that endpoint and those behind a closed gate by name of their cause, and
  fails on any other.

What was checked
----------------

The early sign-off run (sdc, constrained, exceptions) passes in all four modes
on a placed and stitched layout built from RTL that has the three cells
above, and the crossings check passes on its synthesized netlist. On that
layout the crossings check also finds one chain that ends on a ``tck`` flop
(``scan_out[15]``), which the stitching rule above removes. Slack, clock
latencies and reference pins are judged only by a full run after routing,
which has not been made.
