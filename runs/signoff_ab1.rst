===================================================
signoff_ab1: whole run of both revisions, one clone
===================================================

``make signoff SIGNOFF_ARGS="--record -j 4"`` was run in a fresh clone of
fbeee11, with an empty build folder, from 05:31. It built revision A from
the RTL to GDS (R18, DEF byte for byte that of ``signoff_a4``), ran the
whole sign-off of ``archerfish_dir`` and the project's checks of revision
A, then built revision B from R18 (B16) and ran the whole sign-off of
``archerfish_dir_reduced`` and revision B's project checks. Both revisions
were judged with the testbench that catches 26 of 30 mutants (test plan,
section 8).

1 Revision A
============

The sign-off run began at 05:38 and printed the lines below, one for each
check, with the time from its start.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 48 s
    PASS  placement    4 of 4 items passed, 59 s
    PASS  design       14 of 14 items passed, 90 s
    PASS  structure    7 of 7 items passed, 90 s
    PASS  grid         7 of 7 items passed, 138 s
    PASS  equiv        6 of 6 items passed, 245 s
    PASS  crossings    4 of 4 items passed, 367 s
    PASS  lvs          7 of 7 items passed, 966 s
    PASS  coverage     11 of 11 items passed, 1786 s
    PASS  macros       11 of 11 items passed, 1800 s
    PASS  bench        16 of 16 items passed, 2083 s
    PASS  electrical   13 of 13 items passed, 2917 s
    PASS  parasitics   3 of 3 items passed, 2929 s
    PASS  slack        36 of 36 items passed, 2939 s
    PASS  corners      11 of 11 items passed, 2939 s
    PASS  routing      5 of 5 items passed, 3539 s
    PASS  power        4 of 4 items passed, 3886 s
    PASS  ir           2 of 2 items passed, 4438 s
    PASS  rtl          7 of 7 items passed, 5263 s
    PASS  gatesim      24 of 24 items passed, 5673 s
    PASS  drc          3 of 3 items passed, 6399 s
    PASS  mutants      2 of 2 items passed, 7084 s
    PASS  exceptions   3 of 3 items passed, 9492 s
    PASS  clocks       16 of 16 items passed, 9494 s
    PASS  constrained  19 of 19 items passed, 9494 s
    PASS  sdc          21 of 21 items passed, 9497 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS archerfish_dir: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Revision A is signed off by this run, the first whole run to do so. The
mutant check caught 26 of 30 of the full draw (at least 26) and 18 of 20
of the control draw. The survivors are 4, 6, 8 and 26 of the full draw and
96 and 99 of the control draw, as the test plan, section 8, lists them.
The figures written to ``runs/signoff.csv`` are equal to those of
``signoff_a4``, since the layout is the same, so the file did not change.

The timing items of the run are given below, in ps.

============== ========== ========== ========== ========== ========== ==========
Item           func SS    func TT    func FF    shift SS   shift TT   shift FF
============== ========== ========== ========== ========== ========== ==========
Setup          +2.2       +120.9     +176.9     +5,343.1   +5,515.0   +5,603.1
Hold           +23.5      +11.3      +5.0       +23.5      +11.3      +5.0
============== ========== ========== ========== ========== ========== ==========

The port registers of clk lie within 15.0 ps of their clock's mean arrival
at every corner (limit 53.6 ps), and clock slew is 34.7 ps (limit 60).
Static IR drop is 0.89% on VDD and 0.84% on VSS, against 2.5%. Power on the
workload run at TT is 96.4 mW. The die is 53,763 um² against the goal of
53,770 um². The constraint audit began 48 minutes into the run and ended
after 110 minutes.

2 Revision A's own checks
=========================

The target then ran the project's checks on R18 with the code of fbeee11.
Every one passed.

=============================== ===========================================
Check                           Result on R18
=============================== ===========================================
Layout (``check-layout``)       12 of 12 items pass; starting utilization
                                53.3%; SLVT 10.2% of logic cells; signals
                                on M1 to M7
Clock report, SS                cfg_clk +9.2 ps from clk; port registers
                                within 12.1 ps of the mean
Clock report, FF                cfg_clk +14.1 ps from clk; port registers
                                within 12.2 ps of the mean
Scan shift                      16 chains (``SCAN SHIFT PASS``)
Reset check of the netlist      ``XCHECK PASS``
View check                      2,287 pins match the DEF; every arc of the
                                SS and FF models within 2 ps or 1%
View fault cases                pin, abstract, arc and shared-session
                                views each fail the check; the model case
                                is skipped, since no arc was moved
Abstract routing trial          457 pins, 0 unrouted, 0 router faults
=============================== ===========================================

3 Revision B
============

The target then built revision B from R18 (``make final-b``) and started
the sign-off run of ``archerfish_dir_reduced`` at about 09:01. The machine
was shut down at about 09:45, when that run had passed its checks up to
equiv (962 s). The build folder and the log were lost with the machine, so
this run gives no verdict for revision B, and none of revision B's own
checks ran in it. Its routing trial could not have passed in any case,
because the clone of fbeee11 holds the abstract from before the fix of
b81fe13 (``runs/views_a.rst``). The run was therefore not used to name a
release. ``signoff_ab2`` repeats the whole target for both revisions.
