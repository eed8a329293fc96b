X1: start state of the bench and of four-state simulation
==========================================================

Two weaknesses rested on the block's start state: from an all-ones start
some of the RTL's assertions fired at time 0, and a four-state simulation of
the netlist from unknown flip-flop states decoded nothing. Neither comes from
a fault in the design: the bank is cleared by XORing each entry with itself,
which clears any known value and keeps an unknown one unknown. This record
gives what was run at commits 9b6daba (the bench) and 2228209 (the
simulation's start option), on the RTL and on the routed netlist of layout
R7, which is byte for byte that of release run S9.

Bench
-----

The bench now turns the design's assertions off at time 0 and on at the
fourth edge at which ``rst_n`` is sampled low, once the internal reset has
been taken. Each assertion's ``disable iff`` holds it off during reset as
before. From zeros, as sign-off starts the bench, nothing changes: the
internal reset is already active at time 0. A run whose resets never last
four cycles fails, so the assertions cannot stay off unnoticed.

The bench was built with Verilator (``--x-initial unique --x-assign
unique``) and each of the twelve runs of ``design.json`` was run with
``+verilator+rand+reset+`` 0 (zeros), 1 (ones) and 2 with seeds 7 and 8:
48 of 48 passed. Before the change the ``clean`` run stopped at time 0 from a
random start, on an assertion of the syndrome store.

Two scratch builds were seen to fail: an RTL copy whose decoder assertion was
made false fired it at 9,000 ps, the first edge after the reset released it,
and a bench copy whose first reset lasted three cycles ended with ``BENCH
FAIL ... the design's assertions were never armed``.

Four-state netlist
------------------

``scripts/check_xprop.py`` runs the four-state check on a netlist from
unknown flip-flop states or, with ``--flops-seed``, with the cells'
flip-flops started from random known values. The memories start unknown
either way. On the routed netlist:

============================================  =====================================================
run                                           result
============================================  =====================================================
flip-flops unknown at the start               ``pay_valid`` and ``pay_sof`` unknown in 3,813 cycles,
                                              from cycle 11,013, no payload beat, fails
flip-flops from random seed 1                 no unknown control output, 1,824 payload beats and
                                              1,109 response words, none unknown, passes
the same, ``pay_valid``'s flip-flop D         ``pay_valid`` unknown from cycle 8, no payload beat,
input left unconnected (a scratch copy)       fails
============================================  =====================================================

The RTL passes from unknown states (1,824 beats, no unknown output), since
a simulator's RTL ``if`` takes an unknown condition as false. The start
option acts on the cells' flip-flops only: the RTL bench's ``workload`` run,
so started, still failed with ``OUTER_FIXES`` at 0, as from unknown states.

``make check-xprop-netlist`` runs the seeded netlist check (in CI on the
placed netlist, where it passed), and ``make signoff`` runs it on the routed
netlist and prints the run from unknown states as a listed miss. The
integration notes give chip-level simulation the same start.
