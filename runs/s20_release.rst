S20: release run of release 1.2
===============================

S20 took commit 68cee63 from a clean checkout with an empty build folder. It
built releases 1.0, 1.1 and 1.2 (``make all eco-gds eco-views scan-gds
scan-views``, 10 minutes), signed release 1.2 off twice, first in a
recording run that wrote its figures to ``runs/signoff.csv`` and then at the
release bars against them, and ran release 1.2's own checks
(``scripts/verdicts_scan.sh``). These are the steps of ``make signoff`` for
release 1.2. Release 1.0's and 1.1's sign-off was not run again: S20's
release 1.0 and 1.1 layouts are byte-identical to S19's, and so are their
sources. The target check of release 1.2 read S19's report of release 1.1,
copied into S20's build folder, for release 1.1's figures.

=====  ========  ==========  ===============================================================
run    commit    time        verdict
=====  ========  ==========  ===============================================================
S20    68cee63   80 min      recording run: SIGNOFF PASS, 30 passed, record not compared
                 70 min      release bars: SIGNOFF PASS, 31 passed; own checks PASS (eleven),
                             no listed miss
=====  ========  ==========  ===============================================================

CI (``.ci/run`` on a clean clone of the same commit) ran beside the recording
run and passed in 22.5 minutes.

The last lines of the release-bar run, then the own checks::

    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       2 of 2 items passed, 29 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS kosrae_fec-scan: 31 passed; not applicable: antenna, rebuilt, levels

    scan sign-off: PASS
    PASS  scan targets
    PASS  scan target-faults
    PASS  scan floorplan
    PASS  scan scan
    PASS  scan four-state-netlist
    PASS  scan slvt
    PASS  scan clock-tree
    PASS  scan ir
    PASS  scan views
    PASS  scan views-read
    PASS  scan equivalence

Rebuilt layouts
---------------

=============  ================  =======================================================
release        final DEF         against
=============  ================  =======================================================
1.0            cfba0a38          S19's, byte-identical
1.1            af421bb2          S19's, byte-identical
1.2            2ef88dfa          the working build's trial 2 with repeaters, byte-identical
=============  ================  =======================================================

The re-stitch printed::

    eco: 12 hops kept behind critical launchers
    eco: hops within a leaf 18298, between leaves 1568
    eco: 7757 buffers and inverters removed from the old hops
    eco: 44 buffers on long hops
    eco: hold round 1, 3 scan inputs under 6.0 ps
    eco: hold round 2, 0 scan inputs under 6.0 ps
    eco: 7757 cells removed, 47 added, 20208 nets rerouted

Figures
-------

``make scan-check-targets`` on S20's report and S19's report of release 1.1::

    PASS hop buffers: 136 buffer and inverter cells between flop outputs and scan inputs (at most 2000)
    PASS logic cells: 96887 routed logic cells (at most 99000)
    PASS power: 118.89 mW (logic 35.77, SRAMs 83.12) against release 1.1's 119.13 mW (logic 36.01, SRAMs 83.12)
    PASS setup func SS: +23.5 ps against release 1.1's +23.1 ps
    PASS hold func FF: +6.1 ps
    PASS port registers func: 12.2 ps from the mean arrival at SS (at most 30)
    PASS port registers shift: 13.4 ps from the mean arrival at FF (at most 30)

The same check failed on each of six damaged copies of the report (power at
release 1.1's, setup 0.5 ps under it, a negative hold, a port register at
31.2 ps, no port figures in ``func``, no SRAM power), and sign-off's faults
check saw the layout check fail on release 1.1's layout (8,346 hop cells)
and the scan shift fail with release 1.1's chain list on the new netlist.

==========================================  ==================  ==================
figure                                      release 1.1 (S19)   release 1.2 (S20)
==========================================  ==================  ==================
setup, ``func``, SS / TT / FF (ps)          +23.1 / +206.9      +23.5 / +205.1
                                            / +251.1            / +250.5
hold, SS / TT / FF (ps)                     +33.2 / +27.8       +30.7 / +16.4
                                            / +14.4             / +6.1
power of the workload                       119.13 mW           118.89 mW
static drop at 1.25 times the workload      1.252% (7.89 mV)    1.252% (7.88 mV)
routed logic cells, cell area               104,597,            96,887,
                                            16,050 um2          15,443 um2
wire                                        989,985 um          1,019,393 um
cells added, removed, nets rerouted         766, 641, 1,676     47, 7,757, 27,572
mutants, all and control                    28 of 30,           28 of 30,
                                            20 of 20            20 of 20
coverage, lines and branches                99.6%, 99.1%        99.6%, 99.1%
faults                                      none planted        2 of 2
==========================================  ==================  ==================

Not run in S20: release 1.0's and 1.1's sign-off and own checks (run in S19
on the same layouts), and a whole ``make signoff`` of the three releases in
one run.
