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

2 Revisions
===========

Two revisions are delivered, both from one frozen netlist and to the same
targets. The DDR5 controller's owner decides which one the chip uses.

============ =========================== ===================================================
Revision     Cell                        Outline
============ =========================== ===================================================
A            ``archerfish_dir``          the full L, 263.736 x 203.850 um
B            ``archerfish_dir_reduced``  revision A less a strip across the full south edge,
                                         30 rows (8.10 um), 263.736 x 195.750 um
============ =========================== ===================================================

The strip of revision B is 6% of the placeable area and goes to the DDR5
controller, which needs it for a deeper command queue. Revision B is made by
an ECO on the revision A database, and its sign-off includes a proof that
its netlist equals the frozen one. Its RTL is the same. No macro moves. The north, west and
notch pins keep their position and layer, and the south pins keep their
order and spacing and move up with the south edge. The die keeps revision
A's coordinates, so its south edge lies at y = 8.10 um. Revision B is therefore
placed with its north-west corner where revision A's would be, so every
unchanged pin lands on the same point of the chip.

3 Pins
======

The pins are on the edges and layers below. The pins of one edge alternate
between its two layers and stay at least 2 um from every corner. The west
pins also stay clear of the lowest 10 um of the west edge, so revision B
leaves them where they are.

================================= ===== ================== ========
Pins                              Count Edge               Layers
================================= ===== ================== ========
``link_in_*``, ``link_out_*``       712 west               M4, M6
``mem_in_*``, ``mem_out_*``         712 south              M5, M7
``mesh_in_*``                       356 notch, west edge   M4, M6
``mesh_out_*``                      356 notch, south edge  M5, M7
``cfg_*``                           113 north              M5, M7
clocks, resets and test              38 north              M5, M7
================================= ===== ================== ========

The clock, reset and test pins are ``clk``, ``cfg_clk``, ``rst_n``,
``cfg_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[15:0]`` and
``scan_out[15:0]``.

Every port is registered at its pin. The delay that the chip may spend
outside the block on each interface, the driver and the load are those of
the specification, section 7. The neighbour of each port must meet that
delay, counted from the mean clock arrival at the block's port registers.

4 Clocks
========

``clk`` comes from the chip's clock unit, and ``cfg_clk`` from that unit's
divide-by-2 of ``clk``. The rising edges of ``cfg_clk`` must coincide with
every second rising edge of ``clk`` within 25 ps at the block's pins, because
every path between the two clocks is timed as synchronous against that
offset. The block balances its two trees to each other, so this pin offset
is the only difference that the crossings see.

The AXI4-Lite ports are timed against ``cfg_clk``. The master must be clocked
by the same ``cfg_clk``, or by a clock in phase with it at the boundary. In
scan shift both clock pins take the tester's 10 ns clock.

5 Resets
========

What each reset does at the ports is given in the interface specification,
section 7. Both reset pins are asynchronous and active low, and each is
synchronized inside the block by two flip-flops of its own clock. The chip
must keep to the following rules.

- A core reset (``rst_n``) alone loses the directory and every open
  transaction. It may only be asserted together with a reset or flush of
  every cluster and socket that can hold lines of this home or of this RLC.
- ``cfg_rst_n`` is the ARESETn of the AXI4-Lite link and must be asserted
  together with the reset of the AXI4-Lite master.
- After ``rst_n`` is released, the block accepts no beat until its
  initialization ends (STATUS.INIT_DONE). ``SOCKET_ID`` must then be written
  before traffic starts.
- With ``test_mode`` high the reset synchronizers are bypassed, so the tester
  drives the resets directly. ``test_mode`` and ``scan_en`` must be tied low
  in functional operation.

6 Supply
========

The block's supply pins are its M8 and M9 straps. Signals inside the block
use M1 to M7. The grid is sized for a design point of 160 mW (229 mA at
0.7 V), which includes the power specified for the macros and is derived in
the specification, section 9.

The static drop on each rail is held to 2.5% (17.5 mV) from the block's M9
pins to its cells. In a hierarchy the drops of the levels add at the cells,
so a chip-wide limit on the drop is shared out between the chip's grid and
the block's. The chip's grid must therefore deliver the supply to the M9
pins within the chip's limit less the block's 2.5%.

7 Scan
======

The block has 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]``. Chains
0 to 14 hold the ``clk`` flip-flops and chain 15 the ``cfg_clk`` flip-flops,
so no chain crosses a clock. Shift runs at 100 MHz with ``test_mode`` and
``scan_en`` high, and every clock gate is open while ``scan_en`` is high.
``test_mode`` bypasses the reset synchronizers, which are not scanned. The
chain lengths are in the README's results table. The block is signed off in
functional mode and in scan shift. Scan capture (``test_mode`` high,
``scan_en`` low) is not a sign-off mode.

8 Hand-off views
================

The Makefile builds the views below for each revision from its routed
database.

================== ============================== ===============================================
View               Per                            Content
================== ============================== ===============================================
GDS                revision                       the layout, with the macros as empty cells
LEF abstract       revision                       outline, pins, supply straps and obstructions
Liberty            revision and corner            timing model at the slow corner (SS, 0.63 V,
                                                  100 C) and the fast corner (FF)
Netlist            revision                       Verilog of the routed design
SPEF               revision and corner            parasitics extracted from the routed layout
SDC                mode                           constraints of ``func`` and ``shift``
================== ============================== ===============================================

The macros are the kit's abstract memories, which have no layout of their
own, so the chip's GDS merge must accept them as empty cells.

9 Estimates
===========

The macros' Liberty is typical only. Sign-off derates the macros by 10% at
every corner, and the shipped simulation models of both macros do not match
their LEF, so the block uses its own. Every figure that rests on the macros'
timing or power is an estimate: the delays through the macros in the
block's Liberty model, the macros' share of the power, and the static drop
computed from it. These figures are marked as estimates in the README's
results table.
