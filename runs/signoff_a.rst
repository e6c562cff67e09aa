=====================================
signoff_a: whole sign-off of R9
=====================================

``signoff run signoff/archerfish_dir.toml -j 4`` judged the routed layout of
run R9 (RTL and flow of f130524, sign-off configuration of 1c4fb14) in both
modes, func and shift, at the SS, TT and FF corners with parasitics that it
extracted itself. The checks and their results are listed below as the run
printed them.

The run took 156 minutes with 4 cores and printed these lines, one for
each check (a check's time counts from the start of the run)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 114 s
    PASS  design       14 of 14 items passed, 136 s
    PASS  placement    4 of 4 items passed, 145 s
    PASS  structure    7 of 7 items passed, 157 s
    PASS  grid         7 of 7 items passed, 177 s
    PASS  crossings    4 of 4 items passed, 466 s
    PASS  lvs          7 of 7 items passed, 978 s
    PASS  equiv        6 of 6 items passed, 1102 s
    PASS  macros       11 of 11 items passed, 1638 s
    PASS  coverage     11 of 11 items passed, 2545 s
    PASS  power        4 of 4 items passed, 3235 s
    PASS  electrical   13 of 13 items passed, 3630 s
    PASS  parasitics   3 of 3 items passed, 3644 s
    FAIL  slack        33 of 36 items passed, 3654 s
    PASS  corners      11 of 11 items passed, 3654 s
    PASS  ir           2 of 2 items passed, 3664 s
    PASS  bench        16 of 16 items passed, 3879 s
    PASS  routing      5 of 5 items passed, 6920 s
    ERROR sdc          0 of 1 items passed, 7338 s
    ERROR exceptions   0 of 1 items passed, 7338 s
    ERROR constrained  0 of 1 items passed, 7338 s
    ERROR clocks       0 of 1 items passed, 7338 s
    PASS  gatesim      24 of 24 items passed, 7672 s
    PASS  drc          3 of 3 items passed, 8431 s
    OPEN  mutants      1 of 2 items passed, 8847 s
    PASS  rtl          7 of 7 items passed, 9312 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        2 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL archerfish_dir (not signed off): 21 passed; failed: slack, clocks, sdc, constrained, exceptions, record; open: mutants, goals; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures line read: setup_slack_ns=0.027657 hold_slack_ns=-0.075702
power_mw=94.972 cell_area_um2=20753 wire_length_um=1.5421e+06
synth_cells=97480.

The sdc, exceptions, constrained and clocks checks share one OpenROAD
session that audits the constraints; it had not finished after 60 minutes
and the four ended as errors, so they are unjudged here (signoff/pending).
The record check wants a run made with --record, which this was not. The
mutant and goal checks are open items: 24 of 30 mutants were caught over
all modules (26 needed), and the line rate is 92% against 100%.

1 Timing
========

The worst slack of each mode and corner, read from the run's own path
reports, is given below.

========== ========== ===========
Mode       Corner     Setup / hold (ps)
========== ========== ===========
func       SS         +27.7 / +26.2
func       TT         +137.8 / +15.9
func       FF         +189.8 / +9.5
shift      SS         +5,366.9 / -75.7
shift      TT         +5,541.1 / -70.2
shift      FF         +5,626.3 / -66.0
========== ========== ===========

The worst setup path runs from ``link_out_ready[1]`` into the link output
register, through the select that lets a copied beat 1 follow a beat 0
taken at the same edge. The worst hold path lies inside the memory input's
header queue.

The shift mode missed hold at two endpoints in every corner::

    fail hold/shift/FF: -0.065977 ns (at least 0), rst_n to
    u_core_reset_sync.stage1$_DFF_P_/D; 2 of 58545 endpoints miss

The shift mode timed the reset ports as inputs of the shift clocks, yet
test_mode holds both resets released after their synchronizers in that
mode, so the ports reach only the synchronizers' first stages. From commit
b418603 the constraints treat the reset ports as asynchronous in both
modes, with the functional bound and no hold relation; a run of the slack check
alone on the same layout then met shift hold at SS by +26.2 ps; its TT and
FF corners had not finished when this record was written.

2 Power and supply
==================

The power check ran the workload on the final netlist and reported
94.97 mW, with the 3 mW and 6 mW that the specification adds to each
regfile and data macro. Its instance table sums to 41.0 mW at the typical corner (30.6 mW internal, 8.3 mW switching,
2.0 mW leakage), of which 16.8 mW is the macros' own Liberty. The static
drop at that power, fed at the M9 pins::

    VDD  Worstcase IR drop: 6.02e-03 V   Percentage drop  : 0.86 %
    VSS  Worstcase IR drop: 4.56e-03 V   Percentage drop  : 0.65 %

against the limit of 2.5% on each rail.

3 What the run did not judge
============================

The macros' Liberty is typical only, so every path through them, their
power and the drop they cause are estimates. ASAP7 has no antenna rules
and no LVS deck: LVS traced the GDS's metal and vias to the cells' pins and
extracted no device. The mode shift was not searched for crossings.
