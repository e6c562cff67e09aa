==================================================
R19 to R22 and B17: layouts of the repaired RTL
==================================================

The RTL was repaired after 2dec67d for faults seen at its ports: output
packets are finished across a core reset, the AXI4-Lite response valids
fall with ``cfg_rst_n``, S1 takes one request per cycle, and an IDATA
carries the line only from the named owner, with the requester's data
sent at the last answer. ``scan_en`` is now timed in the functional mode.
Each layout below was built from an empty folder with the layout scripts
that built R18 and B16. This record gives what the repairs cost in timing
and area, how the cost was taken back, and the sign-off checks of the last
layouts.

1 Timing
========

The first layout of the repairs, R19, missed setup by 50.1 ps at the end
of the flow and hold by 2.0 ps. Its 435 failing endpoints fell in two
groups. The larger group ran from the ``ready`` pins of ``link_out`` to
the output register and queue counters of the link output port (242 flit
and 93 header registers), a path that had 0.5 ps in R18::

    Startpoint: link_out_ready[1] (input port clocked by clk)
    Endpoint: u_egress_link.queue_count[0][3]$_DFF_P_
                      590.0 1077.9 ^ input external delay
                            1497.5   data arrival time
                            1448.7   data required time
                             -48.8   slack (VIOLATED)

The reset repair had put the open-packet flag and the wait for a line's
second flit into the output port's next-state logic behind ``ready``. The
other group ran from the S5 registers to the S6 entry write (-49.3 ps),
which the protocol repair had lengthened with the flag of a set without a
usable way. R20 added output queues of 14 headers, and R21, with every
repair merged, missed by 73.7 ps. Removing one unread transient field
between R20 and R21 moved the worst path by 37 ps, so both paths had no
margin left in the form they had.

Both were recast in the RTL (merged at 697439c). Each register that
``ready`` steers now gets both of its next values from registered state,
and ``ready`` makes the last choice in front of the register. The S5
decisions take a registered copy of the S4 set match, and each
candidate's next entry comes from a short function of the command and the
line's facts. Proofs run beside the work, which the project does not keep,
showed the recast output ports and next-entry function equal to the logic
they replaced, and the twelve testbench runs pass on the recast RTL. R22 met setup by 15.1 ps and
hold by 11.4 ps in the flow.

A first hold miss of R20 (-0.8 ps at SS, from an output flit register to
its parking register) came from the routed repair's last SLVT swap, which
is now taken back where it leaves less than 5 ps of hold (2807b72). R20
then ended at +5.0 ps of hold.

2 Area
======

Output queues of 14 headers for all five queues cost 5,266 synthesized
cells, and R20 started at 57.2% utilization. Only the ``mesh_out`` and
``link_out`` request queues need 14 (specification, section 3.3), so the
other three went back to 10 (557baf2). R22 starts at 55.6%, against 53.3%
for R18 on the same outline, and misses the specification's 52% by more
than the floorplan check's 2 points. The outline is fixed by the limits,
so the miss is listed in ``signoff/pending``. Revision B starts at 58.5%
against its own 57.3% and passes.

The table below gives the figures at the end of the flow.

===== ========= ========= ========= ========= ============ ============ ==============
Run   Commit    Setup     Hold      Overflow  Area (um2)   Utilization  Cells (synth)
===== ========= ========= ========= ========= ============ ============ ==============
R18   73dcc11   +1.9      +5.5      769       21,217       53.3%        98,229
R19   3dc7983*  -50.1     -2.0      1,844     21,593       54.3% (a)    not kept
R20   a8b4891*  -36.7     +5.0      641       22,638       57.2%        not kept
R21   1714858*  -73.7     +5.6      1,132     22,999       57.2% (a)    not kept
R22   611b291   +15.1     +11.4     2,103     21,986       55.6%        103,317
B17   611b291   +46.6     +17.8     2,957     22,080       58.5%        same netlist
===== ========= ========= ========= ========= ============ ============ ==============

(a) The flow's own figure at the floorplan, less the 1.0 point by which it
exceeded the check's for R18 and R22.

R18 was built again from 2dec67d in this series with the same DEF (md5
``0a49fbb8``). R22 (DEF md5 ``d46cb32d``) and B17 (``48578419``) were each
built twice in separate folders with the same DEF. Global-route overflow
rose to 2,103 and 2,957 tracks, in the ring round the RLC data macros that
``signoff/pending`` describes, and the detailed router ended with no fault
in every run.

3 Checks of R22 and B17
=======================

``signoff run --only`` judged R22 (``signoff_a5``, started 05:29 in a
worktree of 611b291, ``-j 6``) with every check but ``constrained``,
``exceptions`` and ``record``, and B17 (``signoff_b3``, started 06:24,
``-j 3``) with every check but those, ``sdc``, ``clocks``, ``coverage`` and
``mutants``, which are the same RTL's. The constraint audit behind the
clocks check of ``signoff_a5`` was still running after an hour, and the run
was stopped at 06:32 to free memory for the landing checks, so its
``mutants``, ``clocks``, ``sdc`` and ``goals`` have no verdict. Every check
that ended passed. The table below gives the figures. The whole run
``signoff_a6`` later judged R22 with every check, and gave the same
slacks (``signoff_a6.rst``).

=========================== ======================== ========================
Check                       R22 (signoff_a5)         B17 (signoff_b3)
=========================== ======================== ========================
slack, func, SS             setup +17.5 ps,          setup +51.2 ps,
                            hold +24.6 ps            hold +36.5 ps
slack, func, TT and FF      hold +18.9 and +10.7 ps  hold +24.9 and +17.1 ps
slack, shift                hold as func             hold as func
electrical                  13 of 13                 13 of 13
equiv, rtl                  pass                     pass
ir                          0.88% VDD, 0.80% VSS     0.74% VDD, 0.75% VSS
drc, lvs                    pass                     pass (drc in signoff_b4)
gatesim                     24 of 24                 24 of 24 (signoff_b4)
placement, macros, grid,    pass                     pass
routing, structure,
crossings, power, corners,
parasitics, size
clocks, sdc, mutants, goals stopped, no verdict      goals not ended; others
                                                     not run
=========================== ======================== ========================

The worst setup path of R22 runs from ``link_out_ready[0]`` to the link
output register (+17.5 ps), the path that the recast ready selects were
made for, and the worst hold path from ``mem_in_flit[5]`` to its input
register (+10.7 ps at FF). ``scan_en`` has +140.4 ps of setup at SS.

The project's own checks passed on both layouts: ``check-layout`` (with
revision A's utilization reported as the listed miss), ``clock-report``
(port registers within 19.5 ps of the mean at SS and 18.7 ps at FF on R22,
``cfg_clk`` +1.0 ps and +8.7 ps from ``clk``), ``scan-shift`` (16 chains),
``xcheck-netlist`` (251 edges, no unknown control output), ``check-pins``
and ``equivalence-b`` (B17 equal to R22).

The machine that ran ``signoff_b3`` was shut down at about 07:35, while
its ``drc``, ``gatesim`` and ``goals`` checks were still running, so
those three have no verdict from that run. On a new machine both layouts
were built again from an empty folder at f172705, whose RTL, constraints
and layout scripts are those of 611b291: the DEFs came out the same (md5
``d46cb32d`` and ``48578419``). On them:

- ``make views check-views`` wrote R22's hand-off views and passed every
  item: 2,287 signal pins of the LEF against the DEF, and 9,042 arcs at
  each of SS and FF, with setup, hold and clock-to-output arcs within
  1.47 ps of the block's own timing. ``scan_en`` has setup and hold arcs
  to ``clk`` and ``cfg_clk`` in both models, and ``test_mode`` has none.
- ``make check-abstract`` on R22's abstract routed all 457 trial pins with
  no router fault.
- the same views and trial of B17 passed: 2,287 pins, 9,042 arcs at each
  corner within 1.32 ps, and 457 trial pins with no router fault.
- ``signoff_b4`` (``signoff run --only drc,gatesim -j 4``) judged B17:
  ``gatesim`` passed 24 of 24 items (1,303 s) and ``drc`` 3 of 3
  (1,744 s, on 108 of the die's 540 windows, the macros taken as their
  LEF pins), verdict SIGNOFF PARTIAL as an ``--only`` run.

The whole run ``signoff_a6`` later judged R22 with every check
(``signoff_a6.rst``), and ran ``check-views-faults`` on R22's views. B17's
remaining checks were judged by two more ``--only`` runs, ``signoff_b5``
at 1f28d91 and ``signoff_b6`` at 71fbe8b (both with the RTL, constraints
and layout scripts of 611b291), each with its own output folder:

- ``signoff_b5`` (``--only sdc,clocks,constrained,exceptions,goals,coverage
  -j 4``) passed ``coverage`` (140 s), ``exceptions``, ``constrained``,
  ``clocks`` and ``sdc`` (8,614 to 8,622 s, the audit running beside
  ``signoff_a6``'s for its first 26 minutes). Port registers of clk lie
  within 22.5 ps of the mean at SS (limit 53.6 ps), and clock slew is
  33.2 ps. Its ``goals`` check ended in ERROR, because a run that leaves
  out ``bench`` and ``placement`` has none of the figures that the goals
  read, so the run's verdict was SIGNOFF FAIL with no check of the design
  failed.
- ``signoff_b6`` (``--only design,bench,placement,structure,goals -j 4``)
  passed all five, ``goals`` 5 of 5: request rate 100%, line rate 100%,
  hit latency 9 cycles, outline 51,626 um² against 53,770 and against
  revision B's own 51,630.

Every check of sign-off has now passed on B17 in one of ``signoff_b3`` to
``signoff_b6``, the mutant check aside, which judges the RTL and is open
at 25 of 30 for both revisions. One whole run of B17 has not been made,
and ``check-views-faults`` was not run on B17's views.

The lines of ``signoff_b5`` and ``signoff_b6``::

    PASS  exceptions   3 of 3 items passed, 8614 s
    PASS  constrained  19 of 19 items passed, 8617 s
    PASS  clocks       16 of 16 items passed, 8617 s
    PASS  sdc          21 of 21 items passed, 8622 s
    ERROR goals        0 of 5 items passed, 0 s
            error bench_request_rate_pct: this run measured no figure bench_request_rate_pct; ...
    PASS  design       14 of 14 items passed, 60 s
    PASS  placement    4 of 4 items passed, 86 s
    PASS  structure    7 of 7 items passed, 90 s
    PASS  bench        16 of 16 items passed, 155 s
    PASS  goals        5 of 5 items passed, 0 s
