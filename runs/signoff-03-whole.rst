Whole sign-off of both outlines after the hold ECO
==================================================

``signoff-03`` (base) and ``signoff-03s`` (second revision) are whole runs with ``--record``, made
by ``make signoff`` on a clean clone of commit 64d8541 with an empty build folder and an empty home
folder. The target synthesized the RTL once (sha256 1fa7edc1...f293, as before), laid out both
outlines to GDS, signed off each and ran the project's checks on it, in 93 minutes in all and with
exit status 0. The clone's base layout equals the checkout's byte for byte (final DEF sha256
e2535e87...56e7), and its placed netlist equals that of ``route-06``. The layouts are ``route-07``
and ``route-07s`` (``route-07-eco.rst``). The lock check had nothing to compare in the clone, which
has no locked folder beside it.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check or figure
     - ``signoff-03`` base
     - ``signoff-03s`` strip
   * - verdict
     - PASS (27 passed)
     - PASS (28 passed)
   * - time
     - 41 min
     - 41 min
   * - setup, worst (func SS)
     - +23.9 ps
     - +19.9 ps
   * - hold, worst (FF, both modes)
     - +6.8 ps
     - +8.5 ps
   * - IR drop VDD and VSS
     - 2.07% and 2.55%
     - 2.85% and 2.85%
   * - power at TT, of it in SRAMs
     - 112.9 and 64.9 mW
     - 113.5 and 64.9 mW
   * - placed cells
     - 102,625
     - 104,529
   * - utilization (sign-off, project)
     - 48.0% and 49.0%
     - 50.8% and 52.0%
   * - SLVT share of the placed cells
     - 14.3%
     - 14.1%
   * - clock latency, skew, port skew
     - 292, 23, 14 ps
     - 323, 17, 8 ps
   * - mutants, all and control
     - 100% and 95%
     - 100% and 95%
   * - rtl check: outputs, register next states, macro inputs proved
     - 1,258 of 1,258, 22,911 of 23,247, 1,838 of 1,846
     - 1,258 of 1,258, 22,896 of 23,247, 1,840 of 1,846
   * - rtl check: random runs of 20,000 cycles against the RTL
     - 64, no difference
     - 64, no difference

Both outlines passed every check, or had nothing to judge: SIGNOFF PASS. The sign-off's ``rtl``
check passes with the counts above, where the register states and macro inputs that its proof
leaves open are covered only by its random runs. In the second revision the ``frozen`` check held
the ports and the pin order to the base's final DEF (0 changes each).

The project's checks in the same ``make signoff`` passed on both outlines:

=========================================  =======================  =======================
Check                                      base                     second revision
=========================================  =======================  =======================
floorplan and scan (``check-final``)       49.0% of 50%, chains     52.0% of 56%, chains
                                           of 746 and 747 flops     of 746 and 747 flops
four-state reset (``fourstate``)           passed                   passed
scan shift through 32 chains               passed                   passed
views against the layout                   passed, 176 feed points  passed, 165 feed points
top-level reading, Liberty against flat    setup 2.1 ps, hold       setup 3.3 ps, hold
(tolerance 10 ps)                          1.3 ps                   2.6 ps
pin comparison with the base               reference                2,570 signal pins,
                                                                    2,421 unchanged, 149
                                                                    north 13.75 um lower
chain order                                reference                the base's
routed netlist against the base's          reference                equivalent, 5.5 s
=========================================  =======================  =======================

The second revision keeps only 0.15 points of IR-drop margin on each rail. The worst hold path of
the base is still a port path (``dfi_rddata[473]``, +6.8 ps), and that of the second revision is a
scan shift path inside ``u_correct`` (+8.5 ps). The closest setup paths of both outlines start at
``fab_wr_addr`` and end in the hazard queue.
