Release 1.1
===========

``release-1.1`` is ``signoff run --release`` on ``signoff/dddc.toml`` at commit 0950e6c, which adds
the record of ``signoff-04`` to the commit that ``make signoff`` built (57afcf2) and changes nothing
else. It ran in a second checkout of that commit whose build folder is a link to the clone's, so it
judged the layouts, netlists and views that ``make signoff`` made (``signoff-04-whole.rst``). It ran
beside the second revision's sign-off and took 67 minutes.

==========================================  ======================
Check or figure                             ``release-1.1``
==========================================  ======================
verdict                                     SIGNOFF PASS, 30 passed
not applicable                              lock, antenna, levels, faults
record (figures within 2% of the record)    passed
setup, worst (func SS)                      +22.5 ps
hold, worst (FF, both modes)                +7.5 ps
IR drop VDD and VSS                         2.08% and 2.55%
power at TT, of it in SRAMs                 113.0 and 64.9 mW
placed cells                                103,985
==========================================  ======================

The release run of the second revision, ``release-1.1s``, has not been made: its recorded run
``signoff-04s`` had to be repeated after the first one was killed, and no time was left for the
release run after it. Release 1.1 is therefore not yet tagged.
