=====================================
P5: answer counts taken off S5
=====================================

Commit 25531ba, outline scaled by 1.25. Floorplan 52.4%, placement 55.9%,
113,118 placed cells, SLVT 8.2%. Slow corner WNS -65.0 ps, TNS -2.33 ns,
hold -7.9 ps before any hold repair; fast corner setup +166.7 ps.

P4's worst path was a popcount of the sharer masks at S5 (-98.3 ps). Each
way's holder counts are now found at S4, and a count register beside the
S6 write entry is updated with every mask change, so S5 only selects a
count. The pipeline's worst endpoint became ``s5_hit_info[27]`` at -22.6 ps.

The slice's worst paths moved to the S1 arbiter, whose logic did not
change::

    u_ingress_arbiter.s1_issue[12]   -65.0   pending[0][0] -> credit count -> s1_issue
    u_ingress_arbiter.s1_issue[36]   -56.1
    u_ingress_mem.ready_q[1]         -51.8
    u_ingress_arbiter.pending[1][5]  -51.2

In P4 the arbiter's worst was -12 ps, so its placement moved when the
pipeline grew by about 2,300 cells. TNS rose from -1.41 to -2.33 ns
because more arbiter endpoints fail by small amounts. WNS is 11 ps short
of the -54 ps aim.
