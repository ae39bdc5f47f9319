Scan chains across the TAP and the equivalence check
====================================================

The placed design had 16 scan chains of 1,064 to 1,065 elements. The chains
were cut from one list that held every ``clk`` element followed by the TAP's
``tck`` registers, so chain 15 ended on ``u_tap.ir_shift[0]``. Its scan output
was then launched by ``tck`` and checked against the ``clk`` output budget,
which gave the worst setup slack of -647 ps and an unlisted crossing at
``scan_out[15]``.

Scan stitching
--------------

The stitching now orders the ``clk`` and ``tck`` elements apart. Every chain
starts and ends on a ``clk`` flop, and the 51 ``tck`` elements (instruction,
bypass, IDCODE, run and status shift registers and the done synchronizer) form
one segment in the middle of the chain that passes nearest to them. That chain
takes 51 fewer ``clk`` elements, so the lengths stay within one element. A
DLLx1 lockup latch, clocked by the launching clock, sits at each of the two
passages. The rule that no chain ends on a synchronizer's first stage is
applied before the segment goes in, and it can no longer move a ``tck``
element to the end.

New nets are named apart from their cells (``scan_lockup_10_0_net``,
``scan_en_tree_0_3_net``, and likewise for the scan muxes), because sign-off's
netlist reader refuses a net and a cell of the same name. The latches keep the
``scan_lockup_`` prefix that the sign-off configuration allows.

The constraints are read a second time after stitching. Their exceptions for
the lockup latches select cells by name, so the first reading, before the
latches exist, leaves those paths without them.

The floorplan check now reads the clock of each element from the chain report.
It fails a chain that starts or ends off ``clk`` and a change of clock without
a lockup latch between.

Equivalence
-----------

The reference netlist carries x wherever the RTL reads past the end of its
36-entry arrays in the get path, put path and trackers. The check required the
netlist to agree for every value of these x, which the netlist, having fixed
one value, cannot do. So no relation between the registers could be found, and
each run ended without an answer once its budget was used. The synthesized
netlist alone behaved the same way (no answer after 400 s), which ruled out
the layout as the cause. With the x taken as don't-care, the placed netlist
proves equal to the RTL in one job, lockup latches included.

Results
-------

======================================  =======================  ====================
figure                                  before                   after
======================================  =======================  ====================
scan chains                             16, 1,064 to 1,065       16, 1,065 to 1,066
lockup latches                          1 (chain 15)             2 (chain 10)
last flop of the chain with ``tck``     ``u_tap.ir_shift[0]``    a ``clk`` flop
worst setup slack, func, SS             -647 ps                  -488 ps
equivalence, placed netlist vs RTL      no answer, 16 min        equal, 18 s
======================================  =======================  ====================

The RTL changed between the two columns (AHB-Lite slave and list engine), and
the worst paths now lie in the context logic of the dispatcher (``block_end``
to ``ea[63]``), so the remaining slack belongs to the RTL, not to scan. Timing
of the CI steps on this machine:

=============================  =========
step                           wall time
=============================  =========
synthesis to placement         32 s
equivalence                    18 s
floorplan check                2 s
early sign-off                 7.5 min
=============================  =========

The early sign-off run passes lock, placement, sdc, constrained and
exceptions (SIGNOFF PARTIAL, 5 passed). With the chains stitched it also judges
whether each exception matches a path, so the lockup latches' bounds are in
use.

Failing or unchecked
--------------------

* The floorplan check fails on utilization, 35.6% against the band of 44 to
  54%. The outline was sized for a projected cell area of 24,000 um2, while
  placement holds 12,276 um2 of movable cells.
* The scan chains have not been flushed in simulation.
* The sign-off run of the lock, design and bench items at the start of CI was
  not timed here.
* Hold on the lockup latches and the shift, capture and bist modes are not
  checked before the clock tree.
