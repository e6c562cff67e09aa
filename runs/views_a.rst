======================================
views_a: hand-off views of revision A
======================================

``make views check-views check-views-faults REVISION=A`` built and checked
the hand-off views of the routed revision A of commit 71d8fbd (the RTL of
8c4fdb3, the flow of 818cae6), with ``REVISION_RESULTS`` set to a copy of
that run's results folder. Its clock report gives the same figures as R10.
From an empty folder the views, the check and the fault test took 4.4
minutes together, and the routing trial half a minute.

1 Abstract
==========

The abstract as the router wrote it covered the notch with one obstruction
on every layer, so the mesh stop's router could not sit there. The first
run of the outline check on it printed::

    FAIL  lef_outline            286 obstructions outside the die polygon, whose bounding box less the die is 1 rectangles

A smaller growth of the shapes (bloat factor 0 or 1) left the notch
covered too, in files of 123 to 213 MB. ``flow/view_abstract_outline.py``
now cuts the obstructions back to the die polygon.

The written abstract also covers 2,264 of the 2,287 signal pins with
obstructions on the pin's own layer. A first version cut those open, with
the strip to the edge and one pin width either side, and the check failed
any pin left covered. A routing trial at a die around the block then showed
that this was wrong. On a small block from the kit's examples the router
reached every pin of the abstract as written (54 pins, no fault) and left
18 spacing faults against the cut edges of the opened one. The openings and
that check item were removed.

``make check-abstract`` repeats the trial on this block: the abstract is
placed 25.92 um inside a die, and every fifth signal pin (457) is routed to
a port of the die. It fails on every abstract tried so far.

=================================================== ====== ===========================
Abstract                                            Pins   First pin without access
=================================================== ====== ===========================
As written (590 tracks of global overflow)              13 ``cfg_awvalid``
Clipped to the outline (delivered)                      57 ``mesh_in_flit[116]``
Clipped to the outline (delivered)                     457 ``cfg_araddr[7]``
Clipped, pins opened one width around                   13 ``cfg_bvalid``
Clipped, pins opened one width around                   57 ``cfg_irq``
Clipped, pins opened two widths inwards                 13 ``link_out_valid``
Clipped, pins opened two widths around                  57 ``link_in_flit[246]``
Exact shapes (213 MB), clipped, opened one width        13 ``mesh_out_class``
Exact shapes, as above, notch pins left out            315 ``cfg_irq``
=================================================== ====== ===========================

The 13-pin trials used a hand-written top with one to three pins on each
edge, the others ``scripts/abstract_trial.tcl``.

Almost every pin touches its own net's wire on the pin layer, which an
abstract shows as an obstruction, and the notch pins stop 0.1 um short of
their edge with block metal in that gap. The item stands in
``signoff/pending`` as ``views_abstract_routing``.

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

- The abstract fails the routing trial (section 1), so no chip-level router
  has yet reached the block's pins.
- The models are compared at ideal clock and data slews and a 10 fF load
  only. The other table points, the moved arcs' tables away from that point,
  and the clock tree and pulse-width arcs are not compared.
- The block's own timing in the check comes from the same timer that
  writes the models. OpenSTA was too slow for every port (section 2).
- The SDC, netlist, SPEF and GDS files are copies or writes of the routed
  run and are not compared with anything.
- Revision B has no routed run yet, so its views were not built.
