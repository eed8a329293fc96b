E3: the transfer ECO of release 1.3
===================================

Under a dense but correctable outer load at full rate, releases 1.0 to 1.2
let a period's transfer run into the next period. Updates of group ``n-1``
waited only until the transfer had written their own word, then took two
cycles of the SRAM's single port each (read and write, served before the
transfer's writes). Release 1.3 holds them until the transfer has written all
256 words. This record covers the case that shows the fault, the patch, the
ECO stage's two trials on release 1.2's final database and the sign-off runs
in the working build, whose folder was empty at the start of the session and
rebuilt releases 1.0 to 1.2 byte for byte (DEF ``cfba0a38``, ``af421bb2`` and
``2ef88dfa``).

The failing case
----------------

The bench's ``dense`` case sends 16 frames at full rate. Every inner codeword
arrives without error, and each block carries 303 to 381 outer errors, three
to a row in rows 128 to 255 and columns 0 to 127, with at most three in any
component codeword. A first form with the errors spread over the whole block
passed on release 1.1's RTL (longest transfer 551 cycles), because the
decoders read most of group ``n-2`` before the period starts and half the
updates found their word not yet written. Rows read late put many
corrections into the next transfer. On release 1.1's RTL the case then
failed::

    ERROR: .../rtl/window_control.sv:67: period started before the passes of the last one ended
    BENCH FAIL cycle 9699: block 2 beat 819 pay_data[40] is 0, expected 1 (payload bit 52456, row 230, column 16)
    BENCH FAIL cycle 9791: block 2 has 66 wrong payload bits

A copy of that RTL with its phases printed gave transfers of 989 to 1,177
cycles, with 362 to 381 updates of group ``n-1`` in its SRAM during each.
Blocks 3, 6, 7 and 8 left with 58, 15, 391 and 4 wrong bits.

The patch
---------

``eco/xfer/rtl.patch`` changes the next state of ``transfer_count`` in the
syndrome store: 0 while the transfer runs, 256 once word 255 is written. The
sequencer's route compares a word with that count as before, so every update
of group ``n-1`` waits, and after the transfer none does. Only the nine bits
of that register change their next state (``eco/xfer/registers.txt``). The
patch also gives the drain an assertion that a block's output ends inside its
period (design review XR-1). Synthesis of the patched RTL gave 86,004 cells
and a netlist byte-identical with and without the assertion.

With the patch every transfer of the ``dense``, ``workload`` and ``gaps`` runs
took 264 or 265 cycles and every column pass 263, and the boundary took 16
to 25 cycles in the workload and up to 113 in ``dense``. The drain's
assertion failed in a copy of the workload run whose first full-window
boundary was held open 200 cycles, and passed at 150.

Trials of the ECO stage
-----------------------

The stage is release 1.1's ``flow/eco_function.tcl``, started from release
1.2's database. The changed register's cone in the patched netlist holds 326
cells, since it walks back through the four ports' grant logic to registers.

=================================  ========  =======  ======  =======  ==========  ==========
trial                              removed   added    nets    repair   setup       hold
=================================  ========  =======  ======  =======  ==========  ==========
1: cones as the netlist has them   35        334      591     8        +22.86 ps   +6.34 ps
2: reset and restart tapped        35        331      585     6        +22.86 ps   +6.34 ps
=================================  ========  =======  ======  =======  ==========  ==========

Setup and hold are the stage's own figures after repair, nets are those
whose wiring changed against release 1.2's DEF (new, gone and rerouted). The
first trial's name clash with release 1.1's ECO (``eco_1439_``) led to a prefix
of its own for each ECO's cells and nets.

The views of trial 1 read 40 ps more clock to output on ``pay_valid``,
``pay_sof``, ``cfg_out_valid`` and ``cfg_in_ready`` than release 1.2's (for
example ``pay_valid`` 1,061.4 to 1,101.7 ps in the slow view's largest table
entry). The new cone read ``rst_q2``'s ``QN`` on its own net, at the south
edge, and the added branch to the syndrome store slowed the register's other
loads, which lead to the ports' ready and valid gates. Trial 2 takes each cone
input from the net of that signal in its buffer tree, at the same polarity,
nearest the changed registers (``ECO_TAP``). ``rst_q2``'s net then keeps its
four pins, and every port arc of the views is within 0.01 ps of release
1.2's. Release 1.1's ECO, which runs the changed script without the tap,
rebuilds byte for byte.

The goals of ``signoff/kosrae_fec_xfer.toml`` were set from trial 1 before the
first sign-off run: cells added at most 668 (twice), removed at most 36
(0.5% over), none resized or moved, nets rerouted at most 651 (10% over).

Sign-off
--------

Recording run W4 (``signoff run signoff/kosrae_fec_xfer.toml --record``, 65
minutes) on trial 1 passed 29 checks and failed ``design``, since the bench
had thirteen runs against sign-off's twelve. The bench then ran ``dense`` and
``clean`` in one run with a full reset between them. Its figures::

    figures: bench_cycles_per_codeword=2 synth_cells=86004 die_area_um2=65216 core_area_um2=62982
    cell_area_um2=15466 wire_length_um=1.021e+06 power_mw=118.85 period_ns=0.889 setup_slack_ns=0.032737
    hold_slack_ns=0.006082 timed_endpoints=84250 exceptions=3 excepted_endpoints=0

Release-bar run W5 on trial 2 is recorded below.

Release-bar run W5 (``signoff run signoff/kosrae_fec_xfer.toml --release``,
75 minutes) on trial 2, compared with W4's figures::

    PASS  frozen       7 of 7 items passed, 784 s
    PASS  mutants      2 of 2 items passed, 573 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 302 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS kosrae_fec-xfer: 31 passed; not applicable: antenna, rebuilt, levels

=========================  ===============  ===============
figure                     release 1.2      release 1.3
                           (S20)            (W5)
=========================  ===============  ===============
setup, ``func``, SS        +23.5 ps         +32.7 ps
hold, FF                   +6.1 ps          +6.1 ps
scan shift setup, SS       +7.60 ns         +7.59 ns
port register skew         13.4 ps          13.5 ps
power of the workload      118.89 mW        118.85 mW
routed wire                1,019,393 um     1,020,510 um
routed logic cells         96,887           97,183
cells added / removed      47 / 7,757       331 / 35
nets rerouted              27,572           585
mutants (all, control)     28/30, 20/20     27/30, 18/20
=========================  ===============  ===============

The mutant draw changed with the RTL. Three of its five survivors sit in the
builder's transfer queue (its count, a slot's clock gate enable and the write
pointer's wrap), which release 1.3 never fills: the syndrome store takes a
transfer word every cycle, and an assertion added to a copy of the queue,
that no word is stored, held in all twelve bench runs. The other two are the
configuration link's ``extra`` bit and a correction-mask bit, as in release
1.0's draw.

``scripts/verdicts_xfer.sh`` then ran the project's own checks on release
1.3: floorplan, scan shift through all 16 chains, four-state runs of the
RTL, the bench and the routed netlist, SLVT share (1.74%), clock tree (port
registers within 13.4 ps of the mean), IR drop (1.251% at 1.25 times the
workload's power, an estimate resting on the SRAM power estimates), the views
(fast against slow at most 0.8), the views read back, equivalence and the
protocol models.

Not run: a release run of release 1.3 from a clean checkout, and sign-off of
releases 1.0 to 1.2 in this build (their layouts are byte-identical to
S20's).
