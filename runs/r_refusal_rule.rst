=====================================================================
R25 and B20: layouts of the narrowed refusal of reads without a way
=====================================================================

An RLC exclusive read at a set without a usable way was refused while any
other remote line of its set was locked, whatever that transaction was.
Reads of other lines of the set, which are passed on to the home without
a way, kept it refused for as long as they overlapped. With eight
clusters reading lines of such a set in turn, an RDX of another line was
refused about 160 times in 5,000 cycles and served only once the reads
stopped. Such a read is now refused only by a transaction that can still
read one of the set's RLC data ways: one that holds a way, a call-back,
or an eviction whose WB reads its victim's way (960f320). The testbench
step ``exclusive_read_beside_wayless_reads`` fails on the RTL of 8ba70dd
(20 NACKs) and passes on 960f320 (no NACK).

1 Layouts
=========

R25 and B20 were built by ``make final-b`` from an empty build folder at
960f320. The later commits up to 6a63df1 change one comment of the RTL,
which synthesis turns into the same netlist, so ``make final`` and ``make
final-b`` found both up to date. The table below compares them with R24
and B19. WNS and hold are the flow's figures after repair at the clock
tree stage, as in ``runs/runs.rst``.

============================ ========= ========= ========= =========
Figure                       R24       R25       B19       B20
============================ ========= ========= ========= =========
Synthesized cells            97,958    98,726    same as A same as A
Starting utilization         53.3%     53.4%     56.2%     56.4%
WNS at the tree (ps)         +3.6      +5.9      +18.7     +8.0
Hold at the tree (ps)        +10.1     +10.3     +15.0     +15.0
Global-route overflow        1,592     1,648     1,215     2,630
Router faults                0         0         0         0
SLVT share of logic cells    12.2%     18.2%     19.8%     20.5%
DEF md5                      2f3d6279  f10b80d6  511616be  d71816b0
============================ ========= ========= ========= =========

The synthesized count is the synthesis report's, with the 14 macros. The
narrowed rule adds two registers and a few gates, and the count moves by
more than that from one synthesis to the next at high effort. B20's
global-route overflow is more than twice B19's, and its detailed routing
still ended with no fault. It lies in the same ring round the RLC data
macro row that ``runs/r_data_row_congestion.rst`` describes, and
``signoff/pending`` keeps it.

2 Sign-off checks
=================

Quick runs of ``signoff run --only slack,electrical -j 4`` passed on both
layouts before the whole runs: R25 at +13.9 ps of setup and +12.7 ps of
hold, B20 at +38.9 ps and +17.1 ps (1,093 s and 1,085 s).

The whole run of R25, ``signoff_a9``, was stopped after its mutant check
had failed on a testbench whose step no longer caught mutant 7
(``runs/signoff_a9.rst``). Every other check of that run that ended
passed: 22 checks, slack, electrical, DRC, LVS, gate-level simulation,
power and IR drop among them. The step was made to catch the mutant
again, and the mutant check passed alone on the new testbench (26 of 30
and 19 of 20). The constraint audit of R25 then ran alone, as
``signoff run signoff/archerfish_dir.toml --only
exceptions,clocks,constrained,sdc -j 2``, from 19:28, beside the whole run of B20. It ended after 208 minutes, and
its four checks passed: exceptions 3 of 3, clocks 16 of 16, constrained
19 of 19 and sdc 21 of 21 items. Port registers of ``clk`` lie within
24.5 ps of their mean at SS (limit 53.6 ps).

The whole run of B20, ``signoff_b11``, is recorded in
``runs/signoff_b11.rst``. It was first started by ``make signoff
SIGNOFF_REVISIONS=B`` at 19:54, and the kernel stopped it for want of
memory about 11 minutes in, while CI ran beside it. Started again alone at
20:31, it ended after 78 minutes with SIGNOFF PASS and 29 checks passed:
setup +38.9 ps at SS, hold +17.1 ps at FF, IR drop 0.80% on VDD and 0.59%
on VSS, mutants 26 of 30 and 19 of 20, coverage 98.2% of lines and 97.0%
of branches.

3 Project checks
================

Every check of the project's own passed on both layouts. Revision A's
ran beside ``signoff_a9`` and revision B's beside the first start of
``signoff_b11``, each from its ``make signoff`` target.

=========================== ================================= =================================
Check                       R25                               B20
=========================== ================================= =================================
``check-layout``            53.4% starting, SLVT 18.2%        56.4% starting (goal 57.3%),
                                                              SLVT 20.5%
``clock-report``            port registers within 19.1 ps     within 16.1 ps (SS) and 16.2 ps
                            (SS) and 19.0 ps (FF) of their    (FF); cfg_clk +12.8 and -8.8 ps
                            mean; cfg_clk +21.5 and +17.1 ps
``scan-shift``              16 of 16 chains                   16 of 16 chains
``xcheck-netlist``          251 edges, no unknown output      251 edges, no unknown output
``check-views``             every item passed                 every item passed
``check-views-faults``      4 of 5 spoiled views failed the   as R25
                            check, the fifth (the models as
                            written) skipped, no arc moved
``check-abstract``          457 pins, no router fault         457 pins, no router fault
``check-pins``              not applicable                    north, west and notch unchanged,
                                                              south pins up 8.100 um
``equivalence-b``           not applicable                    B20 equal to R25
=========================== ================================= =================================

4 Not run
=========

No whole sign-off run of R25 has ended, so revision A is not signed off
on the RTL of 960f320. Every check of the command passed on R25, but in
three runs, ``signoff_a9`` up to the mutant check, the mutant check alone
and the constraint audit alone, and none of them gives a verdict on the
block.
