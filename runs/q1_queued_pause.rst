Q1: queued run with a pause of outer decoding
=============================================

The ``queued`` run reached decoder reads that meet an update waiting in the
update queues of syndrome SRAMs 0 and 1 only. Its triples sit in block 4,
whose rows (group 4) and columns (group 5) are both fresh when outer decoding
is switched on in period 7. A triple for SRAMs 2 and 3 needs two groups of
those SRAMs (6 and 7) that no decoder has read, but group 6 joins decoder 0 in
the decode phase of period 7 while group 7 is still in the bank, so any triple
in block 6 was decoded there and never met a queue.

The run now clears ``CONTROL.OUTER_EN`` 470 cycles into frame 7, after the
triples of block 4 and before group 6 joins, and sets it again 100 cycles into
frame 9, during the transfer. Decoder 0 then starts group 6 in SRAM 2 at word
0, and decoder 1 goes on in group 7 in SRAM 3 from word 1. Block 6 carries the
triples of block 4 again, placed for that schedule, and the full bands moved
from blocks 6 and 8 to blocks 8 and 10. The reference model follows the pause,
and the RTL is unchanged. ``make probe`` measured the meetings, and a scratch
copy of the RTL with ``read_pending`` of SRAMs 2 and 3 tied low failed the run
with ``OUTER_FIXES`` at 626 against 608.

Sign-off was run with ``--only lock,design,bench`` and with ``--only
lock,design,bench,mutants,coverage`` at commit d3226de (the second is the run
Q1 of the table below), and the ``--seed 2`` draw with ``--only mutants``::

    PASS  bench        15 of 15 items passed, 85 s
    PASS  coverage     3 of 3 items passed, 171 s
    PASS  mutants      2 of 2 items passed, 660 s
            note: survivor 2 (all): rtl/cfg_link.sv:105: u_cfg.extra inverted

=========================================  ================  ================
figure                                     S7 (9ebf0ff)      Q1 (d3226de)
=========================================  ================  ================
queued run, meetings on SRAM 0, 1, 2, 3    8, 8, 0, 0        8, 8, 8, 8
queued run, ``OUTER_FIXES``                552               608
mutants caught, default draw               28 / 30, 19 / 20  28 / 30, 19 / 20
mutants caught, ``--seed 2``               26 / 30, 19 / 20  26 / 30, 19 / 20
lines / branches covered                   99.6 / 99.1       99.6 / 99.1
bench simulation, all twelve runs          not recorded      9.8 s
=========================================  ================  ================

The survivors are those of S7: mutants 2, 12 and 109 of the default draw and
8, 11, 23, 25 and 96 of the second. A meeting is a decoder read granted while
its word is in a valid entry of that SRAM's update queue (``make probe``),
and the Q1 meetings sit one in each of the eight slots of every queue. The
counts for S7's case come from the same probe at commit 3681048. The
bench-only run gave 10.5 s of simulation for the twelve runs.

What was not run: ``make signoff``, and with it the gate-level bench runs of
the new queued run on the synthesized and final netlists. Block 6's payload
no longer carries a band's corrections, since the bands' blocks are not
output; their 496 fixes show only in ``OUTER_FIXES``.

Both were taken up later (record ``s8_s9_release.rst``): the case grew to
fifteen frames so that block 8 and its band are output, and release run S9
ran ``make signoff`` on it, gate-level runs included.
