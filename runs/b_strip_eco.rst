==============================================
B1 to B16: revision B as an ECO on revision A
==============================================

Revision B was made from a copy of the routed revision A of the RTL of
8c4fdb3 (``make final-b REDUCED_FROM=...``, 4 threads). B1 ran on a
rebuild of revision A from the same commit in this build folder, whose
outline figures equal the copy's. B2 to B7 ran on the copy. Every run cut
the same strip: 30 rows (8.10 um) of 34,599 um² of rows, 2,119 um² or
6.12%, with 215 taps and 7,600 cells inside it, and moved the 712 south
pins up by 8.10 um.

1 Legalization alone
====================

B1 legalized the 7,600 cells of the strip into the rows left. The 22 rows
between the new south core edge and the directory row's halo were full,
19,342 cells moved (44.8 um at most), and the rest went into the channels
of the directory row. Global routing of the 22,483 nets that had lost their
wires ended 57,051 tracks over capacity. The router found 3,667 nets that
had to leave the band below W3 to W5 (x 106.6 to 189.8 um, y 8.1 to
17.2 um) across 3,008 tracks.

With every signal wire removed, global routing still found 13% of the die
over what detailed routing can fill, worst at (193.8, 16.1) um, so the
placement itself was at fault.

2 Placing the cells again
=========================

The cells were then placed again from where they stood (incremental,
timing- and routability-driven global placement at a density of 0.70),
followed by legalization. The cells at the ports were held, because in a
trial where they were free, output buffers of ``mem_out`` moved up to
150 um away from their pins.

B2 freed only the cells below the directory row. The band then routed, but
the channel between W4 and W5 (x 158 to 172 um) was filled to 85 to 90%,
against 58 to 63% in revision A, and detailed routing left 72 faults at its
mouth, 16 of them shorts, so extraction refused the layout. B3 freed every
cell below the top of the directory row. The band was clean, but the cells
that had to leave it piled up just above the cells that were free to move,
at 77 to 93% in the middle band (50 to 63% in revision A), and detailed
routing left 1,518 faults at x 160 to 180 um, y 40 to 80 um. Trials with a
larger free zone (20 or 40 um more) moved the pile-up, at 80 to 89%, to
the new edge of the zone.

B4 places every standard cell again except the 2,265 cells at the ports.
The density around the directory row is then 55 to 74%, and 118,020
cells moved, by
11 um on average and 343 um at most. Repair at global route took 8,500 hold
buffers, because the registers moved against the clock tree, which was
kept. Detailed routing closed with no fault.

The table below compares the runs at global route (before and after the
repair there), with revision A's own global route for reference. The band
is the memory band below the directory row, x 51.1 to 213.0 um.

====== =============== ============== ============= =========== ============== ====================
Run    Cells moved     Overflow       Band          Router      Setup / hold   Result
       (most, um)      (tracks)       overflow      faults      at GRT (ps)
====== =============== ============== ============= =========== ============== ====================
A      --              400            11            0           +7.9 / +10.0   revision A, after CTS
B1     19,342 (44.8)   57,051         not judged    not run     not timed      overflow
B2     15,699 (234.2)  573 / 1,269    189 / 177     72          +11.9 / +10.5  shorts at W4/W5
B3     32,629 (240.3)  771 / 1,457    9 / 13        1,518       +18.9 / +10.6  middle band at 90%
B4     118,020 (342.9) 741 / 700      97 / 59       0           +3.0 / +10.3   routed, final
====== =============== ============== ============= =========== ============== ====================

3 Repair after routing
======================

On extracted wires B4 met setup by 63.7 ps and missed hold by 49.5 ps.
The hold repair added 188 buffers, after which setup missed by 41.9 ps, and
the setup repair of the second round resized 23,908 cells (15,667 of them
to another threshold) and left -6.5 ps on the path from
``link_out_ready[1]`` to ``u_egress_link.out_flit[188]``, which is also
revision A's worst path. An earlier route of B4 that repaired setup and
hold together in every round, although setup met, resized 24,045 cells and
ended at -6.6 ps, so each round now repairs only what misses.

Sign-off's slack and electrical checks on B4 read setup 18 ps and hold
12 ps worse than the flow did, and one slew just over its limit::

    fail setup/func/SS: -0.024474 ns (at least 0), u_egress_mesh.g_queue[1]
      .g_present.read_point[7]$_DFFE_PP_/QN to u_egress_mesh.out_flit[101]
      $_DFFE_PP_/D; 9 of 58552 endpoints miss, by 0.06883 ns in all
    fail hold/func/FF: -0.002307 ns (at least 0), u_egress_mesh.g_flit_buffer[0]
      .flit[22]$_DFF_P_/QN to u_egress_mesh.g_flit_buffer[1].flit[12]$_DFF_P_/SI;
      2 of 58550 endpoints miss, by 0.003835 ns in all
    fail slew/func/SS: 1 pins over; worst _098304_/A 0.322 ns (at most 0.32)

B5 repeats B4 from global route with the repair aiming 20 ps of setup and
15 ps of hold past zero and keeping 5% of every slew limit in hand.

=============================== ============ ============ ============ ============
Flow's own figures (ps)         B4 setup     B4 hold      B5 setup     B5 hold
=============================== ============ ============ ============ ============
Global route, before repair     -243.9       -111.9       -243.9       -111.9
Global route, after repair      +3.0         +10.3        +9.4         +14.9
Detailed route, extracted       +63.7        -49.5        +64.9        -56.4
After the first round           -41.9        +10.2        -12.4        +15.0
After the second round (final)  -6.5         +10.2        +17.1        +15.0
=============================== ============ ============ ============ ============

Detailed routing of both closed with no fault in every round.

Sign-off's slack and electrical checks (``signoff run
signoff/archerfish_dir_reduced.toml --only slack,electrical``, 14 to 15
minutes each) gave the figures below. B5 met every slack item in both modes
at SS, TT and FF, with hold at only +1.2 ps, and four pins over the slew
limit of 320 ps at SS, where the flow had counted none::

    PASS  slack        36 of 36 items passed, 898 s
    fail slew/func/SS: 4 pins over; worst _098304_/A 0.3567 ns (at most 0.32),
      _112935_/B 0.338 ns (at most 0.32)
    figures: period_ns=1.0714 setup_slack_ns=0.023229 hold_slack_ns=0.001187

B6 repeated the route of B5 with 20% of every slew limit kept in hand
(``REDUCED_SLEW_MARGIN=20`` on make's command line). The flow's repair
then resized 17 cells and added 6 buffers, but sign-off found the same four
pins, so the flow's own slew figures do not reach them and the margin was
not kept in the settings.

=============================== =================== =================== ===================
Sign-off                        B4                  B5                  B6
=============================== =================== =================== ===================
Setup, func, SS                 -24.5 ps (9 ends)   +23.2 ps            +24.1 ps
Hold, func and shift, FF        -2.3 ps (2 ends)    +1.2 ps             +2.0 ps
Slew over the limit, SS         1 pin, 322 ps       4 pins, 357 ps      4 pins, 357 ps
Capacitance                     met                 met                 met
=============================== =================== =================== ===================

The four pins are loads of one net, ``_029940_``, driven by an INVx3 with
six loads, on which the flow's figures showed no slew fault.

The cause was found in the route script: the timer took no wires from
the extraction itself, so every "extracted" figure of B4 to B6 above was
an estimate. The script now writes the extraction as SPEF and reads it
back. B7 repeats B5's settings with that fix. Its routed design then read
+27.5 ps setup and -0.1 ps hold, close to sign-off's view, and one round of
hold repair (1,500 buffers) ended at +27.4 ps setup and +17.8 ps hold, with
no slew or load fault and no router fault. B7 is the layout left in the
build folder.

Sign-off's slack and electrical run on B7 ended in errors after 1,427 s,
with no figures: its timer sessions were stopped (exit -15) while other
sign-off runs shared the machine. B7 is therefore not judged by sign-off,
and B6 is the last layout that was::

    ERROR slack        0 of 1 items passed, 1427 s
            error run: openroad exited with -15: no output

4 Checks
========

The pin comparison (``make check-pins``) passed on B4 to B7: 151 north, 712
west and 712 notch pins unchanged, 712 south pins moved up by 8.100 um in
the same order and spacing. It failed, as it must, on two copies of B4's
DEF with one pin moved (a north pin by one M5 track, a south pin by
54 nm more than the strip)::

    FAIL cfg_awaddr[3] (north): {M5 25728 203650 25752 203850} in revision A,
    {M5 25776 203650 25800 203850} in revision B
    PIN COMPARISON FAIL: 1 faults

    FAIL mem_out_flit[7] (south): expected {M7 171072 8100 171104 8300},
    found {M7 171072 8154 171104 8354}
    PIN COMPARISON FAIL: 1 faults

The equivalence check (``make equivalence-b``) proved the final netlists
of B4 to B7 equal to revision A's, register by register from the first
cycle, with the 14 macros compared at their pins (exit 0). A copy of B4's
netlist with one AND2 made an OR2 failed (exit 1), with 47 points that
differ, ``mem_out_valid`` among them.

5 Clock trees built again (B8 to B14)
=====================================

B8 repeated B7's stages on layout R15. The flow then missed setup by
40.6 ps after the repair at global route and by 25.1 ps after the second
round on extracted wires, with hold met. The worst path ran from
``link_out_ready[0]`` to ``u_egress_link.g_queue[0].g_present.occupied[5]``,
and its capture register was clocked 296 ps after the edge against a mean
arrival of 406 ps, from which the port budgets count::

    405.8  405.8   clock network delay (propagated)
    590.0  995.8 v input external delay
    ...
    296.2 1367.6   clock network delay (propagated)
    -29.5   slack (VIOLATED)

The standing tree had been built for revision A's placement, and 120,000
registers and gates had moved under it. By the timer's estimate on the
placed cells its setup skew at clk was 264 ps, against 30 ps in revision A.
Further repair could not make up for that. B10, with the repair's price of
area lowered and its effort raised, ended at -29.4 ps, and each round was
taken back as worse than it began. A repair of the standing tree (B11)
stopped, because it extracts a routed design and the outline stage leaves
the port nets routed. Those settings were not kept.

From B13 on, the outline stage builds the clock trees again once the cells
are placed, with revision A's skew limit of 30 ps. The new clk tree is
about 130 ps shorter than revision A's, so the stage then takes buffers out
of the cfg_clk delay chain until that clock's mean arrival is within 12 ps
of clk's, and adds them as revision A's tree stage does when it is short.
B13, on R15, met setup by 20.4 ps and hold by 17.6 ps after one round of
repair, with no slew or load fault and no router fault.

B14 is the same ECO on R16, revision A with every port buffer kept (see
``signoff_a3.rst``). Its outline stage removed five of the eleven delay
buffers, which left cfg_clk 0.1 ps from clk, and the flow's figures were
these:

================================= =========== =========== ===========
Stage (flow's figures, ps)        B8          B13         B14
================================= =========== =========== ===========
clk setup skew, standing tree     263.9       263.9       281.0
clk setup skew, tree built again  not built   184.5 [1]   190.9 [1]
Global route, first setup repair  -40.6       -13.7       -19.9
Detailed route, extracted         -31.7       +10.5       +2.7
Last round, setup                 -25.1       +20.4       +21.4
Last round, hold                  +16.7       +17.6       +17.4
Overflow, first global route      881         1,073       969
Router faults                     0           0           0
================================= =========== =========== ===========

[1] Counted with the clock gates, which the tree builder clocks up to
144 ps before the registers. At the registers the new clk tree of B13 had
a skew of 22.7 ps and that of B14 23.1 ps.

The pin comparison passed on B14 (151 north, 712 west, 712 notch and 712
south pins).

B15 and B16 repeat B14 on R17 and R18, whose routed repair revision B's
route stage now shares: it times the design on its own extraction with the
port budgets read again, as sign-off reads them. B15 ended at +24.3 ps of
setup and +17.5 ps of hold, and B16 at +24.8 ps and +17.7 ps, both with no
slew, load or router fault. B16's outline stage removed six of the eleven
delay buffers, which left cfg_clk 7.0 ps from clk. The global route of
B16 first overflowed by 1,078 tracks, against 769 for R18. The pin
comparison and the equivalence check (``make check-pins``,
``make equivalence-b``) passed on B15 and on B16.

6 Sign-off checks of B16
========================

Sign-off's frozen, equivalence, RTL, slack and electrical checks were run
on B16 on their own (``signoff run signoff/archerfish_dir_reduced.toml
--only slack,electrical,equiv,rtl,frozen -j 2``)::

    PASS  frozen       3 of 3 items passed, 448 s
    PASS  equiv        6 of 6 items passed, 882 s
    FAIL  electrical   13 of 14 items passed, 2218 s
            fail pending/*: nothing fails under the pending row
            archerfish_dir_reduced:electrical: remove the row
    PASS  slack        36 of 36 items passed, 2224 s
    PASS  rtl          7 of 7 items passed, 3719 s
    figures: period_ns=1.0714 setup_slack_ns=0.041994 hold_slack_ns=0.017068

Every electrical item passed, so the slew miss of B6 is gone and its row
left the open items. The worst slacks were as follows, in ps.

============== ========== ========== ==========
Item           SS         TT         FF
============== ========== ========== ==========
Setup, func    +42.0      +145.7     +202.4
Hold, func     +40.4      +26.0      +17.1
Setup, shift   +5,438.4   +5,576.7   +5,650.1
Hold, shift    +40.4      +26.0      +17.1
============== ========== ========== ==========

The hand-off views of B16 were built (``make views REVISION=B``) and
``check-views`` passed on them. The LEF abstract of revision B now has the
die's own size (263.736 x 195.750 um) and its pins counted from the die's
lower left corner, with a FOREIGN offset of -8.1 um for the GDS, which
keeps revision A's coordinates. On B14 the abstract had still been written
with revision A's size, and the view check failed on its size and all its
pin positions.

7 Whole sign-off run signoff_b1
===============================

``make signoff SIGNOFF_REVISIONS=B SIGNOFF_ARGS="--record -j 4"`` was run
in a fresh clone of 5371b2a, whose testbench catches 26 of 30 mutants
(test plan, section 8). It built revision A (R18) and then B16 from it,
both with DEFs byte for byte those of the earlier runs, and ran ``signoff
run signoff/archerfish_dir_reduced.toml --record -j 4`` and the project's
revision B checks. The sign-off run began at 02:16 and printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 82 s
    PASS  placement    4 of 4 items passed, 83 s
    PASS  grid         7 of 7 items passed, 112 s
    PASS  structure    7 of 7 items passed, 129 s
    PASS  design       14 of 14 items passed, 138 s
    PASS  crossings    4 of 4 items passed, 367 s
    PASS  frozen       3 of 3 items passed, 598 s
    PASS  equiv        6 of 6 items passed, 735 s
    PASS  lvs          7 of 7 items passed, 856 s
    PASS  macros       11 of 11 items passed, 1410 s
    PASS  bench        16 of 16 items passed, 1519 s
    PASS  electrical   13 of 13 items passed, 1706 s
    PASS  parasitics   3 of 3 items passed, 1711 s
    PASS  slack        36 of 36 items passed, 1722 s
    PASS  corners      11 of 11 items passed, 1724 s
    PASS  coverage     11 of 11 items passed, 2259 s
    PASS  rtl          7 of 7 items passed, 3283 s
    PASS  power        4 of 4 items passed, 3670 s
    PASS  ir           2 of 2 items passed, 4306 s
    PASS  routing      5 of 5 items passed, 4363 s
    PASS  gatesim      24 of 24 items passed, 6141 s
    PASS  drc          3 of 3 items passed, 6496 s
    PASS  exceptions   3 of 3 items passed, 6540 s
    PASS  constrained  19 of 19 items passed, 6542 s
    PASS  clocks       16 of 16 items passed, 6542 s
    PASS  sdc          21 of 21 items passed, 6544 s
    PASS  mutants      2 of 2 items passed, 6855 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS archerfish_dir_reduced: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

Revision B is signed off by this run. The timing items are given below, in
ps.

============== ========== ========== ========== ========== ========== ==========
Item           func SS    func TT    func FF    shift SS   shift TT   shift FF
============== ========== ========== ========== ========== ========== ==========
Setup          +42.0      +145.7     +202.4     +5,438.4   +5,576.7   +5,650.1
Hold           +40.4      +26.0      +17.1      +40.4      +26.0      +17.1
============== ========== ========== ========== ========== ========== ==========

The port registers of clk lie within 13.4 ps of their clock's mean arrival
at every corner (limit 53.6 ps), and clock slew is 38.4 ps (limit 60).
Static IR drop is 0.74% on VDD and 0.63% on VSS, against 2.5%, and power
on the workload run at TT is 96.1 mW. The mutant check caught 26 of 30 of
the full draw and 18 of 20 of the control draw, and the goals include the
reduced outline's own bound (51,626 um² against 51,630 um²). The
constraint audit took 81 minutes.

The revision B steps that followed gave these results:

- ``check-pins`` passed: north 151, west 712 and notch 712 pins unchanged,
  and the 712 south pins moved up by exactly 8.100 um.
- ``equivalence-b`` proved B16's final netlist equal to R18's
  (EQUIVALENT).
- ``views`` built B16's hand-off views (no arc of either model had to be
  moved, 0 of 9,038), and ``check-views`` passed: the LEF's size is
  263.736 x 195.750 um with its origin at the die's corner, its 2,287 signal
  pins match the DEF, and every arc of the SS and FF models lies within 2 ps
  or 1% of the block's own timing.

The target ended with status 0, since every step passed and the one
revision it was given signed off. It took 130 minutes in all.

The routing trial of the abstract (``check-abstract``) was added to these
steps after the clone was taken. Run on B16 on its own, it routed all 457
pins and left two M6 shorts below ``mesh_out_flit[219]``
(``views_abstract_routing_b``). The router had reached free M5 inside the
block through the M6 obstruction. Since such enclosed space is closed in
the abstract, the trial on B16 routes all 457 pins without fault (record of the
hand-off views of revision A, section 1.4).

8 Layout, clock, scan and reset checks of B16
=============================================

The project's own checks of the routed design were run on B16 (the results
of the clone of section 7, whose DEF is byte for byte B16's) with the
scripts of d1b7684, which adds them to revision B's part of ``make
signoff``. The layout check takes revision B's targets from the
specification, section 8.4: a starting utilization of 57.3% (two points
either way) and 7.9 um from the south core edge to the directory row. Every
check passed.

=============================== ===========================================
Check                           Result on B16
=============================== ===========================================
Layout (``check-layout``)       12 of 12 items pass; starting utilization
                                56.1%, 64.4% with inserted cells; SLVT
                                14.7% of logic cells; signals on M1 to M7
Clock report, SS                cfg_clk +1.5 ps from clk; port registers
                                within 13.3 ps of the mean
Clock report, FF                cfg_clk -11.2 ps from clk; port registers
                                within 6.7 ps of the mean
Scan shift                      16 chains, 0 errors (``SCAN SHIFT PASS``)
Reset check of the netlist      251 clock edges, 0 with an unknown control
                                output (``XCHECK PASS``)
=============================== ===========================================

With revision A's targets the layout check fails on B16, as it must::

    FAIL  utilization          56.1 % starting, 64.4 % with inserted cells (target 52.0 % +- 2), placeable 32480 um2
    FAIL  macro_keepouts       14 macros inside the core, 16.0 um or more from the south edge

With revision B's targets it fails on R18::

    FAIL  utilization          53.3 % starting, 61.3 % with inserted cells (target 57.3 % +- 2), placeable 34599 um2

9 Not checked
=============

These checks of B16 were run on their own, not in a whole run of ``make
signoff``. Revision A and revision B have not yet been judged in one run
of the whole target from one clone with them.
In ``signoff_ab2`` the same checks passed again on B16 rebuilt in a fresh
clone of 1610ed7, with the same figures, beside the pin comparison, the
equivalence with R18, the views and the abstract's routing trial
(``signoff_ab2.rst``, section 2). Revision B's sign-off run was not
repeated there.
