Tomar-MFC integration notes
===========================

Tomar-MFC is hardened as one flat block, ``mfc``, on ASAP7. It takes the
command and local-store ports on the west edge, the fabric on the east, the
refill port on the south, and AHB-Lite, clocks, resets and test on the north.
Power comes in on M8 and M9 from bumps over the block. Every figure here is
from the layout of release 2.0, built from the RTL at the 1,066.7 MHz
constraints and judged by the release run of 2.0 (commit ``6f4cab1``, run
record Release 2.0: RTL repairs), at 933 MHz unless the 1,066.7 MHz grade is
named, and unless another run is named. That run gave SIGNOFF PASS for both
configurations, and every own check of the run passed. Release 2.0
serves both speed grades with one layout (see Speed grades). What the ports
do is given in the interface note (Tomar-MFC interface), and the test
procedures in the test description (Tomar-MFC test description).

Release 2.0 replaces release 1.4 in place. It has 1.4's pins, pin order and
abstract, and its trees are built to 1.4's mean register insertion within
10 ps (see Clocks). Its function is 1.4's with three repairs (plan, Release
2.0: RTL repairs), of which software sees one: a write to PROXY_CMD0 to
PROXY_CMD3 while PROXY_STATUS bit 0 is set now gets an ERROR response and
changes nothing, where 1.4 held it with ``ahb_hreadyout`` low. Software must
read PROXY_STATUS until bit 0 is clear before it writes a proxy command. A
ring stop may now grant any number of request credits from one up. It is a new base, laid out again from synthesis
(plan, Release 2.0: base respin with spare cells), so every cell and every
scan flop's place in the chains differs from 1.4. The scan patterns of 1.4 do
not apply to a 2.0 die, and the test description gives 2.0's chains. The
TAP's IDCODE stays ``0x4D464301``, since the chip's TAP carries the chip's
revision. Release 2.0 adds groups of spare cells for metal-only ECOs (see
Spare cells).

Outline and pins
----------------

==============  ====================  ========================
outline         width x height, um    lower left corner, um
==============  ====================  ========================
die             181.548 x 235.980     (0, 0)
core            179.388 x 233.820     (1.080, 1.080)
==============  ====================  ========================

The outline was frozen with the 1.1 RTL (the plan, Floorplan). It is 1.8%
smaller than the outline of release 1.0 (183.276 x 238.140 um), with the same
pin sides, macro arrangement, halos, bumps and straps. Signal pins sit on
the die edge, on M4 on the west and east edges and on M5 on the north and
south edges. The floorplan places every pin where the committed pin order
(``views/mfc_pins.csv``) puts it, because the pin placer moved most pins on
the 2.0 netlist, and the built abstract then equals ``views/mfc.lef``. The
positions below are from the final layout and equal those of release 1.4.
``mfc_pins.csv`` gives every pin (see Hand-off views).

=====  ====================================================  =====  ====================
edge   ports                                                 layer  along the edge, um
=====  ====================================================  =====  ====================
west   ``ls_*``                                              M4     y 75.276 to 132.780
west   ``cmd_*``                                             M4     y 111.852 to 165.900
east   ``fab_*``                                             M4     y 36.300 to 163.788
south  ``rfl_*``                                             M5     x 100.812 to 119.628
north  ``ahb_*``                                             M5     x 5.004 to 84.684
north  ``clk``, ``rst_n``                                    M5     x 88.812, 92.748
north  ``scan_en``, ``scan_in``, ``scan_out``, ``trst_n``,   M5     x 96.780 to 176.460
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
``u_core.front.queue.words_high``                       fakeregfile_64x64   17.064, 155.52  R0           3.70 um
``u_core.front.queue.words_low``                        fakeregfile_64x64   17.064, 125.28  R0           3.70 um
``u_core.dispatch.u_list.g_direction[0].u_elements``    fakeregfile_128x64  17.064, 88.56   R0           3.12 um
``u_core.dispatch.u_list.g_direction[1].u_elements``    fakeregfile_128x64  17.064, 51.84   R0           3.12 um
``u_core.dispatch.u_tlb.u_tags``                        fakeram7_64x256     131.220, 17.28  R0           4.11 um
``u_core.dispatch.u_tlb.u_translations``                fakeram7_64x256     131.220, 66.96  R0           4.11 um
``u_core.back.get_path.g_bank[0].bank``                 fakeram_256x128     60.102, 123.12  R0           1.20 um
``u_core.back.get_path.g_bank[1].bank``                 fakeram_256x128     60.102, 30.24   R0           1.20 um
``u_core.back.put_path.g_bank[0].bank``                 fakeram_256x128     79.812, 123.12  MY           1.20 um
``u_core.back.put_path.g_bank[1].bank``                 fakeram_256x128     79.812, 30.24   MY           1.20 um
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

========  ===============  =================  =====================================  =====
rail      static drop,     static drop,       worst at                               limit
          933 MHz          1,066.7 MHz
========  ===============  =================  =====================================  =====
``VDD``   1.96% (13.7 mV)  2.24% (15.7 mV)    supply pin of ``words_high``, the      2.4%
                                              upper queue macro, at (21.244,
                                              169.440) um
``VSS``   1.75% (12.2 mV)  2.00% (14.0 mV)    the clock buffer of list macro 0,      2.4%
                                              at (13.824, 122.040) um
========  ===============  =================  =====================================  =====

Release 1.4 took 1.97% on ``VDD`` and 1.74% on ``VSS`` at 933 MHz, and
2.25% and 1.98% at 1,066.7 MHz.

The drop was measured at the workload power of each grade, full-rate gets
and puts together (the workload run, func mode, TT), each with the workload
clocked at the grade's period. The limit is 3% at 1.25 times that power.
Static drop scales with current, so that is 2.4% at the workload's own
power, and the rest of the 3% is left for the levels above the block. The
SRAMs carry estimated powers per access, scaled with the clock: 3.0 mW for
each 256x128 and 64x256 macro and 1.5 mW for each two-clock macro at
933 MHz, 3.44 and 1.72 mW at 1,066.7 MHz. The activity comes from a
simulation without delays, so the drop is an estimate. Release 1.0 took
94.5 mW at the same workload, without clock gates.

===================  ========  ===========  ====================  ========
grade                total     of it SRAMs  of it cells' leakage  limit
===================  ========  ===========  ====================  ========
933 MHz              76.72 mW  60.73 mW     1.32 mW               82.0 mW
1,066.7 MHz          87.61 mW  69.32 mW     1.32 mW               93.7 mW
933 MHz, 1.4         76.41 mW  60.75 mW     1.31 mW
1,066.7 MHz, 1.4     87.19 mW  69.33 mW     1.31 mW
===================  ========  ===========  ====================  ========

The spare cells only leak, since every input of a group is tied low. Sign-off
measures power at TT, and leakage at SS is some seven times higher and was
not measured. The final netlist holds 86,010 cells, of which 72,271 are RVT
and 13,739 LVT, with no SLVT.

Speed grades
------------

Release 2.0 is one layout, built at the faster grade's constraints and
signed off at both grades, as release 1.4 was (plan, Release 1.4: the
8,533 MT/s speed grade). Everything else in these notes holds at both,
unless a figure names its grade.

==============  =========  ==============  ===========================  ========  ===========
grade           ``clk``    configuration   constraints                  power     setup at SS
==============  =========  ==============  ===========================  ========  ===========
8,533 MT/s,     0.9375 ns  ``mfc_1067``    ``mfc_func_1067.sdc``,       87.61 mW  +64.1 ps
1,066.7 MHz                                ``mfc_shift_1067.sdc``,
                                           ``mfc_capture_1067.sdc``,
                                           ``mfc_bist_1067.sdc``
933 MHz         1.072 ns   ``mfc``         ``mfc_func_933.sdc`` and     76.72 mW  +198.6 ps
                                           the other three ``_933``
==============  =========  ==============  ===========================  ========  ===========

Release 1.4 gave 87.19 mW and +51.9 ps at 1,066.7 MHz, and 76.41 mW and
+186.4 ps at 933 MHz.

The constraints differ only in the ``clk`` period of func, capture and bist
and in the bounds on ``rst_n``, ``trst_n`` and the crossings, which are the
grade's at-speed period in every mode, shift included. Shift runs both clocks
at 100 MHz at either grade, and ``tck`` keeps 40 ns outside shift. Take the
SDC files of the grade that the chip runs. The Liberty views are written
from the 933 MHz constraints and serve both, because their port arcs do not
depend on the ``clk`` period. In a trial on the 1.4 database, not part of
``make handoff``, each of the nine models written with the 1,066.7 MHz
constraints came out the same as the 933 MHz one apart from its date line.
The models' ``clk`` minimum period at SS is
875.0 ps in func and 858.4 ps in shift and capture (882.6 ps on 1.4), within
the faster grade's 937.5 ps.

The block covers a fabric round trip of 8 x ``OUTSTANDING`` = 192 cycles,
as the requirements count it, at full rate in both directions:

=============  =========  ======================  ==================================
grade          period     covered round trip      a 206 ns fabric
=============  =========  ======================  ==================================
933 MHz        1.072 ns   192 cycles, 206 ns      192 cycles, covered
1,066.7 MHz    0.9375 ns  192 cycles, 180 ns      220 cycles: puts about 95% and
                                                  gets about 97% of full rate
=============  =========  ======================  ==================================

A fabric whose round trip stays 206 ns at the faster grade (220 cycles)
needs ``OUTSTANDING`` of at least 26 to keep both directions at full rate:
each direction then has 8 x (26 + 4) = 240 cycles of tracker slots for the
220-cycle round trip and up to 20 cycles in the block (plan, Sizing). That
is a derivative with larger tracker tables, outside this release. The
percentages above are the plan's estimates (plan, Release 1.4: the 8,533
MT/s speed grade); no bench run models a 220-cycle fabric.

Clocks
------

=========  ================  ================  ============================================
clock      period            pin (north edge)  sinks
=========  ================  ================  ============================================
``clk``    1.072 or          x 88.812 um       17,433 registers (12,964 behind 336 clock
           0.9375 ns, 10 ns                    gates), 1 lockup latch, 10 SRAMs (14 clock
           in shift                            pins)
``tck``    40 ns, 10 ns      x 114.828 um      62 registers, 1 lockup latch
           in shift
=========  ================  ================  ============================================

The spare flops are not sinks of either tree. Their clock pins are tied low
with the rest of their inputs (see Spare cells).

The two clocks are asynchronous in func, capture and bist. In shift both must
come from one 100 MHz source, in phase at the pins, because chain 4 passes
from one clock to the other and the shift mode times those paths as
synchronous.

Insertion delays are from the pin to the clock pins of the sinks on the
routed parasitics, in ps, from the clock report of the release run, gated
branches included. They are the same in all four modes, except that in func
and bist the 1,216 collar bypass registers and the lockup latch behind one
of their gates take no clock (the gates carry test mode), so those modes
count 16,216 sinks of ``clk`` against 17,433.
The register figures below are those of func. The gates stand near the root
of their branches. The ten collar bypass gates, the only ones that the
report times apart, see the clock from 288.9 ps at SS. No SRAM clock pin has
a gate above it (clock report check).

The mean is the arrival at the registers that the port budgets count from,
and the chip balances its clock to it. Release 2.0's trees are built to
release 1.4's means within 10 ps at SS and FF, and the clock report fails
outside that band, so a chip that balanced its clock to 1.4 needs no change
for 2.0. The clock report takes the mean at SS and FF only, so the TT means
of 2.0 are those of sign-off's clock check. That check reads within 2.4 ps
of the clock report at SS and FF (450.0 and 237.7 ps for ``clk``, 190.5 and
96.3 ps for ``tck``). Both releases' means are given.

=======  ======  ===============  ========  ============  =========
clock    corner  registers        register  mean          mean, 1.4
                                  skew
=======  ======  ===============  ========  ============  =========
``clk``  SS      398.5 to 495.8   34.8      448.0         442.6
``clk``  TT      280.7 to 344.5   23.6      314.2         308.6
``clk``  FF      208.6 to 260.7   23.0      235.3         232.5
``tck``  SS      168.3 to 206.2   15.0      190.7         181.3
``tck``  TT      112.0 to 140.7   13.4      130.0         125.7
``tck``  FF      81.0 to 104.1    12.1      95.8          94.4
=======  ======  ===============  ========  ============  =========

=======  ======  ===============  ===========
clock    corner  SRAM clock pins  worst slew
                                  in the tree
=======  ======  ===============  ===========
``clk``  SS      242.0 to 530.7   111.1
``clk``  TT      167.3 to 369.2   72.1
``clk``  FF      126.0 to 278.2   51.3
``tck``  SS      none             54.9
``tck``  TT      none             35.8
``tck``  FF      none             26.2
=======  ======  ===============  ===========

The worst slew of ``clk`` is at the output of an SRAM's own clock buffer at
every corner, and that of ``tck`` at the input of a tree buffer. At the
register clock pins it is at most 25.1 ps at TT, against 60 ps. The 2,465
registers on ``clk`` port paths lie within 14.8 ps of the mean at SS in func
(15.1 ps in shift and capture). Both figures are from sign-off's clock
check.

The tree builder's own trees miss 1.4's means by tens of ps. The
clock-tree script therefore gives the ``clk`` tree a ``BUFx4f_ASAP7_75t_R``
root buffer, and the ``tck`` tree a ``BUFx2_ASAP7_75t_R`` root buffer with a
``BUFx4f_ASAP7_75t_R`` between it and the ``tck`` port. These cells are
``dont_touch``, and a chip flow that repairs across the block
should leave them alone too, because they set the insertion that the chip is
balanced to.

Resets
------

``rst_n`` and ``trst_n`` are asynchronous, and each is bounded only to the
grade's ``clk`` period (1,072 or 937.5 ps) from its pin, without a hold
check. ``ahb_hresetn`` is synchronous
to ``clk``. Their minimum
lengths are given in the interface note (Tomar-MFC interface, Resets).

The TAP must be reset at power-up before the functional reset ends. Until it
is, the instruction register, the test-mode flop and the MBIST run bit are
unknown. Test mode bypasses the reset synchronizer and the SRAM read data,
and the run bit holds the functional reset. No output is known after ``rst_n`` alone. At power-up:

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
level rises. In release 1.3 the functional reset also lasts two cycles past
the hold, from two tail registers that the synchronized ``rst_n`` clears.
They are known two edges after ``rst_n`` is first sampled low, and they first
load the hold at the edge after the synchronized ``rst_n`` ends. With
``rst_n`` released eight cycles after ``trst_n`` falls, that is the eleventh
edge, and the hold is known from the seventh. The sequence is
therefore the same as in release 1.2, and the four-state reset run from X on
the 1.3, 1.4 and 2.0 netlists leaves no control output unknown. The MBIST run bit has no
asynchronous reset either. It is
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
in every mode and at both grades, in picoseconds: the neighbours are not
assumed faster at 1,066.7 MHz, so the inside share of each port path is
134.5 ps smaller there (Tomar-MFC timing constraints, Port budgets at both
grades). The worst port margins of the release layout, from the sign-off
reports of the release run, are:

===========================  =========  ===========  ===============================================
margin                       933 MHz    1,066.7 MHz  path
===========================  =========  ===========  ===============================================
worst setup of any path, SS  +198.6 ps  +64.1 ps     read data of the upper queue macro into a
                                                     context's SLB flag (``slb_found``)
output setup, SS             +274.8 ps  +140.3 ps    ``fab_wd_data[126]``
hold, FF                     +8.0 ps    +8.0 ps      ``fab_rsp_data[77]`` into the get path
                                                     (``u_core.back.get_path.rsp_data[77]``)
output hold, FF              +51.8 ps   +51.8 ps     ``ls_wr_data[19]``
===========================  =========  ===========  ===============================================

The figures are those of func, which bist equals. Capture reads within 1 ps
of them (+199.3 and +64.8 ps of setup on ``ahb_hwdata[27]``, +51.2 ps of
output hold), and shift keeps +675.3 and +540.8 ps of setup. At SS the
worst hold is +28.3 ps in func, on ``ahb_hresetn``, and +12.5 ps in shift
and capture, on ``scan_in[2]``.

The flow pads hold to 5 ps and the ECO stage repairs every path below 5 ps.
Sign-off counts the port budgets from the mean arrival in its own
extraction, and on the repaired layout it read hold at SS 9.7 ps harsher
than the flow on ``ahb_hwdata[5]``, so the ECO stage puts a buffer after
that port's buffer (plan, Release 2.0: RTL repairs). The flow's own timing
reads +10.3 ps of hold at FF on the final layout, against sign-off's
+8.0 ps. Release 1.4 kept +9.3 ps in sign-off.

Release 1.4 gave +186.4 ps of setup (+51.9 ps at 1,066.7 MHz) on
``fab_rsp_data[122]`` into the get path, +240.3 ps (+105.8 ps) of output
setup on ``fab_req_len[4]``, +9.3 ps of hold on ``ahb_hwdata[20]`` and
+54.9 ps of output hold on ``fab_wd_strb[12]``, at both grades. Release 1.3
gave +143.4 ps of setup (+8.9 ps at 1,066.7 MHz) on
``fab_ack_tag[5]`` into the put path, +220.5 ps of output setup, +9.3 ps of
hold and +54.8 ps of output hold. Release 1.2 gave +218.7, +8.9 and +55.1
ps, and +144.3 ps of setup inside the block. Release 1.1 gave +220.5, +8.6
and +55.4 ps, and +143.6 ps on ``fab_ack_tag[5]``.

Hand-off views
--------------

``make handoff`` writes the views of release 2.0 into
``build/mfc/handoff/``, from the final layout's database, SPEF and GDS. The
abstract and the pin order are also committed under ``views/``. They are the
same for releases 1.1, 1.4 and 2.0, and sign-off holds the built ones equal
to them. The abstract leaves out the threshold-voltage implant layers, which
say nothing to a router and would change with the flavours of the cells
inside.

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
``mfc_<mode>_<grade>.sdc``   the constraints of func, shift, capture and     the other grade: ``_933`` files set ``clk``
                             bist, with the clocks propagated through the    to 1.072 ns, ``_1067`` files to 0.9375 ns,
                             built trees, one set for each grade             each bounding the asynchronous inputs by
                                                                             its own grade's period
``mfc_<mode>_<corner>.lib``  port timing of func, shift and capture at       the paths inside the block, the input
                             ``ss``, ``tt`` and ``ff``, one session each;    driving cell, and ``scan_en`` in func and
                             in shift, ``scan_en`` has setup and hold arcs   capture, which hold it constant; bist has
                             to ``clk`` from the clock gates' test pins      no view, since its port arcs equal func's
``mfc_sram_arcs.txt``        for each model, the arcs that a path through    exact figures: no port arc passes
                             an SRAM sets (the ``clk`` minimum period at     through an SRAM, and the TT and FF
                             TT and FF)                                      minimum period is an estimate
``mfc_pins.csv``             the pin order, with each pin's edge, layer      supply pins
                             and position (``views/mfc_pins.csv``)
``mfc_spares.csv``           the spare table, one row a group with its       every other cell
                             location and cells (see Spare cells)
===========================  ==============================================  ==============================================

The shift SDC holds ``scan_en`` at 1 on each scan flop's ``SE`` pin, one
line a flop, and leaves the clock gates' test pins free. A timer that reads
``scan_en`` at 1 on a gate's ``SE`` passes no clock edge through that gate in
OpenSTA 3.1.0 and leaves its registers untimed (Tomar-MFC, Limits of the tools),
so the chip's shift constraints should set the value the same way.

On the release layout the sign-off gives the same worst port figures in func
and bist, and capture's lie within 1 ps of them (see Port budgets and loads).
The capture view differs from func in the ``rst_n`` setup
arc, because test mode bypasses the reset synchronizer. At SS and the
smallest slews the capture arc is 314.6 ps longer on the rising and
323.8 ps longer on the falling constraint (209 ps on 1.4). The exceptions
given with ``-through`` or ``-to`` (the MBIST synchronizer bounds and their
hold false paths) end inside the block, and each model session checks that no
port path reaches them, so no port arc is missing for them.

The ``tck`` minimum period of the models, 1373.0 ps at SS (1187.5 ps on the
first 2.0 layout, 1252.4 ps on 1.1 to 1.4), comes from a half-cycle path. The TAP's instruction register loads on
the falling edge of ``tck`` and feeds the status shift register, which loads on the rising edge.
On the layout of release 1.3 the worst such path, from
``u_tap.instruction[1]`` to ``u_tap.status_shift[5]``, has 19,380.65 ps of
slack in func at SS against the 20 ns half period, so it needs 619.35 ps of
the half period after a clock reconvergence credit of 6.63 ps. The model
writer doubles the path without the credit, 2 x (619.35 + 6.63) = 1252.0 ps,
which agrees with the model's 1252.4 ps within 0.4 ps. Neither functional
ECO touched the TAP or the ``tck`` part of chain 8, and the 1.1, 1.2 and 1.4
models give the same figure. On 2.0 the path was not timed again by hand.
With a 50% duty cycle ``tck`` may not run faster than the model's minimum
period. The 1.0 figures (1121.9 ps in the model against 1104.9 ps) were not derived
again on the 1.0 layout.

Spare cells
-----------

Release 2.0 carries 84 groups of spare cells for metal-only ECOs (plan,
Release 2.0: base respin with spare cells). The groups stand on a grid of 11
columns by 12 rows over the core, 16.31 um by 19.49 um apart, at the points
clear of the macros, their halos and the staging column's channel. Each group
holds 16 RVT cells within 10 um of its point:

==========================  =====
cell                        count
==========================  =====
``SDFHx1_ASAP7_75t_R``      4
``INVx2_ASAP7_75t_R``       2
``BUFx2_ASAP7_75t_R``       1
``NAND2xp5_ASAP7_75t_R``    2
``NOR2xp33_ASAP7_75t_R``    2
``NOR3xp33_ASAP7_75t_R``    1
``AOI22xp5_ASAP7_75t_R``    1
``OAI22xp5_ASAP7_75t_R``    1
``XOR2xp5_ASAP7_75t_R``     1
``TIELOx1_ASAP7_75t_R``     1
==========================  =====

A group is enough to remake either functional ECO of releases 1.2 and 1.3,
a compare and three registers with their synchronous clears. The cells are
named ``spare_C_R_CELL_I`` by column, row, cell and index (for example
``spare_4_7_SDFHx1_2``), the tie cell ``spare_C_R_TIELOx1_0`` and its net
``spare_C_R_tie``. That net drives every input of the group, the flops'
clock, scan-enable, scan and data pins included, so the spares never switch,
take no clock and are on no scan chain. The flow keeps the spare gates and
the tie nets ``dont_touch``, and a chip flow that repairs across the block
should too.

``make handoff`` writes the spare table, ``build/mfc/handoff/mfc_spares.csv``,
from the final layout. It has one row a group, with the group's location and
its cells.

A metal-only ECO uses a group as follows:

1. Take the group nearest the logic to be changed, and draw each change from
   one group where it fits.
2. Move the inputs of the cells used from the tie net to the logic, and
   connect their outputs. The unused cells stay on the tie net.
3. Keep every base layer. No cell is added, moved or resized, so only metal
   and via layers change.
4. Take each flop's clock pin from a nearby leaf net of the ``clk`` tree, on
   a branch whose clock gate, if any, matches the register's load condition.
   A leaf with no gate above it serves a register that loads every cycle.
5. Stitch each flop used into the nearest chain (``SE`` from ``scan_en``,
   ``SI`` from the chain's previous flop). The scan flop has only an
   inverted output, so one more flop flips the chain's polarity, and the
   test description's chain table changes with it.
6. Sign off the changed layout again at both grades, with the clock report,
   the gate-level runs and sign-off's frozen check against the 2.0 layout.
