Tomar-MFC integration notes
===========================

Tomar-MFC is hardened as one flat block, ``mfc``, on ASAP7. It takes the
command and local-store ports on the west edge, the fabric on the east, the
refill port on the south, and AHB-Lite, clocks, resets and test on the north.
Power comes in on M8 and M9 from bumps over the block. Every figure here is
from layout D, signed off in the run record Frozen outline, Whole sign-off on
layout D, unless another run is named. What the ports do is given in the
interface note (Tomar-MFC interface), and the test procedures in the test
description (Tomar-MFC test description).

Outline and pins
----------------

==============  ====================  ========================
outline         width x height, um    lower left corner, um
==============  ====================  ========================
die             183.276 x 238.140     (0, 0)
core            181.116 x 235.980     (1.080, 1.080)
==============  ====================  ========================

The outline was frozen with the RTL (the plan, Floorplan). Signal pins sit on
the die edge, on M4 on the west and east edges and on M5 on the north and
south edges. The positions below are from the final layout. ``mfc_pins.csv`` gives every pin (see Hand-off views).

=====  ====================================================  =====  ====================
edge   ports                                                 layer  along the edge, um
=====  ====================================================  =====  ====================
west   ``ls_*``                                              M4     y 45.516 to 131.436
west   ``cmd_*``                                             M4     y 149.484 to 186.828
east   ``fab_*``                                             M4     y 3.660 to 144.396
south  ``rfl_*``                                             M5     x 101.676 to 125.388
north  ``ahb_*``                                             M5     x 5.004 to 40.908
north  ``rst_n``, ``clk``                                    M5     x 89.676, 91.500
north  ``scan_en``, ``scan_in``, ``scan_out``, ``trst_n``,   M5     x 97.644 to 176.940
       ``tms``, ``tdo``, ``tdi``, ``tck``
=====  ====================================================  =====  ====================

Keep-outs
---------

The block uses every layer from M1 to M9 over its whole core: signal wires on
M2 to M7 and the supply mesh on M8 and M9. No chip wire can cross it, and
the abstract obstructs every layer that the block uses.

Inside the block, every SRAM macro has a halo of 1.5 um on each side, and the
face that carries its pins has a soft placement keep-out beside the halo. The
keep-out leaves room for the hold buffers of the macro's inputs (about five
an input). The two banks of each staging column stand 6 um apart inside
their halos, for the wires that cross the column below M5. The macros stay
where the floorplan put them:

======================================================  ==================  ==============  ===========  ========
instance (``.u_macro``)                                 macro               lower left, um  orientation  pin-face
                                                                                                         keep-out
======================================================  ==================  ==============  ===========  ========
``u_core.front.queue.words_high``                       fakeregfile_64x64   17.064, 157.68  R0           3.70 um
``u_core.front.queue.words_low``                        fakeregfile_64x64   17.064, 125.28  R0           3.70 um
``u_core.dispatch.u_list.g_direction[0].u_elements``    fakeregfile_128x64  17.064, 88.56   R0           3.12 um
``u_core.dispatch.u_list.g_direction[1].u_elements``    fakeregfile_128x64  17.064, 54.00   R0           3.12 um
``u_core.dispatch.u_tlb.u_tags``                        fakeram7_64x256     132.948, 17.28  R0           4.11 um
``u_core.dispatch.u_tlb.u_translations``                fakeram7_64x256     132.948, 66.96  R0           4.11 um
``u_core.back.get_path.g_bank[0].bank``                 fakeram_256x128     60.966, 123.12  R0           1.20 um
``u_core.back.get_path.g_bank[1].bank``                 fakeram_256x128     60.966, 30.24   R0           1.20 um
``u_core.back.put_path.g_bank[0].bank``                 fakeram_256x128     80.676, 123.12  MY           1.20 um
``u_core.back.put_path.g_bank[1].bank``                 fakeram_256x128     80.676, 30.24   MY           1.20 um
======================================================  ==================  ==============  ===========  ========

Power
-----

The grid has M1 and M2 rails, straps on M5 to M7 over the logic, M5 straps at
a 1.12 um pitch over each SRAM (whose supply pins are M4 stripes), and a mesh
on M8 (horizontal) and M9 (vertical). The mesh straps are 1.96 um wide and
repeat every 10 um for each net, a fifth of the bump pitch. The supply pins
are the M9 straps, which run the height of the core: 18 of ``VDD`` at
x = 4.138 + 10k um and 18 of ``VSS`` at x = 9.138 + 10k um (k = 0 to 17).

The bumps stand on one array at a 50 um pitch, centred on the die, 4 columns
by 5 rows with 16 um landing pads. ``VDD`` and ``VSS`` alternate like a
checkerboard, so each net has ten bumps. Bump centres in um:

==========  ==========  ==========  ==========  ==========
y \\ x      16.638      66.638      116.638     166.638
==========  ==========  ==========  ==========  ==========
219.070     VDD         VSS         VDD         VSS
169.070     VSS         VDD         VSS         VDD
119.070     VDD         VSS         VDD         VSS
69.070      VSS         VDD         VSS         VDD
19.070      VDD         VSS         VDD         VSS
==========  ==========  ==========  ==========  ==========

The static IR run fed each bump into the two M9 straps of its net under its
pad (2.5 um and 7.5 um from its centre), every 2 um along the pad: 160 points
a net, each held at the ideal supply. The figures below are therefore the
block's own share of the drop, from its bumps to its cells. The chip's bumps,
package and supply add to it, and the figures hold only for bumps at these
positions relative to the block's origin.

========  ================  ========================================  ==============
rail      static drop       worst at                                  limit at this
                                                                      power
========  ================  ========================================  ==============
``VDD``   2.12% (14.9 mV)   ``u_core.front.queue.words_high``,        2.4%
                            (21.244, 171.6) um
``VSS``   1.79% (12.5 mV)   ``u_core.front.queue.words_low``,         2.4%
                            (21.244, 139.2) um
========  ================  ========================================  ==============

The drop was measured at 94.5 mW, the power of full-rate gets and puts
together (the workload run, func mode, TT). The limit is 3% at 1.25 times
that power. Static drop scales with current, so at 118.1 mW the block takes
2.65% on ``VDD`` and 2.24% on ``VSS``, which leaves 0.35 and 0.76 points of
the 3% for the levels above it. The SRAMs carry estimated powers (3.0 mW for
each 256x128 and 64x256 macro, 1.5 mW for each two-clock macro), and the
activity comes from a simulation without delays, so the drop is an estimate.

Clocks
------

=========  ================  ================  ============================================
clock      period            pin (north edge)  sinks
=========  ================  ================  ============================================
``clk``    1.072 ns, 10 ns   x 91.500 um       17,427 registers, 1 lockup latch, 10 SRAMs
           in shift                            (14 clock pins)
``tck``    40 ns, 10 ns      x 104.748 um      62 registers, 1 lockup latch
           in shift
=========  ================  ================  ============================================

The two clocks are asynchronous in func, capture and bist. In shift both must
come from one 100 MHz source, in phase at the pins, because chain 6 passes
from one clock to the other and the shift mode times those paths as
synchronous.

Insertion delays are from the pin to the clock pins of the sinks on the
routed parasitics, in ps, from the clock report of layout D (run record
Frozen outline, Whole sign-off on layout D). They are the same in all four
modes, since no clock is gated or muxed. The mean is the arrival at the
registers that the port budgets count from (sign-off report of layout D).

=====  ======  ================  ========  =====  ================  ==========
clock  corner  registers         register  mean   SRAM clock pins   worst slew
                                 skew                               in the tree
=====  ======  ================  ========  =====  ================  ==========
clk    SS      335.7 to 404.3    19.2      374.2  355.9 to 440.6    111.5
clk    TT      236.7 to 285.1    15.9      265.2  250.6 to 307.2    72.5
clk    FF      178.1 to 219.0    16.7      203.0  188.0 to 231.8    51.5
tck    SS      138.7 to 179.5    22.3      161.1  none              55.6
tck    TT      96.3 to 121.5     12.4      111.6  none              38.6
tck    FF      72.1 to 91.5      9.8       83.6   none              30.3
=====  ======  ================  ========  =====  ================  ==========

The worst slew of ``clk`` is at the output of an SRAM's own clock buffer. At
the register clock pins it is at most 24.4 ps at TT, against 60 ps. The
registers on port paths lie within 8.4 ps of the mean at SS.

Resets
------

``rst_n`` and ``trst_n`` are asynchronous, and each is bounded only to
1,072 ps from its pin, without a hold check. ``ahb_hresetn`` is synchronous
to ``clk``. Their minimum
lengths are given in the interface note (Tomar-MFC interface, Resets).

The TAP must be reset at power-up before the functional reset ends. Until it
is, the instruction register is unknown, and with it the test mode, which
bypasses the reset synchronizer and the SRAM read data, and the MBIST hold on
the functional reset. No output is known after ``rst_n`` alone. At power-up:

1. Start ``clk`` and ``tck`` and hold ``tms`` high.
2. Assert ``trst_n`` no later than ``rst_n``, and assert ``ahb_hresetn``.
3. Hold ``trst_n`` low for at least two ``tck`` cycles and eight ``clk``
   cycles, and release it while ``tms`` is high.
4. Release ``rst_n`` no earlier than eight ``clk`` cycles after ``trst_n``
   fell, and after its own minimum length.
5. Release ``ahb_hresetn`` after one ``clk`` cycle or more.

Five ``tck`` cycles with ``tms`` high reset the TAP as well. The reset then
starts when the controller reaches Test-Logic-Reset, and ``rst_n`` must stay
low until eight ``clk`` cycles after that.

The eight cycles follow from the RTL. The TAP's reset level reaches the MBIST
engine through a two-flop synchronizer, and the hold on the functional reset
comes from flops without a reset, which clear seven ``clk`` cycles after the
level rises. The MBIST run bit has no asynchronous reset either. It is
cleared by a falling edge of ``tck`` while the TAP is in reset, so ``tck``
must run during ``trst_n``. A chip that never uses the TAP can hold
``trst_n`` low, which keeps the test mode off and the MBIST engine idle.

``tdo`` has no output enable and drives 0 outside the TAP's shift states.

Port budgets and loads
----------------------

The block was signed off against the budgets below in ps, with every input
driven by ``BUFx4_ASAP7_75t_R`` and every minimum delay 0. Each delay counts
from the mean clock arrival at the block's registers (see Clocks), not from
the clock pin, so the neighbours' clocks must arrive with that latency. How
the budgets divide inside the block is given in the constraints note
(Tomar-MFC timing constraints, Port budgets).

========================================  ============  ============  ====================
ports                                     input delay   output delay  load
========================================  ============  ============  ====================
``cmd_*``, ``ls_*``                       430           430           3 fF (6 fF in shift)
``fab_*``                                 590           540           8 fF
``rfl_*``, ``ahb_*``                      540           540           6 fF
``scan_en``, ``scan_in``, ``scan_out``    40% of the    40% of the    6 fF
                                          ``clk``       ``clk``
                                          period        period
``tms``, ``tdi``, ``tdo``                 75% of the    25% of the    6 fF
                                          ``tck``       ``tck``
                                          period        period
========================================  ============  ============  ====================

``rst_n`` and ``trst_n`` have no budget (see Resets). The same delays apply
in every mode. The worst margins at layout D are +94.0 ps of setup at SS
(into ``fab_rsp_data[96]``), +164.5 ps of output setup at SS
(``ahb_hrdata[15]``), +8.1 ps of hold at FF (from ``scan_in[7]``) and +58.8 ps
of output hold at FF (``fab_wd_tag[1]``), from the sign-off report of
layout D.

Hand-off views
--------------

``make handoff`` writes the views into ``build/mfc/handoff/``. The abstract
and the pin order are also committed under ``views/``.

===========================  ==============================================  ==============================================
file                         holds                                           leaves out
===========================  ==============================================  ==============================================
``mfc.gds``                  the merged layout with the kit's cells          the four SRAM layouts, which the kit does
                                                                             not have; they stay as their LEF abstracts
``mfc.v``                    the final netlist                               tap and fill cells
``mfc_physical.v``           the final netlist with tap and fill cells
``mfc.lef``                  the abstract: outline, pins, supply straps      the inside of the block, obstructed on every
                             and obstructions (``views/mfc.lef``)            layer used; antenna data (the kit has no
                                                                             antenna rules)
``mfc.spef``                 one extraction of the routed layout, for the    separate RC corners: the kit has one set of
                             maximum and the minimum RC corner               extraction rules
``mfc_<mode>.sdc``           the constraints of func, shift, capture and
                             bist, with the clocks propagated through the
                             built trees
``mfc_<mode>_<corner>.lib``  port timing of func, shift and capture at       the paths inside the block, the input
                             ``ss``, ``tt`` and ``ff``, one session each     driving cell, and ``scan_en``, which
                                                                             every mode holds constant; bist has no
                                                                             view, since its port arcs equal func's
``mfc_sram_arcs.txt``        for each model, the arcs that a path through    exact figures: no port arc passes
                             an SRAM sets (the ``clk`` minimum period at     through an SRAM, and the TT and FF
                             TT and FF)                                      minimum period is an estimate
``mfc_pins.csv``             the pin order, with each pin's edge, layer      supply pins
                             and position (``views/mfc_pins.csv``)
===========================  ==============================================  ==============================================

At layout D the sign-off gives the same worst port figures in func, capture
and bist. The capture view differs from func in the ``rst_n`` setup arc (by 177
ps at SS), because test mode bypasses the reset synchronizer. The exceptions
given with ``-through`` or ``-to`` (the MBIST synchronizer bounds and their
hold false paths) end inside the block, and each model session checks that no
port path reaches them, so no port arc is missing for them.

The ``tck`` minimum period of the models (1265.2 ps at SS) comes from a
half-cycle path. The TAP's instruction register loads on the falling edge of
``tck`` and feeds the status shift register, which loads on the rising edge.
That path needs 628.3 ps of the half period in the timer at SS, after a
clock reconvergence credit of 4.0 ps, and the model writer doubles the path
without the credit, 2 x (628.3 + 4.0) = 1264.7 ps, so with a 50% duty cycle
``tck`` may not run faster. The timer checks the same path against half of
the real period (20 ns in func, 5 ns in shift), where it has more than 4 ns of
slack. The model and the timer then agree within 0.5 ps. The 1.0 figures
(1121.9 ps in the model against 1104.9 ps) were not derived again on the 1.0
layout. A difference of twice a reconvergence credit of 8.5 ps would account
for them, which is not confirmed.
