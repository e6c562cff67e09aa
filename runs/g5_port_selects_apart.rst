==================================================================
G5: line selects of the ports kept apart in synthesis
==================================================================

Global routing of revision A ends with overflow round the RLC data row
(735 tracks in R15), and fences on the line buffers failed in H1 because
synthesis had merged the line selects of the three input ports. This trial
kept each input port apart in synthesis and then fenced the ports in the
bands of their own pins. All runs went to global routing with 4 threads on
the RTL and flow of a3bbc0b. The control G5a reproduced R15 exactly (735
tracks, +3.1 ps after the tree). No run lowered the overflow with setup
met, so the flow is unchanged and no run was routed in detail.

1 Cause of the shared gates
===========================

In the netlist of a3bbc0b, 6,479 gates take line buffer bits of two or
three input ports straight from the registers, most of them OA332x1
(6,118) and OA222x2 (281). Synthesis decoded port, slot and beat of each
reader into one set of selects and built every output bit of the egress
and fill selects as a product of such sums, for example::

    OA332x1_ASAP7_75t_R _121397_  A2,A3: u_ingress_link.g_line[0].flit1[0]
                                  B2,B3: u_ingress_mesh.g_line[0].flit1[0]
                                  C2:    u_ingress_mesh.g_line[1].flit1[0]

No net therefore carries the 256-bit read data of one port, and 8,592 of
the 9,216 buffer bits drive a shared gate directly. Between 4,420 and
4,929 nets leave the logic of each port, so a fence on one port's buffers
cuts thousands of wires, as H1 found.

With ``ingress_port`` kept apart, no gate takes bits of two ports. Each
port's logic has 1,024 outputs (four readers of 256 bits), the memory port
768 since its own output port never reads it. Sharing starts only in the
source select of each output port, which is where the RTL puts it.

2 Change
========

For the trial, synthesis kept named modules apart and wrote the netlist
flat with the instance path on every cell of a kept module, and the
floorplan held port instances to regions, each
an inclusive region in the band of the port's pins, grown into the middle
band until the port's cells fill 60% of it. The regions and their fill at
the floorplan are listed below.

================ ================================== =========== ============= ===========
Region           Instances                          Cells       Cells (um2)   Rows (um2)
================ ================================== =========== ============= ===========
link_ports       both link ports                    25,087      4,989         8,314
mesh_input       mesh input port                    12,696      2,617         5,680
mesh_output      mesh output port                   10,040      2,054         6,170
memory_ports     both memory ports                  15,866      3,365         4,938
link_output      link output port                   11,075      2,321         5,681
================ ================================== =========== ============= ===========

G5b to G5f built each kept instance in the context of the whole design
with all the ports of its text. That kept 624 header queue bits of the
input ports and 24 bits of the packet generator that nothing reads. G5g
keeps only the borders, so unread outputs go as in a flat run. The size of
each netlist is given below. The utilization is the floorplan check's
starting figure on the placed design, against the specification's 52%
plus or minus 2.

=========== ============================== ========= ========== =========== ================
Netlist     Kept apart                     Cells     Registers  Area (um2)  Utilization
=========== ============================== ========= ========== =========== ================
G5a         none                           98,243    28,865     24,678      53.3% (pass)
G5b to G5e  input and output ports         106,465   29,513     25,601      54.6% (fail)
G5f         input ports                    106,488   29,513     25,664      54.7% (fail)
G5g         input ports, unread outputs go 108,236   28,865     25,386      55.2% (fail)
=========== ============================== ========= ========== =========== ================

The placed netlist of G5g was proved equal to the RTL by the flow's
equivalence check. The other checks of ``make check-floorplan`` passed on
G5g, but utilization fails on every netlist that keeps the ports apart.

3 Results
=========

The first table gives each run's figures. Setup and hold after the tree
are the flow's own, at SS and at both corners, in ps. Those at global
route were timed on the global-route database with wires from the guides.
SLVT and area are counted there without taps.

===== ======================== ======== ========= ======= ====== ======= ======= ====== ==========
Run   Change                   Overflow After     Wire    Setup  Hold    Setup   SLVT   Area
                                        repair    (m)     tree   tree    glob rt        (um2)
===== ======================== ======== ========= ======= ====== ======= ======= ====== ==========
G5a   none (control, as R15)   735      662       1.885   +3.1   +10.0   -4.5    9.8%   20,911
G5b   ports apart              756      750       1.783   -69.7  +10.0   -80.6   8.5%   21,494
G5c   G5b, link and mesh       21,759   19,816    2.266   -243.0 +1.8    -272.6  11.9%  21,848
      regions
G5d   G5c, memory region       72,640   stopped   2.510   -137.3 +3.0    n/a     n/a    n/a
G5e   G5b, link output region  3,710    3,155     1.920   -12.9  +10.1   -118.8  10.6%  21,553
G5f   input ports apart        567      429       1.787   -21.7  +10.0   -8.5    9.6%   21,454
G5g   G5f, unread outputs go   845      709       1.781   +3.2   +10.0   +10.1   8.7%   21,688
===== ======================== ======== ========= ======= ====== ======= ======= ====== ==========

The next table splits the first-route overflow by region and layer, in
tracks, with the regions of the earlier records (the data row spans x 40.9
to 137.8 um and y 110.8 to 194.8 um). For G5c and G5d the congestion report
lists 17,849 and 54,259 tracks, less than the router's totals.

=============================== ====== ====== ====== ====== ====== ====== ======
Region                          G5a    G5b    G5c    G5d    G5e    G5f    G5g
=============================== ====== ====== ====== ====== ====== ====== ======
North strip                     89     99     506    85     632    33     51
Beside and over the data macros 187    349    936    1,001  1,906  175    322
30 um under the data row        377    203    2,714  1,799  863    259    284
Directory row                   8      18     4,763  26,352 76     34     63
Elsewhere                       74     87     8,930  25,022 233    66     125
M2                              127    101    3,430  14,310 446    86     85
M4                              325    231    5,685  16,422 818    235    316
M6                              280    415    11,309 28,700 2,273  244    435
=============================== ====== ====== ====== ====== ====== ====== ======

The summary of G5g's first global route reads::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              839799        284598           33.89%             2 /  0 / 85
    M4             1007808        543570           53.94%             2 /  0 / 316
    M6              736693        456570           61.98%             2 /  0 / 435

4 Diagnosis
===========

Kept apart, the input ports shorten the wires by 5.5% (1.885 to 1.781 m in
G5g), but the overflow does not follow. G5b, G5f and G5g, three netlists
that differ only in how the kept instances were built, gave 756, 567 and
845 tracks against 735. The nets that cross the outer data macros on M6 in
the final guides did not change either (D0 833 in G5a, 818 in G5f and 849
in G5g, D3 764, 791 and 821, about 135 of them clock nets). Of the nets
over D0 in G5g that the placed netlist holds, about 125 reach the data
macros' pins, 100 the registers of the link output port and 86 those of
the mesh output port, and 160 join only cells of the flat logic (pipeline,
output port selects and RLC control). Those of the three input ports are
48, 32 and 10. The merged selects were therefore not what crowds M6 over
the row. Data of the RLC macros, the output ports' inputs and the pipeline
cross it whether or not the input ports' selects are shared.

The regions made it worse in every form. Unfenced, the placer wraps the
line buffers of all three input ports round the data row, where the fill
path and all three output ports can reach them. G5c took the west and east
strips from the memory ports, which moved into the data row and the north
strip, and their line data then crossed the middle band and the directory
row to the south pins. G5d gave the memory ports the band under the
directory row, which holds their cells at 68%, and every line between them
and the data row crossed the directory row, so global routing stopped with
congestion. G5e held only the link output port next to its pins, and its
line inputs from the mesh port and the data macros crossed the row on M6.

The regions also cost timing. An output port reads a line in one cycle
from its queue head, through the select of the input port that holds the
line and back, so a path of G5b runs from ``u_egress_mesh.g_queue`` through
gates of ``u_ingress_link`` and ``u_ingress_mem`` to
``u_egress_mesh.out_flit``. Holding the ports apart stretches that round
trip. Unfenced, the link output port was placed mostly under the notch in
every run (37% to 53% of its registers), 200 um from its pins, and in G5b
and G5f most failing ends ran from ``link_out_ready`` into it (388 of 545 and 196
of 214). G5g met setup after the tree on the same placement pattern, so
that path is not caused by the change, but it has little margin in any
run.

5 Outcome
=========

Neither change is adopted. Keeping the input ports apart costs 10% more
cells and 2.9% more cell area, fails the floorplan's utilization target
and leaves the overflow within the spread of one run. Port regions raised
the overflow five to a hundred times. Both changes were taken back after
the trial, so the flow is that of a3bbc0b.

6 Not checked
=============

No run was routed in detail or signed off, since none lowered the overflow
with setup met after the tree. Revision B was not run, although a memory
region would lie in the strip that it cedes. The specification's region
table was drawn for ports of about half their present size, and a larger
outline, which could hold the bands, was not tried because the outline is
frozen. Each setting had one run, so the region figures carry the spread of
about 60 tracks that the earlier records found, and G5b to G5g show more
than that on the total. The equivalence check was run on G5g only.
