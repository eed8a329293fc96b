R1: first layout at eight patterns
==================================

The first synthesis at ``TEST_PATTERNS`` 8 went through every stage to GDS
(commit de07d31). Synthesis gave 77,408 cells and an SLVT share of 3.5%.
Placement ended 113.5 ps short in ``func`` at SS, above the 44 ps allowed at
placement, so the run decided an RTL change.

The five worst placed paths all ran from the drain's read register of the
pass row to the builder's partial row syndromes::

    u_drain.pass_rdata[148]       SDFHx1   CLK->QN      89.9
    u_drain._11591_               INVx2    22.4 fF      85.2   175.1
    u_builder._32387_             XNOR2x2               125.7  300.8
    ...
    u_builder._38813_             FAx1     SN           142.1  908.7
    u_builder.u_row_syndrome.partial[100]  setup 66.2           slack -113.5

The read register sits in the hard-decision channel and the partial sums
beside the bank in the centre, so each of the 256 row bits crossed about
80 um and then fanned out to about 14 partial sums.

Fix: the builder registers the row once more beside the bank before the row
syndrome and the column pass (256 flip-flops, one more cycle in both passes).

The ECO stage read hold at -14.2 ps, but that stage had no extracted
parasitics (the route stage wrote none), so the figure was not a measurement of
the routed wires. R3 adds the extraction.

=====================  =============  =============
figure                 R1             R2
=====================  =============  =============
placed WNS (ps)        -113.5         -190.1
placed TNS (ps)        -233           -1,436
ECO setup / hold (ps)  +61.7 / -14.2  +94.0 / -20.9
=====================  =============  =============
