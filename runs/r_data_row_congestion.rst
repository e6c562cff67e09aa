==============================================================
G0 to G4: global-route overflow around the RLC data macros
==============================================================

Revision A routes without router faults, but global routing ends with 439
tracks of overflow next to the four RLC data macros, and the detailed router
has to resolve it. Revision B puts the same macros at about 55%
utilization, so the cause was looked for in the congestion report of the
routed revision A database (G0) and four floorplan trials were run through
global routing. All runs used the RTL and flow of 818cae6 with 4 threads;
each trial changed one setting on the working tree, and each change was
taken back. No trial lowered the overflow, so the flow is unchanged.

1 Cause
=======

The overflow of G0 is almost all horizontal (433 of 439 tracks), on M6,
M4 and M2, as the global router's summary shows::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              841466        310302           36.88%             1 /  0 / 49
    M4             1007808        566254           56.19%             2 /  0 / 164
    M6              736693        465880           63.24%             1 /  0 / 220

Every overflowing gcell edge still has free tracks, since the capacity is
counted after the 25% adjustment. The overflow lies in a ring round the
data row (section 2), and the tightest area, (55.9, 197.2) to
(58.1, 199.5) um at the north end of channel 1, is asked for 110% of what
it can hold.

The data macros block M1 to M4, so a wire crosses the 97 um wide row only
on M6, which is derated to about 890 tracks over the 84 um height. Over D0
and D3 the global routes use 41 to 66 M6 tracks in each 6 um of height,
against about 64 after derating. Each of the two outer macros is crossed by
669 nets:

- over D0, 260 nets between cells in channel 1 and the west band, 60 nets
  from macro pins to cells in the west band (most of them write data) and
  about 120 clock nets
- over D3, 191 nets between channel 2 and the mesh input band, 88 nets from
  macro pins to that band, 116 nets of mesh ports and about 120 clock nets

These nets carry the line data of all three ports. Each pair's channel
joins the macro pins to the fill multiplexer and to the egress read selects,
and the placer spreads the line buffers and egress queues of every port
over both sides of the row (mesh egress buffers sit in the west band, link
line buffers in the mesh input band). What M6 cannot carry goes round the
ends of the row: through the 8 um strip of rows north of it and along its
south edge, where the channel mouths also turn their wires.

The channel interiors show no overflow, their rows are 58% full after
placement (the target is 62%) and 65% behind the tree, and the pin faces
overflow only where M6 over the macro edge is full, so channel width, halo
and pin access were not found to cause it. Several of the worst gcell
columns (x 49.6, 98.0 and 103.7 um) hold a strap pair of the core grid's M5,
whose via stacks down to the followpins take M2 and M4 tracks.

2 Trials
========

Each trial removed the congestion at the place it aimed at and moved the
traffic to another place, as the table below shows.

==== ================================================================ ============ ==============
Run  Change                                                           Overflow     After repair
==== ================================================================ ============ ==============
G0   none (the routed revision A, built again here with 4 threads)    439          400
G1   soft placement blockage over the rows north of the data row      1,655        1,550
G2   data row 16 um below the core's north edge instead of 8 um       778          707
G3   soft placement blockages over the two data channels              748          621
G4   data channels 20 um wide instead of 14 um                        502          376
==== ================================================================ ============ ==============

The next table gives the first-route overflow of each run by region, in
tracks. The north strip is the rows between the data row and the north
core edge; the next region spans the height of the data row, from 2 um west
of D0 to 2 um east of D3.

========================================== ====== ====== ====== ====== ======
Region                                     G0     G1     G2     G3     G4
========================================== ====== ====== ====== ====== ======
North strip                                116    0      9      72     116
Beside and over the data macros            111    769    260    62     65
30 um under the data row                   132    822    485    390    277
Directory row                              69     5      14     134    15
Elsewhere                                  11     59     10     90     29
Total                                      439    1,655  778    748    502
M2 / M4 / M6                               49 /   241 /  113 /  137 /  122 /
                                           164 /  433 /  289 /  354 /  285 /
                                           220    970    362    251    93
Total wire length (mm)                     1,863  1,895  1,821  1,835  1,814
========================================== ====== ====== ====== ====== ======

G1 was first judged on a global route of the placed design, where the
blockage lowered the overflow from 314 to 248 tracks. Behind the clock tree
it became 1,655. The cells that had filled the north strip had joined the
mesh input band to channel 2 round the top of D3, and without them those
wires crossed D3 on M6, where 970 tracks overflowed. The strip is therefore
a useful path, and G2 widened it instead. That emptied the strip, but the
pipeline band below the row lost 8 um and took the traffic. G3 kept logic
out of the channels, so that only the pin wires would pass the mouths; the
overflow then moved below the row. G4 gave the gates beside the pins more
room and came closest. Overflow over the macros fell from 111 to 65 tracks,
on M6 from 220 to 93, and the wire length by 2.7%, but 145 more tracks
overflowed under the row, so the first-route total rose by 63. It is not
proposed as a fix on that showing.

In G0 the first setup repair after the tree met timing (+12 ps). In every
trial it ended between -2 and -64 ps and a second pass was needed, so the
repair inserted other buffers, which moves overflow too. The directory row
was the same in all runs, yet its overflow ranged from 5 to 134 tracks, so
one run resolves a region to about 60 tracks.

3 Timing
========

The figures below come from the global-route and clock-tree databases of
each run, with both corners in one session and wires estimated from the
global routes or the placement. G1's databases were overwritten before
they were timed, so its figures are the flow's own at the end of each
stage. Setup is at SS and hold at SS and FF, in ps; SLVT is the share of
the cells at global route.

===== ============ =============== ============ =============== ======= ===========
Run   Setup, tree  Hold SS/FF,     Setup,       Hold SS/FF,     SLVT    Area (um2)
                   tree            global route global route
===== ============ =============== ============ =============== ======= ===========
G0    +7.9         +20.0 / +10.0   +1.8         +27.0 / +10.1   9.8%    20,716
G1    +3.0         +8.9 (both)     +4.8         +10.2 (both)    n/a     not kept
G2    +3.5         +17.6 / +8.7    +21.2        +26.7 / +10.4   9.3%    not kept
G3    +3.3         +15.5 / +10.1   +10.5        +22.7 / +10.0   9.6%    not kept
G4    +4.5         +14.7 / +10.0   +12.2        +24.3 / +10.0   9.1%    20,789
===== ============ =============== ============ =============== ======= ===========

4 Not done
==========

No trial reached detailed routing, so their router fault counts are
unknown, and none was signed off. Revision B was not run. Two remedies
were not tried. Placement regions could keep each port's line buffers and
queues in its own band, as the region table of the specification intends,
so that line data crosses the row only once. Fewer M6 straps over the data
macros would give M6 up to a tenth more tracks there, at a cost in IR drop
that sign-off would have to show.
