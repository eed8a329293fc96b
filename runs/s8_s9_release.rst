S8 and S9: release runs with the queued pause and the routed-netlist proof
==========================================================================

S8 took commit 8525081, the state of S7 with documents only, through ``make
signoff`` once more with an empty build folder. Between S8 and S9 the bench's
``queued`` run gained a pause of outer decoding and new triples in block 6, so
that decoder reads meet a waiting update in the queues of all four syndrome
SRAMs (record Q1), and its case grew to fifteen frames so that block 8 and its
band are output. The bench's port checks now start one edge after ``rst_n``
is first sampled low, and ``make signoff`` gained the routed netlist's
equivalence with the RTL as an own verdict. None of these is an input of the
layout. S9 ran in a clean checkout of commit ebb39fb with an empty build
folder.

=====  ========  =========  ===============================================================
run    commit    time       verdict
=====  ========  =========  ===============================================================
S8     8525081   68.1 min   SIGNOFF PASS, 29 passed, five not applicable; own checks PASS
S9     ebb39fb   60.3 min   SIGNOFF PASS, 29 passed, five not applicable; own checks PASS
=====  ========  =========  ===============================================================

S9's last lines::

    PASS  routing      6 of 6 items passed, 3198 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS kosrae_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    sign-off: PASS
    PASS  floorplan
    PASS  scan
    PASS  four-state
    PASS  slvt
    PASS  clock-tree
    PASS  ir
    PASS  equivalence

Both runs rebuilt layout R7 exactly: the placed DEF of S9 has the same
SHA-256 as S8's, and the figures equal S5 to S7 (setup +57.665 ps at SS, hold
+14.162 ps at FF, shift setup +7.588 ns, 119.64 mW, 0.98% static drop). The
record check compared them with ``runs/signoff.csv``. The own clock-tree
check read 351.9 to 384.9 ps of latency, 33.0 ps of skew, and a worst port
register 5.9 ps from the mean.

==============================  ===========  ===========
figure                          S7, S8       S9
==============================  ===========  ===========
bench runs                      12           12
``queued`` frames               14           15
mutants caught, all             28 of 30     28 of 30
mutants caught, control         19 of 20     19 of 20
lines / branches covered        99.6 / 99.1  99.6 / 99.1
gate-level runs                 24           24
==============================  ===========  ===========

The survivors are mutants 2, 12 and 109 of the default draw, as in S7.

Routed netlist equivalence
--------------------------

The equivalence check proved the routed netlist of R7 equal to the RTL in
57 s after S8, with ``scan_en`` held at 0 and the scan outputs left out, and
again among S9's own checks. A copy of the same netlist with one AND gate made an OR gate
was not proved (exit 2 after 16 minutes), and ``make equiv`` failed on it.
This is a full proof, unlike sign-off's RTL check, which rests 58 of its
61,831 compare points on random cycles.

Liberty views
-------------

The views of S8 were read after the run. The clock-to-output arcs of the 102
functional outputs, at the first entry of each table, are 454 to 539 ps in
``kosrae_fec_ss.lib`` and 241 to 271 ps in ``kosrae_fec_ff.lib``, so the fast
view carries fast delays. Each corner's view is written in a session of its
own.

What these runs did not do: the ``--seed 2`` draw is not part of sign-off,
and was run on its own with ``--only`` at commit ebb39fb. It caught 26 of 30
(one more proved equivalent) and 19 of 20, and its survivors are 8, 11, 23,
25 and 96, as at S7. The four-state check ran on the RTL
only. A four-state simulation of the bench, outside sign-off, passed the
``clean`` run and failed the ``workload`` and ``queued`` runs on the bank's
unknowns, as the README's weaknesses say.
