===========================================
signoff_a8: whole sign-off run of R24
===========================================

``make signoff SIGNOFF_REVISIONS=A SIGNOFF_ARGS="--record -j 6"`` was
started at 09:29 on 8ba70dd, whose RTL, constraints and layout scripts are
those of 6e18421. The build folder held R24 and B19 as ``make final-b`` had
built them from empty at 6e18421, and ``make final`` found R24 up to date
(DEF md5 ``2f3d6279``). The target ran ``signoff run
signoff/archerfish_dir.toml --record -j 6`` on R24 and, beside it, the
project's own checks of revision A. Nothing else ran on the machine for
its first 158 minutes. From then on, while only the constraint audit was
left, ``signoff run signoff/archerfish_dir_reduced.toml --only
lock,design,bench,coverage,mutants -j 4`` ran beside it in a folder of its
own (section 4). ``runs/signoff.csv`` holds the figures that the run
recorded.

1 Results
=========

The run ended 11,961 s (199 minutes) after its start with the verdict
SIGNOFF PASS. It printed the lines below, one for each check, with the
time from its start::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 74 s
    PASS  placement    4 of 4 items passed, 107 s
    PASS  structure    7 of 7 items passed, 136 s
    PASS  design       14 of 14 items passed, 141 s
    PASS  grid         7 of 7 items passed, 305 s
    PASS  coverage     11 of 11 items passed, 427 s
    PASS  crossings    4 of 4 items passed, 570 s
    PASS  equiv        6 of 6 items passed, 617 s
    PASS  bench        16 of 16 items passed, 618 s
    PASS  lvs          7 of 7 items passed, 1228 s
    PASS  electrical   13 of 13 items passed, 2334 s
    PASS  parasitics   3 of 3 items passed, 2338 s
    PASS  slack        42 of 42 items passed, 2351 s
    PASS  corners      11 of 11 items passed, 2352 s
    PASS  macros       11 of 11 items passed, 2701 s
    PASS  power        4 of 4 items passed, 3324 s
    PASS  ir           2 of 2 items passed, 3753 s
    PASS  routing      5 of 5 items passed, 4056 s
    PASS  gatesim      24 of 24 items passed, 4450 s
    PASS  rtl          7 of 7 items passed, 4834 s
    PASS  drc          3 of 3 items passed, 5342 s
    PASS  mutants      2 of 2 items passed, 5551 s
    PASS  exceptions   3 of 3 items passed, 11940 s
    PASS  clocks       16 of 16 items passed, 11943 s
    PASS  constrained  19 of 19 items passed, 11943 s
    PASS  sdc          21 of 21 items passed, 11961 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS archerfish_dir: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant check caught 26 of 30 mutants of the full draw and 19 of the 20
of the control draw that are not equivalent to the design (two more are
equivalent), with the testbench of 8ba70dd. Its survivors are numbers 2, 5, 26 and 27
of the full draw and 96 of the control draw, those that the verification
plan lists. The rtl check notes that 502 of 88,436
compare points rest on 20,000 random cycles rather than a proof, and the
DRC deck ran on 114 of the die's 567 windows, as the command chooses.
These are the command's own notes; they are not verdicts.

2 Timing and power
==================

The worst slacks of the timing reports, in ps, are given below.

============== ========== ========== ========== ========== ========== ==========
Item           func SS    func TT    func FF    shift SS   shift TT   shift FF
============== ========== ========== ========== ========== ========== ==========
Setup          +16.4      +128.1     +183.7     +5,355.2   +5,532.2   +5,601.8
Hold           +31.1      +20.4      +12.8      +31.1      +20.4      +12.8
============== ========== ========== ========== ========== ========== ==========

The worst setup path at every corner runs from ``link_out_ready[0]`` into
the link output register (``u_egress_link.out_flit[58]``). The worst hold
paths are scan connections: into ``u_dir_pipeline.s7_write[63]`` at SS,
between two ``u_ingress_link.beat_header`` bits at TT, and into
``u_dir_pipeline.release_index[0]`` at FF (+12.8 ps).

The port registers of ``clk`` lie within 29.1 ps of their clock's mean
arrival at SS (limit 53.6 ps), the clock skew is 46.5 ps, the clock slew
34.6 ps (limit 60) and the mean insertion delay 430 ps. Static IR drop is
0.89% on VDD (6.24 mV) and 0.79% on VSS (5.55 mV), against 2.5%. Power on
the workload run at TT is 96.1 mW, 71.2 mW of it in the macros as their
Liberty views give it. The size check counts 97,944 synthesized cells
against 150,000.

The constraint audit behind ``clocks``, ``sdc``, ``exceptions`` and
``constrained`` began 42 minutes into the run (10:11 for the func mode,
10:14 for the shift mode) and ended at 12:49, 158 minutes after the
func mode's start. In ``signoff_a6`` on R22 it had taken 177 minutes.

3 The project's own checks
==========================

The target ran the project's checks of R24 beside the sign-off run. Each
passed:

- ``check-layout``: outline, 53.3% starting utilization (61.5% with the
  inserted cells), halos, pin sides, layers and order, macro orientation,
  16 scan chains, routed signal wires on M2 to M7, and SLVT at 12.2% of
  the logic cells.
- ``clock-report`` at SS and FF: ``cfg_clk`` within +1.6 ps (SS) and
  +3.5 ps (FF) of ``clk``'s mean arrival, the port registers of ``clk``
  within +20.7 ps and +18.6 ps of their mean.
- ``scan-shift`` on all 16 chains, and ``xcheck-netlist`` with no unknown
  control output after reset.
- ``views`` and ``check-views``: 2,287 signal pins match the DEF, and all
  9,042 arcs of each model lie within 2 ps or 1% of the block's own timing
  (largest gap +1.49 ps, at SS). No arc was moved.
- ``check-views-faults``: each of four spoiled views failed the view
  check, among them the fast model written with both corners loaded, whose
  minimum period of ``cfg_clk`` read 830.85 ps against the block's 414.16.
  The models as written are the delivered ones, so their case was skipped.
- ``check-abstract``: 457 pins routed with no router fault.

Log lines::

    PASS  utilization          53.3 % starting, 61.5 % with inserted cells (target 52.0 % +- 2), placeable 34599 um2
    PASS  slvt_share           12.2 % of logic cells are SLVT (at most 32 %)
    PASS  tree_balance         cfg_clk mean arrival +1.6 ps from clk's (limit 30)
    PASS  port_registers_clk   2341 registers, farthest +20.7 ps from the mean (limit 30)
    PASS  output_max_SS          2252 arcs, 0 outside 2 ps or 1%; largest gap +1.49 ps at mesh_out_flit[64]
    PASS  fault_shared  the check failed:
    FAIL  min_period_FF          2 arcs, 2 outside 2 ps or 1%; largest gap +416.69 ps at cfg_clk
    PASS  abstract_trial  457 pins, 0 unrouted, 0 router faults

4 Revision B's mutant check on the same testbench
=================================================

``signoff run signoff/archerfish_dir_reduced.toml --only
lock,design,bench,coverage,mutants -j 4`` ran at 8ba70dd beside the
audit, in its own folder. It ended SIGNOFF PARTIAL, as a run of some
checks does, with all five checks passed; the mutant check caught 26 of 30
and 19 of 20, the check that ``signoff_b9`` left open on the testbench of
6e18421. The bench figures were a request rate of 100%, a mixed request
rate of 100%, a line rate of 100%, a hit latency of 9 cycles and a memory
round trip of 35 cycles. This is not a whole run of revision B.
