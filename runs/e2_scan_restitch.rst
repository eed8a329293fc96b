E2: the scan re-stitch of release 1.2
=====================================

Release 1.0's chains were stitched in x-strips after global placement, before
the clock tree existed. Most hops joined flip-flops on different leaves of the
tree, and the hold repair padded them. Walked back from every scan input
through buffers and inverters on release 1.1's final layout, with
``scripts/check_restitch.py``:

==============================================  =======  ================  ============
hops                                            count    hops with cells   cells
==============================================  =======  ================  ============
launch and capture on the same leaf             7,711    89                147
launch and capture on different leaves          12,155   6,566             8,110
every scan input (19,882 flops, 16 chains)                                 8,346
==============================================  =======  ================  ============

Release 1.2 re-stitches the chains by leaf, as an ECO on release 1.1's final
database (``flow/eco_scan.tcl``, ``make scan-eco``). This record covers the
trials of the stage in the working build, which holds release 1.0 and 1.1 as
release run S19 built them, and the first sign-off of its result (run W3).

Order of the flops
------------------

The stage walks the tree from each flop's clock net up to the port: 1,527
leaf nets under 654 clock nets, 267 of them behind clock gates. It orders
every flop depth first, each leaf's flops in a row (nearest neighbour, then
2-opt), and the branches of one clock net by the flop nearest to where the
order stands. The 32 end flops are taken out, and the rest is cut into 16
bodies of today's lengths less two. Each body goes to the chain whose kept
first and last flop lie nearest its own ends (a greedy start, then pairwise
swaps).

The first trial ordered the branches of a net by clock arrival, latest
first, so that a hop between leaves would launch late and capture early. Hold
then needed no cell at all, but the hops were long:

================================  =========  ===========  ============  ===============
order                             hops in    mean (um)    hops across   mean (um)
                                  a leaf                  leaves
================================  =========  ===========  ============  ===============
release 1.1 (x-strips)            7,711      1.58         12,155        3.09
trial 1: branches by arrival      18,305     2.82         1,561         19.97
trial 2: branches by distance     18,298     2.65         1,568         10.51
================================  =========  ===========  ============  ===============

Trial 2 orders the branches by distance and improves each leaf's path by
2-opt. Its hops add 15 mm of centre-to-centre length to release 1.1's 50 mm,
and the routed wire grew from 989,985 to 1,019,388 um (the trial's
detailed route), since every rewired output net is routed again in full. A
leaf's flops lie among other leaves' flops, so a leaf's hops are longer than
those of a strip.

Trial 1 also rewired the output of ``u_cfg.counter[2][1]``, which launches
release 1.1's worst path, and the stage's own timing of it fell from +14.70
to +13.75 ps: the output net's capacitance rose from 3.60 to 3.72 fF once it
was routed again. Trial 2 keeps the successor and the hop as they are for
each flop whose output launches a path within 30 ps of the worst, 12 flops of
the configuration counters, and the path read +14.74 ps.

The hold rounds
---------------

After the rewire the stage routes the changed nets incrementally, extracts,
and reads each scan input's worst hold over SS, TT and FF on the ``func``
constraints. An input under the margin gets the fewest hold cells (HB1 to
HB4, by the delay needed at FF) beside its flop, and the round repeats:

===========  ======================================  ================
margin       round 1                                 round 2
===========  ======================================  ================
4 ps         2 scan inputs under, padded             none under
6 ps         3 scan inputs under, padded             none under
===========  ======================================  ================

The stage keeps 6 ps. It takes 57 s on eight threads.

Goals
-----

Trial 2 at a 6 ps margin removed 7,757 cells and added 37 (34 buffers of hops
over 60 um and 3 hold cells). 20,198 nets gained or lost a pin, and 27,567
nets changed their wiring against release 1.1's DEF, the router's neighbours
included. The goals of ``signoff/kosrae_fec_scan.toml`` were set from these
before its first sign-off run: cells removed at most 7,796 (0.5% over), added
at most 74 (twice), none resized or moved, nets rerouted at most 30,324 (10%
over). Release 1.1's ECO, counted the same way from the two DEFs, gives 1,676
nets, which is sign-off's count for it.

Sign-off of the trial
---------------------

Run W3 signed off trial 2 in the working build (``signoff run
signoff/kosrae_fec_scan.toml --release``, 71 minutes). 29 checks passed,
among them the goals, the frozen table and both planted faults::

    FAIL  electrical   7 of 13 items passed, 1808 s
            fail slew/func/SS: 2 pins over; worst u_synstore.u_reader1.tag_syndrome[1][25]$_DFF_P_/SI 0.3899 ns (at most 0.32), u_chase.buffer_reliability[1][44]$_DFFE_PP_/SI 0.3281 ns (at most 0.32)
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       2 of 2 items passed, 30 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for kosrae_fec-scan: run once with --record, and commit it
    SIGNOFF FAIL kosrae_fec-scan (not signed off): 29 passed; failed: electrical, record; not applicable: antenna, rebuilt, levels

The two pins are the ends of chain 13's end hops, 328 and 284 um long, each
driven by one buffer beside its launching flop. The stage now puts a repeater
every 200 um after that buffer (10 more cells on the 10 hops over 200 um) and
fails if its last extraction shows any slew or load over its limit. The
stage's own timing read the two pins at 389 and 336 ps before and 129 and 173
ps after. The record check has no row until a recording run writes one.

Against release 1.1's figures, W3 read (``scripts/check_restitch.py`` on its
report and S19's):

=====================================  ===============  ===============
figure                                 release 1.1      W3 (trial 2)
=====================================  ===============  ===============
hop buffers and inverters              8,346            126
routed logic cells                     104,597          96,877
power (logic, SRAMs)                   119.13 mW        118.89 mW
                                       (36.01, 83.12)   (35.77, 83.12)
setup at SS in ``func``                +23.1 ps         +23.5 ps
hold at FF, both modes                 +14.4 ps         +6.1 ps
port registers from the mean           13.3 ps          13.3 ps
routed wire                            989,985 um       1,019,389 um
=====================================  ===============  ===============

By the power check's instance tables, the removed cells drew 0.353 mW in
release 1.1. All buffers and inverters together drew 0.34 mW less in W3
(0.26 mW internal, 0.07 mW switching), while the flops' output nets, now
longer, switched 0.07 mW more and the clock nets 0.02 mW more.

The stage with repeaters (commit 68cee63) removes the same 7,757 cells and
adds 47 (44 buffers and repeaters on long hops, 3 hold cells). Release run S20
built it from a clean checkout and signed it off (record S20).
