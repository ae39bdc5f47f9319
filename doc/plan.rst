Tomar-MFC plan
==============

Tomar-MFC is the memory flow controller of one tile of a 16-tile local-store
processor. It moves data between the tile's 256 KB local store and the chip
fabric for queued get and put commands, and it is hardened as one flat level,
``mfc``, on ASAP7 at 933 MHz (1.072 ns). The fabric runs at one-eighth of the
7,466 MT/s memory data rate, which gives that clock. The block carries full
scan, memory BIST of its ten SRAM macros and an IEEE 1149.1 TAP that runs
both. What is seen at the ports and registers is given in the interface note
(Tomar-MFC interface); this note gives the structure behind it, the sizes and
margins, the floorplan and the clocking.

Data flow
---------

Puts flow west to east and gets east to west. Commands enter from the west
(command port) and the north (AHB-Lite proxy).

=====================  ===========================================================  ==================================
unit                   function                                                     storage
=====================  ===========================================================  ==================================
command intake         command port and proxy into the queue, one a cycle           flops
command queue          64 slots, free set, one age list a direction, age matrix     two ``fakeregfile_64x64``
list engine            fetches 8-byte elements, two a local-store read              two ``fakeregfile_128x64``
dispatch and splitter  a get context and a put context                              flops
translation            8-entry SLB, 256-entry 4-way TLB, one refill                 two ``fakeram7_64x256``
tracker                ``N + 4`` slots a direction, slot number is the fabric tag   flops
staging                64 slots of eight beats a direction, two banks each          four ``fakeram_256x128``
local-store ports      read arbiter (list against put data), write drain            flops
tag groups             32 counters with five updates a cycle, sticky errors         flops
AHB-Lite slave         proxy, status, SLB, TLB invalidate, configuration            flops
MBIST                  one March C- engine, a collar in each SRAM wrapper            flops
TAP                    IEEE 1149.1, IDCODE, SCAN_MODE, MBIST_CTRL, MBIST_STATUS     flops on ``tck``
=====================  ===========================================================  ==================================

Sizing
------

``N`` (``OUTSTANDING`` in the RTL package) sizes the tracker at ``N + 4``
slots a direction, so up to ``N + 4`` = 28 transfers are on the fabric in each
direction. A transfer carries up to eight beats, so at one beat a cycle ``N``
slots cover ``8N`` cycles of round trip. Each tracker slot is also held for
the cycles that the block spends on it before the request leaves and after
the data returns:

* a get slot from D4 to its release is the round trip plus about 8 cycles
  (request register, east edge register, write register, forward or bank
  write, drain register, west edge register, local-store acceptance, release);
* a put slot is the round trip plus about 4 cycles (request register, the
  acknowledgement's edge register, lookup, release), because a put request
  leaves at D5 and its data follows (see Pipelines).

With ``N + 4`` slots a direction sustains ``min(1, 8(N + 4) / (8N + L))``
beats a cycle, where ``L`` is the in-block lifetime. For ``L`` up to 32 this
is 1 for every ``N``, so the rate does not depend on the choice of ``N``
within 24 to 48. ``N`` is set by cell count (see Cell count).

Clocks and modes
----------------

=========  ==========================================  ======================================
clock      period                                      domain
=========  ==========================================  ======================================
``clk``    1.072 ns (func, capture, bist), 10 ns       every unit but the TAP
``tck``    40 ns (func, capture, bist), 10 ns          TAP controller and its data registers
=========  ==========================================  ======================================

``clk`` and ``tck`` are asynchronous in every mode but shift, where both come
from one 100 MHz source. Three signals cross: the MBIST run level (two-flop
synchronized into ``clk``), the MBIST status (held data, qualified by its done
level synchronized into ``tck``) and the test mode (static while it is used,
from a flop of its own).
The TAP's reset also crosses into ``clk`` through a two-flop synchronizer.

=========  ========================================================
mode       held by case analysis
=========  ========================================================
func       ``scan_en`` 0, test mode off, collars functional
shift      ``scan_en`` 1, test mode on, both clocks at 10 ns
capture    ``scan_en`` 0, test mode on
bist       ``scan_en`` 0, test mode off, collars on the MBIST engine
=========  ========================================================

Both trees are rooted at the north edge. The tree builder is bounded to 30 ps
of skew and 60 ps of sink slew at SS, its own estimate. Routing and the late
derate add to that, so the routed tree is held to 60 ps of skew between
register clock pins at SS in func mode, and sign-off holds the register and
latch clock pins to 60 ps of slew at TT. The SRAM clock pins are not under that
check and reach 72.5 ps at TT (clock report, layout D), within the macros' own
limit of 227 ps. The SRAMs are left off the tree while it is built and are
then hung on the register tree. Each gets its own buffer, driven from the net
that feeds the leaf buffer nearest to its clock pins, because an SRAM clock pin
loads 25 fF and slows a shared leaf net. The constraints set no slew limit on
clock paths.

Resets
------

* ``rst_n`` is synchronized on both edges by two ``clk`` flip-flops, and every
  functional register is reset synchronously from the synchronizer's output.
  Synchronizing the assertion as well as the release keeps the ready and link
  outputs and the other registers changing together on one timed edge, so no
  neighbour sees a half-reset word (for example ``ls_wr_valid`` high with
  part of its address already cleared). ASAP7's scan flops have no reset pin,
  which is a second reason for synchronous resets. In test mode the
  synchronizer is bypassed.
* A transfer that completes at a port before the synchronized reset acts is
  taken and then lost with the rest of the state. From the cycle in which the
  reset acts until it ends no port takes a transfer.
* The minimum length of ``rst_n`` is 8 ``clk`` cycles: up to three cycles
  for the synchronizer, one for the register that starts each unit's reset
  tree, one for the synchronous reset to act, and the two cycles of a
  local-store read still owed. The tracker, staging
  control, credits, SLB, TLB valid bits and queue all reset in that one
  cycle, because their free sets and valid bits are flops.
* ``ahb_hresetn`` is synchronous to ``clk`` and resets only the AHB-Lite bus
  interface. It has a minimum length of one cycle. While the functional logic
  is in reset, the bus interface stays alive and answers every transfer with
  a two-cycle ERROR, so no proxy write is dropped silently.
* ``trst_n`` resets the TAP asynchronously (five ``tck`` cycles with ``tms``
  high do the same). The TAP's reset level, synchronized into ``clk``, resets
  the MBIST engine and its status. Its minimum length is two ``tck`` cycles
  and eight ``clk`` cycles, whichever is longer.
* ``fab_link_up`` and ``rfl_link_up`` are low from the reset until the block
  is clean. The ring stop and the table walker then discard all that they owe,
  so no reused tag meets a stale beat and no stale translation is installed.

Pipelines
---------

Dispatch takes at most six cycles from the queue read to the fabric request on
a TLB hit:

=====  ==========================================================================
cycle  work
=====  ==========================================================================
D0     queue read address registered into the macro
D1     command out of the macro; rule check; SLB compare (8 x 36 bits); TLB index
D2     TLB read and 4-way tag compare; hit way registered
D3     translation selected, permission check, real address, length, next address
D4     tracker slot taken; request registered
D5     request on ``fab_req_*``
=====  ==========================================================================

Put and get requests both leave at D5. A put's data follows its request: the
local-store reads start when the slot is taken, and the beats reach
``fab_wd_*`` about five to twelve cycles after the request. The fabric
acknowledges a put only after its last data beat, so the acknowledgement
can never free a slot whose data is still in the block.

A beat reaches the opposite edge within six cycles of entering when nothing
ahead of it stalls: edge register, write register at the bank, bank write,
bank read in the next cycle, data register, edge register. An arriving beat
that the drain can take at once is forwarded from the write register, so
returns in any order add latency only under back-pressure.

Ordering
--------

The queue keeps the exact age relation of its slots in a 64 x 64 matrix of
flops. A context's head waits while an older incomplete barrier of its tag
group exists, and, when the head is fenced or a barrier, while any older
incomplete command of its group exists. Waits point only from younger to older
commands, so they never form a cycle. The matrix replaces 7-bit sequence
numbers, which wrap: slots free out of order, so one long command can stay
incomplete while more than 64 later commands pass through other slots, and a
fenced command would then see it as younger.

Translation
-----------

The current translation is held in each context, so a command looks up the
TLB again only when it crosses a 4 KB page. TLB valid bits are flops, so an
invalidate clears them in one cycle. A refill is installed by a
read-modify-write of its set, because the 64 x 256 macros have no write mask.
The refill port has a link signal like the fabric's: an echo of VSID and page
cannot tell two requests for one page apart, so after a reset the walker must
drop every response that it owes before the block sends a new request.

Test
----

* Every flop is a scan flop except twelve in the TAP: the controller's state
  and its reset flag, the instruction register and the test-mode flop, and
  the MBIST run bit and the TDO flop. All but the controller's five are on
  the falling edge of ``tck``. They hold the test mode and the TAP state while
  the chains shift. The first ten take the asynchronous ``trst_n``, which
  ASAP7's scan flop lacks. The clock gates of release 1.1
  take ``scan_en`` as their test enable (see Clock gating).
* Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``. They are stitched
  by location after the first global placement, the longest within 2% of the
  shortest, with a DLLx1 lockup latch where a chain passes between ``clk`` and
  ``tck``, and no chain ends on a synchronizer's first stage.
* Test mode is a flop of the TAP that loads whether the new instruction is
  SCAN_MODE at Update-IR, so it changes only when SCAN_MODE is entered or
  left, without glitches, even while ``clk`` runs. It bypasses the reset
  synchronizer, and switches each SRAM collar to a bypass register that
  captures the write data combined with the macro's address and control
  inputs. Scan therefore observes the functional address and enable logic of
  every macro as well as its data, which MBIST (driving the collar's other
  input) cannot.
* MBIST runs March C- on all ten macros at once from one engine on ``clk``.
  A macro with fewer than 256 words ignores the addresses above its depth.
  Ten macros of up to 256 words take 10 x 256 operations plus pipeline, about
  2,600 ``clk`` cycles, well within the 50,000 allowed.

Slot indexes
------------

The tracker tables and the path tables beside them hold one entry for each of
the ``N + 4`` = 28 slots of a direction, but a slot number is 6 bits wide,
because it is the low part of the fabric tag. Every read by slot number can
therefore name slots 28 to 63 as far as its width goes, and synthesis warns of
each such read. We keep the tables at 28 entries and do not bound the reads
in the RTL. Instead a check at the first read of each index asserts that the
index stays below 28 wherever the value read is used. Each check is an
instance of ``mfc_index_check``, which holds only an immediate assertion and
is marked to be kept, so that it stands in the design that the mutant runs
simulate. It has no outputs, and synthesis gives the same netlist as before.

=========  =================  ================================================  =======  ==========  ===================
unit       index              tables read                                       entries  index bits  check
=========  =================  ================================================  =======  ==========  ===================
get path   ``rsp_slot``       ``slot_first``, ``slot_last``, ``busy``,          28       6           ``u_check_rsp_slot``
                              ``slot_done``, ``slot_base``, ``slot_start``,
                              ``slot_end``
get path   ``drain_slot``     ``slot_done``, ``launched``, ``slot_first``,      28       6           ``u_check_drain_slot``
                              ``slot_last``, ``bad``
get path   ``write_slot``     ``launched``, ``slot_first``, ``slot_last``       28       6           ``u_check_write_slot``
get path   ``read_slot``      ``slot_base``, ``slot_first``, ``slot_last``,     28       6           ``u_check_read_slot``
                              ``slot_start``, ``slot_end``
put path   ``order_head``     ``order_slot``, ``order_first``, ``order_last``,  28       6           ``u_check_order_head``
                              ``order_start``, ``order_end``
put path   ``ack_slot``       ``busy``, ``sent``                                28       6           ``u_check_ack_slot``
put path   ``current_slot``   ``requested``, ``slot_done``                      28       6           ``u_check_current_slot``
tracker    ``complete_slot``  ``qslot``, ``slot_err``                           28       6           ``u_check_complete_slot``
=========  =================  ================================================  =======  ==========  ===================

In normal operation six of the indexes are below 28 in every cycle after
reset. ``rsp_slot`` and ``ack_slot`` are forced to 0 for a tag of 28 or more,
``drain_slot`` is reset and then loaded from a find-first over the 28 slots,
``write_slot`` and ``read_slot`` follow ``rsp_slot`` and ``drain_slot`` in
every cycle, and ``order_head`` is reset and wraps after slot 27.

``current_slot`` and the head slot of the get path's output queue, which the
tracker reads as ``complete_slot``, are registers without reset. After a
reset from a power-up state other than zeros they can name slots past 27 until
the first transfer of their direction loads them. The values read are unused
then, because ``current_valid`` and ``complete`` are low, and both assertions
are qualified by those terms. The bench starts from zeros and never reaches
such a state. From an all-ones start the unqualified forms of both assertions
fail just after reset, and the qualified ones pass.

Reads inside the units' own checks, and writes by slot number, use the same
indexes and are not listed. The checks run in every bench run. The mutant runs
simulate the design as synthesis reads it, without assertions, so the check
module is kept out of the mutation and simulated as written, and its
assertion also runs under every mutant. The equivalence reference still
carries x at each read in the table, since none is bounded in the text.

Clock gating
------------

Release 1.1 gates the clocks of the register groups that hold in most cycles.
ASAP7 has no enable flop, so in 1.0 every holding register paid a feedback
multiplexer and took every clock edge. Each gate is an instance of
``mfc_clock_gate``, the one place that names the kit's latch-based integrated
clock gate (``ICGx1_ASAP7_75t_R``), and its registers are clocked by its
output with no hold branch. Synthesis infers no gates of its own, and the
don't-use list keeps the cell out of every other use.

A gate serves registers that share one load condition, and its enable is
exactly that condition in the 1.0 RTL, with the functional reset added for
registers that take a reset. Registers without a reset get no reset term, so
that they load in exactly the cycles they loaded in 1.0. A register that is
recomputed every cycle is never gated, and no group has fewer than eight
flops. The synthesized netlist has 336 gates serving 12,964 of the 17,489
registers:

================================  =====  =====  ==============================================
unit                              gates  flops  groups and their enables
================================  =====  =====  ==============================================
age matrix                        64     4,096  each row on its enqueue or any retire
get path                          63     1,534  return queue entries, launched and bad bits
                                                per slot, collar bypasses
tracker                           84     1,456  get side: fields on the fill of the slot;
                                                both sides: done and error bits on reset,
                                                allocation or a beat of the slot
put path                          36     964    order and queue table entries, skid, current
                                                transfer, collar bypasses
TLB                               5      912    valid bits, replacement pointers, second
                                                lookup, collar bypasses
queue                             4      866    age-list entries on a push, collar bypasses
AHB-Lite registers                30     746    each register on its write decode, read data
                                                on the read decode
contexts                          12     662    command, position, elements, translation,
                                                lookup and transfer registers
dispatch SLB copy                 24     576    each entry and word on the registered write
intake                            3      390    buffer entries, enqueue word
refill                            2      312    holding register in the merge states, request
list engine                       7      294    held element data, fetch state, request,
                                                collar bypasses
fabric request                    2      156    pending request of each direction
================================  =====  =====  ==============================================

Ungated are the TAP and everything on ``tck``, every synchronizer, the MBIST
engine, the asynchronous-reset flops behind ``cmd_ready``, ``rfl_rsp_ready``
and ``fab_link_up``, the per-slot wait terms and heads of the age matrix, the
stream registers that load every cycle, and every SRAM clock.

* Test. The gates' test enable is ``scan_en``, so every gate is open in
  shift and the chains shift as in 1.0. In capture each gate follows its
  functional enable, computed from the loaded state, and a register behind a
  closed gate keeps its loaded value. The collars' bypass gates open only in
  test mode. MBIST holds the functional logic in reset, which opens every gate
  with a reset term.
* Timing. A gate's enable is checked against its clock by the cell's own
  setup and hold arcs, with the uncertainty and derates of every register and
  no exception. The gate stands near the root of its branch, so its enable has
  the period less the insertion delay below the gate.
* Tree. The tree is built through the gates, each placed among its registers,
  and is balanced over gated and free branches together. Each SRAM's clock
  buffer hangs from a leaf net with no gate above it, and the clock report
  fails if a gate lies between ``clk`` and an SRAM clock pin.
* Equivalence. Sign-off proves the netlist equal to the RTL with the gates in
  it. The 1.1 RTL is also proved equal to the 1.0 RTL with each gate read as a
  register enable, register for register, so a missing or extra enable term
  fails. That proof (``make release-equivalence``) judged releases 1.1 to 1.4
  and stays with the 1.x commits, because the RTL of release 2.0 carries both
  functional changes as well (see Release 2.0: base respin with spare cells).

Floorplan
---------

The outline is a rectangle with height 1.3 times width at 54% utilization.
The macros' area is 9,760 um2 (four 16.72 x 84.0, two 33.25 x 46.8, two
8.36 x 28.0 and two 8.36 x 33.6). Release 1.0 froze its outline (die
183.276 x 238.140 um) from a first full pass that routed 13,248 um2 of
standard cells. The clock gates of release 1.1 remove most of the hold
multiplexers, and the first routed 1.1 layout on the 1.0 outline held
12,820 um2 of standard cells (22,580 um2 with the macros, 52.8% of that
core), below the band of 53 to 55%. The 1.1 outline is derived from that
figure by the same scripts, with the same pin sides, macro arrangement,
halos, bump pitch and straps, and is frozen with the 1.1 RTL:

==============  ==================  ==========
outline         width x height      area
==============  ==================  ==========
core            179.388 x 233.820   41,945 um2
die             181.548 x 235.980   42,842 um2
==============  ==================  ==========

The core is (9,760 + 12,820) / 0.54 = 41,815 um2 before the die is rounded to
the site and row grid, with a 1.08 um margin between die and core.

::

                 north: ahb_*, clk, rst_n, tck, tms, tdi, tdo, trst_n, scan_*
    +--------------------------------------------------------------------+
    | AHB-Lite, TAP, MBIST              |  get | put |  tag groups       |
    | [queue][queue]  command intake    | bank | bank|  tracker, credits |
  W | [list][list]    list engine       |  0   |  0  |  fabric channels  | E
    | local-store ports                 |  get | put |                   |
    |                                   | bank | bank|  [TLB tag][TLB xl]|
    |                                   |  1   |  1  |  dispatch         |
    +--------------------------------------------------------------------+
                 south: rfl_*

* The staging banks stand as two back-to-back columns in the middle. Get banks
  face west (drained to the local store) and put banks are mirrored to face
  east (drained to the fabric). The 128-bit streams cross the column on M5 to
  M7, over the macros' M1 to M4 obstructions.
  Only M6 runs east to west over a bank, so the two banks of each column stand
  6 um apart inside their halos, and wires below M5 cross the column there.
* The TLB macros sit in the south-east near the refill pins and the request
  logic. The queue and list macros sit in the west near the command and
  local-store pins.
* The fakeram inputs need about 50 ps of hold at every corner, so each macro's
  pin face keeps room for about five delay cells an input.

Power
-----

* M1 and M2 rails, straps on M5 to M7 over the logic and the macros (whose
  pins are on M4), and M8 and M9 meshes fed from the bumps.
* Over each SRAM the M5 straps repeat every 1.12 um for each net, five times
  as dense as over the logic, because an SRAM draws its current at its
  supply pins through the V4 cuts where its M4 stripes cross the straps.
* The M8 and M9 straps are 1.96 um wide, just inside the deck's 2 um limit,
  at a 10 um pitch for each net.
* The bumps form one array at a 50 um pitch, with VDD and VSS alternating in a
  checkerboard, so each rail has half the sites and its nearest bumps stand
  71 um apart. The array is centred on the die and holds as many rows and
  columns as keep each 16 um landing pad inside it, 4 x 5 on the frozen
  outline.
* The sign-off feed points are taken from that same array. A pad contacts the
  two M9 straps of its net that run under it over its whole height, so each
  of them is fed every 2 um along the pad. On the frozen outline a 3 x 4
  array, fed at one point a strap, dropped 7.5% on VDD, with about 25 mV lost
  even under the bumps and 50 mV at the west SRAM column, 40 um from the
  nearest bump.
* The limit is 3% static drop per rail at 1.25 times the power of full-rate
  gets and puts together. Drop scales with current, so the limit is 2.4% at
  the workload's own power. The macros carry the estimates of 3.0 mW for each
  256 x 128 and 64 x 256 macro and 1.5 mW for each two-clock macro.

Timing
------

* Corners SS (0.63 V, 100 C) for setup and hold, FF for hold, TT for power.
  The SRAMs have typical views only, so they carry a 10% derate, and every
  figure through them is an estimate.
* Uncertainty 32 ps for setup and 8 ps for hold on every clock, 5% OCV on
  cells and nets.
* The tight paths are the TLB read with its 4-way compare, the return's tag
  lookup with the group update, the miss replay into dispatch, the two streams
  across the macro column, and the port paths against 430 ps budgets. Each is
  registered at the edges given above.

Cell count
----------

``N`` is set once, after the first synthesis, to the value in 24 to 48 whose
synthesized count of cells lies nearest 50,000. The first full synthesis
(SS, RVT and LVT, registers kept) gave:

=====  ======  =========  =======================
``N``  cells   registers  area um2, macros included
=====  ======  =========  =======================
24     74,519  17,038     20,060
32     77,467  17,838
48     85,641  19,438     21,616
=====  ======  =========  =======================

No value in the range comes near 50,000, so ``N`` is 24, the nearest, and the
planned size is corrected to about 75,000 synthesized cells. The count is
larger than planned mainly because of the exact age matrix of the queue
(about 4,100 flops and 10,000 cells), the 128-bit edge, write and drain
registers of both streams, and the per-slot tables of the trackers. With
``N + 4 = 28`` slots a direction against a round trip of 192 cycles the rate
is still one beat a cycle (see Sizing). The trial core follows from the
measured area (see Floorplan). The frozen RTL synthesizes to 76,881 cells and
17,489 registers.

RTL freeze
----------

Release 1.0 froze the RTL at commit ``4be0740`` (Bound the put send order's
writes to its slots) with its outline. The freeze was lifted for the clock
gating of release 1.1 alone, and each RTL commit of that work names its
reason. The 1.1 RTL was frozen at commit ``d5457f4`` (Write the SLB's high
ESID bits per entry), together with the 1.1 outline given under
Floorplan. One change followed it, for the reason in its commit message: commit
``9dfe528`` arms the RTL's assertions by each module's reset and changes no
logic, and the 1.1 RTL is frozen there. At that freeze all twelve bench runs pass, the RTL is proved equal
to release 1.0 with each gate read as an enable, and the gate-level scan,
capture, MBIST and reset runs pass on the final netlist (run record Release
1.1). From here an RTL change needs a reason from a report, a review or a
failing test, written in its commit message.

Releases 1.2 to 1.4 kept ``rtl/`` and ``tb/`` at that freeze. Their RTL and
bench changes lived as patches under ``eco/``, and three scripted ECO stages
on the routed database built them (``make eco-link``, ``make eco-reset`` and
``make eco-speed``), judged by the ``mfc_eco`` configuration. The next three
sections give how they were designed. The patches, the stages and ``mfc_eco``
now live only in the 1.x commits. Release 1.4 is built by checking out
commit ``3b0d732``, as release 1.0 is from ``f24e105``.

Release 2.0 folds both functional patches into ``rtl/`` and both bench
patches into ``tb/``, so the RTL on main is release 1.4's twice-patched RTL
with the three repairs of Release 2.0: RTL repairs. The outline stays the
frozen 1.1 outline.

Release 1.2: link window ECO
----------------------------

After a reset of minimum length, release 1.1 holds ``fab_link_up`` low for
11 cycles and ``rfl_link_up`` for 9, while the neighbours were first told the
minimum reset length plus four, 12 cycles (design review, row C3). The ring
stop and the table walker need that window to finish discarding what they owe
from before the reset. Release 1.2 gives both links 12 cycles:

* Fabric link. ``fab_link_up`` rises when ``link_count`` reaches 4 rather
  than 3, so the count ends one value higher.
* Refill link. Three registers (``link_wait``) pass the reset's end on to
  ``link_early``, which drives ``rfl_link_up`` and ``rfl_rsp_ready`` as
  before, so the response handshake still opens with the link.

Both links now rise at the eighth edge after ``rst_n`` rises, within eight
cycles of the end of the functional reset. Nothing else changes behaviour.

The 1.1 layout was signed off with +143.6 ps of setup at SS, and the change
is a handful of gates and three registers at two places in the core. A full
run of the flow would place, build the tree and route every other cell again,
and an earlier trial of the same RTL change that way lost 8 ps of setup at
SS. The change was therefore made as a functional ECO on the routed 1.1
database, and the 1.1 RTL, constraints and layout scripts stayed as they were.
The RTL change lived only as a patch, which was applied to a copy of the RTL,
synthesized with the 1.1 settings for the equivalence proof, and copied into
the layout by a script. Release 2.0 folds it into the RTL.

In the layout the ECO touches only the two places:

* Fabric link. Synthesis shares ``fab_link_up``'s next-state gate (an AO21
  of the reset, the compare against 3 and the held link) with ``link_count``
  bit 2's next state. That gate and its AND3 compare stay, and
  ``fab_link_up`` takes a copy of the AO21 whose compare is a NOR3 of the same
  three nets, the compare against 4.
* Refill link. Three ``SDFHx1`` registers and three NOR2 gates (each stage
  and ``link_early`` cleared by the reset) stand beside ``link_early``, on its
  clock leaf, which no gate covers. The registers join scan chain 0 right
  after ``link_early`` in their functional order, ahead of the hold buffers of
  that chain hop, so chain 0 grows from 1,093 to 1,096 flops.

No start cell moves. The new cells take free sites next to the logic they
join, and only the nets whose pins changed are routed again.

Release 1.3: link window after every functional reset
-----------------------------------------------------

Release 1.2 keeps both links low 12 cycles only after an ``rst_n`` that the
synchronizer samples low for exactly its minimum of 8 edges. Each link's window
is the length of the functional reset in edges plus 4, and two functional
resets are shorter than 8 edges (design review, rows H1 and H5):

* An MBIST start that ``trst_n`` ends early. The hold lasts ``k + 2 + L``
  edges, where ``k`` counts the edges from the start to the edge that first
  sees the TAP reset and ``L`` is the hold's three release stages. At
  ``k = 0`` the hold is 5 edges, and both links stay low 9 cycles on 1.2 (8
  and 6 on 1.1).
* A minimum ``rst_n`` whose fall the synchronizer takes one cycle late, or
  whose rise one cycle early, gives a functional reset of 7 edges and windows
  of 11 cycles.

Release 1.3 makes every functional reset, whatever its source, leave both links
low at least 12 cycles:

* Both links count one cycle more after the reset. ``fab_link_up`` rises when
  ``link_count`` reaches 5, and the refill link has a fourth ``link_wait``
  register. The window is now the reset's length plus 5, so 7 edges give 12
  and a minimum ``rst_n`` gives 13.
* The functional reset stays on two cycles after every MBIST hold. Two
  registers (``hold_tail``) shift the hold on, and the reset is the OR of the
  synchronized ``rst_n``, the hold and both tail registers. The shortest hold
  then gives a 7-edge reset and 12-cycle windows.

The tail registers are cleared by the synchronized ``rst_n``, not by the hold's
own release stages. Those flops have no reset and are known only ``L + 4 = 7``
edges after ``trst_n`` falls at power-up. A longer release chain would stay
unknown past the eighth edge, where the integration notes' power-up sequence
lets ``rst_n`` end (design review, row H4). With the tail cleared while
``rst_n`` is low, the hold is known well before the tail first loads it, and
the power-up sequence is unchanged.

Nothing else changes. The ``rst_n`` entry and exit latencies are the same,
each link still rises at the eighth edge after the first edge that samples
``rst_n`` high, and a full MBIST run keeps its
status and cycle count. The functional logic leaves reset two cycles later
after an MBIST hold than in 1.2.

Like 1.2, the change is a functional ECO, now on the routed and signed-off 1.2
database. A second RTL patch and a second bench patch were applied after the
link-window patches to the same copies, and a second scripted stage edited the
1.2 layout:

* Fabric link. The link-window ECO's NOR3 compare feeds only
  ``fab_link_up``'s next-state gate. Its first input moves from the inverter
  of ``link_count`` bit 0 to that register's QN, so it matches 5. No cell is
  added.
* Refill link. One ``SDFHx1`` register and a NOR2 with the reset stand beside
  ``link_wait[2]`` on its clock leaf, and ``link_early``'s NOR2 reads the new
  register. It joins chain 0 after ``link_wait[2]``, which grows to 1,097
  flops.
* Reset tail. Synthesis builds the functional reset twice, each an OR3 of the
  bypass gate, the synchronizer's AND2 and an inverter of the hold's QN. The
  inverter now reads an AND3 of the QN of the hold and of both tail registers,
  so both copies stay as they are. The tail registers and their NOR3 next-state
  gates (cleared by the first two terms of the OR3) stand beside the hold
  register on its clock leaf. They join chain 8 right after the hold register,
  which grows to 1,094 flops, behind the TAP segment.

The stage adds seven cells, moves no start cell and changes the inputs of three
(the NOR3 compare, ``link_early``'s NOR2 and the hold's inverter). In the 1.x
commits release 1.2 stays buildable as the first stage's output, and its DEF
was the start of the frozen check.

Release 1.4: the 8,533 MT/s speed grade
---------------------------------------

The next memory speed grade runs the fabric, and this block, at 1,066.7 MHz:
``clk`` at 0.9375 ns, 134.5 ps shorter than 1.072 ns. The routed 1.3 layout
meets that clock at the slow corner, but only just: sign-off reads +8.9 ps at
0.9375 ns (``fab_ack_tag[5]`` into the put path's tag match, the path that
limits 1.3 at 933 MHz with +143.4 ps). Release 1.4 raises the margin at
1,066.7 MHz to at least +50 ps at SS in every at-speed mode, the margin that
the 933 MHz grade keeps, by a timing ECO on the routed 1.3 database. One GDS
then serves both grades, with the function, pins, outline, placement and
clock tree of 1.3.

Names and configurations. The level stays ``mfc`` with clocks ``clk`` and
``tck``, modes ``func``, ``shift``, ``capture`` and ``bist``, and the port
prefixes of release 1.0. Three sign-off configurations judged the two
layouts:

=============  =============  ============  =============================================
configuration  layout         ``clk``       limits
=============  =============  ============  =============================================
``mfc``        1.1            1.072 ns      933 MHz limits, 82.0 mW
``mfc_eco``    1.4            1.072 ns      933 MHz limits of the ECOs, 82.0 mW
``mfc_1067``   1.4            0.9375 ns     1,066.7 MHz limits, 93.7 mW
=============  =============  ============  =============================================

The two 1.4 configurations differed only in the ``clk`` period of ``func``,
``capture`` and ``bist``, the longest ``set_max_delay``, the macros' power
estimates and the power goal. In the 1.x commits release 1.3 stays buildable
as the reset-window stage's output, and its DEF was the start of both frozen
checks. Release 2.0 keeps ``mfc`` and ``mfc_1067`` and drops ``mfc_eco``.

Periods by configuration. The constraints are one clock and interface file
and one file a mode, and each mode reads the grade's at-speed ``clk`` period
from the variable ``CLK_PERIOD_PS`` (1072 or 937.5), which each
configuration sets for its own modes. ``shift`` keeps 100 MHz on both
clocks, but its bounds on ``rst_n`` and ``trst_n``, like every other mode's,
are the grade's at-speed period, never shift's 10 ns. Each configuration
has its own design description, since every bench run and the power
workload take the first clock's period from it, and the power check needs
the workload within 1% of the SDC's period. In 1.4 ``mfc_1067``'s was the
twice-patched copy's with ``clk`` at 0.9375 ns. The shared sign-off file
holds only what the configurations share, so the 82.0 mW goal belongs to
the 933 MHz configuration and the 93.7 mW goal to ``mfc_1067``.

The ECO. A third scripted stage on the routed 1.3 database, after the
reset-window stage:

* It times the database at 0.9375 ns with its own extraction (the kit's
  rules, as sign-off's) in every mode at both corners, and writes the table
  of every endpoint below +50 ps at SS by mode, unit and kind (input,
  output, register to register, through a macro), with the threshold
  voltages of the cells on the twenty worst paths.
* In rounds, it takes the worst path to every endpoint below the stage's
  target of +55 ps (the specification's 50 ps and 5 ps for the difference
  between the flow's timing and sign-off's) and swaps cells on it to a
  faster threshold voltage of the same footprint: every RVT cell of the
  path to LVT, and where a path holds no RVT cell any more, LVT cells to
  SLVT, slowest arc first, only until the path's shortfall is covered.
  SLVT leaks several times more than LVT, so no cell is swapped that no
  path needs.
* Never swapped: the clock tree's buffers and clock gates, latches,
  registers with an asynchronous set or reset, macros, taps and fill. A
  register at a path's start may be swapped for its clock-to-output delay;
  its clock pin stays on its leaf net.
* A swap that leaves any path through the cell with less than 15 ps of hold
  at either corner in any mode is taken back at once, and the cell is not
  tried again. Each round then times setup at SS in every mode and hold at
  both corners in every mode, with slew, capacitance and fanout, and the
  stage stops on any hold miss, any loss of the start's worst hold at FF,
  any limit miss or any setup miss.
* A swap keeps the cell's footprint, pins, place and nets, so no wire is
  routed again; only the base layers of the GDS change, and the merged GDS
  takes every SLVT cell's layout from the SLVT library. Resizing to another
  footprint, with its nets routed again, would come only where swaps cannot
  reach the margin; it was not needed.

Sign-off's frozen check of both 1.4 configurations keeps logic, ports,
pins, pin order, outline, placement and clock tree, and every metal and via
layer. It leaves out the netlist, because the swapped cells' masters
change, and the base layers, because a swap changes a cell's implant
layers.

Budgets.

* SLVT stays at most 32% of the final netlist's cells (1.3 has none).
* Hold at FF keeps at least 1.3's margin (+9.3 ps in sign-off), because a
  faster cell also shortens hold paths; the 15 ps floor of each swap is
  above it.
* The port budgets stay in picoseconds (430/430, 590/540, 540/540), because
  the neighbour and the ring stop are not assumed faster, so the inside
  share of each port path shrinks by 134.5 ps (constraints, Port budgets at
  both grades).
* The macro estimates scale with the clock, since each access costs the
  same energy: 3.44 mW for each 256x128 and 64x256 macro and 1.72 mW for
  each two-clock macro. The workload power then scales to about
  76.4 x 1.1435 = 87.4 mW, plus the swapped cells' leakage, against 93.7 mW
  (release 1.1's 82.0 mW by the same ratio). The static drop scales to
  about 2.26% against 2.4%. The grid is frozen with the layout, so a drop
  over the limit would be a finding, not a grid change in this release. At
  933 MHz the 82.0 mW goal holds.

Fabric round trip. The block covers a round trip of 8 x ``OUTSTANDING`` =
192 cycles, as the requirements count it: 206 ns at 933 MHz and 180 ns at
1,066.7 MHz. A fabric whose round trip stays 206 ns at the faster grade (220
cycles) leaves puts at about 95% and gets at about 97%, and needs
``OUTSTANDING`` of at least 26, a derivative outside this release
(integration notes, Speed grades).

Test. Sixteen chains within 2%, shift at 100 MHz on both clocks, capture at
speed, MBIST at speed, and every gate-level run (scan shift, capture, MBIST
within 50,000 cycles, resets with the 12-cycle windows) on the 1.4 netlist.
The TAP and ``tck`` are unchanged.

Hand-off. One GDS, netlist, SPEF, LEF and pin order (the abstract and pin
order equal to release 1.1's), Liberty by mode and corner, and each mode's
SDC for both grades, named ``mfc_MODE_933.sdc`` and ``mfc_MODE_1067.sdc``.
The abstract leaves out the implant layers, which say nothing to a router
and would otherwise change with the cells' flavours.

Targets. SIGNOFF PASS for ``mfc``, ``mfc_eco`` and ``mfc_1067`` in one
release run from a clean checkout, every own check passing on both layouts,
setup at least +50 ps at SS in every at-speed mode at 1,066.7 MHz, hold met
at FF in every mode, power at most 93.7 mW at 1,066.7 MHz and 82.0 mW at 933
MHz, drop at most 2.4% on each rail at both grades, and every 1.3 target
held.

Release 2.0: base respin with spare cells
-----------------------------------------

Release 1.4 is the 1.1 base with two functional ECOs and a threshold-voltage
ECO on top. It has no spare cells, so any later fix of its logic needs new
base layers, and its +51.9 ps at 1,066.7 MHz rests on 1,184 swaps made after
routing, 1.9 ps above the target. Release 2.0 is the next base. It has
the function of 1.4 with three repairs (see Release 2.0: RTL repairs),
implemented again from synthesis at the 1,066.7 MHz constraints on the frozen 1.1 outline, with 1.4's pins, pin order
and abstract, so that it replaces 1.4 in the chip in place. It adds 84 groups
of spare cells for metal-only ECOs. One GDS serves both grades, as in 1.4.

Fold. We applied the two functional RTL patches to ``rtl/`` and the two bench
patches to ``tb/`` in release order, link window first. The files then equal
the twice-patched copies that 1.4 was signed off with, and ``mfc_eco``'s
limits leave the lock. The three repairs of the next section are the only
later change to the RTL, and the lock no longer holds ``rtl/`` and ``tb/``. The TAP's IDCODE stays ``0x4D464301``. The block's TAP is reached
through the chip's TAP, whose IDCODE carries the chip's revision, and a new
base means a new chip mask set anyway. ``OUTSTANDING`` stays 24, so the ID
register, the bench's 192-cycle fabric round trip and every interface figure
of 1.4 hold. ``design.json`` is unchanged.

Names and configurations. The level stays ``mfc``, with clocks ``clk`` and
``tck``, modes ``func``, ``shift``, ``capture`` and ``bist``, and the port
prefixes of release 1.0. Two sign-off configurations judge the one layout
in ``build/mfc``:

=============  =========  ==========================  ==========
configuration  ``clk``    limits (locked)             power goal
=============  =========  ==========================  ==========
``mfc``        1.072 ns   933 MHz                     82.0 mW
``mfc_1067``   0.9375 ns  1,066.7 MHz                 93.7 mW
=============  =========  ==========================  ==========

``mfc_1067`` keeps its own design description, ``design.json`` with ``clk``
at 0.9375 ns, which the Makefile writes (``make grade-design``). ``mfc_eco``,
the ``eco/`` patches and the three 1.x ECO stages leave main (see RTL
freeze). The flow's own timing-ECO stage of 1.1, which repairs what the
extracted wires still miss, stays in the base flow, and a threshold-voltage
swap stage now follows it as the last stage (see Implementation clock).

Implementation clock. Synthesis, placement, the clock tree, routing and every
repair run at the 1,066.7 MHz constraints (``CLK_PERIOD_PS`` = 937.5), with
the same 32 ps and 8 ps of uncertainty and 5% OCV. The 933 MHz grade is timed
on the same layout and has 134.5 ps more.

* Setup at SS must be at least +50 ps in func, capture and bist at
  1,066.7 MHz. ``mfc_1067`` carries it as a goal (``setup_slack_ns`` at least
  0.050). The goal binds on the at-speed modes, because sign-off's figure is
  the worst over all modes and shift keeps over +400 ps.
* Hold at FF must be at least +5 ps in sign-off's own figure
  (``hold_slack_ns`` at least 0.005, a goal in both configurations), on top
  of the locked 8 ps of uncertainty. We first meant the flow to aim at 1.4's
  +9.3 ps, since the flow's report can read hold a few picoseconds kinder
  than sign-off's extraction. That aim was not kept (see Hold as built).

Hold as built. The flow pads hold to 5 ps (``HOLD_MARGIN``), and the ECO
stage repairs every path below 5 ps (``ECO_HOLD_TARGET``). On two trial
layouts sign-off read hold 2.7 and 4.3 ps kinder than the flow, so the flow
needs no margin above sign-off's 5 ps. The fabric inputs into the get path
(``fab_rsp_data`` into ``u_core.back.get_path.rsp_data``) are both the
worst setup and the worst hold paths, and each picosecond of padding at FF
costs them about 2 ps of setup at SS, so padding to 9.3 ps would cost them
some 8 ps of setup. Hold
repair keeps 55 ps of setup on the paths that it pads
(``HOLD_SETUP_FLOOR``). On the repaired netlist sign-off read hold at FF
0.5 ps kinder than the flow, but 9.7 ps harsher at SS on one input port, so
the ECO stage pads that port (``HOLD_PORT_PADS``, see Release 2.0: RTL
repairs), and its hold repair then takes the whole layout to +11.8 ps at FF.
At the end of the flow hold reads +10.3 ps at FF.

The threshold voltage is the first lever at every step, since a swap costs
no area (see the area budget below). Synthesis maps to RVT and LVT. Repair
swaps a cell to a faster threshold voltage of the same footprint before it
sizes up or buffers, and SLVT comes in only where LVT cannot close a path,
within 32% of the cells. Registers stay RVT where hold allows, because a
faster flop shortens every hold path that starts at it. If the flow still
ends short of +50 ps inside the utilization band, the last scripted stage on
the routed database closes the rest by 1.4's method (swaps in place, no
rerouting), and the run record says how much it did.

Swap stage as built. The last flow stage is ``flow/vt_swap.tcl``
(``make swap``), release 1.4's swap procedure run as a stage of the base
flow after the ECO stage. The cells on the worst path to every endpoint
below +55 ps at SS go from RVT to LVT in place. A swap that leaves any path
through the cell under 3 ps of hold is taken back, and SLVT is not used. On
the repaired layout one round swapped 177 cells on the fabric inputs and
the other port paths below +55 ps. Setup in the flow's timing went from
+15.6 to +55.2 ps, hold from +11.8 to +10.3 ps at FF, and no wire changed.
The final netlist of the flow has 86,010 cells (72,271 RVT, 13,739 LVT and
no SLVT), and the flow's area report gives 22,821 um2 of cells and macros.

Area budget. The outline, core and macro placement are 1.1's, so the cells
must fit the same area, and the final utilization stays in the band of 53 to
55% of the core:

======================================  ===========  ======
item                                    area, um2    core
======================================  ===========  ======
core, 179.388 x 233.820 um              41,944.5     100%
cells and macros at 55%                 23,069       55%
release 1.4, cells and macros           22,588       53.9%
room above 1.4                          481          1.1%
spare cells, 84 groups of 2.30 um2      193.5        0.5%
left for the faster clock               about 287    0.7%
======================================  ===========  ======

The 287 um2 is about 2% of 1.4's 12,828 um2 of standard cells (22,588 less
the macros' 9,760), which is why sizing and buffering come after the swaps.
The spare area is the stage's figure at the first placement.

Spare cells. A stage of its own (``make spares``) runs after placement and
scan stitching and before the clock tree. It lays a grid of 11 columns by 12
rows over the core, 16.31 x 19.49 um a cell, and uses the 84 of its 132
points that stand clear of the macros, their halos and the staging column's
channel. Each group is laid out in two rows around its point. The placed
design is locked meanwhile, so legalization moves only the spares, each onto
the nearest free legal site. The stage fails when a spare ends more than
10 um from its point or inside a keep-out, and it writes the table of groups.

A group holds 16 RVT cells:

=========================  =====  ==================================
cell                       count  instances
=========================  =====  ==================================
``SDFHx1_ASAP7_75t_R``     4      ``spare_C_R_SDFHx1_0`` to ``_3``
``INVx2_ASAP7_75t_R``      2      ``spare_C_R_INVx2_0``, ``_1``
``BUFx2_ASAP7_75t_R``      1      ``spare_C_R_BUFx2_0``
``NAND2xp5_ASAP7_75t_R``   2      ``spare_C_R_NAND2xp5_0``, ``_1``
``NOR2xp33_ASAP7_75t_R``   2      ``spare_C_R_NOR2xp33_0``, ``_1``
``NOR3xp33_ASAP7_75t_R``   1      ``spare_C_R_NOR3xp33_0``
``AOI22xp5_ASAP7_75t_R``   1      ``spare_C_R_AOI22xp5_0``
``OAI22xp5_ASAP7_75t_R``   1      ``spare_C_R_OAI22xp5_0``
``XOR2xp5_ASAP7_75t_R``    1      ``spare_C_R_XOR2xp5_0``
``TIELOx1_ASAP7_75t_R``    1      ``spare_C_R_TIELOx1_0``, driving
                                  the net ``spare_C_R_tie``
=========================  =====  ==================================

``C`` and ``R`` are the group's column and row on the grid, so that a later
metal-only ECO and sign-off's frozen check find the spares by name.

* Four flops. Release 1.2 added three refill-link registers, and 1.3 a wait
  stage and a two-register tail, so either change needs three flops with a
  compare and their synchronous clears. Groups stand 16 to 20 um apart, too
  far to draw one change from two groups, so one group must remake either
  ECO of 1.2 or 1.3 alone, with a flop to spare.
* Tie cell. The group's tie-low cell drives every input of the group, the
  flops' clock, scan enable, scan input and data pins included. The spares
  never switch, load no clock tree, take no clock power and stay off the
  scan chains.
* Repair and the tree builder leave the spare gates and the tie nets alone
  (``dont_touch``). The flops stay free, since a ``dont_touch`` flop stops
  the tree builder.
* The project's own checks that count scan flops, unclocked registers or
  utilization find the spares by the name pattern and give the reason
  wherever they set them apart.

Floorplan, grid and clock tree. The 1.1 floorplan, pin, grid and clock-tree
scripts run and find what they need by query, with the two changes given
below. The spare stage and the swap stage are the new stages. The port
budgets count from the registers' mean clock arrival, to which the chip
balances its clock. The tree is therefore built to
1.4's mean register insertion within 10 ps at SS and at FF, and the clock
report fails outside that band:

=========  ======  =============  ================
clock      corner  1.4 mean, ps   band, ps
=========  ======  =============  ================
``clk``    SS      442.6          432.6 to 452.6
``clk``    FF      232.5          222.5 to 242.5
``tck``    SS      181.3          171.3 to 191.3
``tck``    FF      94.4           84.4 to 104.4
=========  ======  =============  ================

A new tree can move the mean by tens of picoseconds (the buffers' threshold
voltage alone moves a tree of this size by about 40 ps), and the chip's port
paths have only the 8 ps of hold uncertainty (design review, row K1). If the
faster clock cannot be closed within the band, the integration notes give
both releases' insertion delays, say that the chip's clock must be balanced
again, and drop the in-place claim. Any change that the faster clock calls
for (a keep-out, a placement density, a tree target) is made in those
scripts and recorded. Pins, pin order and the abstract stay equal to the
committed views, which sign-off's rebuilt check holds. Two changes were
needed on 2.0:

* Pins. The pin placer moved most pins on the 2.0 netlist, so the floorplan
  now places every pin from the committed pin order (``views/mfc_pins.csv``).
  The built abstract then equals ``views/mfc.lef``.
* Clock insertion. The builder's trees miss 1.4's insertion by tens of ps,
  and by different amounts on each netlist. The clock-tree script therefore
  sets each tree's root buffer and, where needed, a buffer between the port
  and the root (``CLK_ROOT_BUFFER``, ``CLK_ROOT_DELAY``, ``TCK_ROOT_BUFFER``,
  ``TCK_ROOT_DELAY``), all ``dont_touch``. They are chosen by swapping the
  cells on a routed layout in the open timer and reading the means. On the
  repaired netlist the builder's trees read 454.4 and 243.9 ps for ``clk``
  at SS and FF (with the ``BUFx3_ASAP7_75t_R`` ahead of its root that the
  first netlist needed) and 152.3 and 78.0 ps for ``tck``, against 442.6,
  232.5, 181.3 and 94.4. The ``clk`` tree now has a
  ``BUFx4f_ASAP7_75t_R`` root and nothing ahead of it, and the ``tck`` tree a
  ``BUFx2_ASAP7_75t_R`` root with a ``BUFx4f_ASAP7_75t_R`` ahead of it.

Routing. One M6 track stood over after the repair at the west face of the
lower get bank, where a strap and every east-west wire over the staging
column meet, and more overflow rounds did not remove it. The route
therefore goes on to detailed routing with up to 2 tracks of overflow after
the repair, and detailed routing must end with no violation.

Test. Sixteen chains within 2%, restitched from the 2.0 placement, with
shift at 100 MHz on both clocks and capture and MBIST at speed. Every flop
changes its place in the chains, so 1.4's scan patterns do not apply to a
2.0 die. Every gate-level run (scan shift, capture, MBIST within 50,000
cycles, resets with both link windows at 12 or more) is on the 2.0 final
netlist. The spare flops are on no chain.

Equivalence. Sign-off proves the 2.0 netlist equal to the RTL on main, which
is 1.4's with the three repairs. The release proof
of 1.1 against 1.0 stays with the 1.x commits, because 2.0's RTL differs from
1.0's by both functional changes as well as by the clock gates, so that proof
would fail by design.

Hand-off. ``make handoff`` writes the views of 2.0 into
``build/mfc/handoff/`` from the final layout: the GDS, the netlists, the SPEF,
the abstract and the pin order (both equal to 1.4's), Liberty by mode and
corner, each mode's SDC for both grades, and a spare table,
``mfc_spares.csv``, with each group's location and cells. The test
description of 2.0 gives its chains from the final netlist, the TAP
instructions and the BIST procedure. The integration notes say that 2.0
replaces 1.4 in place, with the same function, pins, abstract and clock
insertion, and that 1.4's scan patterns do not apply.

Targets. ``make spares`` and ``make swap`` run the new stages and
``make final`` the whole layout. ``make signoff`` writes the hand-off views,
runs ``mfc`` and ``mfc_1067`` side by side on the one layout and then the
own checks. One
release run from a clean checkout (``make signoff SIGNOFF_FLAGS=--release``)
must meet:

=================  ==========================================================
target             requirement
=================  ==========================================================
sign-off           SIGNOFF PASS for ``mfc`` and ``mfc_1067``, every own check
                   passing on the 2.0 layout
setup at SS        at least +50 ps in func, capture and bist at 1,066.7 MHz
hold at FF         at least +5 ps in sign-off's own figure (1.4 had +9.3 ps)
workload power     at most 82.0 mW at 933 MHz and 93.7 mW at 1,066.7 MHz
static drop        at most 2.4% on each rail at both grades
utilization        53 to 55% on the frozen outline
clock insertion    ``clk`` and ``tck`` means within 10 ps of 1.4's at SS and FF
SLVT share         at most 32% of the cells
spare cells        84 groups of 16 cells, none in a halo or the channel
the rest           every other target of 1.4 held
=================  ==========================================================

At 1,066.7 MHz the drop binds before the power goal. On 1.4 the drop on
``VDD`` rose from 1.97% to 2.25% as the workload went from 76.41 to
87.19 mW, about 0.026% a mW, so 2.4% is reached near 93 mW, below the
93.7 mW goal (design review, row K4). We expect about 88 mW.

Release 2.0: RTL repairs
------------------------

Three faults of the folded RTL were found after the first layout of 2.0,
each against the interface note or IEEE 1149.1. The lock no longer holds
``rtl/`` and ``tb/``, so 2.0 takes the repairs in its RTL, and its layout is
built again from synthesis.

* Proxy write. A write to PROXY_CMD0 to PROXY_CMD3 while the earlier proxy
  command waited for the queue was held with ``ahb_hreadyout`` low until that
  command was enqueued. With CONFIG bit 0 clear and the queue full the hold
  never ended, and the write that would have freed the queue could only come
  over the same bus. Such a write now gets the two-cycle ERROR response and
  changes nothing, and software reads PROXY_STATUS before the next proxy
  command. The bus state machine loses its hold state.
* Request credits. The request stage took a transfer only while its credits
  covered every waiting request and two more. That bounds the TLB invalidate
  window at edge ``D + 5``, but a ring stop that grants a single credit never
  saw a request. The stage now takes a transfer while its credits, one
  returned in that cycle included, cover every waiting request and each
  transfer taken in the cycle. With one spare credit and transfers offered in
  both directions, the direction whose turn it is goes first. A waiting
  request still never waits for a credit and leaves within two cycles, so the
  window stays at ``D + 5`` for any pool. No other count is reserved ahead:
  a put data beat leaves whenever a data credit is held, and the tracker
  slots and the put path's read queue are internal.
* Test mode. Test mode was the compare of the four instruction flops with
  SCAN_MODE, buffered straight to the collars and the reset synchronizer's
  bypass. An instruction change whose bits pass through ``1000`` on their
  skew (``1001`` to ``1010``, ``0001`` to ``1010``, a TAP reset from ``1010``
  or ``1100``) could pulse it while ``clk`` runs, and drop a macro write or
  return a collar's bypass register for a read. Test mode is now a flop of
  its own on the falling edge of ``tck``, loaded at Update-IR and cleared by
  ``trst_n`` and Test-Logic-Reset. The other levels from the TAP into
  ``clk``, the TAP reset and the MBIST run bit, already leave flops.

The proxy rule is the only change that software sees. The ports, pins,
abstract and timing budgets stay those of 1.4, so 2.0 still replaces 1.4 in
place, with that one difference in the register rules.

Layout. 2.0 was never released, so we lay it out again with the same flow
rather than by a metal-only ECO on the first layout. The repairs touch the
bus state machine, the request stage's arbitration and one TAP flop, and a
new base keeps all 84 spare groups free for later ECOs. The flow's stages, settings and the
targets of Release 2.0 stand, with two changes. The clock trees of the new
netlist came out at other insertions than the first layout's, so the root
cells are chosen again (the Clock insertion item of Release 2.0 above). And
sign-off read hold at SS 9.7 ps harsher than the flow on one input port,
``ahb_hwdata[5]``, into the SLB registers (+3.6 ps against the +5 ps goal),
because it counts the port budget from the mean arrival in its own
extraction. The ECO stage now puts a buffer after the buffer of each port in
``HOLD_PORT_PADS``, that one alone, whose paths kept +85 ps of setup at
937.5 ps. The release run of the repaired layout (commit ``6f4cab1``) gave
SIGNOFF PASS at both grades, with +64.1 ps of setup at 1,066.7 MHz and
+8.0 ps of hold.

Checks. The bench adds a proxy write against a full queue with dispatch off,
which must end with ERROR within a few wait states, and ring stops with one,
two and three request credits, returned after four to seven cycles, under
which gets, puts and a TLB invalidate must complete with the invalidate
window held and, with one credit, the directions alternate. Both fail on the
RTL before the repair. No simulation without delays shows a glitch on test
mode, so sign-off's crossings check runs once more with the case analysis on test
mode taken off (``make check-test-mode``, configuration
``signoff/mfc_test_mode.toml``). There the test-mode level must leave one
flop, ``u_tap.scan_mode``, listed as static. On the first 2.0 layout the
check fails, since the level leaves the decode of the instruction register.

Two more changes came with the new layout. The bench's ring stop and table
walker checked their discard window on a link fall before the checks were
on, so a gate-level run from a random start could fail before the resets had
acted, as the first release run of 2.0 did on the synthesized netlist. They
still discard, but check the window only for falls after the checks are
on. On the new layout one chain leaves ``clk`` from a collar's bypass
registers, so its lockup latch sits behind that collar's gate, which func
and bist hold closed, and the clock report now allows such a latch as it
allows the registers there.
