==========================================
R1 to R10: clock tree, routing and GDS
==========================================

The runs below took revision A from placement to GDS. R1 to R5 used the RTL
of the trial netlist and of the first RLC data fix; R6 to R10 the RTL with
the fixes of the second plan review. All ran with 8 threads except R7 (4).

1 Clock tree and hold
=====================

R1 built the tree on the P6 placement and repaired hold with 18,355 buffers,
12,234 of them on scan inputs. Two causes were found in the paths:

- The 25 ps offset between the clk and cfg_clk edges was a late source
  latency on both clocks, so every path inside one clock paid 25 ps of hold
  and of setup. It is now inter-clock uncertainty on the crossings alone.
- The chains were stitched by location before the tree existed, and
  neighbours in a chain hung on different leaves, whose skew and derates
  the shift path had to cover. ``flow/scan_reorder.tcl`` now orders each
  chain by leaf after the tree is built, keeping its flops and its ends.

The cfg_clk tree (84 flops) came out 205 ps earlier than the clk tree. A
chain of eight buffers at its root now brings it within 13 ps (SS) and 18 ps
(FF) of clk's mean arrival.

============================== ======= ======= ========
Clock tree stage               R1      R2      R9
============================== ======= ======= ========
clk changes of leaf in chains  20,887  3,855   n/a
Hold endpoints before repair   13,386  1,546   not kept
Hold buffers inserted          18,355  4,167   not kept
Setup slack after repair (ps)  +4.2    +5.2    +7.9
============================== ======= ======= ========

2 Routing
=========

============ ========= ============ ===============================================
Run          Overflow  Router faults Change
============ ========= ============ ===============================================
R2           1,930     2,263        first routing; 1,424 faults at the notch pins
R3           687       808          notch pins stop 0.1 um short of the edge
R4           1,320     761          pin-face strips with less M3 and M5 (reverted)
R5           463       11           upright regfiles on a reachable M5 track phase
R6           981       11           RTL of the second review
R7           --        0            mirrored regfiles on the mirror phase
R9, R10      439       0            the same with 8 threads; R10 repeats R9
============ ========= ============ ===============================================

The router counts the die's notch as an obstruction, so pins that ended on a
notch edge broke the end-of-line rule against it. At R3 the faults left
were at three of the five upright regfiles, where the router named "pins
hemmed in by obstructions or supply wires". The regfile pins are 24 nm
squares; at the bad faces an M5 track ran over the middle of the pins, and
the router dropped vias on a whole column of them. Where the track lay 4 nm
west of the pins the face routed clean, so every upright macro was moved to
that phase (R5). The 11 faults left were at the lowest pin of each mirrored
regfile, whose wire ended too close to the macro's own VSS strip; the
mirrored macros took the mirror phase (R7). Global routing still ends with
439 tracks of overflow, around the RLC data macros, which the detailed
router resolved.

R10 repeated R9 from a clean folder: the DEF and the netlist are identical,
and only the GDS header differs.

3 Not checked here
==================

Timing, power and the rest of sign-off are in ``signoff_a.rst``. The
layout picture is ``routed_a.png``.
