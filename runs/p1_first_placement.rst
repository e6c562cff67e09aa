=====================================
P1: first placement of the full RTL
=====================================

The first synthesis of the whole slice (commit b790d07) gave 136,981
cells, 30,616 of them registers, 28,751 um2 of cell area, against the plan's
40,600 synthesized and 50,000 placed cells. Placed on the plan's outline
(211 x 163 um) the rows were 65.6% full and the slow corner missed by
646 ps.

The gate report named three groups of failing paths::

    cfg_arready (output)        1.40   557.77  -556.37 (VIOLATED)   path delay
    link_in_ready[0] (output)  481.40  707.99  -226.59 (VIOLATED)   path delay
    u_dir_pipeline.s5_info[187]  978.3  1127.2  -148.8  (synthesis estimate)

Diagnosis. The first two were the reset port timed through the
synchronizer's asynchronous clear and the test bypass into the ready gates,
under the bound that the constraints put on the reset port. The third was
the directory pipeline's S4 and S5: SEC-DED of ten entries, tag compare, hit
select, bypass and decode in two stages. Of the cells, the ingress ports
(three of 17,300) and egress ports (three of 14,200) held 95,000: hold
multiplexers on 3,072 line-buffer bits a port and queue selects.

Fixes that followed: clock gates on the line buffers and queue entries
(ccfc84b, 124,499 to 93,416 cells), the S5 decode split three ways (f629b82),
and the reset changes of P3.
