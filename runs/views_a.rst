======================================
views_a: hand-off views of revision A
======================================

``make views check-views check-views-faults REVISION=A`` built and checked
the hand-off views of the routed revision A of commit 71d8fbd (the RTL of
8c4fdb3, the flow of 818cae6), with ``REVISION_RESULTS`` set to a copy of
that run's results folder. Its clock report gives the same figures as R10.
From an empty folder the views, the check and the fault test took 4.4
minutes together, and the routing trial, then of 13 pins, half a minute.
The trial of 457 pins takes 14 to 17 minutes at four threads.

1 Abstract
==========

The router writes the abstract, and ``flow/view_abstract_outline.py`` then
rewrites it from the routed DEF in four steps:

- The obstructions are cut back to the die polygon. As written they cover
  the notch on every layer, where the mesh stop's router must sit.
- Each signal pin's port also holds every shape of the pin's own net on the
  pin layer that touches the pin, directly or through other such shapes.
  The DEF pin stays the port's first rectangle.
- On the pin layers (M4 to M7), the obstructions within a clearance of each
  port, and of the 0.1 um strip from each notch pin to its edge, are
  replaced by the real shapes of the other nets there, power and fill
  included. The clearance is the layer's wide-metal spacing and one pitch
  (120 nm on M4 and M5, 136 nm on M6 and M7).
- On M4, M5 and M6, free space with obstructions on the layers directly
  below and above it is closed, outside those clearances (section 1.4).

``make check-abstract`` places the abstract 25.92 um inside a die and routes
every fifth signal pin (457) from a port of the die. On R18 it passed::

    PASS  abstract_trial  457 pins, 0 unrouted, 0 router faults

1.1 Earlier abstracts
---------------------

The abstract as written covered the notch, and the outline check on it
printed the line below. Smaller growth of the shapes (bloat factor 0 or 1)
left the notch covered too, in files of 123 to 213 MB.

::

    FAIL  lef_outline            286 obstructions outside the die polygon, whose bounding box less the die is 1 rectangles

Every abstract tried on the layouts before R18 stopped in the trial at a pin
without access point. The 13-pin trials used a hand-written top with one to
three pins on each edge.

=================================================== ====== ===========================
Abstract                                            Pins   First pin without access
=================================================== ====== ===========================
As written (590 tracks of global overflow)              13 ``cfg_awvalid``
Clipped to the outline                                  57 ``mesh_in_flit[116]``
Clipped to the outline                                 457 ``cfg_araddr[7]``
Clipped, pins opened one width around                   13 ``cfg_bvalid``
Clipped, pins opened one width around                   57 ``cfg_irq``
Clipped, pins opened two widths inwards                 13 ``link_out_valid``
Clipped, pins opened two widths around                  57 ``link_in_flit[246]``
Exact shapes (213 MB), clipped, opened one width        13 ``mesh_out_class``
Exact shapes, as above, notch pins left out            315 ``cfg_irq``
=================================================== ====== ===========================

1.2 Cause
---------

On R18 the clipped abstract stopped at the same pin as on R16::

    [ERROR DRT-0073] No access point for u_block/cfg_araddr[7] (archerfish_dir).

The access point search prints nothing more, and its markers need an
interactive window. ``make probe-abstract VIEW_TRIAL_PIN='cfg_araddr[7]'``
therefore draws a minimum-width stub from the middle of that pin to 1 um
outside the block and runs the router's own rule check on it. On the
clipped abstract it reported::

    violation type: Lef58EolKeepOut
        srcs: inst:u_block net:net_10
        bbox = (36.6400, 229.5700) - (36.6400, 229.5700) on Layer M7
    violation type: Lef58EolKeepOut
        srcs: inst:u_block net:net_10
        bbox = (36.6080, 229.5700) - (36.6080, 229.5700) on Layer M7

Both markers lie on the inner corners of the pin, whose M7 rectangle runs
from y = 203.65 to 203.85 um in the block. The abstract held an M7
obstruction of exactly that rectangle: the pin's own wire and the patch at
its via to M6. Every access point on the pin lay in that obstruction's
end-of-line keep-out, and M6 below was covered as well, so no planar or via
access was left. In R18, 2,264 of the 2,287 signal pins touch their own wire
on the pin layer, and on 985 of them the wire runs past the pin, by
0.75 um at the median and by up to 99.8 um (``mem_out_flit[245]``) before
its first via.

Openings cut around the pins were not enough because the kit's technology
LEF sets ``USEMINSPACING OBS OFF``. The router then applies its spacing
rules to a merged obstruction at the obstruction's drawn width, which here
asks for the wide-metal spacing of 72 nm, while the openings left 24 to
64 nm.
Cutting the merged shapes back that far would uncover wires of other nets,
hence the real shapes near the ports.

1.3 Result
----------

The table below compares the abstract as delivered before with the one
written now, both from R18 and both in the same trial.

================================= ======================= =======================
Figure                            Clipped only            Pins reachable
================================= ======================= =======================
File size                         4.6 MB                  5.3 MB
Ports with own wire beyond pin    0                       985
Other nets' shapes near ports     none                    4,224
Probe on ``cfg_araddr[7]``        2 rule faults           0 rule faults
Pin access                        DRT-0073                2,289 pins, 11,086
                                                          access points
Router faults by iteration        not reached             808, 88, 67, 1, 1, 0
Trial result                      FAIL                    PASS, 457 routed
Trial time                        0.6 min                 14.4 min
================================= ======================= =======================

The global router still reports congestion (GRT-0115) in the trial, and the
detailed router then routed every net without fault. ``make check-views`` passed on the new abstract
with all 2,287 pins matched, after ``scripts/check_views.py`` was allowed to
accept port shapes that the pin's own routed metal covers. It still fails a
LEF with one pin moved (section 4), and it failed a copy in which the
extension of ``cfg_irq`` was lengthened by 0.141 um beyond its wire.

On the abstract of revision B (B16), written the same way, the LEF items of
the view check passed. The trial stopped at ``link_in_flit[246]``, where the
probe found no rule fault. B's die starts 8.1 um above the layout's origin,
which is not a multiple of the 8.64 um track period, so at the trial's
offset its pins on M4 and M6 lie off the tracks. With the block placed
8.1 um higher in a die 16.2 um taller, the same trial passed (457 pins, no
fault). The chip must therefore place revision B 8.1 um off that period in
y.

``make check-abstract`` now reads the die's lowest y from the routed DEF
and places the abstract that much higher, in a die that much taller, so
revision B keeps its track phase and the top margin stays 25.92 um. On
B16 with the abstract of 770565c it routed all 457 pins and left two
faults::

    violation type: Short
        srcs: inst:u_block net:net_2030
        bbox = (279.4130, 147.6480) - (279.4910, 147.6800) on Layer M6
    FAIL  abstract_trial  457 pins, 0 unrouted, 2 router faults

``net_2030`` is the trial net of ``mesh_out_flit[219]``, an M7 pin of the
notch floor, and both shorts are M6 via landings 1.2 and 4.5 um below it
inside the block's M6 obstruction. Section 1.4 gives the cause and the fix.

1.4 Shorts on revision B
------------------------

The trial now keeps its routed DEF (``trial_routed.def`` in the trial
folder). In the failing run ``net_2030`` left the pin north into the notch,
turned back on the next M7 track (x = 253.52 um in the block) and ran down
into the block. It went on M5 from y = 117.0 to 113.6 um, on M7 down to
110.6 um, east on M6 below the M6 obstruction and back to the notch on M3.
The two shorts are the M6 landings of the via stacks at both ends of that
M5 wire.

The route follows the global router's guide. Every pin of the notch floor
lies 0.1 um below the notch edge, and the trial's 0.57 um gcell row that
holds these pins ends 0.09 um below that edge. The pin's gcell therefore
lies wholly in the block, where the global router counted no free track on
M5 to M7, and the guide of ``net_2030`` left it through blocked gcells on
M6 for five gcells east. Of the 457 trial nets, 98 on B16 and 105 on R18
had a guide box wholly inside the block. The detailed router leaves such a
guide for the notch where the abstract is closed, as on R18, where M7 is
covered from 2.6 um below this pin down. On B16 M7 is free there, and M5 has a free
pocket (x = 252.9 to 253.9 um, y = 113.8 to 117.5 um) with M4 covered below
it and M6 above, which the router can enter only through the M6
obstruction.

The abstract holds no false opening there. Against the real metal of B16
(DEF y = LEF y + 8.1 um), the route's M5 and M7 wires meet no wire of the
block, and the M6 obstruction covers real wires. One of them
(``mesh_out_flit[245]``, y = 116.956 to 116.988 um) lies under the upper
via, so that short would be real in the chip.

``flow/view_abstract_outline.py`` therefore closes free space on M4, M5
and M6 where the layers directly below and above are both obstructed,
outside the port clearances and strips. A router can enter such space only
across an obstruction, so no legal route is lost. With it, the trial routed
``net_2030`` from the pin north on M7 into the notch and east on M6 and M4.
The table below compares the trial before and after, with the same trial
script and the same die.

================================= ================= ================= =================
Figure                            B16, before       B16, after        R18, after
================================= ================= ================= =================
Closed on M4, M5, M6              none              515, 1,704,       531, 1,533,
                                                    944 um2           988 um2
File size                         5.9 MB            6.2 MB            5.6 MB
Router faults by iteration        588, 92, 85, 7,   635, 101, 77, 0   848, 92, 88, 0
                                  7, 2, 2, 2, 2
Trial result                      FAIL, 2 shorts    PASS, 457 routed  PASS, 457 routed
Trial time                        14.7 min          13.8 min          16.7 min
================================= ================= ================= =================

The trials ended with::

    FAIL  abstract_trial  457 pins, 0 unrouted, 2 router faults
    PASS  abstract_trial  457 pins, 0 unrouted, 0 router faults

``make check-views`` and ``make check-views-faults`` passed on both
revisions with the new abstract (the model fault is skipped, since no arc
was moved). ``make probe-abstract`` on ``mesh_out_flit[219]`` of B16 found
no rule fault on the stub from the pin into the notch.

The global router still sends about a hundred trial nets through the block,
and only the detailed router's repair of them was checked. A chip router
with other gcells or settings was not tried.

2 Timing models
===============

The first comparison of the SS model with the block's own port timing
failed on three setup arcs of inputs with wide logic cones::

    FAIL  setup_SS               2264 arcs, 3 outside 2 ps or 1%; largest gap -13.36 ps at mesh_out_ready[0] (clk, rise): model 192.38, block 205.74

The model missed the worst path of ``mesh_out_ready[0]``, which runs
through the egress queue's counter adders to
``u_egress_mesh.queue_count[1][2]``. ``flow/view_model_align.py`` now moves
every arc outside the tolerance onto the block's figure. The FF model had
no such arc.

=================================== ============ ============ ============
Setup arc at SS                     Written      Block        Delivered
=================================== ============ ============ ============
``mesh_out_ready[0]``, rising       192.38 ps    205.74 ps    205.74 ps
``mesh_out_ready[1]``, rising       163.46 ps    176.82 ps    176.82 ps
``link_out_ready[1]``, falling      10.44 ps     7.68 ps      7.68 ps
=================================== ============ ============ ============

The block's own timing was first measured in OpenROAD, one search for each
port, edge and check. That took 1.6 s a search, so about four hours for
each corner, and one search for all ports together loses the ports whose
paths are not the worst at any register. The router's timer takes 16 s a
corner for the search of every port, and the check now uses it.

3 Check on the delivered views
==============================

The check passed on the delivered views. Its verdicts at SS were::

    PASS  lef_pin_names          2287 signal pins in the LEF, 2287 in the DEF; missing [], extra []
    PASS  lef_outline            0 obstructions outside the die polygon, whose bounding box less the die is 1 rectangles
    PASS  lef_pin_shapes         0 pins differ in layer, position or direction
    PASS  arcs_SS                9034 arcs in archerfish_dir, 9034 in the block's timing; only in the model [], only in the block []
    PASS  setup_SS               2264 arcs, 0 outside 2 ps or 1%; largest gap +1.12 ps at link_out_ready[1] (clk, rise): model 6.74, block 5.62
    PASS  hold_SS                2264 arcs, 0 outside 2 ps or 1%; largest gap +0.00 ps at cfg_araddr[0] (cfg_clk, fall): model 283.07, block 283.07
    PASS  output_max_SS          2252 arcs, 0 outside 2 ps or 1%; largest gap -2.92 ps at mesh_out_flit[88] (clk, fall): model 836.34, block 839.26
    PASS  output_min_SS          2252 arcs, 0 outside 2 ps or 1%; largest gap -3.52 ps at mesh_out_flit[88] (clk, fall): model 801.53, block 805.05
    PASS  min_period_SS          2 arcs, 0 outside 2 ps or 1%; largest gap -0.00 ps at cfg_clk (cfg_clk, any): model 982.26, block 982.26

At FF the largest gaps were +1.98 ps (setup), +0.01 ps (hold), -2.22 ps and
-2.50 ps (clock-to-output) and +0.01 ps (minimum period). The four setup
arcs of the reset ports are listed and not compared, since the block bounds
those paths by set_max_delay.

4 Check on spoiled views
========================

``make check-views-faults`` ran the check on five spoiled views, and it
failed on each::

    PASS  fault_pin  the check failed:
    FAIL  lef_pin_shapes         1 pins differ in layer, position or direction; first cfg_araddr[0]: LEF [('M5', (2688, 203650, 2712, 203850))] INPUT, DEF [('M5', (2544, 203650, 2568, 203850))] INPUT
    PASS  fault_abstract  the check failed:
    FAIL  lef_outline            286 obstructions outside the die polygon, whose bounding box less the die is 1 rectangles
    PASS  fault_arc  the check failed:
    FAIL  setup_SS               2264 arcs, 1 outside 2 ps or 1%; largest gap +20.00 ps at cfg_arvalid (cfg_clk, rise): model 128.80, block 108.80
    PASS  fault_model  the check failed:
    FAIL  setup_SS               2264 arcs, 3 outside 2 ps or 1%; largest gap -13.36 ps at mesh_out_ready[0] (clk, rise): model 192.38, block 205.74
    PASS  fault_shared  the check failed:
    FAIL  min_period_FF          2 arcs, 2 outside 2 ps or 1%; largest gap +488.23 ps at cfg_clk (cfg_clk, any): model 982.26, block 494.03

The fast model written with both corners loaded kept its port arcs on this
block and took the slow corner's minimum periods. The check compared only
port arcs until then, and passed that model; the minimum period of each
clock was added to it.

5 Not checked
=============

- The routing trial (section 1) routes every fifth signal pin only, on M2
  to M7, and no chip-level DRC of a merged GDS was run at the ports.
- The models are compared at ideal clock and data slews and a 10 fF load
  only. The other table points, the moved arcs' tables away from that point,
  and the clock tree and pulse-width arcs are not compared.
- The block's own timing in the check comes from the same timer that
  writes the models. OpenSTA was too slow for every port (section 2).
- The SDC, netlist, SPEF and GDS files are copies or writes of the routed
  run and are not compared with anything.
- Revision B's views were built later and are recorded with its runs
  (``b_strip_eco.rst``). Its routing trial was run on B16 only (section 1).
