=============
Design review
=============

1 Review
========

The architecture plan, now the Archerfish-DIR specification, was reviewed
before any design work. The reviewers had no part in the plan and worked from
the requirements and the plan alone. They worked concrete cases through it
step by step, recomputed its budgets, and reported only faults that they
could show with a failing case. The plan was then fixed. Findings R12 to R17
were found by working cases through the protocol while the interface
specification was written, and their fixes are part of it. Later work that
changes the architecture gets the same review.

The reviewers recomputed the following budgets and found that they hold: the
port budgets, the 29-bit tag and the (64,57) entry, the four-write bypass
depth, the derated macro read, the S4 delay estimate, the pin counts against
edges, layers and tracks, the macro row widths and the revision B strip.

2 Findings
==========

The findings are listed below, with the state of each covering item. The
testbench runs named pass at the commit given; the models' results are in
their own notes under ``model/``. Section 5 of the specification lists the protocol decisions by item.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two slices on two sockets fill their ``link_out`` with read requests
       to each other. Each ``link_in`` head is a request whose answer needs
       the full ``link_out``, so S1 and ``link_in`` stop, and the responses
       that would free entries wait behind the heads. The same cycle forms
       through the mesh.
     - serious
     - Two message classes on every channel with a ready for each. Separate
       request and response queues at the inputs. S1 gated for each class
       and output. The final response and memory write of a transaction
       reserved with its transient entry.
     - ``model/messages.m``; testbench run ``test=stall`` (passes at 0b45d9e)
   * - R2
     - Line in LI owned by cluster 3. Cluster 5 reads, and the home locks
       the line and intervenes. Cluster 3's write-back crosses the
       intervention and is refused, cluster 3 refuses the intervention, and
       the data can be lost. Two sockets that upgrade one GV line refuse
       each other's invalidations forever.
     - serious
     - Write-backs, invalidations and intervention answers are accepted
       under the lock. Only a request that starts a new transaction is
       refused. A write-back is acknowledged, and the writer answers from
       its copy until the ACK (specification, section 5, item 2).
     - ``model/messages.m``; testbench runs ``test=collide`` and ``test=directed`` (pass at 0b45d9e)
   * - R3
     - A core reset alone takes effect while ``mesh_in_ready`` is high.
       Flit 0 of a write-back is taken and cleared, flit 1 is then taken as
       a new packet, and every later packet is out of step. A memory read
       issued before the reset returns after it and matches nothing.
     - serious
     - Every ready forced low by the synchronized reset, at each data
       channel by that channel's own retimed copy. A beat index in
       the header, and a lone beat 1 discarded. A response that matches no
       locked line dropped, counted and signalled. A core reset alone is
       legal only with a flush of the agents. Memory reads carry a reset
       epoch, so read data that returns after the reset is dropped even when
       a new read has locked its line again.
     - testbench runs ``test=core_reset`` (seeds 9, 15 and 20 pass at ad0e214)
       and ``test=cfg_reset`` (pass at 0b45d9e), pipeline unit test
   * - R4
     - The grid was sized for 94 mW. The macros' Liberty charges about
       2.5 mW for each clock pin at 933 MHz (24 pins, about 60 mW), and the
       specified 3 mW and 6 mW come on top. The block draws about 156 mW,
       and the drop reaches 4.2% against 2.5%.
     - serious
     - Grid sized for 160 mW. Each macro clock pin driven by its own clock
       gate, enabled by the access.
     - sign-off ``ir``: 0.88% VDD and 0.80% VSS on R22 (``signoff_a5``)
   * - R5
     - The configuration domain alone is reset after AW and W have been
       taken. The slave clears before BVALID, and the master, not reset,
       waits forever.
     - moderate
     - ``cfg_rst_n`` is the ARESETn of the AXI4-Lite link, asserted
       together with the master's reset, and transactions in flight are
       discarded.
     - testbench runs ``test=core_reset`` and ``test=cfg_reset`` (pass at 0b45d9e)
   * - R6
     - Way 5 of a set has a double-bit error. Request A flags it in S4.
       Request B, one cycle behind, reads the same stale copy, flags it again
       and picks its hit way and victim without A's update, or hits the
       corrupted way and merges A's entry for another line.
     - moderate
     - Error status, hit way and victim final only in S5, after the bypass
       select. The distance-1 entry is taken by the kind of write one ahead
       (specification, section 3.4), and a scrub leaves the S4 hit standing.
       An uncorrectable way never hits and is never a victim, and is
       retired.
     - ``model/pipeline.m``; testbench run ``test=ecc`` (passes at 0b45d9e)
   * - R7
     - The clock unit delivers ``cfg_clk`` one divider delay after ``clk``
       (about 28 ps at FF, 60 ps at SS). Crossings signed off with
       coincident edges lose that margin on the chip.
     - moderate
     - The edges arrive within 25 ps at the pins. Every path between the
       clocks carries 25 ps more setup and hold uncertainty (57 and 33 ps),
       which covers the offset either way.
     - sign-off ``slack`` (passes in ``signoff_a4``); the constraints add the 25 ps to the uncertainty of every crossing
   * - R8
     - A line holds its input slot 9 cycles. With four lines a port takes 4
       lines in 9 cycles, 89% of the line rate.
     - moderate
     - Five lines in use for each port (six in all, see R12).
     - testbench run ``test=workload``, ``line_rate_pct``: 100 at d686b71
   * - R9
     - S1 holds a request's reservation for 7 cycles, until S6 returns the
       part that the action does not use. A RD, RDX or UPG reserves two
       headers of the ``mesh_out`` and of the ``link_out`` request queue,
       so back-to-back requests answered by ACK hold 14 headers of each.
       Output queues of 10 headers issue 5 requests in 7 cycles, 71%.
     - moderate
     - 14 headers for the ``mesh_out`` and ``link_out`` request queues and
       10 for the other queues, derived in the specification, section 3.3.
       Reservations trimmed at S6 to the packets that the action makes.
     - testbench run ``test=workload``, step ``request_issue_rate`` (64
       upgrades in 64 cycles, 240 in 240 on two inputs, 128 refused
       requests in 128) and ``request_rate_pct``: 100 at 557baf2
   * - R10
     - A macro clock pin is 25 fF. Hung on a leaf of the register tree, it
       raises the leaf's slew to 77 to 120 ps at the typical corner, against
       60 ps.
     - moderate
     - Each macro clock pin driven by its own clock gate in the wrapper,
       sized for 25 fF. The gates are sinks of the register tree.
     - sign-off ``clocks`` (passed on R18 in ``signoff_a4``); ``clock-report``
   * - R11
     - Halos and gaps between macros take about 3,000 um². Counted as
       placeable, they would put the real row density at 63% at the
       floorplan and about 71% when placed, not 52%.
     - moderate
     - Placeable area is the core less macros and halos. The outline is
       scaled after the first synthesis.
     - ``scripts/check_floorplan.tcl``: 51.7% at the floorplan (passes at 9f4dc05)
   * - R12
     - With five lines shared by both classes, write-backs take every line
       while S1 holds requests back (the R1 case). An IDATA that would end a
       transaction finds no line, and R1 reopens.
     - serious
     - Six lines, and a request takes one only while two are free
       (specification, section 5, item 6).
     - testbench runs ``test=stall`` and ``test=workload`` (pass at 0b45d9e)
   * - R13
     - A cluster's RD is answered by DATA, and a later RDX from another
       agent sends it INV. The INV overtakes the DATA in the other class.
       The cluster answers IACK and then keeps a copy that the new owner
       changes.
     - serious
     - An agent with an open request on the line holds its answer to an
       INTS or INV until that request's response has arrived, and after a
       DATA keeps no copy (interface specification, section 4.2, rule 9).
     - ``model/messages.m``; testbench runs ``test=collide`` and ``test=random`` (pass at 0b45d9e)
   * - R14
     - A remote RLC with a locked line refuses an intervention with a NACK.
       The home must send the intervention again, a request started by a
       response, which needs room in the ``link_out`` request queue that R1
       can hold full. Two sockets that upgrade one line can also refuse each
       other forever.
     - serious
     - The RLC holds its answer back until its own transaction ends
       (specification, section 5, item 3).
     - ``model/messages.m``; testbench runs ``test=collide`` and ``test=directed`` (pass at 0b45d9e)
   * - R15
     - An RLC set has only LI lines unlocked, and a miss evicts one. The
       owner's IDATA arrives and the RLC must then write the line back to
       the home, a request started by a response, which R1 can block.
     - serious
     - The RLC never evicts an LI line. It refuses the request and recalls
       the line to LV first (specification, section 5, item 4).
     - ``model/messages.m``; testbench run ``test=pressure`` (passes at 0b45d9e)
   * - R16
     - Cluster ``o``'s WB is delayed in the request class. Cluster ``c1``'s
       RDX sends INV to ``o``, which answers IDATA from its WB copy; ``c1``
       writes the line. Cluster ``c2``'s RD locks the line and sends INTS to
       ``c1``. The old WB then arrives under the lock, is sent to ``c2`` as
       its data and overwrites memory.
     - serious
     - Under a lock only the WB of the owner that the entry names counts;
       any other WB is acknowledged and discarded. An agent that has
       answered an INV from its WB copy answers later interventions with
       IACK (interface specification, sections 4.2 and 4.4).
     - ``model/messages.m``; testbench runs ``test=collide`` and ``test=directed`` (pass at 0b45d9e)
   * - R17
     - A cluster's UPG is granted by ACK, and an eviction then sends it INV,
       which overtakes the ACK. The cluster answers IACK as a sharer, then
       takes the ACK and writes a line that the home believes invalid.
     - serious
     - Covered by the general form of rule 9: the answer waits for the
       agent's own response (interface specification, section 4.2).
     - ``model/messages.m``; testbench runs ``test=collide`` and ``test=random`` (pass at 0b45d9e)

3 Findings of the protocol models
=================================

The messages model (``model/messages.m``) found six faults in the protocol
as first specified; each is kept as a case in ``tests/cases/``. Four of them
were fixed in the interface specification and the RTL after the model had
found them, and the specification, section 5, records each decision: the
requester's data waits for the last answer rather than leaving with a
write-back taken under the lock; only the intervened owner's IDATA supplies
data; an RLC LV victim's write-back waits for its local answers; and a
write-back for a NOTIN line is acknowledged and dropped rather than
forwarded to the home. The protocol steps of the testbench (verification
plan, section 10) reach the first two at the pins.

4 Findings of the second review
===============================

A second review of the plan worked six further cases through it. Each was
then run as a directed test on the design; the runs are named in the test
plan (``doc/verification.rst``, section 4). All six held for the plan as
written. They are listed below with their state in the design; three were
already handled by decisions taken when the interface specification was
written.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - RLC fills of Y, Z and X arrive one cycle apart and a cluster reads X
       in the next cycle. The RLC data writes drain one line every two
       cycles, and the read takes flit 0 from the bank that X has not yet
       been written to, so it returns the way's old contents.
     - serious
     - A read waits for every earlier queued write of its line, and with
       reads in both classes the lower fill order goes first (specification,
       section 4.2).
     - unit bench ``tests/unit/rlc_data`` (failed on fe2aea8, passes at
       a68b6b2); testbench run ``test=hazards``
   * - S2
     - Two homes each hold a line dirty in the other's socket. Each
       ``link_in`` request head needs an intervention on ``link_out``,
       whose request queue the other side never drains, so both wait.
     - serious
     - A request never waits for ``link_out`` request room. It issues with
       room for its responses, and is answered with NACK if its action needs
       a link request that found no room (specification, section 3.3).
     - unit bench ``tb_link_stall``; testbench run ``test=blocked``
       (failed on 29ea794, passes at 8275a59)
   * - S3
     - A request refused at an output keeps every response queued behind
       it, because a refused beat had to stay unchanged until it moved.
       Between sockets this hangs both.
     - serious
     - A refused request beat that starts a packet may be replaced by a
       response that starts a packet; an input that took beat 0 keeps ready
       for beat 1 (interface specification, section 2.2). Input line slots
       were already kept for responses.
     - unit benches ``tb_egress`` and ``tb_ingress``; testbench runs
       ``test=blocked`` and ``test=hazards`` (pass at 8275a59)
   * - S4
     - A double-bit error on the only entry of a line that a cluster holds
       dirty makes the next read miss and take stale data from memory.
     - serious
     - Not fixed. An entry allocated in a set with a retired way is
       inexact, starts with full masks and sends counted interventions to
       every agent in them (interface specification, section 4.1), so no
       copy outlives the lost entry unseen. Its IDATA is not taken as the
       line, because an IDATA from a dirty copy cannot be told at the pins
       from one sent from a copy kept for a write-back, which can be older
       than memory. The dirty data is lost with the entry, as the interface
       specification, section 6.3, states, and UNCORRECTABLE reports it.
     - testbench run ``test=hazards``, steps behind a retired way (the
       reader gets memory's line)
   * - S5
     - Ten reads that miss to memory reserve all ten output slots, so a
       directory hit behind them waits for the memory latency.
     - moderate
     - Already handled: a transaction reserves no final response when its
       entry is allocated, since its response only needs queues that drain
       (specification, section 3.3).
     - testbench run ``test=pressure`` (passes at fe2aea8 and 8275a59)
   * - S6
     - A core reset alone clears the registers while the configuration
       slave holds an accepted write, so the master either waits for BVALID
       forever or gets OKAY for a lost write.
     - moderate
     - Already handled: the core reset is synchronized in ``cfg_clk``, the
       slave's readies fall with it, and every access it cuts ends with
       SLVERR (interface specification, section 7.1).
     - testbench run ``test=core_reset`` (passes at fe2aea8 and 8275a59)

5 Size changes after synthesis
==============================

Sizes that the plan named and that were changed after synthesis were worked
through in the same form. Each row below gives the case that the size must
cover and the check that shows it still holds.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - ``mem_in`` carries only MDATA. Its sixth line, kept so that a
       request never takes the last line ahead of a response (R12), has no
       request to be kept from, and its request header queue can take no
       legal header.
     - minor
     - Five lines and no request header queue at ``mem_in``
       (specification, section 3.3, and section 5, item 6). Five lines
       still give one line every two cycles (R8).
     - testbench run ``test=workload``, ``mem_in`` at 24 flits in 24
       cycles (49a1adb)
   * - U2
     - An input header queue of four entries that raises ready while two
       are queued holds two headers more than a channel needs to deliver
       one header per cycle after a stall.
     - minor
     - Three entries, ready raised while one is queued (specification,
       section 3.3).
     - testbench run ``test=workload``, ``request_rate_pct`` 100 and
       ``mixed_request_rate_pct`` 100 (a45a979)

6 Review of the protocol repairs
================================

The repairs of the coherence protocol were reviewed in the same way:
write-backs and IDATA that carry a line only from the named owner,
exclusive reads at a set without a usable way with their two RLC slots and
held ``link_out`` headers, the refused owner's WB, the request one cycle
behind an RLC call-back, and the new input sizes. One finding was made. It
is listed below with its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - RLC set 112 has way 1 retired. Line A is LV in way 0 with cluster 2
       as its sharer, and cluster 3's RDX of A waits for the IACK of
       cluster 2. The locked entry of A takes a two-bit error, so the set
       has no usable way. Cluster 4's RDX of line Y of the set is then
       served without a way in slot 0, and the home's DATAX of Y waits in
       RLC data way 0. When the IACK comes in, cluster 3 gets Y's line as
       its DATAX of A. With the home's INV of A in place of the RDX, Y's
       line goes to A's home as IDATA from the named owner, and that home
       writes it to memory as A without seeing an error. One error inside
       the transaction is enough once another way of the set is retired.
     - serious
     - Fixed in 940d685. An RLC exclusive read without a way is answered
       with NACK while the transient table holds another remote line of
       its set whose transaction can still read an RLC data way of the set
       (interface specification, section 6.3). Every RLC transaction that
       holds a way and reads its data at its end is covered, a held
       intervention, a call-back and an eviction that writes back
       included. A transaction without a way that is the older one needs
       no rule, because a set without a usable way gives no way to a newer
       one.
     - testbench runs ``test=directed`` with
       ``case=parked_line_under_open_read`` and
       ``case=parked_line_under_open_invalidation`` (fail at e00fc8c,
       cycle 735, pass at d742d4b)

The other cases worked through held: agents that keep rule 9 of the
interface specification, section 4.2, with WBs, interventions, NACKs and
retries crossing their exclusive reads, the owner's WB refused at an RLC
line without a way and sent again after its transaction, a core reset
during such a read, which clears both slots, the held headers and the
``link_out`` limit together, the two-socket argument of R1 and S2 with the
WB that a response starts, whose ACK needs only a ``link_in`` request head
that never waits on ``link_out``, the home's count of 23 answers, the
``link_out`` bound of the interface specification, section 4.4, with two
held headers, and a request one cycle behind an RLC call-back.
