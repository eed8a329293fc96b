R10: the boundary rule and the layout of release 2.0
====================================================

Release 1.3's boundary phase waited until every result queued or in flight
had been applied. Under a full-rate load right after ``OUTER_EN`` returned to
1 it outlasted the 169 cycles that the output of block ``n-6`` leaves it, and
a restart that cut a block in a period whose slot was not 0 made the drain's
period check fail on legal input. This record covers the failing cases, the
mend, the two layouts built from the new sources, and the sign-off runs.

The failing cases
-----------------

Both cases run four-state from unknown states with every assertion on. On the
RTL of commit 6cc85bd (release 1.3's RTL with the earlier patches folded in),
the ``toggle`` case (32 frames at full rate, ``OUTER_EN`` written 0 and two
frames later 1 in every four, column codewords of three errors in three rows)
failed::

    BENCH FAIL cycle 17340: boundary of period 9 lasts 191 cycles, over the limit of 124
    ERROR: drain.sv:191: payload still being sent when the next period began
    ERROR: drain.sv:186: block filled before its payload was sent
    BENCH FAIL cycle 18251: block 3 ends 21 cycles after frame 10 began, past its period
    BENCH FAIL cycle 30536: boundary of period 21 lasts 163 cycles, over the limit of 124

The bench's limit was 124 cycles in that run and is 139 now. The ``heavy``
case, the same schedule with the full load of 384 errors a block, failed on
that RTL with the limit at 139::

    BENCH FAIL cycle 21573: boundary of period 9 lasts 219 cycles, over the limit of 139
    ERROR: rtl/drain.sv:191: payload still being sent when the next period began
    ERROR: rtl/drain.sv:186: block filled before its payload was sent
    ERROR: rtl/drain.sv:181: two accesses to one hard-decision macro
    BENCH FAIL cycle 22470: block 3 beat 897 pay_data[50] is 0, expected 1 (payload bit 57458, row 252, column 2, a bit sent right that was changed)
    BENCH FAIL cycle 22484: block 3 ends 49 cycles after frame 10 began, past its period
    BENCH FAIL cycle 22484: block 3 has 221 wrong payload bits

with boundaries of 153 to 219 cycles in periods 9 to 18, where it stopped at
the bench's limit of 20 failures. The ``cut`` case
(block 3 cut by a restart in period 9, slot 2, then block 2 in period 8,
slot 1) made the drain's period assertion fire on the first edge after each
restart pulse. The old RTL's ``toggle`` failure depends on where the
``CONTROL`` writes fall in the frame: it failed with writes 250, 300, 400 and
700 cycles into the frame and passed at 100, 200 and 550.

The mend
--------

A result that the sequencer takes during the boundary is dropped unapplied
(one term in ``synstore_sequencer.sv``), and the drain's period check skips
the cycle after a restart. The specification's Window schedule derives a
bound of 139 cycles on the boundary, and the bench measures each boundary
at the ports (the block's ``pay_sof`` less 20 cycles after codeword 0's
second beat) and fails above 139. On the new RTL every bench run passes; the
longest boundaries were 16 to 19 cycles in every run but ``toggle`` (26
cycles, period 25) and ``heavy`` (34 cycles, period 10). ``heavy`` sends no
bit that was sent right as wrong, and corrects 5,085 of the 8,508 flipped
payload bits. Sign-off plants the old rule as the fault
``boundary_applies_results``, which only the ``config,toggle`` run catches,
and the old check as ``period_check_restart``, which only ``chase,cut``
catches.

The full load of the failing case (384 errors a block, 96 rows of four and
128 columns of three) does not decode exactly on the new RTL: with
``OUTER_EN`` off two periods in four, about 300 component fixes are applied
per four periods against the 512 needed, and block 2 left 339 correctable
bits wrong. The drain's row read-modify-writes bound that rate on either
RTL. ``heavy`` runs that load and checks that no bit sent right leaves wrong,
and ``toggle`` carries 192 errors in two blocks of four and 48 in the others,
which decode exactly. In a trial at a load between the two, 14 results dropped at the
boundary of period 13 were never read again and block 8 left 42 correctable
bits wrong, where the old RTL had applied them.

Layouts
-------

Both layouts run on the same synthesized netlist
(85,875 logic cells), the first with the flow of the working tree on commit
18b0ce9, which let the pin placer choose the signal pins, the second with the
flow of commit 30c55ac, which puts every pin where release 1.0's layout has it.

=================================  ==============  ==============
figure                             R10a, pins      R10b, release
                                   placed freely   1.0's pins
=================================  ==============  ==============
setup after the timing ECO (SS)    +52.3 ps        +30.8 ps
setup after the re-stitch (SS)     +52.3 ps        +30.1 ps
hold after the re-stitch (FF)      +6.2 ps         +7.3 ps
buffers and inverters removed      7,743           9,876
by the re-stitch
routed logic cells                 96,976          97,295
LEF against release 1.3's          1,612 lines     byte-identical
                                   differ
=================================  ==============  ==============

Setup and hold are the re-stitch stage's own extracted figures. The
re-stitch of R10a first stopped on a critical launcher whose successor ended
its chain (``u_bch1.product_2[7]``); the stage now gives such a flop a new
hop and lists it. R10b's worst flat path at SS is the port-open gate of
``cfg_out_valid`` (+16.9 ps), from ``rst_q2`` on a late leaf through an
inverter that synthesis shares with the syndrome store's reset.

Sign-off
--------

W6, a sign-off run of R10a at the release bars in the working build (80
minutes), passed every check but ``record``, which still held release 1.0's
cell area and wire (15,469 against 16,040 um2, 1.031e6 against 9.876e5 um)::

    figures: bench_cycles_per_codeword=2 synth_cells=85875 die_area_um2=65216 core_area_um2=62982
    cell_area_um2=15469 wire_length_um=1.031e+06 power_mw=118.85 period_ns=0.889 setup_slack_ns=0.055692
    hold_slack_ns=0.00453 timed_endpoints=84250 exceptions=3 excepted_endpoints=0
    SIGNOFF FAIL kosrae_fec (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

Recording run W7 (``signoff run signoff/kosrae_fec.toml --record``, 86
minutes) on R10b in the working build wrote release 2.0's figures into
``runs/signoff.csv`` in place of release 1.0's::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed, 4659 s
    PASS  faults       12 of 12 items passed, 464 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_codeword=2 synth_cells=85875 die_area_um2=65216 core_area_um2=62982
    cell_area_um2=15457 wire_length_um=1.0186e+06 power_mw=118.38 period_ns=0.889 setup_slack_ns=0.038076
    hold_slack_ns=0.006444 timed_endpoints=84250 exceptions=3 excepted_endpoints=0
    SIGNOFF PASS kosrae_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its worst setup path runs from a syndrome port's queue pointer to decoder
0's result head (+38.1 ps), and the configuration outputs' setup from
``rst_q2`` is +72.5 ps at SS. Hold is +6.4 ps at FF, at a bank entry's scan
input. The port registers lie within 10.8 ps of the mean arrival. The
mutant draw caught 27 of 30 and 18 of 20, with the survivors of release
1.3's draw: the configuration link's ``extra`` bit, a correction-mask bit,
and three in the builder's transfer queue, which never stores a word. The
RTL comparison left 58 of 61,842 compare points to 20,000 random cycles.

The project's own checks (``scripts/verdicts.sh``, and ``make check-ir`` once W7
had written its report) passed on the same build:
floorplan and chain list of the final layout, the re-stitch targets (180 hop
cells, 97,295 routed logic cells), scan shift through all 16 chains of the
final netlist, four-state runs of the RTL, the bench and the final netlist,
SLVT share (1.10%), clock tree (port registers within 8.0 ps of the mean on
the project's extraction), IR drop (1.257% at 1.25 times the workload's
power), the views and the views read back, the cell count, equivalence of
the final netlist (EQUIVALENT) and the protocol models with their
counterexamples.


Release run S21 ran ``make signoff`` in a clean clone of commit a40122b,
with the locked limits beside it and a build folder that started empty. The flow
rebuilt R10b byte for byte (final DEF ``63381f77``; every view but the GDS
byte-identical to W7's, the GDS of the same size and differing in 1,512
bytes from byte 18 on, where its records carry their write dates, its
geometry not compared). Sign-off at the release bars matched W7's recorded
figures::

    PASS  slack        36 of 36 items passed, 1881 s
    PASS  routing      6 of 6 items passed, 3698 s
    PASS  faults       12 of 12 items passed, 424 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_cycles_per_codeword=2 synth_cells=85875 die_area_um2=65216 core_area_um2=62982
    cell_area_um2=15457 wire_length_um=1.0186e+06 power_mw=118.38 period_ns=0.889 setup_slack_ns=0.038076
    hold_slack_ns=0.006444 timed_endpoints=84250 exceptions=3 excepted_endpoints=0
    SIGNOFF PASS kosrae_fec: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``scripts/verdicts.sh`` then printed::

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

The whole run took 90.0 minutes, beside a CI trial of commit 164952e
(18.0 minutes, passing).

