======================================
Archerfish-DIR interface specification
======================================

1 Overview
==========

Archerfish-DIR is one home-agent slice of a 128-core, eight-socket server
processor. It keeps the directory of the lines homed on its own socket and a
remote-line cache (RLC) for lines homed on the other seven sockets. It talks
to 16 clusters through the mesh stop, to the seven other sockets through the
socket link, and to its DDR5 channel through the memory port. This document
defines everything that can be seen at the pins: the ports, the packet
format, the coherence protocol as the slice and its neighbours must carry it
out, the configuration registers, the resets, and the outcome wherever
requests meet on one line or one resource. The specification covers the
implementation behind it.

Addresses are 46-bit physical addresses with 64-byte lines. A packet carries
the 40-bit line address ``PA[45:6]``. The home socket of a line is
``PA[45:43]``. A line is *home* when its home socket equals the ``SOCKET_ID``
field of the CONTROL register, and *remote* otherwise. ``PA[9:6]`` select the
slice and are the same for every line that reaches this slice. They are
carried and echoed but not checked.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The following table lists the chip-level ports. All are on the north edge.

=============== ====== ===== ===========================================================
Port            Dir    Width Function
=============== ====== ===== ===========================================================
``clk``         in     1     core clock, 933 MHz (1.0714 ns)
``cfg_clk``     in     1     configuration clock, ``clk`` divided by 2, rising with ``clk``
``rst_n``       in     1     core reset, asynchronous to ``clk``, active low
``cfg_rst_n``   in     1     configuration reset (AXI4-Lite ARESETn), active low
``test_mode``   in     1     1 in scan test; holds both resets released
``scan_en``     in     1     scan shift enable
``scan_in``     in     16    scan chain inputs
``scan_out``    out    16    scan chain outputs
=============== ====== ===== ===========================================================

``test_mode`` and ``scan_en`` must be 0 in functional operation. The rising
edges of ``cfg_clk`` coincide with every second rising edge of ``clk`` within
25 ps at the pins, and every path between the two clocks is synchronous.

2.2 Data channels
-----------------

The slice has six data channels, one input and one output for each
interface. Each channel has the signals below, named ``<prefix>_<in|out>_<signal>``
with the prefixes ``mesh``, ``link`` and ``mem``.

=============== ====================== ===== =============================================
Signal          Direction (input ch.)  Width Function
=============== ====================== ===== =============================================
``valid``       in                     1     a beat is offered
``class``       in                     1     message class of the beat: 0 request, 1 response
``ready``       out                    2     ``ready[k]`` accepts a beat of class ``k``
``header``      in                     96    packet header (section 3)
``flit``        in                     256   line data, one half line; 0 in a packet without data
=============== ====================== ===== =============================================

On an output channel the directions are reversed. A beat moves on a rising
edge of ``clk`` at which ``valid`` is high and ``ready[class]`` is high.
``ready`` may depend on nothing the sender drives in the same cycle, and the
slice asserts it whether or not ``valid`` is high. A sender must keep
``valid``, ``class``, ``header`` and ``flit`` unchanged while ``valid`` is
high and the beat has not moved, with one exception: a request beat that
starts a packet may be replaced by a response beat that starts a packet. The
replaced request is not withdrawn. It is sent later, in its place among the
requests of the channel. A receiver takes a beat only at the edge at which
it moves, so a request that was offered and replaced has not been received.
A ready that is low for one class therefore never holds back the other
class.

A packet without data is one beat. A packet with data is two beats of the
same class with the same header except the beat index: beat 0 carries bytes
0 to 31 of the line in ``flit``, beat 1 bytes 32 to 63. No beat of any class
may move on the channel between the two beats of a packet. Beat 1 is offered
in the cycle after beat 0 moves, or as soon as its data is present, and is
never replaced. A receiver that takes beat 0 must have room for beat 1 and
keeps ``ready`` high for that class until beat 1 moves. These rules hold in
both directions: the slice keeps them on its outputs and relies on them at
its inputs. An input beat 1 that does not follow a beat 0 of the same packet
is discarded and counted (STRAY_COUNT, IRQ cause STRAY). Each discarded beat
counts once.

The interfaces and their neighbours are the following.

=========== ============================= ==========================================================================
Interface   Neighbour                     Traffic
=========== ============================= ==========================================================================
``mesh``    mesh stop router, 16 clusters requests from clusters, interventions to clusters, responses both ways
``link``    socket link, sockets 0 to 7   requests and responses between homes and RLCs of different sockets
``mem``     DDR5 channel controller       memory reads and writes of home lines, read data back
=========== ============================= ==========================================================================

The mesh and the link deliver a multicast: one packet whose destination mask
names several clusters or sockets reaches each of them once.

2.3 Configuration port
----------------------

The configuration port is an AXI4-Lite slave on ``cfg_clk`` with a 12-bit
address and 32-bit data. The signals are those of AXI4-Lite with the prefix
``cfg_``.

=============== ====== ===== ==============================================
Port            Dir    Width Function
=============== ====== ===== ==============================================
``cfg_awvalid`` in     1     write address valid
``cfg_awready`` out    1     write address ready
``cfg_awaddr``  in     12    write address
``cfg_awprot``  in     3     ignored
``cfg_wvalid``  in     1     write data valid
``cfg_wready``  out    1     write data ready
``cfg_wdata``   in     32    write data
``cfg_wstrb``   in     4     byte strobes
``cfg_bvalid``  out    1     write response valid
``cfg_bready``  in     1     write response ready
``cfg_bresp``   out    2     OKAY (0) or SLVERR (2)
``cfg_arvalid`` in     1     read address valid
``cfg_arready`` out    1     read address ready
``cfg_araddr``  in     12    read address
``cfg_arprot``  in     3     ignored
``cfg_rvalid``  out    1     read data valid
``cfg_rready``  in     1     read data ready
``cfg_rdata``   out    32    read data
``cfg_rresp``   out    2     OKAY (0) or SLVERR (2)
``cfg_irq``     out    1     interrupt, level, high while an enabled cause is pending
=============== ====== ===== ==============================================

The slave handles one transaction at a time. A write completes when both its
address and data have been taken. An access to an address that is not in the
register map, or not 4-byte aligned, completes with OKAY, reads 0 and writes
nothing. Byte strobes apply to every writable register.

3 Packet format
===============

3.1 Header
----------

The header is 96 bits. Fields that a packet does not use are 0 when the slice
sends it and are ignored when the slice receives it.

=========== =================== ============================================================
Bits        Field               Meaning
=========== =================== ============================================================
[4:0]       ``cmd``             command (section 3.2)
[5]         ``cls``             message class, equal to the channel's ``class`` (0 request, 1 response)
[6]         ``beat``            beat index of a packet with data (0 or 1); 0 otherwise
[7]         ``has_data``        1 for a packet of two beats
[8]         ``nack``            1 in a negative acknowledgement (section 3.3)
[48:9]      ``addr``            line address, ``PA[45:6]``
[51:49]     ``req_socket``      requester's socket
[55:52]     ``req_cluster``     requester's cluster
[63:56]     ``req_tag``         requester's transaction tag
[79:64]     ``dest``            destination mask: clusters 0 to 15 on the mesh, sockets in bits [7:0] on the link, 0 on the memory port
[85:80]     ``count``           number of agents that this INTS or INV packet addresses, when the slice sends it; 0 otherwise
[88:86]     ``src_socket``      sender's socket (``SOCKET_ID`` in every packet that the slice sends)
[92:89]     ``src_cluster``     sender's cluster on the mesh, 0 otherwise
[95:93]     reserved            0
=========== =================== ============================================================

The requester is the agent that started the transaction: a cluster on the
mesh (``req_socket`` is then ignored on input and set to ``SOCKET_ID`` on
output), or a socket's RLC on the link. A response carries the requester
fields of the request it answers. An intervention or invalidation that the
slice sends carries the requester fields of the transaction that caused it.
The slice's own requests (to memory and, from the RLC, to a remote home)
carry ``req_socket = SOCKET_ID``, the requesting cluster in ``req_cluster``,
and a ``req_tag`` that the slice chooses. ``req_cluster`` is free in an MWR,
in an MRD made for a socket's request and in an eviction's WB. A responder must echo all three.
On the memory port ``req_tag[7:6]`` holds the reset epoch (section 7.1), and
``req_tag[5:0]`` a value that the slice does not check on return.

3.2 Commands
------------

The commands, their class, and whether they carry a line, are listed below.

====== ========= ===== ====== =================================================================
Code   Name      Class Data   Meaning
====== ========= ===== ====== =================================================================
0x01   RD        req   no     read a shared copy
0x02   RDX       req   no     read an exclusive copy
0x03   UPG       req   no     upgrade a shared copy to exclusive
0x04   WB        req   yes    write back a dirty line, giving up the copy
0x05   INTS      req   no     intervention: return dirty data, keep a shared copy at most
0x06   INV       req   no     invalidation: give up the copy, return dirty data
0x07   MRD       req   no     memory read (slice to memory)
0x08   MWR       req   yes    memory write (slice to memory)
0x10   DATA      rsp   yes    shared copy for the requester
0x11   DATAX     rsp   yes    exclusive copy for the requester
0x12   ACK       rsp   no     grant of an upgrade, or receipt of a write-back
0x13   IDATA     rsp   yes    answer to INTS or INV with the dirty line
0x14   IACK      rsp   no     answer to INTS or INV without data
0x15   MDATA     rsp   yes    memory read data (memory to slice)
====== ========= ===== ====== =================================================================

A beat whose class, command or data bit disagree with this table, or whose
command is not expected on its channel (section 3.4), is discarded and counted
(PROTOCOL_COUNT, IRQ cause PROTOCOL). A lone beat 1 that is also malformed is
counted once, in PROTOCOL_COUNT. The slice never sends such a beat.

3.3 Negative acknowledgement
----------------------------

A NACK is a response without data whose ``cmd`` is the refused request
(RD, RDX, UPG or WB) and whose ``nack`` bit is 1. INTS and INV are never
refused. A NACK refuses
the request whole: the refusing side keeps no state for it. The sender must
send the request again later. No other packet has ``nack`` set.

3.4 Traffic on each channel
---------------------------

The following table lists what each channel carries. A cluster or socket
that takes part in this protocol is an *agent*.

============ ==================================================================== ==========================================
Channel      Requests                                                             Responses
============ ==================================================================== ==========================================
mesh_in      RD, RDX, UPG, WB from clusters (home and remote lines)               IDATA, IACK from clusters
mesh_out     INTS, INV to clusters                                                DATA, DATAX, ACK, NACK to clusters
link_in      RD, RDX, UPG, WB from remote RLCs (home lines); INTS, INV from       DATA, DATAX, ACK, NACK from remote homes;
             remote homes (remote lines)                                          IDATA, IACK from remote RLCs
link_out     RD, RDX, UPG, WB to remote homes; INTS, INV to remote RLCs           DATA, DATAX, ACK, NACK to remote RLCs;
                                                                                  IDATA, IACK to remote homes
mem_in       none                                                                 MDATA
mem_out      MRD, MWR                                                             none
============ ==================================================================== ==========================================

Whether a packet on the mesh or the link concerns the home directory or the
RLC follows from its line address alone (section 1).

4 Coherence protocol
====================

4.1 States
----------

The protocol is the two-level protocol of "Hierarchical Directory
Controllers in the NUMAchine Multiprocessor" (section 3.2), with the station
taken as a socket and the processor as a cluster. Each home line has one of
the states below in the directory, and each remote line one of the states
below in the RLC. Every state also has a locked version while a transaction
on the line is open (section 4.4).

====== ============================================================================================
State  Meaning
====== ============================================================================================
I      home line without a directory entry: memory holds the only copy and no agent has one
LV     valid copies only on this socket; memory (home) or the RLC data (remote) is valid; the
       cluster mask lists the clusters that may share it
LI     one cluster of this socket holds the line dirty; the cluster mask names it
GV     memory (home) or the RLC data (remote) is valid, and shared copies may exist on other
       sockets; the socket mask (home) lists them, the cluster mask lists local sharers
GI     no valid copy on this socket; at the home, the socket mask names the one socket that
       holds it in LV or LI; at the RLC, the line is known but not present
NOTIN  remote line without an RLC entry; clusters may still hold copies (RLC only)
====== ============================================================================================

A mask is *exact* when it lists every agent that may hold a copy. The
``inexact`` flag of an entry marks masks that are only known to cover the
holders. It is set on every entry that the directory or the RLC allocates in
a set that has a retired way (section 6.3), because the lost entry may have
described the same line. Such an entry starts with both masks full (every
cluster, and every socket but this one) in state GI at the home or GI at the
RLC. An INTS or INV sent on behalf of an inexact entry goes to every agent
in its masks but the requester, and all their answers are counted. A RD on
an inexact entry keeps the full masks and adds the requester. An entry
becomes exact again, with the new owner alone in its masks, when an
exclusive transaction completes on it.

4.2 Agent obligations
---------------------

The slice relies on every agent to follow these rules. The testbench models
the clusters, the remote sockets and the memory by them.

1. An agent answers every INTS and every INV it receives with exactly one
   response to the sender: IDATA if it holds the line dirty, else IACK. It
   never answers NACK. A remote RLC that holds the line locked may hold the
   answer back until its own transaction on the line has ended.
2. After INTS an agent keeps at most a shared copy. After INV it keeps none.
3. An agent that has sent a WB keeps the line until the WB's ACK arrives, and
   answers an INTS or INV for it meanwhile with IDATA from that copy. Once it
   has answered an INV so, it answers later interventions with IACK.
4. An agent sends a NACKed request again, unchanged, at a later time of its
   choice.
5. A remote home answers a RD with DATA, a RDX with DATAX, and an UPG with
   ACK if the requester still shares the line and with DATAX otherwise; or
   any of them with NACK. It answers every WB with ACK and never refuses one.
6. The memory answers each MRD with one MDATA carrying the header fields of
   the MRD, ``req_tag`` included, within the bound of section 7.1, and
   performs the requests to one line in the order received. MWR has no
   response.
7. Every channel delivers the packets of one class from one sender to one
   receiver in order. Packets of different classes are not ordered.
8. An agent accepts responses at all times, and accepts INTS and INV however
   many of its own requests are waiting. A socket takes requests from the
   link without waiting for room for its own requests on the link, as the
   slice does (section 4.4).
9. An INTS or INV can overtake the response to an earlier request of the
   agent, since the two are of different classes. An agent that receives an
   INTS or INV for a line while its own RD, RDX or UPG for that line is open
   holds its answer until that request's response has arrived, and then
   answers from the state that the response leaves. After a RD answered by
   DATA and an INV held so, it uses the data for the one access that waited
   for it and keeps no copy.

4.3 Home directory actions
--------------------------

The tables below give the slice's action for a request to a home line from a
cluster ``c`` on ``mesh_in`` or from a socket ``s`` on ``link_in``, by
directory state, when the line is not locked. ``r`` is the requester,
``o`` a cluster owner and ``t`` a socket owner. "Counted" means that the
action sends INTS or INV packets and waits for one answer from each agent
addressed. Packets to clusters go out on ``mesh_out``, to sockets on
``link_out``, to memory on ``mem_out``. A multicast is one packet.

Read (RD):

========== ==================================================== ==============================================
State      Action                                               Final state
========== ==================================================== ==============================================
I, LV, GV  MRD; on MDATA, DATA to ``r``                         ``c`` added to the cluster mask, LV or GV as
                                                                before (I becomes LV); ``s`` added to the
                                                                socket mask, GV
LI         INTS to ``o``, counted; then DATA to ``r`` and MWR   LV {o, c}, or GV with sockets {s}, clusters {o}
GI         INTS to ``t``, counted; then DATA to ``r`` and MWR   GV with sockets {t} and ``s``, clusters {c}
========== ==================================================== ==============================================

Read exclusive (RDX), and upgrade (UPG) when ``r`` is not a sharer of a line in
LV or GV:

====== ===================================================================== ==================
State  Action                                                                Final state
====== ===================================================================== ==================
I      MRD; on MDATA, DATAX to ``r``                                         LI {c} or GI {s}
LV, GV INV to every sharer but ``r`` (clusters and sockets), counted; then   LI {c} or GI {s}
       MRD; on MDATA, DATAX to ``r``
LI     INV to ``o``, counted; then DATAX to ``r``                            LI {c} or GI {s}
GI     INV to ``t``, counted; then DATAX to ``r``                            LI {c} or GI {s}
====== ===================================================================== ==================

Upgrade (UPG) when ``r`` is a sharer of a line in LV or GV: INV to every other
sharer, counted, then ACK to ``r``; final state LI {c} or GI {s}. With no
other sharer the ACK is sent at once and the line is not locked. An UPG on
an inexact entry is served as one from a non-sharer.

Write-back (WB) from the owner of a line in LI (cluster) or GI (socket): MWR
with the line, ACK to ``r``, final state I. Only the owner that an exact
entry names is written to memory. A WB from any other agent to a line that
is not locked is acknowledged with ACK and its data discarded, also when
the entry is inexact or the set has no usable way (section 6.3), because
its line can be older than memory. The directory does not change.

Data for the requester in the counted cases comes from the IDATA of the
owner (``o`` in LI, ``t`` in GI), as section 4.4 specifies. If no answer
carries the line, memory is current, because a WB taken under the lock
(section 4.4) has been written to it first, and the slice reads it with MRD
and sends DATA or DATAX from the MDATA. An IDATA that carries the line and
answers an INTS is also written to memory with MWR. A cluster ``o`` that
answers an INTS stays in the cluster mask; a socket ``t`` stays in the
socket mask.

A request from the owner itself (RD, RDX or UPG from ``o`` in LI, or from
``t`` in GI) cannot occur under rule 3 and is answered with NACK and counted
(PROTOCOL_COUNT).

A directory miss allocates a way of the line's set (section 6.2). If the way
holds another line, that line is evicted: INV to every agent in its masks
(all of them when inexact), counted, with an MWR for an IDATA that carries
the line (section 4.4). The
evicted line stays locked until its answers are in, and the request that
caused the eviction goes ahead at once in the freed way.

4.4 Locked lines
----------------

A line is locked from the action that starts a transaction until its last
answer is in. Every action that waits for an answer, a memory read
included, starts a transaction. The transient table holds each locked line with its requester,
the number of answers still expected, and the owner that the entry named
when the line was locked. While a line is locked:

- A new request to it (RD, RDX, UPG from any agent) is answered with NACK.
- A WB to it from the owner that the entry names (``o`` in LI, ``t`` in GI)
  is accepted: MWR with the line (home) or a write of the RLC data (RLC), and
  ACK to the writer. The WB's line is not sent to the requester at once,
  since the transaction is still open. If the requester is owed data and no
  IDATA provides it, it is sent when the last answer is in, read from
  memory behind the MWR (home) or from the RLC data (RLC). A WB from any
  other agent is acknowledged with ACK and discarded, because its data may
  be older than the owner's.
- IDATA and IACK answers are counted. An IDATA carries the line only when
  its sender (``src_cluster`` on the mesh, ``src_socket`` on the link) is
  the owner that the transient entry names, and only while that owner has
  not written back under the lock. The owner is the one that the entry
  named as the line was locked, or, at a set with no usable way, the
  requester once its DATAX has left (section 6.3). Any other IDATA is
  counted as an answer, and its line
  is neither sent nor written to memory or to the RLC data, because it can
  come from a copy kept for a WB (section 4.2, rule 3) that is older than
  memory. An exact entry in LV or GV, an inexact entry and a NOTIN line at
  the RLC name no owner, so their answers never carry the line.
- The requester's DATA, DATAX or ACK, and an RLC's IDATA or IACK to its
  home, leave only when the last answer is in. An IDATA that carries the
  line and is not the last answer is written to memory with MWR, and the
  line is read from there at the end.
- The requester is asked as well only by an exclusive read at a set with
  no usable way (section 6.3). It holds that answer until its own response
  has arrived (section 4.2, rule 9), so its answer is the last one, and
  its DATAX or NACK leaves when every other answer is in.
- A response that matches no locked line, or an MDATA of an earlier reset
  epoch (section 7.1), is discarded and counted (STRAY_COUNT, IRQ cause
  STRAY).

The ports see the following when the owner writes back under an
intervention. Line X is GI {``t``} and cluster ``c`` has sent RD X, so INTS
X has gone to ``t`` on ``link_out``. The WB of ``t`` on ``link_in`` is
answered by ACK on ``link_out`` and by MWR with the WB's line on
``mem_out``. The IDATA of ``t`` that follows on ``link_in`` is the last
answer. It is counted, no packet carries its line, and the only packet that
it causes is an MRD X on ``mem_out``, behind the MWR. The MDATA on
``mem_in`` is sent to ``c`` as DATA on ``mesh_out``, so ``c`` and memory
both hold the WB's line. X ends GV with sockets {``t``} and clusters
{``c``}. The same holds for a cluster owner in LI, with the packets to and
from it on the mesh.

A request that needs a transient entry when none is free (two for a miss
that evicts, since an eviction has its own entry), and a miss whose set has
every usable way locked, are answered with NACK. A set with no usable way
is served without one (section 6.3).

The slice never holds a request back for room in the ``link_out`` request
queue, because that queue drains only as fast as other sockets take
requests. A request whose action would send a request on ``link_out`` (INTS
or INV to sockets, a RD, RDX or UPG to a remote home, or the INV or WB of an
eviction) is answered with NACK when that queue has no room for two packets
as the request enters the pipeline. The queue fills only while ``link_out``
takes request beats more slowly than the slice makes them, for example while
``ready[0]`` is low. An action that sends no request on the link goes ahead.
Every such NACK is counted in NACK_COUNT. A header that an RLC exclusive read
at a set with no usable way holds for its WB (section 6.3) is not room for a
later request.

4.5 Remote-line cache actions
-----------------------------

The RLC serves requests from clusters for remote lines and interventions
from their homes. Its requests to a home go out on ``link_out`` with
``dest`` naming the home socket. Cluster requests:

====== ====================================================================== ======================
State  RD                                                                     Final state
====== ====================================================================== ======================
LV, GV DATA to ``c`` from the RLC data                                        unchanged, ``c`` added
LI     INTS to ``o``, counted; then DATA to ``c``, and the returned line is   LV {o, c}
       written to the RLC data
GI     RD to home; on DATA, DATA to ``c``, and the line is written to the     GV {c}
       RLC data
NOTIN  allocate (section 6.2), then as GI                                     GV {c}
====== ====================================================================== ======================

An UPG on an inexact entry is served as one from a non-sharer, by the table
below.

====== ====================================================================== ======================
State  RDX, or UPG when ``c`` is not a local sharer of a valid line           Final state
====== ====================================================================== ======================
LV     INV to the other local sharers, counted; then DATAX to ``c``           LI {c}
LI     INV to ``o``, counted; then DATAX to ``c``                             LI {c}
GV     UPG to home, and INV to the other local sharers, all counted; then     LI {c}
       DATAX to ``c``
GI     RDX to home, and INV to the other local sharers, all counted; then     LI {c}
       DATAX to ``c``
NOTIN  allocate, then as GI                                                   LI {c}
====== ====================================================================== ======================

A NACK from the home to a RD or RDX ends the transaction with NACK to ``c``
when its last answer is in; the line stays GI with the mask and the
``inexact`` flag it had, which is every cluster for an inexact line.
An UPG from a local sharer of an LV line sends INV to the other local
sharers, counted, then ACK to ``c``. An UPG from a local sharer of a GV line
sends UPG to the home and INV to the other local sharers, counted, then ACK
to ``c`` if the home answered ACK, or DATAX if it answered DATAX. A NACK from
the home ends the transaction with NACK to ``c`` when its last answer is in;
local sharers already invalidated stay out of the mask.

The answers of local clusters follow section 4.4, so only the owner ``o``
of an LI line can answer with the line. The owner's WB under the lock is
written to the RLC data, and the line that the transaction owes is then
read from there.

A WB from the owner of an LI line is written to the RLC data, acknowledged,
and leaves the line LV with an empty cluster mask. Any other WB to an
unlocked line, a NOTIN line included, is acknowledged and discarded. A
cluster holds a remote line dirty only while the RLC has it LI, so such a WB
is older than the line that the RLC or the home holds. A WB from the owner
of a locked line that has no way in the RLC, at a set with no usable way,
is answered with NACK. The owner keeps its copy, and its answer to the
transaction's INV carries the line.

Interventions from the home ``h`` (INTS and INV on ``link_in``):

====== ============================================================== =================================
State  Action                                                         Final state
====== ============================================================== =================================
LV     IDATA to ``h`` from the RLC data; for INV, INV to the local    INTS: GV. INV: GI, mask empty
       sharers first, counted
LI     INTS or INV to ``o``, counted; then IDATA to ``h``; for INTS   INTS: GV {o}. INV: GI, mask empty
       the returned line is written to the RLC data
GV     IACK to ``h``; for INV, INV to the local sharers first,        INTS: GV. INV: GI, mask empty
       counted. An inexact entry is served as at NOTIN
GI     IACK to ``h``. An inexact entry is served as at NOTIN          GI
NOTIN  the same command to all 16 clusters, counted; then IACK to     NOTIN
       ``h``
locked held in the transient entry, and carried out by this table on  as the table gives
       the state that the open transaction leaves, when it ends. A
       line left without an entry is served as at NOTIN. A line that
       the transaction evicted is answered with IACK, since the
       eviction invalidated every local copy
====== ============================================================== =================================

A request from the owner of an LI line itself (RD, RDX or UPG from ``o``) is
answered with NACK and counted (PROTOCOL_COUNT).

An intervention is never refused. One that needs a transient entry waits in
the link input's request queue until an entry is free: every request that
is not an intervention (from a cluster or from a socket) leaves the last
two entries to interventions, and is answered with NACK when it would take
one of them. The slice takes one intervention at a time into its pipeline.

The RLC allocates a way as section 6.2 says and evicts its line as follows.
A GV victim, or a GI victim with a non-empty mask, gets INV to its local
sharers, counted. An LV victim has no local sharer, and its RLC data goes
to the home as a WB in the same action, whose ACK is counted. Each eviction
holds the victim locked until its answers are in, and the request that
caused it goes ahead in the freed way.

An LI line, and an LV line with local sharers, are never evicted directly.
When the only unlocked ways of the set are of these kinds, the request is
answered with NACK and the RLC calls one of them back. An LI line gets INTS
to its owner, counted. The returned line is written to the RLC data and the
line becomes LV {o}. An LV line with local sharers gets INV to each of
them, counted, and becomes LV with an empty mask. No packet goes to the
home, and the line stays locked until the answers are in. A later miss
that chooses the line evicts it with its WB. When every way is locked, the
request is answered with NACK.

The ports therefore see the following for an LV line X with one local
sharer ``a``, in a set whose other way is also LI or shared LV. A miss to
another line of the set from cluster ``c`` is answered with NACK to ``c``
on ``mesh_out``, and INV X goes to ``a`` on ``mesh_out``. Nothing for X
appears on ``link_out``. The IACK of ``a`` on ``mesh_in`` ends the call-back
and causes no packet. When ``c`` sends its request again after that, the miss sends WB
X with the RLC data and its own request to the home of its line, both on
``link_out``, and the home's ACK of X on ``link_in`` ends the eviction. No
WB X leaves before the IACK of ``a`` has been accepted on ``mesh_in``.

4.6 Ordering and collisions
---------------------------

The slice serializes every packet that reaches its pipeline. Packets from
one channel enter it in arrival order within a class. Between classes and
between channels the order is decided by the arbiter (section 5.2) and is
free: a testbench must accept any order that the rules below allow.

1. Two requests to one line: the first to enter the pipeline is served; the
   second sees the line locked and is NACKed, or, if the first needed no
   lock, sees the state that the first left.
2. Two requests to different lines of one set: both are served as if in
   sequence, with no bubble between them. A miss may evict a line that
   another request in flight has just made valid.
3. A request and a WB to one line: the WB is applied under the lock if it
   comes second (section 4.4), or completes first.
4. Transient table full, or every usable way of a set locked: NACK.
5. A response never waits behind a request: each class of each input channel
   has its own queue, and the slice takes a request only when every output
   queue that its answers need has room (section 5.2). The ``link_out``
   request queue is the exception: a request that would need it while it is
   full is answered with NACK instead (section 4.4).
6. The first and second beats of a data packet are never separated on an
   output channel. Packets to one destination within one class leave in the
   order the pipeline made them.

5 Timing at the ports
=====================

5.1 Latency
-----------

A request that hits the directory or the RLC in an idle slice, and whose
action sends a packet at once, shows the first beat of that packet at the
output pins 9 cycles after the cycle in which it was accepted at the input,
or 10 cycles when the packet carries a line read from the RLC. Both are
within the limit of 10 cycles. Every input and output is registered at the
pins.

5.2 Throughput and flow control
-------------------------------

The pipeline takes one packet per cycle from the input queues, responses
before requests, and among the three channels of one class in round-robin
order. Each data port moves one line every two cycles. ``mesh_in`` and
``link_in`` hold six lines each, and ``mem_in``, which carries responses
only, holds five. Each input holds three headers of each class that it
carries. A request with data takes a line only while two are free, so one
line is always left for a response.
An input that is offered request lines back to back keeps ``ready[0]`` high
for every beat when the slice passes each line on to outputs whose queues
are empty and whose ``ready`` is high, and writes none of them into the RLC.
``ready[k]`` is high when the next beat of class ``k`` has room. The request
queues of ``mesh_out`` and ``link_out`` hold 14 headers each, and the
response queues of ``mesh_out`` and ``link_out`` and the request queue of
``mem_out`` hold 10 headers each. The slice takes a request only when the
output queues that the request's action may use have room for it.

An output offers the two classes in turn when both have a packet ready.
Whether an output offers a request while ``ready[0]`` is low is free. A
request that starts a packet and is not taken gives way to a response that
is ready to go, at the first edge at which the request does not move. For a
request with data, this waits until the slice holds the second flit of its
line. The request is then held beside the output register, outside its
queue and its headers, and is offered again before every later request
once ``ready[0]`` is high. One request at a time is held.

6 Configuration registers
=========================

6.1 Register map
----------------

The registers are listed below. Reset values are taken on a core reset
(``rst_n``); a configuration reset alone changes no register.

====== ===================== ====== =========== ===============================================================
Offset Name                  Access Reset       Fields
====== ===================== ====== =========== ===============================================================
0x000  ID                    RO     0x4146_0100 fixed identification value
0x004  CONTROL               RW     0           [2:0] SOCKET_ID
0x008  STATUS                RO     --          [0] INIT_DONE; [13:8] TRANSIENT_USED; [21:16] TRANSIENT_ENTRIES
0x010  IRQ_STATUS            RW1C   0           [0] CORRECTED; [1] UNCORRECTABLE; [2] STRAY; [3] PROTOCOL; [4] RETIRE_FULL
0x014  IRQ_ENABLE            RW     0           the bits of IRQ_STATUS
0x020  ECC_INJECT            RW     0           [0] ARM; [1] ARRAY (0 directory, 1 RLC tags); [2] DOUBLE; [9:4] BIT_A; [17:12] BIT_B
0x024  ERROR_LOG             RO     0           [0] VALID; [1] UNCORRECTABLE; [2] ARRAY; [5:3] WAY; [12:6] SET; [22:16] SYNDROME
0x030  CORRECTED_COUNT       RO     0           [15:0] single-bit errors corrected, saturating
0x034  UNCORRECTABLE_COUNT   RO     0           [15:0] uncorrectable errors, saturating
0x038  STRAY_COUNT           RO     0           [15:0] stray responses and stray beats, saturating
0x03C  PROTOCOL_COUNT        RO     0           [15:0] malformed beats and requests from owners, saturating
0x040  NACK_COUNT            RO     0           [15:0] NACKs sent, saturating
0x050  RETIRED_0             RO     0           [0] VALID; [1] ARRAY; [4:2] WAY; [11:5] SET
0x054  RETIRED_1             RO     0           as RETIRED_0
0x058  RETIRED_2             RO     0           as RETIRED_0
0x05C  RETIRED_3             RO     0           as RETIRED_0
====== ===================== ====== =========== ===============================================================

``cfg_irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not 0. Writing 1 to
a bit of IRQ_STATUS clears it, unless its cause recurs in the same cycle.
SOCKET_ID must be written before traffic starts and not changed while lines
are cached.

6.2 Allocation and replacement
------------------------------

The directory has 128 sets of 8 ways and the RLC 128 sets of 2 ways, both
indexed by ``PA[16:10]`` and tagged with ``PA[45:17]``. A request whose tag
matches a usable way hits that way, in state I too. Only a request that hits
no way allocates one. A miss takes the
lowest way whose entry is I (directory) or an unlocked GI with an empty
mask (RLC). Otherwise the directory takes the way named by the set's
round-robin pointer, stepping past locked and retired ways, and the RLC the
least recently used unlocked way that is neither LI nor LV with local
sharers (section 4.5). When only such ways are unlocked, the least recently
used of them is called back. The pointer
steps on every eviction and then names the way after the victim. The RLC's
use bit of a set names the way that a cluster request hit or allocated last;
write-backs and interventions do not change it.
A core reset sets every round-robin pointer to way 0 and every use bit to 0
(way 0 used last). A request that the slice answers with NACK at once changes
no use bit.

6.3 Error correction and retirement
-----------------------------------

Every directory and RLC tag entry is stored with a (64,57) SEC-DED code.
Every packet that enters the pipeline, a response too, checks the ways of the array that serves its line (the directory
for a home line, the RLC tags for a remote one). A single-bit error is
corrected on every read that finds it, counted in CORRECTED_COUNT at each
such read, logged in ERROR_LOG and raises CORRECTED. The corrected entry is
written back in the same cycle when the request writes no way of that
array; otherwise it stays in the array, and a later read counts it again.
When several ways of one read have errors, the lowest way is logged and
counted. Only that way is written back or retired by that read. A double-bit
error makes the way unusable: it never hits and is
never allocated. Its set and way are entered in the first free RETIRED
register, counted in UNCORRECTABLE_COUNT, logged, and raise UNCORRECTABLE.
When the four registers are full a further retirement raises RETIRE_FULL and
the way is excluded only while its error is seen on reading; each such read
counts it in UNCORRECTABLE_COUNT and raises RETIRE_FULL again. ERROR_LOG's
SYNDROME holds the seven syndrome bits as the specification defines them. A set with a
retired way works on with its remaining ways, and allocates with the
``inexact`` flag (section 4.1).

A set has no usable way when each of its ways is retired or shows an
uncorrectable error on the read. A miss in such a set takes no way, writes
no entry and is not refused for that reason. It still needs a transient
entry, which locks the line while the transaction is open, and room on
``link_out`` as section 4.4 gives. No entry can name the holder of an
exclusive copy after its transaction, so such a copy is brought back
within the transaction that granted it, by the requester's own answer.

At the home a RD gets INTS to every cluster and every other socket but the
requester, counted. No answer carries the line, so the home sends MRD at
the last answer and DATA from the MDATA. A RDX, or an UPG served as one,
gets INV to every cluster and every other socket, the requester included,
counted. When every answer but the requester's is in, the home sends MRD
and then DATAX from the MDATA, and the transient entry names the requester
as the owner from then on. The requester's answer ends the transaction. Its
IDATA carries the line and is written to memory with MWR, and an IACK
leaves memory current. A WB from the requester after its DATAX and before
its answer is the owner's WB under the lock (section 4.4), and the IDATA
after it carries nothing. Every other WB to the line is acknowledged and
discarded (section 4.3).

At the RLC a RD goes to the home, and the home's DATA goes on to ``c``
without being kept, so the line stays NOTIN. A RDX, or an UPG served as
one, sends RDX to the home and INV to every local cluster, ``c`` included,
all counted. When the home's answer and every cluster's answer but that of
``c`` are in, ``c`` gets DATAX with the home's line, or NACK if the home
answered NACK. A line from the home that comes while cluster answers are
still out waits in the set's RLC data, in the way that the read's slot
names (below). From the DATAX on, the
transient entry names ``c`` as the owner. The IDATA of ``c`` is sent to the
home as a WB on ``link_out``, the home's ACK is counted, and the line ends
NOTIN. An IACK from ``c`` ends the transaction with nothing written back.
An intervention from the home on the line while it is locked is held and
carried out at NOTIN when the transaction ends. The home takes the WB under
its own lock, because this socket is the owner that it names.

The RLC serves at most two exclusive reads without a way at once, and
answers a third with NACK. Each read takes one of two slots, and the slot's
number is the RLC data way that holds its line, so two such reads in one
set use different ways. A read is taken only with room for two packets in
the ``link_out`` request queue, and it holds one header of that queue from
its start until its WB is queued, or until it ends without one, so that the
WB never waits for room (section 4.4).

Such a read is also answered with NACK while the transient table holds
another remote line of its set whose transaction can still read one of the
set's RLC data ways: one that holds a way of the set, a call-back, or an
eviction whose WB reads its victim's way, which counts until the eviction
ends. Such a transaction took its way before the set lost its last usable
way, and the home's line parked for the new read would overwrite the data
that it reads. A read passed on to the home without a way, an intervention
at NOTIN, another exclusive read without a way and the held intervention
that one carries out at NOTIN read no way of the set and do not refuse it.
A transaction that ends up to two cycles before the read reaches the state
decoder can still refuse it. No newer transaction of the set can take a
way, so the read is served once the older ones have ended.

ECC_INJECT tests this path. With ARM set, the next entry written to the
array chosen by ARRAY, by a request or a response (not a corrected entry
written back), is stored with codeword bit BIT_A
inverted, and bit BIT_B as well when DOUBLE is set. ARM then clears. The
error is seen by later reads of that way of the array, not by a request
that takes the entry from the bypass.

An uncorrectable error loses the state of the line whose entry it was. The
slice signals it and carries on. It does not recover the line's copies; that
is left to system software. A later inexact entry for the line reaches
every copy, so that a new owner is the only one, but the IDATA and the WB
of a dirty copy that the lost entry named are dropped (sections 4.3 and
4.4), since no entry names its holder. A transaction whose line's
entry takes an uncorrectable error while it is open ends without storing
the line's state, and a way that no RETIRED register holds keeps its error.
At the RLC such a transaction still sends the line that it owes from the
RLC data of its way.

7 Resets
========

7.1 Core reset
--------------

``rst_n`` low resets the pipeline, the transient table, the input and output
queues and the configuration registers. Both its edges pass a two-stage
synchronizer in ``cfg_clk`` and then one ``clk`` register, so the clocks
must run while it is low: it takes effect in the core within five ``clk``
cycles after it falls, one ``clk`` cycle after the configuration slave has
stopped taking accesses, and must stay low for at least eight ``clk``
cycles. When ``rst_n`` is released, the slice writes every directory and RLC tag entry to I and GI (128 cycles).
STATUS.INIT_DONE is then set. Every ``ready`` of the data inputs, and
``cfg_awready``, ``cfg_wready`` and ``cfg_arready``, is low from the first ``clk`` edge at
which the synchronized reset is active until initialization ends, so no beat
and no configuration access is accepted while the logic behind it is in reset.
Every ``valid`` of the data outputs is low during the same time, except on
an output whose packet is open, that is, whose beat 0 has moved and whose
beat 1 has not. That output keeps offering the packet's beat 1, with the
class and header of beat 0 and bytes 32 to 63 of the packet's own line,
until it moves, also during initialization if the receiver holds ``ready``
low. A beat 0 that has not moved when the reset takes effect is withdrawn,
and its packet is not sent. The beat after a moved beat 0 is therefore its
beat 1 across a core reset too (section 2.2), and every packet carries its
whole line. For this a packet that forwards a line received on a data input
offers its beat 0 only once beat 1 of that line has moved in. An open packet
is dropped only when ``rst_n`` and ``cfg_rst_n`` are low together.

A core reset alone loses the directory and every open transaction. It is
legal only together with a reset or flush of every agent that can hold lines
of this home or of this RLC, so no cluster or socket answers a transaction
opened before it. The memory is not reset and answers every MRD. A beat 1
that arrives after the reset without its beat 0 is discarded as a stray
beat, and an MDATA that answers an MRD sent before the reset is discarded as
a stray response by its reset epoch, as given below. A configuration access
that the slave has taken and not yet answered when the reset reaches the slave (one ``clk`` cycle before the
core) completes with SLVERR. An access whose handshake is at the ``cfg_clk``
edge at which the reset reaches the slave counts as taken before it and
completes with SLVERR. An access is answered at the edge that raises
``cfg_bvalid`` or ``cfg_rvalid``, not at the handshake. A response raised
at or before the ``cfg_clk`` edge at which the reset reaches the slave keeps
its OKAY, and a read its data, until the master takes it, because AXI4-Lite
holds a response stable while its valid is high.

The slice keeps a two-bit reset epoch. It steps by one, modulo 4, in the
first ``clk`` cycle in which a core reset takes effect, and keeps its value
through the reset. It is 0 after ``rst_n`` and ``cfg_rst_n`` have been low
together, and a configuration reset alone leaves it unchanged. Every MRD and
MWR carries in ``req_tag[7:6]`` the epoch in which the slice made it.

An MDATA whose ``req_tag[7:6]`` differs from the current epoch answers no
transaction. Both its beats are taken and discarded, and it is counted once
in STRAY_COUNT (IRQ cause STRAY). This holds even when a read sent after the
reset has locked the same line again and waits for memory data, so that read
completes only with the MDATA that echoes its own MRD. An MDATA whose epoch
matches is taken by the transaction that holds its line locked (section 4.4).

The epoch tells apart the reads of the last four reset periods. The memory
must therefore deliver the MDATA of an MRD before the fourth core reset
that follows the MRD takes effect, and before ``rst_n`` and ``cfg_rst_n``
are next low together. An MDATA delivered later is taken as current.

7.2 Configuration reset
-----------------------

``cfg_rst_n`` is the ARESETn of the AXI4-Lite link and must be asserted
together with the reset of the AXI4-Lite master. It is synchronized in two
stages in ``cfg_clk``, so ``cfg_awready``, ``cfg_wready`` and ``cfg_arready``
fall at the second ``cfg_clk`` edge after it falls and stay low until the
second edge after it rises. ``cfg_rst_n`` must stay low for at least two
``cfg_clk`` cycles. While it is low the slave is idle, and
``cfg_bvalid`` and ``cfg_rvalid`` are low. A configuration reset alone
discards the transaction in flight. The core keeps its registers and its
traffic. A configuration reset does not change ``cfg_irq``.

``cfg_bvalid`` and ``cfg_rvalid`` fall as soon as ``cfg_rst_n`` does,
without waiting for a ``cfg_clk`` edge, and no response to an access taken
before the reset is offered after it.

7.3 Scan
--------

In scan shift (``test_mode`` = 1, ``scan_en`` = 1) the sixteen chains shift
from ``scan_in[k]`` to ``scan_out[k]`` on ``clk`` (chains 0 to 14) and on
``cfg_clk`` (chain 15). The chains are stitched after placement, so their
lengths are given by the implementation notes and not here.
