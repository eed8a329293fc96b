S11: release run at the release bars, with planted faults
==========================================================

S11 took commit ff44044 through ``make signoff`` in a clean checkout with an
empty build folder. Since S10 the sign-off configuration lists six faults,
and ``make signoff`` runs sign-off at the release bars (``--release``), under
which any open item fails. Neither is an input of the layout.

=====  ========  =========  ==================================================================
run    commit    time       verdict
=====  ========  =========  ==================================================================
S11    ff44044   68.7 min   SIGNOFF PASS at the release bars, 30 passed, four not applicable;
                            own checks PASS, one listed miss
=====  ========  =========  ==================================================================

The run's last lines::

    PASS  faults       6 of 6 items passed, 141 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS kosrae_fec: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    sign-off: PASS

Each fault is planted in a copy of the project and its build. Sign-off runs
the named command on a clean copy, where it must pass, and on the faulty
copy, where it must fail and print the expected words, or it runs its own
bench check on the faulty copy.

=========================  ========================================  ==============================================
fault                      planted                                   caught by
=========================  ========================================  ==============================================
``sram_turned``            the first hard-decision SRAM of the       floorplan check: ``FAIL macro orientations
                           placed DEF turned 90 degrees              legal``
``scan_inputs_swapped``    scan inputs of flops 100 and 101 of       scan shift check: ``FAIL scan shift``
                           chain 3 swapped in the final netlist
``pay_valid_undriven``     D input of the ``pay_valid`` flip-flop    four-state netlist check: ``FAIL four-state``
                           left unconnected in the final netlist
``output_unreset``         the output stage's ``active`` flag        four-state RTL check: ``FAIL four-state``
                           without its reset
``slvt_everywhere``        every RVT cell of the final DEF made      SLVT check: ``FAIL SLVT share``
                           SLVT
``short_first_reset``      the bench's first reset cut to three      bench, ``workload`` run: the design's
                           cycles                                    assertions were never armed
=========================  ========================================  ==============================================

Layout R7 was rebuilt exactly: the placed and final DEFs and both Liberty
views have the same MD5 sums as S10's, and every figure of the report equals
S10's but the RTL bench's simulation time (9.6 s). The own checks gave the
same results as in S10.

The ``--seed 2`` mutant draw was run on its own at the same commit with
``--only lock,design,bench,mutants``: 26 of 30 (one more proved equivalent)
and 19 of 20, with survivors 8, 11, 23, 25 and 96, as at ebb39fb.

The clock-tree, IR and equivalence checks have no planted fault, since each
needs a database or a report that a fault's copy of the project lacks. Each
was run by hand on a bad input. A copy of R7's clock-tree database with six
buffers put in front of ``pay_valid``'s flip-flop failed the clock-tree check
(that register 144.9 ps from the mean, where the unchanged database gave
5.8 ps at that stage and passed). A copy of S11's report with the static drop
raised to 2.6% failed the IR check (3.250% at 1.25 times peak power), where
the report itself passed (1.230%). The equivalence check failed on a routed
netlist with one AND gate made an OR gate (record ``s8_s9_release.rst``).
