======================================================
Excerpts of the checks of R22 and B17, rebuilt layouts
======================================================

Lines copied from the logs of the runs named, on R22 and B17 as built again
at f172705 (DEF md5 ``d46cb32d`` and ``48578419``). The reports of
``signoff_a5`` and ``signoff_b3`` were lost with the machine that ran them;
their figures are in ``r_repaired_rtl.rst``.

``signoff_b4``: ``signoff run signoff/archerfish_dir_reduced.toml --only
drc,gatesim -j 4`` on B17::

    PASS  gatesim      24 of 24 items passed, 1303 s
    PASS  drc          3 of 3 items passed, 1744 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeregfile_128x64
            note: the deck ran on 108 of the die's 540 windows; --seed draws others
            note: 116775 markers lie in 14 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL archerfish_dir_reduced (not signed off): 2 passed; ...

``make views check-views`` and ``make check-abstract`` on R22::

    PASS  lef_pin_names          2287 signal pins in the LEF, 2287 in the DEF; missing [], extra []
    PASS  arcs_SS                9042 arcs in archerfish_dir, 9042 in the block's timing
    PASS  output_max_SS          2252 arcs, 0 outside 2 ps or 1%; largest gap +1.47 ps at mesh_out_flit[10]
    PASS  min_period_SS          2 arcs, 0 outside 2 ps or 1%; largest gap +0.29 ps at clk
    PASS  arcs_FF                9042 arcs in archerfish_dir, 9042 in the block's timing
    views: 0 failed
    PASS  abstract_trial  457 pins, 0 unrouted, 0 router faults

The same on B17 (``REVISION=B``)::

    PASS  lef_size               LEF 263.736 x 195.750 um, die 263.736 x 195.750 um
    PASS  arcs_SS                9042 arcs in archerfish_dir, 9042 in the block's timing
    PASS  output_max_SS          2252 arcs, 0 outside 2 ps or 1%; largest gap +1.32 ps at mesh_out_flit[125]
    views: 0 failed
    PASS  abstract_trial  457 pins, 0 unrouted, 0 router faults

CI (``.ci/run`` with an empty HOME, fresh clone of f542257), last lines::

    PASS  routing_layers       the flow routes signals on M2 to M7, within M1 to M7
    check_floorplan: no item failed, 1 listed misses (signoff/pending)
    == done (at 883 s)
    5 passed, 0 failed
