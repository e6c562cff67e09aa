================================================
P6: the S1 credit check reduced to compares
================================================

Commit 2030320, outline scaled by 1.25. Floorplan 52.5% with the scan flops
in, placement 55.9%, 112,902 placed cells (95,010 synthesized), SLVT 8.8%.
The placement gate passed.

======================= ========== ===========
Figure                  P5 (ps)    P6 (ps)
======================= ========== ===========
slow setup WNS          -65.0      -40.5
slow setup TNS          -2,325     -188.7
slow hold WNS           -7.9       -7.1
fast setup WNS          +166.7     +183.9
fast hold WNS           -30.7      -30.3
======================= ========== ===========

The arbiter's pending counters and credit sums left the issue path: each
egress queue keeps a registered limit and S1 compares occupancy with it.
The worst endpoints are now::

    u_dir_pipeline.forward_alloc1[1]/D                  -40.5
    u_rlc_data.u_rlc_data3.u_macro/wd_in[55]            -37.0
    u_rlc_data.u_rlc_data2.u_macro/wd_in[55]            -34.7
    u_dir_pipeline.forward_alloc1[0]/D                  -33.8

The placed WNS is within the aim of -54 ps (5% of the period) that was set
for placement. These figures are estimates before the clock tree, with
ideal clocks and wires estimated from the placement; hold is repaired after
the clock tree, which has not been built. The picture is placed_p6.png.
