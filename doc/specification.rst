============================
Archerfish-DIR specification
============================

1 Design
========

Archerfish-DIR is one of the 16 home-agent slices of a 128-core server
processor with eight sockets. Two slices serve each DDR5-5600 channel. The
slice keeps the directory of the lines homed on its socket in an 8-way,
128-set directory cache, and holds lines homed on the other seven sockets in a
2-way, 256-line remote-line cache (RLC). It carries out the two-level
protocol of the NUMAchine directory controllers [Grbic1996]_, with the
station taken as a socket and the processor as a cluster, widened to 16
clusters and 8 sockets.

The ports, the packet format, the protocol as seen at the pins, the registers
and the resets are defined in the Archerfish-DIR interface specification.
This document specifies the implementation behind them. The set index, tag
and home socket of an address are those of that specification, sections 1 and
6.2 (``PA[16:10]``, the 29-bit ``PA[45:17]`` and ``PA[45:43]``).

The block is implemented flat, as one level named ``archerfish_dir``. The top
module, the sign-off configuration and the limits file share that name. At
about 50,000 placed cells and 14 macros a hierarchy would save no run time and
would separate the directory pipeline from its macros. Two revisions are
delivered from one frozen netlist. Revision A uses the full outline. Revision
B (``archerfish_dir_reduced``) cedes a strip along the south edge to the DDR5
controller and is made by an ECO script on the signed-off revision A database.

1.1 Units
---------

The units and their modules are listed below. Every module is in a file of
its own name.

======================== ============================================== ======================================================
Unit                     Modules                                        Work
======================== ============================================== ======================================================
Directory pipeline       ``dir_pipeline``, ``secded_decode``,           array read, error correction, tag compare, bypass,
                         ``secded_encode``, ``state_decoder``,          action number, next entry
                         ``dir_update``
Transient table          ``transient_table``                            locked lines with their requester, answer count and
                                                                        owner, address match
Remote-line cache        ``rlc_tags``, ``rlc_data``                     RLC tag ways in the shared pipeline, data bank
                                                                        scheduling
Packet generator         ``packet_gen``, ``egress_port``                packets and multicasts of each action, output queues
Ingress arbitration      ``ingress_port``, ``ingress_arbiter``          input registers, header queues and line buffers, issue
                                                                        to S1
AXI4-Lite configuration  ``cfg_axi``, ``cfg_regs``                      slave on ``cfg_clk``, registers and counters on ``clk``
Wrappers                 ``sram_1r1w_128x64``, ``sram_sp_256x128``,     macros, clock gates and reset synchronizers
                         ``clock_gate``, ``reset_sync``
======================== ============================================== ======================================================

The state decoder maps the state of an entry and the command of a packet to
an action number, as the controllers of [Grbic1996]_ do (section 4.3.2). The
packet generator expands the action number into packets.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clocks, listed below. Both come from the chip's clock
unit, and ``cfg_clk`` is that unit's divide-by-2 of ``clk``.

=========== ============ ======================================
Clock       Period       Logic
=========== ============ ======================================
``clk``     1,071.4 ps   everything but the AXI4-Lite slave
``cfg_clk`` 2,142.8 ps   AXI4-Lite slave (``cfg_axi``)
=========== ============ ======================================

The core period is a sixth of 5,600 MT/s (933 MHz). The rising edges of
``cfg_clk`` coincide with every second rising edge of ``clk`` within 25 ps at
the pins, so every path between the clocks is timed as synchronous and no data
synchronizer is used. Each clock is created on its port under the port's name
in every mode. Every path between the clocks carries 25 ps more setup and
hold uncertainty than a path within one clock (57 and 33 ps), which covers
the offset either way. The tightest pair
of edges between the clocks is one core period apart, so every crossing is a
one-cycle path of ``clk``.

2.2 Resets
----------

Each reset is asynchronous at its port and passes through a two-stage
synchronizer (``reset_sync``) in ``cfg_clk``. The core reset is then retimed
into ``clk`` by a register for each data input, one for each data output and
one for the rest of the core, so the configuration slave stops taking
accesses one ``clk`` cycle before the core enters reset. Every flip-flop
behind a synchronizer is reset synchronously, because no ASAP7 scan
flip-flop has an asynchronous reset. Each port's own copy of the core reset
forces its readies low, so no handshake completes on the edge at which the
reset takes effect. An output port's copy also forces its valid low, unless
a packet on that output is open. A line from an ingress buffer starts only
when both its flits are in, and the second flit of an RLC line arrives one
cycle behind the first, so the second beat of every packet enters the output
register at the edge at which the first beat moves. The reset leaves that
register and its valid alone until the beat moves, so the packet never waits
on an agent that the reset has silenced. A further copy per output port, of
both synchronized resets together, drops an open packet when both are
active, as at power-on.

``cfg_rst_n`` also passes a second synchronizer, whose two flip-flops are
cleared as soon as the port falls. These are the kit's flip-flops with an
asynchronous reset, which have no scan form and stay out of the scan chains
like the other synchronizers. Its output forces ``cfg_bvalid`` and
``cfg_rvalid`` low from the fall of the port on, while the first
synchronizer resets the slave from the third ``cfg_clk`` edge after it.
Both synchronizers release at the same edge. What each reset does at the
ports is specified in the interface specification, section 7.

A core reset clears the pipeline, the transient table, the queues and the
configuration registers. At its release the initialization engine writes all
128 sets of the ten tag arrays through S6, one set per cycle, with directory
ways in state I and RLC ways in state GI (section 4.5). A configuration reset
clears only ``cfg_axi``.

The reset epoch of the interface specification, section 7.1, is a two-bit
register in ``archerfish_dir``. It steps in the first cycle of every core
reset, found by comparing the retimed core reset with its value one cycle
earlier, and is cleared only while both synchronized resets are active. The
packet generator places it in ``req_tag[7:6]`` of every memory request. S4
marks an MDATA of another epoch, and S5 then treats its line as unlocked,
so it ends as a stray response and its line slot is retired as usual.

2.3 Modes
---------

The block is signed off in the two modes below.

========= ============= =========== =========================================================
Mode      ``test_mode`` ``scan_en`` Clocks and ports
========= ============= =========== =========================================================
``func``  0             timed       as in section 2.1, port budgets as in section 7
``shift`` 1             1           both clocks 10 ns from the tester, 4.0 ns outside every port
========= ============= =========== =========================================================

In ``func`` the scan enable is left free and timed as a data input with its
budget of 375 ps on ``clk``, so the net to every scan flip-flop and clock
gate is timed at the functional period. ``test_mode`` is held in both modes
and is not timed.

Sixteen scan chains are stitched after placement. Chain 15 holds the
``cfg_clk`` flip-flops alone and chains 0 to 14 the ``clk`` flip-flops, so no
chain crosses a clock. The reset synchronizers are not scanned, and
``test_mode`` holds their outputs released, so ``rst_n`` and ``cfg_rst_n``
have no effect while it is 1. Every clock gate is the kit's integrated clock
gate behind the ``clock_gate`` wrapper, with its scan enable tied to
``scan_en``.

3 Pipeline
==========

3.1 Stages
----------

One pipeline serves every header that enters the slice. The eight directory
ways and the two RLC tag ways are read in parallel, and the home socket of the
address selects which result acts. The stages are listed below.

===== ==== ===========================================================================================
Stage Name Work
===== ==== ===========================================================================================
S0    IN   input registers beside the pins
S1    ARB  pick one queue head (responses before requests), check output room, register the request
S2    ADR  duplicated address registers drive the macros' read address, transient table match starts
S3    RAM  read data of the ten macros (640 bits), SEC-DED correction and tag compare of each
           entry in its macro pair's pin channel, captured in flip-flops
S4    HIT  bypass of distances 2 to 4, first usable hit way and victim, transient table answer
S5    DEC  bypass of distance 1, final hit way, victim and error status, state decoder, mask merge,
           next entry, transient table update
S6    WR   check-bit encoding and array write, action to the packet generator
S7    PKT  packet formation
S8    OUT  output registers beside the pins, loaded from the head of an output queue or, when that
           queue is empty, from the packet that S7 pushes
===== ==== ===========================================================================================

The pipeline never stalls between S1 and S8. Array writes of the
initialization engine, of error correction and of response updates all pass
through S6, so the bypass of section 3.4 covers them as well.

Each output channel keeps a request queue and a response queue between S7
and S8. A queue that is empty offers the packet pushed from S7 as its head
in the same cycle, so the output register can take it one cycle after S7.
The packet is written into the queue in any case and is popped in the same
cycle when the register takes it, which leaves the queue pointers and the
occupancy seen by S1 with a single write path. The select between the queue
head and the pushed packet is driven by a registered empty flag of each
queue and the class bits of the push registers, so the occupancy compare
stays off the path to the output register.

3.2 Hit latency
---------------

Each of the nine stages S0 to S8 is one register stage. A header accepted at
an input in cycle 0 is held in S0 in cycle 1 and in the output register S8 in
cycle 9. The first beat of a directory hit's packet is therefore at the pins
9 cycles after acceptance, within the limit of 10 cycles. The figure holds
only if both queue levels are read through when they are empty: S1 picks a
header from S0 in the next cycle, and the output register takes a packet in
the cycle of its push from S7 (section 3.1). A packet that carries a line
from the RLC data reaches the pins one cycle later, after 10 cycles,
because its line is read from the macros once the packet is pushed.

3.3 Issue and output room
-------------------------

S1 keeps a request queue and a response queue for each input channel and
gates each class for each output channel. It issues a packet only when the
output queues can take the largest number of packets that every action in
flight may still make. Once S5 has decoded the action, S6 returns the part
of each reservation that the action does not use, and S1 sees that room
again 7 cycles after its pick. Room for a packet that the action uses is
held one cycle longer, until S7 pushes the packet into its queue. A
response never needs a new transient entry, and its action uses only
response queues and the request queues toward memory and the clusters,
which drain without waiting on this slice, so a response always issues
(section 5, item 3).

The output queue depths of the interface specification, section 5.2, are
set by this loop. A RD, RDX or UPG from a cluster or a socket may need two
headers in the ``mesh_out`` request queue (a multicast and the INV of an
eviction) and two in the ``link_out`` request queue, and only S5 tells
whether it does. At one request per cycle, the requests of the last seven
cycles hold 14 headers of each of these queues. Every other queue takes at
most one header a request, held for 8 cycles. Each queue is given the
headers that it holds at one request per cycle, rounded up to an even
number because the two entry banks of a queue alternate entries. The table
below gives the headers that one request reserves in each queue, those held
when one request issues in every cycle, and the depth of the queue.

============================ ============== ================== =======
Queue                        Reserved by    Held at one        Depth
                             one request    request per cycle
============================ ============== ================== =======
``mesh_out`` requests        2              14                 14
``link_out`` requests        2              14                 14
``mem_out`` requests         1              8                  10
``mesh_out`` responses       1              8                  10
``link_out`` responses       1              8                  10
============================ ============== ================== =======

``mem_out`` has no response queue. The limit that S1 keeps for each queue
starts from the depth of that queue. S1 issues a request in every cycle as
long as the request queues of ``mesh_out`` and ``link_out`` hold no
packets, which is the case for requests answered by ACK or NACK alone when
every output is ready. The four headers that the two deep queues gain over a depth of 10
cost 872 registers and 2,971 cells in synthesis (102,562 cells for the RTL
of 8ab5cf3, against 99,591 for the same RTL with every queue at 10
headers). A depth of 14 in all five queues cost 5,814 cells (105,405 cells
for the RTL of 55d54c3).

The ``link_out`` request queue is not a condition of issue. S1 reserves room
in it only when the room is free. When the queue itself cannot take the
request's worst case (two packets), the request issues without
that reservation, and the state decoder answers it with NACK if its action
would send an INTS or INV to sockets, a request to a remote home, or the INV
or WB of an eviction (section 5, item 10). Room that is held only by
reservations of headers in S2 to S6 comes back within six cycles whatever
the link does, so a request waits for that room rather than being refused.
The choice costs two compares of the queue's occupancy with constants beside
the existing room compares, and the S1 loop keeps its depth. A header that
an RLC exclusive read holds for its WB (section 5, item 14) stays out of the
trim at S6 until the WB is pushed or the read ends, and a registered count
of such headers (at most two) is subtracted from both constants.

Line data never enters the pipeline. Each input channel keeps its flits in a
line buffer until S6 names their destinations. The packet generator then
streams them to one or two output channels and, for RLC fills and
write-backs, to the RLC data macros. A line that only leaves through
outputs holds its buffer slot 9 cycles, from S0 to its last read, when its
packets find their output queues empty and their outputs ready. At one line
per two cycles a port then needs five lines in use. The mesh and link
inputs have a sixth line, which is kept for a response (section 5, item 6).
The memory input takes only MDATA, which are responses, so it has five
lines. A packet that waits in its output queue, or a line that the RLC data
takes through its fill queue, holds the slot longer, and the input's ready
for request lines falls until a line is free again.

Each input keeps three headers of each class that it carries. Its ready is
registered, so besides the headers counted when ready is set, one beat can
be in the input register and one can be moving at the pins. Ready for a
class is therefore set while at most one of its headers stays queued. When
S1 takes a header in every cycle from a full queue, ready rises after the
second pop, and the next header arrives in the cycle after the third, so
the class still delivers one header per cycle.

3.4 Hazards and bypass
----------------------

A request reads the arrays at S2 and the write of a request ahead of it
reaches the array at S6. A read can therefore miss the writes of the four
requests ahead of it. The four most recent writes (set, way and entry) are
kept and compared with every read, and hazards are closed by bypass without a
bubble.

The table below gives, for each distance, the stage that the request ahead
is in while the later request is in S4, and where its entry is merged.

======== ===================================================== =========
Distance Request ahead, while the later one is in S4           Merged in
======== ===================================================== =========
1        S5, computing its next entry                          S5
2 to 4   S6 to S8, its entry held in the list of recent writes S4
======== ===================================================== =========

At distances 2 to 4 the written entry replaces the entry read from its way,
and its tag is compared in S4 like a read tag, whatever kind of write it was.

The distance-1 entry is merged in S5 without a second tag compare. Instead,
S4 compares the set and tag of the later request with the address of the
request ahead, and S5 combines that result with the kind of write, which the
request ahead registers beside the entry. Next-entry decode, mask merge and
bypass select thus form one single-cycle loop, which lets a request to the
set written one cycle earlier see the new entry without a bubble. The table
below gives what a request takes from each kind of write made one cycle
earlier in its set and array. A hit that S4 found in another way stands.

================== ======================================== ===========================================
Write one ahead    Entry written                            Request one cycle behind
================== ======================================== ===========================================
Own line           the next entry of the line of the        hits the written way when both addresses
                   request or response, in its hit way or   have the same tag. A hit that S4 found in
                   in its victim's way                      the written way under another tag is
                                                            dropped, and the request is a miss.
RLC recall         the victim's entry, locked, in the       hits the written way when S4 found its
                   victim's way                             hit in that way, since the way keeps its
                                                            line. The victim's owner can then write
                                                            back under the recall's lock.
Scrub              the corrected entry of the lowest way    the hit that S4 found stands. S4 read and
                   with an error, when that error is a      corrected the same entry, because no write
                   single bit and the request ahead writes  reaches that way between the two reads.
                   nothing to that array
================== ======================================== ===========================================

Error status, hit way and victim become final only in S5, after the bypass
select, and a way that the bypass supplies is never flagged as an error, so
a scrubbed error is reported once. A way with an uncorrectable error never
hits and is never a victim. Retirement is specified in the interface
specification, section 6.3.

3.5 Transient table
-------------------

The transient table holds every locked line. Its size is the parameter
``TRANSIENT_ENTRIES``, planned at 32, and any value from 16 to 48 is accepted
after trial synthesis. STATUS.TRANSIENT_ENTRIES reports it. Each entry has
the fields below.

==================== ===== ==================================================================
Field                Bits  Content
==================== ===== ==================================================================
valid                1     the entry holds a locked line
address              40    the line address
requester            15    socket, cluster and transaction tag of the opening request
kind                 4     what opened the transaction: RD, RDX, UPG, WB, an eviction, an
                           RLC recall, or an exclusive read at a set with no usable way
count                5     answers still expected, including a memory read's MDATA
owner                6     valid, socket or cluster, and number of the exact owner when the
                           line was locked, or of the requester once its DATAX has left at a
                           set with no usable way; cleared by that owner's WB under the lock
start inexact        1     the RLC entry was inexact when its RDX went to the home, so that
                           the home's NACK restores the full mask
held intervention    17    an INTS or INV that an RLC holds back on this line (section 5,
                           item 3): valid, command and the requester fields to echo
==================== ===== ==================================================================

The count reaches at most 23, for an exclusive read at a home set with no
usable way, whose invalidations go to every cluster and every other socket,
the requester included. The entry has no data-sent bit, because the
requester's data leaves only with the last answer (section 5, item 11), or
at a set with no usable way with the last answer but the requester's.
Every address that enters the pipeline is matched at S2 against every entry,
and the table answers at S4 with the updates of the requests two and three
ahead merged in. The pipeline forwards the update of the request just ahead
from its own S6 registers at S5. A miss that
evicts a line uses two transient entries, one for the eviction and one for
the request.

3.6 Sustained memory reads
--------------------------

A memory read holds its transient entry from its acceptance at S1 until the
DATA to its requester has left, and a request may use 14 of the 16 entries,
since the last two are kept for interventions. The sustained rate of memory
reads R is therefore bounded by the entries over the time T that each holds
one, R <= 14 / T.

The mixed workload of the testbench measures T as 38 cycles, from a read's
acceptance to the first beat of its DATA, with a memory that answers after
8 to 12 cycles (``memory_round_trip_cycles``, RTL and testbench of 2acc7aa). The slice's
own part is thus about 28 cycles, and the bound is the following.

=============================== ============== ================================
Memory latency L (cycles)       T = 28 + L     R <= 14 / T (reads per cycle)
=============================== ============== ================================
10 (the testbench's memory)     38             0.37
40                              68             0.21
90                              118            0.12
=============================== ============== ================================

The memory port carries one line every two cycles, 0.5 reads per cycle, so
the transient table and not the port bounds sustained reads at every
latency above. An intervention holds its entry for its own round trip in
the same way, so reads and interventions share the bound. At 32 entries
(30 for requests) every figure of the last column doubles. A request that
finds no free entry is NACKed (interface specification, section 4.4) and
sent again by its agent, so the bound lowers throughput but never stalls
the pipeline.


4 Memories
==========

4.1 Macros
----------

The slice uses the 14 macros of the kit listed below, each behind its
wrapper.

=============== ===== ====================== ============== ===============================
Use             Count Macro                  Size (um)      Organization
=============== ===== ====================== ============== ===============================
Directory ways  8     ``fakeregfile_128x64`` 8.36 x 33.6    one way each, 128 sets, 1R1W
RLC tag ways    2     ``fakeregfile_128x64`` 8.36 x 33.6    one way each, 128 sets, 1R1W
RLC data        4     ``fakeram_256x128``    16.72 x 84.0   256 x 128 bits, single port
=============== ===== ====================== ============== ===============================

Each register file has a read clock and a write clock, and each RAM one
clock. The 24 macro clock pins (20 on the register files, 4 on the RAMs) are
each driven by a clock gate of their own inside the wrapper, enabled by the
access (read enable, write enable or chip enable). The gate saves the
macro's clock power while it is idle, and keeps the slew of the 25 fF clock
pin within the 60 ps limit. The models shipped with both macros do not match
their LEF, so the project writes its own models of them. Their Liberty is
typical only, so sign-off derates them by 10%, and every figure in this
document that rests on it is marked as an estimate.

Replacement state is held in flip-flops: a 3-bit round-robin pointer for each
directory set and one use bit for each RLC set.

4.2 RLC data
------------

The RLC data macros are addressed by {set, way}, which gives 256 lines. A
line of 512 bits is spread over the four macros as follows.

====== ============================= ======
Macro  Contents                      Bank
====== ============================= ======
D0     bits [127:0] of flit 0        0
D1     bits [127:0] of flit 1        1
D2     bits [255:128] of flit 0      0
D3     bits [255:128] of flit 1      1
====== ============================= ======

A line read or write uses bank 0 for flit 0 and bank 1 for flit 1 in
consecutive cycles. The data controller alternates the banks, so a line read
and a line write can overlap one cycle apart and move one flit per cycle
each. An access that finds its first bank busy waits one cycle.

Accesses to one {set, way} take effect in the order in which the pipeline
issued them, so a read returns the line as the last earlier write left it.
Writes (fills and write-backs into the RLC) wait in a queue in issue order. Each
output queue entry that reads the RLC data carries its fill order, the number
of earlier writes not yet finished, which counts down as writes finish. A
read and a write issued in the same cycle count the read as earlier. This is
the order that an eviction needs when the new line reuses the way of the
victim that it writes back. The rules are listed below.

1. A read waits while an earlier write to its {set, way} has not used bank
   0. It can start in the cycle in which that write uses bank 1, because it
   then reaches each bank one cycle after the write.
2. A write waits while an output queue holds an earlier read of its
   {set, way}, that is until the read's line has left the queue for the pins.
   A request line releases the write sooner, in the cycle after its second
   flit is copied beside the output register. The copy is taken once the
   first beat is in the output register and the second flit has arrived from
   the macros, whether or not the pins have taken the first beat. A
   response line is released only when its second beat leaves the queue.
3. An output that holds RLC reads in both classes requests the one with the
   lower fill order first. Otherwise a later read that waits under rule 1 can
   hold back the earlier read that the write waits for under rule 2, and
   neither moves again.

A queued read can also wait one cycle for a later write to its {set, way},
in a cycle in which an earlier write uses bank 1. The ordering holds back
only accesses to the same {set, way}, and a line read still overlaps a line
write at one flit per cycle each.

4.3 Entry formats
-----------------

A directory entry holds the 57 data bits below.

========= ====================================================================
Bits      Field
========= ====================================================================
[28:0]    tag, ``PA[45:17]``
[29]      lock
[30]      valid, 1 when memory holds a valid copy
[31]      local/global, 1 for global
[47:32]   cluster mask, clusters 15 to 0
[55:48]   socket mask, sockets 7 to 0
[56]      inexact
========= ====================================================================

An RLC tag entry holds the 57 data bits below.

========= ====================================================================
Bits      Field
========= ====================================================================
[28:0]    tag, ``PA[45:17]``
[29]      lock
[30]      valid, 1 when the RLC data holds a valid copy
[31]      local/global, 1 for global
[47:32]   cluster mask, clusters 15 to 0
[48]      inexact
[56:49]   0
========= ====================================================================

4.4 Error correction code
-------------------------

Both entries are stored as a 64-bit codeword of a (64,57) SEC-DED code. Bits
[56:0] hold the data, bits [62:57] the Hamming check bits and bit [63] the
overall parity. Data bit i is given a column number, the i-th integer from 3
upward that is not a power of two. The columns are the following.

============== ==============
Data bits      Columns
============== ==============
0              3
1 to 3         5 to 7
4 to 10        9 to 15
11 to 25       17 to 31
26 to 56       33 to 63
============== ==============

Check bit j (codeword bit 57 + j, for j from 0 to 5) is the XOR of the data
bits whose column has bit j set. The parity bit is the XOR of the other 63
bits, so a codeword has even parity.

On a read the decoder recomputes the check bits. The 7-bit syndrome holds in
bits [5:0] the recomputed check bits XOR the stored ones, and in bit [6] the
XOR of all 64 codeword bits. It is logged in ERROR_LOG.SYNDROME, and is
decoded as follows.

================= ============= ==========================================================
Syndrome [5:0]    Syndrome [6]  Result
================= ============= ==========================================================
0                 0             no error
0                 1             single error in the parity bit [63]
2\ :sup:`j`       1             single error in check bit j, codeword bit 57 + j
any other value   1             single error in the data bit whose column equals the value
not 0             0             uncorrectable error
================= ============= ==========================================================

4.5 State encodings
-------------------

The protocol states of the interface specification, section 4.1, are encoded
in the valid, local/global and mask fields of an entry. A state has a locked
version when the lock bit is set.

====== ====== ============ ============================================================
State  valid  local/global Further condition
====== ====== ============ ============================================================
I      0      0            both masks 0, directory only
LV     1      0            any cluster mask
LI     0      0            the cluster mask names the owner
GV     1      1            none
GI     0      1            none
====== ====== ============ ============================================================

An all-zero entry is in state I, so initialization writes zeros with their
check bits. An unlocked directory way in state I is free. A directory entry
that a write-back leaves LV with an empty cluster mask is written as I. An unlocked RLC way in state GI
with both masks 0 is free. A line whose tag matches no way is in state I at
the directory and NOTIN at the RLC. Initialization writes every directory way
to I with tag 0, and every RLC way to GI with tag 0 and masks 0. An RLC line
in LV with an empty cluster mask holds the only copy of the socket in the RLC
data. The inexact
bit and the lock bit are 0 after initialization.

5 Protocol decisions
====================

The interface specification departs from [Grbic1996]_ or adds to it in the
points below. Each is given with its reason.

1. The home is the only agent that answers a requester. An owner returns its
   line to the home by IDATA, and the home sends DATA or DATAX. In
   [Grbic1996]_ the owner forwards the line to the requester. With one
   responder for each transaction the transient table can count every
   answer, and the requester never has to match data from a third agent.

2. A WB is acknowledged, and the writer answers interventions from its copy
   until the ACK arrives. This closes the race between a write-back and an
   intervention (Design review, finding R2) without ordering the request and
   response classes.

3. A remote RLC holds back its answer to an intervention on a line that it
   has locked, and answers when its own transaction ends, instead of
   refusing it with a NACK. The home therefore never sends an intervention
   again, and no response ever needs room in a request queue on the link.
   This closes the double upgrade of R2 and keeps the argument of R1, by
   which every action that a response starts needs only response queues, or
   request queues toward memory and the clusters, which drain without
   waiting on this slice. The one request on the link that a response
   starts, the WB of an RLC exclusive read at a set with no usable way
   (item 14), goes out on a header held since that read was taken.

4. The RLC never evicts an LI line directly. It refuses the request with a
   NACK and first recalls the line to LV. An eviction of an LI line would
   need a write-back to the home after the owner's answer, that is a request
   started by a response. An LV line with local sharers is treated the same
   way, because its WB must not reach the home while a sharer still holds
   the line. It is called back by INV to LV with an empty mask, and a later
   miss evicts it with its WB. The messages model found the WB sent in the
   same action as the INVs: the home freed the line and granted it
   exclusive to one of its own clusters while the sharer on this socket
   had not yet taken the INV.

5. The inexact flag marks an entry allocated in a set with a retired way,
   because the lost entry may have described the same line. Interventions
   and invalidations for such an entry go to every agent in its full masks,
   and all their answers are counted.

6. The mesh and link input buffers hold six lines each, and a request takes
   a line only while two are free. Five lines give the full line rate (R8),
   but a request could then take the last line and block a response, which
   would reopen R1. The memory input carries no requests, so it holds five
   lines.

7. A NACK is a response that carries the refused command with the ``nack``
   bit set. One bit then marks every refusal, and the receiver finds the
   refused request by its command and requester fields, without a code for
   each kind of refusal.

8. An eviction has a transient entry of its own, and the request that caused
   it goes ahead at once in the freed way. The request does not wait for the
   evicted line's answers.

9. A last answer that carries no line means that memory is current, and the
   home reads it. A write-back taken under the lock was sent to memory
   ahead of the read, which memory performs in order (interface
   specification, section 4.2, rule 6). An exclusive read at a set with no
   usable way reads memory when every answer but the requester's is in
   (item 14). No answer before it can carry the line, since no owner is
   named until the requester's DATAX.

10. A request never waits for room in the ``link_out`` request queue. Its
    drain depends on other sockets, whose own ``link_in`` request queues may
    be full behind a read that waits for room on their ``link_out``. Two
    homes whose request heads each need an intervention to the other socket
    then stop for good, the two-socket form of R1 that two message classes
    do not close. A request that would need the queue while it is full is
    answered with NACK, which is a response. Every other queue that a
    request waits for drains without waiting on this slice: the response
    queues, and the request queues toward memory and the clusters.
    Interventions from a remote home wait only for a transient entry, which
    requests leave to them (interface specification, section 4.5). A header
    that an RLC exclusive read holds for its WB (item 14) comes back only
    with the owner's answer, so the check at S1 counts it as taken, and a
    request that finds no other room is answered with NACK rather than
    held.

11. The requester's data, and an RLC's answer to its home, leave only when
    the last answer is in, for every kind of entry. An owner's WB taken
    under the lock goes to memory or to the RLC data, and the data is read
    from there at the end. Sent at once, the data let the requester store
    and write back while the lock was still open, and that WB was then
    discarded as one from an agent that is not the owner. The messages model
    found this case. An RLC that answered its home before its local
    clusters would likewise let the home finish while a cluster still held
    the line.

12. A WB for a NOTIN line is acknowledged and discarded. The RLC never
    evicts an LI line directly (item 4), so a cluster that holds a remote
    line dirty always finds it LI, and a WB that finds the line NOTIN is
    older than the copy that the RLC wrote back. Forwarded to the home, it
    overwrote memory with a stale line in the messages model.

13. An IDATA carries the requester's line only when it comes from the owner
    that the transaction names, before that owner's WB under the lock.
    An agent answers from the copy that it keeps for a WB until the WB's ACK
    arrives (interface specification, section 4.2, rule 3), so any other
    IDATA can be older than memory. The messages model found two such
    cases. In the first, a sharer of an LV line answered an INV from its
    write-back copy, and that IDATA was sent on as DATAX. In the second, an
    RLC wrote its LV line back under the home's INTS and then answered the
    INTS at NOTIN with a cluster's older write-back copy, which the home
    sent to the reader. Such an IDATA is counted and dropped, and the line
    is read from memory at the last answer. An inexact entry and a NOTIN
    line name no owner, so their IDATA is dropped as well. A copy kept for
    a write-back can answer them after memory has taken a newer line
    through an exact entry whose free way the set has since reused. A WB
    to a line that is not locked is written to memory only from the owner
    that an exact entry names, for the same reason. A WB is a request and
    is ordered neither against its sender's IDATA nor against the packets
    of other agents (interface specification, section 4.2, rule 7), so it
    can arrive after a newer line has reached memory, at an inexact entry
    or at a set with no usable way. The IDATA and the WB of a dirty copy
    that a lost entry named are dropped with them, since they cannot be
    told apart, and recovering that copy is left to system software
    (interface specification, section 6.3).

14. A set with no usable way serves its requests without a way instead of
    refusing them for good. The home asks every agent, as for an inexact
    entry, and reads the line from memory. No entry can name the holder of
    an exclusive copy there after its transaction, so an exclusive read
    asks the requester too, and the copy returns within the transaction by
    the requester's answer. The requester holds that answer until its
    DATAX has arrived (interface specification, section 4.2, rule 9), so it
    comes last, and the entry names the requester once the DATAX has left.
    A copy kept for a WB by another agent cannot answer in its place,
    because only the named owner's IDATA carries the line. At the RLC the
    owner's line then goes home as a WB, a request started by a response,
    so the read holds one ``link_out`` request header from the time it is
    taken (item 10). The home's line can arrive before the local answers
    and waits in the set's RLC data, which no entry of the set can use.
    Each such read takes one of two slots, whose number is the data way
    that it uses, so that two reads in one set never share a way and at
    most two headers are held. A third read is refused with NACK, which its
    agent sends again. A transaction that was open on a way of the set
    when the set lost its last usable way still reads that way's data at
    its end, and a line parked in the same way would be sent in its place.
    Such a read is therefore also refused while the transient table holds
    another remote line of its set whose transaction can still read an RLC
    data way of the set, as interface specification, section 6.3, lists.
    Reads served without a way and interventions at NOTIN do not count.
    Every open transaction ends in bounded time, and once the set has no
    usable way no newer transaction can take one, so the read is served
    when the older ones have ended. The protocol models, section 2.4, leave retired
    ways out.

6 Size
======

6.1 Cells by unit
-----------------

The plan estimated about 50,000 placed cells before any synthesis. The
design needs about twice that at 16 transient entries, the smallest
accepted size and the one nearest the plan's count. The table below gives
each unit's cells and registers from a synthesis run that keeps every
unit's cells apart while still optimising across their borders (``make
size-report``, RTL of 71d8fbd). The flat synthesis run of the flow gives
97,480 cells for the same RTL.

=============================== ======== ========= ======== ========
Unit                            Cells    Registers Other    Plan
=============================== ======== ========= ======== ========
Directory pipeline and packets  27,285   4,360     22,925   13,000
Egress, link                    14,237   4,190     10,047   2,400
Egress, mesh                    12,449   3,677     8,772    2,400
Transient table                 7,262    1,672     5,590    4,700
Egress, memory                  6,798    1,718     5,080    2,400
RLC data controller             6,036    267       5,769    1,200
Top level                       5,511    7         5,504    0
Ingress, three ports            15,353   12,369    2,984    14,600
Ingress arbiter                 1,549    124       1,425    0
Configuration                   1,000    252       748      1,500
Total                           97,480   28,634    68,846   42,200
=============================== ======== ========= ======== ========

The plan's column splits its estimate of the egress ports and of the
configuration evenly and counts the arbiter with the ingress ports.
Registers come within 25% of the plan (28,634 against 23,036). The gap is
in the other cells, 68,846 against about 19,000, and lies in three places.

- Line-buffer reads. Each input's line buffer has four readers (the three
  outputs and the RLC fill), and each reader selects one of the buffer's 12
  flits of 256 bits. These 12 selects, about 34,000 two-input equivalents,
  are grouped with their readers by the synthesis run, in the egress units,
  the RLC data controller and the top level.
- The directory pipeline's compares and merges. Ten tag ways are compared
  in S3 and S4 against the issuing address and the list of recent writes,
  and the next-entry decode merges the 16-bit cluster and 8-bit socket
  masks.
- The transient table's match and update logic, about 350 cells an entry
  besides its registers, against 145 in the plan.

The layout adds cells at each stage, as the table below shows for run R11
(RTL of 71d8fbd). Counts are those of the flow's netlists, without taps,
fill and decap cells.

================================= ========= ===========================================
Stage                             Cells     Added
================================= ========= ===========================================
Synthesis                         97,480
Floorplan                         98,343    863 tie cells, one a load
Global placement                  116,712   2,229 port buffers, timing-driven repair
                                            (11,153 inverters and about 5,000 buffers)
Clock tree and repair, routing    124,082   2,304 clock buffers, 4,389 hold buffers,
                                            repair of setup and slew
================================= ========= ===========================================

The placed count, the sign-off figure ``placed_cells``, is thus 1.27 times
the synthesized count. Nothing was added to reach a size, and no function
was cut to shrink it. The output queues deepened for one request per cycle
(section 3.3) raise the flat synthesis to 102,562 cells and 29,745
registers for the RTL of 8ab5cf3. That is above the locked count of
100,000 cells, and within the 150,000 (1.5 times that count) that sign-off
accepts from synthesis.

7 Timing budget
===============

The core period is 1,071.4 ps. Setup uncertainty is 32 ps and hold
uncertainty 8 ps. Sign-off derates cells and nets by 5% either way and the
macros by 10%. After uncertainty, derating and clock skew, a stage between
registers has about 900 ps at SS, 0.63 V, 100 C for clock-to-output, logic,
wire and setup. The macro read takes 218 ps, 240 ps derated (estimate), and
ends at a flip-flop beside the macro, so S3 holds no logic. S4 (syndrome,
correction, 29-bit compare and way select, estimated at about 880 ps) and S5
(the bypass loop) are the critical stages.

Every port is registered at the pin, in and out. The budget left inside the
block is the period less the delay outside and the setup uncertainty, counted
from the mean clock arrival at the port registers.

=========== =========== ========== ============= ===========
Interface   Clock       Period     Delay outside Left inside
=========== =========== ========== ============= ===========
Mesh        ``clk``     1,071.4 ps        375 ps      664 ps
Memory      ``clk``     1,071.4 ps        430 ps      609 ps
Socket link ``clk``     1,071.4 ps        590 ps      449 ps
AXI4-Lite   ``cfg_clk`` 2,142.8 ps      1,070 ps    1,040 ps
=========== =========== ========== ============= ===========

For example, the socket link leaves 1,071.4 - 590 - 32 = 449 ps inside. The
remaining ports take 375 ps outside in ``func``. Ports are driven by
``BUFx4_ASAP7_75t_L`` and loaded with 10 fF. The primary threshold voltage is
LVT, and SLVT cells are kept to at most 32% of the cells.

8 Floorplan
===========

8.1 Outline
-----------

The outline is an L with the mesh stop's router in a notch at the north-east
corner. Starting utilization is defined as standard-cell area over placeable
area, where the placeable area is the core less the macros and their 2 um
halos, that is the rows open to standard cells. Utilization is measured on
the scan netlist from the floorplan stage on.

The first outline was sized for 9,750 um² of standard cells at 52%.
That figure counts 21,500 flip-flops at 0.365 um² (7,850 um²) and 28,500
other cells at an average of 0.067 um². The derivation is the following.

============================== ===================================================
Item                           Value
============================== ===================================================
Placeable area                 9,750 / 0.52 = 18,750 um²
Macros                         10 x 8.36 x 33.6 + 4 x 16.72 x 84.0 = 8,427 um²
Halos and gaps between macros  about 3,000 um²
Core                           18,750 + 8,427 + 3,000 = 30,177 um²
Notch                          x 143 to 211, y 101 to 163 (68 x 62 = 4,216 um²)
Bounding box                   211 x 163 um (34,393 um², 1.29:1)
============================== ===================================================

The derivation counts the whole L as core, so a margin between the die and
core edges also comes off the placeable area. The sixth line of each input
buffer in the first synthesis (section 6) added about 560 um², which alone
would have put the first outline at about 55% and revision B at about 59%.
The outline is therefore
scaled to the synthesized area after the first synthesis, keeping the aspect
ratio, the notch and the macro arrangement below.

8.2 Placement
-------------

The floorplan follows the data flow. The regions are listed below.

================= ================== ============== ==============================================
Region            x (um)             y (um)         Contents
================= ================== ============== ==============================================
West band         0 to 24            16 to 163      link ports and queues, configuration at the
                                                    north end
RLC data          24 to 121          70 to 154      D0 to D3 in two facing pairs, 14 um channels
Mesh input        121 to 143         70 to 163      mesh input queues along the notch west edge
Middle band       22 to 143          49.6 to 70     S3 to S7, transient table, packet generator
Mesh output       143 to 211         49.6 to 101    mesh output queues below the notch
Directory row     22 to 184          16 to 49.6     W0 to W7, then T0 and T1, in five facing pairs
Memory band       0 to 211           0 to 16        memory ports and queues, also at x 184 to 211
                                                    beside the directory row
================= ================== ============== ==============================================

The RLC data macros sit in the corridor between the link (west edge) and
the mesh input (notch west edge), because line data from three edges
converges on them. The directory and RLC tag macros sit in one row between
the pipeline and the memory port. Macros face their channels. In each facing
pair the west macro is mirrored about the y axis (MY) and the east one is
unrotated (R0), so the pins of both (M4, on one edge) open into a 14 um
channel. That channel carries the pair's error correction or data staging
logic and has its own tap cells. No macro lies within 16 um of the south core
edge, so revision B moves no macro and only shortens the memory band.

8.3 Pins
--------

The pins are placed on the edges and layers listed below. The pins of one
edge alternate between its two layers.

================ ===================== ===========
Pins             Edge                  Layers
================ ===================== ===========
``link_*``       west                  M4, M6
``mem_*``        south                 M5, M7
``mesh_in_*``    notch, west edge      M4, M6
``mesh_out_*``   notch, south edge     M5, M7
all others       north                 M5, M7
================ ===================== ===========

8.4 Revision B
--------------

Revision B cedes a strip across the full south edge to the DDR5 controller.
The strip is the smallest whole number of rows, counted from the south core
edge, whose area is at least 6% of revision A's placeable area. The ECO
script derives it from revision A's routed database, so it follows the
netlist. The derivation on the routed revision A of the RTL of 8c4fdb3 is
given below.

==================================== =========================================
Item                                 Value
==================================== =========================================
Placeable area of revision A         34,599 um² of rows
6% of it                             2,076 um²
One row at the south core edge       261.576 x 0.270 um = 70.63 um²
Strip                                30 rows, 8.10 um (2,119 um², 6.12%)
Placeable area of revision B         32,480 um²
Bounding box of revision B           263.736 x 195.750 um (51,626 um²)
==================================== =========================================

Utilization rises by the same ratio. The table below gives it at the
floorplan, on the scan netlist as this section defines it, and on the
routed design with its clock tree, repair buffers and taps.

==================================== ============ ============ ============
Utilization                          Cells (um²)  Revision A   Revision B
==================================== ============ ============ ============
Floorplan, scan netlist              18,597       53.8%        57.3%
Routed design                        20,960       60.6%        64.5%
==================================== ============ ============ ============

The die's west, north and notch edges stay, and the die and core keep
their coordinates, so the south edge lies at y = 8.10 um. The north, west
and notch pins keep their position, size and layer. The south pins move up
by the strip with their layer, order and spacing. No macro moves: the
directory row stands 16 um above the south core edge, so 7.9 um of the
memory band are left below it.

The cells of the strip do not fit into the rows left below the directory
row. Revision B therefore places every standard cell again, starting from
its place in revision A, at a target density of 70%, while the cells at the
ports stay where they are. The clock trees are then built again with the
skew limit of revision A, because the registers have moved under them, and
the ``cfg_clk`` delay chain is set again to the new ``clk`` tree. Apart
from the trees, the netlist changes only by sizing and buffering in the
repair of setup, hold and slew, and the scan chains keep their order.

9 Power and clock
=================

9.1 Power grid
--------------

The grid has M1 and M2 followpins, M5 and M6 straps over the core, M5 straps
over every macro (whose supply pins are on M4), and M8 and M9 straps, which
are the block's supply pins. Signals use M1 to M7. The grid is sized from the
budget below.

====================================================== ========= ============
Load                                                   Power     Basis
====================================================== ========= ============
Macros, as specified for IR analysis (10 x 3 + 4 x 6)     54 mW  required
Macros, their own Liberty, every clock pin running        60 mW  estimate
Logic                                                     40 mW  estimate
Total, rounded up for the grid                           160 mW
====================================================== ========= ============

At 0.7 V the design point draws 229 mA. The static drop on each rail is
held to 2.5%, 17.5 mV, fed at the M9 pins. In a hierarchy the drops of the
levels add, and the limit is shared out between them. This block is flat, so
its own grid takes the whole 2.5% from its pins inward. The drop of the
chip's grid up to those pins belongs to the chip's budget.

9.2 Clock trees
---------------

The ``clk`` tree serves about 21,500 flip-flops and the 24 macro clock gates
of the wrappers. The gates are sinks of the register tree and are balanced
with the flip-flops. The ``cfg_clk`` tree is balanced to the insertion delay
of the ``clk`` tree, because every crossing between them is timed in one core
period. The registers on port paths stay within 30 ps of the mean arrival.

10 Verification and sign-off
============================

10.1 Models
-----------

The protocol is model-checked before the RTL is written, in two Murphi
models. ``model/messages.m`` models the messages between the home, the RLC,
clusters, sockets and memory, with bounded queues for each class, and treats
a message that a state does not expect as an error. ``model/pipeline.m``
models the pipeline cycle by cycle, with the transient table and the
bypasses of section 3.4. Both check ownership, data, order and deadlock.
``make model`` runs them outside CI. A model that runs longer than five
minutes is cut down, and this section then states what it leaves out.

10.2 Testbench
--------------

A SystemVerilog reference model follows the interface specification. A
self-checking testbench, written from the specifications by an engineer
other than the RTL author, drives all six channels and AXI4-Lite, and models
the clusters, the remote sockets and the memory by the agent rules of the
interface specification, section 4.2. Errors are injected through
ECC_INJECT. The runs are listed below.

================== ===================================================================
Run                Content
================== ===================================================================
``test=workload``  sustained traffic, throughput and latency figures, activity for power
``test=states``    every command in every state of the directory and the RLC
``test=collide``   requests that meet on one line or one set
``test=full``      transient table full and sets with every usable way locked
``test=ecc``       single and double errors, also in back-to-back requests to one set
``test=reset``     each reset alone in mid-traffic, and an access in the first cycle
                   after it ends
``test=r1_stall``  a remote socket stalls its request class while its responses flow
``test=r2_races``  the write-back and intervention race, and the double upgrade
================== ===================================================================

The workload run prints the three figures below, which the limits hold as
goals (``bench_request_rate_pct``, ``bench_line_rate_pct`` and
``bench_hit_latency_cycles``).

====================== =============================================================== =======
FIGURE line            Measure                                                         Goal
====================== =============================================================== =======
``request_rate_pct``   100 x requests accepted at S1 / cycles from the first to the    >= 100
                       last acceptance, with every request input and every output
                       ready in each cycle
``line_rate_pct``      lowest over the six data ports of 100 x flits moved / cycles    >= 100
                       from the first to the last flit, while that port carries
                       back-to-back lines
``hit_latency_cycles`` cycles from acceptance at ``mesh_in`` to the first response     <= 10
                       beat at an output, for a directory hit in an idle pipeline
====================== =============================================================== =======

10.3 Sign-off
-------------

Revision A is signed off with ``signoff/archerfish_dir.toml`` and revision B
with ``signoff/archerfish_dir_reduced.toml``, which adds a ``[frozen]``
table. Both include the locked ``signoff/archerfish_dir.limits.toml``. The
project's own scripts check what the sign-off command does not: utilization,
the outline, pin sides and order, macro orientation, routing layers, SLVT
share and skew at the port registers, a scan shift simulation through every
chain, and a four-state simulation in which no control output is unknown
after reset.

11 References
=============

.. [Grbic1996] A. Grbic, "Hierarchical Directory Controllers in the NUMAchine
   Multiprocessor", M.A.Sc. thesis, Department of Electrical and Computer
   Engineering, University of Toronto, 1996. Section 3.2 (protocol), section
   4.3 (state decoder and packet generator), appendices B and C (memory and
   network interface controller tables).
