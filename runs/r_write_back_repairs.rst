=====================================================================
R23, B18, R24 and B19: layouts of the write-back and no-way repairs
=====================================================================

The RTL was repaired after 1bb5514 for three faults seen at its ports and
one found by the design review of those repairs (``doc/design_review.rst``,
section 6):

- A WB or an IDATA older than memory was written over a newer line where
  no entry named its sender as owner, at an unlocked inexact entry and at
  a set without a usable way. Only the owner that an entry names is now
  taken as the line.
- An owner's WB one cycle behind the call-back of its RLC line missed the
  line and was dropped. The call-back's write no longer counts as a
  replacement of its way.
- An RLC's exclusive read to a set without a usable way was refused for
  good. It is now served, asks the requester too, and its copy returns to
  the home as a WB within the transaction.
- Review finding P1: such a read parked the home's line in an RLC data way
  that an older transaction of the set still read at its end. The read is
  now refused while another remote line of its set is locked.

The same RTL holds five line slots and no request header queue at
``mem_in``, three input headers of each class, and is synthesized at high
effort (``runs/u1_fewer_cells.rst``). R23 and B18 were built from the RTL
of e00fc8c, R24 and B19 from that of 6e18421, each by ``make final-b``.

1 Results
=========

The table below compares the layouts with R22 and B17, the last layouts
before these repairs. WNS and hold are the flow's figures after repair at
the clock tree stage, as in ``runs/runs.rst``.

============================ ========= ========= ========= ========= ========= =========
Figure                       R22       R23       R24       B17       B18       B19
============================ ========= ========= ========= ========= ========= =========
Synthesized cells            103,317   99,120    97,958    same as A same as A same as A
Starting utilization         55.6%     53.4%     53.3%     58.5%     not run   56.2%
WNS at the tree (ps)         +15.1     +8.1      +3.6      +46.6     +16.5     +18.7
Hold at the tree (ps)        +11.4     +10.1     +10.1     +17.8     +15.0     +15.0
Global-route overflow        2,103     1,619     1,592     2,957     1,875     1,215
Router faults                0         0         0         0         0         0
Cell area (um²)              21,986    21,414    21,288    22,080    21,087    21,265
DEF md5                      d46cb32d  d953f736  2f3d6279  48578419  bb3bc891  511616be
============================ ========= ========= ========= ========= ========= =========

The refusal of P1 adds 19 registers and one registered decode input. The
cell count moves by more than that from one synthesis to the next at high
effort, so the drop from R23 to R24 is not a saving.

2 Sign-off runs on R23 and B18
==============================

A first ``signoff run --only slack,electrical,placement -j 4`` on R23 gave,
before it was stopped once its timing reports were written, setup slack at
SS of +39.7 ps and hold of +31.1, +19.6 and +12.4 ps at SS, TT and FF in
the functional mode, with no violation in any report. The whole sign-off
run ``signoff_a7`` (``make signoff SIGNOFF_REVISIONS=A SIGNOFF_ARGS="--record
-j 6"``) was then started on R23. Its lock, size, placement, structure,
design, grid and crossings checks passed. About 18 minutes in, the kernel
stopped its main process for want of memory, while two ``--only`` runs of
B18 (``signoff_b7``, the constraint audit at ``-j 4``, and ``signoff_b8``,
every other check at ``-j 3``) compiled their gate-level simulations beside
it. The target reported ``FAILED: signoff run`` and gave no verdict::

    Out of memory: Killed process 8306 (python3) total-vm:13583080kB, anon-rss:9183576kB

The project's checks of revision A went on in the same target and passed
on R23: ``check-layout`` (53.4%, SLVT 12.4%), ``clock-report`` (port
registers within 15.7 ps of their mean at SS), ``scan-shift``,
``xcheck-netlist``, ``check-views``, ``check-views-faults`` and
``check-abstract`` (457 pins, no router fault). ``signoff_b7`` and
``signoff_b8`` were stopped when review finding P1 made R23 and B18
obsolete, and gave no verdict. Only one sign-off run, whole or in part,
now runs at a time on this machine.

3 Sign-off runs on R24 and B19
==============================

The project's own checks passed on both layouts. Revision A's were run
one after another by hand in the build folder of R24, revision B's by
``make signoff SIGNOFF_REVISIONS=B`` beside its sign-off run.

=========================== ================================= =================================
Check                       R24                               B19
=========================== ================================= =================================
``check-layout``            53.3% starting, SLVT 12.2%        56.2% starting (goal 57.3%),
                                                              SLVT 19.8%
``clock-report``            port registers within 20.7 ps     within 15.8 ps (SS) and 11.3 ps
                            (SS) and 18.6 ps (FF) of their    (FF); cfg_clk +6.3 and -11.9 ps
                            mean; cfg_clk +1.6 and +3.5 ps
``scan-shift``              16 of 16 chains                   16 of 16 chains
``xcheck-netlist``          251 edges, no unknown output      251 edges, no unknown output
``check-views``             every item passed                 every item passed
``check-views-faults``      4 of 5 spoiled views failed the   as R24
                            check, the fifth (the models as
                            written) skipped, no arc moved
``check-abstract``          457 pins, no router fault         457 pins, no router fault
``check-pins``              not applicable                    north, west and notch unchanged,
                                                              south pins up 8.100 um
``equivalence-b``           not applicable                    B19 equal to R24
=========================== ================================= =================================

The whole sign-off run of B19, ``signoff_b9``, is recorded in
``runs/signoff_b9.rst``. Revision A's checks were stopped after the
clock report, to leave memory to that run while it built its netlist
simulations, and the rest ran from the scan shift on with two build
threads in place of four.

4 Not run
=========

No check of the sign-off command has judged R24. The README gives
revision A's timing as the flow's figures at the clock tree and marks the
sign-off items of revision A as not run. R23's sign-off run stopped after
seven checks (section 2), and R24 differs from R23 by the refusal of P1.
The workload power and static IR drop of R24 were not measured.
