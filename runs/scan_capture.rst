Scan capture through the memory collars
=======================================

Each of the ten macros sits behind a test collar whose bypass register, in test
mode, takes the write data folded with the collar's control word and is read
back in place of the macro. A stuck address or enable between the logic and a
macro is therefore observable by scan only if the capture into that register
works on the final netlist. The shift test covered loading and unloading, not
the capture itself.

In release 1.1 each bypass register is clocked through a clock gate (the kit's
ICGx1) that opens on the collar's test-mode load, with ``scan_en`` on its SE
pin. The release gates other register groups as well. In capture a register
behind a closed gate keeps its loaded value, and the bench predicts that.

Bench
-----

``make gate-capture`` runs ``tb/gate/mfc_gate_capture_tb.sv`` on
``build/mfc/final/mfc.v``. It enters SCAN_MODE through the TAP as the shift
test does, loads all 16 chains at 10 ns, gives one capture edge 1.072 ns after
the last shift edge with ``scan_en`` low, and unloads. The pattern is random
from a fixed seed, with every MBIST engine select and compare flop held at 0.

Two tables are generated for each run. ``scripts/scan_chains.py --flops``
lists every scan flop with its inversion from ``scan_in`` and its clock gate.
The gate is found by tracing the flop's clock pin back through buffers and
inverters to the GCLK pin of a gate or to a clock port. Each gate's CLK pin is
traced the same way, so a gate behind another gate is found as well. A flop
that would capture on the falling edge of its port stops the target.
``scripts/collar_nets.py`` finds each collar's inputs in the flat netlist: for
every control and data bit it takes the net that equals the macro pin with the
engine off (for an enable, also with test mode off), evaluated from the cells'
Liberty functions, and that reaches both the macro pin and the bypass flops
folding that bit. Of those nets, the one that toggles the pin on the most of
1,024 random vectors is taken, then the one that reaches the most folding
flops, then the one whose toggling toggles their D pins on the most vectors,
and a flop output only where no other net qualifies. An enable must reach every
bypass flop, through its D pin or through the ENA pin of its clock gate. The bench then checks:

* every flop loads as the pattern says,
* every scan flop unloads as its D pin was just before the capture edge if
  every gate on its clock path had ENA or SE high there, and unloads its
  loaded value otherwise,
* every bypass flop also unloads as the collar rule gives from the sampled
  collar inputs,
* no unloaded bit is X,
* with clock gates in the netlist, the fault-free runs hold at least one flop
  behind an open gate and one behind a closed gate.

For each collar, one address bit and one enable are then forced to the value
opposite to the one the pattern drives, and the run is repeated. A single-port
collar also gets a fault on the macro's own address pin net and on its write
enable pin net. Where the layout has a buffer or inverter that drives the pin
alone, that fault goes on the net above it, which is the net the fold reads.
The fault counts as seen when the collar's bypass register unloads differently
from the fault-free run and every other flop unloads as its gate predicts. An address or pin fault needs its collar enabled. An enable that
reaches every bypass flop needs the other enable of its collar off, so that the
stuck value stops the capture. Seeds from 1 upwards are tried until the
condition holds, and each new seed gets its own fault-free run.

``CAPTURE_PLUSARGS=+ungated_prediction`` makes the bench predict the D pin for
every flop whatever its gate, which must fail wherever a gate is closed.

Results of release 1.0
----------------------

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

Findings of release 1.0
-----------------------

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

Results of release 1.1
----------------------

We ran the four gate-level targets on the final netlist of the 1.1 RTL whose
only clock gates are the ten collar gates (``NETLIST`` and ``CHAINS`` from a
scratch layout build). Every gate hangs from the clock tree and drives its
flops through tree buffers.

.. code-block:: text

   clock gates: 10 (0 behind another gate), 1216 scan flops behind them, 16262 on a clock port

The shift, BIST and reset targets passed with the gates (2, 2 and 3 to 4 s of
simulation), so the kit's ICG model works in the simulator. The capture target
passed in 25 to 36 s of simulation and 36 to 44 s for the whole target with
``GATE_THREADS=4``. The seed 2 enables all ten collars, so every gate is open
in its capture. Three enable faults needed seeds of their own, in which other
collars are off.

====  =========  ===========  =======  ==========
seed  open gate  closed gate  ungated  mismatches
====  =========  ===========  =======  ==========
2     1,216      0            16,262   0
6     576        640          16,262   0
1     815        401          16,262   0
12    704        512          16,262   0
====  =========  ===========  =======  ==========

Seed 12 ran twice, once for each queue collar. All 30 faults were seen.
``site`` tells whether the net is shared with the macro, is the macro pin net
itself, or lies above a buffer that drives the pin alone. ``closed`` counts the
flops behind a closed gate in the faulty capture. An enable fault closes the
gate of its whole collar.

=====================  ========  ========  =====================  =====  ====  =========  =========  ======
collar                 input     net       site                   stuck  seed  differing  elsewhere  closed
=====================  ========  ========  =====================  =====  ====  =========  =========  ======
get_path bank 0        addr[0]   net2761   above the pin buffer   1      2     13         0          0
get_path bank 0        ce        net2103   shared                 0      2     59         0          128
get_path bank 0        we        _021450_  above the pin buffer   1      2     12         0          0
get_path bank 1        addr[0]   _021602_  shared                 0      2     13         0          0
get_path bank 1        ce        net5576   shared                 0      2     56         0          128
get_path bank 1        addr[0]   net2785   macro pin              1      2     2          0          0
get_path bank 1        we        _021599_  above the pin buffer   1      2     12         0          0
put_path bank 0        addr[0]   net2717   above the pin buffer   1      2     9          0          0
put_path bank 0        ce        _030327_  shared                 0      2     72         0          128
put_path bank 0        we        net8090   above the pin buffer   1      2     4          0          0
put_path bank 1        addr[0]   _021304_  shared                 1      2     13         0          0
put_path bank 1        ce        _030328_  shared                 0      2     55         0          128
put_path bank 1        addr[0]   net2746   macro pin              0      2     3          0          0
put_path bank 1        we        _021301_  above the pin buffer   1      2     12         0          0
list direction 0       raddr[0]  _019640_  shared                 1      2     1          0          0
list direction 0       ren       _019633_  shared                 1      6     29         0          687
list direction 1       raddr[0]  _054731_  shared                 0      2     3          0          0
list direction 1       ren       _054727_  shared                 1      2     21         0          47
TLB tags               addr[0]   _075031_  shared                 1      2     18         0          0
TLB tags               ce        net4432   shared                 1      2     124        0          256
TLB tags               addr[0]   net4469   macro pin              0      2     7          0          0
TLB tags               we        net3059   macro pin              1      2     16         0          0
TLB translations       addr[0]   _020102_  shared                 1      2     32         0          0
TLB translations       ce        _020097_  shared                 1      1     134        0          657
TLB translations       addr[0]   net4049   above the pin buffer   1      2     16         0          0
TLB translations       we        net3122   macro pin              0      2     3          0          0
queue words_high       raddr[0]  net4168   shared                 0      2     5          2          0
queue words_high       ren       net4041   shared                 0      12    37         17         610
queue words_low        raddr[0]  net4168   shared                 0      2     2          5          0
queue words_low        ren       net4041   shared                 0      12    17         37         610
=====================  ========  ========  =====================  =====  ====  =========  =========  ======

The macro pin faults were also run on the released 1.0 netlist, where the fold
took the collar's own ``we`` and ``addr``. There the 20 faults of 1.0 gave the
same nets, seeds and counts as before, and none of the 12 pin faults was seen:

=====================  ========  =============  =============  ====================
collar                 input     1.0 differing  1.1 differing  1.1 site
=====================  ========  =============  =============  ====================
get_path bank 0        addr[0]   0              13             above the pin buffer
get_path bank 0        we        0              12             above the pin buffer
get_path bank 1        addr[0]   0              2              macro pin
get_path bank 1        we        0              12             above the pin buffer
put_path bank 0        addr[0]   0              9              above the pin buffer
put_path bank 0        we        0              4              above the pin buffer
put_path bank 1        addr[0]   0              3              macro pin
put_path bank 1        we        0              12             above the pin buffer
TLB tags               addr[0]   0              7              macro pin
TLB tags               we        0              16             macro pin
TLB translations       addr[0]   0              16             above the pin buffer
TLB translations       we        0              3              macro pin
=====================  ========  =============  =============  ====================

On the 1.0 netlist every pin fault was forced on the pin net, because no net
above the pin's buffers reached the fold there.

With ``CAPTURE_PLUSARGS=+ungated_prediction`` the target failed with exit 1.
The seeds with closed gates and the 10 faults whose capture had a closed gate
failed, and seed 2, whose gates were all open, passed:

.. code-block:: text

   fault-free run with seed 2: 0 mismatches
   seed 6: u_core.dispatch.u_tlb.u_tags.u_collar.bypass[70]$_DFF_P_ unloads 1, D was 0, clock gate u_core.dispatch.u_tlb.u_tags.u_collar.u_bypass_gate.u_cell 0
   fault-free run with seed 6: 311 mismatches
   ERROR: tb/gate/mfc_gate_bench.svh:124: the fault-free response of seed 6 does not match its prediction
   fault-free run with seed 1: 210 mismatches
   fault-free run with seed 12: 285 mismatches
   u_core.back.get_path.g_bank[0].bank               ce        net2103        0     2         59          0     128  FAIL, shared with the macro
   gate capture: exit 1 after 32 s, log .../final_ungated/capture/sim.log

Findings of release 1.1
-----------------------

* The fold of ``macro_we`` and ``macro_addr`` makes the TLB tag macro's
  address pin net and the translation macro's write enable pin net visible to
  scan. Both faults are seen on the macro pin net itself.
* Synthesis built the tag collar's address mux twice (an AND2x2 and an AND2x6
  on the same inputs), and the fold reads both copies as well as the pin net.
  No net reaches all 32 folding flops of ``addr[0]``, which the 1.0 rule
  required, so the rule now takes the shared net that reaches the most of
  them (``_075031_``).
* The layout has a buffer or inverter that drives the macro pin alone on 7 of
  the 12 pins faulted (one or two cells). A stuck fault on that last segment
  cannot be observed by scan. MBIST drives the same segment, and the scan
  fault goes on the net above it.
* The bypass registers no longer have a hold mux, so a collar enable reaches
  the bypass through its gate's ENA pin only, and through the fold for the
  enables that are folded.

Results on the fully gated netlist
----------------------------------

The final netlist of the fully gated 1.1 layout has a clock gate on every
register group as well as on the collars:

.. code-block:: text

   clock gates: 336 (0 behind another gate), 12964 scan flops behind them, 4514 on a clock port

With the collar nets of the earlier rule the capture target failed on one
fault, with every fault-free run at 0 mismatches:

.. code-block:: text

   u_core.dispatch.u_list.g_direction[1].u_elements  raddr[0]  _035685_  1  21  0  0  5871  FAIL, shared with the macro
   ERROR: fault 17 on raddr[0] of u_core.dispatch.u_list.g_direction[1].u_elements is not seen at its bypass register

Synthesis built ``raddr[0]`` of that list collar as an XNOR (``_035684_``) and
an inverter after it (``_035685_``). The inverter output goes to the macro pin
through two hold buffers and the engine mux (an AO21), and each of the three
folding flops takes an AO32 that reads both nets, one for each polarity of the
fold's XOR.
The earlier rule took ``_035685_`` because it is nearest the collar. A stuck
``_035685_`` changes only the half of the fold that reads it, so with seed 21
none of the three bypass bits changed. ``_035684_`` feeds the macro pin and the
fold whole, and toggling it toggles every folding D pin on all 1,024 vectors
against about half for ``_035685_``.

The rule now ranks the shared nets by how completely they toggle the pin and
the folding D pins, as described under Bench. A flop output is taken last,
because the bench forces a fault over the launch edge and a forced flop output
fails its own load check. Seven faults moved to another net, and the toggle
counts (vectors times folding flops) show the change:

=====================  ========  =========  =========  =========  =========  ======
collar                 input     old net    toggled    new net    toggled    of
=====================  ========  =========  =========  =========  =========  ======
put_path bank 0        addr[0]   _020612_   9,786      _020611_   13,312     13,312
list direction 0       raddr[0]  _020004_   1,524      _020003_   3,072      3,072
list direction 1       raddr[0]  _035685_   1,563      _035684_   3,072      3,072
TLB translations       addr[0]   net2971    24,637     _020268_   32,768     32,768
TLB translations       ce        net8221    16,384     net5190    32,768     32,768
queue words_high       ren       net2692    505        _019877_   4,096      4,096
queue words_low        ren       net2692    1,024      _035971_   2,048      2,048
=====================  ========  =========  =========  =========  =========  ======

With the new nets the target passed with all 30 faults seen, in 31 s of
simulation with ``GATE_THREADS=4``:

====  =========  ===========  =======  ==========
seed  open gate  closed gate  ungated  mismatches
====  =========  ===========  =======  ==========
21    7,093      5,871        4,514    0
1     6,848      6,116        4,514    0
4     6,169      6,795        4,514    0
3     7,349      5,615        4,514    0
====  =========  ===========  =======  ==========

Seed 1 and seed 4 ran three times each, once for each enable fault that needed
them. The list fault now reads:

.. code-block:: text

   u_core.dispatch.u_list.g_direction[1].u_elements  raddr[0]  _035684_  0  21  3  0  5871  seen, shared with the macro

* The ``ce`` of put_path bank 1 is held in a register whose QN
  (``_006124_``) feeds the fold directly and through an inverter
  (``_020882_``), which also drives the macro pin. Only the QN carries
  ``ce`` whole, and it is the flop's output on the scan path, so the fault
  stays on ``_020882_``. It toggles the folding D pins on about three
  quarters of the vectors and was seen with 61 bypass bits differing. A stuck QN breaks the
  chain and is found by the shift test, not by the capture.
* The pin faults of the single-port collars toggle a quarter or less of the
  folding D pins, because the fold reads the collar input as well as the
  pin. All were seen.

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

On the 1.1 netlist the held copy fails on the collar rule, since a held flop
takes its own value whether its gate is open or closed. Seed 2 gave 583
mismatches and all 30 faults failed.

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
* Before the fully gated netlist was available, we ran the shift and capture
  targets on a copy of the ten-gate netlist with 288 more gates, one for each
  register group of eight or more ``clk`` flops, each enabled by a randomly
  chosen flop and every tenth one behind another gate (298 gates, 28 of them
  nested, 14,078 gated flops). Both passed, and the fault-free captures had
  35,453 flops behind an open gate and 34,937 behind a closed one with no
  mismatch. The fully gated netlist has no nested gate, so nesting, inverting
  clock paths and clocks from logic are covered by the script tests only.
* The new net rule was run on the fully gated netlist only. The tables of
  releases 1.0 and 1.1 above were made with the earlier rule.
* A gate adds cells to the clock path of its flops. With zero delays, a flop
  behind a gate whose D comes from a flop with a shorter clock path could
  capture the new value, which would show as a mismatch against D. None was
  seen, with the ten gates or in the copy with 298.
