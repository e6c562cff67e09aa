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
Input drivers        ``in_driver.svh``             one per input channel, a queue per class, gaps, pauses, a
                                                   start cycle per class, refused requests replaced by
                                                   responses and a beat 1 held back
Output monitors      ``out_monitor.svh``           format of every beat, refused and replaced beats, packets
                                                   open across a core reset, random or held ready
Clusters and sockets ``caching_agent.svh``         16 clusters and 7 remote RLCs with copies and versions
Remote homes         ``remote_home.svh``           homes of remote lines: answers, NACKs, interventions
Memory               ``memory_agent.svh``          DDR5 controller: MRD answered in order, MWR checked
Configuration master ``axi_master.svh``            AXI4-Lite accesses with skewed address and data, responses
                                                   only after their handshakes
Line history         ``line_history.svh``          latest written version of every line
Reference model      ``archerfish_ref.svh``        directory, RLC, transient table, ECC and counters
Scoreboard           ``archerfish_scoreboard.svh`` every packet out against the model
Test programs        ``archerfish_tests.svh``      runs and directed steps
==================== ============================= =========================================================

Every line written by an agent gets a new version, and every line sent
carries its address and version in its data. A reader checks that data
granted to it is the latest version, and memory and the remote homes check
that no write goes back in time.

Unit testbenches in ``tests/unit/`` check single units at their ports in
Verilator, outside sign-off. Each group is run by the command below, which
builds into ``build/`` of the checkout or into the folder that ``BUILD``
names, with two threads unless ``THREADS`` is set, and exits non-zero when
any of its benches fails. ``tb_arbiter`` holds one or two ``link_out``
headers as the reads of the RLC without a way hold them, and requires a
read to issue without ``link_out`` room rather than wait for them. On the
RTL of e00fc8c every group passes.

============ ============================== ===============================================================
Group        Command                        Testbenches
============ ============================== ===============================================================
Ports        ``tests/unit/ports/run.sh``    lint of the port units and the top, ``tb_ingress``,
                                            ``tb_egress``, ``tb_rlc_data``, ``tb_arbiter``,
                                            ``tb_top_smoke``
Pipeline     ``tests/unit/pipe/run.sh``     ``tb_pipe``, ``tb_link_stall``
RLC data     ``tests/unit/rlc_data/run.sh`` ``tb_rlc_order``, reads in the response class, then in both
Table        ``make -C tests/unit/table``   lint, ``tb_secded``, ``tb_transient_table`` at 16, 32 and 48
                                            entries, ``tb_cfg``
============ ============================== ===============================================================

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
keeps up to 16 orders that agree with the packets seen, and drops an order as
soon as a packet contradicts it. Beyond 16, the orders with the fewest
departures from arrival order are kept. An order that still waits for a
packet is not contradicted until the slice goes quiet, so a smaller bound
can let such an order crowd out the right one. An answer that comes
in while a request for its line still waits at an input may enter the
pipeline behind that request and then be counted, so the scoreboard keeps
that order beside the one in which the answer is a stray. In strict mode one
request is open at a time, and the model itself decides every NACK, victim
and retirement. Outside strict mode a NACK for lack of an entry is accepted
only if the table could have been full while the request waited.

A NACK of a request whose action would send a request on ``link_out`` is
accepted when that queue may have had no room for it (interface
specification, section 4.4). The queue is not visible at the pins. Its 14
headers can have lacked room for two packets only if at least 13
``link_out`` requests (14 for a WB) move after the request was taken, so
the NACK stays open until they have moved, and a run that ends with it open
fails. Each exclusive read open at an RLC set without a usable way holds
one header for its WB until that WB is queued or the read ends, and lowers
that bound by one. A NACK that no rule allows is reported as a NACK without
cause.

The model also follows the rules that the protocol models adopted (section
6) and the repaired rules of section 10. An IDATA carries the requester's
line only when it comes from the owner that the transaction intervenes
(``o`` in LI, ``t`` in GI at the home) before that owner's WB is taken
under the lock. Any other IDATA is counted and dropped, at an inexact
entry, at a set without a usable way and at NOTIN too, because it can come
from a copy kept for a WB. In the same way a WB to a home line that is not
locked is written to memory only when an exact entry names its sender the
owner, and is otherwise acknowledged and dropped. Nothing goes to the
requester, and no RLC answer goes to its home, before the last answer is
in. The home then sends the line of the last IDATA that carries it, or
reads memory, and the RLC sends the home's line or its own data. An RLC
line in LV with local sharers is never a victim. A miss that finds only
such lines and LI lines unlocked is refused, and the least recently used of
them is called back, by INV to its sharers for an LV line, which leaves it
LV with an empty mask.

An exclusive request at a set without a usable way is granted within its
own transaction. At the home the INV goes to every cluster and every other
socket, the requester included. Once every answer but the requester's is
in, the model expects an MRD and DATAX from its MDATA, and from then on the
requester is the owner whose IDATA is written to memory. At the RLC the
request sends RDX to the home and INV to all 16 clusters. Once the home's
answer and every other cluster's answer are in, the requester gets DATAX
with the home's line, or NACK, and its IDATA then goes to the home as a WB
whose ACK ends the transaction at NOTIN. At most two such reads are open at
once, and a third is refused with NACK. The model frees a read's place as
its WB is queued or its last answer arrives, and the pipeline a few cycles
later, so a NACK of a third read within 32 cycles of that point is also
accepted. Such a read is also refused while another remote line of its set
is locked by a transaction that can still read one of the set's RLC data
ways (interface specification, section 6.3). The model counts a transaction
that started on a way of the set, a call-back, and an eviction whose WB
reads its victim's way until the eviction ends. A read passed on to the
home without a way, an intervention at NOTIN and another exclusive read
without a way do not count. The pipeline sees the end of such a transaction
up to two cycles late, so a NACK is also accepted when one ended in the 32
cycles before the read came in. Such a NACK, and every other that the
scoreboard accepts without serving its request in the model, still reads
the request's set as the pipeline does, so the model counts, logs and
retires the errors it meets there. A WB from the owner that the transaction
names to a locked RLC line without a way is refused, at such a set and also
when the line's way takes a two-bit error while the transaction is open.

In strict mode a refusal that calls an RLC line back takes the call-back's
lock as soon as its NACK is seen. An owner's WB that issues right behind
the refusal is then served under the lock, with its line written to the RLC
data, even when its ACK leaves ahead of the INTS. Outside strict mode the
call-back is matched by its INTS or INV when that packet is seen.

A request that saw its line locked while it waited at an input stays open
when a later request of that input to the same set starts, since it may
still be refused. The scoreboard also keeps the order in which it was
served first, as a hit once the lock was gone.

The model keeps the tag of a directory way that a write-back left I, so a
later request for that line hits the way in I with an exact entry, as the
slice does. Every way that shows a
two-bit error on a read is unusable for that read, while only the lowest
is logged, counted and retired.

3 Checks at the pins
====================

Each beat and packet is checked against the rules below. A check that fails
prints an ``ERROR`` line with the cycle and ends the run with ``BENCH FAIL``.

======================================== ==========================================================
Check                                    Rule (interface specification)
======================================== ==========================================================
Class, command, data bit, count, fields  section 3, for every beat out
Beats of a packet together               section 2.2, no beat offered between beats 0 and 1
Beat 1 across a core reset               sections 2.2 and 7.1, beat 1 follows a moved beat 0
                                         through reset and initialization, with the packet's
                                         own line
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
No input ready, no output valid in reset section 7.1, to the end of initialization, but for the
                                         beat 1 of an open packet
First access after a reset               section 7.1, taken in the first cycle the port is ready
Configuration answers                    sections 6 and 7, SLVERR for an access cut by a core reset
Response valids in configuration reset   section 7.2, ``cfg_bvalid`` and ``cfg_rvalid`` low at every
                                         ``cfg_clk`` edge of the reset and the two after it
Configuration response after its access  AXI4, BVALID only after a write's address and data are
                                         taken, RVALID only after a read's address
Counters and registers                   section 6.1, against the model with the slice quiet
======================================== ==========================================================

The testbench keeps the same rules toward the slice. On every output it
holds ready of a class high from beat 0 until beat 1 moves, and on the mesh
and link inputs a refused request that starts a packet gives way to a waiting
response and is sent first among the requests later. Each run prints how
many requests were replaced on each channel.

4 Runs
======

The runs that sign-off and ``make bench`` execute are listed below. Sign-off
takes twelve runs at most, so the blocked-output and ECC steps run inside
``test=hazards``. ``+test=blocked`` runs the first four blocked-output steps
alone, and ``+test=ecc`` the ECC steps. A run ends at its first step that
does not go quiet, since nothing after a hang can be judged.

The cycles and results below are from ``make bench`` on the RTL of 6c80ba2
with the testbench of this revision, in Verilator. Cycles are core clock
cycles from power-on to the end of the run, as the run prints them. Every
run but ``test=directed`` gives the same cycles as the bench check of
sign-off (``signoff run --only design,bench``) on the RTL of 611b291 and the
testbench of 1f28d91.

======================== =========================================================== ====== ======
Run                      Content                                                     Cycles Result
======================== =========================================================== ====== ======
``test=workload``        hit latency, request rate and line rate figures, one        13,943 pass
                         request issued per cycle (section 11), input line rate
                         check, mixed workload (section 5), then mixed traffic with
                         configuration accesses in the background
``test=random`` (11)     random traffic over sets with more lines than ways, output   8,827 pass
                         stalls, NACKs and interventions from the homes, final sweep
``test=random`` (12)     the same with seed 12                                        8,715 pass
``test=collide``         every agent on one line, ten lines in one set, write-back   11,727 pass
                         and upgrade races, then random traffic and a sweep
``test=directed``        registers, every command in every directory and RLC state,  27,165 pass
                         discards, owner write-back under a lock, line slots,
                         socket reads behind stalled outputs, RLC misses back to
                         back, socket write-backs that overtake a held
                         intervention, the cases of the messages model (section
                         6), the protocol steps with inexact entries, home and
                         RLC sets without a usable way, three exclusive reads at
                         one RLC set without a usable way, late write-backs and an
                         owner's write-back behind a call-back, an exclusive read
                         among reads without a way (section 10), then the races
                         of ``test=collide``
``test=pressure``        transient table full, sets with every way locked, evictions  7,061 pass
                         with many sharers, bursts, RLC recalls, random traffic
``test=core_reset`` (15) core reset alone in mid-traffic, first access after it,     24,161 pass
                         core resets during a configuration write and read, then
                         packets across a core reset, with a held beat 1 and in
                         streams on all three outputs, and again with receivers
                         that hold their readies over the reset (section 11)
``test=core_reset`` (9)  the same with the traffic of seed 9                         24,271 pass
``test=core_reset`` (20) the same with the traffic of seed 20                        24,239 pass
``test=cfg_reset``       configuration reset alone in mid-traffic and mid-write,      3,576 pass
                         with an enabled cause pending, and right after an access
                         is taken (section 11)
``test=stall``           link_out takes no request for 3,000 cycles while responses   8,711 pass
                         go on, then a sweep
``test=hazards``         RLC reads right behind their fill, the response line and    25,877 pass
                         reuse of mesh_in lines, owner write-backs right behind the
                         request or the miss that locks their line, RLC misses right
                         behind a line locked in the transient table alone or
                         behind an invalidation; then responses behind a refused
                         request, interventions behind socket requests that wait
                         for link_out, the two classes in turn on link_out and on
                         mesh_out, multicasts into held outputs, RLC victim
                         write-backs held at link_out; then single and double
                         errors in both arrays, retirement beyond the registers, a
                         dirty line behind a retired way, reads one to four cycles
                         behind a scrub; then answers sent 0 to 12 cycles behind
                         the request that locks an inexact home or RLC line
                         (section 8); then the cases of the pipeline model
                         (section 6)
======================== =========================================================== ====== ======

All twelve runs pass. On the RTL of 611b291 and the testbench of 1f28d91
sign-off reported 25 s of simulation for the twelve together
(``rtl_simulation_s``, the sum of the wall times in their logs), and the
bench check took 125 s with its build on a shared machine. Its workload
run prints a request rate of 100%, a mixed request rate of 100%, a line rate
of 100%, a hit latency of 9 cycles and a memory round trip of 38 cycles over
115 reads. Section 5 gives how each is measured.

No run stands outside the twelve, and ``TB_MISSES`` is empty. The steps
``parked_line_under_open_read`` and ``parked_line_under_open_invalidation``
of ``test=directed`` (Design review, section 6, finding P1), each run alone
by ``+case=NAME``, fail on the RTL of e00fc8c at cycle 735, where the line
that an exclusive read without a way had parked in RLC data way 0 left as
line A, and pass on the RTL of 940d685. On the RTL of 1bb5514 the directed run fails at
``home_set_without_way``, whose exclusive read sends INV without its
requester (cycle 13,726), and the other eleven pass. Each step of section
10 that the repaired rules added fails there when run alone.

5 Workloads
===========

The workload run measures the figures of the specification, section 10.2,
holds the slice to one request issued per cycle (section 11), checks the
line rate of each input, and then runs a mixed workload. Every output is
ready throughout. The mix of each measuring window is given below as the
headers that the slice took.

=================== ======== ========== ============== ============== ============= ======================
Workload            Headers  Hits       Memory reads   Write-backs    Interventions Responses
=================== ======== ========== ============== ============== ============= ======================
Requests only, 200  200      200 (100%) 0              0              0             none
cycles
Mixed, 400 cycles   400      48 (12%)   96 (24%)       64 (16%)       48 (12%)      96 MDATA, 48 IDATA
                                                                                    (36%)
=================== ======== ========== ============== ============== ============= ======================

The request rate is measured on requests alone. ``mesh_in`` carries 100
upgrades, each from the sole sharer of a home line in LV, and ``link_in``
100 upgrades, each from the one socket that shares a home line in GV, so
every request is answered with ACK at once and needs no transient entry.
Both inputs offer a request in every cycle until one of them has offered
its last, and ``mem_in`` offers nothing. The run fails if a request input
offers nothing in a cycle of that window or any input offers a response.

S1 is not visible at the pins, so each request is counted by its ACK. An
ACK sent at once leaves its output a fixed number of cycles after its
request issues from S1, and with at most one ACK per output in a cycle no
ACK waits in an output queue. The figure is 100 x ACKs / cycles from the
first ACK to the last. The headers taken at the inputs would overstate the
rate, because both input queues fill at the start. With the request
queues of 14 headers of ``mesh_out`` and ``link_out`` (557baf2), the slice
issues the 200 requests in 200 cycles and takes them at the inputs in 196.

In the mixed workload the clusters offer the fixed sequence H M W H M I H W
on ``mesh_in`` and the sockets M W M I M W M I on ``link_in``. H is a read
that hits in the RLC, M a read of a home line that goes to memory, W a
write-back of an owned line (MWR and ACK), and I a read of a line that a
cluster owns, served by an INTS to the owner, its IDATA and an MWR. Of 16
requests, 3 are hits, 6 memory reads, 4 write-backs and 3 interventions.
The memory model answers a read 8 to 12 cycles after the MRD.

The run prints the figures below. They and the mix table above are from
the bench check of section 4, on the RTL of 611b291 and the testbench of
1f28d91. The sign-off command names them ``bench_`` followed by the name
printed.

============================== ======= ==============================================================
FIGURE line                    Value   Measure
============================== ======= ==============================================================
``request_rate_pct``           100     requests only: 100 x requests issued from S1, counted by their
                                       ACKs / cycles from the first ACK to the last
``line_rate_pct``              100     lowest of the six data ports, each carrying lines back to back
``hit_latency_cycles``         9       acceptance at ``mesh_in`` to the first beat out, idle slice
``mixed_request_rate_pct``     100     mixed: 100 x headers of both classes taken at the three
                                       inputs / cycles
``memory_round_trip_cycles``   38      mixed: mean cycles from a memory read's acceptance at its
                                       input to the first beat of its DATA, over 115 reads
============================== ======= ==============================================================

On the RTL of 2dec67d the request rate read 71 (200 requests in 278
cycles), because the slice issued five requests in seven cycles (section
11). The mixed workload takes 400 headers in 400 cycles, 256 of them
requests (64% of the cycles), with no NACK. The responses that the requests
cause (one MDATA for each memory read, one IDATA for each intervention)
take the other 36%. With a round trip of 38 cycles and 0.36 reads and
interventions per cycle on both inputs, about 14 transactions are open at
a time, the 14 entries that the RTL's 16 leave to requests (specification,
section 3.6).

The input line rate check streams 32 write-backs into ``mesh_in``, then 32
into ``link_in``, then the read data of 12 reads held at memory into
``mem_in``, one input at a time, and fails an input that takes fewer than
one flit per cycle from its first flit to its last. In the bench check of
section 4 each input takes one flit per cycle (64 in 64, 64 in 64 and 24 in
24).

6 Cases of the models
=====================

Each counterexample of the protocol models in ``tests/cases/`` has a step
at the pins, listed below with its result on the RTL frozen at 8c4fdb3. A
step run alone (``+case=NAME``) skips the steps of its run ahead of it. The
last column names the RTL or the scratch copy on which each step was seen
to fail. Without the forwarding of an allocation the RTL's own assertion
stops the run first, so that scratch copy has the assertion removed. On the
RTL of 611b291 every step passes, in its run (section 4) and alone.

=========================================== ================================== ======= ==============================================
Case                                        Run, step                          8c4fdb3 Seen to fail
=========================================== ================================== ======= ==============================================
``model_stale_idata_after_owner_wb``        ``test=directed``,                 fail    8c4fdb3: the reader gets the older IDATA line,
                                            ``stale_idata_after_owner_wb``             memory is written back to it
``model_rlc_victim_written_back_early``     ``test=directed``,                 fail    8c4fdb3: WB on ``link_out`` while the sharer's
                                            ``rlc_victim_written_back_early``          IACK is held
``model_early_datax_from_stale_copy``       ``test=directed``,                 fail    8c4fdb3: DATAX while a sharer's IACK is held
                                            ``early_datax_from_stale_copy``
``model_requester_wb_under_lock``           ``test=directed``,                 fail    8c4fdb3: DATAX from the IDATA, no MRD; 012e15b:
                                            ``requester_wb_under_lock``                DATAX before the owner's answer
``model_stale_wb_forwarded_from_notin``     ``test=directed``,                 pass    012e15b: the old WB forwarded to the home
                                            ``stale_wb_from_notin``
``model_intervention_overtakes_grant``      ``test=directed``,                 pass    a cluster model that answers at once: the
                                            ``intervention_overtakes_grant``           recalled line is lost
``model_pipeline_bypass_distance``          ``test=hazards``,                  pass    distance-3 bypass removed: the second miss
                                            ``misses_at_each_distance``                takes the first one's way
``model_pipeline_cam_forwarding``           ``test=hazards``,                  pass    forwarding of the allocation removed: the
                                            ``lock_seen_at_each_distance``             second read starts a second MRD; of the
                                                                                       release removed: the read one cycle behind
                                                                                       the answer is refused
``model_pipeline_ecc_bypass_and_retire``    not at the pins                    --      --
=========================================== ================================== ======= ==============================================

The two reads of a pipeline case reach the slice one to four cycles apart on
one input. The unlock part of the lock case releases the memory read data so
that the read follows it into S1 by one to three cycles, and also covers the
second half of the bypass case. The ECC case needs requests that take an
entry from the bypass to see no error, but the reference model is not timed
by the pipeline and counts the error for every later read. Its first part
is held to distance 1 by the pipeline unit bench (``tests/unit/pipe``), and
the back-to-back reads of a retired way by the ECC steps, so the case is not
covered in full.

7 Directed cases of the second plan review
==========================================

A second review of the plan worked six cases through it. Each has a
directed step that shows the fault at the pins, listed below with its result
on the RTL of 29ea794, before the output and ``link_out`` changes, and of
d329061. A step passes when it raises no error of its own. At d329061 its
run could still fail on the input ready check, which no run fails at
8c4fdb3. The steps of cases 2, 3b and 4 now run in ``test=hazards``.

==== ============================================================ ========================== ======= =======
Case Step and check                                               Run, step                  29ea794 d329061
==== ============================================================ ========================== ======= =======
1    Two fills and a write-back ahead of a cluster read of the    ``test=hazards``,          pass    pass
     second fill's line, which issues from S1 in the next cycle   ``rlc_fill_read_order``
     (twelve offsets). The read must return the filled line and
     not the way's earlier line.
2    link_out refuses requests while sockets read socket-owned    ``test=hazards``,          fail    pass
     lines. An INTS and then an INV from a home must be answered  ``link_backlog``
     within 1,000 cycles.
3a   Six write-backs held at mem_out fill the request lines of    ``test=hazards``,          pass    pass
     mesh_in. The IDATA for a socket's read must be taken and     ``response_line_reserved``
     the socket served within 600 cycles.
3b   mesh_out refuses an INV at its first offer and then takes no ``test=hazards``,          fail    pass
     request. Four reads answered from memory must send their     ``output_request_refused``
     DATA within 300 cycles, and once ready[0] stays high the INV
     must be the first request to move.
4    A double error in the entry of a dirty line. A reader must   ``test=hazards``, dirty    pass    pass
     get memory's line and a writer must end as the only holder,  line behind a retired way
     since the owner's data is lost with the entry (section 10).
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
entry that a set with a retired way allocates, which asks every agent and
counts it, so no copy stays valid beside the new owner. Case 5 is held because a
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
the run replaces one request on mesh_out this way. The step raises ready[0]
at one edge in four until the INV is on the pins, so the INV is refused at
its first offer on every seed.

Each passing step was seen to fail once on a scratch copy of the RTL with one
fault: reads not ordered behind fills (case 1, corrupt line at the reader),
a request taking the last line of mesh_in (case 3a), fresh entries of a
retired set not inexact (case 4, found first by the earlier step of the same
run), and OKAY for a write cut by a core reset (case 6).

The checks of the amended rules of sections 2.2 and 4.4 were seen to fail
in the same way. Each fault below was put into a scratch copy of the RTL of
d329061 in which its input ready fault was mended, so that only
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

8 Surviving mutants
===================

The mutant check of sign-off on the RTL of 92e7b4f, with the testbench of
that commit, caught 24 of 30 mutants of the full draw and 18 of 20 of the
control draw, short of the bar of 26 for the full draw. Its eight survivors
are listed below with the step that now catches each, or with the reason
that no step at the pins can. Each step was seen to fail on a scratch copy
of the RTL with the mutant put in by hand, built with the design's
assertions off, since the mutated netlist has none. The last column is the
mutant check of the testbench of 0822e81 on the same RTL.

======= ================================= ============================================ ==========================
Draw    Mutant                            Step, or reason that it survives             Result at 0822e81
======= ================================= ============================================ ==========================
all     The link output's count of RLC    ``test=hazards``,                            caught, ``test=hazards``
        lines read ahead not lowered when ``rlc_writebacks_held_at_link``. Three LV
        a line is finished in a cycle in  victims of the RLC are written back while
        which the offered beat stays      ``link_out`` holds ready[0] low after the
                                          miss's RD has left, so each WB's second
                                          flit is copied aside while its first beat
                                          waits. Every WB and RD must leave once
                                          ready[0] rises, and the slice must go
                                          quiet.
all     Bit 0 of the probe choice for an  The distance-1 candidate's lock and update   survives, equivalent
        intervention to a GV line         read the choice only as one of PROBE_LOCAL,
        inverted, in the distance-1       PROBE_OWNER and PROBE_ALL, and as
        candidate's next entry            PROBE_ALL. Bit 0 turns PROBE_LOCAL into
                                          PROBE_OWNER and PROBE_ACK into PROBE_DATA,
                                          which both reads leave unchanged.
all     The UPG item of a link            The mutated copy is the one that the link    survives, equivalent
        request's worst-case reservation  input's response queue drives. That head is
        stuck at 0, in the response       valid only with a legal response, whose
        queue's copy                      class bit is 1, so the request items are
                                          never used. ``test=hazards``,
                                          ``multicasts_into_held_outputs``, catches
                                          the same fault in the request queue's copy.
all     Bit 4 of the fill-order countdown The order is read only for a queued packet   survives, equivalent
        of the mesh_out request queue     that carries an RLC line. The mesh_out
        inverted                          requests are INTS and INV, which carry none.
all     Bit 7 of the requester tag of a   An eviction or recall sends no response to   survives, equivalent
        victim's stored payload stuck     its requester. Its INV, INTS and WB carry
        at 0 (payload bit 45)             the entry's own index as tag, and an
                                          intervention held on it is answered with
                                          the held fields.
all     The LV term of a bypassed write's The term adds a holder to a directory entry  survives, equivalent
        holder flag taken as an RLC entry in LV with empty masks. The directory never
                                          writes one: every LV entry names a cluster,
                                          and a write-back writes I.
control The link output's next last-class ``test=hazards``,                            survives at 0822e81,
        value stuck at 1 where a first    ``link_classes_in_turn``, second round.      caught at 32bbff0,
        beat is loaded and the offered    Both readies of ``link_out`` are high in     ``test=hazards``
        beat stays                        alternate cycles while four RDs and four
                                          ACKs wait, so every packet is loaded while
                                          the output is idle and not ready. The two
                                          classes must still leave in turn.
control The wait count of a passed-over   After a core reset a fill may take bank 0    survives, not checkable
        RLC fill loses its reset          ahead of a read up to three cycles sooner.
                                          That moves a DATA beat by a cycle while a
                                          fill waits, which no rule of the interface
                                          specification fixes.
======= ================================= ============================================ ==========================

On its scratch copy, with the count's stay-path decrement removed from the
link output alone, the new step failed the hazards run in its second round.
The second WB never left ``link_out`` ("LV victim written back behind a
held link_out, round 1: the slice did not go quiet in 100 cycles", with the
link WB still expected at cycle 19,235). The first WB still leaves on that
copy, and the count that it leaves behind stops the next one.
A first version of the step held ready[0] low from the miss onwards. Its
RD then waited at the pins, so the home's DATA and the victim's WB came
only after the release, and the copy passed. The step therefore waits for
the RD to leave before it holds ready[0] low.

The probe-choice mutant cannot change the pins. Within the function that
makes the distance-1 candidate's update and lock, a proof with Yosys's
``sat -prove`` over every input found both outputs unchanged by the
mutant, and found them changed when bit 1 of the same choice was inverted
as well. A scratch copy with the mutant in the distance-1 candidate alone
passed all twelve runs. The same choice for the other two
candidates, and for the action itself, is made by other copies of the
function, which the mutant does not touch.

On a scratch copy with the UPG item removed from every copy of the
reservation, the request queue's included, ``link_in`` took all 40 upgrades
against 17 on the RTL ("link_in took 40 upgrades, more than 16 transient
entries and 15 NACKs", cycle 14,478), and the slice then did not go quiet
within 8,000 cycles. The mutated netlist of sign-off took 17 in the same
step and passed it, which places that mutant in the response queue's copy.

On the RTL of 23b87a2 the control draw also left the link output's
last-class register inverted and its open packet kept through a core reset
only when its beat 1 moves at the reset's edge. ``link_classes_in_turn`` in
the hazards run and ``packets_across_core_reset`` in the core_reset runs
catch them. The open-packet mutant failed the three core_reset runs at the
first reset in which a receiver held a beat 1 over the reset's edge. The MWR beat 1
left ``mem_out`` ("a refused beat changed before it moved", cycle 18,682 of
seed 15), and the packet was never finished. The last-class mutant failed
the hazards run with four responses and then four requests on ``link_out``
(cycle 9,783). The payload mutant (bit 45 of the transient payload, now
``req_tag[7]``) passed all twelve runs, as its reason in the table leads
one to expect.

The last-class mutant left on the RTL of 92e7b4f (number 97 of the control
draw) is not the inverted register. Its line of the RTL is in the loop over
the two outcomes of the pins, and the draw mutated the copy for the outcome
in which the offered beat stays. That outcome also loads an idle output
register, so a request loaded in a cycle in which the class last offered is
not ready leaves the value at 1 instead of 0, and the next choice between
two waiting classes goes to a request again. In the first round of
``link_classes_in_turn`` both readies stay high, every packet is loaded in
the other outcome, and the mutant changes nothing. The interface
specification, section 5.2, has an output offer the two classes in turn when
both have a packet ready, which the mutant breaks at the pins, so a second
round was added in which both readies of ``link_out`` rise and fall together
in alternate cycles. Each packet is then loaded at an edge at which neither
class is ready. On a scratch copy with the mutant put into the link output
alone, the hazards run failed in that round with four RDs followed by four
ACKs ("link_out sent 8 packets with 1 changes of class after the third, the
classes alternate while both wait (ready high in alternate cycles, ...)",
cycle 10,056). The mutated netlist of sign-off failed the same run with
the same message at the same cycle. The RTL passes the round.

The mesh output is another instance of the same port and makes the same
choice, but neither draw holds a last-class mutant of it. On scratch copies
with a fault in the mesh output alone, built with the flags of
``make bench``, the next last-class value stuck at 1 where the offered beat
stays and the last-class register inverted each passed the twelve runs of
32bbff0. ``mesh_classes_in_turn`` now follows ``link_classes_in_turn`` in
the hazards run. Four INVs to pairs of cluster sharers and four responses
(an ACK to an upgrade, a NACK, a DATA and an ACK to a write-back) are held
at ``mesh_out`` and released in the same two rounds. The first packet takes
its turn from the traffic before the hold, and every later packet must
change class. The stuck value failed the hazards run in the second round
with four INVs ahead of the four responses ("mesh_out sent 8 packets with 1
changes of class after the first, the classes alternate while both wait
(ready high in alternate cycles, ...)", cycle 11,085). The inverted register
failed it in the first round with the responses first (the same message
with "ready held high", cycle 10,557). The value stuck at 0 in the same
place failed the second round with 2 changes. The RTL passes both rounds.
The mutant check alone on the testbench of e9b7e6d gave every mutant
the same verdict as on 32bbff0 and took 1,005 s with three jobs, so the
figures below do not change.

A receiver that has taken a beat 0 must keep ``ready`` high until beat 1
moves (interface specification, section 2.2), and with such receivers the
open-packet mutant changes no output while ``valid`` is high. Its beat 1
moves at the first edge of the reset, where the mutant offers it again,
but that offer is masked while the reset lasts, which is at least two
cycles. Section 7.1 keeps a beat 1 offered until it moves also when the
receiver holds ``ready`` low during the reset and initialization. The new
resets use that rule, and their receivers also hold ``ready`` low for the
few cycles between the fall of ``rst_n`` and the edge at which the reset
takes effect, which section 2.2 does not allow.

The earlier checks left survivors that steps of the hazards and ECC runs
catch: the RLC empty-way check of the distance-1 write
(``rlc_miss_behind_invalidation``), the swapped holder counts of a fresh
inexact entry (``rlc_answer_ahead``) and directory way 4's holder counts
(``scrub_then_read``). On their scratch copies, the empty-way mutant failed
the hazards run with the victim line kept by its sharer ("the miss took the
locked way") and its eviction INV never sent. The swapped holder counts
failed it with the DATA 1 to 4 cycles behind the RD. The eviction then
waited for 23 answers, so its transient entry stayed open and the home's
own DATA met its lock instead of counting as a stray ("RLC DATA 1 cycles
behind its request: STATUS.TRANSIENT_USED reads 00100101, expected
00000000"). The way-4 count mutant failed the ECC run with
STATUS.TRANSIENT_USED at 1 after the first read, since the read waited for
two answers from its one owner.

The step for the holder counts rests on the rules for an answer that comes
in before the slice's own INV, INTS or RD for its line has left. An answer
that arrives while its line is locked is counted, and one that matches no
locked line is a stray (interface specification, section 4.4). Whether the
early answer finds the line locked depends on the order in which it and the
locking request enter the pipeline, which is free between classes and
channels (section 4.6), so the testbench accepts both. The agent still owes
its own answer to the snoop (section 4.2, rule 1), and that answer is then
the stray or the counted one. The specifications do not say what a second
answer from one agent does while the line is still locked, because section
4.3 waits for one answer from each agent addressed while the transient table
counts answers. The step therefore holds the agent's own answer until the
line is unlocked or the transaction waits for that answer alone. In either
order the transaction ends with the packets and state of its table, no
transient entry stays open, and STRAY_COUNT rises by exactly one. The home's
early DATA cannot echo the tag of a RD that has not left, so the step relies
on the slice matching an answer by its line, as section 4.4 gives it. A home
line is swept in the same way (``home_answer_ahead``), with an IACK from a
cluster or a socket ahead of the INV of an exclusive read. Its fresh entry
waits for 22 answers, so no answer ends it while the counts still ride with
the write, and that sweep checks the rules above without reaching the
mutant.

The figures of the mutant check before and after the new steps are given
below.

========== ============= =========== ============== =================
Bench at   Full draw     Share       Control draw   Survivors
========== ============= =========== ============== =================
b418603    24 of 30      80%         17 of 20       6 and 3
c5204bf    25 of 30      83%         19 of 20       5 and 1
e6ad6a7    26 of 30      87%         18 of 20       4 and 2
23b87a2    26 of 30      87%         17 of 20       4 and 3
3d2a9d5    26 of 30      87%         19 of 20       4 and 1
92e7b4f    24 of 30      80%         18 of 20       6 and 2
0822e81    25 of 30      83%         18 of 20       5 and 2
32bbff0    25 of 30      83%         19 of 20       5 and 1
========== ============= =========== ============== =================

The rows of 23b87a2 and 3d2a9d5 ran on the RTL of 23b87a2, and the last
two on the RTL of 92e7b4f, whose output ports and candidate updates were
restructured for timing. That change drew the two new mutants of the full
draw. The draw is the same for the same RTL. The row of 0822e81 is the
mutant check alone (``--only mutants``), which took 443 s with six jobs. It
proved one mutant of each draw equivalent and replaced it. The row of
32bbff0 is the check alone as well, on the same RTL, and took 959 s with
three jobs. Run with three jobs, the testbench of 0822e81 gave the same
figures as its row, and both runs proved one mutant of the full draw and
three of the control draw equivalent.

The full draw still misses its bar by one mutant. Its five survivors change
nothing at the pins under any input, and the check keeps them because a
proof from a start of zeros does not settle them within its time limit.
No step at the pins can catch them, so the bar on the RTL of 92e7b4f is
met only if the check settles one of them or the draw changes with the RTL.

The mutant check in the CI of ac593e2 left one more mutant of the full
draw alive (number 7), in the set match of the transient table. It is
listed below with the step that now catches it.

======= ================================= ============================================ ==========================
Draw    Mutant                            Step, or reason that it survives             Scratch copy, 6c80ba2
======= ================================= ============================================ ==========================
all     Address bit 9 (set bit 5) of the  ``test=directed``,                           fails at gap 3, alone and
        lookup taken as 0 in the S3 set   ``wayless_read_behind_eviction``. RLC set    in the directed run
        compare with ``alloc1``           100 has no usable way, and a read of a line
                                          of set 68 evicts an LV line with no local
                                          sharer, whose WB goes to its home, 0 to 6
                                          cycles ahead of an RDX of set 100. The RDX
                                          must be served without a NACK.
======= ================================= ============================================ ==========================

An allocation on ``alloc1`` is the victim of an eviction or a call-back by
the request three ahead of the lookup, and its address carries that
request's own set. The mutant misses a match only when both requests are
in one set with bit 5 set, and that case never reaches the refusal. The
victim's way was usable for the older request, which writes it (the new
line for an eviction, the recalled entry for a call-back). The read three
requests behind takes that write from the bypass of distance 3, which
carries no ECC error. A retirement of the way needs a read that finds the
error in it, but the two requests in between take the same write from the
bypass, and a retirement ahead of the older request would have kept it
from taking the way. The read therefore has a usable way, and the state
decoder refuses only a read without one. The same holds for the
``alloc1`` terms merged at S4 and forwarded by the pipeline at S5. In the
other direction the mutant widens the match, so that a read of a set with
bit 5 set is refused for the victim of the set 32 below. The step makes
that case.

Since the RTL of 960f320 the match counts an ``alloc1`` allocation only
when its transaction can read an RLC data way: a call-back, or an eviction
of an LV victim, whose WB reads the victim's way. In the first version of
the step only the first two rounds evicted such a line. Every later round
evicted the line that the round before had read, which was GV with the
reader in its mask, so its eviction sent INV alone and the widened match
refused nothing. The mutant check on the RTL of 6c80ba2 therefore caught
25 of 30 of the full draw again, with survivors 2, 5, 7, 26 and 27. After
each round cluster 9 now writes the line that it read and writes it back,
which leaves the line LV with no local sharer, and every round requires
the victim's WB on ``link_out`` and no INV of the victim.

On a scratch copy of the RTL of 6c80ba2 with the mutant put in by hand,
the step failed alone in the round with a gap of 3 cycles ("RDX of
200051fe49 refused at cycle 910, with no line of set 100 locked", cycle
979), with the victim's WB at cycle 910, and passed the three rounds
before it. The full directed run on the same copy failed in the same round
("RDX of 200051fe49 refused at cycle 23165", cycle 23,213). In both runs
the slice then did not go quiet within 4,000 cycles, since the scoreboard
holds the NACK open against the ``link_out`` bound of section 2. The first
version of the step passed alone on that copy. The transient table's unit
bench also catches the mutant, with 7 errors at 16 entries and 4 at 32
("set_reader high, no reader of set 59"), but sign-off's mutant check runs
only the twelve runs. The RTL of 6c80ba2 passes the step alone and the
twelve runs with it (section 4). With the changed step the mutant check
(``signoff run signoff/archerfish_dir.toml --only mutants -j 6`` on the
testbench of 5413b39) caught 26 of 30 of the full draw and 19 of the 20
of the control draw that are not equivalent, and passed, and CI of
6a63df1 gave the same.

9 Misses and open items
=======================

The items below are not covered or not met. All twelve runs pass on
the RTL of 940d685 with the testbench of d742d4b, and so does the directed
run on seeds 2 to 6.

- The mutant check catches 26 of 30 of the full draw and 19 of 20 of
  the control draw on the RTL and testbench of b237b45 (``signoff run
  --only lock,design,bench,coverage,mutants -j 4`` in a fresh clone), and
  passes. Its survivors are numbers 2, 5, 26 and 27 of the full draw,
  which section 8 gives as equivalent, and the lost reset of the fill's
  wait count in the control draw. On the testbench of e00fc8c the full
  draw caught 25 of 30, before ``wayless_read_behind_eviction`` caught
  number 7. The whole sign-off run ``signoff_a8`` (testbench of 8ba70dd)
  caught the same 26 and 19, with the same survivors.
  On the RTL of 6c80ba2 number 7 survived again, 25 of 30, because the
  rule of 960f320 no longer counts the evictions of that step's later
  rounds. The step now evicts LV lines only and catches it (section 8).
  On the testbench of 5413b39 the check caught 26 of 30 and 19 of 20 and
  passed, with survivors 2, 5, 26 and 27 of the full draw and the lost
  reset of the fill's wait count (number 97) in the control draw.
- The held-receiver resets of the core_reset runs (section 8) hold an owed
  beat 1 for up to five cycles before the core reset takes effect, which
  section 2.2 of the interface specification does not allow a receiver.
  Without that hold no step at the pins catches the open-packet mutant.
- A dirty line whose only entry is lost by a double-bit error is read from
  memory, and the dirty data is lost, in its IDATA and in its WB (design
  review S4, interface specification, section 6.3). The steps behind a
  retired way expect that.
- The ECC case of the pipeline model is not covered at the pins (section 6).
- The mixed workload runs without output stalls, and its memory model
  answers within 8 to 12 cycles. A slower memory would fill the transient
  table, and that case is not measured.
- Case 2 is emulated at one slice's pins. No run connects two slices.
- The directed run passes on seeds 1 to 12 on the RTL of e00fc8c with the
  testbench of c748ed3. Only seed 1 is among the twelve runs. An order of
  packets that is wrong but still agrees with every packet seen stays kept
  until the slice goes quiet, and with more than 16 orders open it can
  crowd out the right one. With a limit of six orders, seeds 3, 7 and 10
  failed so, with no fault of the slice.
- An RLC exclusive read without a way is refused only while another
  remote line of its set is locked by a transaction that can still read
  one of the set's RLC data ways (interface specification, section 6.3).
  The refusal itself is seen only in the two steps of finding P1, where
  the older transaction is an exclusive read and a home INV, and these run
  alone, outside the twelve runs. ``wayless_read_behind_eviction`` checks
  that an eviction with a WB in another set 0 to 6 cycles ahead does not
  refuse the read, and ``exclusive_read_beside_wayless_reads`` that reads
  of its own set served without a way do not. No step places an intervention at
  NOTIN, or an eviction without a WB, beside such a read. A call-back or
  an eviction of its own set in those cycles cannot meet a read without a
  way (section 8), and no step makes it meet a release there. The
  transient table's unit bench checks the set match alone, and the
  pipeline's forward of the allocation one request ahead is not checked on
  its own.
- The refusal of an owner's WB to a locked RLC line whose way takes a
  two-bit error while its transaction is open is followed by the model,
  but no directed step makes that case.
- A NACK for a full ``link_out`` request queue is held to the bound of
  section 2, not to the queue itself. A NACK issued while the queue still
  had room passes when 13 ``link_out`` requests follow it.
- The Verilator build of the twelve runs leaves the design's assertions
  out. They are checked in the four-state runs of the simulator and in the
  unit testbenches.
- Case 5 runs with the RTL's 16 transient entries, so 14 reads wait at
  memory. A table of 32 entries is not run.
- The specification's list of runs (section 10.2) names runs that the
  testbench calls differently. This document lists the runs as they are.
- Synthesis warns (``synth.log`` of layout R22, 611b291) that three reads
  of six-entry arrays by a three-bit slot number can pass the end of the
  array, where simulation gives X and the netlist any value: the ingress
  port's line read (``ingress_port``, the ``read_data`` select), the egress
  port's second-half check and the RLC data's fill-queue head check (both
  on ``line_ready``). The ingress port's slot allocator hands out slots 0
  to 5 only, as read in the RTL, and gate-level simulation and the
  equivalence checks pass, but no assertion of the bench holds the slot
  number below 6 at these reads, so such a read would be seen only where
  it changed an output.
- Synthesis also warns that from power-up, before the core reset has
  cleared the S6 plan, the netlist's clock-gate enables of 14 line buffers
  are unknown where the RTL's choice has a value. Only four-state runs of
  the netlist before reset can see this.
- The write-to-clear of the interrupt status, ``irq_clear`` in
  ``cfg_regs``, is a continuous assignment through a function that reads
  ``write_access`` and ``request_addr`` without taking them as arguments.
  Synthesis warns that the netlist follows them at once while an
  event-driven simulation re-evaluates the assignment only when its other
  operands change, so the RTL simulation of that clear may lag the
  netlist. In the directed case of discarded beats (``test=directed``) the
  bench writes IRQ_STATUS to clear it, reads 0 back, and then finds the
  stray-answer cause set after the next event, so in that sequence the
  simulation follows the clear and keeps no stale clear that would hide
  the new cause. Gate-level simulation and the equivalence checks pass.
  Other orders of the request's fields were not probed.
- ``make bench-fourstate`` reports every run as failed although each log
  holds BENCH PASS, because the simulator prints a warning after it and
  the recipe reads the last line.
- In the simulator's four-state run, ``test=directed`` fails at cycle
  17,168 in ``inexact_traffic`` (an unexpected IACK on ``link_out`` for
  line 200048d5e9, after which the slice does not go quiet), on the RTL of
  960f320 with the testbench before and after the sixteenth protocol step.
  Verilator runs it to BENCH PASS. The cause was not investigated, and the
  four-state runs are not part of sign-off's bench check.

10 Protocol steps
=================

The directed run ends with sixteen steps that hold the slice to the
protocol rules where a write-back copy, an inexact entry or a set without a
usable way meets an open transaction, or an owner's WB meets an RLC
call-back. Each step runs alone with ``+case=NAME``.
The run uses ``SOCKET_ID`` 5, so socket 7 is a remote socket. A way is
retired by ECC_INJECT with DOUBLE set before the owner's WB writes the
line's entry as I, followed by a discarded WB to another line of the set,
whose read finds the error. No line loses data on the way. The first eight
steps, and the first error of each when run alone on the RTL of 2dec67d,
are listed below.

==================================== ================================================ ================================== ==================================
Step                                 Input                                            Check                              2dec67d, run alone
==================================== ================================================ ================================== ==================================
``stale_copy_at_inexact_home``       Directory set 13 with a retired way. Socket 7    DATAX carries memory's line (v2),  DATAX with v1 at cycle 635
                                     owns line Z through an inexact entry and writes  and memory keeps every later store
                                     it back (v1), its ACK held on ``link_out``.
                                     Cluster 1 hits Z's way in I, stores v2 and
                                     writes back. Another line takes the way, and
                                     cluster 0's RDX of Z allocates an inexact entry,
                                     whose INV socket 7 answers with IDATA v1.
``stale_copy_at_inexact_rlc``        The same at RLC set 94, with cluster 1's         DATAX carries the home's line in   DATAX with v1 at cycle 1,440
                                     write-back copy (ACK held on ``mesh_out``) and a both orders                        (home's DATAX first); the order
                                     home that writes v2 after its INV. Cluster 3's                                      with the IDATA first passes
                                     RDX of X meets the IDATA first, then the home's
                                     DATAX first.
``inexact_data_after_last_answer``   Directory set 92 with a retired way. Socket 7's  No DATAX before that IACK, and     DATAX at cycle 563 with the IACK
                                     write-back copy answers cluster 0's RDX through  cluster 4's later RD gets cluster  held, and cluster 4 reads v1
                                     an inexact entry, and cluster 3 holds its IACK   0's store (v2)
                                     300 cycles. Cluster 0 stores and writes back as
                                     soon as it holds the line.
``notin_answer_after_last_answer``   RLC set 97. Cluster 0's write-back copy of X     The answer to the home leaves only IDATA at cycle 400 with 15 answers
                                     (ACK held), X evicted to NOTIN, then the home's  after the 16th answer              still out
                                     INV. Cluster 0 answers IDATA, the other 15
                                     clusters 40 cycles later.
``refused_rdx_keeps_mask``           RLC set 93 with way 0 retired. The home refuses  INV to all 16 clusters with count  IACK at cycle 434, no INV; with
                                     cluster 0's RDX of X, allocated inexact. Then    16, and IACK after the 16 answers  the INV held first, IACK at cycle
                                     the home sends INV X. A second line gets the                                        471
                                     home's INV while the refused RDX is still open.
``rlc_set_without_way``              Both ways of RLC set 95 hold two-bit errors (the Each is served within 3,000 cycles RD not served, 93 NACKs (cycle
                                     home's INV writes each entry). A RD of a remote  and the held INV goes to all 16     3,461)
                                     line never cached there, then a RD whose DATA    clusters, counted, after the DATA
                                     the home's INV overtakes.                        and before the IACK
``home_set_without_way``             All eight ways of directory set 96 hold two-bit  Each is served within 3,000        RD not served, 92 NACKs (cycle
                                     errors, each written by its owner's WB. A RD,    cycles, each writer ends without a 3,679)
                                     then an RDX, of home lines of the set, then a    copy, and its store reaches memory
                                     RD and a socket's RDX at once, then a socket's   and later readers
                                     RD and reads of the written line.
``inexact_traffic``                  Random traffic for 3,000 cycles over nine lines  Every packet against the model,    INV to one cluster at cycle 1,474
                                     in each of directory sets 13 and 92 and three    every grant's version, memory      where the refused read's line
                                     in each of RLC sets 93 and 94, with output       never written back in time         kept its full mask
                                     stalls, home NACKs and interventions, then a
                                     sweep. Every miss allocates an inexact entry.
==================================== ================================================ ================================== ==================================

In the first five steps the scoreboard, which follows the repaired rules,
reports the same packet at the same cycle. In the full directed run the
first failing step ends the run when the slice does not go quiet after it,
because the model is then behind the slice.

An exclusive copy granted at a set without a usable way has no entry to
name its holder, so it returns within the transaction that granted it. The
INV of the request reaches the requester too, which holds its answer until
its own DATAX has arrived (interface specification, section 4.2, rule 9),
so that answer is the last one and carries the store. No copy kept for an
older WB can take that path, and a WB or IDATA from an agent that no entry
names is never taken as the line.

The five steps below run after the eight. Each failed alone on the RTL of
1bb5514 with the first error given, and each passes alone and in the
directed run on the RTL of f6d0078 and of 54155fa.

==================================== ================================================ ================================== ==================================
Step                                 Input                                            Check                              1bb5514, run alone
==================================== ================================================ ================================== ==================================
``rlc_exclusive_without_way``        RLC set 95 as in ``rlc_set_without_way``.        INV to all 16 clusters, DATAX with RDX not served, 94 NACKs (cycle
                                     Cluster 4 sends RDX of a remote line of the set, the home's line, then WB to the    3,652)
                                     then cluster 5 reads it.                         home, which gets cluster 4's store
``late_wb_at_inexact_entry``         Directory set 98 with a retired way. Cluster 0   ACK to cluster 0 and no MWR,       MWR of v1 over v2 (cycle 615)
                                     owns Z (v1), and its WB stays in the mesh.       memory keeps v2, and cluster 4
                                     Cluster 1 takes Z from cluster 0's copy, stores  reads v2
                                     v2 and writes back. Another line takes Z's way,
                                     cluster 3's RD gives Z an inexact entry, then
                                     the WB arrives.
``late_wb_at_set_without_way``       The same at directory set 99, where every way    The same                           MWR of v1 over v2 (cycle 1,041)
                                     takes a two-bit error after cluster 1's WB,
                                     before the WB of cluster 0 arrives.
``kept_copy_at_set_without_way``     Directory set 104. Socket 4 owns Z (v1) and      INV to every cluster, cluster 2    INV to clusters fffb (cycle 827),
                                     writes back, its ACK held on ``link_out``.       included, no MWR of v1, DATAX v2,  MWR of v1 over v2 (cycle 847)
                                     Cluster 1 hits Z's way in I, stores v2 and       and memory ends with cluster 2's
                                     writes back, and every way takes a two-bit       store
                                     error. Cluster 2 sends RDX of Z, and socket 4
                                     answers its INV from the kept copy.
``owner_wb_behind_recall``           RLC set 34. Cluster 15 owns X (homed on socket   ACK of the WB while the INTS       WB of X to its home with the line
                                     4) and stores, cluster 0's RDX of A waits for    waits, and the home gets cluster   from before the store (cycle 452)
                                     the home. As the home's DATAX of A comes in,     15's store
                                     cluster 1's RD of Y is refused and calls X back,
                                     and cluster 15's WB of X issues one cycle behind
                                     it. ``mesh_out`` holds ready[0] low for 60
                                     cycles.
==================================== ================================================ ================================== ==================================

In ``owner_wb_behind_recall`` the home's DATAX is a response and issues
first, and a header reaches the arbiter with its first beat, so the RD and
the WB, offered on ``mesh_in`` in consecutive cycles, issue from S1 in
consecutive cycles. A trace of the issue register, run alone, showed the
RD at cycle 306 and the WB at 307 on the RTLs of 1bb5514 and f6d0078 alike. On 1bb5514 the WB misses X's
way behind the call-back, so its ACK leaves and its line is dropped, and X
is later written back with the line from before the store. In
``kept_copy_at_set_without_way`` the run on 1bb5514 also sends the INV
without the requester.

An inexact entry takes no IDATA and writes no WB to memory, so a dirty
line whose only entry took a two-bit error is read from memory, and its
owner's data is lost, as the interface specification, section 6.3, leaves
it. An IDATA from such an
owner cannot be told at the pins from one sent from a write-back copy. Two
ECC steps of the hazards run, the line of a retired way and the dirty line
behind a retired way, take the owner's data as lost at the retirement and
require memory's line at the reader, no memory write of the dropped IDATA,
UNCORRECTABLE raised and a single holder after a write. This reopens
design review finding S4, which had the owner's data reach the reader.

On the RTL of f6d0078 the thirteen steps before the last pass in the
directed run, and each passes alone. ``inexact_traffic`` run alone passes on
seeds 1 to 12.

The fourteenth step, ``third_exclusive_without_way``, follows
``rlc_exclusive_without_way`` on RLC set 95. Clusters 6 and 7 send RDX of
two remote lines of the set, and their homes keep the DATAX back, so both
reads hold their places. Cluster 8's RDX of a third line of the set must
then be refused with NACK for 300 cycles with no RDX to its home. Once
cluster 6's read has queued its WB, the retried RDX must go to its home,
every writer must end without a copy, and every home must hold its
writer's store. Run alone on the RTL of 54155fa it passes after 11 NACKs
in 1,073 cycles, and it passes in the directed run. On a scratch copy of
the model that allows three such reads, the same run fails with the 11
NACKs left without cause (cycle 5,054).

The fifteenth step, ``wayless_read_behind_eviction``, takes both ways of
RLC set 100 out with two-bit errors, as ``rlc_set_without_way`` does for
set 95, and fills set 68 with two LV lines that no cluster shares. The two
sets differ in set bit 5 alone. In seven rounds cluster 9's RD of a new
line of set 68 evicts the less recently used of the two, and cluster 10's
RDX of a new line of set 100 follows it on ``mesh_in`` 0 to 6 cycles
later. The victim must be written back to its home on ``link_out`` with
no INV, so every round's eviction is one that can read an RLC data way
(interface specification, section 6.3). No line of set 100 is locked, so
every RDX must be served without a NACK, its store must reach the home,
and its line and the victim must end NOTIN. After each round cluster 9
writes the line that it read and writes it back, which leaves it LV with
no sharer and makes the other line the next victim. In the round with a
gap of 3 cycles the victim's entry is allocated while the RDX is at the
transient table's set compare. On the RTL of 6c80ba2 the step passes
alone in 1,358 cycles, with each victim's WB one cycle or more ahead of
the RDX on ``link_out``.

The sixteenth step, ``exclusive_read_beside_wayless_reads``, takes both
ways of RLC set 113 out in the same way. Clusters 0 to 7 each read a remote
line of the set that was never cached there, and send the RD again as soon
as its DATA is in. The homes answer every RD 20 to 40 cycles after it
leaves on ``link_out``, and each read is served without a way, so reads of
the set are open throughout. After 100 cycles cluster 12 sends RDX of
another line of the set, and sends it again 2 to 40 cycles after each
NACK, while the reads go on for 600 cycles more. No transaction of the set
holds a way, both slots are free, and the transient table and ``link_out``
have room, so no rule refuses the RDX. It must get DATAX with the home's
line within 200 cycles of its first send and without a NACK, and every
cluster must have a read served after that DATAX. The bound is twice the
time that the RDX needs, about 100 cycles with the home's 40, the 16
answers and its issue behind eight queued reads. Every DATA must carry the home's line, and the RDX must end
with its WB, with the store at the home and every line NOTIN. On the RTL
of 960f320 the DATAX leaves 56 cycles after the first send, without a
NACK, and the step passes alone and in the directed run (seeds 1 to 7).
On the RTL of d82e38a, whose rule still counted the reads, the RDX was
refused 20 times and served only once the reads had stopped ("RDX of
4000550719 sent at cycle 23625, DATAX at 24328 after 20 NACKs, reads sent
until 24224"). Run alone it was refused 21 times and served at cycle
1,260, 699 cycles after its first send. The scoreboard holds those NACKs
only to the ``link_out`` bound of section 2, so the step counts them
itself.

A WB from a socket owner can enter the pipeline right behind a miss of
its set that evicts its line, as on seeds 2 and 4. The WB is then taken
under the eviction's lock with MWR and ACK (interface specification,
sections 4.4 and 4.6), and the eviction's INV to the owner can leave after
the ACK, behind other requests in the ``link_out`` request queue.

The model now keeps the entry that an owner's WB removes while a miss in
its set still waits for its victim. When the victim's INV names that line,
the entry is restored and evicted, and the eviction's owner counts as
written back under the lock, so no IDATA carries the line. With a slice in
which the owner's WB under a lock is discarded, the step fails on both
seeds with a stale line at the reader (seed 2, DATAX of a00047e8d9 at
cycle 3,900). All twelve runs pass with the mended model.

11 Port steps
=============

Three groups of steps hold the slice to the rules of its ports: one request
issued per cycle, the beats of an output packet across a core reset, and
the AXI4-Lite response valids in a configuration reset. Each fails on the
RTL of 2dec67d. The cycles below are from the testbench of ca71d0b.

11.1 Request issue
------------------

``request_issue_rate`` runs in the workload run after the figures. Every
output is ready and no input offers a response. The requests come from
sole sharers, as in section 5, and are counted at the pins or by their
answers, as given below.

============================================ ========================================= ==========================
Traffic                                      Check                                     2dec67d
============================================ ========================================= ==========================
64 upgrades on ``mesh_in``, offered back to  taken in 64 cycles, from the first to the 85 cycles (cycle 5,356)
back, each from the sole sharer of a home    last at the pins
line in LV
120 such upgrades on ``mesh_in`` and 120     issued in 240 cycles, counted by their    334 cycles (cycle 6,972)
from sole socket sharers on ``link_in``      ACKs
A read held at memory locks one home line    issued in 128 cycles, counted by their    178 cycles (cycle 7,694)
for each input, then 64 RDs of each line     NACKs
from other clusters on ``mesh_in`` and other
sockets on ``link_in``
============================================ ========================================= ==========================

With the request queues of 14 headers of ``mesh_out`` and ``link_out``
(557baf2) all three pass (64 in 64, 240 in 240, 128 in 128).

11.2 Output packets across a core reset
---------------------------------------

The output monitors sample every edge, through resets too. The neighbours
are not reset with the core, so a packet whose beat 0 has moved stays open
until its beat 1 moves. From the sixth edge after ``rst_n`` falls to the
end of initialization an output may be valid only to offer that beat 1, and
a packet still open when the inputs are ready again is an error. A beat 0
that was refused may be withdrawn once ``rst_n`` is low. A packet that
completes across the reset must carry its own line in both flits, and an
MWR is written to memory, which is not reset. These checks hold in every
run that resets the core, and a core reset together with a configuration
reset drops the open packets.

An input driver can hold a beat 1 back, as a sender whose data is late may
(interface specification, section 2.2). The packet then goes to the
scoreboard with its beat 0, because the slice may answer it before beat 1.

``packets_across_core_reset`` ends the three core_reset runs. In its first
three steps an input holds the beat 1 of a line for 40 cycles after beat 0,
and ``rst_n`` falls a set number of cycles after the output packet that
carries the line has moved its beat 0. The held beat 1 is offered once the
reset has reached the core. The fourth step sweeps the reset over traffic
on all three outputs: an RLC miss evicts an LV line without sharers, whose
WB leaves on ``link_out``, while six write-backs stream MWR on ``mem_out``
and six RLC read hits stream DATA on ``mesh_out``. ``rst_n`` falls 3 to 8
cycles after the miss is taken, and the miss is sent in each phase of
``cfg_clk``, because the reset reaches the core in one phase only. The steps
and the first error of each in the run of seed 15 are listed below.

=============================== ============== ==================== ============== ===========================
Request                         Held beat 1    Output packet        ``rst_n``      2dec67d, seed 15
                                                                    falls after
=============================== ============== ==================== ============== ===========================
Socket RD of a home line in I   MDATA on       DATA on ``link_out`` 4 cycles       beat 1 never sent
                                ``mem_in``                                         (cycle 12,278)
Cluster RDX of a home line in I MDATA          DATAX on             16 cycles      beat 1 never sent
                                               ``mesh_out``                        (cycle 12,516)
Write-back of an owned home     WB on          MWR on ``mem_out``   2 cycles       beat 1 never sent
line                            ``mesh_in``                                        (cycle 12,752)
RLC miss, write-backs and hits, none           WB, MWR and DATA     3 to 8 cycles  MWR cut (cycle 13,916),
twelve resets                                                       after the miss WB cut (cycle 14,304) and
                                                                                   three more
=============================== ============== ==================== ============== ===========================

On 2dec67d the output packet leaves 9 cycles after the input's beat 0, while
the input's beat 1 is still held, and the reset clears the output without
its beat 1. There the runs of seeds 9 and 20 failed at the same first three
steps and at other offsets of the sweep.

A slice that starts such a packet only once the input's beat 1 is in
finishes it before the reset in the first three steps, which then only
check that order. The sweep is the step in which a beat 1 moves while the
reset already holds the inputs, for a WB on ``link_out``, an MWR on
``mem_out`` and, in some seeds, a DATA on ``mesh_out``. A receiver that
holds ``ready`` low for an open packet's beat 1, against section 2.2 of
the interface specification, is not modelled. The three core_reset runs
pass on the output ports of 83d3dba.

11.3 Configuration reset
------------------------

``cfg_bvalid`` and ``cfg_rvalid`` are checked low at every ``cfg_clk`` edge
at which ``cfg_rst_n`` is low and at the first two edges after its release,
and the readies from the third edge of the reset. The master fails a
BVALID that is high while no write has had its address and data taken at an
earlier edge, and an RVALID while no read has had its address taken, which
also catches a stale response after a short reset.

``cfg_reset_after_handshake`` ends the cfg_reset run. A write of IRQ_ENABLE
is taken at a ``cfg_clk`` edge k, and ``cfg_rst_n`` falls with the master's
reset between k and k+1 and stays low for three edges. A read of ID follows
in the same way, and then both again with the reset low for two edges. A
read of IRQ_ENABLE is offered in the first cycle after each release. The
results are listed below.

======= ============ =========================================================
Access  Reset edges  2dec67d
======= ============ =========================================================
Write   3            ``cfg_bvalid`` high at edges 2 and 3 (cycle 3,427)
Read    3            ``cfg_rvalid`` high at edges 2 and 3 (cycle 3,469)
Write   2            ``cfg_bvalid`` high at edge 2 and after the release, for
                     no write (cycle 3,513)
Read    2            ``cfg_rvalid`` high at edge 2 and after the release, for
                     no read (cycle 3,553)
======= ============ =========================================================

On 2dec67d the run failed first in its earlier reset in the middle of a
write, with ``cfg_bvalid`` high at the second edge of the reset (cycle
1,759). It passes on the configuration slave of a7d0c90.
