Release 1.1
===========

The release runs are ``signoff run --release`` on the layouts, netlists and views that ``make
signoff`` built on a clean clone of commit 57afcf2 (``signoff-04-whole.rst``). Each ran in another
checkout whose build folder is a link to that clone's, so it judged those files.

- ``release-1.1``: ``signoff/dddc.toml`` at commit 0950e6c, which adds the record of ``signoff-04``
  to 57afcf2 and changes nothing else. That checkout had no locked limits beside it, so the lock
  check had nothing to judge. It ran beside the second revision's sign-off and took 67 minutes.
- ``release-1.1s``: ``signoff/dddc_strip.toml`` at commit e3d517aaa14bad5387dd21e4d29b309b9a77cc53,
  which adds the records of ``signoff-04``, ``signoff-04s`` and ``release-1.1`` to 57afcf2 and changes
  no source, script or setting, in a checkout beside the specification's locked limits, so the lock
  check ran and passed. It ran beside the timing runs of the 1.0 layouts (``slack-10`` and
  ``slack-10s``) and took 45 minutes.
- ``release-1.1r``: ``signoff/dddc.toml`` again, in the same checkout as ``release-1.1s``, so that
  both outlines have a release run at one commit with the lock check. It ran beside ``slack-10s``
  and took 52 minutes.

========================================  =============================  =======================  =======================
Check or figure                           ``release-1.1``                ``release-1.1r``         ``release-1.1s``
========================================  =============================  =======================  =======================
outline                                   base                           base                     second revision
commit                                    0950e6c                        e3d517a                  e3d517a
verdict                                   SIGNOFF PASS, 30 passed        SIGNOFF PASS, 31 passed  SIGNOFF PASS, 31 passed
not applicable                            lock, antenna, levels, faults  antenna, levels, faults  antenna, levels, faults
lock (locked limits unchanged)            not applicable                 passed                   passed
record (figures within 2% of the record)  passed                         passed                   passed
frozen (1.0 layout held)                  passed, 0 moved                passed, 0 moved          passed, 0 moved
setup, worst (func SS)                    +22.5 ps                       +22.5 ps                 +22.5 ps
hold, worst (FF, both modes)              +7.5 ps                        +7.5 ps                  +8.5 ps
IR drop VDD and VSS                       2.08% and 2.55%                2.08% and 2.55%          2.85% and 2.85%
power at TT, of it in SRAMs               113.0 and 64.9 mW              113.0 and 64.9 mW        113.6 and 64.9 mW
placed cells                              103,985                        103,985                  105,912
time                                      67 min                         52 min                   45 min
========================================  =============================  =======================  =======================

The frozen check holds placement, pins, pin order, outline, ports and clock tree of the 1.0 layout.
Every figure equals that of the outline's recorded run (``signoff-04`` and ``signoff-04s``) to the
digits given. Release 1.1 is tagged ``v1.1`` on the commit that adds this record.

Lines of the two release runs at e3d517a as printed, ``release-1.1s`` first (a selection of the
checks, notes left out):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 289 s
    PASS  slack        42 of 42 items passed, 391 s
    PASS  frozen       7 of 7 items passed, 433 s
    PASS  rtl          7 of 7 items passed, 864 s
    PASS  ir           2 of 2 items passed, 1082 s
    PASS  drc          3 of 3 items passed, 1100 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dddc-strip: 31 passed; not applicable: antenna, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 377 s
    PASS  slack        42 of 42 items passed, 521 s
    PASS  frozen       7 of 7 items passed, 579 s
    PASS  rtl          7 of 7 items passed, 1017 s
    PASS  drc          3 of 3 items passed, 1362 s
    PASS  ir           2 of 2 items passed, 1419 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dddc-base: 31 passed; not applicable: antenna, levels, faults

