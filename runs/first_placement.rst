First placement of the full RTL
===============================

We took the RTL of 23 December (77,467 cells after synthesis) through
synthesis, the trial floorplan, the scan swap, global placement, scan
stitching and detailed placement. The trial core is 163.5 x 213.3 um, sized
for 9,760 um2 of macros and 9,000 um2 of projected standard cells at 54%.
All figures rest on the typical-only SRAM models, so they are estimates.

The placement stage stops on the functional constraints as they stand,
because two case-analysis lines name pins that the RTL does not have
(``u_tap.u_test_mode_buffer/Y`` and ``*u_collar.u_engine_buffer/Y``). The
stage's own lines are kept with the tools' log excerpts.
The early sign-off run fails on the same lines (sdc, exceptions), and its tap
check passes. For the figures below we ran with a private copy of
``constraints/mfc_func.sdc`` without those two lines and with false paths
between ``clk`` and ``tck`` in their place. Without that, the TAP instruction
register reaches the data path through test mode, synthesis counts a
785 ps miss and relaxes the whole clock, and placement reports -1000 ps.

Results
-------

==========================================  ===============  ==================
figure                                      plan             measured
==========================================  ===============  ==================
logic cells (buffers and ties aside)        about 50,000     77,353
registers                                   about 11,700     17,838
placed cells                                                 83,781
utilization at placement (with macros)      44 to 54%        65.2%
worst setup slack at SS, ideal clocks                        -101 ps
total negative slack at SS                                   -1,139 ps
scan chains                                 16, within 2%    16, 1,114 to 1,115
lockup latches                                               1 (chain 15)
==========================================  ===============  ==================

The synthesis estimate was 123 ps short before placement. The worst
endpoints after placement:

=========================================================  ========
endpoint                                                   slack ps
=========================================================  ========
``u_core.front.queue.lists[1].list.head_slot[1]``          -101.2
``u_core.front.queue.lists[1].list.head_slot[2]``          -96.2
``u_core.front.queue.lists[1].list.head_slot[3]``          -80.0
``u_core.front.registers.ahb_hrdata[5]``                   -78.9
``u_core.front.queue.lists[1].list.head_slot[4]``          -77.1
``u_core.front.registers.ahb_hrdata[26]``                  -68.8
``u_core.front.queue.lists[1].list.head_slot[5]``          -66.9
``u_core.front.registers.ahb_hrdata[30]``                  -60.0
=========================================================  ========

``first_placement_paths.rpt`` holds the twenty worst paths in full.

Diagnosis
---------

* The worst paths start at ``u_reset_sync.u_sync.q``. The synchronized reset
  fans out to the synchronous resets of most ``clk`` registers, and the path
  spends some 470 ps on the reset and the placer's buffers on it before the
  age list's own logic begins. Copies of the reset register for each unit, one cycle later,
  would take it off these paths.
* ``ahb_haddr`` reaches ``ahb_hrdata`` through the read decode after the
  540 ps input budget, so these inputs do not go straight into a register.
* The cell and register counts are 55% and 52% over the plan, and the
  placed utilization is 65.2% against a final target of 54%. The floorplan
  check fails on it. ``OUTSTANDING`` has to come down, or the outline has to
  grow, before the outline is frozen.
* An earlier RTL of the same day had its worst path (-210 ps) inside
  ``put_path``, from ``current_slot`` to ``current_last`` over 27 levels of
  logic. That path now meets.
* The falling-edge ``u_tap.mbist_run`` stays out of the chains, beside the
  TAP's state and instruction registers and ``tdo``.

The equivalence check of the placed netlist against the RTL gave no answer.
The first of three runs named no reset, the second named the three resets,
and the third also let registers that no reset sets start in any state
after reset. The last two used up the 1,200 s budget without relating the
registers, and the verdicts are kept with the tools' log excerpts.

The same job proves the flow's netlist on a small stand-in top with the ten
macros and the real ports in a few seconds, so the job's settings hold. The
next tries are pairing registers by name, which the synthesis policy keeps,
and a check of the synthesized netlist alone to see where the time goes.

Not run or not checked: the clock tree, routing and everything after them;
hold; the shift, capture and bist modes.
