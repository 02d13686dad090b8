Whole sign-off of release 1.2
=============================

``signoff-05`` (base) and ``signoff-05s`` (second revision) are whole runs with ``--record`` of the
configurations ``signoff/dddc_1.2.toml`` and ``signoff/dddc_strip_1.2.toml`` on the layouts of the
metal-only ECO (``eco-02-metal-only.rst``). ``make signoff`` ran on a clean clone of commit 59eae3d
beside the specification's locked limits, with an empty build folder: it synthesized the frozen RTL
(the 1.0 netlist), laid out both 1.0 outlines, applied the functional ECO of 1.1 to each, synthesized
the RTL of 1.2, patched the synthesized netlist of 1.1 with the spare patch, applied the metal-only
ECO of 1.2 to each outline's 1.1 layout, and ran the sign-off and the project's checks of each
outline. The clone's base DEFs of 1.0 and 1.1 have the sha256 of the records (e2535e87... for 1.0,
``signoff-03-whole.rst``; 1ceb545b... for 1.1, ``signoff-04-whole.rst``), so both earlier releases
rebuild unchanged; the second revision's are c2756489... (1.0) and afd075b1... (1.1).

The base ran first with ``-j 4`` (54 minutes for the sign-off). The second outline's first start, in
parallel with the base, stopped before its placement: make, started for that outline alone, had no
rule for the base's chain list that the second outline reads (``build/flow/base/4_cts.chains``), since
the base's build had not yet written it. It was started again once the base had finished, in the same
clone, and built and signed off with ``-j 8`` (50 minutes for the sign-off). ``make signoff``
runs the outlines one after the other and does not meet that case.

.. list-table::
   :header-rows: 1
   :widths: 34 17 16 17 16

   * - Check or figure
     - ``signoff-04`` (1.1)
     - ``signoff-05`` (1.2)
     - ``signoff-04s`` (1.1)
     - ``signoff-05s`` (1.2)
   * - verdict
     - SIGNOFF PASS (29 passed)
     - SIGNOFF PASS (30 passed)
     - SIGNOFF PASS (29 passed)
     - SIGNOFF PASS (30 passed)
   * - setup, worst (func SS)
     - +22.5 ps
     - +25.1 ps
     - +22.5 ps
     - +20.7 ps
   * - hold, worst (FF, both modes)
     - +7.5 ps
     - +7.5 ps
     - +8.5 ps
     - +8.5 ps
   * - IR drop VDD and VSS
     - 2.08% and 2.55%
     - 2.08% and 2.55%
     - 2.85% and 2.85%
     - 2.85% and 2.85%
   * - power at TT, of it in SRAMs
     - 113.0 and 64.9 mW
     - 113.0 and 64.9 mW
     - 113.6 and 64.9 mW
     - 113.6 and 64.9 mW
   * - cells in the synthesized netlist that ``equiv`` reads
     - 83,374
     - 83,385
     - 83,374
     - 83,385
   * - placed cells
     - 103,985
     - 103,985
     - 105,912
     - 105,912
   * - utilization, sign-off (whole core)
     - 48.2%
     - 48.2%
     - 51.1%
     - 51.1%
   * - utilization and SLVT, floorplan check
     - 49.3%, 14.2%
     - 49.3%, 14.2%
     - 52.2%, 13.9%
     - 52.2%, 13.9%
   * - longest scan chain
     - 748
     - 748
     - 748
     - 748
   * - clock latency, skew, port skew (SS)
     - 292, 23, 14 ps
     - 292, 23, 14 ps
     - 323, 17, 8 ps
     - 323, 17, 8 ps
   * - timed endpoints, of them excepted
     - 99,749, 3,362
     - 99,753, 3,364
     - 99,749, 3,362
     - 99,753, 3,364
   * - wire length
     - 1,178.2 mm
     - 1,178.5 mm
     - 1,153.9 mm
     - 1,154.2 mm
   * - frozen against the 1.1 layout
     - (against 1.0)
     - 0 added, removed, moved or resized; 27 nets rerouted; M5 to M9 and V4 to V9 unchanged
     - (against 1.0)
     - 0 added, removed, moved or resized; 27 nets rerouted; M7 to M9 and V6 to V9 unchanged
   * - gate simulation of every bench run, synthesized and routed netlists
     - passed
     - 24 of 24 passed
     - passed
     - 24 of 24 passed
   * - mutants, all and control; line and branch coverage
     - 100% and 95%; 97.4% and 99.1%
     - 100% and 95%; 97.41% and 99.12%
     - 100% and 95%
     - 100% and 95%; 97.41% and 99.12%

The frozen check's start is each outline's routed layout of 1.1 (``7_final.def``), and it keeps base
layers, placement, pins, pin order, outline, ports and clock tree, with the used spare flop
(``spare_95_11_SDFHx1`` in the base, ``spare_41_11_SDFHx1`` in the second revision) as the one
allowed change of the clock tree; ``layers`` names every layer that the patch does not touch. The
``rebuilt`` check held the committed views of 1.2 equal to the ones each run built. The gate
simulation runs the bench's twelve runs, the registers run with the new case among them, on the
synthesized and the routed netlist of each outline.

Project checks, each passed on both outlines in the same ``make signoff``: floorplan and scan (32
chains traced, 23,254 scan flops on them, chains of 747 or 748 ``clk`` flops, 23,162 in all), the
four-state reset check on the RTL of 1.2, scan shift through all 32 chains of the patched routed
netlist, the views against the layouts, the top-level reading (largest boundary difference against
flat timing: base setup 2.1 ps and hold 1.4 ps, second revision setup 3.4 ps and hold 2.6 ps, tolerance 10 ps), the
proof of each patched routed netlist against the synthesis of the RTL of 1.2 with the used spare flop
under its register's name (``make eco12-proof``, EQUIVALENT) and its bad case refused
(``eco12-proof-bad``). For the second revision also the pin comparison, the chain order (the base's,
with the used spare flop under its register's name) and the equivalence of its patched routed netlist
with the base's, with its bad case refused.

Figures that move against 1.1:

- Setup, base: +22.5 to +25.1 ps, by the port budgets' reference register alone. The worst path is
  the same as in 1.1 (``fab_wr_addr[7]`` into ``u_hazard.queued[18]``), with the same cells and the
  same delay at every stage; the arrival at D is 1,090.8 ps against 1,093.4 ps and the required time
  1,115.9 ps in both. The input delay counts from the register that the constraints pick with
  ``at_mean_arrival``. ``clock-ref-02`` (``scripts/clock_reference.tcl`` on the sign-off output of
  ``signoff-05``) reads 23,164 ``clk`` registers (1.1: 23,163) and a mean midway arrival of
  292.488 ps (1.1: 292.484 ps, ``clock-ref-01``). The pick moved from
  ``u_tracker.g_entry[29].tag_q[3]`` (midway 292.485 ps, late 317.375 ps, both as in 1.1 to 0.1 ps)
  to ``u_write_buffer.east_data[508]`` (midway 292.488 ps, late 314.751 ps), whose late arrival is
  2.6 ps earlier; setup gains those 2.6 ps. No cell of the patch is on the path.
- Setup, second revision: +22.5 to +20.7 ps, by the same cause. The worst path is the same as in 1.1
  (``fab_wr_addr[12]`` into ``u_hazard.queued[7]``), with the same cells and the same delay at every
  stage; the arrival at D is 1,119.1 ps against 1,117.3 ps and the required time 1,139.8 ps in both
  (the 1.1 path from the output folder of ``signoff-04s``). ``clock-ref-02s`` (the same script on the
  output of ``signoff-05s``) reads a mean midway arrival of 323.188 ps (1.1: 323.186 ps). The pick
  moved from ``u_tracker.g_entry[46].addr_q[22]`` (midway 323.187 ps, late 346.962 ps) to
  ``u_tracker.g_entry[54].addr_q[5]`` (midway 323.188 ps, late 348.813 ps): the two lie 0.001 ps
  apart in midway arrival, and the new pick's late arrival is 1.8 ps later, which setup loses. So the
  patch gives no margin away on any path, but the worst setup slack that the sign-off reads for the
  second revision is 1.8 ps below 1.1's; the constraints' reference pick, a weakness listed since
  1.1, decides it. Changing the constraints of the released block for it was not done.
- Hold, IR drop, power, placed cells and utilization are unchanged to the digits given: no cell is
  added, and the patch's 12 spares were already placed, powered and counted in 1.1.
- Chain 21 holds 748 flops, as ten chains did in 1.1; the longest chain is unchanged.
- The synthesized netlist that ``equiv`` reads has 11 cells more (the patch's ten gates and the new
  register); the spare buffer on the new flop's shift input lies outside that netlist's functional
  view. Timed endpoints grow by four and excepted endpoints by two; the used spare flop, whose pins
  were tied in 1.1 and are now clocked and driven, is the only new timed cell. Which of its pins
  account for them was not read. Wire grows by 0.3 mm with the patch's routes.
