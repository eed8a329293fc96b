Runs
====

One row per run that decided something, each with its record beside this
file. Setup is at SS with OCV and uncertainty in ``func``, hold at FF. Until
sign-off, slack figures are the flow's own, from the stage named, and overflow
is global routing's count of tracks over the adjusted capacity (all within
the raw capacity), from R9a on for the first global route and for the
incremental one after repair. DRC is the router's count after detailed
routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells / core utilization
     - record
   * - R1
     - de07d31
     - GDS
     - -113.5 (placement); +61.7 (ECO)
     - -233 (placement)
     - -14.2 (ECO, without parasitics)
     - not recorded
     - 0
     - 77,408 / 56%
     - ``r1_first_layout.rst``
   * - R2
     - 749d1db
     - GDS
     - -190.1 (placement); +94.0 (ECO)
     - -1,436 (placement)
     - -20.9 (ECO, without parasitics)
     - not recorded
     - 0
     - 77,700 / 56%
     - ``r2_row_register.rst``
   * - R3
     - 660d9fc, route and ECO of d997798
     - GDS, full sign-off S1
     - -6.4 (placement); +33.5 (ECO)
     - -9.2 (placement)
     - +6.6 (ECO, extracted)
     - 690
     - 0
     - 78,605 / 56%
     - ``r3_no_adders.rst``, ``s1_first_signoff.rst``
   * - R4
     - dd321db
     - GDS; sign-off S2 stopped
     - +12.9 (placement); +23.7 (ECO)
     - 0 (placement)
     - +20.8 (ECO, extracted)
     - 702
     - 0
     - 78,605 / 56%
     - ``r4_r6_signoff_fixes.rst``
   * - R6
     - ce42844
     - GDS, full sign-off S3
     - -37.9 (placement); +38.4 (ECO)
     - -404 (placement)
     - +13.8 (ECO, extracted)
     - 799
     - 0
     - 78,635 / 56%
     - ``r4_r6_signoff_fixes.rst``, ``s3_signoff.rst``
   * - R7
     - bdc20f1; rebuilt unchanged at 19d1845, e24a2c1, 9ebf0ff, 8525081, ebb39fb, 89f195c and ff44044
     - GDS, full sign-off S4 (PASS); ``make signoff`` from an empty build folder, S5 to S11 (PASS)
     - -34.9 (placement); +43.5 (ECO)
     - -55 (placement)
     - +14.4 (ECO, extracted)
     - 616 (S5 rebuild)
     - 0
     - 78,624 / 56%
     - ``s3_signoff.rst``, ``s5_release.rst``, ``s6_s7_release.rst``, ``s8_s9_release.rst``,
       ``s10_release.rst``, ``s11_release.rst``
   * - R8
     - 28f9a87 (the bank's clear loads zero); rebuilt unchanged at 935adc1, 031a0fb, 16b7f7a, 0a29d37 and 3bd1215
     - GDS, full sign-off in the working build (PASS, figures recorded at b75906b); ``make signoff``
       from an empty build folder, S12 to S16 (PASS)
     - -32.9 (placement); +48.5 (ECO)
     - -112 (placement)
     - +14.4 (ECO, extracted)
     - 2,099
     - 0
     - 85,605 / 57%
     - ``r8_bank_clear.rst``, ``s12_release.rst``, ``s14_release.rst``
   * - R9a
     - working tree on ce762f7: east column at the core's east edge
     - routing
     - -2.4 (placement); +32.6 (route)
     - -2.4 (placement)
     - +11.3 (route)
     - 295 / 239
     - not recorded
     - not recorded
     - ``r9_channel.rst``
   * - R9b
     - working tree on ce762f7: R9a, 3 um keep-out at the pin faces
     - routing
     - +22.1 (placement); +29.4 (route)
     - 0 (placement)
     - +8.0 (route)
     - 296 / 231
     - not recorded
     - not recorded
     - ``r9_channel.rst``
   * - R9c
     - working tree on ce762f7: R9a, density 0.50
     - routing
     - +43.7 (placement); +24.9 (route)
     - 0 (placement)
     - +12.4 (route)
     - 379 / 368
     - not recorded
     - not recorded
     - ``r9_channel.rst``
   * - R9d
     - working tree on ce762f7: R9a, 12 um between the SRAM rows
     - routing
     - +20.1 (placement); +25.1 (route)
     - 0 (placement)
     - +11.9 (route)
     - 278 / 262
     - not recorded
     - not recorded
     - ``r9_channel.rst``
   * - R9e
     - working tree on ce762f7: R9a, density 0.70
     - routing
     - +25.9 (placement); +25.7 (route)
     - 0 (placement)
     - +11.8 (route)
     - 388 / 386
     - not recorded
     - not recorded
     - ``r9_channel.rst``
   * - R9f
     - working tree on ce762f7: R9a, lowest SRAM row turned (R180, MX)
     - placement (stopped in detailed routing)
     - not reached
     - not reached
     - not reached
     - not reached
     - not recorded
     - not recorded
     - ``r9_channel.rst``
   * - R9g
     - working tree on ce762f7: R9a, placement given the route's adjustment
     - routing
     - +15.5 (placement); +26.7 (route)
     - 0 (placement)
     - +12.0 (route)
     - 456 / 453
     - not recorded
     - not recorded
     - ``r9_channel.rst``
   * - R9h
     - working tree on ce762f7: R9a, read multiplexer held at y 140 to 180 um
     - routing
     - -71.5 (placement); +18.1 (route)
     - -99 (placement)
     - +11.5 (route)
     - 198 / 130
     - not recorded
     - not recorded
     - ``r9_channel.rst``
   * - R9i
     - working tree on ce762f7: R9h at y 110 to 200 um
     - routing
     - -35.1 (placement); +29.0 (route)
     - -136 (placement)
     - +11.5 (route)
     - 157 / 137
     - not recorded
     - not recorded
     - ``r9_channel.rst``
   * - R9j
     - working tree on ce762f7: R9h at y 111.7 to 201.7 um
     - routing
     - -115.4 (placement); +26.9 (route)
     - -667 (placement)
     - +10.7 (route)
     - 237 / 176
     - not recorded
     - not recorded
     - ``r9_channel.rst``
   * - R9k
     - working tree on ce762f7: R9a, soft partial blockage of 30% on the channel
     - routing
     - +34.4 (placement); +32.0 (route)
     - 0 (placement)
     - +12.3 (route)
     - 14 / 13
     - not recorded
     - not recorded
     - ``r9_channel.rst``
   * - R9l
     - working tree on ce762f7: R9k, adjustment 0.15 on M5 to M7
     - routing
     - +34.4 (placement); +36.3 (route)
     - 0 (placement)
     - +12.3 (route)
     - 3 / 3
     - not recorded
     - not recorded
     - ``r9_channel.rst``
   * - R9m
     - working tree on ce762f7: R9k and R9b, adjustment 0.15 on M5 to M7
     - routing
     - +9.1 (placement); +22.6 (route)
     - 0 (placement)
     - +11.9 (route)
     - 0 / 0
     - not recorded
     - not recorded
     - ``r9_channel.rst``
   * - R9n
     - working tree on ce762f7: R9, adjustment 0.25 on M5 to M7
     - routing
     - +32.7 (placement); +21.8 (route)
     - 0 (placement)
     - +12.1 (route)
     - 5 / 4
     - not recorded
     - not recorded
     - ``r9_channel.rst``
   * - R9o
     - working tree on ce762f7: R9m, blockage in global placement only
     - routing
     - +22.2 (placement); +22.9 (route)
     - 0 (placement)
     - +10.7 (route)
     - 1 / 1
     - not recorded
     - not recorded
     - ``r9_channel.rst``
   * - R9p
     - working tree on ce762f7: R9k, soft blockage without a density
     - routing
     - +5.3 (placement); +15.4 (route)
     - 0 (placement)
     - +9.9 (route)
     - 122 / 119
     - not recorded
     - not recorded
     - ``r9_channel.rst``
   * - R9q
     - working tree on ce762f7: R9k, input stage and Chase decoder in the west
     - routing
     - -348.2 (placement); +11.6 (route)
     - -18,204 (placement)
     - +11.6 (route)
     - 113 / 109
     - not recorded
     - not recorded
     - ``r9_channel.rst``
   * - R9
     - c15ece0
     - GDS, full sign-off in the working build (PASS); recording run on e9885e2
       (PASS); ``make signoff`` from an empty build folder, S18 on 65ca145 (PASS)
     - +32.7 (placement); +44.7 (ECO)
     - 0 (placement)
     - +14.3 (ECO, extracted)
     - 0 / 0
     - 0
     - 85,605 / 59% (104,472 routed logic cells)
     - ``r9_channel.rst``, ``s18_release.rst``
   * - E1a
     - working tree on 91681c9: the ECO without repair
     - ECO routed
     - -9.65 (ECO stage, extracted)
     - -27.8 (ECO stage)
     - +14.3 (ECO stage, extracted)
     - not recorded
     - 0
     - 85,959 synthesized; 641 cells removed, 765 added
     - ``e1_counter_eco.rst``
   * - E1
     - working tree on 91681c9 and 873fe21: setup repair of the new cells, 15 ps margin
     - ECO routed; sign-off W1 and W2 in the working build (every check PASS, figures recorded)
     - +23.1 (sign-off)
     - 0
     - +14.4 (sign-off)
     - not recorded
     - 0
     - 85,959 synthesized / 59% (104,597 routed logic cells); 641 removed, 766 added
     - ``e1_counter_eco.rst``
   * - S19
     - 4b957a7
     - ``make signoff`` from an empty build folder: release 1.0 (R9) rebuilt byte for byte and
       release 1.1 (E1) built on it, SIGNOFF PASS for both, every own check passing
     - +52.4 (1.0), +23.1 (1.1), sign-off
     - 0
     - +14.4 (1.0), +14.4 (1.1), sign-off
     - 0 / 0 (release 1.0's routing)
     - 0
     - 104,472 (1.0) and 104,597 (1.1) routed logic cells / 59%
     - ``s19_release.rst``
   * - E2
     - working tree on b9df779: re-stitch by clock leaf, trials 1 and 2; sign-off W3 of trial 2
     - ECO routed; W3 in the working build: 29 passed, electrical failed at two scan inputs at the
       ends of long hops, record not yet written
     - +23.5 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 108 in the incremental global route, settled in the same call
     - 0
     - 96,877 routed logic cells / 58%; 7,757 removed, 37 added
     - ``e2_scan_restitch.rst``
   * - S20
     - 68cee63
     - releases 1.0 and 1.1 rebuilt byte for byte and release 1.2 (E2 with repeaters) built from an
       empty build folder; recording run and release-bar run of release 1.2, SIGNOFF PASS, every own
       check of release 1.2 passing
     - +23.5 (1.2, sign-off)
     - 0
     - +6.1 (1.2, sign-off)
     - 108 in the re-stitch's incremental global route, settled in the same call
     - 0
     - 96,887 routed logic cells / 58%; 7,757 removed, 47 added
     - ``s20_release.rst``
   * - E3
     - 3ea0b96 (trial 1), d4ca793 (trial 2)
     - the transfer ECO of release 1.3 on release 1.2's database, two trials; recording run W4 of
       trial 1 (29 passed, ``design`` failed on a thirteenth bench run) and release-bar run W5 of
       trial 2 in the working build
     - +32.7 (W5, sign-off)
     - 0
     - +6.1 (W5, sign-off)
     - none reported by the incremental global route
     - 0
     - 97,183 routed logic cells / 58%; 35 removed, 331 added
     - ``e3_transfer_eco.rst``
   * - R10
     - working tree on 18b0ce9 (R10a, pins placed freely; sign-off W6 in the working build); 30c55ac (R10b,
       release 1.0's pins; recording run W7 and release run S21)
     - GDS; W6: 29 passed, ``record`` failed on release 1.0's figures; W7 (recording run of R10b):
       SIGNOFF PASS; S21 (``make signoff`` from a clean checkout of a40122b): R10b rebuilt byte for
       byte, SIGNOFF PASS at the release bars, every own check passing; S22 (``make signoff`` from a
       clean checkout of 3251959, release 2.0.1, ``s22_release.rst``): the same
     - +55.7 (R10a, W6); +38.1 (R10b, W7, S21 and S22)
     - 0
     - +4.5 (R10a, W6); +6.4 (R10b, W7, S21 and S22)
     - 4 in the re-stitch's incremental global route, settled in the same call
     - 0
     - 96,976 (R10a) and 97,295 (R10b) routed logic cells / 58%
     - ``r10_boundary.rst``

Runs of the bench alone build no layout and stand outside the table. Q1
(commit d3226de, ``q1_queued_pause.rst``) ran sign-off's lock, design, bench,
mutant and coverage checks after the ``queued`` run gained its pause. The
case then grew to fifteen frames (commit d16c81e), and release run S9 ran the
whole sign-off on it.

X1 (``x1_start_state.rst``) ran the bench from zeros, ones and random start
values, and the four-state check on the routed netlist of R7 from unknown and
from random known flip-flop states. Its failing run from unknown states led
to R8.
