Tomar-MFC interface
===================

Tomar-MFC is the memory flow controller of one tile. It moves data between the
tile's 256 KB local store and the chip fabric for queued get and put commands.
A get reads fabric memory and writes the local store. A put reads the local
store and writes fabric memory. This note gives what is seen at the ports and
registers, and is the reference for the testbench and the reference model.

All signals are active high unless their name ends in ``_n`` or ``n``. Every
interface but the TAP is synchronous to ``clk``. Every output comes straight
from a register and every input goes straight into one.

Conventions
-----------

* A valid/ready handshake completes at a rising edge of ``clk`` at which both
  are high. Valid and the payload stay stable until then. Ready may depend on
  nothing but the block's own state.
* Bytes are little-endian. Byte ``i`` of a 16-byte line is bits
  ``8*i+7:8*i`` of a 128-bit data word, and local-store byte address ``A`` is
  byte ``A mod 16`` of line ``A / 16``.
* ``N`` is the sizing parameter ``OUTSTANDING`` (24). Each direction has
  ``N + 4`` tracker slots, numbered from 0, and up to ``N + 4`` = 28
  transfers on the fabric in each direction.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================  ===  =====  ============================================================
port              dir  width  function
================  ===  =====  ============================================================
``clk``           in   1      block clock, 933 MHz
``rst_n``         in   1      functional reset, asynchronous, active low
``tck``           in   1      TAP clock, 25 MHz, asynchronous to ``clk``
``trst_n``        in   1      TAP reset, asynchronous, active low
``tms``           in   1      TAP mode select
``tdi``           in   1      TAP data in
``tdo``           out  1      TAP data out, changes on the falling edge of ``tck``
``scan_en``       in   1      scan shift enable
``scan_in``       in   16     scan chain inputs
``scan_out``      out  16     scan chain outputs
================  ===  =====  ============================================================

Command port (west)
~~~~~~~~~~~~~~~~~~~

================  ===  =====  ====================================
port              dir  width  function
================  ===  =====  ====================================
``cmd_valid``     in   1      a command is offered
``cmd_ready``     out  1      the block takes a command
``cmd_data``      in   128    the command word
================  ===  =====  ====================================

Local-store ports (west)
~~~~~~~~~~~~~~~~~~~~~~~~

====================  ===  =====  ===========================================
port                  dir  width  function
====================  ===  =====  ===========================================
``ls_rd_req_valid``   out  1      read request
``ls_rd_req_ready``   in   1      the local store takes the read
``ls_rd_req_addr``    out  14     line address
``ls_rd_rsp_valid``   in   1      read data is present
``ls_rd_rsp_data``    in   128    read data
``ls_wr_valid``       out  1      write request
``ls_wr_ready``       in   1      the local store takes the write
``ls_wr_addr``        out  14     line address
``ls_wr_data``        out  128    write data
``ls_wr_mask``        out  16     byte enables, bit ``i`` for byte ``i``
====================  ===  =====  ===========================================

A read accepted at edge ``t`` returns its data with ``ls_rd_rsp_valid`` high
at edge ``t + 2``, exactly. Responses come in request order and are never
refused. A write accepted at an edge updates the bytes whose mask bits are set.

Fabric port (east)
~~~~~~~~~~~~~~~~~~

=====================  ===  =====  ==========================================================
port                   dir  width  function
=====================  ===  =====  ==========================================================
``fab_link_up``        out  1      the block is out of reset and clean
``fab_req_valid``      out  1      request, one cycle, uses one request credit
``fab_req_write``      out  1      1 for a put (write to fabric memory), 0 for a get
``fab_req_addr``       out  64     real byte address
``fab_req_len``        out  8      length in bytes, 1 to 128
``fab_req_tag``        out  7      bit 6 direction (1 put), bits 5:0 tracker slot
``fab_req_credit``     in   1      one request credit returned
``fab_wd_valid``       out  1      put data beat, one cycle, uses one data credit
``fab_wd_tag``         out  7      the transfer's tag
``fab_wd_beat``        out  3      beat index within the 128-byte block
``fab_wd_data``        out  128    data
``fab_wd_strb``        out  16     byte strobes
``fab_wd_last``        out  1      last beat of the transfer
``fab_wd_credit``      in   1      one data credit returned
``fab_rsp_valid``      in   1      get data beat
``fab_rsp_tag``        in   7      the transfer's tag
``fab_rsp_beat``       in   3      beat index within the 128-byte block
``fab_rsp_data``       in   128    data
``fab_rsp_err``        in   1      the beat could not be read
``fab_ack_valid``      in   1      put acknowledgement
``fab_ack_tag``        in   7      the transfer's tag
``fab_ack_err``        in   1      the write failed
=====================  ===  =====  ==========================================================

Refill port (south)
~~~~~~~~~~~~~~~~~~~

=====================  ===  =====  ================================================
port                   dir  width  function
=====================  ===  =====  ================================================
``rfl_link_up``        out  1      the block is out of reset and takes responses
``rfl_req_valid``      out  1      translation request
``rfl_req_ready``      in   1      the table walker takes it
``rfl_req_vsid``       out  40     virtual segment
``rfl_req_page``       out  16     page within the segment (EA bits 27:12)
``rfl_rsp_valid``      in   1      translation response
``rfl_rsp_ready``      out  1      the block takes it
``rfl_rsp_vsid``       in   40     the request's VSID, echoed
``rfl_rsp_page``       in   16     the request's page, echoed
``rfl_rsp_rpn``        in   52     real page number
``rfl_rsp_perm``       in   2      bit 0 read allowed (gets), bit 1 write allowed (puts)
``rfl_rsp_fault``      in   1      no translation exists
=====================  ===  =====  ================================================

AHB-Lite slave (north)
~~~~~~~~~~~~~~~~~~~~~~

=====================  ===  =====  ===========================================
port                   dir  width  function
=====================  ===  =====  ===========================================
``ahb_hresetn``        in   1      bus reset, synchronous to ``clk``, active low
``ahb_hsel``           in   1      slave select
``ahb_haddr``          in   32     address, bits 11:0 decoded
``ahb_htrans``         in   2      transfer type
``ahb_hwrite``         in   1      write
``ahb_hsize``          in   3      size, only 2 (word) is legal
``ahb_hwdata``         in   32     write data
``ahb_hready``         in   1      the bus is ready
``ahb_hreadyout``      out  1      this slave is ready
``ahb_hrdata``         out  32     read data
``ahb_hresp``          out  1      1 for ERROR
=====================  ===  =====  ===========================================

Commands
--------

A command is one 128-bit word, taken from the command port or written to the
proxy registers.

==========  ==============================================================
bits        field
==========  ==============================================================
0           direction: 0 get, 1 put
1           list
2           fence
3           barrier
8:4         tag group, 0 to 31
15:9        ignored
30:16       size in bytes (plain) or list length in bytes (list)
31          ignored
49:32       local-store byte address (``LSA``)
63:50       ignored
127:64      effective address (``EA``), plain command
127:96      upper 32 bits of every element's EA, list command
81:64       local-store byte address of the list, list command
==========  ==============================================================

A plain command is legal when one of these holds:

* size is 1, 2, 4 or 8, both ``LSA`` and ``EA`` are aligned to the size, and
  ``LSA[3:0] = EA[3:0]``;
* size is a multiple of 16 from 16 to 16384, and ``LSA[3:0] = EA[3:0] = 0``.

A plain command whose bytes cross EA 2^64 must not be issued. The block
does not check it, and its outcome is undefined.

A list command is legal when its length is a multiple of 8 from 8 to 16384
and its list address is a multiple of 8. A list holds ``length / 8``
elements of 8 bytes each. Element bits 31:0 are EA bits 31:0, bits 46:32 are
the size, and bits 63:47 are ignored. Elements are read in address order and
the element at the lower address is the lower half of a local-store line.

Element ``k`` moves data at ``EA = {command EA[63:32], element[31:0]}`` and
at ``LSA_k = {R_k[17:4], EA[3:0]}``, where ``R_0`` is the command's ``LSA`` and
``R_(k+1)`` is ``LSA_k + size_k`` rounded up to a multiple of 16. Each
element must meet the size and alignment rules of a plain command. An
element whose EA[31:0] plus its size carries into EA[32] must not be issued.
The block does not check it, and its outcome is undefined. Local-store
addresses wrap at 256 KB.

A command that breaks a rule, or whose segment misses the SLB, completes with
an error and moves no data. A list element that breaks a rule, misses the SLB
or faults ends its command with an error: earlier elements and transfers
complete normally and no later element is read. A fabric error, an
acknowledgement error, a refill fault or a permission error also ends the
command with an error once its issued transfers have completed. A get beat
with ``fab_rsp_err`` set is not written to the local store. After a fabric or
acknowledgement error, the command's remaining transfers are still requested,
and it completes with the error once all of them have completed. The bytes
of its later transfers are then undetermined.

Ordering
~~~~~~~~

Commands are unordered except by their flags, and each tag group is ordered
on its own. Commands of one direction start in enqueue order unless one is
held.

* A fenced command starts only after every earlier command of its tag group,
  of either direction, has completed.
* A barrier command starts like a fenced one and also holds every later
  command of its tag group, of either direction, until it completes.
* A held command also holds every later command of its own direction.

A command has started when its direction's context takes it from the queue.
The head of a direction is the oldest command that no context has taken, and
the fence and barrier rules are checked when the context takes it, which is
enough because older commands can only complete. A context holds one command
at a time, so commands of one direction start in enqueue order. Transfers of one command are requested in address order and may
complete in any order. The age of queued commands is tracked exactly, so it
never wraps, however long a command stays in the queue.

Completion
~~~~~~~~~~

A get completes when the local store has accepted its last beat. A put
completes when the acknowledgement of its last transfer has arrived. A
command that ends with an error completes when its issued transfers have
completed. A completed command leaves the queue and is counted out of its tag
group in the same cycle.

Translation
-----------

The SLB has eight entries, written over AHB-Lite, each with a valid bit, an
ESID (EA bits 63:28) and a 40-bit VSID. The lowest-numbered valid entry whose
ESID equals EA bits 63:28 gives the VSID. Software changes an entry only while
no command that uses it is in flight.

The TLB holds 256 translations of 4 KB pages in 64 sets of four ways, indexed
by EA bits 17:12 and tagged with the VSID and EA bits 27:18. The real address
is ``{RPN, EA[11:0]}``. A get needs permission bit 0 and a put bit 1. A refill
takes an invalid way of its set if there is one, and otherwise the choice is
free.

On a miss the block sends one refill request with the VSID and EA bits 27:12
and waits for the response. Only one refill is outstanding at a time. A
stale refill (see below) stays outstanding until its response is taken, so no
other refill is requested before then. A response whose VSID and page equal
those of the outstanding refill is taken: with ``rfl_rsp_fault`` clear it is
written into the TLB and the command replays, with it set the command ends
with an error. Any other response is taken and dropped. ``rfl_rsp_ready`` is
high whenever no refill response is being written, including while no refill
is outstanding. It is low for the five cycles after a response is taken for an
install, also when an invalidate then cancels the install. A response that is
dropped or faults does not lower it.

``rfl_link_up`` is low from the functional reset until the block is clean. The
table walker must discard every response that it owes from before the reset
while ``rfl_link_up`` is low. The block sends no request and takes no response
while it is low.

A write to ``TLB_INVALIDATE`` invalidates every entry. Let edge ``D`` be the
rising edge of ``clk`` that ends the write's data phase. A request seen on
``fab_req_*`` at edge ``D + 4`` or earlier may use a translation from before
the write, and every request seen at edge ``D + 5`` or later uses newer
translations. The four edges cover the registered invalidate, a transfer
handed to the request stage in that cycle, and up to two requests that wait
there for their turn. The request stage takes a transfer only while its
credits, one returned in that cycle included, cover every waiting request and
each transfer that it takes in the cycle, so no request waits there for a
credit. A lookup in flight is repeated, a refill outstanding at the
time is marked stale so that its response is dropped and the miss is
requested again, and a refill being written at the time is not installed.
``TLB_STATUS`` bit 0 rises once every transfer requested under an older
translation has completed. With nothing in flight it reads 0 in reads whose
address phase is at edge ``D + 4`` or earlier.

* A refill response taken in the cycle of an invalidate's data phase is not
  installed, even with ``rfl_rsp_fault`` set, which then does not end the
  command, and the miss is requested again.
* A refill request first offered at edge ``D + 1`` may or may not be marked
  stale.
* After a stale refill, the new request for the same miss waits until the
  stale response has been taken, because the echo cannot tell the two apart.
* A transfer waiting in a context's transfer register when the invalidate
  acts is dropped and replayed from the context's position.
* A plain command that crosses into a segment that misses the SLB ends with
  an error at that page crossing, after its earlier transfers.

Fabric transfers
----------------

A command is cut into transfers that each lie within one aligned 128-byte
block of EA. A transfer covers the 16-byte lines from ``EA[6:4]`` of its first
byte to ``EA[6:4]`` of its last, and each line is one beat with that beat
index. A 4 KB page crossing starts a new lookup.

* Requests need a request credit. The counter starts at zero after reset and
  counts ``fab_req_credit`` pulses. A credit returned in a cycle can be used
  from the next cycle on. No credit is held back: with any pool of one or
  more request credits a request leaves whenever a credit is held and a
  transfer is ready.
* Put data beats need a data credit each, counted the same way. The beats of
  one put transfer are sent in ascending beat order after its request, with
  ``fab_wd_last`` on the highest, and the transfers' data is sent in request
  order without interleaving. Strobes mark the bytes of the command. A put
  is acknowledged only after its last beat, so a ring stop that returns data
  credits only with the acknowledgement must grant at least eight.
* Get data beats arrive in any order within and across transfers, without
  back-pressure. Their data is the whole line; only the command's bytes are
  written to the local store.
* A put acknowledgement arrives only after the transfer's last data beat has
  been sent.
* These returns are protocol errors, which are ignored and set
  ``FABRIC_STATUS`` bit 1: a beat or acknowledgement whose tag has no
  outstanding transfer, a second beat of one index, a beat whose index lies
  outside its transfer's lines, and a get beat whose tag has bit 6 set or an
  acknowledgement whose tag has bit 6 clear. A return for a slot in the cycle
  that the slot is freed is such a return, because a freed slot is reused
  from the next cycle on.

``fab_link_up`` is low from the functional reset until the block is clean.
After an ``rst_n`` it rises at the eighth ``clk`` edge after the first edge
that samples ``rst_n`` high.
After every functional reset, whether ``rst_n`` or an MBIST hold caused it,
it stays low for at least the minimum reset length plus four cycles (12
cycles), and the ring stop must finish discarding within that time.
``rfl_link_up`` rises at the same edge and also stays low for at least 12
cycles after every functional reset, and the table walker must finish
discarding within that time. Earlier releases gave shorter windows:

=======  =====================  =========================  ===========================
release  minimum ``rst_n``      ``rst_n`` seen one edge    MBIST start that ``trst_n``
                                short                      ends at once
=======  =====================  =========================  ===========================
1.1      11 (fab), 9 (rfl)      10, 8                      8, 6
1.2      12, 12                 11, 11                     9, 9
1.3      13, 13                 12, 12                     12, 12
=======  =====================  =========================  ===========================

While ``fab_link_up`` is low the
block ignores ``fab_rsp_*``, ``fab_ack_*`` and both credit inputs, and the
ring stop discards the block's partial transfers and every return that it
owes. After it rises the ring stop returns its full credit counts.

Registers
---------

Every transfer to the AHB-Lite slave takes one wait state, because the address
decode and the read multiplexer sit between registers. The slave decodes
``ahb_haddr[11:2]`` and takes only word transfers. An unmapped address, a size
other than a word, and every transfer while the functional logic is in reset
(or MBIST runs) get a two-cycle ERROR response and change nothing. An ERROR
follows the wait state: one cycle with ``ahb_hreadyout`` low and OKAY, then
the two ERROR cycles. Reads of a write-only register return 0. A write to a
read-only register gets OKAY and changes nothing.

==========  ===============  ======  ===========  ===============================================
offset      name             access  reset        contents
==========  ===============  ======  ===========  ===============================================
0x000       PROXY_CMD0       RW      0            command bits 31:0
0x004       PROXY_CMD1       RW      0            command bits 63:32
0x008       PROXY_CMD2       RW      0            command bits 95:64
0x00C       PROXY_CMD3       RW      0            command bits 127:96; a write also enqueues
0x010       PROXY_STATUS     RO      0            bit 0: the proxy command waits for the queue
0x020       TAG_COMPLETE     RO      0xFFFFFFFF   bit g: group g has no incomplete command
0x024       TAG_ERROR        W1C     0            bit g: a command of group g ended with an error
0x028       QUEUE_STATUS     RO      see text     bits 6:0 free queue slots; 13:8 free get slots; 21:16 free put slots
0x02C       CONFIG           RW      1            bit 0: dispatch enabled
0x030       TLB_INVALIDATE   WO      0            bit 0 written as 1 invalidates the TLB
0x034       TLB_STATUS       RO      1            bit 0: no transfer under an old translation; bit 1: refill outstanding
0x038       FABRIC_STATUS    RO/W1C  0            bit 0: ``fab_link_up``; bit 1 (W1C): protocol error
0x03C       ID               RO      0x4D464300   bits 7:0 hold ``N``
0x080+4g    TAG_COUNT[g]     RO      0            bits 6:0: incomplete commands of group g
0x100+16i   SLB_ESID_LO[i]   RW      0            ESID bits 31:0
0x104+16i   SLB_ESID_HI[i]   RW      0            bits 3:0 ESID bits 35:32; bit 31 valid
0x108+16i   SLB_VSID_LO[i]   RW      0            VSID bits 31:0
0x10C+16i   SLB_VSID_HI[i]   RW      0            bits 7:0 VSID bits 39:32
==========  ===============  ======  ===========  ===============================================

Bits not listed read 0 and ignore writes. A clear of a ``TAG_ERROR`` or
``FABRIC_STATUS`` bit that meets a new error in the same cycle leaves the bit
set.

``QUEUE_STATUS`` reads 64 free queue slots and ``N + 4`` free slots in each
direction when the block is idle. A get slot is freed once all its beats
have drained, errored ones included. A write to PROXY_CMD0 to PROXY_CMD3 while
PROXY_STATUS bit 0 is set gets the two-cycle ERROR response and changes
nothing, so no transfer waits on the queue. The slave reads the flag in the
write's wait state, and software reads PROXY_STATUS until bit 0 is clear
before it writes the next proxy command. While CONFIG bit 0 is clear no
command starts; commands already started run to completion.

The command port takes a command only while a queue slot is free for it
beyond those that its earlier commands and a waiting proxy command will use.
A command taken at the port therefore enters the queue, and it is counted in
``TAG_COUNT`` in reads whose address phase is at the third edge after its
handshake or later. The proxy command takes a slot only beyond
those of the port's commands, and it waits while the queue is full. It is
counted once it has been enqueued, in reads whose address phase is at the
second edge after its PROXY_CMD3 write or later when the queue has room,
while ``TAG_COMPLETE`` shows its group incomplete from the PROXY_CMD3 write
on. It is younger than every command that the port took before the edge that
ends its PROXY_CMD3 write, and its order against commands that the port takes
from that edge on is free.

Where requests meet
-------------------

==================================================  =======================================================================
case                                                outcome
==================================================  =======================================================================
command port and proxy enqueue in one cycle         one is taken; the other waits one cycle, and the two alternate while both wait; the first taken is older; with the queue full, a waiting proxy command takes each freed slot before the port
five updates to one tag-group counter in a cycle    all apply: the count moves by enqueues minus completions
list fetch against put data on the read port        a list read wins while its context holds fewer than eight elements, put data otherwise
refill write, invalidate and lookup on one set      the invalidate wins and the refill is not installed; a lookup meeting the refill's read-modify-write waits for it and sees the new entry
bank write against drain read                       the write wins; the drain reads a bank only in a cycle in which it is not written, and takes a beat straight from the write register when it can
credit return against request in one cycle          the request uses a credit held before the cycle; the returned credit counts from the next cycle
fabric return for a slot in the cycle it is freed   the return is a protocol error, ignored and flagged
TLB invalidate against a transfer request           requests from edge ``D + 5`` on use only newer translations (see Translation)
two completions of one queue slot                   impossible: a slot completes once and is free from the next cycle
==================================================  =======================================================================

Plain commands move one beat a cycle in each direction. List reads and put
data share the one local-store read port, so a put list whose elements are
``e`` beats long moves at most ``2e/(2e + 1)`` beats a cycle (16/17 for
128-byte elements), and a get list's element reads take read-port cycles
from put data beside it.

Resets
------

Each reset acts on its own domain and leaves the others running. No port takes
a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 18 34 34

   * - reset
     - minimum length
     - resets
     - seen at the ports
   * - ``rst_n``
     - 8 ``clk`` cycles
     - queue, tag groups, SLB, TLB, contexts, tracker, staging control, proxy and status registers
     - ``cmd_ready``, ``ls_*`` valids, ``fab_req_valid``, ``fab_wd_valid``, ``rfl_req_valid`` low; ``fab_link_up`` and ``rfl_link_up`` low; AHB-Lite answers ERROR
   * - ``ahb_hresetn``
     - 1 ``clk`` cycle
     - the AHB-Lite bus interface
     - ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY
   * - ``trst_n``
     - 2 ``tck`` and 8 ``clk`` cycles
     - TAP, instruction register (IDCODE), test mode, MBIST control, MBIST engine and status
     - test mode off, MBIST stopped and its status cleared

``rst_n`` is synchronized on both edges by two ``clk`` flip-flops, so the
functional logic enters reset three or four cycles after ``rst_n`` falls and
leaves it three or four cycles after it rises (the synchronizer and one
register that starts each unit's reset tree). Every functional register,
ready and link outputs included, is reset at the same edge. A transfer that
completes at the ports before the synchronized reset acts is taken and then
lost with the rest of the state. A local-store read response owed from before
the reset is ignored. ``cmd_ready`` and ``ahb_hreadyout`` work in the first
cycle after the reset ends. An MBIST hold resets the same logic, and the
functional reset then stays on two ``clk`` cycles after the hold ends (its
tail), so that a hold that a TAP reset cuts short still leaves the links low
for their window. The TAP is also reset by five ``tck`` cycles with
``tms`` high.

``ahb_hresetn`` is sampled at the rising edge of ``clk``. The slave drives
``ahb_hreadyout`` high and ``ahb_hresp`` OKAY from the first edge that samples
it low, so a one-cycle bus reset is seen at the outputs, and its state is
reset at the next edge. A write whose data phase ends at the edge that first
samples ``ahb_hresetn`` low takes effect. A transfer whose wait state the bus
reset cuts has no effect.

Power-up
~~~~~~~~

The TAP has no power-on reset. Its controller state, its instruction
register, the MBIST run bit and the test-mode flop start with arbitrary
values. Until the TAP is reset, the block may be in test mode, in which ``rst_n`` bypasses its synchronizer and every SRAM is
replaced by its collar's bypass register, or MBIST may be running and holding
the functional logic in reset. No output is defined in either case, and
``rst_n`` alone cannot define them.

The chip must therefore reset the TAP at power-up and keep ``rst_n`` asserted
for its minimum length after the TAP reset has ended. Either of these resets
the TAP:

* ``trst_n`` asserted for 2 ``tck`` and 8 ``clk`` cycles, whichever is
  longer, with both clocks running. The controller and the instruction
  register are reset asynchronously, the MBIST run bit is cleared at a falling
  edge of ``tck`` during the reset, and the reset reaches the MBIST engine
  through a two-flop synchronizer on ``clk``.
* ``tms`` held high for five rising edges of ``tck`` with ``trst_n`` high. The
  instruction register takes IDCODE and the run bit clears at the falling
  edge that follows, and ``clk`` must then run for 8 cycles.

A chip that ties ``trst_n`` high must use ``tms``. Note that a four-state
simulation from X reaches a known TAP state only through ``trst_n``, because
the controller's next state stays unknown under ``tms`` alone.

Test access
-----------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
``0001``. Instructions not in the table select BYPASS.

==========  =============  ======================================================================
code        instruction    data register
==========  =============  ======================================================================
``0001``    IDCODE         32 bits, ``0x4D464301``; selected after reset
``1000``    SCAN_MODE      BYPASS; test mode is on while this instruction is current (see below)
``1001``    MBIST_CTRL     1 bit: run
``1010``    MBIST_STATUS   11 bits, captured: bit 0 done, bits 10:1 fail of each macro
``1111``    BYPASS         1 bit
==========  =============  ======================================================================

MBIST runs March C- on all ten macros at once. To run it:

1. Scan IR with MBIST_CTRL and DR with 1. At Update-DR the run bit is set.
2. The functional logic is held in reset from then on, so the ports close and
   ``fab_link_up`` falls. Then the macros are switched to the engine and
   tested through both ports.
3. Scan IR with MBIST_STATUS and DR until bit 0 (done) reads 1. Bits 10:1 are
   the fail flags in macro order: queue 0 and 1, list 0 and 1, TLB tags, TLB
   translations, get staging banks 0 and 1, put staging banks 0 and 1.
4. Scan MBIST_CTRL with 0 to release the functional logic, which then starts
   as after ``rst_n``. The hold ends four ``clk`` cycles after the engine
   stops and the reset's tail two cycles later.

Seen at the ports, the hold acts at the fifth ``clk`` edge after the Update-DR
that sets the run bit, and the functional logic leaves reset at the eleventh
edge after the Update-DR that clears it (one edge later where the synchronizer
resolves late).

MBIST ends within 50,000 ``clk`` cycles of the Update-DR. Its status holds
until the TAP is reset or the run bit is set again. ``rst_n`` does not clear it.

Test mode is a flop of its own on the falling edge of ``tck``. It takes
whether the new instruction is SCAN_MODE at the Update-IR edge that loads the
instruction register, and it clears with ``trst_n`` and in Test-Logic-Reset.
It therefore changes only when SCAN_MODE is entered or left, without glitches,
and every other instruction change, such as those of the MBIST procedure,
leaves it steady while ``clk`` runs.

In test mode the reset synchronizer is bypassed (``rst_n`` acts directly)
and each SRAM is bypassed by its collar, which returns its registered write data combined with its address and
control inputs, so the logic on both sides of every macro is observed by scan.
The sixteen chains run from ``scan_in[i]`` to ``scan_out[i]`` and are shifted
with ``scan_en`` high and ``clk`` and ``tck`` at 100 MHz from one source. The
scan flop has only an inverted output, so a chain inverts where it holds an
odd count of inverting stages. The stitcher writes each chain's order and
length with the layout (``scan_chains.txt``), and ``scripts/scan_chains.py``
traces each chain's polarity in the final netlist. On the frozen outline the
chains hold 1,092 or 1,093 flops, and eleven of them invert.
