==============================================
signoff_a9: whole sign-off run of R25, stopped
==============================================

``make signoff SIGNOFF_REVISIONS=A SIGNOFF_ARGS="--record -j 6"`` was
started at 18:24 in a work tree of 6c80ba2, whose build folder held R25
and B20 as ``make final-b`` had built them from empty at 960f320 (DEF md5
``f10b80d6`` and ``d71816b0``). ``make final`` redid only synthesis,
since 6c80ba2 changes one comment of the RTL, and it gave the same
netlist, so R25 was judged as built. The target ran ``signoff run
signoff/archerfish_dir.toml --record -j 6`` on R25 and, beside it, the
project's own checks of revision A. A constraint audit of B20 (``--only
exceptions,clocks,constrained,sdc -j 2``) ran beside it from 18:39.

1 Results
=========

The run was stopped at 19:27, about 63 minutes after its start, once its
mutant check had failed and only the constraint audit was left. The
audit of B20 beside it was stopped at the same time, to leave the
machine to a whole run of B20. The run had printed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 69 s
    PASS  placement    4 of 4 items passed, 83 s
    PASS  structure    7 of 7 items passed, 105 s
    PASS  design       14 of 14 items passed, 132 s
    PASS  grid         7 of 7 items passed, 227 s
    PASS  crossings    4 of 4 items passed, 312 s
    PASS  equiv        6 of 6 items passed, 375 s
    PASS  bench        16 of 16 items passed, 389 s
    PASS  coverage     11 of 11 items passed, 397 s
    PASS  lvs          7 of 7 items passed, 725 s
    PASS  macros       11 of 11 items passed, 1117 s
    PASS  electrical   13 of 13 items passed, 1531 s
    PASS  parasitics   3 of 3 items passed, 1540 s
    PASS  slack        42 of 42 items passed, 1549 s
    PASS  corners      11 of 11 items passed, 1549 s
    PASS  power        4 of 4 items passed, 1915 s
    PASS  ir           2 of 2 items passed, 2209 s
    PASS  routing      5 of 5 items passed, 2430 s
    PASS  gatesim      24 of 24 items passed, 2628 s
    PASS  rtl          7 of 7 items passed, 3040 s
    PASS  drc          3 of 3 items passed, 3184 s
    FAIL  mutants      1 of 2 items passed, 3452 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The mutant check judged the testbench of 6c80ba2. Its survivors were
numbers 2, 5, 26 and 27 of the full draw, which the verification plan
gives as equivalent, and number 7, in the transient table's set compare
with ``alloc1``. The step that had caught number 7 evicted, in five of
its seven rounds, a GV line with only an INV, an eviction that the
narrowed refusal of 960f320 no longer counts, so the widened compare
refused nothing. The step now evicts an LV line with its WB in every
round (5413b39). ``signoff run signoff/archerfish_dir.toml --only mutants
-j 6`` on that testbench then caught 26 of 30 of the full draw and 19 of
the 20 of the control draw that are not equivalent, and passed (430 s).
The same check on the testbench of b2f1bdf had caught 25 of 30.

The run gave no verdict and wrote no figures to ``runs/signoff.csv``. Its
reports are the source of the figures below.

2 Timing and power
==================

The worst slacks of its timing reports, in ps, are given below.

============== ========== ========== ========== ========== ========== ==========
Item           func SS    func TT    func FF    shift SS   shift TT   shift FF
============== ========== ========== ========== ========== ========== ==========
Setup          +13.9      +128.9     +186.5     +5,379.7   +5,540.1   +5,622.1
Hold           +29.6      +20.7      +12.7      +29.6      +20.7      +12.7
============== ========== ========== ========== ========== ========== ==========

The power check gave 96.2 mW at the workload. The static drop of the ir
check was 7.42 mV (1.06%) on VDD and 6.03 mV (0.86%) on VSS, against
2.5% a rail.

3 The project's checks beside it
================================

Every check of revision A passed on R25: ``check-layout`` (53.4%
starting, SLVT 18.2%), ``clock-report`` (port registers of ``clk``
within 19.1 ps of their mean at SS and 19.0 ps at FF, ``cfg_clk``'s mean
+21.5 ps and +17.1 ps from ``clk``'s), ``scan-shift`` (16 of 16 chains),
``xcheck-netlist`` (251 edges, no unknown control output), ``views`` with
``check-views``, ``check-views-faults`` (four spoiled views failed the
check, the written models skipped) and ``check-abstract`` (457 pins, no
router fault).

4 Not judged
============

The constraint audit of R25 (exceptions, clocks, constrained, sdc) did
not end in this run. It ran as a run of its own, recorded in
``runs/r_refusal_rule.rst``. No whole run of R25 has ended with a verdict.
