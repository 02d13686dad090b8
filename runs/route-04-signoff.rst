Sign-off of route-04
====================

``route-04`` is the flow of ``route-03`` on the RTL of commit a7a3a9b (sources sha256 e63f1d6b), which
changed the mark table's lookup bypass. Synthesis gave 83,597 cells and 23,333 flops, and the routed
layout has 105,159 cells without fill and taps, 8,733 of them hold buffers.

The RTL changed three times while layouts were being judged, and the sign-off reads the RTL from the
working tree. A whole run that overlaps a change compares a netlist with sources that it was not built
from (``route-02`` failed ``rtl`` so). ``route-04`` was therefore judged from a copy of the working tree
taken once its build had finished, with the build folder linked into it.

A whole run on that copy was stopped by the machine at nine minutes, when two other sign-off runs took
the memory, and its checks were then run in two parts of ``--only`` (16 and 44 minutes). Every check
that they ran passed.

Results
-------

==============================  ==============================================================
Check                           Report
==============================  ==============================================================
slack                           42 of 42; setup +26.9 ps (func SS), hold +4.5 ps (func FF),
                                shift hold +14.4 ps (SS)
electrical                      13 of 13
power                           114.1 mW at TT with the workload's activity, 64.8 mW in macros
ir                              VDD 1.39% (9.8 mV), VSS 2.81% (19.7 mV), at most 3%
rtl, equiv, structure           7, 6 and 6 items; equivalence with scan_en at 0, scan outputs left out
crossings, gatesim              6 and 22 items
placement, grid, macros         4, 7 and 19 items
routing                         5 of 5; no router marker, no open or short, 1,184,647 um of wire
drc                             no marker outside the 16 rules that stock blocks break (124 of
                                616 windows)
lvs                             7 of 7; SRAMs as black boxes by their LEF pins
clocks, sdc, constrained,       16, 21, 19 and 3 items; clock latency 327 ps at SS, skew 31 ps,
exceptions                      port skew 23 ps, clock slew 29 ps
==============================  ==============================================================

The worst functional hold is an SRAM data input in the write buffer, and the worst setup a path from
``fab_rd_ready`` into the read return's output registers. VSS reads twice the drop of VDD with 25 bumps
against 30, worst under the error log at the north edge, 24 um north of the last VSS row.

Floorplan check on the final DEF: every item passes, with utilization at 49.5% of the core less the
keep-out (limit 50%) and the longest chain at 750 flops (limit 750).

Not run on ``route-04``: bench, coverage and mutants, which depend on the testbench alone and failed on
``route-02`` (coverage 84.1% of lines and 77.7% of branches, mutants 14 of 30 and 8 of 20), and the
goals on the testbench's figures. ``runs/signoff.csv`` is still missing, so ``record`` fails until a whole
run with ``--record`` is committed.

Strip outline
-------------

The same flow built the strip outline (north edge at 261.25 um) from the same synthesized netlist as
``route-04s``. Global routing ended with no overflow (3.2% of the die above 100% of detailed capacity,
against 1.9% in the base), detailed routing with no marker, and the router's extraction read +35.8 ps of
setup and +4.2 ps of hold. The floorplan check passes, with 52.2% of the core less the keep-out (limit
56%). Its 2,421 west, east and south pins have the base's positions and layers, and its 149 north pins
the base's x and layers, 13.75 um lower. Note that its chains were stitched from its own placement, not
kept from the base netlist as the second revision asks, and that it has no sign-off run or bump list
of its own.
