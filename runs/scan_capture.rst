Scan capture through the memory collars
=======================================

Each of the ten macros sits behind a test collar whose bypass register, in test
mode, takes the write data folded with the collar's control word and is read
back in place of the macro. A stuck address or enable between the logic and a
macro is therefore observable by scan only if the capture into that register
works on the final netlist. The shift test covered loading and unloading, not
the capture itself.

Bench
-----

``make gate-capture`` runs ``tb/gate/mfc_gate_capture_tb.sv`` on
``build/mfc/final/mfc.v``. It enters SCAN_MODE through the TAP as the shift
test does, loads all 16 chains at 10 ns, gives one capture edge 1.072 ns after
the last shift edge with ``scan_en`` low, and unloads. The pattern is random
from a fixed seed, with every MBIST engine select and compare flop held at 0.

Two tables are generated for each run. ``scripts/scan_chains.py --flops``
lists every scan flop with its inversion from ``scan_in``.
``scripts/collar_nets.py`` finds each collar's inputs in the flat netlist: for
every control and data bit it takes the net that equals the macro pin with the
engine off (for an enable, also with test mode off), evaluated from the cells'
Liberty functions, and that reaches both the macro pin and the bypass flops
folding that bit. The bench then checks:

* every flop loads as the pattern says,
* every bypass flop unloads as the collar rule gives from the sampled collar
  inputs, never from its own D pin,
* every other scan flop unloads as its D pin was just before the capture edge,
* no unloaded bit is X.

For each collar, one address bit and one enable are then forced to the value
opposite to the one the pattern drives, and the run is repeated. The fault
counts as seen when the collar's bypass register unloads differently from the
fault-free run. An address fault needs its collar enabled. An enable fault
needs the other enable of its collar off, so that the stuck value stops the
capture. Seeds from 1 upwards are tried until the condition holds, and each
new seed gets its own fault-free run.

Results
-------

The seed 9 enables all ten collars. All eight fault-free runs, on seeds 2, 3,
4, 8, 9, 14 (twice) and 64, unloaded with no mismatch and no X. The run takes 28 s of
simulation and 38 s for the whole make target with ``GATE_THREADS=4``.

===========================  ========  =========  =====  ====  =========  =========
collar                       input     net        stuck  seed  differing  elsewhere
===========================  ========  =========  =====  ====  =========  =========
get_path bank 0              addr[0]   _021058_   0      9     13         0
get_path bank 0              ce        _048749_   0      8     69         0
get_path bank 1              addr[0]   _049168_   0      9     13         0
get_path bank 1              ce        _049154_   0      3     64         0
put_path bank 0              addr[0]   _020884_   0      9     13         0
put_path bank 0              ce        net6384    0      9     69         0
put_path bank 1              addr[0]   _020904_   0      9     13         0
put_path bank 1              ce        _020895_   0      64    72         0
list direction 0             raddr[0]  _019700_   0      9     3          0
list direction 0             ren       _058556_   1      9     24         0
list direction 1             raddr[0]  _020020_   1      9     3          0
list direction 1             ren       _020014_   1      4     15         0
TLB tags                     addr[0]   _077057_   1      9     32         0
TLB tags                     ce        _072505_   0      2     125        0
TLB translations             addr[0]   _020241_   0      9     32         0
TLB translations             ce        _045580_   0      9     129        0
queue words_high             raddr[0]  _019584_   0      9     5          2
queue words_high             ren       net2791    0      14    34         22
queue words_low              raddr[0]  _039347_   1      9     2          4
queue words_low              ren       net2791    0      14    22         34
===========================  ========  =========  =====  ====  =========  =========

The stuck value is that of the net, which for some inputs is the complement of
the collar input. ``differing`` counts bypass bits of the faulted collar,
``elsewhere`` those of other collars. The two queue register files share their
read enable and part of the read address logic, so their faults show in both.

Findings
--------

* Synthesis merged the TLB tag macro's address mux (``lookup_set`` or
  ``install_set``) with the collar's engine mux into one cell per bit, so the
  tag collar's ``addr`` has no net that feeds both the macro and the fold.
  The address fault of that collar is forced on the bypass side copy
  (``_077057_``), and a stuck bit on the macro side copy of the tag address
  is not observable through the bypass. The same holds for ``we`` of the
  translation collar, which was not among the faults.
* Of the 256 bits of the register file bypasses, 64 were removed by
  synthesis because their read data is unused (17 in each list collar, 30 in
  ``words_low``), which leaves 1,216 bypass flops in all. The fold of an input is seen only where a bypass bit of its
  class survives.
* In the tag collar, synthesis reduced ``ce || we`` to ``ce``, since a write
  never comes without the access. The collar rule is therefore checked in
  fault-free runs only: under a stuck ``ce`` the tag bypass stops capturing
  even where the rule, applied to the forced inputs, says it should.

Capture with the bypass removed
-------------------------------

``scripts/hold_bypass.py`` writes a copy of the netlist in which every bypass
flop takes its D from an inverter on its own QN, so it holds the loaded value:

.. code-block:: console

   python3 scripts/hold_bypass.py --netlist build/mfc/final/mfc.v \
       --out /var/cache/mfc-build/capture/held/mfc_held.v
   make gate-capture GATE_BUILD=/var/cache/mfc-build/capture/held/released \
       NETLIST=/var/cache/mfc-build/capture/held/mfc_held.v \
       COLLAR_NETLIST=build/mfc/final/mfc.v

With the collar nets taken from the released netlist, the bench fails with
exit 1. Every fault-free run and all 20 faults fail:

.. code-block:: text

   seed 9: u_core.back.get_path.g_bank[0].bank bypass[0] unloads 0, collar rule gives 1
   fault-free run with seed 9: 607 mismatches
   ERROR: tb/gate/mfc_gate_bench.svh:124: the fault-free response of seed 9 does not match its prediction
   u_core.back.get_path.g_bank[0].bank               addr[0]   _021058_       0     9          0          0  FAIL
   gate capture: FAIL
   gate capture: exit 1 after 30 s, log /var/cache/mfc-build/capture/held/released/capture/sim.log

Without ``COLLAR_NETLIST`` the target stops before simulation, because the
held copy no longer has a fold to find::

   collar nets: u_core.back.get_path.g_bank[0].bank: no net carries addr[0] to the bypass

Not checked
-----------

* The simulation has zero delays, so the 1.072 ns capture period checks the
  sequence of a launch-on-shift capture, not its timing.
* A fault is forced from the launch edge to the capture edge only. A run took
  37 s with the net forced throughout against under a second without, and
  the fault nets are off the scan path, so the load and unload do not see
  them.
* One pattern per fault is used. Faults on the other address and enable bits
  were not injected.
