S3: sign-off of layout R6
=========================

The whole sign-off ran on layout R6 (commit ce42844, outline of 6065266) in 72
minutes, with ``--record``, which wrote ``runs/signoff.csv``. The verdict was
SIGNOFF FAIL on one check, electrical; the other 27 checks passed, and five
had nothing to judge. Every fix made after S1 held: hold in ``shift``, the
wells, the SRAM clock slew and the rebuffered slews of the ECO.

The failing lines::

    FAIL  electrical   slew/func/SS: 94 pins over; worst u_builder.u_packer.row[0]/SE 0.5091 ns (at most 0.32)
                       port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0] and 15 more

Diagnosis. Both modes hold ``scan_en`` constant, so every repair of the flow
passed over the scan-enable tree and the scan outputs. The scan-head hold
repair of R6 frees ``scan_en`` for a moment, and in that repair a branch of
the tree was rebuffered through an INVx2 that then drove 15 SE pins; with
the constants back, no slew repair looked at it. Port buffering likewise
passed over ``scan_out``, whose AND gates are constant in ``func``.

Fix (layout R7, commit bdc20f1). The scan nets are repaired for slew while
the scan constants are freed, and port buffering runs with them freed, so
the scan ports get buffers too. The floorplan check was taught that a chain
end reaches its ``scan_out`` through that buffer, and was seen to fail on a
DEF whose scan AND gate was made an OR. A partial sign-off of R7 (electrical
and slack) passed both, 13 of 13 and 36 of 36.

===========================  =======================  ===============
figure                       S1 (R3)                  S3 (R6)
===========================  =======================  ===============
setup slack, func, SS        +49.5 ps                 +47.2 ps
hold slack, func, FF         +6.9 ps                  +13.7 ps
hold slack, shift, worst     -99.4 ps                 +13.7 ps
clock latency / skew         409 / 70 ps              365 / 63 ps
clock slew at registers, TT  100.6 ps                 32.0 ps
port-register skew           29.7 ps                  16.2 ps
power                        119.2 mW                 119.9 mW
static IR drop               0.97%                    0.99% (6.21 mV)
IR drop at 1.25 times power  1.21%                    1.23% (7.76 mV)
router violations            0                        0
utilization after routing    57.7%                    58.1%
===========================  =======================  ===============

The IR map at 1.25 times the workload's power is ``ir_map.png`` beside this
file, written by ``scripts/check_ir.py`` from this run's report. It rests on
the SRAM power estimates of 6 mW per 256x256 and 1.5 mW per 256x32 macro.

The project's own checks on the same layout, run one by one:

==============================  ================================================================
check                           result
==============================  ================================================================
scan shift, routed netlist      PASS: 16 chains of 1,242 to 1,243 flops, 2,550 shift cycles
SLVT share                      PASS: 1.05% of 96,252 logic cells
clock tree (own script)         PASS: 399 port registers, worst 24.1 ps from the mean; latency
                                194.7 to 252.8 ps by its own measure (midpoint of early and late
                                arrival), against sign-off's 365 ps, which counts otherwise
IR at 1.25 times peak power     PASS: 1.23%
floorplan (CI)                  PASS on the placed design
four-state, RTL (CI)            PASS
==============================  ================================================================

``make signoff`` chains these after the sign-off command, but it was not run
as one command from a clean checkout in this session.
