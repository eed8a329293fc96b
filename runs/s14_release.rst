S14: release run with the check of the timing views
===================================================

S14 took commit 16b7f7a through ``make signoff`` in a clean checkout with an
empty build folder. Since 031a0fb (S13) only the project's own checks had
changed: ``scripts/check_views.py`` (``make check-views``) joined them. No
file that builds the layout or the views had changed.

=====  ========  =========  ==================================================================
run    commit    time       verdict
=====  ========  =========  ==================================================================
S14    16b7f7a   31.3 min   SIGNOFF PASS at the release bars, 30 passed, four not applicable;
                            own checks PASS (nine), no listed miss
=====  ========  =========  ==================================================================

The run's last lines::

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
    PASS  views
    PASS  equivalence

The record check found all fifteen figures equal to R8's (setup +54.722 ps,
hold +14.007 ps, 85,605 cells, 84,250 timed endpoints, 119.6 mW). The same
three mutants of the default draw survived (28 of 30 and 19 of 20 caught).
The clock-tree script read latency 366.5 to 413.6 ps (mean 377.8 ps), skew
47.1 ps and the 399 port registers within 4.8 ps of the mean; the IR script
read 1.225% (7.72 mV) at 1.25 times the workload's power. Both Liberty views
are byte-identical to S13's.

The timing views by corner
--------------------------

Sign-off judges no hand-off Liberty view of a flat block with no level
above it (``levels`` and ``rebuilt`` are not applicable), so the project's
own check reads the two views that ``make views`` writes, each in a session
with one corner's libraries. On S14's views:

========================  =====  ===================  ========
arc type                  arcs   fast / slow          judged
========================  =====  ===================  ========
clock to output           204    0.485 to 0.520       yes
clock tree path, max      1      0.542                yes
clock tree path, min      1      0.530                yes
minimum period            1      0.699                yes
setup                     295    0.500 to 1.251       no
hold                      295    0.513 to 0.661       no
minimum pulse width       1      0.483                no
========================  =====  ===================  ========

The bar is 0.8; sign-off's corners check gives the cells 1.99 times the
delay at SS as at FF. Setup and hold of an input are differences of a data
path and the clock's insertion delay, and the model's setup is negative, so
their ratio need not follow the cells' and they are listed only.

The check was seen to fail on a fast view written from S13's layout in one
session with both corners' libraries loaded and the fast corner named: every
delay arc was the fast corner's, but the minimum period was the slow
corner's, 840.6 ps against 587.7 ps, and the check failed on that arc
(``FAIL views: 1 failures``). It also fails on the slow view given as the
fast one (209 arcs) and on a view cut short (a group without its ``)``).

That bad view is now sign-off's planted fault ``fast_view_slow_period``
(``tests/faults/slow_period_view.py`` copies the slow view's minimum period
into the fast view, which gives a file byte-identical to the one written with
both corners loaded). S14 ran before the fault was listed; sign-off's faults
check, run alone on S14's build after it was (``--only faults``), passed 8 of
8 items, the new one with "the command exited with 1 and printed 'FAIL
views'".

Repeat run S15
--------------

S15 took commit 0a29d37, with the fault listed, through ``make signoff`` in a
new clean checkout with an empty build folder: **SIGNOFF PASS** at the
release bars in 27.5 minutes (30 passed, the same four not applicable), the
faults check 8 of 8 with ``fast_view_slow_period`` among them, the record
check 15 of 15, and all nine own checks passing. Its fast Liberty view is
byte-identical to S14's.

Repeat run S16
--------------

S16 took commit 3bd1215, which changed only records, through ``make
signoff`` in a new clean checkout with an empty build folder: **SIGNOFF
PASS** at the release bars in 29.9 minutes (30 passed, the same four not
applicable), the faults check 8 of 8, the record check 15 of 15, mutants 2
of 2, and all nine own checks passing. Its placed, routed and final DEF, its
SPEF, LEF abstract and both Liberty views are byte-identical to S15's, and
its GDS differs from S15's only in the time stamps of the library and cell
headers (261 records).
