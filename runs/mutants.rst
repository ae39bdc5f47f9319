Mutants
=======

Release 1.0
-----------

The first mutant run failed before any mutant was drawn. With no mutant on,
the list run missed its bound on the RTL as Yosys reads it (73.56 get beats
per 100 cycles against 93.12, and 100 in the source simulation). The refill
merged the victim way into the held set with a variable part-select, which
Yosys turns into a select at a negative offset that the simulator takes as
offset zero. Installs into ways 1 to 3 were lost on that reading, and the
replayed misses slowed the list. A loop over the four ways with constant
slices reads the same in both.

The draw then caught 22 of 30 mutants over all modules (26 needed) and 16 of
20 in control logic (14 needed). We added checks to the errors, ordering and
AHB-Lite runs for the survivors that change what the ports show:

==============================================  =================================================
survivor                                        check added
==============================================  =================================================
SLB compare, ESID bit 3 of entry 3              entry moved to an ESID with bit 3 set; old
                                                segment must miss in both directions
tag-group error retire                          TAG_ERROR checked over all 32 groups
fence bit of queue slot 7, age row of slot 45   fenced gets placed in slots 7 and 45 behind a
                                                long put of their group
proxy room in the intake                        proxy command taken with two free slots left
age-list count bit 6                            queue filled to all 64 slots before dispatch
==============================================  =================================================

========================  ===========  ===========
draw                      before       after
========================  ===========  ===========
all modules (26 needed)   22 of 30     27 of 30
control logic (14)        16 of 20     17 of 20
========================  ===========  ===========

Six mutants survive. For each we found no effect at the ports that the
specification rules out, so they are listed here as weaknesses of the bench
rather than answered by a design change:

* the MBIST range check of the 64-word TLB translation macro, which then runs
  March C- at engine addresses 64 to 127 with the same result;
* the fresh lookup of the put context, which only delays a lookup;
* a find-first bit in the get drain, which can cost one idle drain cycle under
  local-store back-pressure;
* the TLB port pick between the contexts, which only changes which context is
  served first;
* the request stage's turn, which can hold a waiting request one cycle longer
  (a wider invalidate sweep did not catch it);
* the TLB translation macro's enable in test mode, whose writes are cleared by
  the functional reset before any use.

Release 1.1, clock-gated RTL
----------------------------

On the gated RTL the release testbench alone caught 24 of the 30 mutants of
the draw (26 needed) and 16 of the 20 in control logic. A second bench of the
same top caught four more, but sign-off counts only the design's own bench at
a release. Its three tests now stand in the release testbench as tasks of
their own, using its command port, AHB-Lite and TAP drivers and its
scoreboard, so the port monitors check them too.

* ``barrier`` sends a barrier of either direction behind an older command of
  its group and 15 to 31 fillers of the other direction, so that it heads its
  direction from a high queue slot, and checks that it starts only after the
  older command has completed.
* ``dispatch`` sends lone gets and puts on TLB hits, then a put taken 1 to 25
  cycles after a list get, and checks that every one reaches
  ``fab_req_valid`` with the latency of a lone get (10 cycles).
* ``scan_mode`` writes one command word twice in test mode, with the list bit
  set and then clear, and checks that exactly one of the two reads the local
  store. It then leaves test mode through the TAP reset and checks normal
  traffic and the idle registers.

Sign-off allows twelve bench runs, and the release bench already has twelve,
so the three tests run at the end of the ``counterexamples`` run, which holds
the tests drawn from earlier counterexamples. Each can also be run alone
(``+test=barrier`` and so on). The change only adds lines: the twelve runs
of design.json and every test, check, watchdog and cycle limit of release
1.0 are unchanged, and ``git diff f24e105 -- tb/mfc_tb.sv
tb/mfc_tb_tests.svh design.json`` shows no removed line.

Each new test fails with its mutant on (the draw's mutated RTL, rebuilt with
the new bench, default seed) and passes without it. The twelve earlier runs
all pass with each of these mutants on.

======  ==============================================================  ==========
mutant  place                                                           new test
======  ==============================================================  ==========
4       ``mfc_order`` line 90, bit 4 of a list's head slot stuck at 0   barrier
        in ``barrier[head_slot[d]]``
13      ``mfc_context`` line 223, ``!command_list`` inverted in the     dispatch
        put context's ``lookup_fresh``
20      ``mfc_regfile_collar`` line 92, ``wen || ren`` stuck at 0 in    scan_mode
        the bypass gate enable of the queue's low words
99      ``mfc_dispatch`` line 191, the put context's ``lookup_fresh``   dispatch
        inverted in ``lookup_pick``
======  ==============================================================  ==========

The figures are from ``signoff run signoff/mfc.toml --only
design,bench,coverage,mutants -j 4`` on the folded bench, with no second
bench configured, so they are the figures that count at a release. The four
mutants above are caught by ``test=counterexamples``.

==========================  ====================  ============
draw                        release bench before  folded bench
==========================  ====================  ============
all modules (26 needed)     24 of 30              27 of 30
control logic (14 needed)   16 of 20              17 of 20
==========================  ====================  ============

The bench passed its twelve runs in 7.8 s of simulation together, and
coverage reached 98.8% of lines and 96.7% of branches. Now that the gated
tables are packed arrays, sign-off's proof and set-aside analysis ran on
every survivor. Neither removed one:

======  ==============================================================  =====================  ===============================
mutant  place                                                           proof                  set-aside analysis
======  ==============================================================  =====================  ===============================
0       ``mfc_ram_collar`` line 41, bit 8 of the command inverted in    no result (empty log)  stopped at its CPU limit
        the MBIST range check of the TLB translation macro
6       ``mfc_ahb_slave`` line 227, index bit 1 of an ``esid_high``     no result (empty log)  output differs in frame 4, not
        read stuck at 0                                                                        set aside
16      ``mfc_find_first`` line 19, bit 0 of ``lowest_of_eight`` stuck  output differs in      stopped at its CPU limit
        at 1 in the get drain                                           frame 3
106     ``mfc_tlb`` line 198, ``rst_dispatch`` stuck at 1 in the        no result (empty log)  stopped at its CPU limit
        replacement pointer update
107     ``mfc_fabric_request`` line 124, the request stage's ``turn``   no result (empty log)  stopped at its CPU limit
        inverted
109     ``mfc_ram_collar`` line 56, ``ce && !test_mode`` stuck at 1 in  no result (empty log)  stopped at its CPU limit
        the TLB translation macro's enable
======  ==============================================================  =====================  ===============================

Mutants 0, 16, 107 and 109 are among the weaknesses listed for release 1.0.
Mutant 6 is a weakness of the bench. The mutated read returns another SLB
entry's high ESID bits, and the AHB-Lite run, which reads all eight entries
back, passes with it on. We did not analyse which entries' values coincide.
The bench is held to the fold in this release, so no test was added for it.

Release 1.1, SLB high words read back
-------------------------------------

Mutant 6 (``mfc_ahb_slave`` line 227) holds index bit 1 at 0 in a read of
``esid_high``. The AHB-Lite run read back the SLB as the start of the run had
programmed it, with every entry valid, and passed with the mutant on.

The AHB-Lite run now ends with a read-back of the eight ``SLB_ESID_HI``
words. Each entry is written with its own ESID bits 35:32 (eight different
values in a random order), random bits 30:4 and the parity of its index as
the valid bit. A read of any other entry then differs in the ESID bits, and
a read with one index bit changed also differs in the valid bit. All eight
words are written before any is read, every bit of each word is checked
(bits 30:4 read 0), and the SLB is then programmed again. With the mutant on
the run fails at the last entry read:

::

   register 00000174 reads 0000000e, expected 8000000e (mask ffffffff)

The ESID bits of entry 7 came back right and the valid bit was entry 5's,
so the mutated index reaches only the valid bit's read, which the earlier
read-back could not see. The mutant run's repeat command for mutant 6 (the
``test=ahb`` run with the mutant on) ends with that error, and the same
command without the mutant ends with BENCH PASS.

We ran ``signoff run signoff/mfc.toml --only design,bench,coverage,mutants
-j 4``. Mutant 6 is now caught by ``test=ahb``:

==========================  ============  ==============
draw                        folded bench  with read-back
==========================  ============  ==============
all modules (26 needed)     27 of 30      28 of 30
control logic (14 needed)   17 of 20      17 of 20
==========================  ============  ==============

The twelve runs took 6.5 s of simulation together, and coverage reached
98.8% of lines (1,658 of 1,678) and 96.8% of branches (704 of 727). Five
mutants survive, all listed above for the folded bench: 0, 16, 106, 107 and
109.
