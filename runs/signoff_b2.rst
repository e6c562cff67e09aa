=================================================
signoff_b2: revision B at the release bars
=================================================

Revision B (B16, made from R18) was judged by ``signoff run
signoff/archerfish_dir_reduced.toml --release -j 6`` in a fresh clone of
45050a3, on the layouts that ``make signoff`` had built in the same clone.
The run ended with **SIGNOFF PASS** for ``archerfish_dir_reduced``, with
30 checks passed and nothing open. With ``signoff_ab2``, which passed
revision A at the release bars, each revision has now passed
``signoff run --release``. The two runs were separate invocations, so this
run does not name release 1.0 (section 4).

1 The first invocation
======================

``make signoff SIGNOFF_REVISIONS=B SIGNOFF_ARGS="--release -j 12"`` was
started at 15:37 in the fresh clone, with an empty build folder. It built
revision A from the RTL to GDS by 15:47 (R18, DEF md5 ``0a49fbb8``, byte
for byte that of ``signoff_ab1`` and ``signoff_ab2``) and then B16 by
15:55 (DEF md5 ``47c33765``, byte for byte that of ``signoff_ab2``), and
started the sign-off run of revision B at 15:55.

At 16:16 the kernel ran out of memory and stopped the sign-off command's
own process, which then held 12.7 GiB beside twelve jobs, among them
six timing sessions of 3 to 4 GiB each. The machine has 15 cores and
47 GiB and no swap. The command had printed 12 checks, all passed, and no verdict,
so the target reported the sign-off run as failed and ended with status 1.
The note beside ``SIGNOFF_ARGS`` in the Makefile (307c75e) gives this
limit.

The project's checks of revision B ran in the same invocation, beside the
sign-off run, and these passed:

- ``check-pins``: north 151, west 712 and notch 712 pins unchanged, and the
  712 south pins moved up by 8.100 um.
- ``equivalence-b``: B16's final netlist is EQUIVALENT to R18's.
- ``check-layout``: 12 of 12, utilization 56.1% at the start, SLVT 14.7%.
- ``clock-report``: cfg_clk's mean arrival +1.5 ps from clk's at SS and
  -11.2 ps at FF.
- ``scan-shift``: 16 chains pass. ``xcheck-netlist``: pass.
- ``views`` and ``check-views``: the LEF's size, origin, outline and 2,287
  pins match the DEF, and 9,034 arcs of each of the SS and FF models lie
  within 2 ps or 1% of the block's own timing.

The abstract's routing trial (``check-abstract``) was stopped at 16:49,
21 minutes in, to free its 4 GiB for the second sign-off run, and so
reported a failure. It passed on the same B16 in ``signoff_ab2``.

2 The sign-off run
==================

The same command was started again at 16:27 in the same clone with ``-j
6``, on the same databases, and printed the lines below, one for each
check, with the time from its start.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 119 s
    PASS  size         2 of 2 items passed, 130 s
    PASS  grid         7 of 7 items passed, 150 s
    PASS  structure    7 of 7 items passed, 173 s
    PASS  design       14 of 14 items passed, 211 s
    PASS  macros       11 of 11 items passed, 381 s
    PASS  bench        16 of 16 items passed, 393 s
    PASS  crossings    4 of 4 items passed, 520 s
    PASS  frozen       3 of 3 items passed, 988 s
    PASS  equiv        6 of 6 items passed, 1193 s
    PASS  lvs          7 of 7 items passed, 1325 s
    PASS  coverage     11 of 11 items passed, 1374 s
    PASS  electrical   13 of 13 items passed, 2180 s
    PASS  parasitics   3 of 3 items passed, 2193 s
    PASS  slack        36 of 36 items passed, 2208 s
    PASS  corners      11 of 11 items passed, 2210 s
    PASS  power        4 of 4 items passed, 4946 s
    PASS  rtl          7 of 7 items passed, 5343 s
    PASS  routing      5 of 5 items passed, 5576 s
    PASS  ir           2 of 2 items passed, 5744 s
    PASS  gatesim      24 of 24 items passed, 6195 s
    PASS  drc          3 of 3 items passed, 6836 s
    PASS  mutants      2 of 2 items passed, 7217 s
    PASS  exceptions   3 of 3 items passed, 9778 s
    PASS  clocks       16 of 16 items passed, 9780 s
    PASS  constrained  19 of 19 items passed, 9780 s
    PASS  sdc          21 of 21 items passed, 9784 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS archerfish_dir_reduced: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

With ``--release`` nothing may be open, and the record check held all 20
figures to within 2% of those that ``signoff_b1`` wrote to
``runs/signoff.csv``. The timing items are those of ``signoff_b1``, in ps:

============== ========== ========== ========== ========== ========== ==========
Item           func SS    func TT    func FF    shift SS   shift TT   shift FF
============== ========== ========== ========== ========== ========== ==========
Setup          +42.0      +145.7     +202.4     +5,438.4   +5,576.7   +5,650.1
Hold           +40.4      +26.0      +17.1      +40.4      +26.0      +17.1
============== ========== ========== ========== ========== ========== ==========

The port registers of clk lie within 13.4 ps of their clock's mean arrival
at every corner (limit 53.6 ps) and clock slew is 38.4 ps (limit 60). The
worst data slew is 258 ps against 320 ps. Static IR drop is 0.74% on VDD
and 0.63% on VSS against 2.5%, and power on the workload run at TT is
96.1 mW. The goals hold the reduced outline's own bound (51,626 um²
against 51,630 um²). The mutant check caught 26 of 30 of the full draw
(survivors 4, 6, 8 and 26) and 18 of 20 of the control draw (survivors 97
and 100, the link output's last-class register and the lost reset of the
RLC data's pass-over count), the ones that the verification plan,
section 8, lists.

3 Times and memory
==================

The run took 163 minutes. Its six timing sessions ran from 16:30 to 17:04,
and the two constraint audits, queued when the last of them ended, ran
from 17:06 to 19:11 (func, 125 minutes) and from 17:08 to 19:06 (shift,
118 minutes). From 17:24 to 17:55 the CI run of 307c75e ran beside it, in
another fresh clone. Memory was logged every 30 seconds: the sign-off
command's own process grew to 18.2 GiB while it read the timing
sessions' results, and at least 8.9 GiB stayed available.

In ``signoff_ab2`` the func audit of revision A took 170 minutes, on the
same machine, beside a second clone's layout and checks. Revision B's
sign-off run in ``signoff_b1`` took 114 minutes on an earlier machine,
with an audit of 81 minutes.

4 What this run does not show
=============================

Release 1.0 needs one ``make signoff`` of both revisions from a clean
checkout to pass. The two sign-off runs are never run side by side, so on
this machine one such invocation takes the builds (18 minutes here), then
revision A's sign-off run and then revision B's: about 163 minutes for B
at ``-j 6`` by this run, and 253 minutes for A at ``-j 4`` by
``signoff_ab2``, whose audit ran beside other work. That one invocation
has not been run.
