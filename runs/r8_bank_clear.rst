R8: the bank's clear loads zero
================================

Reason
------

The four-state run of the routed netlist from unknown flip-flop states
failed in every release run up to S11, where ``make signoff`` printed it as a
listed miss (record X1): ``pay_valid`` and ``pay_sof`` were unknown from cycle
11,013 and no payload left the block. The cause is the syndrome bank's clear,
which XORed each entry with the value read from it. That clears any known
value and keeps an unknown one unknown, and the unknown syndromes reached the
decoders' result queues. In a four-state run of the RTL the same clear left
the bench's ``workload`` and ``queued`` runs with ``OUTER_FIXES`` at 0. A
chip's gate-level simulation starts from unknown states unless told
otherwise, so the block failed the first simulation a chip team would run.
The RTL was frozen, and this failing check is the reason for the change.

Change (commit 28f9a87)
-----------------------

The bank registers a clear flag beside its operand. A clear, in the transfer
and in the clear pass of period 1, now loads the enabled entry with zero
(``value <= (clear ? 0 : value) ^ operand`` with a zero operand), and the
builder no longer routes the read value back as the clear's operand. Nothing
else changes: the read of the entry, the transfer word (bank entry XOR row
syndrome), the schedule and every port are as before. Nothing else writes an
entry between its read and its clear: the builder takes bank updates only in
its idle state, and the column pass starts only after the transfer's last
clear. In two-state logic the new clear therefore leaves the value that the
old one left, zero.

Function, at commit bf90f3e
---------------------------

============================================  ====================================================
run                                           result
============================================  ====================================================
sign-off lock, design, bench, coverage,       PASS: 12 of 12 bench runs, lines 99.6%, branches
mutants (default draw)                        99.1%, mutants 28 of 30 and 19 of 20 caught, the
                                              survivors 2, 12 and 109 as before
mutants, ``--seed 2``                         26 of 30 (one more proved equivalent) and 19 of
                                              20, the survivors 8, 11, 23, 25 and 96 as before
four-state bench, RTL, every run from         12 of 12 pass (``scripts/check_xprop_bench.py``);
unknown states                                ``workload`` 779 outer fixes, ``queued`` 608
the same, ``workload`` and ``queued`` on a    both fail, ``OUTER_FIXES`` at 0 and payload bits
copy with the old clear                       wrong (now the planted fault ``bank_self_xor_clear``)
``make probe``                                unchanged: eight reads on each syndrome SRAM meet a
                                              queued update, one in every queue slot
============================================  ====================================================

Layout R8
---------

``make gds views`` from the synthesized netlist took about five minutes on
eight threads. The flow and its settings are those of R7.

==========================  ===============================  ===============================
figure                      R8                               R7
==========================  ===============================  ===============================
synthesized cells           85,605 (85,616 with SRAMs),      78,624 (78,635), 19,881
                            19,882 flip-flops
builder cells               33,282                           26,098
synthesized area            33,520.5 um2                     32,890.9 um2
utilization at floorplan    53.72% (53.0 +/- 1.0 allowed)    52.7%
placed WNS / TNS            -32.9 ps / -112 ps               -34.9 ps / -55 ps
after the tree              -30.7 ps, hold +7.4 ps           +8.3 ps, hold +8.2 ps
global-route overflow       2,099 tracks at 2,063 edges      616 tracks at 614 edges
                            over the adjusted capacity,
                            none over the raw capacity
after routing               +33.4 ps, hold +12.1 ps          not recorded
after the ECO               +48.5 ps, hold +14.4 ps,         +43.5 ps, hold +14.4 ps,
                            router DRC 0                     router DRC 0
==========================  ===============================  ===============================

All slacks here are the flow's own, at SS for setup and FF for hold. The
extra congestion lies where the bank's 7,000 new gates went; global routing
kept every edge within its raw capacity and detailed routing ended with no
violation. ``scripts/check_floorplan.py`` passed on R8 (utilization, outline,
bands, pins, macros, chains, layers).

Four-state runs of the routed netlist
-------------------------------------

==========================================  ===========================================================
run                                         result
==========================================  ===========================================================
R8, flip-flops unknown at the start         pass: no unknown control output, 1,824 payload beats and
                                            1,109 response words, none unknown
R8, flip-flops from random seed 1           pass, the same counts
R7's routed netlist, unknown start,         fails, ``pay_valid`` unknown
run again with the same script
==========================================  ===========================================================

Sign-off of R8 is in record S12.
