=============
Layout runs
=============

1 Runs
======

Every run that decided something is listed below, failed ones too. All are
revision A at the slow corner (SS, 0.63 V, 100 C) with 5% derate on cells
and wires, 10% on the macros, and 32 ps setup uncertainty, timed with
wires estimated from the placement. Cells are those of the synthesized
netlist; area is standard-cell area after placement. No run has reached
routing, so overflow and DRC count are not yet measured.

===== ======== ========== =========== ========== ========= ============ ========= ===== ============ ==========================
Run   Commit   Stage      WNS (ps)    TNS (ns)   Hold (ps) Overflow     DRC count Util  Cells synth  Std-cell area (um2)
===== ======== ========== =========== ========== ========= ============ ========= ===== ============ ==========================
P1    b790d07* placement  -646.0      -855.2     -7.9      not routed   not run   65.6% 136,981      24,699
P2    ca46e2c* placement  -642.7      -14.8      -10.2     not routed   not run   53.7% not kept     20,195
P3    9e707ae  placement  -594.7      -30.3      -6.8      not routed   not run   55.1% 91,764       19,049
P4    b5d81b1  placement  -98.3       -1.4       -6.8      not routed   not run   55.0% 92,474       19,026
P5    25531ba  placement  -65.0       -2.3       -7.9      not routed   not run   55.9% 94,921       19,344
P6    2030320  placement  -40.5       -0.19      -7.1      not routed   not run   55.9% 95,010       19,342
===== ======== ========== =========== ========== ========= ============ ========= ===== ============ ==========================

A star marks a run made on the working tree just before that commit, in
the folder of the first flow trials. Utilization is standard-cell area over
the rows left beside macros and
halos. P1 and P2 used the plan's outline; P3 and P4 use it scaled by 1.25
(263.8 x 203.8 um bounding box), which puts the floorplan at 51.6% with the
scan flops in.

2 Records
=========

The records of the deciding runs are in this folder:

- ``p1_first_placement.rst``: first placement of the full RTL
- ``p3_resets_and_outline.rst``: reset paths to the ready outputs, outline scaled
- ``p4_pipeline_stages.rst``: SEC-DED moved into S3, transient match at S4
- ``p5_answer_counts.rst``: answer counts taken off S5
- ``p6_arbiter.rst``: the S1 credit check reduced to compares
- ``cell_count.rst``: cell counts and the transient table size

3 Runs to GDS
=============

The runs below took revision A through the clock tree, routing and GDS.
WNS and hold are the flow's own figures after repair at the clock tree
stage (slow and fast corner together, wires estimated from the placement);
the sign-off figures of the routed design are in ``signoff_a.rst``.
Overflow is the global router's last figure, in tracks; DRC count is the
detailed router's faults at the end of the stage, and area the standard
cells' without taps and fillers. A star marks a run made
on the working tree just before that commit. The record is
``r_first_full_pass.rst``.

===== ========= ========== ========== ========= ========= ========= ========= ========== =================================
Run   Commit    Stage      WNS (ps)   TNS (ns)  Hold (ps) Overflow  DRC count Area (um2) Change
===== ========= ========== ========== ========= ========= ========= ========= ========== =================================
R1    9acbf14*  clock tree +4.2       0         +14.2     not run   not run   20,970     first tree, 18,355 hold cells
R2    e57335d*  routing    +5.2       0         +10.0     1,930     2,263     20,267     SDC offset, chain reorder
R3    e57335d   routing    +38.0      0         +10.0     687       808       20,429     notch pins inset
R4    29ea794*  routing    +27.8      0         +10.1     1,320     761       20,232     pin-face strips (reverted)
R5    29ea794*  GDS        +21.1      0         +10.1     463       11        20,162     upright regfile track phase
R6    012e15b*  GDS        +13.9      0         +10.1     981       11        20,750     RTL of the second review
R7    012e15b*  GDS        not kept   --        --        not kept  0         not kept   mirrored regfile phase, 4 threads
R9    f130524   GDS        +7.9       0         +10.0     439       0         20,753     final RTL
R10   928c0cc*  GDS        +7.9       0         +10.0     439       0         20,753     R9 again in a clean folder
===== ========= ========== ========== ========= ========= ========= ========= ========== =================================

R6 was built on the RTL of 8275a59, before the protocol fixes of 8c4fdb3; its sign-off
run was stopped once R9 existed, after its structure, crossing and LVS
checks had run. ``signoff_a`` judged R9, and R10 repeats R9 exactly (same
DEF and netlist).

4 Revision B
============

The runs below made revision B from a copy of the routed revision A of the
RTL of 8c4fdb3 (``make final-b``, 4 threads). WNS, TNS and hold are the
flow's own figures on extracted wires after the last repair (slow and fast
corner together; B4 to B6 on estimates, see the record), overflow is
global routing's after its repair, and area
the standard cells' without taps and fillers. The record is
``b_strip_eco.rst``, which also gives sign-off's figures.

===== ========= ========== ========== ========= ========= ========= ========= ========== =================================
Run   Commit    Stage      WNS (ps)   TNS (ns)  Hold (ps) Overflow  DRC count Area (um2) Change
===== ========= ========== ========== ========= ========= ========= ========= ========== =================================
B1    9bc4b4f*  GRT        not timed  --        --        57,051    not run   not kept   strip cells legalized alone
B2    9bc4b4f*  routing    not timed  --        --        1,269     72        not kept   cells below the directory row
                                                                                         placed again
B3    9bc4b4f*  routing    not timed  --        --        1,457     1,518     not kept   cells below the row's top edge
B4    9bc4b4f   GDS        -6.5       not kept  +10.2     700       0         21,093     every cell but port cells
B5    37aee92   GDS        +17.1      0         +15.0     744       0         21,177     repair margins 20 / 15 ps, 5% slew
B6    37aee92*  GDS        +17.1      0         +15.0     744       0         not kept   slew margin 20% (not kept)
B7    d285c5e   GDS        +27.4      0         +17.8     744       0         21,419     rounds judged on read-back SPEF
===== ========= ========== ========== ========= ========= ========= ========= ========== =================================
