Whole sign-off of release 1.1
=============================

``signoff-04`` (base) and ``signoff-04s`` (second revision) are whole runs with ``--record`` on the
layouts of the functional ECO (``eco-01-log-threshold.rst``). ``make signoff`` ran on a clean clone
of commit 57afcf2 with an empty build folder and an empty home folder. It synthesized the frozen RTL
(the 1.0 netlist), laid out both 1.0 outlines, made the patched copy of the sources, synthesized it,
patched the released synthesized netlist, applied the ECO to both outlines, and ran the sign-off and
the project's checks of each outline. The clone's 1.0 base DEF has the sha256 of release 1.0
(e2535e87...), and its patched base DEF equals the working checkout's (1ceb545b...).

The base's sign-off passed. The second revision's sign-off was killed by the kernel for want of
memory six minutes in, after 11 checks had passed, while the release run of the base and a slack run
of the 1.0 layout ran beside it (44 of 47 GB in use). Every project check of the second revision ran
and passed. ``signoff-04s`` is the second revision's sign-off run again alone in the same clone with
``make signoff-run VARIANT=strip``, on the same build. The lock check had nothing to compare in the
clone, which has no locked folder beside it.

.. list-table::
   :header-rows: 1
   :widths: 34 17 16 17 16

   * - Check or figure
     - ``release-1.0``
     - ``signoff-04``
     - ``release-1.0s``
     - ``signoff-04s``
   * - verdict
     - PASS
     - PASS (29 passed)
     - PASS
     - SIGNOFF PASS (29 passed)
   * - setup, worst (func SS)
     - +23.9 ps
     - +22.5 ps
     - +19.9 ps
     - +22.5 ps
   * - hold, worst (FF, both modes)
     - +6.8 ps
     - +7.5 ps
     - +8.5 ps
     - +8.5 ps
   * - IR drop VDD and VSS
     - 2.07% and 2.55%
     - 2.08% and 2.55%
     - 2.85% and 2.85%
     - 2.85% and 2.85%
   * - power at TT, of it in SRAMs
     - 112.9 and 64.9 mW
     - 113.0 and 64.9 mW
     - 113.5 and 64.9 mW
     - 113.6 mW (64.9 in SRAMs)
   * - placed cells
     - 102,625
     - 103,985
     - 104,529
     - 105,912
   * - utilization, sign-off (whole core)
     - 48.0%
     - 48.2%
     - 50.8%
     - 51.1%
   * - utilization and SLVT, floorplan check
     - 49.0%, 14.3%
     - 49.3%, 14.2%
     - 52.0%, 14.1%
     - 52.2%, 13.9%
   * - longest scan chain
     - 747
     - 748
     - 747
     - 748
   * - clock latency, skew, port skew (SS)
     - 292, 23, 14 ps
     - 292, 23, 14 ps
     - 323, 17, 8 ps
     - 323, 17, 8 ps
   * - frozen against the 1.0 layout
     - not applicable
     - 0 moved, 132 removed, 1,492 added, 0 resized, 983 nets rerouted
     - ports and pin order
     - 0 moved, 132 removed, 1,515 added, 0 resized, 1,031 nets rerouted
   * - mutants, all and control
     - 100% and 95%
     - 100% and 95%
     - 100% and 95%
     - 100% and 95%

The 1,492 added cells of the base are the 10 flops and 236 gates of the patch, 10 buffers of the
patch's slew repair and 1,236 spare cells; the second revision's 1,515 have 9 repair buffers and 1,260
spare cells. IR drop is unchanged to the digits given, with the second revision's 0.15 points of
margin per rail. Project checks on both outlines: floorplan and scan (chains of 747 or
748 flops), the four-state reset check on the new RTL, scan shift through all 32 chains of the patched
netlists, the views against the layouts, the top-level reading (Liberty against flat timing within
2.1 and 1.4 ps in the base, 3.4 and 2.6 ps in the second revision, tolerance 10 ps), and the proof of
each patched routed netlist against the new synthesis, with its bad case refused. For the second
revision also the pin comparison (2,570 signal pins, 2,421 unchanged and 149 north pins lower), the
chain order (the base's) and the equivalence of its patched routed netlist with the base's.

Figures that move against 1.0:

- Setup moves by the port budgets' reference register alone, in both outlines. The worst path is
  the same path as in 1.0 in each outline, with the same cells: ``fab_wr_addr[7]`` into
  ``u_hazard.queued[18]`` in the base, ``fab_wr_addr[12]`` into ``u_hazard.queued[7]`` in the second
  revision; neither holds a cell of the patch. Its input delay counts from the register that the
  constraints pick with ``at_mean_arrival``: the register whose arrival midway between early and late
  is nearest the mean of all ``clk`` registers. That pick changed in both outlines, and the budget
  counts from the pick's late arrival, which differs between registers of about the same midway
  arrival by a few ps (their early and late arrivals spread by 47 to 53 ps at SS).

  ========================================  ====================================  ====================================
  At SS, functional mode                    base, 1.0 / 1.1                       second revision, 1.0 / 1.1
  ========================================  ====================================  ====================================
  registers on ``clk``                      23,153 / 23,163                       23,153 / 23,163
  mean midway arrival                       292.177 / 292.484 ps                  323.152 / 323.186 ps
  reference register in 1.0                 ``u_correct.corr_data[244]``          ``u_correct.g_hold[7].mark[7]``
  its distance from the mean                0.000 / 0.047 ps                      0.000 / 0.069 ps
  reference register in 1.1                 ``u_tracker.g_entry[29].tag_q[3]``    ``u_tracker.g_entry[46].addr_q[22]``
  its distance from the mean                0.033 / 0.000 ps                      0.015 / 0.000 ps
  late arrival of the reference             316.1 / 317.4 ps                      349.5 / 347.0 ps
  data path, port to D                      373.5 / 373.8 ps                      368.4 / 368.5 ps
  capture clock (early)                     270.4 / 270.7 ps                      300.2 / 300.2 ps
  worst setup slack                         +23.9 / +22.5 ps                      +19.9 / +22.5 ps
  ========================================  ====================================  ====================================

  In the base every register measured arrives 0.2 to 0.3 ps later in 1.1 (the trunk's buffer
  ``clkbuf_1_0_0_clk`` drives 0.3 fF more), the mean moves 0.31 ps, and the pick moves to a register
  whose late arrival is 1.0 ps later than the old one's. The arrival at D moves 1.6 ps later (1.3 ps
  from the launch, 0.3 ps along the path) and the required time 0.2 ps later, so setup loses 1.4 ps.
  In the second revision the mean moves 0.03 ps, which is enough to change the pick; the new pick's
  late arrival is 2.6 ps earlier, the arrival at D 2.5 ps earlier and the required time 0.1 ps later,
  so setup gains 2.6 ps.
  So the port budgets' reference, not the patch, moves the worst setup slack, by a small amount either
  way. Runs: the sign-off's timing check alone on the 1.0 layouts (``slack-10`` and ``slack-10s``:
  ``--only timing`` in a checkout of the 1.0 release commit, on the 1.0 routed DEFs that ``make
  signoff`` rebuilt for ``signoff-04``), and ``scripts/clock_reference.tcl`` on the sign-off output
  folders of 1.0 and 1.1 (``clock-ref-01`` on ``slack-10`` and ``signoff-04``, ``clock-ref-01s`` on
  ``slack-10s`` and ``release-1.1s``); the 1.1 paths are those of ``signoff-04`` and ``release-1.1s``.
- Hold gains 0.7 ps in the base and is unchanged in the second revision.
- Cells, utilization and power grow with the patch and the spares, by 1,360 placed cells, 0.2 to 0.3
  points of utilization and 0.1 mW.
- Ten chains hold one flop more.
