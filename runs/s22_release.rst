S22: release run of release 2.0.1
=================================

S22 ran ``make signoff`` from a clean clone of commit 3251959 with an empty
build folder, on a machine without ``rumur``, in a shell with an empty
environment but ``PATH`` and ``HOME``. Release 2.0.1 holds release 2.0's RTL
and layout; its bench adds beats without ``llr_sof`` after reset to the
``reset`` run, its sign-off configuration the fault ``stray_beats_taken``,
and ``make signoff`` installs the model checker before its first stage.

=====  ========  ==========  ===============================================================
run    commit    time        verdict
=====  ========  ==========  ===============================================================
S22    3251959   54 min      release bars: SIGNOFF PASS, 30 passed, record 15 of 15; own
                             checks PASS (fourteen), no listed miss
=====  ========  ==========  ===============================================================

CI (``.ci/run`` on a clean clone of the same commit, beside S22) passed in
9.4 minutes.

The first lines, where the model checker was installed::

    make -s -C model/murphi tools
    rumur is not installed: apt-get install -y rumur
    build/kosrae_fec/synth: inputs changed

The last lines of sign-off, then the own checks::

    PASS  faults       13 of 13 items passed, 357 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS kosrae_fec: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    sign-off: PASS
    PASS  floorplan
    PASS  restitch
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
    PASS  protocol-models

The fault added in this release, from the ``faults`` check::

    stray_beats_taken: caught by bench:run/test=reset: BENCH FAIL cycle 7919: FRAME_ERRORS after
    a short frame: FRAME_ERRORS read 2 in ...

The mutant check gave 27 of 30 and 18 of 20, with the same survivors as S21
(2, 12, 15, 92 and 106). The protocol models passed with 1,487,338 states
(``messages``, 67 s), 1,020,270 (``pipeline``, 23 s) and 637,352
(``pipeline-static``, 43 s), and every counterexample run found its error.

Rebuilt layout
--------------

The final DEF is ``63381f77`` (first eight digits of its MD5), byte-identical
to S21's, and the sign-off figures equal S21's: setup +38.1 ps, hold
+6.4 ps, 118.38 mW, wire 1,018,610 um.

The fault's one line sits in the input stage's accept term. Where the frame
count is full and a frame is open, the fault's accept loads the 1,103rd
beat into the low half of the codeword register. No output can show that,
since the next accepted beat is a frame start, which writes the low half
again before a codeword leaves. The part that the ports show is a beat
without ``llr_sof`` after reset, which the fault takes as the first beat of
a frame; the next frame start is then a frame error.
