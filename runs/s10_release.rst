S10: release run with the bench's assertion arming and the netlist four-state check
=====================================================================================

S10 took commit 89f195c through ``make signoff`` in a clean checkout with an
empty build folder. Since S9 the bench arms the design's assertions once the
reset has been taken, and ``make signoff`` runs the four-state check on the
routed netlist with its flip-flops started from random known values, and the
same run from unknown states as a listed miss (record X1). Neither is an
input of the layout.

=====  ========  =========  ==================================================================
run    commit    time       verdict
=====  ========  =========  ==================================================================
S10    89f195c   72.5 min   SIGNOFF PASS, 29 passed, five not applicable; own checks PASS, one
                            listed miss
=====  ========  =========  ==================================================================

The run's last lines::

    PASS  routing      6 of 6 items passed, 3786 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS kosrae_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    sign-off: PASS
    PASS  floorplan
    PASS  scan
    PASS  four-state
    PASS  four-state-netlist
    MISS  four-state-netlist-unknown-start (a listed weakness of the README; ...)
    PASS  slvt
    PASS  clock-tree
    PASS  ir
    PASS  equivalence

Layout R7 was rebuilt exactly. The placed and final DEFs have the same MD5
sums as S9's, and so do the SS and FF Liberty views. Every figure of the
report equals S9's but the RTL bench's simulation time (10.3 s against
8.9 s): setup +57.665 ps at SS, hold +14.162 ps at FF, shift setup
+7.588 ns, port skew 13.1 ps, 119.64 mW, 0.98% static drop, 78,624
synthesized cells. The mutant checks caught 28 of 30 and 19 of 20 with
survivors 2, 12 and 109, as before, and the gate-level check passed its 24
runs from three random starts and from all ones.

Among the own checks, the routed netlist was again proved equal to the RTL,
the worst port register sat 5.9 ps from the mean clock arrival, and the IR
check read 1.230% at 1.25 times peak power. The four-state run of the
routed netlist from random known flip-flop states passed, with no unknown
control output. From unknown states it failed as listed, with no payload
beat leaving the block.

What this run did not do: the ``--seed 2`` mutant draw was last run at
commit ebb39fb (record ``s8_s9_release.rst``), and sign-off's RTL check still
rests 58 of its 61,831 compare points on random cycles.
