=======================================
signoff_a2: whole sign-off run of R14
=======================================

``make signoff SIGNOFF_ARGS="--record -j 4"`` was run in a fresh clone of
888972c. It built layout R14 from the RTL to GDS, ran ``signoff run
signoff/archerfish_dir.toml --record -j 4`` on it and then the project's
own checks of the routed design. The configuration of the run is that of
3512701 (patience 8), pulled into the clone before the run started; the
design files are those of 888972c.

Two earlier starts of the same command in the same clone were ended by the
kernel's out-of-memory killer 15 and 12 minutes in, while other sign-off
runs of revision B shared the machine. They judged nothing that this run
does not repeat.

1 Results
=========

The run printed the lines below, one for each check, with the time from
its start.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 65 s
    PASS  placement    4 of 4 items passed, 76 s
    PASS  structure    7 of 7 items passed, 114 s
    PASS  design       14 of 14 items passed, 122 s
    PASS  grid         7 of 7 items passed, 126 s
    PASS  crossings    4 of 4 items passed, 378 s
    PASS  lvs          7 of 7 items passed, 877 s
    PASS  macros       11 of 11 items passed, 1228 s
    FAIL  equiv        5 of 6 items passed, 1250 s
    PASS  coverage     11 of 11 items passed, 2622 s
    PASS  bench        16 of 16 items passed, 2728 s
    FAIL  electrical   12 of 13 items passed, 2833 s
    PASS  parasitics   3 of 3 items passed, 2838 s
    PASS  slack        36 of 36 items passed, 2848 s
    PASS  corners      11 of 11 items passed, 2848 s
    FAIL  rtl          4 of 6 items passed, 3199 s
    PASS  power        4 of 4 items passed, 3819 s
    PASS  ir           2 of 2 items passed, 4801 s
    PASS  gatesim      24 of 24 items passed, 5693 s
    PASS  routing      5 of 5 items passed, 5858 s
    PASS  drc          3 of 3 items passed, 7151 s
    OPEN  mutants      1 of 2 items passed, 7846 s


The run had not ended when this record was written. Its constraint audit
was still running, and the sdc, exceptions, constrained, clocks, goals and
record checks had printed no line yet. The mutant check is open at 25 of
30 over all modules, with the five survivors of the test plan, section 8.

2 Equivalence and port buffers
==============================

The equivalence check found one register whose next state in the final
netlist differs from the synthesized netlist's::

    FAIL  equiv        5 of 6 items passed, 1250 s
            fail registers: 1 of 28886 registers' next states differ from
            the synthesised netlist: u_rlc_data.fill_ready

The RTL check found the same register unequal to the RTL, and left 32 of
2,016 macro inputs undecided behind it::

    FAIL  rtl          4 of 6 items passed, 3199 s
            fail registers: 1 of 28875 registers' next states differ from
            the RTL: u_rlc_data.fill_ready

The electrical check found an input port that meets logic directly::

    FAIL  electrical   12 of 13 items passed, 2833 s
            fail port_buffers: 1 ports meet logic with no buffer or pad
            between: mesh_in_valid

Both come from the timing repair of the flow, which swaps pins and rebuilds
cones of logic unless told not to. It rebuilt 742 cones at the clock tree
stage and 277 at global routing in R14. In the final netlist of R14,
``mesh_in_valid`` drives two inputs of an AO33 gate of the rebuilt logic
directly, where the port buffer had stood.

The flow now runs the repair with pin swapping off, which keeps the logic
as synthesized (df1148b). Run R15 rebuilt the same RTL with that setting in
a fresh clone. There ``mesh_in_valid`` drives its port buffer again, and
``signoff run --only equiv,rtl`` passed equivalence (6 of 6 items) and the RTL check (7 of 7 items).
The flow's own figures of R15 are in the runs table (WNS +3.1 ps and hold
+10.0 ps after the tree, 735 tracks of overflow, no router fault). No whole
run has judged R15 yet.

3 Slack, both modes
===================

Setup and hold are met in both modes at every corner. The worst slacks of
each timing session are listed below, from the sessions' own reports.

====== ====== ============== =============
Mode   Corner Setup (ps)     Hold (ps)
====== ====== ============== =============
func   SS     +37.5          +20.2
func   TT     +144.1         +15.4
func   FF     +199.2         +9.8
shift  SS     +5,377         +20.2
shift  TT     +5,533         +15.4
shift  FF     +5,614         +9.8
====== ====== ============== =============

Shift hold, which missed by up to 75.7 ps at the two reset synchronizers'
first stages in ``signoff_a``, is met at all three corners now that the
reset ports are asynchronous in both modes (b418603).

4 Constraint audit
==================

The sdc, exceptions, constrained and clocks checks share an OpenROAD
session a mode that audits the constraints. In ``signoff_a`` it did not
finish within 60 minutes. Its script, under ``build/signoff/``, searches
the paths of each port on its own, before and after the path exceptions
are applied. A stack sample of the session in run R12's audit showed the
time in the timer's search for path ends, which visits every endpoint of
the block for each search that starts at an input.

Two measurements on the routed R11 in a session of their own, with the
func constraints at SS, separated the causes.

============================================ ============== ==============
Form of the port budgets                     20 inputs      20 outputs
============================================ ============== ==============
``-reference_pin`` at the mean arrival       29.2 s         17 ms
mean arrival as a number added to the delay  30.8 s         22 ms
============================================ ============== ==============

The form of the budgets makes no difference, so the constraints were left
as they were. A search from an input takes 1.5 s on a quiet machine and
2.2 s with other runs beside it. The audit makes two searches for each of
the 1,161 inputs (and the 1,126 outputs, which take milliseconds), so about 60 to 90 minutes. The configuration's
patience is raised to 8 (160 minutes) for that reason. In this run the audit of each mode began
50 minutes in. It had searched all 2,287 ports before the exceptions after
70 minutes, at about 3.6 s for each input with the run's other checks
beside it. After the exceptions it went on at about 20 ports a minute (308
ports by 17:02, 18 minutes after it began them), which would end the audit
about 3 h after it started, past the 160 minutes that patience 8 allows. The four checks will
therefore end as errors in this run, and the audit cannot be judged in a
whole run of this block at this size with the machine's cores shared by the
run's own checks.

5 Not judged or not run here
============================

The project's own checks of R14 were run by ``make`` in the same clone
while the sign-off run went on, and passed:

- ``check-layout``: outline, utilization of 53.0% at the floorplan, halos,
  pin sides, layers and order, macro orientation, 16 scan chains, signal
  layers M1 to M7, SLVT 10.8% of the logic cells;
- ``clock-report``: port registers within 9.1 ps (SS) and 8.1 ps (FF) of
  their clock's mean arrival, cfg_clk's mean arrival +19.9 ps (SS) and
  +15.3 ps (FF) from clk's, against 30 ps;
- ``scan-shift``: all 16 chains shift, core chains of 1,918 to 1,919 flops
  and chain 15 of 80;
- ``xcheck-netlist``: no control output unknown after reset.

The hand-off views of R14 were built, and ``check-views`` passed: the LEF's
2,287 signal pins match the DEF in name, layer, position and direction, and
the 9,034 arcs of each corner's model agree with the block's own timing
within 2 ps or 1% (largest gaps +1.33 ps for setup at SS and -2.90 ps for
clock-to-output at SS).

Not judged here: revision B, whose slack alone was judged on run B6
(``b_strip_eco.rst``). R15 was judged only by the equivalence and RTL
checks, so its slack, electrical and layout checks wait for the next whole
run.
