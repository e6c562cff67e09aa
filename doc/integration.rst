=================
Integration notes
=================

1 Block
=======

Archerfish-DIR is delivered as a flat hard block in ASAP7. The chip places
16 of them, two for each DDR5 channel, each beside its mesh stop's router,
which sits in the notch at the block's north-east corner. Its function, ports
and protocol are given in the Archerfish-DIR interface specification, and its
implementation in the Archerfish-DIR specification. Measured figures (outline,
cell count, slack, power and drop) are in the README's results table, which
also says whether each revision is signed off.

The delivered layouts are R25 (revision A) and B20 (revision B), both laid
out from the RTL of 960f320 by ``make final-b`` in an empty build folder.
Later commits change no RTL logic. Figures below name the layout and the
check or run that gave them. A figure that was not measured on R25 or B20
is marked so.

2 Revisions and outlines
========================

Two revisions are delivered, both from one frozen netlist and to the same
targets. The DDR5 controller's owner decides which one the chip uses.

============ =========================== ==============================================
Revision     Sign-off name               Outline
============ =========================== ==============================================
A            ``archerfish_dir``          the full L (section 2.1)
B            ``archerfish_dir_reduced``  revision A less a strip across the full south
                                         edge (section 2.2)
============ =========================== ==============================================

Revision B is made by an ECO on the revision A database, and its sign-off
includes a proof that its netlist equals the frozen one. Its RTL is the
same. No macro moves. The north, west and notch pins keep their position and
layer, and the south pins keep their order and spacing and move up with the
south edge. Revision B is therefore placed with its north-west corner where
revision A's would be, so every unchanged pin lands on the same point of the
chip.

2.1 Revision A
--------------

The die of revision A is the polygon below, read from the routed DEF of
R25. Coordinates are in um from the block's origin at its south-west
corner.

======== =========== =========== ==================================
Corner   x (um)      y (um)      Position
======== =========== =========== ==================================
1          0.000       0.000     south-west
2        263.736       0.000     south-east
3        263.736     126.360     east end of the notch floor
4        178.740     126.360     notch inner corner
5        178.740     203.850     north end of the notch wall
6          0.000     203.850     north-west
======== =========== =========== ==================================

The bounding box is 263.736 x 203.850 um (53,763 um², aspect 1.29:1), and
the notch is 84.996 x 77.490 um (6,586 um²), so the die covers 47,177 um².
The core lies 1.08 um inside every edge. The rows open to standard cells,
that is the core less the macros and their halos, cover 34,599 um² (layout
check of R25).

2.2 Revision B
--------------

Revision B cedes a strip across the full south edge worth 6% of the
placeable area, which the DDR5 controller needs for a deeper command queue.
The derivation below follows the specification, section 8.4, on the rows of
revision A. The strip is the fewest whole rows worth at least 6% of them
(``runs/b_strip_eco.rst``).

=============================== ==========================================
Item                            Value
=============================== ==========================================
Placeable area of revision A    34,599 um² (rows of R25)
Strip, 6% of it                 at least 2,076 um²
Strip                           30 rows, 8.10 um, 2,119 um² (6.12%)
Placeable area of revision B    32,480 um² (rows of B20)
Outline of revision B           263.736 x 195.750 um, notch unchanged
=============================== ==========================================

The die of revision B keeps revision A's coordinates, so its south edge lies
at y = 8.10 um and every point north of it is where it is in revision A.


3 Pins
======

Every signal pin of revision A lies on one edge of the die. The pins of one
edge alternate between the two layers given, and each pin is a 0.2 um stub
at its edge. The notch pins stop 0.1 um short of the notch edges, because
the router treats the notch as an obstruction. The table below was counted
from the routed DEF of R25 by the edge report of the view check (section
9.3). On B20 the same check gives the same counts and layers. In the LEF
of revision B, whose origin is its own south-west corner, the notch floor
lies at y = 118.260 um and the north edge at y = 195.750 um. The pin
comparison of B20 with R25 (``make check-pins``) found the north, west and
notch pins unchanged and the south pins 8.100 um higher.

=========================== ================================= ===== ======== ===============
Edge                        Pins                              Count Layers   Faces
=========================== ================================= ===== ======== ===============
west, x = 0                 ``link_in_*``, ``link_out_*``       712 M4, M6   west
south, y = 0                ``mem_in_*``, ``mem_out_*``         712 M5, M7   south
notch wall, x = 178.740     ``mesh_in_*``                       356 M4, M6   east
notch floor, y = 126.360    ``mesh_out_*``                      356 M5, M7   north
north, y = 203.850          ``cfg_*``, clocks, resets, test     151 M5, M7   north
=========================== ================================= ===== ======== ===============

The block must be placed with its origin on a multiple of 8.64 um in both
directions. That is the least common multiple of the kit's track pitches
(36 to 80 nm) and its row height (270 nm), so every pin then lies on the
chip's tracks of its layer, as it does on the block's own tracks. The LEF
origin of revision B is its die's lower-left corner, 8.10 um above that of
revision A, and 8.10 um is not a multiple of 8.64 um. Revision B must
therefore be placed with its origin 8.10 um above a multiple of 8.64 um in
y (and on a multiple in x), which is where section 2 puts it. Placed on a
multiple, its M4 and M6 pins lie off the chip's tracks, where a router
may find no access point on them. This placement was not tried on B20.

The north edge holds the 113 ``cfg_*`` pins and ``clk``, ``cfg_clk``,
``rst_n``, ``cfg_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``
and ``scan_out[15:0]``. The supply pins are the block's M8 and M9 straps
(section 7).

4 Clocks
========

``clk`` comes from the chip's clock unit, and ``cfg_clk`` from that unit's
divide-by-2 of ``clk``. The rising edges of ``cfg_clk`` must coincide with
every second rising edge of ``clk`` within 25 ps at the block's pins, because
every path between the two clocks is timed as synchronous against that
offset. The block balances its two trees to each other within 30 ps
(section 4.1), and its own timing covers that offset inside it, so the pin
offset is the only difference that the chip must hold.

The AXI4-Lite ports are timed against ``cfg_clk``. The master must be clocked
by the same ``cfg_clk``, or by a clock in phase with it at the boundary. In
scan shift both clock pins take the tester's 10 ns clock.

4.1 Insertion delay
-------------------

The port budgets of section 5 count from the mean clock arrival at the
block's port registers, not from the clock pins. The chip must therefore
clock the neighbours' registers that face this block at the block's mean
insertion delay after its clock pin, and any difference comes out of the
neighbours' share of the budget. Revision B builds its trees anew once its
cells are placed again, so its insertion delay is about 131 ps (SS) and
46 ps (FF) shorter than revision A's, and the chip must balance each
revision to its own figures. The insertion delays below were measured by
the clock report (``make clock-report``) on R25 and B20 with an ideal clock
at the pins. Each register's arrival is taken midway between its early and
late latency.

========================================== =============== =============== =============== ===============
Figure                                     R25, SS         R25, FF         B20, SS         B20, FF
========================================== =============== =============== =============== ===============
``clk`` flip-flops (28,359), mean          391.7 ps        217.5 ps        260.4 ps        171.1 ps
``clk`` flip-flops, range                  375.3 to 417.1  203.8 to 237.2  245.4 to 282.9  160.0 to 190.9
``cfg_clk`` flip-flops (86), mean          413.2 ps        234.6 ps        273.1 ps        162.4 ps
``cfg_clk`` mean less ``clk`` mean         +21.5 ps        +17.1 ps        +12.8 ps        -8.8 ps
``clk`` port registers (2,341), farthest   +19.1 ps        +19.0 ps        +16.1 ps        +16.2 ps
``cfg_clk`` port registers (82), farthest  +2.0 ps         -2.6 ps         +2.8 ps         +2.3 ps
========================================== =============== =============== =============== ===============

The last two rows give the port register farthest from the mean arrival of
its clock's flip-flops. The clock report allows 30 ps there and 30 ps
between the two means, and every item passed on both layouts at both
corners.

The timing models give each clock pin a ``min_clock_tree_path`` and a
``max_clock_tree_path`` arc, which a tree builder at the chip can read as
the block's insertion delay. Their values at an ideal clock slew are
listed below, for the rising edge, as read from the models in
``build/views/A`` (R25) and ``build/views/B`` (B20).

=========== =============== =============== =============== ===============
Clock pin   R25, SS         R25, FF         B20, SS         B20, FF
=========== =============== =============== =============== ===============
``clk``     334.8 to 394.7  187.8 to 231.1  230.2 to 282.0  152.1 to 191.4
``cfg_clk`` 379.6 to 392.7  219.7 to 228.2  240.9 to 251.0  148.8 to 155.6
=========== =============== =============== =============== ===============

5 Port budgets
==============

Every port is registered at its pin. The delay that the chip may spend
outside the block on each interface is given below, counted from the mean
clock arrival at the block's port registers. Inputs are driven by
``BUFx4_ASAP7_75t_L`` and outputs loaded with 10 fF, as in the
specification, section 7.

=========== =========== ============= ==============================
Interface   Clock       Delay outside Ports
=========== =========== ============= ==============================
Mesh        ``clk``     375 ps        ``mesh_in_*``, ``mesh_out_*``
Memory      ``clk``     430 ps        ``mem_in_*``, ``mem_out_*``
Socket link ``clk``     590 ps        ``link_in_*``, ``link_out_*``
AXI4-Lite   ``cfg_clk`` 1,070 ps      ``cfg_*``
Test        ``clk``     375 ps        ``test_mode``, ``scan_en``,
                                      ``scan_in``, ``scan_out``
                                      (chain 15 on ``cfg_clk``)
=========== =========== ============= ==============================

The reset ports are asynchronous and have no hold relation. Each reaches
only the first stage of its two-stage synchronizer, and ``cfg_rst_n`` also
the clear pins of a second synchronizer that drops ``cfg_bvalid`` and
``cfg_rvalid`` at once. The block's constraints
allow 375 ps outside for ``rst_n`` and 1,070 ps for ``cfg_rst_n``, and bound
the whole path from the clock edge to the synchronizer to one period of its
clock (1,071.4 ps and 2,142.8 ps).

``scan_en`` reaches the scan enable of every scan flip-flop and clock gate,
and no other logic. The functional constraints leave it free, so it is
timed as a data input against its 375 ps at the functional period, which
covers a change between shift and capture at full speed. The timing models
therefore carry its setup and hold, against ``clk`` and, for chain 15,
against ``cfg_clk``. Its setup and hold at the ``clk`` pin are given in
the tables below. ``test_mode`` is held in both sign-off modes, so it is not timed and the
models have no arc for it. It must be static: tied low in functional
operation and set before shift starts.

The block's own share of each path is given below for each interface.
Setup and hold are the largest over the interface's inputs, clock-to-output
the latest (SS) and the earliest (FF) over its outputs. The figures were
taken from the view check's own port timing (``make check-views``, the
files ``check/port_timing_SS.csv`` and ``check/port_timing_FF.csv`` of each
revision's views), at an ideal clock and data slew and a 10 fF load,
without uncertainty. The delivered models agree with them within the
tolerance of section 9.3. The figures count from the clock pin, so they
contain the insertion delay of section 4.1. Scan chains 0 to 14 are listed
apart from ``scan_en``, and chain 15 and the ``cfg_clk`` arcs of
``scan_en`` are left out of the tables.

The figures of revision A (R25) are listed below.

=================== ============= ================= =============== ===============
Interface           Setup, SS     Hold, SS / FF     Output max, SS  Output min, FF
=================== ============= ================= =============== ===============
Mesh                199.3 ps      291.1 / 158.5 ps  861.6 ps        280.4 ps
Memory              179.2 ps      276.9 / 159.1 ps  844.2 ps        282.8 ps
Socket link         31.6 ps       281.6 / 153.6 ps  691.5 ps        290.5 ps
AXI4-Lite           114.2 ps      311.0 / 186.9 ps  895.9 ps        296.6 ps
Scan chains, clk    -20.3 ps      276.8 / 154.5 ps  781.0 ps        302.0 ps
``scan_en``, clk    195.4 ps      235.4 / 148.1 ps  none            none
=================== ============= ================= =============== ===============

The figures of revision B (B20) are listed below.

=================== ============= ================= =============== ===============
Interface           Setup, SS     Hold, SS / FF     Output max, SS  Output min, FF
=================== ============= ================= =============== ===============
Mesh                244.8 ps      188.7 / 127.5 ps  807.4 ps        241.5 ps
Memory              175.9 ps      165.7 / 123.9 ps  686.1 ps        247.6 ps
Socket link         133.6 ps      179.0 / 124.2 ps  598.6 ps        247.1 ps
AXI4-Lite           236.1 ps      154.1 / 109.8 ps  646.4 ps        224.4 ps
Scan chains, clk    102.4 ps      154.4 / 121.3 ps  704.5 ps        267.0 ps
``scan_en``, clk    268.2 ps      160.3 / 114.3 ps  none            none
=================== ============= ================= =============== ===============

For example, a mesh input of R25 must arrive 199.3 ps before the clock
edge at the ``clk`` pin at SS. Counted from the mean arrival of 391.7 ps,
that leaves the block 591.0 ps of the 664.4 ps that the specification gives
it (1,071.4 - 375 - 32), and the chip its 375 ps. On B20 the same input
takes 244.8 ps before the edge, or 505.2 ps from the mean arrival of
260.4 ps. Counted this way, the setup and the clock-to-output of every
interface in the tables above lie within the block's share of the budget
on both layouts.

6 Resets
========

What each reset does at the ports is given in the interface specification,
section 7. Both reset pins are asynchronous and active low, and each is
synchronized inside the block by two flip-flops of ``cfg_clk``. The core
reset is then retimed into ``clk``. ``cfg_rst_n`` also clears a second
pair of flip-flops at once, which holds the AXI4-Lite response valids low
from the moment it falls. The chip
must keep to the following rules.

- A core reset (``rst_n``) alone loses the directory and every open
  transaction. It may only be asserted together with a reset or flush of
  every cluster and socket that can hold lines of this home or of this RLC.
- The DDR5 controller is not reset with the core. It must echo the whole
  header of each MRD in its MDATA, ``req_tag`` included, and deliver it
  within the bound of the interface specification, section 7.1, so that the
  block can discard data for reads sent before a core reset.
- An output whose packet has moved its first beat keeps offering the
  second beat through a core reset and initialization until it moves
  (interface specification, section 7.1). The mesh stop router, the socket
  link and the DDR5 controller are not reset with the core and must keep
  taking that beat.
- ``cfg_rst_n`` is the ARESETn of the AXI4-Lite link and must be asserted
  together with the reset of the AXI4-Lite master.
- After ``rst_n`` is released, the block accepts no beat until its
  initialization ends (STATUS.INIT_DONE). ``SOCKET_ID`` must then be written
  before traffic starts.
- With ``test_mode`` high both synchronized resets are held released, so
  ``rst_n`` and ``cfg_rst_n`` have no effect. ``test_mode`` and ``scan_en`` must be tied low
  in functional operation.

7 Supply and IR drop
====================

The block's supply pins are its M8 and M9 straps. Signals inside the block
use M1 to M7. The grid is sized for a design point of 160 mW (229 mA at
0.7 V), which includes the power specified for the macros and is derived in
the specification, section 9.

The drops of the chip's grid and the block's grid add at the block's cells,
so the chip's IR-drop budget is shared out between them. This block takes
2.5% of the supply (17.5 mV) on each rail, from its M9 pins to its cells.
The chip's grid must deliver the supply to the M9 pins within the chip's
limit less these 2.5%. The block's share is given below.

========= ============= ========================= =========================
Rail      Block share   B20 (``signoff_b11``)     R25 (``signoff_a9``)
========= ============= ========================= =========================
VDD       2.5%, 17.5 mV 0.80%, 5.63 mV            1.06%, 7.42 mV
VSS       2.5%, 17.5 mV 0.59%, 4.15 mV            0.86%, 6.03 mV
========= ============= ========================= =========================

The figures of B20 come from the ir check of its sign-off run
``signoff_b11``. Those of R25 come from the ir check of ``signoff_a9``, a
sign-off run of R25 that was stopped after its power and ir checks had
passed.

The sign-off command computes the static drop at the workload's power, fed at the M9 pins, with 3 mW for each
128x64 macro and 6 mW for each 256x128 macro added as the specification
requires, and that figure is an estimate (section 10).

8 Scan
======

The block has 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 14 hold the ``clk`` flip-flops and chain 15 the ``cfg_clk``
flip-flops, so no chain crosses a clock. Shift runs at 100 MHz with
``test_mode`` and ``scan_en`` high, and every clock gate is open while
``scan_en`` is high. The reset synchronizers are not scanned, and
``test_mode`` holds their outputs released. On R25 and B20 chains 0 to 14
hold 1,889 or 1,890 flip-flops each and chain 15 holds 80 (layout check),
and the scan shift simulation passed on all 16 chains of both layouts. The
block is signed off in functional mode and in scan shift. Scan capture
(``test_mode`` high, ``scan_en`` low) is not a sign-off mode. ``scan_en``
is held high in scan shift and left free in functional mode, where it is
timed with the budget of section 5.

9 Hand-off views
================

9.1 Files
---------

``make views`` builds the views of one revision into ``build/views/REV``
from that revision's routed results folder. Revision A's own flow is the
default. Revision B is named on the command line::

    make views check-views REVISION=B REVISION_RESULTS=DIR

The views of each revision are listed below. Those of R25 are in
``build/views/A`` and those of B20 in ``build/views/B``. The routed design
of both revisions is named ``archerfish_dir``, so the views of both
revisions hold a cell of that name. ``archerfish_dir_reduced`` is the name
of revision B's sign-off configuration only. ``make signoff`` writes the
views of both revisions before it checks them.

=================================== ============================================================
File                                Content
=================================== ============================================================
``archerfish_dir.gds``              the layout, with the macros as empty cells
``archerfish_dir.lef``              abstract: outline box, pins, supply straps, obstructions
``archerfish_dir.v``                Verilog netlist of the routed design
``archerfish_dir_SS.lib``           timing model at SS, 0.63 V, 100 C, functional mode
``archerfish_dir_FF.lib``           timing model at FF, functional mode
``archerfish_dir_SS.spef``,         parasitics of the routed layout
``archerfish_dir_FF.spef``
``archerfish_dir_func.sdc``         constraints of ``func``, as signed off
``archerfish_dir_shift.sdc``        constraints of ``shift``, as signed off
=================================== ============================================================

The macros are the kit's abstract memories, which have no layout of their
own, so the chip's GDS merge must accept them as empty cells. The kit has
one set of extraction rules, so both SPEF files hold the same extraction.
The SDC files are written from the routed design, so that each port delay
names the register nearest the mean clock arrival as its reference pin and
needs none of the project's scripts.

The LEF abstract is written by the router and then clipped. As written, it
covers the notch with an obstruction on every layer. The obstructions are
therefore cut back to the die polygon, so that the mesh stop's router can
sit in the notch. LEF has no outline polygon, and the kit's technology LEF
defines no overlap layer, so the abstract's ``SIZE`` is the bounding box.
The chip must allow the mesh stop's router to overlap that box in the
notch.

As written, the abstract shows each pin's own wire on the pin layer as an
obstruction, which leaves a router no access to the pin. Each signal pin's
port therefore also holds the shapes of its own net on the pin layer that
touch the pin. The table below gives how many pins gain such shapes, as
the abstract step counted them, and how far the shapes reach beyond the
DEF pin, as measured on the delivered LEF. A pin's reach is the farthest
that the bounding box of its port's shapes on the pin layer extends past
the DEF pin's rectangle on any side.

============================ ================================ ================================
Figure                       R25                              B20
============================ ================================ ================================
Pins with own wire shapes    986                              1,194
Median reach past the pin    0.68 um                          0.37 um
Largest reach past the pin   96.6 um (``clk``)                70.8 um (``cfg_irq``)
============================ ================================ ================================

Near each port, and in
the 0.1 um strip from each notch pin to its edge, the merged obstructions
of M4 to M7 give way to the real metal of other nets. The chip's router
should connect to a pin at the die edge. A connection further along the
port is electrically the same net, but the timing models assume the pin at
the edge.

9.2 Timing models
-----------------

Each model is written in a session of its own with only its corner loaded.
With both corners loaded, the fast model takes the slow corner's minimum
periods. In the fault test of section 9.3 such a model gave a minimum
period of 1,056.5 ps for ``clk`` in place of 667.8 ps on R25, and 1,042.4
ps in place of 670.3 ps on B20. The models are written from the functional
constraints without ``set_driving_cell``, so no driver delay is counted
into the arcs. Setup and hold at the inputs include the block's own 5%
derates (10% on the macros). Clock-to-output leaves them out, so the chip's
own derate on the block's delay arcs is not applied twice. Uncertainty is
left to the chip. The reset ports carry only the setup of their
synchronizers' first stage, because no model can hold the block's
set_max_delay bound on them.

The written models are then compared with the block's own port timing, and
an arc that differs from it by more than the tolerance of section 9.3 is
moved onto it over its whole table, because the written model can miss the
worst path of an input whose logic cone is wide. On R25 and B20 no arc of
either corner had to be moved (0 of 9,046 arcs in the log of that step),
and the delivered models are byte for byte the models as written. The
abstract and the models as written stay in ``build/views/REV/written``.

9.3 View check
--------------

``make check-views`` compares the views with the routed design. The LEF's
size, pin names, layers, positions and directions must equal the DEF's, and
no obstruction may lie outside the die polygon. Each model's setup, hold
and clock-to-output of every port, and the minimum period of each clock,
must agree with the block's own timing at that corner, within 2 ps or 1%,
whichever is larger. The block's own timing is that of the router's timer
on the routed design with its SPEF, at an ideal clock and data slew and a
10 fF load. The LEF's extra port shapes are accepted only where the pin's
own routed metal covers them, and the DEF pin itself must be among them
unchanged.

``make check-views-faults`` runs the same check on five spoiled views and
passes only if the check fails on each: a LEF with one pin moved by
0.144 um, the abstract as written, a model with one setup arc 20 ps late,
the models as written, and a fast model written with both corners loaded.
The models as written hold no fault when no arc had to be moved, and that
case is then reported as skipped.

``make check-abstract`` places the abstract in a die 25.92 um larger on
every side and has OpenROAD's router connect every fifth signal pin (457
pins) to a port of that die. The trial places revision B 8.1 um higher, as
section 3 requires. For a pin without an access point, ``make
probe-abstract`` names what blocks it with the router's own rule check.
The abstract closes free space on M4, M5 and M6 that has obstructions
right below and above it, away from the ports, because a router can reach
such space only across an obstruction, and such a route can short real
metal of the block.

The results on the delivered layouts are listed below.

=============================== ======================================== ========================================
Check                           R25                                      B20
=============================== ======================================== ========================================
``make check-views``            pass, 17 of 17 items, largest model gap  pass, 17 of 17 items, largest model gap
                                1.64 ps                                  1.26 ps
``make check-views-faults``     pass, 4 spoiled views failed, the        pass, 4 spoiled views failed, the
                                written models skipped                   written models skipped
Free space closed, M4 to M6     478, 1,364 and 788 um²                   479, 1,243 and 706 um²
``make check-abstract``         pass, 457 pins routed, no router fault   pass, 457 pins routed, no router fault
Router faults by iteration      662, 94, 74, 0                           533, 80, 72, 0
=============================== ======================================== ========================================

The notch floor pins stop 0.1 um inside the notch edge. A global router
whose grid row ends just above them counts no free track in their cells,
so it can send the guides of such nets through the block, and the
detailed router then takes them out through the notch. How many trial nets
got such guides was not counted on R25 or B20. Only OpenROAD's router was
tried, with the settings of the trial.

10 Estimates
============

The macros' Liberty is typical only. Sign-off derates the macros by 10% at
every corner, and the shipped simulation models of both macros do not match
their LEF, so the block uses its own. The following figures rest on the
macros' timing or power and are therefore estimates:

- the minimum periods of the timing models, which cover the paths through
  the macros,
- the workload power and the macros' share of it,
- the static drop of section 7, computed from that power.

The workload power of B20 is 96.5 mW (power check of ``signoff_b11``) and
that of R25 96.2 mW (power check of the stopped run ``signoff_a9``), 71.2 mW
of it in the macros on both layouts.

The port arcs of section 5 pass through no macro, because every port is
registered at its pin, so they are not estimates.
