Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: ordinary operation, limits and mode changes, and budgets. Each row
gives the failing case, its severity, the fix now in the plan or the reason
for none, and the bench run or flow run that covers it. Bench runs are named
by their plusargs in the testbench configuration. Rows C1 to C7 come from a
later review of what was signed off on layout D, and their runs are part of
``make signoff``. Rows G1 to G5 come from the review of the clock gating of
release 1.1, and rows C8 and C9 close two findings of the 1.0 closure in
that release. Row G7 closes the finding that kept the first 1.1 release run
from sign-off, the mutant count of the release bench. Row G6 closes a fault
of the shift constraints that sign-off did not see, because sign-off times
the gated registers in shift from its own copy of the cell library. Row C3
gained its fix in release 1.2, a functional ECO on the routed 1.1 database.
Rows H1 to H5 come from the review of the link window after every functional
reset, fixed in release 1.3 by a second functional ECO on the routed 1.2
database (plan, Release 1.3: link window after every functional reset).
Rows J1 to J5 come from the review of the 8,533 MT/s speed grade, met in
release 1.4 by a threshold-voltage ECO on the routed 1.3 database and a third
sign-off configuration (plan, Release 1.4: the 8,533 MT/s speed grade).
Rows K1 to K6 come from the review of release 2.0, which implements 1.4's
function afresh at the 1,066.7 MHz constraints with spare cells (plan,
Release 2.0: base respin with spare cells). Rows L1 to L5 come from the RTL
repairs of release 2.0, laid out again from synthesis (plan, Release 2.0:
RTL repairs), and their bench runs fail on the RTL before the repairs. Both
are covered by the checks of the release run of 2.0 (commit ``6f4cab1``,
run record Release 2.0: RTL repairs), which gave SIGNOFF PASS at both
grades. The runs that rows before K1
name from the ECOs (their bench and configuration, the ECO stages and
``make release-equivalence``) stay with the 1.x commits. The folded bench
and the link-window goals of both configurations carry their tests on main.

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 34 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - 32 slots against a 256-cycle round trip and about 15 cycles of in-block lifetime give 94.5%
     - ``N + 4`` slots a direction (see the plan, Sizing)
     - ``test=workload``
   * - R2
     - high
     - a get's group reads complete before its data reaches the local store, so a poll then read returns stale data
     - a get completes when the local store accepts its last beat
     - ``test=random``
   * - R3
     - medium
     - enqueue, two context ends and two transfer completions in one group in one cycle lose an update
     - five update inputs a counter
     - ``test=ahb``
   * - R4
     - medium
     - a get list beside a put stream needs 17 reads in 16 cycles
     - list read wins below eight buffered elements, put data otherwise
     - ``test=lists``
   * - R5
     - medium
     - put, fenced get and a get stream in one group: two age lists cannot order them
     - queue slots held until completion with group, fence and barrier; heads wait on older incomplete commands of their group
     - ``test=ordering``, message model
   * - R6
     - high
     - ``rst_n`` alone loses credits and meets a reused tag
     - link handshake, no timed quiet window
     - ``test=reset``, ``test=counterexamples`` (M2), message model
   * - R7
     - high
     - a refill response held across ``rst_n`` answers a later miss
     - echo of VSID and page, mismatch dropped; refill link (S2)
     - ``test=translation``
   * - R8
     - high
     - an invalidate while a put runs keeps the old real page
     - invalidate clears held translations and lookups, marks the refill stale, is atomic against the read-modify-write
     - ``test=translation``, ``test=counterexamples`` (P1 to P3), pipeline model
   * - R9
     - high
     - MBIST with traffic in flight, and ``rst_n`` clearing a failing status
     - functional logic held in reset during MBIST; status reset only by the TAP's reset
     - ``test=bist``, ``test=resets_other``
   * - R10
     - medium
     - ``rst_n`` falling just before an edge while ``cmd_ready`` is high; an AHB-Lite write in reset dropped with OKAY
     - assertion synchronized too (S3); separate ``ahb_hresetn`` and ERROR while in reset
     - ``test=reset``, ``test=ahb``
   * - R11
     - high
     - even-first beats write one bank four cycles in a row
     - write-register forwarding, read only an unwritten bank
     - ``test=random`` latency assertion
   * - R12
     - high
     - the rate stays below one at every ``N`` without extra slots
     - extra slots (R1); 99% goal over the steady state
     - ``test=workload`` at N = 24, the chosen value
   * - R13
     - medium
     - a put list of 128-byte elements reaches 8 beats in 8.5 reads
     - bound 2e/(2e+1) stated for lists; holding register for the second element
     - ``test=lists``
   * - R14
     - medium
     - an outline frozen at first placement ends at 57 to 59%
     - trial floorplan from the projected final area; outline frozen from the first routed pass
     - floorplan check on the routed layout
   * - S1
     - high
     - 7-bit sequence numbers wrap while a long put stays incomplete, so a later fenced get of its group starts early
     - exact 64 x 64 age matrix in flops in place of sequence numbers
     - ``test=ordering``
   * - S2
     - high
     - a refill response owed from before ``rst_n`` matches a new request for the same page and installs an old translation
     - ``rfl_link_up``: the walker drops all it owes while the link is down; no request before it rises
     - ``test=translation``, message model
   * - S3
     - high
     - an asynchronous reset assertion reaches ready outputs and synchronous-reset registers at different times
     - ``rst_n`` synchronized on both edges; every register reset on one timed edge
     - ``test=reset``
   * - S4
     - medium
     - neither scan nor MBIST sees a stuck functional address bit at a macro
     - the collar's bypass register captures write data combined with address and control
     - gate-level capture run on the final netlist (``make gate-capture``, see C1)
   * - S5
     - high
     - two offset 50 um bump grids give twice the bumps that a 50 um pitch allows
     - one 50 um array with VDD and VSS in a checkerboard; sign-off feed points from that array
     - IR drop in the whole sign-off run: 2.12% on VDD and 1.79% on VSS at 94.5 mW (run record Frozen outline, layout D; repeated in the closure run)
   * - S6
     - medium
     - the plan placed put requests both at D5 and after the data, and one misses the six-cycle limit
     - put requests leave at D5 and data follows; an acknowledgement comes only after the last data beat; lifetime budget corrected
     - ``test=workload``
   * - C1
     - medium
     - no run showed that a stuck address or control bit between the logic and a macro is observed, because the scan run covered shift only
     - a gate-level capture run loads every chain, captures once with ``scan_en`` low and unloads; one address bit and one enable of each collar are forced stuck in turn. Synthesis merged the TLB tag macro's address mux with the collar's, so a stuck bit on the macro side of that address is still not observed
     - ``make gate-capture``
   * - C2
     - medium
     - the reset run asserted ``trst_n`` with ``rst_n``, so no reset was shown alone, and the TAP reset that power-up needs was not stated
     - ``trst_n``, ``ahb_hresetn`` and ``rst_n`` each applied alone at its minimum length during traffic, against a copy of the netlist that sees no reset; the interface states the power-up TAP reset (Tomar-MFC interface, Power-up)
     - ``make gate-reset``
   * - C3
     - medium
     - after a minimum ``rst_n`` the links stay low 11 (``fab_link_up``) and 9 (``rfl_link_up``) cycles, while the interface promised the minimum reset length plus four (12)
     - release 1.1 gave the frozen RTL's figures (11 and 9 cycles). Release 1.2 restores 12 cycles on both links by a functional ECO on the routed 1.1 database: a NOR3 compare against 4 for the fabric link, and three registers ahead of ``link_early`` for the refill link (plan, Release 1.2: link window ECO)
     - ``test=reset`` and ``test=resets_other`` of the ECO's bench (``FIGURE fab_link_low_cycles`` and ``rfl_link_low_cycles``, held at 12 or more by the ECO's configuration), ``make gate-reset`` on each layout, which saw 11 and 9 after a minimum ``rst_n`` on 1.1 and 12 and 12 on 1.2, and failed with 12 and 12 on 1.1 (its options are now the least windows over every functional reset, rows H1 to H3)
   * - C4
     - medium
     - slot tables of 28 entries are read with 6-bit slot numbers, and the tool notes still spoke of 36-entry arrays
     - an assertion at each such read shows the index below 28 (the plan, Slot indexes); the tool notes corrected
     - every bench run and every mutant run (``mfc_index_check`` kept out of the mutation)
   * - C5
     - low
     - the README counted 28 transfers in flight a direction, the plan 24 on the fabric in 28 tracker slots
     - the README uses the plan's terms
     - none needed
   * - C6
     - low
     - an RTL comment named a synthesis tool and its behaviour
     - the comment says synthesis and simulation; the behaviour is in the tool notes
     - none needed
   * - C7
     - low
     - the pending list kept the corrected cell estimate as if it were a missed target
     - the README's target table states the plan's corrected estimate and the locked ceiling; the row is gone
     - sign-off size check (76,871 standard cells against 100,000)
   * - G1
     - high
     - the age-matrix group counted the per-slot wait terms and heads with the rows. A fenced put entering slot 7 while a get of its group is in slot 3 would take the old empty row into its wait term, and with the gate closed it would start while the get is in flight, then wait forever once it retires
     - only the rows are gated, each on its enqueue or any retire. The wait terms and heads are recomputed at every edge
     - ``make release-equivalence``; ``test=ordering``
   * - G2
     - high
     - each SRAM's clock buffer hung from the nearest leaf net by distance alone. Next to a gated branch a TLB macro would be clocked only while that branch loads, so lookups would read stale rows and a miss would never install. Neither MBIST nor shift shows it, since every gate is open in both
     - SRAM clock buffers hang only from leaf nets with no gate above them, found by walking the tree to the port; the clock report fails on a gate between ``clk`` and any SRAM clock pin
     - ``make clock-report``, seen to fail with one SRAM moved behind a collar gate (``tests/cases/sram_behind_gate.tcl``); ``test=translation`` on the final netlist
   * - G3
     - medium
     - "one gate per register on its write decode" is wrong for AHB-Lite state loaded another way: the tag completion register is recomputed every cycle, the read data loads on a read decode, and the SLB copy loads one edge after the decode
     - each gate's enable is its register's own load condition in the RTL. The tag completion register stays ungated, the read data is gated on the read decode and the SLB copy on the registered write
     - ``make release-equivalence``; ``test=ahb``, ``test=translation``
   * - G4
     - medium
     - one gate per tracker slot puts the fields (loaded on a fill) behind the done bits' gate (opened by every beat), so a beat would reload a slot's fields from the current fill registers
     - two gates a slot: the fields on the fill, the done and error bits on reset, allocation or a beat. ``busy`` and ``old`` stay free, and the put side, which reads only six field flops a slot, keeps them on the free clock
     - ``make release-equivalence``; ``test=workload``, ``test=ordering``, ``test=random``
   * - G5
     - medium
     - the netlist is proved against the RTL that contains the gates, so a missing enable term passes that proof
     - the 1.1 RTL is proved against the 1.0 RTL register by register with each gate read as an enable
     - ``make release-equivalence``, seen to fail with the retire term removed from one age-matrix row gate
   * - C8
     - medium
     - synthesis merged the TLB tag collar's fold of its address with the lookup and install mux, so a stuck bit on the macro side of that address (and the translation collar's write enable) was not observed by scan (finding of C1)
     - the single-port collars fold the macro's own write-enable and address pin nets, after the engine mux
     - ``make gate-capture``, which forces those pin nets: seen on the 1.1 netlist, not seen on the 1.0 netlist
   * - C9
     - low
     - the MBIST hold assertion fired from a random start, since the engine's flops have no power-up value
     - the check starts with the first TAP reset that reaches the engine
     - a two-state random-start run of ``test=bist``: seed 2 fired it twice on the 1.0 RTL and not on the 1.1 RTL
   * - G6
     - high
     - the shift SDC held ``scan_en`` at 1 at the port, so every clock gate's ``SE`` was constant 1 in shift. The open timer passes no rising edge through a gate whose ``SE`` or ``ENA`` is held at 1, and names no unclocked register for it, so the 12,964 gated registers and their chain hops were untimed in shift in OpenSTA 3.1.0 with the kit's Liberty. Sign-off's timer and the router's own timer both timed them, so neither sign-off nor the layout's sessions needed the override that held ``SE`` at 0 there, a value the pin never has in shift
     - the shift SDC holds ``scan_en`` at 1 only at the scan flops' ``SE`` pins (and any scan mux), found by query, and leaves the gates' test pins free. The layout's sessions, the hand-off models and sign-off read the same SDC
     - ``make clock-report``, which counts the clock pins that no clock reaches in the open timer for each mode at SS and FF: seen to fail on the 1.1 shift SDC of commit ``656caaa`` (12,964 registers at each corner), passes on the new one
   * - G7
     - medium
     - six mutants survived the draw on the gated RTL with the release bench alone (24 of 30, 26 needed). Mutants 4 (barrier head in a high queue slot), 13 and 99 (the put context's fresh lookup) and 20 (a collar bypass gate's enable in test mode) were caught only by a second bench, which sign-off does not count at a release
     - the second bench's barrier, dispatch and scan-mode tests join the release bench at the end of its counterexamples run, adding lines only
     - sign-off's mutants check with the release bench alone: 27 of 30 and 17 of 20 (run record Mutants, Release 1.1, clock-gated RTL); each new test fails with its mutant on
   * - H1
     - high
     - a fix sized from the 10 and 11 cycles that the 1.2 run record gives after an aborted MBIST start leaves 11 at ``k = 0``. From the RTL the hold lasts ``k + 2 + L`` edges (``L`` = 3 release stages), so ``k = 0`` gives a 5-edge hold and windows of 9 on 1.2 (8 and 6 on 1.1)
     - the fix is sized from the shortest hold: each link counts one cycle more and the functional reset stays on two cycles after every hold, so ``k = 0`` gives 12 and 12
     - ``test=resets_other`` of the ECO's bench (case 0: 12 and 12; 9 and 9 with the same bench on the 1.2 copy), ``make gate-reset`` on each layout (8 and 6 on 1.1, 9 and 9 on the 1.2 netlist, 12 and 12 on 1.3)
   * - H2
     - high
     - the 1.2 abort loop lowered ``trst_n`` from a cycle count that returns one edge late from index 1 on, and reached ``k = 0`` only for some ``tck`` phases, so the worst case never ran and a fix one stage short passed. The goal figure came from the first run that prints it, which has no MBIST hold
     - the abort cases are timed from the first ``clk`` edge that samples the run bit, one a cycle from ``k = 0`` to 23, with a case one edge earlier that must not start the engine and every other case shown to take both links down. The goals hold ``bench_min_fab_link_low_cycles`` and ``bench_min_rfl_link_low_cycles``, the least over every run, at 12
     - ``test=resets_other`` and the goals of the ECO's configuration; a tail one stage short and the 1.2 link counts each seen to fail the bench
   * - H3
     - medium
     - with the new abort cases the gate-level reset run gives 8 and 6 on the 1.1 netlist, so it would fail on ``mfc`` with 1.1's stated 11 and 9
     - each layout's options are its least windows over every case of the run: 8 and 6 on 1.1, 12 and 12 on 1.3
     - ``make gate-reset`` on the 1.1, 1.2 and 1.3 netlists; seen to fail with 12 and 12 on the 1.2 netlist and with 13 and 13 on 1.3
   * - H4
     - high
     - lengthening the hold's own release stages (flops without reset) to six makes the hold known only ten edges after ``trst_n`` falls at power-up, when the functional reset clears, and a seventh leaves the reset unknown, so the power-up sequence of the integration notes no longer holds
     - the two extra cycles come from tail registers that the synchronized ``rst_n`` clears and the hold loads. The hold's flops stay as they are, and the power-up sequence is unchanged
     - the four-state run from X of ``make gate-reset`` on the 1.3 netlist, with no control output unknown
   * - H5
     - medium
     - a minimum ``rst_n`` whose fall the synchronizer takes one cycle late, or whose rise one cycle early, gives a 7-edge functional reset and 11-cycle windows on 1.2. The bench drove ``rst_n`` in step with ``clk`` and never showed it
     - each link counts one cycle more, so 7 edges give 12. The bench and the gate-level run apply an ``rst_n`` that the synchronizer samples low for 7 edges
     - ``test=reset`` of the ECO's bench (12 and 12), ``make gate-reset`` (12 and 12 on 1.3, 11 and 11 on the 1.2 netlist)

   * - J1
     - high
     - every bench run and the power workload take the first clock's period from the design description (1.072 ns). Sign-off's power check wants the workload within 1% of the SDC's period, so at 0.9375 ns it is 14.3% off and the fast grade's power and drop go unmeasured
     - the 1,066.7 MHz configuration has its own design description, the twice-patched copy's with ``clk`` at 0.9375 ns, so the workload runs at the grade's period
     - sign-off's power and drop of ``mfc_1067``: the workload runs ``clk`` at 0.9375 ns against the SDC's 0.9375 ns, 87.19 mW against 93.7 mW, drop 2.25% on ``VDD`` and 1.98% on ``VSS`` against 2.4% (release run of 1.4)
   * - J2
     - high
     - the 82.0 mW goal and the mode tables, whose SDC set ``clk`` to 1.072 ns, sat in the project file that every configuration includes. Included files add up, so the fast grade would carry a period over its limit and a power goal that 87 mW fails
     - each configuration sets its own modes, with the grade's period as the mode variable ``CLK_PERIOD_PS``, and its own power goal; the shared file holds only what all three share. The bounds on ``rst_n``, ``trst_n`` and the crossings follow the grade's period in every mode, shift included
     - sign-off's sdc and power checks of all three configurations (SIGNOFF PASS for ``mfc``, ``mfc_eco`` and ``mfc_1067``; 76.41 mW against 82.0 mW at 933 MHz, 87.19 mW against 93.7 mW at 1,066.7 MHz); the hand-off checks that every bound of each written SDC, shift's included, is its grade's period
   * - J3
     - high
     - a draft sorted the endpoints that fail at 0.9375 ns. The 1.3 layout keeps +8.9 ps there (sign-off, every at-speed mode), so that sort finds nothing, while the +50 ps that the project keeps is 41.1 ps short
     - a threshold-voltage ECO on the routed 1.3 database, sized from every endpoint below +50 ps at 0.9375 ns, tabulated by unit and kind, with swaps in place and no new routing
     - the stage's endpoint tables before and after (run record Speed ECO, First look and Rounds); sign-off setup of ``mfc_1067`` at SS: +51.9 ps in func and bist, +52.1 ps in capture (1.3: +8.9 and +9.2 ps), hold +9.3 ps at FF as in 1.3
   * - J4
     - high
     - the bench's fabric answers 8 x ``OUTSTANDING`` = 192 cycles after a request: 206 ns at 933 MHz but 180 ns at 1,066.7 MHz. A fabric whose round trip stays 206 ns (220 cycles) gives puts about 95% and gets about 97%, below 99
     - the requirements count the round trip in cycles, so the bench stays. The integration notes give the covered round trip in cycles and nanoseconds at both grades, and that a 206 ns fabric at the faster grade needs ``OUTSTANDING`` of at least 26, a derivative
     - integration notes, Speed grades (no bench run models a 220-cycle fabric)
   * - J5
     - low
     - the locked macro estimates (3.0 and 1.5 mW) are per access at 933 MHz; unscaled at 1,066.7 MHz they understate power by 3.5 mW and the drop with it
     - the fast grade's limits scale them by 1.072 / 0.9375 (3.44 and 1.72 mW)
     - sign-off's power and drop of ``mfc_1067`` (as J1)
   * - K1
     - high
     - the port budgets count from the registers' mean clock arrival, to which the chip balances its clock. A new tree built at 937.5 ps can move that mean by tens of ps (the buffers' threshold voltage alone moves a tree of this size by about 40 ps), and with 8 ps of hold uncertainty the chip's port paths could miss hold while 2.0 is called a drop-in for 1.4
     - the tree is built to 1.4's mean register insertion within 10 ps at SS and FF (``clk`` 442.6 and 232.5 ps, ``tck`` 181.3 and 94.4 ps), and the clock report fails outside that band. Should the faster clock not close within it, the integration notes give both releases' delays and drop the in-place claim
     - the clock report among the own checks of the 2.0 release run (``make clock-report``): ``clk`` 448.0 and 235.3 ps, ``tck`` 190.7 and 95.8 ps at SS and FF. Seen to fail on a trial layout whose trees were faster (``clk`` 407.3 ps at SS), on that layout with the ``clk`` target at SS moved to 425 ps (run record Release 2.0: base respin, Clock insertion), and on the repaired netlist's first layout (``clk`` +11.8 ps, ``tck`` -29.0 ps at SS; run record Release 2.0: RTL repairs)
   * - K2
     - high
     - every flop moves in the restitched chains, but the hand-off had no test description of the new release, so 1.4's chains and patterns would have shipped with a 2.0 die
     - the test description of 2.0 gives its chains from its final netlist, and it and the integration notes say that 1.4's patterns do not apply. The IDCODE stays, because the chip's TAP carries the revision
     - the gate-level scan and capture runs among the own checks of the 2.0 release run (``make gate-scan``, ``make gate-capture``) on its final netlist, with the chain lengths of the test description (1,092 to 1,093 flops)
   * - K3
     - medium
     - 1.2 added three refill-link registers and 1.3 a wait stage and a two-register tail, so either change needs three flops, but a group of the first draft held two, and groups stand 16 to 20 um apart, too far to share one change
     - four ``SDFHx1`` a group. The 84 groups take 193.5 um2 at the first placement
     - the spare table that the 2.0 release run hands off (``mfc_spares.csv``, 84 groups of 16 cells) and the spare count of the floorplan check among its own checks (``make check-final``)
   * - K4
     - low
     - the drop grows by about 0.026% a mW (1.97% at 76.41 mW and 2.25% at 87.19 mW on 1.4), so 2.4% is reached near 93 mW while the power goal allows 93.7 mW
     - none. Sign-off's drop check binds first, at the grade's own workload
     - the power and drop checks of ``mfc_1067`` in the 2.0 release run (87.61 mW against 93.7 mW, 2.24% on ``VDD`` and 2.00% on ``VSS``, against 2.4%)
   * - K5
     - medium
     - the hold target stood only in the flow's own report, which can read a few ps kinder than sign-off's extraction
     - ``hold_slack_ns`` at least 0.005 is a goal in both configurations, and ``setup_slack_ns`` at least 0.050 in ``mfc_1067``
     - the goals check of ``mfc`` and ``mfc_1067`` in the 2.0 release run (hold +8.0 ps at both grades, setup +64.1 ps at 1,066.7 MHz). It failed on the repaired netlist's first full run, at +3.6 ps of hold on an input port, which the ECO stage now pads
   * - K6
     - low
     - removing ``mfc_eco``'s limits or changing ``rtl/`` and ``tb/`` fails the lock check while the lock still holds the 1.1 files
     - the lock changed with the fold and held the folded ``rtl/`` and ``tb/``. It now holds ``design.json`` and the limits only, so that the repairs could change ``rtl/`` and ``tb/``
     - the lock check of ``mfc`` and ``mfc_1067`` in the 2.0 release run, and in ``make ci``
   * - L1
     - high
     - a PROXY_CMD write while a proxy command waited was held with ``ahb_hreadyout`` low until that command was enqueued. With CONFIG bit 0 clear and the queue full the hold never ended, and the CONFIG write that would free the queue could only come over the same bus
     - the write gets the two-cycle ERROR response and changes nothing, and software reads PROXY_STATUS before the next proxy command
     - ``test=ahb`` (refused writes leave the words and PROXY_STATUS as they were) and ``test=counterexamples`` (PROXY_CMD0 with a CONFIG write pipelined behind it on a full queue with dispatch off must end within 16 wait states; before the repair the bus stayed locked)
   * - L2
     - high
     - the request stage took a transfer only while its credits covered the waiting requests and two more, so a ring stop that grants one request credit never saw a request
     - a transfer is taken while the credits, one returned in the cycle included, cover the waiting requests and each transfer taken in the cycle. A waiting request still leaves within two cycles, so the invalidate window stays at ``D + 5``
     - ``test=translation`` with pools of one to three credits: a 512-byte get with one credit (before the repair none of its four requests left in 5,000 cycles), gets and puts side by side, and TLB invalidates under that traffic
   * - L3
     - high
     - test mode was the decode of the four instruction flops, buffered straight into ``clk``. Instruction changes whose bits pass through ``1000`` could pulse it with ``clk`` running and drop a macro write or return a collar's bypass register for a read. No zero-delay simulation shows it, and every mode holds test mode constant
     - test mode is a flop of the TAP on the falling edge of ``tck``, loaded at Update-IR and cleared by the TAP resets
     - ``make check-test-mode``: sign-off's crossings check with test mode left free. It fails on the first 2.0 layout (5,448 unlisted crossings from ``u_tap.instruction``) and passes on the repaired one, where the level leaves ``u_tap.scan_mode`` alone
   * - L4
     - medium
     - the bench's ring stop and table walker opened their discard window on any link fall, also one from the random power-up state before the resets had acted, and the first release run of 2.0 failed gatesim on the synthesized netlist that way
     - they still discard, but check the window only for falls after the checks are on
     - sign-off's gatesim check of the release run: 24 of 24 items at each grade, every run from four start states on both netlists
   * - L5
     - low
     - a scan lockup latch takes the gated clock of the flop ahead of it, so a chain that leaves ``clk`` from a collar's bypass registers has its latch behind a gate that func and bist hold closed, and the clock report failed it as unreached
     - the clock report allows a lockup latch behind a closed gate as it allows a register there
     - the clock report among the own checks (``make clock-report``)

R12 asks for a workload run at the chosen ``N`` and one at ``N = 24``. The
cell count set ``N`` to 24, so the workload run is both. It measures 100 get
and 100 put beats per 100 cycles. A run at a larger ``N`` needs a second build
and is not part of the project.
