Whole sign-off of the base outline
==================================

``signoff-01`` is the first whole sign-off run that ran to its end on a layout built from the RTL it
judges. The layout is ``route-04`` (RTL of commit a7a3a9b), rebuilt from a clean make of the tree into
its own build folder, where it came out identical to ``route-04`` (the same final DEF). The run used
``-j 6`` and ``--record``, took 49 minutes, and wrote ``runs/signoff.csv``.

Verdict: SIGNOFF FAIL, 26 checks passed, two failed (``gatesim`` and ``goals``).

================  ================================================================================
Check             Report
================  ================================================================================
slack             42 of 42; setup +26.9 ps func SS, +147.9 TT, +211.8 FF; hold +20.7 / +11.3 / +4.5 ps
                  func SS / TT / FF, +14.4 / +11.3 / +4.5 ps shift; TNS 0 everywhere
ir                VDD 1.39% (9.8 mV), VSS 2.81% (19.7 mV at the error log macro), at most 3%
power             114.1 mW at TT on the workload's activity, 64.8 mW of it in the macros
clocks            latency 327 ps at SS, skew 31 ps, port skew 23 ps, clock slew 29 ps
routing, drc      0 router markers, 0 deck violations (101,123 markers in rules that stock blocks break)
lvs, equiv, rtl   pass; equivalence and rtl with ``scan_en`` at 0
coverage          97.4% of lines, 99.1% of branches
mutants           30 of 30, and 19 of 20 in control logic
placement         105,159 placed cells, 48.5% over the whole core (49.5% by the project's measure)
gatesim           21 of 22: ``reset_core`` on the final netlist, ``APB write to 4: pslverr``
goals             ``bench_write_lines_per_kcycle`` 999, at least 1000
================  ================================================================================

Gate simulation
---------------

The ``reset_core`` run had been given a scan shift with ``rst_n`` low but ``presetn`` high. In the RTL
the shift does nothing; in the routed netlist it shifts the ``pclk`` chain too, so the APB bridge was left
in a random state and the next access ended in ``pslverr``. This is a fault of the bench, not of the
design: a shift overwrites the flops of both domains. The interface now states that both resets follow a
shift, and the bench asserts both (commit after this run). The failing case, rebuilt with the fixed bench
on the same final netlist, passes from seeds 1 and 2. A ``--only gatesim`` run on the fixed bench
(``signoff-01g``, 6.5 minutes) passed all 22 items: every run on the synthesized and the final netlist,
from three random starts and from all ones. The whole run was not repeated.

Write throughput
----------------

The workload writes 1,998 lines on DFI in its 2,000-cycle window. In the two empty cycles a line had held
a fabric write back in its cycle 7, because the solver saw it as a write-back candidate, and then turned
out stale at its exit (one by the tracker's stale bit, one by a demand write to its line in the exit cycle
itself). The store cycle that the fabric write would have used stays empty. Before the solver's early
warning was added the rate was 929, since every line with a nonzero syndrome held a fabric write back. A
one-entry holding register for the fabric write, which would let it take a cycle that a write-back leaves
unused, is the next attempt; until then the goal stands in the pending list.
