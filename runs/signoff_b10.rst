=============================================
signoff_b10: whole sign-off run of B19
=============================================

``make signoff SIGNOFF_REVISIONS=B SIGNOFF_ARGS="--record -j 6"`` was
started at 12:54 on a09e962, whose RTL, constraints, layout scripts and
testbench are those of 8ba70dd. Its ``make final-b`` built B19 again
from R24 (the stages then reran on file dates) with the same DEF (md5
``511616be``). The target ran ``signoff run
signoff/archerfish_dir_reduced.toml --record -j 6`` on B19 and, beside
it, the project's checks of revision B. CI of a09e962 and of 84ec22d, and
a test build of revision B's content stamps, ran beside it.

1 Results
=========

The run ended 8,704 s (145 minutes) after its start with the verdict
SIGNOFF PASS. It printed::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 131 s
    PASS  design       14 of 14 items passed, 135 s
    PASS  structure    7 of 7 items passed, 198 s
    PASS  grid         7 of 7 items passed, 294 s
    PASS  placement    4 of 4 items passed, 346 s
    PASS  crossings    4 of 4 items passed, 620 s
    PASS  frozen       3 of 3 items passed, 941 s
    PASS  lvs          7 of 7 items passed, 1247 s
    PASS  coverage     11 of 11 items passed, 1284 s
    PASS  equiv        6 of 6 items passed, 1365 s
    PASS  bench        16 of 16 items passed, 1462 s
    PASS  macros       11 of 11 items passed, 2063 s
    PASS  electrical   13 of 13 items passed, 2433 s
    PASS  parasitics   3 of 3 items passed, 2437 s
    PASS  slack        42 of 42 items passed, 2453 s
    PASS  corners      11 of 11 items passed, 2457 s
    PASS  power        4 of 4 items passed, 3318 s
    PASS  ir           2 of 2 items passed, 4318 s
    PASS  routing      5 of 5 items passed, 4873 s
    PASS  gatesim      24 of 24 items passed, 5116 s
    PASS  rtl          7 of 7 items passed, 5381 s
    PASS  drc          3 of 3 items passed, 5526 s
    PASS  mutants      2 of 2 items passed, 5887 s
    PASS  exceptions   3 of 3 items passed, 8696 s
    PASS  constrained  19 of 19 items passed, 8701 s
    PASS  clocks       16 of 16 items passed, 8701 s
    PASS  sdc          21 of 21 items passed, 8704 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS archerfish_dir_reduced: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures below equal those that ``signoff_b9`` gave on the same layout: setup
+46.4 ps at SS, hold +17.3 ps at FF, port registers of ``clk`` within
25.4 ps of their mean (limit 53.6 ps), static IR drop
0.74% on VDD and 0.73% on VSS, power 96.3 mW, and ``runs/signoff.csv``
kept the same values; the clock slew, which the record of ``signoff_b9``
does not give, is 33.3 ps. The mutant check caught 26 of 30 of the full draw
and 19 of 20 of the control draw, with survivors 2, 5, 26 and 27 and 96,
as in ``signoff_a8``. Coverage was 98.2% of lines and 97.0% of
branches.

2 The project's own checks
==========================

Each of revision B's checks passed beside the run: ``check-pins``,
``equivalence-b`` (B19 equal to R24), ``check-layout`` (56.2%
starting against 57.3%), ``clock-report``, ``scan-shift`` on all 16
chains, ``xcheck-netlist``, the views with ``check-views`` and
``check-views-faults`` (each spoiled view failed the check; the models
as written are the delivered ones and were skipped), and
``check-abstract`` (457 pins, no router fault).
