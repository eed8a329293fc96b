S19: release run of releases 1.0 and 1.1
========================================

S19 took commit 4b957a7 through ``make signoff`` in a clean checkout with an
empty build folder. The command built release 1.0 from its RTL to GDS and
views, built release 1.1's ECO on that database, signed both off at the
release bars and ran the project's own checks on both. The commits after
4b957a7 change documents, records, the ECO picture's script and a Makefile
target that draws it, and nothing that the run built or judged.

=====  ========  ==========  ===============================================================
run    commit    time        verdict
=====  ========  ==========  ===============================================================
S19    4b957a7   169 min     SIGNOFF PASS at the release bars for release 1.0 and for
                             release 1.1, 30 passed each; own checks PASS (twelve and
                             eleven), no listed miss
=====  ========  ==========  ===============================================================

The run shared the machine with a run of CI (``.ci/run`` on the same commit,
green in 18.6 minutes) for its first twenty minutes.

Both builds took the first 10 minutes of the run, release 1.0's sign-off
79 minutes and release 1.1's 63 (its routing check took 71 and 63 of them),
and the own checks of both releases the last 16. The last lines of each sign-off, then
the project's own checks of both releases::

    PASS  faults       8 of 8 items passed, 478 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS kosrae_fec: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  frozen       7 of 7 items passed, 992 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS kosrae_fec-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

    sign-off: PASS
    PASS  floorplan
    PASS  scan
    PASS  four-state
    PASS  four-state-netlist
    PASS  slvt
    PASS  clock-tree
    PASS  ir
    PASS  views
    PASS  views-read
    PASS  cells
    PASS  clock-report
    PASS  equivalence
    eco sign-off: PASS
    PASS  eco floorplan
    PASS  eco scan
    PASS  eco four-state
    PASS  eco four-state-netlist
    PASS  eco slvt
    PASS  eco clock-tree
    PASS  eco ir
    PASS  eco views
    PASS  eco views-read
    PASS  eco link-mutants
    PASS  eco equivalence

Release 1.1's whole-design draw of mutants caught 28 of 30 and 20 of 20: the
survivor of the read clear that W2 left is caught, and the two that remain
are release 1.0's (the link's ``extra`` bit and a correction-mask bit). The
draw from the configuration link alone caught 27 of 30 and 20 of 20. Release
1.1 has no planted fault of its own, so its faults check had nothing to
judge.

Rebuilt layouts
---------------

Release 1.0's placed, routed and final DEF are byte-identical to those of
release run S18, and the ECO's synthesized netlist and final DEF to those of
the working build's ECO, which W1 and W2 signed off (record E1). The ECO
stage printed the same changes::

    eco: 641 cells removed, 766 added, 1004 nets rerouted

Figures
-------

S19's sign-off figures of both releases, each within the recorded figures of
``runs/signoff.csv`` (release 1.0's from R9, release 1.1's from W1 and W2):

==========================================  ================  ================
figure                                      release 1.0       release 1.1
==========================================  ================  ================
setup, ``func``, SS / TT / FF (ps)          +52.4 / +204.8    +23.1 / +206.9
                                            / +251.0          / +251.1
hold, SS / TT / FF (ps)                     +33.2 / +26.0     +33.2 / +27.8
                                            / +14.4           / +14.4
power of the workload                       119.1 mW          119.1 mW
static drop at 1.25 times the workload      1.252% (7.89 mV)  1.252% (7.89 mV)
routed logic cells, cell area               104,472,          104,597,
                                            16,040 um2        16,050 um2
wire                                        987,567 um        989,985 um
mutants, all and control                    28 of 30,         28 of 30,
                                            19 of 20          20 of 20
coverage, lines and branches                99.6%, 99.1%      99.6%, 99.1%
faults                                      8 of 8            none planted
cells added, removed, resized, moved        none              766, 641, 0, 0
nets rerouted                               none              1,676
==========================================  ================  ================

Sign-off's comparison of the RTL with the layout rests on 20,000 random
cycles for 61 of 61,834 compare points in release 1.0 and 58 in release 1.1,
and its equivalence of the layout's netlist with the synthesized one is a
proof in both. The project's own equivalence check printed ``EQUIVALENT`` for
release 1.0's routed netlist against release 1.0's RTL and for the ECO's
routed netlist against the patched RTL. The DRC deck ran on 135 of the die's
672 windows, as sign-off draws them.

The IR map of ``runs/ir_map.png`` is release 1.1's, from S19, lettered by
``scripts/check_ir.py`` with its rails, its scale in mV and its resting on the
SRAM power estimates.
