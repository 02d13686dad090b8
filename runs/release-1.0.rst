Release 1.0
===========

The release runs ``release-1.0`` (base) and ``release-1.0s`` (second revision) are
``signoff run --release`` on ``signoff/dddc.toml`` and ``signoff/dddc_strip.toml``, one after the
other, in the clean clone in which ``make signoff`` had made ``signoff-03`` and ``signoff-03s``
(``signoff-03-whole.rst``), after that clone was brought to commit b302c46. That commit adds the
records of those runs and changes only documents, pictures and ``runs/signoff.csv`` against the
commit that was built, so the layouts, netlists and views judged are those of ``make signoff``. Both
runs compared their figures with the committed record and passed it.

==========================================  ======================  ======================
Check or figure                             ``release-1.0``         ``release-1.0s``
==========================================  ======================  ======================
verdict                                     SIGNOFF PASS, 28        SIGNOFF PASS, 29
                                            passed                  passed
not applicable                              lock, frozen, antenna,  lock, antenna, rebuilt,
                                            rebuilt, levels,        levels, faults
                                            faults
record (figures within 2% of the record)    passed                  passed
time                                        48 min                  45 min
setup, worst (func SS)                      +23.9 ps                +19.9 ps
hold, worst (FF, both modes)                +6.8 ps                 +8.5 ps
IR drop VDD and VSS                         2.07% and 2.55%         2.85% and 2.85%
power at TT, of it in SRAMs                 112.9 and 64.9 mW       113.5 and 64.9 mW
placed cells                                102,625                 104,529
mutants, all and control                    100% and 95%            100% and 95%
==========================================  ======================  ======================

The lock check had nothing to compare in the clone, which has no locked folder beside it. In the
working checkout ``signoff run --only lock`` passes for both configurations. The record check is
not applicable in a run with ``--record`` and is judged only here, which is why the release runs
count one check more than ``signoff-03`` and ``signoff-03s``.

The figures equal those of ``signoff-03`` and ``signoff-03s`` to the digits given. The
remaining weaknesses are those in the README, among them the second revision's IR-drop margin of
0.15 points.
