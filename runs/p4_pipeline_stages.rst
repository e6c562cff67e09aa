==========================================================
P4: SEC-DED in S3 and the transient table answering at S4
==========================================================

Commit b5d81b1, outline scaled by 1.25. Floorplan 51.6%, placement 55.0%,
110,850 placed cells, SLVT 8.8% of cells. Slow corner WNS -98.3 ps, TNS
-1.41 ns, hold -6.8 ps; fast corner setup +152.2 ps, hold -30.0 ps (hold is
repaired after the clock tree). The reset bounds now hold with 604 ps to
spare and the configuration clock with 197 ps.

=============================== ========= =========
Path group                      P3 (ps)   P4 (ps)
=============================== ========= =========
reset bound to outputs          -618.2    none left
clk                             -228.2    -98.3
cfg_clk                         +613.3    +197.5
=============================== ========= =========

The worst remaining paths are all in the pipeline's S5::

    s5_hit_entry[43] -> AND2 -> 5 x FAx1 -> ... -> alloc0_payload[36]      -98.2
    s6_retire_way[1] -> ... BUFx3 (31 loads) -> 6 x AO33x -> s6_write[38]  -29.2
    s6_retire_way[2] -> ... -> forward_alloc1[1]                          -35.2

Diagnosis. The first is a popcount of the sharer masks (the answer count)
built as a ripple of full adders in S5; the others are the retirement check
feeding the write select through a long AND-OR chain. Both are off the
next-entry loop that the plan keeps in one cycle, so they can move: the
popcounts to the stage before, the retirement match to S4.

Still open: the placed WNS misses the aim of -54 ps (5% of the period) by
44 ps.
