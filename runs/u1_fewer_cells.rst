==================================================================
U1: fewer cells for the starting utilization
==================================================================

Revision A started at 55.6% of its placeable area in R22 (611b291), against
the specification's 52% and the floorplan check's 2 points either way. The
outline is fixed by the locked limits, so the scan netlist had to lose
about 4% of its cell area. The aim was 53.5% or less for revision A, which
puts revision B near 57% against its own 57.3%. Each step below was run
through synthesis and placement with ``make check-floorplan`` in an empty
build folder, and through the twelve testbench runs of ``make bench``
(Verilator, 4 threads).

1 Cause
=======

The repairs after 2dec67d added cells after the outline was fixed. The
registers of 611b291 are mostly line storage: 9,216 in the line buffers of
the three inputs, 2,618 in each of the ``mesh_out`` and ``link_out``
queues, 808 in the header queues of each input and 768 in each output's
RLC flit buffer. Sizes were checked against the loop that each covers. Two
of them were larger than their function needs, and only at the memory
port, which carries MDATA in and MRD and MWR out:

- the memory input kept a sixth line slot for responses, although it takes
  no requests, and a request header queue that can take no legal header
- the memory output kept an RLC flit buffer, its read-ahead state and a
  fill order in each queue entry, although it never sends a line from the
  RLC data

The input header queues held one header more than the ready loop needs
(specification, section 3.3). The output request queues of 14 headers and
the RLC flit buffers of three flits are set by their loops and were left.

2 Steps
=======

The table below gives synthesis and the floorplan check for each commit.
Area is that of synthesis, with the 14 macros (8,255.6 um²).

========= ================================== ======== ========= ========== ========== ==========
Step      Commit                             Cells    Registers Area (um²) Starting   With
                                                                           utilization inserted
========= ================================== ======== ========= ========== ========== ==========
U0        1bb5514 (RTL of 611b291)           103,317  29,725    25,434.7   55.6%      60.1%
U1        234eedf, memory port's unused      104,926  29,316    25,500.8   55.6%      60.0%
          storage
U2        49a1adb, five lines at ``mem_in``  103,341  28,797    25,216.4   54.8%      59.1%
U3        a45a979, three headers a class     104,333  28,422    25,061.0   54.3%      58.6%
U4        ae72475 with synthesis at high     98,280   28,422    24,741.5   53.3%      57.5%
          effort (d5d852e)
========= ================================== ======== ========= ========== ========== ==========

The floorplan check of U4 printed::

    FAIL  utilization  53.3 % starting, 57.5 % with inserted cells (target 52.0 % +- 2),
          placeable 34599 um2 (passes, but signoff/pending lists it as a miss)
    PASS  scan_flops   28416 scan flops on scan_en, 6 synchronizer flops left plain

so the miss was taken out of ``signoff/pending``. Revision B's strip takes
6.12% of the placeable area, which puts it at about 56.8% against its own
57.3%.

U1 removed 409 registers, yet the cell count rose by 1,609, because any
change of the text draws the netlist anew and moves it by about 2%. The
flit buffer of the memory output had already been removed by synthesis as
constant. U2 and U3 removed what their registers held. U4 changed no RTL.
At high effort synthesis also builds at medium and keeps the better, and
its timing-driven placement reached a worst slack of -52 ps (2.7 ns total)
against -149 ps (33.8 ns total) for U3.

Every step kept the testbench's figures: request rate 100%, mixed request
rate 100%, line rate 100% on every port (``mem_in`` 24 flits in 24 cycles
with five lines) and hit latency 9 cycles. The memory round trip of the
mixed workload fell from 38 to 35 cycles with U3. All twelve runs passed
on U1, U2, U3 and on the RTL of ae72475.

3 Not tried
===========

- The ``mesh_out`` and ``link_out`` request queues. Their 14 headers are
  the reservations of seven requests in flight at one request per cycle,
  so a smaller depth lowers the request rate. Returning unused room before
  S6 would shorten the loop, but that lies in the pipeline.
- The RLC fill select of the memory input. Fills never come from
  ``mem_in`` under the agent rules, but an MDATA with a remote address can
  still reach the RLC side of the pipeline, so the select stays until the
  pipeline refuses such an MDATA.
- The RLC flit buffers of ``mesh_out`` and ``link_out``. A line is asked
  for two cycles before its pins' ready is known, so three flits are
  needed to keep lines back to back through a stall.
- Synthesis with registers free to merge. Sign-off's RTL check needs them
  paired one to one with the RTL.

No layout beyond placement, sign-off run or equivalence check was made on
these commits. The routed figures of the README and of the specification,
section 8.4, are still those of R22 and B17.
