R3: syndrome trees on XOR gates
===============================

With full and half adders kept out of synthesis (commit 660d9fc), the XOR
trees mapped onto XOR and XNOR gates, and placement met the 44 ps allowed at
placement with 6.4 ps to spare on the worst path (TNS -9.2 ps) in ``func`` at
SS, with scan flip-flops, clock gates, OCV and uncertainty in. Synthesis gave
78,605 cells, 1,200 more than R1, and an SLVT share of 2.9%.

The route stage of this run was the first to extract the routed wires (commit
d997798); the ECO stage read them and found setup +33.5 ps and hold +6.6 ps.
The clock tree had 409 to 445 ps of insertion and 35 ps of skew. Global
routing left 690 tracks over the adjusted capacity on 683 gcell edges, all
within the raw capacity, and detailed routing ended with no violation.

=======================  =============  =============
figure                   R2             R3
=======================  =============  =============
placed WNS (ps)          -190.1         -6.4
placed TNS (ps)          -1,436         -9.2
CTS setup / hold (ps)    n/a            +10.6 / +8.1
route setup / hold (ps)  +41.2 / +10.9  +30.4 / +10.3
ECO setup / hold (ps)    +94.0 / -20.9  +33.5 / +6.6
=======================  =============  =============

The full sign-off of this layout is S1.
