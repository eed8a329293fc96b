Earlier ECOs
============

Releases 1.1 to 1.3 were ECOs on the routed database of release 1.0. Their
changes are now part of the sources and of the flow, and release 2.0 is a new
layout built from them, so the files below are not used by the build, by
``make ci`` or by ``make signoff``. They run with the Makefile of commit
9667f55, the last commit that builds and signs off the four earlier releases.

=========  ============================================================  ==========================================================
release    change                                                        files kept here and elsewhere in the tree
=========  ============================================================  ==========================================================
1.1        counters cleared on read, ``ID`` 0x4B460002                   ``eco/*.patch``, ``eco/registers.txt``,
                                                                         ``flow/eco_cones.tcl``, ``flow/eco_function.tcl``,
                                                                         ``scripts/eco_removed.py``, ``scripts/verdicts_eco.sh``,
                                                                         ``signoff/kosrae_fec_eco*.toml``
1.2        scan chains stitched again by clock leaf                      ``signoff/kosrae_fec_scan*.toml``,
                                                                         ``scripts/verdicts_scan.sh``,
                                                                         ``tests/faults/restitch_reports.py``
1.3        updates of group ``n-1`` wait for the end of its transfer     ``eco/xfer/``, ``scripts/verdicts_xfer.sh``,
                                                                         ``signoff/kosrae_fec_xfer*.toml``,
                                                                         ``tests/faults/xfer_word_release.patch``
=========  ============================================================  ==========================================================

The patches of 1.1 and 1.3 are folded into ``rtl/``, ``tb/``, ``model/`` and
``model/murphi/``. The re-stitch of 1.2 is the flow's ``final`` stage
(``flow/restitch.tcl``), which at commit 9667f55 was ``flow/eco_scan.tcl``.
The run records of the three ECOs are in ``runs/`` (E1 to E3).
