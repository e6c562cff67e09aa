=====================================================
P7 and P8: an empty output queue read through at S8
=====================================================

The workload run measured a line rate of 92% (``bench_line_rate_pct``) on
``mesh_in`` and ``link_in``, 48 flits in 52 cycles. Every packet was written
into its output queue and reached the output register from the queue head
a cycle later, one cycle more than S8 of the plan. An input line therefore
kept its buffer slot 10 cycles instead of 9, and the five lines that
requests may use did not cover one line every two cycles.

In commit d686b71 an empty output queue offers the packet pushed from S7 as
its head, and the packet is popped at once when the output register takes
it. The select is a registered empty flag of each queue together with the
class bits of the push registers, so the occupancy compare stays off the
path. The workload run now gives 100% on every data port and a directory
hit latency of 9 cycles.

P7 places the unchanged RTL (818cae6) with the current flow, P8 the change.
Both use the outline scaled by 1.25, four threads, and the slow corner with
wires estimated from the placement. The figures are the flow's own check of
the placed design.

==================================== ============== ==============
Figure                               P7 (818cae6)   P8 (d686b71)
==================================== ============== ==============
slow setup WNS (ps)                  -114.9         -62.6
slow setup TNS (ns)                  -4.71          -2.15
slow hold WNS (ps)                   +15.1          +19.3
fast setup WNS (ps)                  +115.5         +99.1
fast hold WNS (ps)                   -0.1           -5.0
synthesized cells                    97,494         98,361
placed cells                         116,712        117,650
utilization after placement          57.3%          57.8%
SLVT share                           7.4%           11.0%
==================================== ============== ==============

The worst path of each group that the change touches is listed below, in ps.
A push path reaches an output register only in P8, so P7's figure for it
ends at another register.

==================================== ========= =========
Worst path                           P7        P8
==================================== ========= =========
``link_out_ready`` to link registers -55.0     -62.6
link queue to link output registers  -56.7     -24.2
S7 push to link output registers     +104.0    -20.6
mesh queue to mesh output registers  +23.1     -11.1
S7 push to mesh output registers     +93.9     +8.3
memory queue to its output registers +39.1     +24.8
S7 push to memory output registers   +263.0    +10.5
link output registers to the pins    -114.9    +19.0
==================================== ========= =========

The 22 worst endpoints of P8 are link output registers, reached from
``link_out_ready`` (590 ps input delay) through the take that enables all
352 output registers. That logic did not change. The pipeline's worst
endpoint follows::

    link_out_ready[0] -> take -> u_egress_link.out_flit[109]       -62.6
    link_out_ready[0] -> take -> u_egress_link.out_header[70]      -61.5
    ...g_queue[1]...stored[15] -> head -> out_flit[123]            -24.2
    u_packet_gen.push[347] -> head -> u_egress_link.out_flit[123]  -20.6
    u_dir_pipeline.forward_alloc1[1]                               -33.5

P8 misses the placement aim of -54 ps by 8.6 ps. Three equivalent forms of
the egress logic were placed on the way and not kept: the take decoded for
both values of the pins' ready together with a queue count selected by the
pop (-189.1 ps, TNS -18.4 ns), the count select alone (-196.8 ps, TNS
-29.9 ns), and the output register enable decoded for both values of the
ready (-115.9 ps, TNS -9.1 ns). In each the worst path was again a link
output register, fed by the ready or by a select tree of more than 300 ps.
The placed WNS of this block thus moves by more than 100 ps with logic that
does not change function. In P7 and P8 the link output registers are spread
over x = 6 to 157 um, while their pins are on the west edge, so the ready's
enable tree and the register-to-pin wires are long. That placement, more
than the read through, decides whether the aim is met.

Not run: clock tree, routing and the sign-off timing of the routed design.
