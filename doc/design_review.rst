Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: ordinary operation, limits and mode changes, and budgets. Each row
gives the failing case, its severity, the fix now in the plan or the reason
for none, and the bench run or flow run that covers it. Bench runs are named
by their plusargs in the testbench configuration.

==  ========  =================================================================  ==================================================================  ===================================
id  severity  failing case                                                       fix                                                                 covered by
==  ========  =================================================================  ==================================================================  ===================================
R1  high      32 slots against a 256-cycle round trip and about 15 cycles of     ``N + 4`` slots a direction (see the plan, Sizing)                  ``test=workload``
              in-block lifetime give 94.5%
R2  high      a get's group reads complete before its data reaches the local     a get completes when the local store accepts its last beat          ``test=random``
              store, so a poll then read returns stale data
R3  medium    enqueue, two context ends and two transfer completions in one      five update inputs a counter                                        ``test=ahb``
              group in one cycle lose an update
R4  medium    a get list beside a put stream needs 17 reads in 16 cycles         list read wins below eight buffered elements, put data otherwise    ``test=lists``
R5  medium    put, fenced get and a get stream in one group: two age lists       queue slots held until completion with group, fence and barrier;   ``test=ordering``, message model
              cannot order them                                                  heads wait on older incomplete commands of their group
R6  high      ``rst_n`` alone loses credits and meets a reused tag               link handshake, no timed quiet window                               ``test=reset``, message model
R7  high      a refill response held across ``rst_n`` answers a later miss       echo of VSID and page, mismatch dropped; refill link (S2)           ``test=translation``
R8  high      an invalidate while a put runs keeps the old real page             invalidate clears held translations and lookups, marks the refill  ``test=translation``, pipeline model
                                                                                 stale, is atomic against the read-modify-write
R9  high      MBIST with traffic in flight, and ``rst_n`` clearing a failing     functional logic held in reset during MBIST; status reset only by  ``test=bist``, ``test=resets_other``
              status                                                             the TAP's reset
R10 medium    ``rst_n`` falling just before an edge while ``cmd_ready`` is high;  assertion synchronized too (S3); separate ``ahb_hresetn`` and       ``test=reset``, ``test=ahb``
              an AHB-Lite write in reset dropped with OKAY                       ERROR while in reset
R11 high      even-first beats write one bank four cycles in a row               write-register forwarding, read only an unwritten bank              ``test=random`` latency assertion
R12 high      the rate stays below one at every ``N`` without extra slots         extra slots (R1); 99% goal over the steady state                   ``test=workload``; a run at N = 24 is
                                                                                                                                                     not in the bench (see below)
R13 medium    a put list of 128-byte elements reaches 8 beats in 8.5 reads       bound 2e/(2e+1) stated for lists; holding register for the second   ``test=lists``
                                                                                 element
R14 medium    an outline frozen at first placement ends at 57 to 59%             trial floorplan from the projected final area; outline frozen from  floorplan check on the routed layout
                                                                                 the first routed pass
S1  high      7-bit sequence numbers wrap while a long put stays incomplete, so  exact 64 x 64 age matrix in flops in place of sequence numbers       ``test=ordering``
              a later fenced get of its group starts early
S2  high      a refill response owed from before ``rst_n`` matches a new request  ``rfl_link_up``: the walker drops all it owes while the link is    ``test=translation``, message model
              for the same page and installs an old translation                  down; no request before it rises
S3  high      an asynchronous reset assertion reaches ready outputs and          ``rst_n`` synchronized on both edges; every register reset on one   ``test=reset``
              synchronous-reset registers at different times                     timed edge
S4  medium    neither scan nor MBIST sees a stuck functional address bit at a    the collar's bypass register captures write data combined with      scan shift run on the final netlist
              macro                                                              address and control                                                 (not yet built)
S5  high      two offset 50 um bump grids give twice the bumps that a 50 um      one 50 um array with VDD and VSS in a checkerboard; sign-off feed  IR drop in the full sign-off run
              pitch allows                                                       points from that array                                              (not yet run)
S6  medium    the plan placed put requests both at D5 and after the data,        put requests leave at D5 and data follows; an acknowledgement       ``test=workload``
              and one misses the six-cycle limit                                 comes only after the last data beat; lifetime budget corrected
==  ========  =================================================================  ==================================================================  ===================================

R12 asks for a workload run at ``N = 24`` as well. The bench cannot override
the package parameter, so that run needs a second build and is not yet part
of the project.
