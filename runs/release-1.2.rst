Release 1.2
===========

The release runs are ``signoff run --release`` (``make signoff-run RELEASE=1 VARIANT=base`` and
``VARIANT=strip``, each with ``-j 4``, side by side) on the layouts, netlists and views that ``make
signoff`` built on a clean clone of commit 59eae3d1705b30befdcada65de6e684e22feecc1 for ``signoff-05``
and ``signoff-05s`` (``signoff-05-whole.rst``). They ran in that clone, beside the specification's
locked limits, after it was brought to commit a5a6aea74d346c173413f355292d053daafe2c80, which adds the records of ``signoff-05``
and ``signoff-05s`` and changes no source, script or setting (README, documents, run records and
``runs/signoff.csv`` only), so the lock check and the record check both judged this commit.

========================================  =============================  =============================
Check or figure                           ``release-1.2r``               ``release-1.2s``
========================================  =============================  =============================
outline                                   base                           second revision
configuration                             ``signoff/dddc_1.2.toml``      ``signoff/dddc_strip_1.2.toml``
commit                                    a5a6aea                        a5a6aea
verdict                                   SIGNOFF PASS, 31 passed        SIGNOFF PASS, 31 passed
not applicable                            antenna, levels, faults        antenna, levels, faults
lock (locked limits unchanged)            passed                         passed
record (figures against the record)       passed, 21 items               passed, 21 items
frozen (1.1 layout held)                  passed: 0 cells added,         passed: 0 cells added,
                                          removed, moved or resized;     removed, moved or resized;
                                          27 nets rerouted; M5 to M9,    27 nets rerouted; M7 to M9,
                                          V4 to V9 unchanged             V6 to V9 unchanged
setup, worst (func SS)                    +25.1 ps                       +20.7 ps
hold, worst (FF, both modes)              +7.5 ps                        +8.5 ps
IR drop VDD and VSS                       2.08% and 2.55%                2.85% and 2.85%
power at TT, of it in SRAMs               113.0 and 64.9 mW              113.6 and 64.9 mW
placed cells                              103,985                        105,912
time, side by side at 4 cores each        67 min                         66 min
========================================  =============================  =============================

Against release 1.1 (``release-1.1r`` and ``release-1.1s``): setup +22.5 to +25.1 ps in the base and
+22.5 to +20.7 ps in the second revision, both by the port budgets' reference register with the worst
path's cells and delays unchanged (``signoff-05-whole.rst``); hold, IR drop, power and placed cells
unchanged to the digits given.

The frozen check starts from each outline's routed layout of 1.1 and keeps base layers, placement,
pins, pin order, outline, ports and clock tree, with the used spare flop as the one allowed change of
the clock tree, and every layer that the patch does not touch. Every figure equals that of the outline's recorded run (``signoff-05`` and ``signoff-05s``) to the
digits given. Release 1.2 is tagged ``v1.2``
on the commit that adds this record.

Lines of the two release runs as printed (a selection of the checks, notes left out):

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 283 s
    PASS  frozen       19 of 19 items passed, 338 s
    PASS  slack        42 of 42 items passed, 885 s
    PASS  rtl          7 of 7 items passed, 2097 s
    PASS  ir           2 of 2 items passed, 2675 s
    PASS  gatesim      24 of 24 items passed, 3067 s
    PASS  drc          3 of 3 items passed, 3995 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dddc-1.2-base: 31 passed; not applicable: antenna, levels, faults

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       15 of 15 items passed, 324 s
    PASS  equiv        6 of 6 items passed, 398 s
    PASS  slack        42 of 42 items passed, 813 s
    PASS  rtl          7 of 7 items passed, 1668 s
    PASS  ir           2 of 2 items passed, 1847 s
    PASS  gatesim      24 of 24 items passed, 3156 s
    PASS  drc          3 of 3 items passed, 3906 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dddc-1.2-strip: 31 passed; not applicable: antenna, levels, faults

Earlier configurations on the same rebuilt layouts, as a check that the split configurations still
read their releases (partial runs with ``--only``, so not sign-offs): ``so-check-11``,
``signoff/dddc_1.1.toml`` on the base with ``--only lock,size,frozen`` (3 passed, 83,374 cells in its
synthesized netlist, the frozen check against 1.0 with its 132 removed cells and 113 clock tree
changes under except), and ``so-check-10``, ``signoff/dddc_1.0.toml`` on the base with ``--only
lock,size,placement`` (3 passed, 83,256 cells). Whole runs of the 1.0 and 1.1 configurations after
the split were not made.
