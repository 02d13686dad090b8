Release 1.1
===========

Release 1.1 adds ``LOG_THRESHOLD`` and the error log's interrupt (interface specification, section
Registers) to the layouts of release 1.0 as a functional ECO. The RTL and bench of release 1.0 stay
as they are, so that make rebuilds the released layouts, and the changes of 1.1 are patches that make
applies to a copy.

==========================  ====================================================================
File                        Holds
==========================  ====================================================================
``rtl.patch``               the RTL change, on the frozen RTL of commit b74456c
``bench.patch``             the bench change: the new directed case, the four-state bench and the
                            expectations that 1.1 changes
``design_json.py``          writes the design description of the patched copy for the sign-off
``patch.py``                works out the edits that take a released routed netlist to the new RTL
``eco.mk``, ``rules.mk``    the make variables and targets of release 1.1
==========================  ====================================================================

``make eco-sources`` writes the patched copy to ``build/eco/src`` and its description to
``build/eco/design.json``, which the sign-off configurations name. ``make eco-synth`` synthesizes the
copy as the frozen RTL was synthesized. For each outline, ``make eco-final`` then takes the released
layout ``6_final`` through ``7_0_patch`` (``patch.py``), ``7_1_eco`` (``flow/functional_eco.tcl``)
and ``7_final`` (``flow/final.tcl``, fill and reports), and ``make eco-proof`` proves the patched
routed netlist equal to the new synthesized one. The method and its figures are in the run record
``eco-01``.
