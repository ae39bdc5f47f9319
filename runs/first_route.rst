First route
===========

We took the RTL of 23 December from placement through the clock tree,
routing and an ECO step to a merged GDS, and ran one whole sign-off on it.
The netlist has 86,995 cells (taps and fill aside) on the placed outline of
186.2 x 241.9 um. A second pass on the RTL of 24 December, after the port
buffer fix below, also reached the GDS, and ``routed.png`` shows it. The
stages are ``make cts``, ``route``, ``eco`` and ``final``, each redone only
when the content of its inputs changes, and ``make signoff`` runs the chain
and then the sign-off.

Flow
----

* Every input and output gets a port buffer before the tree. Any input that
  is left without one, or loses it in a later repair, gets one again at the
  end of each repair.
* The tree is built on ``clk`` and ``tck`` from their pins at the north edge,
  with a BUFx12 root, BUFx4 to BUFx12 in the tree, clock wires estimated on
  M5 and a skew bound of 30 ps. The SRAM clock pins are taken off ``clk``
  before the tree and joined afterwards to the leaf net whose buffer stands
  nearest, 5 to 11 um away, so that each SRAM is clocked with the registers
  around it.
* After the tree the constraints are read again, so that the port budgets
  count from the mean arrival. Setup is repaired with a 10 ps margin, then
  hold with a 15 ps margin, with the HB delay cells allowed for hold only.
* Global routing uses M2 to M7. A flat capacity cut of 0.3 left 12 tracks of
  overflow at the SRAM pin faces, at 23% total use. With 0.4 on M2, 0.2 on
  M3, 0.15 on M4 and 0.1 above, no edge overflows. Detailed routing starts
  only from a global route without overflow, after a repair on the global
  routes.
* The ECO stage extracts the routed wires and repairs only if setup, hold or
  a slew, capacitance or fanout limit fails. It then places the new cells
  with the others locked, removes the wires of the nets whose pins changed
  and routes them again. On this run nothing failed, so it passed the routed
  design on. A trial with a 25 ps hold margin forced the repair: 8,373 hold
  buffers, 16,805 nets routed again, and no router violation.
* The GDS is merged by KLayout with the platform's layer map. The four SRAM
  macros have no layout and stay as abstracts. The pin shapes stay on
  datatype 251, which the sign-off reads as metal for ASAP7, so nothing is
  copied.

Cause and fix
-------------

The first routed pass timed only the functional mode. It routed clean and
met setup and hold there, but the sign-off's timing and electrical checks
failed:

::

   fail hold/shift/FF: -0.033773 ns (at least 0), u_tap.u_controller.test_logic_reset$_DFF_PN1_/QN to u_mbist.u_sync.meta[0]$_DFF_P_/D; 41 of 36358 endpoints miss, by 0.2614 ns in all
   fail setup/capture/SS: -0.34895 ns (at least 0), u_core.dispatch.g_context[0].u_context.ea[26]$_DFFE_PP_/QN to u_core.dispatch.u_tlb.u_tags.u_collar.bypass[187]$_DFFE_PP_/D; 249 of 36359 endpoints miss, by 45.39 ns in all
   fail hold/capture/FF: -0.016761 ns (at least 0), u_core.dispatch.u_tlb.u_translations.u_collar.command[7]$_DFF_P_/QN to u_core.dispatch.u_tlb.u_translations.u_macro/addr_in[5]; 40 of 36353 endpoints miss, by 0.2276 ns in all
   fail slew/func/SS: 73 pins over; worst _129730_/B1 0.3852 ns (at most 0.32), _120367_/B1 0.3852 ns (at most 0.32)
   fail port_buffers: 60 ports meet logic with no buffer or pad between: ahb_hready, ahb_hsel, ahb_htrans[1], ahb_hwdata[12], ahb_hwdata[21] and 55 more

Shift mode has no exceptions between ``clk`` and ``tck``, so the path from
the TAP reset into the MBIST synchronizer has a hold check there alone.
Capture mode selects the collar bypass registers, whose paths from the
dispatcher are 350 ps longer than the functional paths into the SRAM. The
slew misses were a net of 73 loads that no repair after placement saw, and
only ports that repair had buffered by chance had a buffer.

From the tree on, every stage now times all four modes, each at the slow and
the fast corner (eight scenes), and repairs them together. The tree stage
buffers every port first, and the tree and routing stages run the electrical
repair ahead of the timing repair. The tree stage then needs 3.1 minutes
instead of 25 s, and 17.7 GB at its peak.

The sign-off of that layout passed slack in all 84 items and left one port
without a buffer:

::

   PASS  slack        84 of 84 items passed, 5230 s
   FAIL  electrical   24 of 25 items passed, 5223 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: trst_n

``trst_n`` reaches only asynchronous set pins of the TAP, which the port
buffering leaves out, and setup repair also removed the buffer that
placement had put there. Each repair now ends by buffering such inputs
again. On the RTL of 24 December ``trst_n`` kept its buffer to the GDS. That
layout has not been through sign-off.

Results
-------

Figures of the signed-off run, slack in ps at the slow corner for setup, and
over all modes for hold:

======================  ==========  ===============  =======  =======  ========  ===  ========  ====  =======
stage                   setup func  setup all modes  hold SS  hold FF  overflow  DRC  area um2  util  time
======================  ==========  ===============  =======  =======  ========  ===  ========  ====  =======
placement               -53.1                                                         22,427    51%   12 s
clock tree              39.0        38.6             25.2     14.6                    22,841    52%   3.1 min
global route            51.6        51.6             -36.6    -22.8    0              22,841    52%
global route, repaired  79.8        79.8             34.8     13.4     0              22,934    52%
detailed route          80.3        80.3             33.8     12.5               0    22,934    52%   2.1 min
ECO, nothing to repair  80.3        80.3             33.8     12.5               0    22,934    52%   30 s
final, GDS merge                                                                                      35 s
======================  ==========  ===============  =======  =======  ========  ===  ========  ====  =======

The tree has 7 levels on ``clk`` with 360 to 368 ps of latency and 7.5 ps of
skew, and 3 levels on ``tck``. Hold repair added 2,213 buffers at the tree
and 1,339 on the global routes, 3,886 of them HB delay cells. Detailed
routing took 21 s on 8 threads for 836 mm of wire and 780,752 vias.

The second pass on the newer RTL routed with 47.5 ps of setup and 12.4 ps of
hold at the fast corner, on 23,008 um2 at 52%, again without overflow or
router violation.

Before and after, on the routed design:

======================================  =====================  =====================
figure                                  functional mode only   all modes
======================================  =====================  =====================
worst setup, all modes, SS (flow)       50.6 ps (func only)    80.3 ps
worst hold, FF (flow)                   5.0 ps (func only)     12.5 ps
slew, capacitance and fanout misses     73                     0
sign-off setup, capture, SS             -349 ps                met
sign-off hold, shift, FF                -34 ps                 met
sign-off slack items passed             78 of 84               84 of 84
ports without a buffer                  60                     1 (``trst_n``)
cell area                               22,914 um2             22,934 um2
======================================  =====================  =====================

Sign-off
--------

The sign-off ran from a scratch copy of the project whose sources match the
synthesized RTL and whose ``build`` link points at the private build folder,
because the configuration reads the layout from ``build/mfc/final``. It ran
with 4 jobs. When this record was written it had run for 100 minutes, since
every run of the testbench on the workload ends on its time limit, and its
DRC had finished 24 of 95 windows. ``first_route_signoff.txt`` holds its
lines so far.

==============================  ====================================================
result                          checks
==============================  ====================================================
pass                            lock, size, structure, design, placement, equiv,
                                lvs, crossings, grid, parasitics, corners, slack,
                                macros
fail                            rtl (560 registers of ``put_path.order_end``),
                                electrical (``trst_n``, mended above)
open on the project's list      bench, coverage, mutants
error                           power and ir, for lack of a passing workload
not finished                    drc, routing, clocks, sdc, constrained, exceptions,
                                gatesim, goals, record
==============================  ====================================================

The first 20 finished DRC windows show the rules that stock blocks break
(via enclosure under the straps, M4 and M5 spacing, the cells' own rules),
and a few that they do not: GCUT.AUX.1 (25 markers, all near x = 19, 39 and
58 um), M4.W.5 (8, at x = 28.8 and 49.6 um), V1.M2.EN.2 (6) and M2.A.1 (5).
These are not yet explained.

Failing or unchecked
--------------------

* The sign-off had not finished drc, routing, clocks, sdc, constrained,
  exceptions and gatesim. The DRC markers above have no cause yet.
* The rtl check finds 560 ``put_path.order_end`` registers whose next state
  differs from the RTL, while equiv passes, so the difference is already in
  the synthesized netlist. The equivalence job was not run on this netlist.
* The second layout, with the ``trst_n`` buffer and the newer RTL, has not
  been through sign-off.
* Power and drop were not measured, because the workload test gives no
  verdict.
* Hold at the fast corner is the thinnest margin, 12.5 ps in the flow and
  12.2 ps at sign-off in the functional mode.
* The ECO repair was tried once with a forced hold margin, not on a design
  that needed it.
