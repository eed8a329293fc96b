E1: the counter ECO of release 1.1
==================================

Release 1.1 changes the configuration link's counters (a read clears) and
``ID`` (0x4B460002). The change was made as an ECO on release 1.0's final
database, layout R9, built in the working build from commit 65ca145's flow
(the same stages as release run S18, byte for byte). This record covers the
ECO stage's trials and the sign-off of its result in the working build, runs
W1 and W2, at commit 873fe21 with the bench of the working tree.

The patch and its cones
-----------------------

``eco/rtl.patch`` adds a read clear beside the write clear of each counter
and the new ``ID`` value. Synthesis of the patched RTL with release 1.0's
script gave 85,970 cells (85,616 for release 1.0). Its register names match
release 1.0's, so the 162 changed registers (160 counter bits and
``held_word[1:0]``, whose ``ID`` bits change) were found by name in both.
Their fan-in cones, walked back to registers, macros and ports:

=======================================  ======  =====
cones                                    cells   nets
=======================================  ======  =====
release 1.0's synthesized netlist        705     906
the patched RTL's synthesized netlist    765     974
=======================================  ======  =====

The goals of the ECO's sign-off configuration were set from these counts
before its first sign-off run: cells added at most 842 (the new cones and a
tenth more for repair), cells removed at most 776 (the old cones and a tenth
more), no cell resized or moved, and nets rerouted at most 1,880 (the nets of
both cones).

Trials of the ECO stage
-----------------------

The stage sweeps the gates that the disconnected register inputs leave dead,
adds the new cones by name, places each new cell at the mean of the cells
that share its nets and legalizes them with every other cell locked. The
first trial routed the result without repair. Timed on its extracted wires, it
missed setup at the counters by 9.65 ps (TNS -27.8 ps, release 1.0's database
read +44.7 ps in the same session). The worst path was the counter's own
increment, a chain of 17 OR gates from ``counter[3][1]`` to
``counter[3][31]``, which synthesis had sized without wires::

    u_cfg.counter[3][1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)   511.1
    u_cfg.eco_1724_/Y (OR2x2_ASAP7_75t_SL)                      547.9
    ...
    u_cfg.eco_1784_/Y (XOR2x2_ASAP7_75t_L)                     1204.2
    u_cfg.eco_2502_/Y (AO32x1_ASAP7_75t_L)                     1233.6
    -9.7   slack (VIOLATED)

The stage therefore repairs the new cells after a first route, with every
cell of release 1.0 held. It takes 48 s on eight threads, of which the two
detailed routes take 4.7 and 2.6 s. Three settings were tried:

=======================================  ===========  =======  ======  ============
repair                                   new buffers  resized  hold    worst setup
=======================================  ===========  =======  ======  ============
setup margin 15 ps, hold margin 8 ps     176          22       +14.33  +15.00 ps
setup margin 45 ps, no hold repair       183          17       +14.33  +50.97 ps
setup margin 15 ps, no hold repair       1            22       +14.33  +15.00 ps
=======================================  ===========  =======  ======  ============

The hold repair found no violation but padded 239 endpoints that met hold
narrowly, putting 175 buffers at registers all over the block that the ECO
does not touch, so it was left out. A margin of 45 ps kept release 1.0's
worst slack, at 183 buffers. The stage keeps 15 ps, which changes one buffer
and 22 sizes. The stage is deterministic: two runs gave the same DEF.

Its list of changes: 641 cells removed (old next-state logic, its repair
buffers and its hold buffers), 766 added (the 765 cone cells less the ones
repair resized, plus one buffer), and 1,004 nets that gained or lost a pin,
rerouted. Sign-off counts 1,676 nets whose wiring changed, since the router
also moves neighbouring wires.

Sign-off in the working build
-----------------------------

A frozen-only trial showed the removed cells as placement changes, so
``scripts/eco_removed.py`` writes them into the configuration's ``[frozen]``
exceptions. W1 then ran the logic, timing, layout and deck checks, and W2 the
function checks, power, drop, frozen, placement and goals, both with
``--record``. Every check passed:

::

    PASS  frozen       7 of 7 items passed, 521 s
            note: placement: frozen.except allows 641 changes
    PASS  equiv        6 of 6 items passed, 350 s
    PASS  slack        36 of 36 items passed, 1521 s
    PASS  routing      6 of 6 items passed, 4109 s
    PASS  drc          3 of 3 items passed, 2242 s
    PASS  lvs          7 of 7 items passed, 1094 s
    PASS  ir           2 of 2 items passed, 1890 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 643 s

=====================================  =================  ===================
figure                                 release 1.0 (S18)  ECO (W1, W2)
=====================================  =================  ===================
setup, ``func``, SS / TT / FF (ps)     +52.4 / +204.8     +23.1 / +206.9
                                       / +251.0           / +251.1
hold, SS / TT / FF (ps)                +33.2 / +26.0      +33.2 / +27.8
                                       / +14.4            / +14.4
scan shift setup, SS                   +7.62 ns           +7.60 ns
port registers from the mean arrival   13.3 ps            13.3 ps
mean clock arrival and skew at SS      373.0, 41.1 ps     373.1, 41.1 ps
power of the workload                  119.1 mW           119.1 mW
static drop, workload                  1.00% (6.31 mV)    1.00% (6.31 mV)
static drop, 1.25 times the workload   1.252% (7.89 mV)   1.252% (7.89 mV)
routed logic cells, cell area          104,472,           104,597,
                                       16,040 um2         16,050 um2
wire                                   987,567 um         989,985 um
DRC, LVS, routing                      clean              clean
cells added, removed, resized, moved   none               766, 641, 0, 0
nets rerouted                          none               1,676
mutants, all and control               28 of 30, 19 of    28 of 30, 19 of 20
                                       20
=====================================  =================  ===================

The worst setup path is now the repaired counter increment, which the stage
held to a 15 ps margin in its own timing; sign-off reads it at +23.1 ps. The
mutant draw left a survivor in the new logic (``is_read`` stuck at 1 in the
read clear, so every executed request clears). The bench then gained requests
that execute but neither read nor write, sent to each counter while it holds
counts, and a draw of mutants from the configuration link alone
(``make eco-link-mutants``) was added to the ECO's own checks.

What was not run here
---------------------

W1 and W2 judged the layout of this stage with the bench of commit 873fe21.
The release run from a clean checkout repeats every check with the final
bench.
