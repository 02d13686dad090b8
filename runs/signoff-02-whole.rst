Whole sign-off of both outlines
===============================

``signoff-02`` (base) and ``signoff-02s`` (second revision) are whole runs with ``--record``, one
after the other, on a clean clone of commit c7b1ef7 whose ``make signoff RELEASE=1`` had rebuilt both
outlines from an empty build folder (synthesis, both layouts, GDS, pictures and views in 11 minutes)
and run the project's checks. Its sign-off calls stopped at once, since a release run compares with
the record and can't write it (``SIGNOFF ERROR: CI and releases compare figures with the record``),
and the two runs were then made by ``make signoff-run`` in the same clone. The netlists of that build
equal those of ``route-06`` and ``route-06s``, and the synthesized netlist has sha256 1fa7edc1...f293
in both. The lock check had nothing to compare in the clone, which has no locked folder beside it;
in the working checkout ``signoff run --only lock`` passes for both configurations.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check or figure
     - ``signoff-02`` base
     - ``signoff-02s`` strip
   * - verdict
     - PASS
     - FAIL
   * - time
     - 40 min
     - 41 min
   * - setup, worst (func SS)
     - +23.9 ps
     - +33.2 ps
   * - hold, worst (FF, both modes)
     - +5.0 ps
     - -1.4 ps
   * - IR drop VDD and VSS
     - 2.07% and 2.55%
     - 2.85% and 2.85%
   * - power at TT, of it in SRAMs
     - 112.9 and 64.9 mW
     - 113.6 and 64.9 mW
   * - placed cells
     - 102,622
     - 104,137
   * - utilization (sign-off, project)
     - 48.0% and 49.0%
     - 50.7% and 51.9%
   * - clock latency, skew, port skew
     - 292, 23, 14 ps
     - 290, 20, 11 ps
   * - coverage, lines and branches
     - 97.4% and 99.1%
     - 97.4% and 99.1%
   * - mutants, all and control
     - 100% and 90%
     - 100% and 90%

The base passed every check, or had nothing to judge: SIGNOFF PASS. The second revision failed two:

- ``slack``: hold at FF is -1.4 ps in both modes on one of 48,526 endpoints, ``dfi_rddata[128]`` to
  ``u_syndrome.in_data[128]``, an input-port path that starts at the port with a minimum input delay
  of 0 against the registers' mean clock arrival. The router's own extraction read +5.5 ps.
- ``electrical``: ``cmd_scrub_ready`` meets logic with no buffer between it and the port. The
  placement stage buffers every port, and the base keeps that buffer; why the second revision lost
  it was not found.

Both stand in ``signoff/pending``. An ECO on the routed layout (a hold buffer on that input and the
port buffer) was not started in this session. The workload writes 1,000 lines per
1,000 cycles on DFI and accepts 763 from the fabric, so the write throughput goal passes and its row
left the pending list. The project's checks in the clone's ``make signoff`` passed on both outlines:
the floorplan and scan check (49.0% and 51.9% utilization, SLVT 14.3% and 14.1%, chains of at most
747 flops), the four-state reset check, the scan shift through all 32 chains, the views against the
layout, the top-level reading (Liberty against flat timing within 2.1 ps in the base and 5.6 ps in the
second revision, tolerance 10 ps), and for the second revision the pin comparison, the chain order and
the netlist equivalence to the base's.

Two mutants in control logic survive. One (``reg_done`` stuck at 1 in the APB bridge) changes no
value at the ports when worked through. The other (bit 2 of the event queue's decremented count in
the mark manager) is caught by a bench case added after these runs, seen failing on the mutant by
hand; the mutant check of a later run has not been made.

Not run: ``signoff run --release`` on either configuration, which needs a run of its own after the
record is committed.
