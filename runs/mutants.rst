Mutants
=======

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
