==========================================
signoff_b9: whole sign-off run of B19
==========================================

``make signoff SIGNOFF_REVISIONS=B SIGNOFF_ARGS="--record -j 4"`` was
started at 04:53 on 6e18421, in a worktree whose build folder had just
built R24 and B19 from empty by ``make final-b`` (18 minutes). The target
ran ``signoff run signoff/archerfish_dir_reduced.toml --record -j 4`` on
B19 and, beside it, the project's checks of revision B. CI of ac593e2, a
mutant check of b237b45 and revision A's project checks ran beside it,
each started so that the kernel would stop it first if memory ran short.

1 Results
=========

The run ended 176 minutes after its start with the verdict SIGNOFF OPEN:
28 checks passed, and the mutant check is open. It printed::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 126 s
    PASS  placement    4 of 4 items passed, 142 s
    PASS  structure    7 of 7 items passed, 196 s
    PASS  design       14 of 14 items passed, 200 s
    PASS  grid         7 of 7 items passed, 291 s
    PASS  crossings    4 of 4 items passed, 750 s
    PASS  frozen       3 of 3 items passed, 951 s
    PASS  equiv        6 of 6 items passed, 1159 s
    PASS  lvs          7 of 7 items passed, 1243 s
    PASS  coverage     11 of 11 items passed, 2408 s
    PASS  bench        16 of 16 items passed, 2468 s
    PASS  electrical   13 of 13 items passed, 2474 s
    PASS  parasitics   3 of 3 items passed, 2478 s
    PASS  macros       11 of 11 items passed, 2478 s
    PASS  slack        42 of 42 items passed, 2501 s
    PASS  corners      11 of 11 items passed, 2506 s
    PASS  power        4 of 4 items passed, 5857 s
    PASS  rtl          7 of 7 items passed, 7010 s
    PASS  ir           2 of 2 items passed, 7470 s
    PASS  routing      5 of 5 items passed, 8688 s
    PASS  exceptions   3 of 3 items passed, 9250 s
    PASS  constrained  19 of 19 items passed, 9273 s
    PASS  gatesim      24 of 24 items passed, 9273 s
    PASS  clocks       16 of 16 items passed, 9273 s
    PASS  sdc          21 of 21 items passed, 9276 s
    PASS  drc          3 of 3 items passed, 10267 s
    OPEN  mutants      1 of 2 items passed, 10498 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN archerfish_dir_reduced (not signed off): 28 passed; open: mutants;
    not applicable: antenna, rebuilt, levels, faults, record

The constraint audit behind ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` began about 40 minutes in and took about 115 minutes.
Static IR drop is 0.74% on VDD and 0.73% on VSS, and the port registers of
``clk`` lie within 25.4 ps of their mean at SS (limit 53.6 ps). Power on the
workload run is 96.3 mW. ``runs/signoff.csv`` holds the figures that the
run recorded.

The worst slacks of the timing reports, in ps, are given below.

============== ========== ========== ========== ========== ========== ==========
Item           func SS    func TT    func FF    shift SS   shift TT   shift FF
============== ========== ========== ========== ========== ========== ==========
Setup          +46.4      +145.6     +202.7     +5,418.1   +5,571.0   +5,661.4
Hold           +39.8      +26.1      +17.3      +39.8      +26.1      +17.3
============== ========== ========== ========== ========== ========== ==========

2 The project's own checks
==========================

The target's checks of revision B passed: ``check-pins`` (north, west and
notch pins unchanged, south pins 8.100 um higher), ``equivalence-b`` (B19
equal to R24), ``check-layout`` (56.2% starting against 57.3%, SLVT
19.8%), ``clock-report``, ``scan-shift`` on all 16 chains,
``xcheck-netlist`` (251 clock edges, no unknown control output), the views
with ``check-views`` and ``check-views-faults``, and ``check-abstract``
(457 pins, no router fault). Their figures are in
``runs/r_write_back_repairs.rst``.

3 The mutant check
==================

The run judged the testbench of 6e18421 and caught 25 of 30 mutants of
the full draw, as CI of ac593e2 did, so the check stayed open under its
row of the open items of that commit. The step ``wayless_read_behind_eviction``
of b237b45 catches mutant 7, and ``signoff run --only
lock,design,bench,coverage,mutants -j 4`` on b237b45 caught 26 of 30 and
19 of 20 and passed, with the open item of the mutant check removed.
