===========================================================
signoff_ab2: revision A at the release bars, checks of both
===========================================================

``make signoff SIGNOFF_ARGS="--release -j 4"`` was started at 09:42 in a
fresh clone of fc3addd, with an empty build folder. It built revision A
from the RTL to GDS in 12 minutes (R18, DEF byte for byte that of
``signoff_ab1``) and started ``signoff run signoff/archerfish_dir.toml
--release -j 4`` at 09:53. That run ended with **SIGNOFF PASS** for
``archerfish_dir``. Revision B was built and every check of the project's
own on both revisions was run in a second fresh clone, of 1610ed7, and all
of them passed. Revision B's sign-off run was not made (section 4), so
this run does not name release 1.0.

1 Revision A
============

The sign-off run printed the lines below, one for each check, with the
time from its start.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 127 s
    PASS  placement    4 of 4 items passed, 144 s
    PASS  design       14 of 14 items passed, 169 s
    PASS  structure    7 of 7 items passed, 179 s
    PASS  grid         7 of 7 items passed, 182 s
    PASS  equiv        6 of 6 items passed, 1146 s
    PASS  lvs          7 of 7 items passed, 1591 s
    PASS  crossings    4 of 4 items passed, 1959 s
    PASS  macros       11 of 11 items passed, 2137 s
    PASS  coverage     11 of 11 items passed, 4175 s
    PASS  bench        16 of 16 items passed, 4548 s
    PASS  electrical   13 of 13 items passed, 4671 s
    PASS  parasitics   3 of 3 items passed, 4681 s
    PASS  slack        36 of 36 items passed, 4694 s
    PASS  corners      11 of 11 items passed, 4695 s
    PASS  power        4 of 4 items passed, 4769 s
    PASS  ir           2 of 2 items passed, 5980 s
    PASS  routing      5 of 5 items passed, 6859 s
    PASS  rtl          7 of 7 items passed, 7334 s
    PASS  gatesim      24 of 24 items passed, 8930 s
    PASS  drc          3 of 3 items passed, 11002 s
    PASS  mutants      2 of 2 items passed, 11531 s
    PASS  exceptions   3 of 3 items passed, 15176 s
    PASS  constrained  19 of 19 items passed, 15178 s
    PASS  clocks       16 of 16 items passed, 15179 s
    PASS  sdc          21 of 21 items passed, 15182 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS archerfish_dir: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

With ``--release`` nothing may be open, and the record check holds the
run's figures to ``runs/signoff.csv``. All 20 figures lay within 2% of
those that ``signoff_a4`` recorded, since the layout is the same. The
timing items are those of ``signoff_ab1``, in ps:

============== ========== ========== ========== ========== ========== ==========
Item           func SS    func TT    func FF    shift SS   shift TT   shift FF
============== ========== ========== ========== ========== ========== ==========
Setup          +2.2       +120.9     +176.9     +5,343.1   +5,515.0   +5,603.1
Hold           +23.5      +11.3      +5.0       +23.5      +11.3      +5.0
============== ========== ========== ========== ========== ========== ==========

Port skew is 15.0 ps, clock slew 34.7 ps, IR drop 0.89% of VDD at most,
power 96.4 mW and the die 53,763 um². The mutant check caught 26 of 30 of
the full draw (survivors 4, 6, 8 and 26, as in the test plan, section 8)
and 18 of 20 of the control draw. The two control survivors, numbered 97
and 100 in this run (96 and 99 in ``signoff_ab1``), are the link output's
last-class register and the lost reset of the RLC data's pass-over count,
the two that the test plan lists.

The run took 253 minutes, against 158 in ``signoff_ab1`` on an earlier
machine. Each check was slower, equiv most (1,146 s against 245 s, with
nothing else running). The constraint audit began 80 minutes into the run
and took 173 minutes, and it was not stopped by the command's time-out.

2 The project's own checks
==========================

At 11:28, with the sign-off run in its constraint audit, ``make final-b``
was started in the same clone, outside the target, to build revision B
beside it. It began to place revision A again (section 3) and was stopped
after a minute, during global placement. It had rewritten the floorplan databases
and the first two placement databases. The routed results that the
sign-off run reads (``6_final`` database, DEF, netlist, SPEF and GDS) kept
their contents and times from 09:52 and 09:53. The target's shell was then
stopped, so that its own later steps would not place revision A again while
the sign-off run went on. The sign-off run went on to its verdict on its
own.

Revision B and every project check were run in a fresh clone of 1610ed7
instead. There ``make final-b`` built R18 again (the same DEF, md5
``0a49fbb8``) and B16 (global-route overflow 1,078, router faults 0, as
in B16 before). The checks were run one after another, as the target of
8aeda65 runs them, by a list of the same make commands, from 11:55 to
13:45. Every one passed:

=============================== ======================== ========================
Check                           R18                      B16
=============================== ======================== ========================
Layout (``check-layout``)       12 of 12; utilization    12 of 12; utilization
                                53.3%; SLVT 10.2%        56.1%; SLVT 14.7%
Clock report, SS                cfg_clk +9.2 ps; port    cfg_clk +1.5 ps; port
                                registers 12.1 ps        registers 13.3 ps
Clock report, FF                cfg_clk +14.1 ps; port   cfg_clk -11.2 ps; port
                                registers 12.2 ps        registers 6.7 ps
Scan shift                      16 chains pass           16 chains pass
Reset check of the netlist      ``XCHECK PASS``          ``XCHECK PASS``
View check                      2,287 pins; 9,034 arcs   2,287 pins; 9,034 arcs
                                a corner within 2 ps     a corner within 2 ps
                                or 1%                    or 1%
View fault cases                pin, abstract, arc and   not run for B
                                shared fail; model
                                skipped
Abstract routing trial          457 pins, 0 faults       457 pins, 0 faults
Pin comparison                  not applicable           north 151, west 712,
                                                         notch 712 unchanged;
                                                         south 712 up 8.100 um
Equivalence with R18            not applicable           EQUIVALENT
=============================== ======================== ========================

3 Flow stages placed again
==========================

The stage settings were taken from make's ``MAKEOVERRIDES``, where
``SIGNOFF_ARGS="--release -j 4"`` splits into several words. Only the first
was filtered out, so the target's settings sum held ``-j 4`` and a plain
``make final-b`` found revision A's floorplan out of date. Revision B's
layout and clock checks in the target pass ``ROUTED_DEF`` and
``ROUTED_SPEF``, which were not filtered at all, so the target of fc3addd
would have placed revision A again in the middle of its own run. 1610ed7
takes the settings from the names of the command-line variables, and a dry
run gave the same settings sum with no override, with ``SIGNOFF_ARGS`` and
with ``ROUTED_DEF`` and ``REVISION``, and a new one with ``OUTLINE_SCALE``.
The second clone ran every check with ``ROUTED_DEF`` and built nothing
again.

The target of 2e14221 was then run with ``SIGNOFF_ARGS="--only lock"`` in
another fresh clone, to see its order. Revision A was built once, and
revision B's sign-off run started when ``make final-b`` had ended, while
revision A's checks went on beside it. That run was stopped during
revision A's clock report, so it shows the order and no result.

4 Not run
=========

Revision B's sign-off run was not made. Sign-off runs are made one at a
time, and after revision A's, which ended at 14:06, a run of revision B at
this machine's speed (about 1.6 times ``signoff_b1``'s 115 minutes) would
have taken about three hours more, so it was not started. Revision B was
last signed off by ``signoff_b1`` on the same B16. ``check-views-faults`` was
not run on B16, as in the target, which runs it for revision A only.

``make signoff`` has therefore not passed for both revisions in one run,
and release 1.0 is not named. The target of 8aeda65 and 1610ed7 runs the
checks beside the two sign-off runs, so its length is that of the builds
and the two sign-off runs. By this run's times that is about seven and a
half hours on this machine (12 minutes, 253 minutes and about 185). A
larger ``-j`` for the sign-off command has not been measured.
