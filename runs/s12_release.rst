S12: release run of the bank's new clear
========================================

S12 took commit 935adc1, the first commit after the RTL change of record R8
with its documents, through ``make signoff`` in a clean checkout with an
empty build folder: synthesis, layout R8, the hand-off views, sign-off at the
release bars (``--release``) and the project's own checks.

=====  ========  =========  ==================================================================
run    commit    time       verdict
=====  ========  =========  ==================================================================
S12    935adc1   51.4 min   SIGNOFF PASS at the release bars, 30 passed, four not applicable;
                            own checks PASS, no listed miss
=====  ========  =========  ==================================================================

The run's last lines::

    PASS  faults       7 of 7 items passed, 110 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS kosrae_fec: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    sign-off: PASS
    PASS  floorplan
    PASS  scan
    PASS  four-state
    PASS  four-state-netlist
    PASS  slvt
    PASS  clock-tree
    PASS  ir
    PASS  equivalence

Against R8 in the working build
-------------------------------

The record check compared the fifteen figures that commit b75906b recorded
from the full sign-off of R8 in the working build: every one came out equal
(setup +54.722 ps, hold +14.007 ps, 85,605 cells, 84,250 timed endpoints,
995,363 um of wire, 119.6 mW). The layout picture drawn from S12's final DEF
has no pixel that differs from the committed picture of R8.

Figures
-------

==========================================  ===============================================================
figure                                      S12
==========================================  ===============================================================
setup, ``func``, SS / TT / FF               +54.7 / +189.4 / +241.9 ps; worst path inside the configuration
                                            link's counter
hold, both modes, SS / TT / FF              +44.8 / +26.5 / +14.0 ps
scan shift setup, ``shift``, SS             +7.58 ns
port registers from the mean arrival        7.6 / 6.8 / 8.0 ps in ``func`` at SS / TT / FF, 9.2 ps at most
(sign-off)                                  in ``shift``; limit 30 ps
clock tree, own script, final, SS           latency 366.5 to 413.6 ps (mean 377.8), skew 47.1 ps; the 399
                                            port registers within 4.8 ps of the mean
power of the workload                       119.6 mW, 83.1 mW of it SRAM estimates
static IR drop at the workload's power      VDD 0.865%, VSS 0.98% (6.17 mV), limit 2.4%
IR drop at 1.25 times that power, own       1.225% (7.72 mV, VSS), limit 3%; map ``ir_map.png``, resting on
script                                      the SRAM power estimates
SLVT share                                  0.86% of the 105,307 routed logic cells (901)
utilization at the floorplan                53.72% (53.0 +/- 1.0 allowed), outline 0.28% under 2:3
DRC, LVS, routing                           clean; router violations 0
coverage                                    lines 99.6%, branches 99.1%
mutants (default draw)                      28 of 30 and 19 of 20 caught; survivors 2, 12 and 109
gate-level simulation                       24 of 24 items
==========================================  ===============================================================

Sign-off's comparison of the RTL with the layout proved 102 of 102 outputs,
19,879 of 19,939 register next states and every clock, reset and macro input;
60 compare points (bits of the builder's row syndrome) rest on 64 random runs
of 20,000 cycles, with no difference. The project's own equivalence check of
the routed netlist with the RTL is a full proof (``EQUIVALENT``).

Planted faults
--------------

Each fault is planted in a copy of the project and its build; sign-off runs
the named command on the faulty copy, where it must fail and print the
expected words, or runs its own bench on it.

=========================  ========================================  ==============================================
fault                      planted                                   caught by
=========================  ========================================  ==============================================
``sram_turned``            the first hard-decision SRAM of the       floorplan check: ``FAIL macro orientations
                           placed DEF turned 90 degrees              legal``
``scan_inputs_swapped``    scan inputs of flops 100 and 101 of       scan shift check: ``FAIL scan shift``
                           chain 3 swapped in the final netlist
``pay_valid_undriven``     D input of the ``pay_valid`` flip-flop    four-state netlist check from unknown
                           left unconnected in the final netlist     flip-flop states: ``FAIL four-state``
``output_unreset``         the output stage's ``active`` flag        four-state RTL check: ``FAIL four-state``
                           without its reset
``slvt_everywhere``        every RVT cell of the final DEF made      SLVT check: ``FAIL SLVT share``
                           SLVT
``short_first_reset``      the bench's first reset cut to three      bench, ``workload`` run: the design's
                           cycles                                    assertions were never armed
``bank_self_xor_clear``    the syndrome bank's old clear, which      four-state bench of the RTL, ``workload`` run:
                           XORs an entry with its own value          ``FAIL four-state bench``
=========================  ========================================  ==============================================

Own checks
----------

All eight passed. The four-state check of the routed netlist ran from
unknown flip-flop states and again from random known values (seed 1); both
checked 14,826 cycles with 1,824 payload beats and 1,109 response words, no
control output and no data word unknown. The X1 miss of the earlier release
runs is gone. The four-state bench ran all twelve runs of the bench on the
RTL from unknown states and all twelve passed. The scan shift check pushed a
pattern through the sixteen chains of 1,242 or 1,243 flops (2,550 shift
cycles).

Not run here: the ``--seed 2`` mutant draw, which ran at commit bf90f3e on
the same RTL (record R8).

Repeat run S13
--------------

S13 took commit 031a0fb through ``make signoff`` in a new clean checkout with
an empty build folder. Since 935adc1 only the update-queue probe, its place
in CI and documents had changed, and no file that builds the layout. S13
gave **SIGNOFF PASS** at the release bars in 40.4 minutes (30 passed, the
same four not applicable), and all eight of the project's own checks passed.
The record check found all fifteen figures equal to R8's, the same three
mutants survived, the IR map is byte-identical to the committed one (VDD
6.81 mV, VSS 7.72 mV at 1.25 times the workload's power), and the clock-tree
script read the same latency (366.5 to 413.6 ps, skew 47.1 ps).
