============================================
signoff_b11: whole sign-off run of B20
============================================

``make signoff SIGNOFF_REVISIONS=B SIGNOFF_ARGS="--record -j 6"`` was
first started at 19:54 in a work tree of 6a63df1, whose build folder held
R25 and B20 as ``make final-b`` had built them from empty at 960f320.
``make final-b`` found B20 up to date (DEF md5 ``d71816b0``). About 11
minutes in, after its coverage check, the kernel stopped the sign-off
command for want of memory while CI of 6a63df1 ran beside it with a
sign-off run of its own at ``-j 8``::

    Out of memory: Killed process 30838 (python3) total-vm:18177884kB, anon-rss:13692528kB

The project's checks of revision B, which the target runs beside, went on
and passed (``runs/r_refusal_rule.rst``, section 3). The whole run was
then started again alone at 20:31 in the same work tree, as ``signoff run
signoff/archerfish_dir_reduced.toml --record -j 6``, with only the
constraint audit of R25 (``--only exceptions,clocks,constrained,sdc -j
2``) beside it.

1 Results
=========

The run ended 4,696 s (78 minutes) after its start with the verdict
SIGNOFF PASS. It printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 79 s
    PASS  size         2 of 2 items passed, 86 s
    PASS  grid         7 of 7 items passed, 107 s
    PASS  structure    7 of 7 items passed, 118 s
    PASS  design       14 of 14 items passed, 200 s
    PASS  crossings    4 of 4 items passed, 359 s
    PASS  frozen       3 of 3 items passed, 560 s
    PASS  equiv        6 of 6 items passed, 642 s
    PASS  coverage     11 of 11 items passed, 699 s
    PASS  lvs          7 of 7 items passed, 736 s
    PASS  bench        16 of 16 items passed, 745 s
    PASS  macros       11 of 11 items passed, 793 s
    PASS  electrical   13 of 13 items passed, 846 s
    PASS  parasitics   3 of 3 items passed, 849 s
    PASS  slack        42 of 42 items passed, 856 s
    PASS  corners      11 of 11 items passed, 858 s
    PASS  power        4 of 4 items passed, 2169 s
    PASS  ir           2 of 2 items passed, 2444 s
    PASS  routing      5 of 5 items passed, 2583 s
    PASS  rtl          7 of 7 items passed, 2666 s
    PASS  gatesim      24 of 24 items passed, 3068 s
    PASS  drc          3 of 3 items passed, 3360 s
    PASS  mutants      2 of 2 items passed, 3545 s
    PASS  exceptions   3 of 3 items passed, 4693 s
    PASS  constrained  19 of 19 items passed, 4695 s
    PASS  clocks       16 of 16 items passed, 4695 s
    PASS  sdc          21 of 21 items passed, 4696 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS archerfish_dir_reduced: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The mutant check caught 26 of 30 mutants of the full draw and 19 of the 20
of the control draw that are not equivalent (two more are equivalent),
with the testbench of 6a63df1 (that of 5413b39). Its survivors are numbers
2, 5, 26 and 27 of the full draw and 96 of the control draw, which the
verification plan lists. Coverage was 98.2% of lines (2,426 of 2,470) and
97.0% of branches (919 of 947). The constraint audit took far less time
than in ``signoff_b10`` (145 minutes in all); the command does not print
the time of each of its steps, and the cause was not looked into.

2 Timing and power
==================

The worst slacks of the timing reports, in ps, are given below.

============== ========== ========== ========== ========== ========== ==========
Item           func SS    func TT    func FF    shift SS   shift TT   shift FF
============== ========== ========== ========== ========== ========== ==========
Setup          +38.9      +148.2     +201.3     +5,412.9   +5,578.6   +5,654.6
Hold           +39.7      +25.4      +17.1      +39.7      +25.4      +17.1
============== ========== ========== ========== ========== ========== ==========

Port registers of ``clk`` lie within 22.0 ps of their mean at SS (limit
53.6 ps). The power check gave 96.5 mW at the workload, and the static
drop of the ir check was 5.63 mV (0.80%) on VDD and 4.15 mV (0.59%) on
VSS. ``runs/signoff.csv`` holds the figures that the run recorded:
synthesized cells 98,712, die area 51,626 um², cell area 21,330 um² and
wire length 1.52 m.
