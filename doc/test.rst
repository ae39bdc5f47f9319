Tomar-MFC test description
==========================

Tomar-MFC is tested through full scan, a March C- memory BIST of its ten SRAM
macros and an IEEE 1149.1 TAP that controls both. The final netlist of
release 2.0 holds 17,495 functional registers, as release 1.4 did (the
repairs take one register out of the bus state machine and add the test-mode
flop). 17,483 of them are scan flops (``SDFHx1_ASAP7_75t_R``) in sixteen
chains, and two lockup latches (``DLLx1_ASAP7_75t_R``) stand where a chain
passes between ``clk`` and ``tck``. The other 12 registers are on ``tck`` and stay off the
chains: the TAP controller's state and its reset flop, the instruction
register, the test-mode flop, the MBIST run bit and the falling-edge TDO
flop. They hold the TAP state and the test mode while the chains shift.

The netlist also holds 336 spare flops, four in each of the 84 spare groups
(plan, Release 2.0: base respin with spare cells). They are on no chain.
Their clock, data, scan-enable and scan inputs are tied low, and their
outputs drive nothing, so no test sees them. A metal-only ECO that uses one
stitches it into a chain (Tomar-MFC integration notes, Spare cells).

Release 2.0 is laid out again from synthesis and its chains are stitched
again from its own placement, so every flop changes its place in the chains.
The scan patterns of release 1.4, or of any 1.x release, do not apply to a
2.0 die. The chains below are 2.0's.

Ports and reset lengths are given in the interface note (Tomar-MFC
interface, Test access and Resets). Every figure below is from the final
netlist and layout of release 2.0, judged by the release run of 2.0 (commit
``6f4cab1``, run record Release 2.0: RTL repairs), unless another run is
named.

Test mode
---------

Test mode is on while SCAN_MODE is the current TAP instruction. It is a flop
of its own on the falling edge of ``tck``, loaded at Update-IR and cleared by
the TAP resets, so it changes only when SCAN_MODE is entered or left. It does
two things:

* The functional reset bypasses its synchronizer. ``rst_n`` reaches every
  functional register directly, through ``u_reset_sync.u_bypass_gate``.
* Each SRAM collar holds the functional enables of its macro off and returns
  the collar's bypass register in place of the macro's read data. The bypass
  register takes the write data XOR-ed with the macro's address and enable
  inputs, in every cycle in which a functional enable is set, so scan
  observes the address and control logic of each macro as well as its data.

A collar's engine select is itself a scan flop,
so a pattern that loads it with 1 hands the macro to the MBIST command
register of that collar instead. With it at 0 the macro is neither read nor
written during shift or capture.

To enter test mode:

1. Reset the TAP (see TAP reset below).
2. Scan the instruction register with ``1000`` (SCAN_MODE). Test mode turns
   on at the falling edge of ``tck`` in Update-IR.
3. Take the TAP to Run-Test/Idle and keep ``tms`` low from then on.

Test mode enters the ``clk`` domain without a synchronizer, so SCAN_MODE
must be entered and left only between scan loads, with ``clk`` stopped. Other
instruction changes leave test mode steady and may be made with ``clk``
running, as the MBIST procedure does. The gate-level runs keep ``clk`` low
during every TAP access.

To leave test mode, reset the TAP and then apply ``rst_n`` for its minimum
length. The TAP reset also clears the MBIST engine, whose state, done flag and
status are scan flops and hold whatever the last load left. Loading any other
instruction leaves test mode as well, but leaves the MBIST status as scan
left it.

Clock gates
-----------

Release 1.1 gates 12,964 of the 17,489 registers behind 336 clock gates (the
plan, Clock gating). Every gate's test enable is ``scan_en``. In shift every
gate is therefore open and the chains shift exactly as without gates; a
chain passes between gated and free branches of ``clk`` with no lockup
latch. In capture each gate follows its functional enable, computed from the
loaded state, so a register behind a gate whose enable is low keeps its
loaded value, and the capture also tests the enable logic. A pattern must
predict that. The gated registers stay scan flops on the sixteen chains.

Scan protocol
-------------

Shift runs ``clk`` and ``tck`` at 100 MHz from one source, rising together,
with ``scan_en`` high. A load of the longest chain takes
1,093 shifts at 10 ns each, and the unload of one
pattern overlaps the load of the next.

Launch and capture are two ``clk`` pulses one at-speed period apart with
``scan_en`` low: 1.072 ns at 933 MHz and 0.9375 ns at 1,066.7 MHz, the speed
grade that the chip runs (plan, Release 1.4: the 8,533 MT/s speed grade). The
capture constraints of each grade (``mfc_capture_933.sdc``,
``mfc_capture_1067.sdc``) time the capture at that period. ``scan_en`` changes only in dead cycles between the last shift and the
launch pulse, and its buffer tree must settle within one shift cycle (10 ns),
because the constraints hold it constant at speed. In shift it is timed
into the clock gates' test pins against its 4 ns budget. In the capture mode the two clocks are asynchronous and the paths
between them are only bounded, not timed, so a pattern must not launch on one
clock and capture on the other.

=================  ========  ========  ================================================
input              shift     capture   note
=================  ========  ========  ================================================
``scan_en``        1         0
``trst_n``         1         1         a low resets the TAP and ends test mode
``tms``            0         0         ``tck`` pulses with ``clk``; the TAP must stay in
                                       Run-Test/Idle to keep SCAN_MODE
``tdi``            any       any       the runs hold 0
``rst_n``          1         pattern   acts directly in test mode; steady around each
                                       ``clk`` pulse
``ahb_hresetn``    1         pattern   synchronous to ``clk``, an ordinary data input
other inputs       any       pattern   taken by port registers
=================  ========  ========  ================================================

The scan ports have 40% of the ``clk`` period on each side of the block
(4 ns in shift). The worst shift margins are given with the other modes under
What has not been shown, with every gated register's chain hop timed.

Chains
------

The chains are stitched after the first global placement by this rule. The
table below is the stitching of release 2.0, read from its final netlist.
The registers that the ECOs of 1.2 and 1.3 added are now in the RTL and are
stitched by location like every other flop.

* The ``clk`` flops are sorted in a serpentine over bands 10 um high, from the
  south edge of the core up, west to east in even bands and east to west in
  odd ones. The list is cut in order into sixteen chains, so chain 0 lies
  along the south edge and chain 15 along the north edge.
* The 51 ``tck`` flops (instruction, bypass, IDCODE, run and status shift
  registers and the done synchronizer) form one segment in the chain that
  passes nearest to them, chain 4. That
  chain takes 51 fewer ``clk`` flops, so the lengths stay within one flop of
  each other.
* Every chain starts and ends on a ``clk`` flop, and none ends on the first
  stage of a synchronizer.
* A ``DLLx1`` lockup latch, clocked by the launching clock, stands at each
  change of clock. It adds no shift cycle.

The scan flop has only an inverted output, so a chain with an odd count of
flops delivers the complement of what entered it. Lengths and polarities were
traced in the final netlist and confirmed by the gate-level scan run.
Positions count from the flop next to ``scan_in``.

=====  ===============  ================  ======  =======  ===========================
chain  input            output            flops   inverts  clocks
=====  ===============  ================  ======  =======  ===========================
0      ``scan_in[0]``   ``scan_out[0]``   1,093   yes      ``clk``
1      ``scan_in[1]``   ``scan_out[1]``   1,093   yes      ``clk``
2      ``scan_in[2]``   ``scan_out[2]``   1,093   yes      ``clk``
3      ``scan_in[3]``   ``scan_out[3]``   1,093   yes      ``clk``
4      ``scan_in[4]``   ``scan_out[4]``   1,093   yes      ``clk``, ``tck``, ``clk``
5      ``scan_in[5]``   ``scan_out[5]``   1,093   yes      ``clk``
6      ``scan_in[6]``   ``scan_out[6]``   1,093   yes      ``clk``
7      ``scan_in[7]``   ``scan_out[7]``   1,093   yes      ``clk``
8      ``scan_in[8]``   ``scan_out[8]``   1,093   yes      ``clk``
9      ``scan_in[9]``   ``scan_out[9]``   1,093   yes      ``clk``
10     ``scan_in[10]``  ``scan_out[10]``  1,093   yes      ``clk``
11     ``scan_in[11]``  ``scan_out[11]``  1,092   no       ``clk``
12     ``scan_in[12]``  ``scan_out[12]``  1,092   no       ``clk``
13     ``scan_in[13]``  ``scan_out[13]``  1,092   no       ``clk``
14     ``scan_in[14]``  ``scan_out[14]``  1,092   no       ``clk``
15     ``scan_in[15]``  ``scan_out[15]``  1,092   no       ``clk``
=====  ===============  ================  ======  =======  ===========================

The chains hold 1,092 to 1,093 flops. Every chain is clocked by ``clk``
but chain 4, which holds the ``tck`` segment at positions 1,042 to 1,092.
``scan_lockup_4_0`` (``clk`` to ``tck``) stands after position 1,041, at
(105.192, 108.270) um, and ``scan_lockup_4_1`` (``tck`` to ``clk``) after
position 1,092, at (103.356, 139.860) um. The flop at position 1,041 is a
bypass register of the collar of put staging bank 0, so ``scan_lockup_4_0`` takes
that collar's gated clock. The stitcher writes every
chain in order into ``scan_chains.txt`` with the layout.

TAP
---

The instruction register is 4 bits long and captures ``0001`` in Capture-IR.
Codes are given with the most significant bit first and are shifted in least
significant bit first. A new instruction takes effect at the falling edge of
``tck`` in Update-IR.

==========  ==============  =========  =====================================  ====================================
code        instruction     DR length  captured in Capture-DR                 effect
==========  ==============  =========  =====================================  ====================================
``0001``    IDCODE          32         ``0x4D464301``                         selected by a TAP reset
``1000``    SCAN_MODE       1          0 (BYPASS)                             test mode on while current
``1001``    MBIST_CTRL      1          the current run bit                    Update-DR writes the run bit
``1010``    MBIST_STATUS    11         bit 0 done, bits 10:1 fail flags,      none
                                       all fail flags 0 until done
``1111``    BYPASS          1          0                                      none
others      BYPASS          1          0                                      none
==========  ==============  =========  =====================================  ====================================

``tdo`` changes on the falling edge of ``tck`` and drives 0 outside Shift-IR
and Shift-DR. It has no output enable.

TAP reset
~~~~~~~~~

The TAP is reset by ``trst_n`` low or by five ``tck`` cycles with ``tms``
high. A reset leaves:

* the controller in Test-Logic-Reset and IDCODE as the instruction, so test
  mode is off;
* the MBIST run bit at 0, from the first falling edge of ``tck`` in
  Test-Logic-Reset. The run bit has no asynchronous reset, so ``tck`` must
  run while ``trst_n`` is low;
* the MBIST engine idle and its done flag and status cleared within three
  ``clk`` cycles of the TAP's reset level rising, the hold on the
  functional logic released four cycles after that, and the functional reset
  two cycles after the hold (release 1.3). ``clk`` must run.

The shift registers of the TAP are not reset. Each is loaded in its capture
state. ``rst_n`` changes nothing in the TAP or the MBIST status. The TAP must
be reset before any test, and before the functional reset ends at power-up,
since an unknown instruction leaves the test mode and the MBIST hold unknown
(see Tomar-MFC integration notes, Resets).

MBIST
-----

One engine on ``clk`` runs March C- on all ten macros at once. Each collar
registers the engine's command next to its macro, writes all-zero or all-one
words, and compares every read with the expected word. A two-port macro is
written through its write port and read through its read port. The engine
steps through 256 addresses, and a macro with fewer words ignores the
addresses at or above its depth.

=======  ===========  ==========================
element  order        operations at each address
=======  ===========  ==========================
1        ascending    write 0
2        ascending    read 0, write 1
3        ascending    read 1, write 0
4        descending   read 0, write 1
5        descending   read 1, write 0
6        ascending    read 0
=======  ===========  ==========================

Procedure
~~~~~~~~~

The TAP must have been reset, ``scan_en`` must be 0, and ``clk`` and ``tck``
run at the grade's speed and 25 MHz: 933 MHz or 1,066.7 MHz on ``clk``. The
MBIST constraints of each grade (``mfc_bist_933.sdc``, ``mfc_bist_1067.sdc``)
time the engine and the collars at that period. The run takes the same
number of ``clk`` cycles at either grade.

1. Scan IR with ``1001`` (MBIST_CTRL) and DR with 1. The run bit is set at
   Update-DR.
2. Scan IR with ``1010`` (MBIST_STATUS).
3. Scan the 11-bit DR until bit 0, the first bit out, reads 1 (done).
4. Read the fail flags in bits 10:1.
5. Scan IR with ``1001`` and DR with 0. The engine goes idle and the
   functional logic leaves reset six ``clk`` cycles later (four in releases
   1.1 and 1.2), starting as after ``rst_n``.

The engine starts only on a rising run bit. To run it again, write 0 first
and then 1. Writing 0 before done stops the run, and done stays 0. The status
holds until the next start or a TAP reset.

=====  ===============  ======================================================  ==================  =====
bit    macro            wrapper instance                                        type                words
=====  ===============  ======================================================  ==================  =====
0      done
1      queue 0          ``u_core.front.queue.words_low``                        fakeregfile_64x64   64
2      queue 1          ``u_core.front.queue.words_high``                       fakeregfile_64x64   64
3      list 0           ``u_core.dispatch.u_list.g_direction[0].u_elements``    fakeregfile_128x64  128
4      list 1           ``u_core.dispatch.u_list.g_direction[1].u_elements``    fakeregfile_128x64  128
5      TLB tags         ``u_core.dispatch.u_tlb.u_tags``                        fakeram7_64x256     64
6      TLB              ``u_core.dispatch.u_tlb.u_translations``                fakeram7_64x256     64
       translations
7      get bank 0       ``u_core.back.get_path.g_bank[0].bank``                 fakeram_256x128     256
8      get bank 1       ``u_core.back.get_path.g_bank[1].bank``                 fakeram_256x128     256
9      put bank 0       ``u_core.back.put_path.g_bank[0].bank``                 fakeram_256x128     256
10     put bank 1       ``u_core.back.put_path.g_bank[1].bank``                 fakeram_256x128     256
=====  ===============  ======================================================  ==================  =====

A passing part reads ``00000000001`` (bit 10 first). A fail flag at 1 means that its macro
returned, at least once, a word that differed from the expected one in at
least one bit. Done at 0 after 50,000 ``clk`` cycles means that the engine
never ran or never finished, for example because ``clk`` was stopped, the
run bit was not set, or the TAP was in reset.

Duration
~~~~~~~~

The engine performs one operation a cycle. March C- takes ten operations an
address, and the deepest macro has 256 words, so the march takes 2,560 cycles.
With 3 cycles for the run bit's synchronizer and the start, 16 settling
cycles, 1 cycle to clear the fail flags and 8 cycles for the last reads to
reach them, done rises 2,588 ``clk`` cycles after Update-DR. It reaches the
TAP through a two-flop synchronizer on ``tck`` (two ``tck`` cycles, 80 ns or
75 ``clk`` cycles), so no status scan can see done before about 2,663
``clk`` cycles.

The gate-level MBIST run on the 2.0 netlist read done 3,395 ``clk`` cycles
after the run bit was set, as on layout D and on 1.4. That is an upper bound, since one status
scan takes 16 ``tck`` cycles, about 600 ``clk`` cycles. Both figures are far inside the 50,000 cycles
allowed.

Functional logic during MBIST
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The functional logic is held in reset from the engine's start, 3 ``clk``
cycles after Update-DR, until six cycles after the engine goes idle again: the
hold outlasts the engine by four cycles, and two tail registers keep the
functional reset on for two more, so that a hold that a TAP reset ends early
still leaves both links low for 12 cycles.
The collars switch to the engine after the 16 settling cycles, once the
functional logic is in reset. The engine stays in its finished state while
the run bit is set, so the hold lasts until MBIST_CTRL is written with 0 or
the TAP is reset. While it holds, the ports take no transfer, both link
outputs are low and the AHB-Lite slave answers ERROR (Tomar-MFC interface,
Registers and Resets).

What has been shown
-------------------

The gate-level runs simulate the final netlist without taps and fill, with
the kit's cell models (the clock gate among them), the project's SRAM models
and no delays, in four states from an all-X start. They passed on the layouts
of releases 1.1 to 1.4 (run records Release 1.1, Link-window ECO,
Reset-window ECO and Speed ECO), each with its own chains and link windows,
and they pass on the 2.0 layout with 2.0's chains. The runs have no delays,
so they do not depend on the speed grade. The LVT and any SLVT cells are
simulated with the RVT cells' models, which have the same function. The
spare flops hold X throughout, since their clocks never rise, and drive
nothing.

=======  ======================================================  ==================================================
run      stimulus                                                result on the 2.0 layout
=======  ======================================================  ==================================================
scan     TAP reset, SCAN_MODE, 4,460 shifts at 10 ns on both     every chain shifts at its traced length and
         clocks: 0011 repeated, then a single one in each chain  polarity, with no mismatch and no X
MBIST    TAP reset, IDCODE read, the procedure above             done after the cycles given under Duration, no
                                                                 fail flag
capture  TAP reset, SCAN_MODE, load of every chain, one          every flop unloads as its gate and D pin or its
         ``clk`` edge with ``scan_en`` low, unload; then faults  collar rule predict, with no X, over 49,149
         forced on one address bit and one enable of each        loads behind an open gate and 41,599 behind a
         collar and on the single-port collars' own macro        closed one; each of the 30 faults changes its
         address and write-enable pin nets                       own collar's bypass register
reset    all three resets together at their minimum lengths,     none of the 12 control outputs is unknown in
         from an all-X start with payload inputs at X; then      the 50,634 ``clk`` cycles after the releases;
         ``trst_n``, ``ahb_hresetn`` and ``rst_n`` each alone    each reset alone leaves the other domains
         at its minimum length during gets and puts, then the    running; both links stay low at least 12 cycles
         link-window cases below                                 after every functional reset
=======  ======================================================  ==================================================

The capture run gives a single capture edge after the load, which is a
stuck-at capture. Predicting the D pin for every flop, gates ignored, fails
it (run record Scan capture through the memory collars). The single-port
collars fold the macro's own address and write-enable pin nets, so a stuck
bit on the macro side of the TLB tag address is now observed; a buffer that
drives only the macro pin stays outside what the fold sees.

The reset run also follows both links through every functional reset after
the power-up. Besides the ``rst_n`` of minimum length applied alone, it
applies an ``rst_n`` that the synchronizer samples low for 7 edges, 22 MBIST
starts that ``trst_n`` ends (timed from the first ``clk`` edge that samples the
run bit, one edge before it and then every edge from ``k = 0`` to 20), two full
MBIST runs (one with a minimum ``rst_n`` during the run) and 13 ``rst_n``
pulses around the end of an MBIST hold. A case one edge before ``k = 0`` must
leave both links up, and every other case must take both links down once.
Each link must rise by the twelfth edge after the first edge that samples
``rst_n`` high (the interface gives the eighth, and the check allows four edges
more) and stay low
for at least the window of the release under test after every functional
reset. The windows differ between releases, so the run takes them as the
options ``+fab_link_low_cycles=N`` and ``+rfl_link_low_cycles=N``, and a run
without them fails at the start. The run prints the least low window of each
link for each kind of case and over the run.

=======  =================  ==============  ===================  =======
release  minimum ``rst_n``  7-edge          MBIST start ended    options
                            ``rst_n``       at ``k = 0``
=======  =================  ==============  ===================  =======
1.1      11, 9              10, 8           8, 6                 8, 6
1.2      12, 12             11, 11          9, 9                 9, 9
1.3      13, 13             12, 12          12, 12               12, 12
1.4      13, 13             12, 12          12, 12               12, 12
2.0      13, 13             12, 12          12, 12               12, 12
=======  =================  ==============  ===================  =======

Each pair gives ``fab_link_up`` and then ``rfl_link_up``. Release 1.1 passes
with its own least windows. On the 1.2 netlist the run fails with 12 and 12,
and on the 1.3 netlist it fails with 13 and 13.

Sign-off also runs the twelve testbench tests on the final netlist from four
starting states, the MBIST test among them, and all pass. There the MBIST test
reads done after 2,892 cycles at 933 MHz and 3,305 at 1,066.7 MHz, as on
1.4. On the synthesized netlist, which sign-off runs the same way, every
test failed in the release run of 2.0 from the second random start (seed 2)
at both grades: ``rfl_link_up`` rose one cycle after it fell, at cycle 2,
before the table walker's last discard. Sign-off's gate-level check
therefore failed, with 12 of its 24 items passed. The counts differ because ``tck`` keeps 40 ns, so the status scans
take more ``clk`` cycles at the faster grade.

Random start of the RTL
-----------------------

Each module checks its assertions only after it has seen its own reset
asserted, and never while that reset is asserted. A flag per module
(``checks_armed``) starts at 0 in simulation and is set by the reset. It
serves the assertions alone, so synthesis drops it. The AHB-Lite slave arms
on its registered bus reset, and every other module on its ``rst`` input.
The MBIST check keeps its own flag, armed by the TAP reset, and is still
checked while the TAP reset is asserted, because the hold must outlast it.

We ran the twelve testbench runs in the simulator with every register and
variable of ``mfc`` started at random two-state values, with start seeds 1
to 5 for every run and 6 to 20 for ``test=bist`` (75 runs on each RTL). The
testbench started as usual.

=============================  ====  ==============  ===========  ================  ===========
RTL                            runs  runs with a     seeds that   assertions        ``clk``
                                     failed          fire         (lines, modules)  edges
                                     assertion
=============================  ====  ==============  ===========  ================  ===========
before the flags               75    61              17 of 20     41, 12            1st, 2nd
with the flags                 75    17              6 of 20      3, 2              2nd
=============================  ====  ==============  ===========  ================  ===========

What still fires does so at the second ``clk`` edge (1.608 ns), before
``rst_n`` has reached the units:

* the index check on ``read_slot`` in ``u_core.back.get_path`` (seeds 5, 8,
  12, 13 and 17). ``read_slot`` follows ``drain_slot`` through
  ``fetch_slot``, and neither register has a reset, so it still holds its
  start value.
* two checks in ``u_core.front.queue`` (seeds 7, 13 and 17), where a
  transfer end from the back end names a slot that is not incomplete, or a
  slot of the other direction.

The unit reset registers of the core (``rst_front``, ``rst_dispatch`` and
``rst_back``) and the reset synchronizer have no start value either. A unit
whose register starts at 1 sees a reset of one edge and then a release,
until ``rst_n`` arrives through the synchronizer and the unit register at the
fourth edge at the latest. That first edge arms the unit's checks, and at
the next edge they read registers without reset or the outputs of a unit
that has not been reset yet. A part can power up the same way, and the real
reset then clears it. No assertion fired after the second edge in any run.

These runs used a copy of the testbench outside the project in which the
fabric, refill and local-store models declare their cycle variable
``automatic``. The committed models then declared it in a static ``always``
block with an initializer, which the simulator follows the standard in
setting once, at time 0, so every run failed there. The committed models now
declare it ``automatic``, and all twelve runs pass in the simulator on the
RTL from the four-state start, as they do in Verilator. The random-start runs
read the kit's cell models first, whose timescale then applied to the RTL
and the testbench, so their clock period was 1.08 ns rather than 1.072 ns.
They were not repeated with the testbench's own timescale.

What has not been shown
-----------------------

* No ATPG patterns and no fault coverage figure exist, because no ATPG tool
  is part of the flow. The sign-off's fault check did not apply. The runs
  above show that the chains shift and that capture observes the collars,
  not how many faults a pattern set would detect.
* Every mode is timed by static timing only, at SS, TT and FF on the routed
  parasitics, and no run simulates scan or MBIST with delays. The worst
  figures per mode at each grade are below, in ps, from the sign-off
  reports of the 2.0 release run (``mfc`` and ``mfc_1067``). Shift runs at
  100 MHz at both grades, and only its bounds on ``rst_n`` and ``trst_n``
  follow the grade.
* MBIST ran on simulation models of the macros. It shows the engine, the
  collars and the TAP path, not the memories. The macros have typical timing
  views only, so every path through them is an estimate.

=======  ==========  ===========  ==========  ===========  ===========  ===========
mode     setup SS,   setup SS,    hold FF,    hold FF,     1.4 setup    1.4 hold
         933 MHz     1,066.7 MHz  933 MHz     1,066.7 MHz  SS, 1,066.7  FF
                                                           MHz
=======  ==========  ===========  ==========  ===========  ===========  ===========
func     +198.6      +64.1        +8.0        +8.0         +51.9        +9.3
shift    +675.3      +540.8       +8.6        +8.6         +457.3       +9.4
capture  +199.3      +64.8        +8.6        +8.6         +52.1        +9.4
bist     +198.6      +64.1        +8.0        +8.0         +51.9        +9.3
=======  ==========  ===========  ==========  ===========  ===========  ===========

``clk`` runs at 1.072 ns (933 MHz) or 0.9375 ns (1,066.7 MHz) and ``tck`` at
40 ns in func, capture and bist, and both run at 10 ns in shift.
