==================================================================
H0 to H3: port fences and a sparser M6 grid at the data row
==================================================================

The overflow next to the RLC data macros (G0 to G4) was traced to line data
crossing the row on M6, and two remedies were left untried: fences that keep
each port's line buffers and egress queue in its own band of the region
table, and fewer M6 straps. Both were run to global routing on the RTL of
a9dc7b2 with 4 threads, each from a clean change of the flow at 94257de,
and a control run (H0) with the flow unchanged. Neither remedy lowered the
overflow against the control, so the flow is unchanged.

1 Baseline
==========

R12 reported 1,589 tracks of overflow, but it was synthesized before the
protocol changes of a9dc7b2 (its copy of transient_pkg.sv lacks
``any_owner``). On the current RTL the same flow gives 779 tracks with 4
threads (H0) and 848 in R13, which routed without faults. The trials below
are judged against H0.

2 Fences
========

H1 fenced the line buffers of the link and mesh ingress ports
(``u_ingress_link.g_line*``, ``u_ingress_mesh.g_line*``) and the egress
queues (``u_egress_link.g_queue*``, ``u_egress_mesh.g_queue*``) as exclusive
regions, each sized for its registers at 55% and kept 6 um from the macro
halos. The placed wire length rose from 1.18 to 2.06 m and global routing
stopped with 260,121 tracks of overflow. The registers are the
only cells that keep their unit's name after synthesis, and their outputs
meet in one line select that synthesis has merged across the three ports::

    OA332x1_ASAP7_75t_R _146381_ A2,A3: u_ingress_mesh.g_line  B2,B3: u_ingress_link.g_line[0]
    OA332x1_ASAP7_75t_R _150963_ C1:    u_ingress_mesh.g_line  B2,B3: u_ingress_mem.g_line[5]

The select's gates therefore lie between the bands, and each of the 3,072
buffer bits of a fenced port runs to them. The placer had spread the line
buffers of every port over all bands for the same reason, so a fence on
them works against the netlist.

H2 fenced only the two egress queues, with the gates that only their own
registers drive (six levels, nets of more than eight loads passed over),
which kept the wire length at 1.21 m. The link queue was placed in the
west band beside D0, the mesh queue under the notch, where in R12 most
registers of the link egress port had been placed under the notch and a
third of the mesh egress port in the memory band. The overflow rose to
2,955 tracks, most of it over and under the data row. Fewer nets crossed D0
at the clock tree than in R12 (213 against 442), but no fewer crossed D3
(556 against 524), and the cause was not traced further.

3 M6 straps
===========

H3 doubled the pitch of the core's M6 strap pairs from 5.4 um to 10.8 um,
which gave M6 8.8% more capacity everywhere (736,693 to 801,795 tracks).
The total overflow was 786 tracks against 779 for H0. M6 overflowed more
(465 against 349), and M4 and M2 less, so the router used the new tracks
for other wires without relief where it was crowded. H3 was taken through
detailed routing: 33 faults were left after the router's passes and the
flow's ECO round cleared them, as in R12 (47) and R13 (45).

The static drop was compared with the flow's own analysis on the clock-tree
database of H3, with the grid built both ways on the same placement, at the
slow corner and 0.7 V, macros at 3 mW and 6 mW and vectorless activity for
the logic (154 mW in all). The sparser grid raised the worst drop from
3.69% to 4.45% on VDD and from 3.91% to 4.36% on VSS. That analysis takes
the flow's default sources, which are sparser than the M9 pins that
sign-off feeds, so its absolute figures are far above sign-off's 0.86% and
0.65% for R9 and serve only as a ratio. Scaled by it, the drop would be
about 1.0% and 0.7%. This is an estimate, and the sign-off IR check was not
run.

4 Results
=========

The table below gives the flow's figures for each run. Setup is the worst
slack at SS, hold the worst over SS and FF, both in ps. The overflow is
that of the first global route, then after the repairs at that stage. SLVT
and area are counted on the global-route database without taps.

===== ===================== ========= ========= ========= ========= ========= ========= ====== =========== ==========
Run   Change                Setup,    Hold,     Setup,    Hold,     Overflow  After     SLVT   Area (um2)  HPWL (m)
                            tree      tree      global rt global rt           repair
===== ===================== ========= ========= ========= ========= ========= ========= ====== =========== ==========
R12   RTL before a9dc7b2    +0.3      +10.1     +0.7      +10.3     1,589     1,584     n/a    n/a         1.18
R13   none, 6 threads       +18.7     +10.0     +25.9     +10.1     848       n/a       n/a    n/a         1.20
H0    none (control)        +10.6     +10.0     +23.0     +10.5     779       682       9.9%   21,081      1.18
H1    buffer, queue fences  +10.6     +10.0     failed    failed    260,121   not run   n/a    n/a         2.06
H2    egress queue fences   +1.1      +10.0     +15.3     +10.0     2,955     1,861     9.8%   21,472      1.21
H3    M6 pitch 10.8 um      +17.0     +9.4      +18.5     +10.2     786       662       9.5%   21,091      1.18
===== ===================== ========= ========= ========= ========= ========= ========= ====== =========== ==========

The next table splits the first-route overflow by layer and region, in
tracks, with the regions of the earlier record (the data row spans x 40.9
to 137.8 um and y 110.8 to 194.8 um).

========================================== ====== ====== ====== ======
Region                                     R12    H0     H2     H3
========================================== ====== ====== ====== ======
North strip                                212    51     252    16
Beside and over the data macros            887    284    1,459  376
30 um under the data row                   402    343    1,083  320
Directory row                              70     66     10     59
Elsewhere                                  18     35     151    15
Total                                      1,589  779    2,955  786
M2 / M4 / M6                               175 /  135 /  363 /  84 /
                                           345 /  273 /  751 /  203 /
                                           1,046  349    1,772  465
========================================== ====== ====== ====== ======

The regions of H3 and H0 differ by up to 92 tracks, near the 60 tracks by
which one run resolves a region, and the totals by 7, so H3 shows no gain.
check-floorplan passed on H3.

5 Not done
==========

No trial was signed off, and only H3 was routed in detail. Fences on the
line buffers could work only if each port's line select were kept apart in
synthesis, so that 256 bits instead of 3,072 leave each band. That changes
the netlist and was not tried. Sparser M6 only over the data macros was not
run, because the sparser grid over the whole core gave no gain.
