Release 2.0: RTL repairs
========================

Three faults of the folded RTL are repaired in release 2.0, and the design is
laid out again from synthesis with the flow of the base respin (plan,
Release 2.0: RTL repairs; design review, rows L1 to L5). This record covers
the bench against the RTL before and after the repairs, the test-mode
crossing check, the layout runs and the sign-off runs.

Bench
-----

The new tests were run on the RTL before the repairs (``ba1e745``) with the
new bench, and on the repaired RTL:

===============  ===================================================================  ==========
run              before the repairs                                                   repaired
===============  ===================================================================  ==========
ahb              ``write to PROXY_CMD0 while the earlier proxy command waited: OKAY     BENCH PASS
                 after 380 wait states, expected ERROR after 1``
counterexamples  ``write to PROXY_CMD0 with the queue full and dispatch off:           BENCH PASS
                 ahb_hreadyout low for over 16 wait states, the bus is locked``
translation      ``512-byte get with a pool of one request credit not done after     BENCH PASS
                 5000 cycles, 0 of its 4 requests sent``
===============  ===================================================================  ==========

On the repaired RTL the get with one credit is done in 92 cycles, with its
requests 6 cycles apart (the ring stop returns each credit 4 cycles after the
request). Three broken copies of the repaired RTL, one a test, were each
caught: an arbiter that always picks gets ("24 requests of one direction in
a row"), the returned credit not counted in its own cycle ("7 cycles apart,
expected 6"), and a refused proxy write that still writes its word (the
read-back in both proxy tests).

The bench's ring stop and table walker failed any link that fell and rose
before their discard window had ended, also at power-up, before the resets
had acted. From one random start the first release run of 2.0 failed every
gate-level run of the synthesized netlist that way. A first fix opened no
window for a fall while the checks were off, but that also skipped the
ring stop's flush, and in the full sign-off run of run 13 (below) every
gate-level run from three of the four starts then failed with ``block holds
15 request credits with 0 owed, against a total of 8``. Both models now do
the discard as before and only skip the check while the checks are off. The
gate-level runs of the translation test then found, from one start, no
request near an invalidate at a pool of three (the bench's own guard), so
those invalidates now follow the fourth request by up to eight cycles. With
both changes all twelve runs passed on the synthesized and the final netlist
of run 13 from all four starts, built and run by hand with sign-off's
commands. The CI part of sign-off on the repaired RTL and the final bench:

::

   PASS  design       14 of 14 items passed, 31 s
   PASS  bench        16 of 16 items passed, 108 s
   PASS  coverage     3 of 3 items passed, 139 s
   PASS  mutants      3 of 3 items passed, 404 s

Lines 99.2% and branches 97.2%, mutants 28 of 30 and 18 of 20 in control
logic. One mutant of the repair, the request stage's turn register inverted,
survived a first version of the bench, in which the ring stop returned every
credit after exactly four cycles. The turn then flips on idle cycles, and a
fixed gap hid that. The credits of the side-by-side runs now come back after
4 to 7 cycles, and the translation run catches it. The four other survivors
(a collar's range check, the drain's lowest group, the TLB's pointer under
reset and a collar's enable in test mode) are those of the 1.x release runs.

Test-mode crossing
------------------

``make check-test-mode`` runs sign-off's crossings check with the four modes
of ``mfc`` and a fifth, ``test_free``, which is func without the case
analysis on test mode. On the first 2.0 layout (the RTL before the repairs):

::

   FAIL  crossings    15 of 17 items passed, 113 s
           fail unlisted/test_free: 5448 crossings with no [[crossing]] entry: u_tap.instruction[3] (tck) to u_core.rst_front (clk). ...
           fail static/u_tap.scan_mode: u_tap.scan_mode: matches no crossing that an earlier entry has not taken

On the repaired layout:

::

   PASS  crossings    17 of 17 items passed, 123 s
           note: listed with a reason, and not verified: other/rst_n, other/trst_n, other/rst_n#2, static/u_tap.scan_mode

Layout runs
-----------

Figures are the flow's own, at SS for setup in the at-speed modes and at FF
for hold, run 11 being the first 2.0 layout (run record Release 2.0: base
respin). Every route ended with no violation.

===  ===========================================  =============  ==========  ===========================
run  change                                       setup, ps      hold, ps    result
===  ===========================================  =============  ==========  ===========================
11   first 2.0 layout                             +55.1          +8.8        RTL repaired since
12   repaired RTL, flow of run 11                 +49.8          +5.7        clock band missed
13   root cells chosen again                      +55.2          +5.9        sign-off hold +3.6 ps
14   ``ahb_hwdata[5]`` padded in the ECO stage     +55.2          +10.3       release run
===  ===========================================  =============  ==========  ===========================

* Run 12 reached +15.7 ps after routing and +49.8 ps after the swap stage,
  with one endpoint left, a fabric input in capture whose six cells were all
  LVT already. Its clock trees missed 1.4's insertion: ``clk`` 454.4 and
  243.9 ps at SS and FF (band 442.6 and 232.5, within 10 ps), ``tck`` 152.3
  and 78.0 ps (181.3 and 94.4). The builder made 1,847 ``clk`` buffers and
  10 ``tck`` buffers, against 1,534 and 20 on run 11. The clock report also
  failed ``scan_lockup_4_0`` in func and bist: the latch takes the gated
  clock of the collar bypass register ahead of it in chain 4, which those
  modes hold closed, and the report now allows such a latch.
* The root cells were chosen on run 12's routed layout by swapping them in
  the open timer and reading sign-off's mean arrival, at SS and FF:

  ====================================================  ==============  ==============
  root cells                                            ``clk``         ``tck``
  ====================================================  ==============  ==============
  as run 12 (``BUFx3`` ahead of clk, ``BUFx4f`` tck)    454.4, 243.9    152.3, 78.0
  ``clk``: ``BUFx6f`` ahead                             450.2, 242.3
  ``clk``: nothing ahead, ``BUFx4f`` root                442.3, 232.6
  ``tck``: ``BUFx2`` root                                               171.1, 85.4
  ``tck``: ``BUFx4f`` ahead of a ``BUFx2`` root                         186.7, 91.2
  ====================================================  ==============  ==============

  Run 13 took the third row for ``clk`` and the last for ``tck``. Its clock
  report read ``clk`` 448.0 and
  235.3 ps and ``tck`` 190.7 and 95.8 ps, all within the band (``tck`` at SS
  0.6 ps inside it). The builder's tree is the same as run 12's, since the
  cells change after it; setup moved only with the repairs after the tree.
* Run 13's full sign-off run (``--record``) passed every check but two.
  Gatesim failed every bench run from three of four starts, on a fault of
  the bench's power-up fix (see Bench), and the goals check read hold
  +3.6 ps at SS in shift and capture, on ``ahb_hwdata[5]`` into the SLB's
  VSID registers through the port buffer and one AND gate, where the flow
  read +13.3 ps. Sign-off counts the port budget from the mean arrival in
  its own extraction. No other path read under +5 ps at any corner, and
  setup on that port read +85 ps at 937.5 ps, so the ECO stage now puts a
  ``BUFx2`` after that port's buffer (``HOLD_PORT_PADS``). The stage then
  also pads hold below 5 ps in its own view, as it does after every change:
  2,318 cells, hold +11.8 ps at FF before the swap stage.

Release run
-----------

A fresh clone of ``6f4cab1`` with an empty build folder ran ``make -j4
signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` (6,051 s, both
exit 0). The flow repeated run 14 exactly (177 swaps, 86,010 cells). Both
configurations:

::

   SIGNOFF PASS mfc: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS mfc_1067: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed: SLVT share (0 of 86,010 cells), floorplan, scan and
spares (utilization 54.4%, 16 chains of 1,092 to 1,093 flops), clock report
(``clk`` 448.0 and 235.3 ps, ``tck`` 190.7 and 95.8 ps, register skew 34.8
and 15.0 ps at SS), the test-mode crossing (17 of 17 items), gate-level scan
shift and capture, MBIST (done read 3,395 ``clk`` cycles after the run bit,
no fail flag) and the resets (both links low at least 12 cycles in all 76
cases). Sign-off's figures of the first 2.0 release run (``19348e7``) and of
this one:

=====================================  ==================  ==================
figure                                 first 2.0 layout    repaired layout
=====================================  ==================  ==================
setup at SS, 933 MHz                   +186.2 ps           +198.6 ps
setup at SS, 1,066.7 MHz               +51.7 ps            +64.1 ps
hold at FF                             +10.7 ps            +8.0 ps
power, 933 and 1,066.7 MHz             76.82 and 87.66 mW  76.72 and 87.61 mW
drop on VDD, 933 and 1,066.7 MHz       2.02 and 2.30%      1.96 and 2.24%
synthesized and placed cells           65,897 and 84,836   65,983 and 86,010
LVT cells                              12,290              13,739
gatesim                                fail (one start)    pass
record                                 fail (old figures)  pass
=====================================  ==================  ==================

The worst setup at 1,066.7 MHz is now a queue macro's read data into a
context's SLB flag (``words_high`` ``rdata_out[57]`` to ``slb_found``), and
capture's worst is ``ahb_hwdata[27]`` into ``slb_wr_data[27]`` (+64.8 ps).
The worst hold is ``fab_rsp_data[77]`` into the get path at FF (+8.0 ps), and
``ahb_hwdata[5]``, which the ECO stage pads, no longer shows among the worst.
``runs/signoff.csv`` now holds this run's figures.

What was left out or not met
----------------------------

* The invalidate-window checks at pools of two and three see only two to
  five requests between ``D + 1`` and ``D + 8`` in six invalidates. The
  sweep over every phase from ``D0`` to ``D5`` runs at a pool of one only.
* The bench never shrinks a pool while the link is up: the ring stop takes
  its pool as the link rises.
* No test meets a proxy write whose wait state falls in the very cycle in
  which the earlier proxy command is enqueued.
* The root cells leave ``tck``'s mean at SS 0.6 ps inside the band. The flow
  is repeatable at a fixed thread count, so the release run gave the same
  figure, but any change upstream of the tree can move it.
* The four surviving mutants named under Bench have no test.
