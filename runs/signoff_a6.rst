=======================================
signoff_a6: whole sign-off run of R22
=======================================

``make signoff SIGNOFF_REVISIONS=A SIGNOFF_ARGS="--record -j 6"`` was run
at 2cbdf2c, with a clean working tree and an empty build folder, on a new
machine of 15 cores and 47 GiB. ``make final-b`` had first built R22 and
B17 from the RTL (13.5 minutes for both), with the DEFs of the earlier
builds (md5 ``d46cb32d`` and ``48578419``). The target ran ``signoff run
signoff/archerfish_dir.toml --record -j 6`` on R22 and, beside it, the
project's own checks of revision A. The run began at 18:09 and ended
13,147 s later. ``runs/signoff.csv`` holds the figures that it
recorded.

1 Results
=========

The run printed the lines below, one for each check, with the time from
its start.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 122 s
    PASS  placement    4 of 4 items passed, 129 s
    PASS  design       14 of 14 items passed, 172 s
    PASS  structure    7 of 7 items passed, 178 s
    PASS  grid         7 of 7 items passed, 299 s
    PASS  coverage     11 of 11 items passed, 486 s
    PASS  equiv        6 of 6 items passed, 538 s
    PASS  crossings    4 of 4 items passed, 554 s
    PASS  lvs          7 of 7 items passed, 1405 s
    PASS  bench        16 of 16 items passed, 1422 s
    PASS  macros       11 of 11 items passed, 1488 s
    PASS  electrical   13 of 13 items passed, 2360 s
    PASS  parasitics   3 of 3 items passed, 2369 s
    PASS  slack        42 of 42 items passed, 2382 s
    PASS  corners      11 of 11 items passed, 2382 s
    PASS  power        4 of 4 items passed, 3436 s
    PASS  routing      5 of 5 items passed, 4033 s
    PASS  ir           2 of 2 items passed, 4060 s
    PASS  rtl          7 of 7 items passed, 4740 s
    PASS  gatesim      24 of 24 items passed, 5093 s
    PASS  drc          3 of 3 items passed, 5779 s
    OPEN  mutants      1 of 2 items passed, 6137 s
    PASS  exceptions   3 of 3 items passed, 13124 s
    PASS  clocks       16 of 16 items passed, 13128 s
    PASS  constrained  19 of 19 items passed, 13128 s
    PASS  sdc          21 of 21 items passed, 13147 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN archerfish_dir (not signed off): 27 passed; open: mutants;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict is SIGNOFF OPEN. Every check passed but the mutant check,
which caught 25 of 30 of the full draw (bar 26) with the testbench of
2cbdf2c and is open under its row of the open items. The control draw
caught 18 of 20 and passed. The checks ``clocks``, ``sdc``,
``constrained``, ``exceptions`` and ``goals`` had no verdict on the
repaired RTL before this run.

2 Timing and power
==================

The timing items of the run are given below, in ps. The slacks are those
that ``signoff_a5`` gave on the same layout.

============== ========== ========== ========== ========== ========== ==========
Item           func SS    func TT    func FF    shift SS   shift TT   shift FF
============== ========== ========== ========== ========== ========== ==========
Setup          +17.5      +126.3     +178.8     +5,371.1   +5,515.7   +5,587.6
Hold           +24.6      +18.9      +10.7      +24.6      +18.9      +10.7
============== ========== ========== ========== ========== ========== ==========

The worst setup path at SS runs from ``link_out_ready[0]`` into the link
output register (``u_egress_link.out_flit[80]``). The worst hold paths are
a scan connection into ``u_cfg_axi`` at SS, a scan connection between two
S6 registers at TT, and ``mem_in_flit[5]`` into its input register at FF
(+10.7 ps). The port registers of clk lie within 30.7 ps of their clock's
mean arrival at SS (limit 53.6 ps), and clock slew is 40.6 ps (limit 60).
Static IR drop is 0.88% on VDD and 0.80% on VSS, against 2.5%. Power on
the workload run at TT is 96.5 mW. The size check counts 103,303
synthesized cells (102,837 without buffers and ties) against 150,000.

The constraint audit behind ``clocks``, ``sdc``, ``exceptions`` and
``constrained`` searched from every port before and after the path
exceptions. It began 42 minutes into the run (18:51 for the func mode,
19:06 for the shift mode) and ended at 21:48, after 177 minutes (func) and 162 minutes (shift). In ``signoff_a4`` on R18 it
had taken 116 minutes.

3 The project's own checks
==========================

The target ran the project's checks of R22 beside the sign-off run, with
the code of 2cbdf2c. Each passed:

- ``check-layout``: outline, 55.6% starting utilization (the listed miss),
  halos, pin sides, layers and order, macro orientation, 16 scan chains,
  routed signal wires on M2 to M7, and SLVT at 10.9% of the logic cells.
- ``clock-report`` at SS and FF.
- ``scan-shift`` on all 16 chains (1,975 to 1,976 flops in chains 0 to 14,
  80 in chain 15), and ``xcheck-netlist`` with no unknown control output
  in 251 clock edges after reset.
- ``check-views``: 2,287 signal pins match the DEF, and all 9,042 arcs of
  each model lie within 2 ps or 1% of the block's own timing (largest gap
  +1.47 ps at SS). No arc was moved.
- ``check-views-faults``: each of the five spoiled views failed the view
  check, among them the fast model written with both corners loaded, whose
  minimum period of ``cfg_clk`` read 888.85 ps against the block's 444.54.
  The models as written are the delivered ones, so their case was skipped.
- ``check-abstract``: 457 pins routed with no fault.

The log lines::

    PASS  slvt_share           10.9 % of logic cells are SLVT (at most 32 %)
    PASS  tree_balance         cfg_clk mean arrival +1.0 ps from clk's (limit 30)
    PASS  port_registers_clk   2351 registers, farthest +19.5 ps from the mean (limit 30)
    SCAN SHIFT PASS: 16 chains
    XCHECK PASS
    PASS  arcs_SS                9042 arcs in archerfish_dir, 9042 in the block's timing
    PASS  output_max_SS          2252 arcs, 0 outside 2 ps or 1%; largest gap +1.47 ps at mesh_out_flit[10]
    PASS  fault_shared  the check failed:
    FAIL  min_period_FF          2 arcs, 2 outside 2 ps or 1%; largest gap +444.31 ps at cfg_clk
    PASS  abstract_trial  457 pins, 0 unrouted, 0 router faults

4 Changes after the run
=======================

The testbench of 1f28d91, merged while the constraint audit ran, adds the
two classes of ``link_out`` and ``mesh_out`` taken in turn while ``ready``
rises and falls in alternate cycles (test plan, section 8). With it the
mutant check alone catches 19 of 20 of the control draw (against 18 in this
run) and still 25 of 30 of the full draw. The layout and constraints did
not change.

Revision B (B17) had no whole run here. The runs ``signoff_b5`` and
``signoff_b6`` judged its constraint checks, coverage and goals with
``--only`` (``r_repaired_rtl.rst``), and all passed but the goals check of
``signoff_b5``, which had none of its figures in that selection of checks
and passed in ``signoff_b6``.

The reference model of 126d4e1 follows an owner's WB that the slice takes
under an eviction's lock when the miss that evicts entered just ahead of
it. Run alone, the directed run's ``inexact_traffic`` step had failed on
seeds 2 and 4 with the model at fault, not the slice (test plan, section
10). The twelve runs of sign-off pass with it.
