=======================================
signoff_a3: whole sign-off run of R16
=======================================

``make signoff SIGNOFF_REVISIONS=A SIGNOFF_ARGS="--record -j 4"`` was run
in a fresh clone of 7cb64fd. It built layout R16 from the RTL to GDS, ran
``signoff run signoff/archerfish_dir.toml --record -j 4`` on it and then
the project's own checks of the routed design. The run began at 18:41 and
its sign-off part ended 9,384 s later. ``runs/signoff.csv`` holds the
figures that it recorded.

An earlier start of the same command, in a fresh clone of cf8ae2a on
layout R15, was stopped 38 minutes in. By then its equivalence check and
its 36 slack items had passed, and its electrical check had failed on one
input, ``link_out_ready[0]``, which drove an OAI21 and an inverter with no
buffer between. The repair had replaced that port's buffer. R16 differs
from R15 only in the setting that keeps every port's own buffer
(``tools/README.rst``, section 6).

1 Results
=========

The run printed the lines below, one for each check, with the time from
its start.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 66 s
    PASS  placement    4 of 4 items passed, 83 s
    PASS  structure    7 of 7 items passed, 112 s
    PASS  grid         7 of 7 items passed, 122 s
    PASS  design       14 of 14 items passed, 124 s
    PASS  crossings    4 of 4 items passed, 379 s
    PASS  lvs          7 of 7 items passed, 941 s
    PASS  equiv        6 of 6 items passed, 1359 s
    PASS  electrical   13 of 13 items passed, 2236 s
    PASS  parasitics   3 of 3 items passed, 2245 s
    FAIL  slack        35 of 36 items passed, 2255 s
    PASS  corners      11 of 11 items passed, 2255 s
    PASS  coverage     11 of 11 items passed, 3684 s
    PASS  power        4 of 4 items passed, 3861 s
    PASS  bench        16 of 16 items passed, 4172 s
    PASS  macros       11 of 11 items passed, 4285 s
    PASS  ir           2 of 2 items passed, 4560 s
    PASS  rtl          7 of 7 items passed, 5319 s
    PASS  routing      5 of 5 items passed, 5604 s
    PASS  gatesim      24 of 24 items passed, 6288 s
    PASS  drc          3 of 3 items passed, 7831 s
    OPEN  mutants      1 of 2 items passed, 8380 s
    PASS  exceptions   3 of 3 items passed, 9379 s
    PASS  clocks       16 of 16 items passed, 9381 s
    PASS  constrained  19 of 19 items passed, 9381 s
    PASS  sdc          21 of 21 items passed, 9384 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL archerfish_dir (not signed off): 26 passed; failed: slack;
    open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict is SIGNOFF FAIL. The slack check failed on one item, setup in
func mode at SS, and the mutant check is open at 25 of 30 with the five
survivors of the test plan, section 8.

2 Timing
========

The timing items of the run are given below, in ps.

============== ========== ========== ========== ========== ========== ==========
Item           func SS    func TT    func FF    shift SS   shift TT   shift FF
============== ========== ========== ========== ========== ========== ==========
Setup          -9.7       +116.1     +177.6     +5,345.5   +5,515.1   +5,601.9
Hold           +27.7      +17.7      +8.9       +27.7      +17.7      +8.9
============== ========== ========== ========== ========== ========== ==========

Five endpoints missed setup at SS, by 14.4 ps in all, all on paths from
``link_out_ready[1]`` into the link output port (worst
``u_egress_link.out_flit[229]``). The input's budget counts from the clock
pin at the mean arrival, and that pin is timed late while the capture
register is timed early, so the path gives up about 67 ps to the tree and
its derates::

    0.4674 ^ u_egress_link.g_second_half[0].g_present.copied[98]$_DFF_P_/CLK
    0.5900    1.0574 ^ input external delay
    ...
    1.4718 ^ u_egress_link.out_flit[229]$_DFFE_PP_/CLK
    -0.0097   slack (VIOLATED)

On R15 the same paths met by 5.1 ps. The port buffer that R16 keeps, a
repeater on each of the two ``link_out_ready`` inputs, cost them about
15 ps.

The clocks check passed with the port registers within 14.5 ps of their
clock's mean arrival (limit 53.6 ps) at every corner, and clock slew at
34.7 ps (limit 60). Static IR drop was 0.89% on VDD and 0.83% on VSS.

3 Constraint audit
==================

The constraint audit behind the sdc, exceptions, constrained and clocks
checks finished for the first time in a whole run, and all four passed.
Its sessions began 34 minutes into the run and ended after about 122
minutes, within the 160 minutes of patience 8. Before the exceptions they
searched about 6 s an input while the other checks ran beside them, and
after them about 27 inputs a minute once most checks had ended. The
``tool:`` row of the open items was taken out before the run, and no row
stands for these checks.

4 Layouts R17 and R18
=====================

The flow now repairs the routed design on its own extraction, with the
port budgets read again on the extracted tree (``flow/route_post.tcl``).
Timed so, the routed R16 read -10.1 ps of setup, within 0.4 ps of
sign-off's figure. R17 (e9063e6) repaired it to -2.2 ps in the flow, and
sign-off's slack and electrical checks (``--only slack,electrical``) then
read::

    PASS  electrical   13 of 13 items passed, 2427 s
    FAIL  slack        35 of 36 items passed, 2432 s
            fail setup/func/SS: -0.001425 ns (at least 0), link_out_ready[1]
            to u_egress_link.queue_count[1][3]$_DFF_P_/D; 1 of 59014
            endpoints miss, by 0.001425 ns in all
    figures: period_ns=1.0714 setup_slack_ns=-0.001425 hold_slack_ns=0.012454

The register that missed is a scan flop, which the repair may not resize.
R18 (73dcc11) gives the 22 registers under 5 ps of setup slack after the
repair the SLVT flavour of their own cell, which needs no new wires. The
flow then read +1.9 ps of setup and +5.5 ps of hold, and sign-off's checks
run on their own (``--only slack,electrical,equiv,rtl -j 3``) passed::

    PASS  equiv        6 of 6 items passed, 116 s
    PASS  electrical   13 of 13 items passed, 1807 s
    PASS  slack        36 of 36 items passed, 1811 s
    PASS  rtl          7 of 7 items passed, 3394 s
    figures: period_ns=1.0714 setup_slack_ns=0.002177 hold_slack_ns=0.004957

Setup is met by 2.2 ps at SS and hold by 5.0 ps at FF, with 23.5 ps of
hold at SS and 11.3 ps at TT in both modes.

5 The project's own checks
==========================

``make signoff`` ran the project's checks on R16 after the sign-off run,
with these results:

- ``check-layout`` passed: outline, 53.3% starting utilization, halos, pin
  sides, layers and order, macro orientation, 16 scan chains, signal
  layers M1 to M7, and SLVT at 10.3% of the logic cells.
- ``clock-report`` passed: the 22 port registers of clk lie within 12.0 ps
  of its mean arrival at SS and at FF, and cfg_clk's mean arrival is
  +9.4 ps (SS) and +14.2 ps (FF) from clk's, against 30 ps.
- ``scan-shift`` passed on all 16 chains, and ``xcheck-netlist`` found no
  unknown control output in 251 clock edges after reset.
- ``check-views`` passed: the LEF's 2,287 signal pins match the DEF, and
  every arc of the SS and FF models lies within 2 ps or 1% of the block's
  own timing.
- ``check-views-faults`` failed. Four of its five spoiled views failed the
  view check as they must, but the fifth, the models as the timing tool
  wrote them before any arc is moved onto the block's own timing, passed
  it: on R16 the written models already agreed with the block (0 of 9,038
  arcs moved at either corner), so that case no longer spoils anything.
  It is listed in ``signoff/pending``.
- ``check-abstract`` failed as before: the router found no access point
  for a pin of the abstract (DRT-0073, 457 pins tried), as listed in
  ``signoff/pending``.

The target therefore ended with "not signed off: no SIGNOFF PASS for each
of A".

6 Not judged here
=================

R17 and R18 were judged by the checks named in section 4 alone, and no
whole run has judged them. R18's hold margin at FF (5.0 ps) is about the
4 to 6 ps by which hold inside a block can read worse in flat timing at the
chip, so the chip should check it flat. Revision B is recorded in
``b_strip_eco.rst``.
