===============================================
P3: reset paths and the scaled outline
===============================================

Commit 9e707ae, outline scaled by 1.25, 16 transient entries. The
floorplan came to 51.7% with the scan flops in, and placement to 55.1%.
Slow-corner WNS -594.7 ps, TNS -30.3 ns, hold -6.8 ps.

The worst paths, from a timing report on the placed DEF::

    rst_n (in) ... OA222x2 ... NOR2x2 ... AND3x2 ... cfg_arready (out)   -618.2  path delay
    core_rst_n_retimed ... OR2x2 ... AND2x2 ... link_in_ready[0] (out)   -139 (clk)
    s4_code[9][30] ... 6 x XOR2 ... AO332 ... AO221 x4 ... s5_hit_entry[51]   -228.2

Diagnosis. The test bypass of the reset synchronizer was a multiplexer from
the reset port; with test_mode held at 0 the timer still keeps the arc from
the port through the multiplexer, so the reset port reached every ready and
valid output within the reset bound, which leaves 1.4 ps once the output
budget is taken. The ready gates also hung on the one core reset net of
27,000 loads. The third path is S4 doing syndrome, correction, tag compare,
hit select and bypass merge in one stage.

Fixes in e1045b5: test_mode now holds the synchronized resets released
instead of passing the port through, and each input and output port takes
its own retimed copy of the core reset. In b5d81b1 the SEC-DED decode and
tag compare moved into S3, beside the macros, whose read data arrive about
240 ps after the edge. Results in P4.
