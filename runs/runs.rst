=============
Layout runs
=============

1 Runs
======

Every run that decided something is listed below, failed ones too, in one
table from the first placement to GDS. Runs P, R, G and H are revision A,
runs B revision B, made by ``make final-b`` from a copy of a routed
revision A: that of the RTL of 8c4fdb3 for B1 to B7, R15 for B8 to B13,
R16 for B14, R17 for B15 and R18 for B16. All are timed at the slow corner (SS,
0.63 V, 100 C) with 5% derate on cells and wires, 10% on the macros, and
32 ps setup uncertainty.

The table below gives each run's last stage and its figures there.

===== ========= ========== ========= ========= ========= ========= ========= ============ ================================
Run   Commit    Stage      WNS (ps)  TNS (ns)  Hold (ps) Overflow  DRC count Area (um2)   Change
===== ========= ========== ========= ========= ========= ========= ========= ============ ================================
P1    b790d07*  placement  -646.0    -855.2    -7.9      not run   not run   24,699       first placement of the full RTL
P2    ca46e2c*  placement  -642.7    -14.8     -10.2     not run   not run   20,195       narrower egress queues
P3    9e707ae   placement  -594.7    -30.3     -6.8      not run   not run   19,049       resets, outline scaled by 1.25
P4    b5d81b1   placement  -98.3     -1.4      -6.8      not run   not run   19,026       SEC-DED in S3, match at S4
P5    25531ba   placement  -65.0     -2.3      -7.9      not run   not run   19,344       answer counts off S5
P6    2030320   placement  -40.5     -0.19     -7.1      not run   not run   19,342       S1 credit check as compares
P7    818cae6   placement  -114.9    -4.71     +15.1     not run   not run   19,836       P6's flow on the RTL of 818cae6
P8a   d686b71*  placement  -189.1    -18.36    +18.9     not run   not run   19,977       queue read through (not kept)
P8b   d686b71*  placement  -196.8    -29.86    +16.4     not run   not run   20,109       queue read through (not kept)
P8c   d686b71*  placement  -115.9    -9.08     +19.3     not run   not run   20,020       queue read through (not kept)
P8    d686b71   placement  -62.6     -2.15     +19.3     not run   not run   19,996       empty queue read through
R1    9acbf14*  clock tree +4.2      0         +14.2     not run   not run   20,970       first tree, 18,355 hold cells
R2    e57335d*  routing    +5.2      0         +10.0     1,930     2,263     20,267       SDC offset, chain reorder
R3    e57335d   routing    +38.0     0         +10.0     687       808       20,429       notch pins inset
R4    29ea794*  routing    +27.8     0         +10.1     1,320     761       20,232       pin-face strips (reverted)
R5    29ea794*  GDS        +21.1     0         +10.1     463       11        20,162       upright regfile track phase
R6    012e15b*  GDS        +13.9     0         +10.1     981       11        20,750       RTL of the second review
R7    012e15b*  GDS        not kept  --        --        not kept  0         not kept     mirrored regfile phase
R9    f130524   GDS        +7.9      0         +10.0     439       0         20,753       final RTL of the first freeze
R10   928c0cc*  GDS        +7.9      0         +10.0     439       0         20,753       R9 again in a clean folder
R11   71d8fbd   GDS        +7.9      0         +10.0     439       0         20,753       R9 again on a new machine
R12   73301fc   GDS        +0.3      0         +10.1     1,589     0         20,983       line rate and core-reset fixes
R13   a9dc7b2*  GDS        +18.7     0         +10.0     848       0         21,167       protocol fixes too
R14   888972c   GDS        +6.3      0         +10.1     2,448     0         21,110       scrub bypass fix, clean clone
R15   df1148b   GDS        +3.1      0         +10.0     735       0         20,911       repair keeps the logic, clean clone
R16   7cb64fd   GDS        +1.1      0         +10.1     769       0         21,094       every port buffer kept, clean clone
R17   e9063e6   GDS        +1.1      0         +10.1     769       0         21,217       R16 repaired on its extraction
R18   73dcc11   GDS        +1.1      0         +10.1     769       0         21,217       slow registers SLVT, clean clone
G0    818cae6   global rt  +7.9      0         +10.0     439       not run   20,716       none, as R11 (control)
G1    818cae6*  global rt  +3.0      0         +8.9      1,655     not run   not kept     north strip kept free of cells
G2    818cae6*  global rt  +3.5      0         +8.7      778       not run   not kept     data row 16 um from north edge
G3    818cae6*  global rt  +3.3      0         +10.1     748       not run   not kept     data channels free of logic
G4    818cae6*  global rt  +4.5      0         +10.0     502       not run   20,789       data channels 20 um wide
H0    94257de   global rt  +23.0     0         +10.5     779       not run   21,081       none, RTL of a9dc7b2 (control)
H1    94257de*  global rt  failed    --        --        260,121   not run   not kept     line buffer and queue fences
H2    94257de*  global rt  +15.3     0         +10.0     2,955     not run   21,472       egress queue fences
H3    94257de*  routing    +18.5     0         +10.2     786       0         21,091       M6 straps at 10.8 um
G5a   a3bbc0b   global rt  +3.1      0         +10.0     735       not run   20,911       none, as R15 (control)
G5b   a3bbc0b*  global rt  -69.7     -15.87    +10.0     756       not run   21,494       input and output ports kept apart
G5c   a3bbc0b*  global rt  -243.0    -273.44   +1.8      21,759    not run   21,848       G5b, link and mesh port regions
G5d   a3bbc0b*  global rt  -137.3    -119.97   +3.0      72,640    not run   not kept     G5c, memory port region (stopped)
G5e   a3bbc0b*  global rt  -12.9     -0.15     +10.1     3,710     not run   21,553       G5b, link output port region
G5f   a3bbc0b*  global rt  -21.7     -1.41     +10.0     567       not run   21,454       input ports kept apart
G5g   a3bbc0b*  global rt  +3.2      0         +10.0     845       not run   21,688       G5f, unread outputs dropped
B1    9bc4b4f*  global rt  not timed --        --        57,051    not run   not kept     B: strip cells legalized alone
B2    9bc4b4f*  routing    not timed --        --        1,269     72        not kept     B: cells below the row placed again
B3    9bc4b4f*  routing    not timed --        --        1,457     1,518     not kept     B: cells below the row's top edge
B4    9bc4b4f   GDS        -6.5      not kept  +10.2     700       0         21,093       B: every cell but the port cells
B5    37aee92   GDS        +17.1     0         +15.0     744       0         21,177       B: repair margins 20 / 15 ps, 5% slew
B6    37aee92*  GDS        +17.1     0         +15.0     744       0         not kept     B: slew margin 20% (not kept)
B7    d285c5e   GDS        +27.4     0         +17.8     744       0         21,419       B: rounds judged on read-back SPEF
B8    a3bbc0b   GDS        -25.1     -1.0      +16.7     881       0         21,410       B7's stages on R15
B10   d0fa9a4*  GDS        -29.4     -1.1      +17.5     not kept  0         not kept     B: repair's area price lowered
B13   f6be9a2*  GDS        +20.4     0         +17.6     1,073     0         20,837       B: clock trees built again, R15
B14   f6be9a2   GDS        +21.4     0         +17.4     969       0         20,823       B: as B13, on R16
B15   e9063e6   GDS        +24.3     0         +17.5     1,235     0         21,084       B: shared routed repair, on R17
B16   73dcc11   GDS        +24.8     0         +17.7     1,078     0         20,923       B: as B15, on R18
R19   3dc7983*  GDS        -50.1     -7.63     -2.0      1,844     0         21,593       reset and protocol repairs
R20   a8b4891*  GDS        -36.7     -12.6     +5.0      641       0         22,638       every output queue 14 headers
R21   1714858*  GDS        -73.7     -29.3     +5.6      1,132     0         22,999       all repairs, routed hold guard
R22   611b291   GDS        +15.1     0         +11.4     2,103     0         21,986       ready selects and S5 recast,
                                                                                          request queues 14, others 10
B17   611b291   GDS        +46.6     0         +17.8     2,957     0         22,080       B: as B16, on R22
U0    1bb5514   placement  not kept  not kept  not kept  not run   not run   20,794       none, RTL of 611b291 (control)
U1    234eedf   placement  not kept  not kept  not kept  not run   not run   20,759       memory port's unused storage
U2    49a1adb   placement  not kept  not kept  not kept  not run   not run   20,448       five lines at ``mem_in``
U3    a45a979   placement  not kept  not kept  not kept  not run   not run   20,275       three headers a class
U4    d5d852e*  placement  not kept  not kept  not kept  not run   not run   19,894       synthesis at high effort
R23   e00fc8c   GDS        +8.1      0         +10.1     1,619     0         21,414       write-back and no-way repairs,
                                                                                          fewer input cells, high effort
B18   e00fc8c   GDS        +16.5     0         +15.0     1,875     0         21,087       B: as B17, on R23
R24   6e18421   GDS        +3.6      0         +10.1     1,592     0         21,288       R23 and the refusal of review
                                                                                          finding P1
B19   6e18421   GDS        +18.7     0         +15.0     1,215     0         21,265       B: as B18, on R24
R25   960f320   GDS        +5.9      0         +10.3     1,648     0         21,642       R24 and the refusal of a read
                                                                                          without a way narrowed
B20   960f320   GDS        +8.0      0         +15.0     2,630     0         21,330       B: as B19, on R25
===== ========= ========== ========= ========= ========= ========= ========= ============ ================================

A star marks a run made on the working tree just before that commit. The
columns are read as follows.

- Stage is the last stage the run reached. Placement runs stopped there on
  purpose, so their overflow and DRC count were not measured.
- WNS, TNS and hold of placement runs are timed with wires estimated from
  the placement and ideal clocks. Those of runs to the clock tree and
  beyond are the flow's own figures after repair at the clock tree stage,
  slow and fast corner together, with propagated clocks. The sign-off
  figures of a routed design are in its sign-off record.
- Overflow is the global router's last figure, in tracks (its first figure
  for the global-route trials G0 to G5g and H0 to H3, which changed one
  thing each on the working tree and were taken back), and DRC count the detailed
  router's faults at the end of its stage.
- Area is the standard cells' area without taps and fillers, after
  placement or at the end of the run.

P1 and P2 used the plan's outline. From P3 on, the outline is scaled by
1.25 (263.7 x 203.9 um bounding box), which puts the floorplan at 51.6%
with the scan flops in. R6 was built on the RTL of 8275a59, before the
protocol fixes of 8c4fdb3, and its sign-off run was stopped once R9
existed. R10 and R11 repeat R9 exactly (same DEF and netlist). R14 was built
in a fresh clone of 888972c by ``make signoff``, and is the layout that the
whole run ``signoff_a2`` judged. R15 is R14's RTL built in a fresh clone of
df1148b, whose repair no longer swaps pins or rebuilds logic. A fresh clone
of cf8ae2a built R15 again, with the same DEF, and its whole sign-off run
was stopped once its electrical check had failed. R16 is that RTL with
every port buffer kept, built in a fresh clone of 7cb64fd, and is the
layout that the whole run ``signoff_a3`` judged. R17, built in a fresh
clone of e9063e6, repairs R16 once more on its own extraction after
detailed routing; it reached -2.2 ps of setup there on one endpoint and
+12.4 ps of hold, against -10.1 ps and +7.7 ps before that repair. R18,
built in a fresh clone of 73dcc11, gives the registers under 5 ps of setup
slack after that repair their SLVT flavour, and is the layout that the
whole run ``signoff_a4`` judged; fresh clones of 3a48ccb and fbeee11
built it again with the same DEF and netlist, and the second is the
layout that ``signoff_ab1`` signed off. P7 places
the RTL of 818cae6 again with the flow of that commit, as the reference
for P8. P8a to P8c were placed from the working tree before d686b71, each
with a form of its egress logic that was not committed. R19 to R22 and B17
are the layouts of the RTL repaired after 2dec67d, each built from an empty
folder. R19 and R20 were built from the repair branches before main merged
them, without the unread transient field that cd78263 removed, and R20 was
routed again with the hold guard of 2807b72. R21 is the RTL of 1714858 with
that guard. R22 and B17 were each built twice, in two folders, with the
same DEF. U0 to U4 were placed only for the floorplan check, and
their area is its utilization with inserted cells times the placeable area
of 34,599 um²; their timing was not kept. R23 and B18 are the layouts of the RTL of e00fc8c,
which adds the repairs of write-backs where no entry names the owner, of
the RLC call-back and of exclusive reads at a set without a usable way to
U4's RTL, built by ``make final-b`` in the repository's own build folder.
R24 and B19 add the refusal of design review finding P1, built by ``make
final-b`` from an empty folder. The flow's figures above are those at the
clock tree; sign-off read R24 at +16.4 ps of setup and +12.8 ps of hold
(``signoff_a8``) and B19 at +46.4 ps and +17.3 ps (``signoff_b9`` and
``signoff_b10``). R25 and B20 narrow the refusal of an RLC exclusive read
without a way to transactions that can still read an RLC data way of its
set, built by ``make final-b`` from an empty folder. Sign-off read R25 at
+13.9 ps of setup and +12.7 ps of hold (``signoff_a9``) and B20 at
+38.9 ps and +17.1 ps (``signoff_b11``). The area of R25 is the flow's final report less
macros, taps and fillers, which gives B20's sign-off figure (21,330 um²)
to within 0.1 um².

2 Records
=========

The records of the deciding runs are in this folder:

- ``p1_first_placement.rst``: first placement of the full RTL
- ``p3_resets_and_outline.rst``: reset paths to the ready outputs, outline scaled
- ``p4_pipeline_stages.rst``: SEC-DED moved into S3, transient match at S4
- ``p5_answer_counts.rst``: answer counts taken off S5
- ``p6_arbiter.rst``: the S1 credit check reduced to compares
- ``p8_line_rate.rst``: the current RTL placed again (P7), an empty output
  queue read through at S8 (P8), and three equivalent forms of the egress
  logic that were not kept (P8a to P8c)
- ``cell_count.rst``: cell counts and the transient table size
- ``r_first_full_pass.rst``: runs R1 to R10, clock tree to GDS
- ``signoff_a.rst``: the whole sign-off run of R9
- ``r_data_row_congestion.rst``: overflow next to the RLC data macros traced,
  four floorplan trials to global route (G1 to G4)
- ``views_a.rst``: hand-off views of revision A and their check
- ``r_fences_and_m6.rst``: port fences and a sparser M6 grid against the
  data-row overflow (H0 to H3)
- ``g5_port_selects_apart.rst``: the input ports' line selects kept apart
  in synthesis, with and without port regions (G5a to G5g)
- ``b_strip_eco.rst``: revision B, the south strip cut off the routed
  revision A by an ECO (B1 to B16), and the whole sign-off run of B16
  (``signoff_b1``)
- ``signoff_a2.rst``: the whole sign-off run of R14, its equivalence and
  port-buffer misses, and the measurements of the constraint audit
- ``signoff_a3.rst``: the whole sign-off run of R16, and R17 and R18 judged
  by single checks
- ``signoff_a4.rst``: the whole sign-off run of R18
- ``signoff_ab1.rst``: ``make signoff`` of both revisions in one clone
  (R18 and B16), whose revision B part was cut off by a machine stop
- ``signoff_ab2.rst``: the sign-off run of R18 at the release bars, and the
  project's checks of R18 and B16
- ``signoff_b2.rst``: the sign-off run of B16 at the release bars, and a
  first try at ``-j 12`` that ran out of memory
- ``checks_repaired_rtl.rst``: log excerpts of the checks of the rebuilt
  R22 and B17 (``signoff_b4``, views, abstract trial, CI)
- ``r_repaired_rtl.rst``: layouts of the repaired RTL (R19 to R22, B17),
  and the sign-off checks of R22 and B17 (``signoff_a5``, ``signoff_b3`` to
  ``signoff_b6``)
- ``signoff_a6.rst``: the whole sign-off run of R22
- ``u1_fewer_cells.rst``: fewer cells for the starting utilization (U0 to
  U4)
- ``r_write_back_repairs.rst``: layouts of the write-back and no-way
  repairs (R23, B18, R24, B19), the stopped runs ``signoff_a7``,
  ``signoff_b7`` and ``signoff_b8``, and the project's checks of R24 and
  B19
- ``signoff_b9.rst``: the whole sign-off run of B19
- ``signoff_a8.rst``: the whole sign-off run of R24, and revision B's
  mutant check on the same testbench
- ``signoff_b10.rst``: the whole sign-off run of B19 on that testbench
- ``r_refusal_rule.rst``: layouts of the narrowed refusal (R25, B20),
  the single-check runs of R25 and the project's checks of both
- ``signoff_a9.rst``: the whole sign-off run of R25, stopped after its
  mutant check failed
- ``signoff_b11.rst``: the whole sign-off run of B20
