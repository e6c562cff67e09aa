==================================
Archerfish-DIR verification plan
==================================

1 Testbench
===========

The slice is verified at its pins by one self-checking SystemVerilog
testbench, ``archerfish_dir_tb``, written from the Archerfish-DIR interface
specification and the Archerfish-DIR specification by an engineer other than
the RTL author. It drives the six data channels and the AXI4-Lite port, and
models every neighbour by the agent rules of the interface specification,
section 4.2. The same sources run in Verilator (``make bench``) and, four-state,
in the simulator (``make bench-fourstate``). A run passes when its last line
is ``BENCH PASS``.

The testbench is made of the parts below.

==================== ============================= =========================================================
Part                 File                          Function
==================== ============================= =========================================================
Top                  ``archerfish_dir_tb.sv``      clocks, pins, test selection by ``+test`` and ``+seed``
Input drivers        ``in_driver.svh``             one per input channel, a queue per class, gaps, pauses and
                                                   refused requests replaced by responses
Output monitors      ``out_monitor.svh``           format of every beat, refused and replaced beats, random or
                                                   held ready
Clusters and sockets ``caching_agent.svh``         16 clusters and 7 remote RLCs with copies and versions
Remote homes         ``remote_home.svh``           homes of remote lines: answers, NACKs, interventions
Memory               ``memory_agent.svh``          DDR5 controller: MRD answered in order, MWR checked
Configuration master ``axi_master.svh``            AXI4-Lite accesses with skewed address and data
Line history         ``line_history.svh``          latest written version of every line
Reference model      ``archerfish_ref.svh``        directory, RLC, transient table, ECC and counters
Scoreboard           ``archerfish_scoreboard.svh`` every packet out against the model
Test programs        ``archerfish_tests.svh``      runs and directed steps
==================== ============================= =========================================================

Every line written by an agent gets a new version, and every line sent
carries its address and version in its data. A reader checks that data
granted to it is the latest version, and memory and the remote homes check
that no write goes back in time.

2 Reference model
=================

The reference model follows the interface specification at the level of
transactions. It keeps the directory state and masks of every home line, the
RLC state and mask of every remote line, the ways of each set with their
round-robin pointer or use bit, the transient table with the size read from
STATUS.TRANSIENT_ENTRIES, and the error injection, retirement and counter
registers. An inexact entry starts with full masks, as section 4.1 of the
interface specification gives.

The arbiter's order between channels and classes is free, so the scoreboard
keeps up to 6 orders (16 in the random runs) that agree with the packets seen,
and drops an order as soon as a packet contradicts it. In strict mode one
request is open at a time, and the model itself decides every NACK, victim
and retirement. Outside strict mode a NACK for lack of an entry is accepted
only if the table could have been full while the request waited.

A NACK of a request whose action would send a request on ``link_out`` is
accepted when that queue may have had no room for it (interface
specification, section 4.4). The queue is not visible at the pins. Its ten
headers can have lacked room for two packets only if at least nine
``link_out`` requests (ten for a WB) move after the request was taken, so
the NACK stays open until they have moved, and a run that ends with it open
fails. A NACK that no rule allows is reported as a NACK without cause.

3 Checks at the pins
====================

Each beat and packet is checked against the rules below. A check that fails
prints an ``ERROR`` line with the cycle and ends the run with ``BENCH FAIL``.

======================================== ==========================================================
Check                                    Rule (interface specification)
======================================== ==========================================================
Class, command, data bit, count, fields  section 3, for every beat out
Beats of a packet together               section 2.2, no beat offered between beats 0 and 1
Refused beat kept                        section 2.2, valid, class, header and flit unchanged
                                         until the beat moves, unless a request that starts a
                                         packet gives way to a response that starts a packet
Replaced request                         section 2.2, the next request offered, unchanged, and
                                         sent once (a second copy is an unexpected packet)
Input ready between beats                section 2.2, ready of the class held high from beat 0
                                         until beat 1 moves
NACK cause                               sections 3.3, 4.4 and 4.6
Packet expected by the model             sections 4.3 to 4.6
Data version of every grant              sections 4.3 to 4.5
No input ready, no output valid in reset section 7.1, to the end of initialization
First access after a reset               section 7.1, taken in the first cycle the port is ready
Configuration answers                    sections 6 and 7, SLVERR for an access cut by a core reset
Counters and registers                   section 6.1, against the model with the slice quiet
======================================== ==========================================================

The testbench keeps the same rules toward the slice. On every output it
holds ready of a class high from beat 0 until beat 1 moves, and on the mesh
and link inputs a refused request that starts a packet gives way to a waiting
response and is sent first among the requests later. Each run prints how
many requests were replaced on each channel.

4 Runs
======

The runs that sign-off and ``make bench`` execute are listed below. All
twelve together take 16 to 25 s in Verilator, depending on the load of the
machine. Results are for the RTL of commit d329061, in Verilator and in the
simulator alike.

======================== =========================================================== ====== ======
Run                      Content                                                     Cycles Result
======================== =========================================================== ====== ======
``test=workload``        request rate, line rate and hit latency, then mixed traffic  8,249 fail
                         with configuration accesses in the background
``test=random`` (11, 12) random traffic over sets with more lines than ways, output   8,889 fail
                         stalls, NACKs and interventions from the homes, final sweep
``test=collide``         every agent on one line, ten lines in one set, write-back   12,077 fail
                         and upgrade races, then random traffic
``test=directed``        every command in every directory and RLC state, discards,   10,007 pass
                         registers, owner write-back under a lock, stalled outputs
``test=pressure``        transient table full, sets with every way locked, evictions  7,195 fail
                         with many sharers, bursts, RLC recalls
``test=ecc``             single and double errors in both arrays, retirement beyond   2,323 fail
                         the registers, a dirty line behind a retired way
``test=core_reset``      core reset alone in mid-traffic, first access after it,     10,453 fail
                         core resets during a configuration write
``test=cfg_reset``       configuration reset alone in mid-traffic and mid-write       3,437 pass
``test=stall``           link_out takes no request for 3,000 cycles, responses go on  8,811 fail
``test=hazards``         RLC reads right behind their fill, the response line and     7,649 pass
                         reuse of mesh_in lines, owner write-backs right behind the
                         request or the miss that locks their line, RLC misses right
                         behind a line locked in the transient table alone
``test=blocked``         responses behind a refused request, interventions behind     1,557 pass
                         socket requests that wait for link_out
======================== =========================================================== ====== ======

Every failing run fails on one check alone: an input drops ``ready`` of a
class between the beats of a line (``mesh_in`` during an IDATA, ``link_in``
during a WB), which section 2.2 of the interface specification forbids. The
input gates ``ready`` for the second beat on room in its header queue,
which the second beat does not use. No other check fails in these runs.

The workload run prints the figures of the specification, section 10.2. At
d329061 they are a request rate of 100%, a line rate of 92% and a hit latency
of 10 cycles.

5 Directed cases of the second plan review
==========================================

A second review of the plan worked six cases through it. Each has a
directed step that shows the fault at the pins, listed below with its result
on the RTL of 29ea794, before the output and ``link_out`` changes, and of
d329061. A step passes when it raises no error of its own. Its run can still
fail on the input ready check of section 4.

==== ============================================================ ========================== ======= =======
Case Step and check                                               Run, step                  29ea794 d329061
==== ============================================================ ========================== ======= =======
1    Two fills and a write-back ahead of a cluster read of the    ``test=hazards``,          pass    pass
     second fill's line, which issues from S1 in the next cycle   ``rlc_fill_read_order``
     (twelve offsets). The read must return the filled line and
     not the way's earlier line.
2    link_out refuses requests while sockets read socket-owned    ``test=blocked``,          fail    pass
     lines. An INTS and then an INV from a home must be answered  ``link_backlog``
     within 1,000 cycles.
3a   Six write-backs held at mem_out fill the request lines of    ``test=hazards``,          pass    pass
     mesh_in. The IDATA for a socket's read must be taken and     ``response_line_reserved``
     the socket served within 600 cycles.
3b   mesh_out refuses an INV once it is on the pins. Four reads   ``test=blocked``,          fail    pass
     answered from memory must send their DATA within 300 cycles. ``output_request_refused``
4    A double error in the entry of a dirty line. A reader must   ``test=ecc``, dirty line   pass    pass
     get the owner's data, and a writer must end as the only      behind a retired way
     holder.
5    Every entry but the last two held by reads at memory. An     ``test=pressure``, table   pass    pass
     upgrade from the sole sharer and an RLC hit must be answered full
     within 300 cycles.
6    A core reset one to eight cycles after a configuration       ``test=core_reset``,       pass    pass
     write or read is offered. Every access is answered, with     ``core_reset_in_access``
     SLVERR when the answer is raised after the reset has reached
     the slave.
==== ============================================================ ========================== ======= =======

In case 3a the clusters offer a request only where ``mesh_in`` shows room
for it. A sixth write-back on the pins would otherwise stand in front of the
IDATA until it moves.

Case 1 is held by the fill order of the RLC data controller: a read of a
line waits for the fills queued ahead of it. Case 4 is held by the inexact
entry that a set with a retired way allocates. Case 5 is held because a
memory read returns its output reservation at S6 and its MDATA makes a new
one.

At 29ea794 case 2 failed because a socket read at the head of the link
input's request queue waited for room on link_out, and the INTS behind it
was never taken. Between two sockets whose link_out queues hold requests to
each other this is a deadlock. Such a read is now answered with NACK while
the link_out request queue is full, and 16 of the run's NACKs are accepted
under the bound of section 2. Case 3b failed because a refused request beat
stayed in the output register and every response waited behind it. A
response now takes the place of a refused request that starts a packet, and
the run replaces one request on mesh_out this way.

Each passing step was seen to fail once on a scratch copy of the RTL with one
fault: reads not ordered behind fills (case 1, corrupt line at the reader),
a request taking the last line of mesh_in (case 3a), fresh entries of a
retired set not inexact (case 4, found first by the earlier step of the same
run), and OKAY for a write cut by a core reset (case 6).

The checks of the amended rules of sections 2.2 and 4.4 were seen to fail
in the same way. Each fault below was put into a scratch copy of the RTL of
d329061 in which the input ready fault of section 4 was mended, so that only
the inserted fault remains, and the design assertions that would stop the
run first were removed. Eight runs were tried on each (workload,
random 11 and 12, collide, pressure, core_reset, stall and blocked), and four
on the last.

====================================================== ================================================= ======
Fault in the scratch copy                              First error                                       Runs
                                                                                                         failed
====================================================== ================================================= ======
A request offered between the beats of a response      a beat offered between the beats of a packet      7 of 8
line, or the reverse
A refused response replaced by the next response       a beat offered between the beats of a packet      8 of 8
A replaced request dropped                             a request offered ahead of the replaced one       7 of 8
A replaced request sent behind the queued requests     a request offered ahead of the replaced one       6 of 8
A replaced request sent twice                          an unexpected packet at the scoreboard            7 of 8
Every request that needs link_out room answered with   a NACK without cause, or a run that does not go   4 of 4
NACK                                                   quiet with NACKs that no link_out request follows
====================================================== ================================================= ======

6 Surviving mutants
===================

The mutant check of sign-off on the RTL of b418603, which the RTL has kept
since, left six mutants of the full draw alive (24 of 30 caught) and three
of the control draw (17 of 20). The survivors are listed below with the step
that now catches each, or with the reason that no step at the pins can. Each
step was seen to fail on a scratch copy of the RTL with the mutant put in by
hand, built with the design's assertions off, since the mutated netlist has
none.

======= ================================= ============================================ ==========================
Draw    Mutant                            Step, or reason that it survives             Result at c5204bf
======= ================================= ============================================ ==========================
all     The RLC empty-way check of the    ``test=hazards``,                            caught
        distance-1 write ignores the lock ``rlc_miss_behind_invalidation``. A home's
                                          INV leaves an RLC way GI, empty and locked,
                                          and a cluster's miss to the set follows it.
                                          The miss must evict the set's other line.
all     Bit 4 of the fill-order countdown The order is read only for a queued packet   equivalent
        of the mesh_out request queue     that carries an RLC line. The mesh_out
        inverted                          requests are INTS and INV, which carry none.
all     The UPG item of a link request's  The mutated copy is the one that the link    equivalent
        worst-case reservation stuck at   input's response queue drives. That head is
        0, in the response queue's copy   valid only with a legal response, whose
                                          class bit is 1, so the request items are
                                          never used.
all     Bit 7 of the requester tag of a   An eviction or recall sends no response to   equivalent
        victim's stored payload stuck     its requester. Its INV, INTS and WB carry
        at 0                              the entry's own index as tag, and an
                                          intervention held on it is answered with
                                          the held fields.
all     Holder counts of a fresh inexact  The counts ride with the fresh entry's write not visible to a legal
        entry, home and RLC swapped       for requests up to four behind it. The entry agent
                                          is locked, so such a request is refused,
                                          held or discarded without counts, and the
                                          first answer to it reaches S5 at least eight
                                          cycles after the allocation, when the counts
                                          come from the array. Only an answer sent
                                          before its request left the pins would see
                                          them.
all     The LV term of a bypassed write's The term adds a holder to a directory entry  equivalent
        holder flag taken as an RLC entry in LV with empty masks. The directory never
                                          writes one: every LV entry names a cluster,
                                          and a write-back writes I.
control The link output's last-class      ``test=blocked``, ``link_classes_in_turn``.  caught
        register inverted                 link_out holds four RDs and four ACKs, and
                                          the classes must leave in turn.
control Directory way 4 takes the holder  ``test=ecc``, ``scrub_then_read``. A WB      caught
        counts of the distance-1 write    that is discarded writes back the corrected
                                          entry of an owned line in way 4, and a read
                                          of the line follows two to four cycles
                                          behind. Its INTS must count one owner, and
                                          no transient entry may stay open.
control The pass-over count of the RLC    After a core reset a fill may take bank 0    not checkable at the pins
        data loses its reset              ahead of a read up to three cycles sooner.
                                          That moves a DATA beat by a cycle while a
                                          fill waits, which no rule of the interface
                                          specification fixes.
======= ================================= ============================================ ==========================

On the scratch copies, the empty-way mutant failed the hazards run with the
victim line kept by its sharer ("the miss took the locked way") and its
eviction INV never sent. The last-class mutant failed the blocked run with
four responses and then four requests on ``link_out``. The way-4 count
mutant failed the ECC run with STATUS.TRANSIENT_USED at 1 after the first
read, since the read waited for two answers from its one owner.

The figures of the mutant check before and after the new steps are given
below.

========== ============= =========== ============== =================
Bench at   Full draw     Share       Control draw   Survivors
========== ============= =========== ============== =================
b418603    24 of 30      80%         17 of 20       6 and 3
c5204bf    25 of 30      83%         19 of 20       5 and 1
========== ============= =========== ============== =================

The full draw stays below the 26 of 30 that it needs. Four of its survivors
change nothing at the pins under any input, and one changes them only for an
answer that comes before its request has left the slice. The check keeps
them because a proof from a start of zeros does not settle them within its
time limit. Only a change of the RTL that removes the logic could replace
them, and the RTL is frozen.

7 Misses and open items
=======================

The items below are not covered or not met at d329061.

- Eight runs fail at d329061 because an input drops ``ready`` between the
  beats of a line (section 4).
- The line rate is 92%, below the goal of 100% (specification, section 3.3).
- The mutant check needs 26 of 30 and catches 25 (section 6). The five
  survivors of the full draw cannot be caught at the pins.
- The run ``test=scrub_bypass`` (``make bench-misses``) fails on the RTL of
  b418603. It repeats the step ``scrub_then_read`` of the ECC run with a
  socket's read on ``link_in``, which issues one cycle behind the discarded
  WB that writes back the corrected entry of its line. The slice takes the
  line as a miss, sends MRD and gives the socket memory's line, version 0,
  while cluster 1 holds version 1 dirty. The distance-1 hit of the pipeline
  accepts only a write that the request ahead made for its own line, while
  the write-back still marks the way that S4 found as stale. Reads two to
  four cycles behind it pass, so the ECC run keeps those. The run fails in
  Verilator and in the simulator alike, and stays out of the sign-off list
  until the RTL is mended.
- The protocol models found four rules that neither the interface
  specification nor the RTL follows yet. Their cases are in ``tests/cases/``.
- Case 2 is emulated at one slice's pins. No run connects two slices.
- A NACK for a full ``link_out`` request queue is held to the bound of
  section 2, not to the queue itself. A NACK issued while the queue still
  had room passes when nine ``link_out`` requests follow it.
- Case 5 runs with the RTL's 16 transient entries, so 14 reads wait at
  memory, four more than an output queue holds. A table of 32 entries is not
  run.
- The specification's list of runs (section 10.2) names runs that the
  testbench calls differently. This document lists the runs as they are.
