Testbench bring-up
==================

The first sign-off bench run on the full RTL passed three of eleven runs
(errors, ordering, small). Two runs hung and six stopped on a check. We
traced each failure to the bench, the RTL or a gap in the interface note and
fixed it there.

::

   fail run/test=workload: no verdict after 10 minutes
   fail run/test=bist: cycle 12255: cmd_ready high while the functional logic is in reset
   fail run/test=lists: put list of 128-byte elements moves 57.70 beats per 100 cycles, below 93.12
   fail run/test=translation: request ... at 2503 uses a translation from before the invalidate or reset at 2501
   fail run/test=ahb: get command 387 started at 4984 ahead of earlier command 384
   fail run/test=reset: cycle 373: cmd_ready high while the functional logic is in reset
   fail run/test=resets_other: AHB-Lite slave not ready with OKAY during ahb_hresetn
   fail run/test=random,seed=1: no verdict after 10 minutes

Causes and fixes
----------------

* The bench drove the AHB-Lite inputs at the rising edge. The simulator then
  let the slave sample the next address together with the current select, so
  every access ended in ERROR. The bench now changes those inputs at the
  falling edge.
* Both hangs were a loop in the ring-stop model whose variables were
  initialised once in a static process.
* A command taken at the port could wait in the intake while a later proxy
  command took the last queue slot, so it started after a younger command of
  its direction and was missing from its tag group's count. ``cmd_ready`` now
  rises only for a queue slot beyond those already claimed (RTL).
* A request waiting for a credit could leave with an old translation long
  after a TLB invalidate. The request stage now takes a transfer only while
  its credits cover the waiting requests, and the interface states that
  requests from the fifth edge after the invalidate's data phase use newer
  translations (RTL and specification).
* The tracker's done bits were not reset, so the drain read stale slots after
  a functional reset (RTL).
* The slave registered ``ahb_hresetn`` before acting, so a one-cycle bus reset
  never showed ready with OKAY. The response registers now take the bus reset
  at the edge that samples it (RTL).
* The reset checks counted from one edge too early for the register that
  starts each unit's reset tree, and the BIST release waited for a ``tck`` edge
  (bench).
* The list throughput measurement used elements that straddled two 128-byte
  blocks and pages that missed the TLB. Each such element needs two transfers
  of four beats, and 28 slots against a 192-cycle round trip then limit the
  rate to about 0.57 beats a cycle. The measurement now uses whole blocks on
  warmed pages (bench).

Results
-------

=============  ===========  ===================================  =========
run            before       after                                wall time
=============  ===========  ===================================  =========
workload       hang         pass, get 100, put 100 per 100       0.16 s
bist           fail         pass, 2,892 cycles                   0.47 s
lists          fail         pass, put list 94.12 (bound 94.1)    0.22 s
translation    fail         pass                                 0.48 s
ordering       pass         pass                                 0.16 s
errors         pass         pass                                 0.09 s
ahb            fail         pass                                 0.15 s
reset          fail         pass                                 0.47 s
resets_other   fail         pass                                 1.20 s
random seed 1  hang         pass                                 0.78 s
small          pass         pass                                 0.11 s
=============  ===========  ===================================  =========

Every run also passed with seeds 2 to 12. Coverage, mutants and the
gate-level runs had not been run when this record was written.
