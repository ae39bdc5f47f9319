Closure from a clean checkout
=============================

We ran ``make signoff`` in a fresh clone of commit ``f24e105`` with an empty
build folder, on four threads for the flow and ``-j 4`` for sign-off. The
flow rebuilt synthesis, floorplan, placement, clock tree, routing, ECO and
GDS from committed files, then the hand-off views, then sign-off and the own
checks. The whole make took 4,330 s and ended with exit 0.

The synthesized netlist, the ECO database, the final DEF, netlist and SPEF
are byte-identical to those of layout D (run record Frozen outline), so the
changes since then (the index checks in the RTL, the capture and reset runs,
the hand-off views and the documents) moved no cell or wire. The merged GDS
differs only in its time stamp.

Report lines
------------

::

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  slack        84 of 84 items passed, 1430 s
   PASS  ir           2 of 2 items passed, 1747 s
   PASS  drc          3 of 3 items passed, 3085 s
   PASS  mutants      3 of 3 items passed, 3482 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mfc: 30 passed; not applicable: frozen, antenna, levels, faults
   SLVT share: PASS
   floorplan check: PASS
   clock report: clk register skew 19.2 ps in func at the slow corner, limit 60 ps
   gate scan: PASS
   gate capture: PASS
   MBIST done read 3395 clk cycles after the run bit was set
   gate bist: PASS
   gate reset: PASS

Against layout D
----------------

==========================  ==================  ==================
figure                      layout D            closure run
==========================  ==================  ==================
checks passed               28                  30 (rebuilt, goals
                                                with the locked die
                                                area)
setup slack at SS           +94.0 ps            +94.0 ps
hold slack at FF            +8.1 ps             +8.1 ps
static drop VDD / VSS       2.12% / 1.79%       2.12% / 1.79%
power                       94.5 mW             94.5 mW
clock slew at TT            24.4 ps             24.4 ps
coverage lines / branches   98.6% / 96.5%       98.6% / 96.5%
mutants all / control       90% / 85%           90% / 85%
standard cells              76,871              76,871
own checks                  6, all pass         7, all pass
                                                (gate-capture added)
==========================  ==================  ==================

Trial of an RTL fix for the link window
---------------------------------------

The reset run found the links low for 11 and 9 cycles after a minimum
``rst_n`` against the 12 that the interface stated (design review, C3). We
built the fix (one more count before ``fab_link_up`` rises, three more stages
before ``rfl_link_up``) in a scratch clone. The bench passed, and the whole
flow gave a new layout with +86.0 ps of setup slack at SS, +13.8 ps of hold
at FF and 2.128% drop on VDD (sign-off slack and ir checks only). Setup and
drop are worse than layout D's, so the RTL stays frozen and the interface
states the frozen RTL's link windows.

Release run
-----------

A second fresh clone of ``f24e105`` built the flow and the hand-off views
(677 s) and then ran ``make signoff SIGNOFF_FLAGS=--release`` (3,734 s, exit
0). The report is marked as a release, and its figures equal the whole run's:

::

   SIGNOFF PASS mfc: 30 passed; not applicable: frozen, antenna, levels, faults
   clock report: clk register skew 19.2 ps in func at the slow corner, limit 60 ps
   gate scan: PASS
   gate capture: PASS
   MBIST done read 3395 clk cycles after the run bit was set
   gate bist: PASS
   gate reset: PASS

The ``make handoff`` that followed showed a fault in the Makefile: the
hand-off sessions set THREADS as a target-specific variable, which reached
the flow's stages through the prerequisites, changed the synthesis stamp and
started a rebuild on two threads. We stopped it, gave the sessions their own
command (commit ``07c572e``), and ran ``make handoff`` again in the same
clone. It synthesized and floorplanned again to byte-identical results,
stopped at the unchanged placement stamp, and left the views as built, with
the LEF equal to the committed one.

Not run here
------------

* DRC ran on sampled windows, as in every sign-off run of this size.
* The release run was made at ``f24e105``; the Makefile fix after it changes
  no input of the layout or of sign-off.
