Runs
====

Each row is one run of the flow on the RTL of its day, in functional mode at SS 0.63 V 100 C with scan
flops, clock gates, 5% derates and 27 ps of setup uncertainty. Before the clock tree the clocks are
ideal, so hold is the slack at SS with ideal clocks and says little. Area is that of the standard cells,
taps and macros as placed. Overflow and DRC count wait for global and detailed routing.

============  ========  =========  =========  ==========  ========  =========  =========  ======================
Run           Outline   Stage      WNS (ps)   TNS (ps)    Hold      Overflow   DRC        Area (um2)
============  ========  =========  =========  ==========  ========  =========  =========  ======================
place-01      base      placement  -76.2      -18,238.1   +6.1      not run    not run    27,375
place-02      base      placement  -3.7       -4.5        +10.6     not run    not run    27,464
place-03      base      placement  -76.6      -387.7      +10.5     not run    not run    27,469
place-04      base      placement  0 (+26.1)  0           +10.5     not run    not run    27,634
place-04s     strip     placement  0          0           +10.5     not run    not run    27,619
place-05      base      placement  0          0           +10.5     not run    not run    27,618
place-06      base      placement  0 (+14.0)  0           +8.2      not run    not run    27,556
place-07      base      placement  0          0           +8.2      not run    not run    27,625
route-01      base      routed     +22.3      0           -22.8     0          5          29,842
route-02      base      routed     +26.4      0           -14.5     0          0          29,546
route-03      base      routed     +22.6      0           +4.9      0          0          29,052
route-04      base      routed     +26.9      0           +4.5      0          0          28,794
route-04s     strip     routed     +35.8      0           +4.2      0          0          28,771
signoff-01    base      signed     +26.9      0           +4.5      0          0          28,794
route-05      base      routed     +15.8      0           +7.4      0          0          28,715
route-05s     strip     routed     +25.4      0           +7.3      0          0          28,826
route-06      base      routed     +23.9      0           +5.0      0          0          28,509
route-06s     strip     routed     +27.2      0           +5.5      0          0          28,619
signoff-02    base      signed     +23.9      0           +5.0      0          0          28,509
signoff-02s   strip     signed     +33.2      0           -1.4      0          0          28,619
route-07      base      routed     +23.9      0           +6.8      0          0          28,509
route-07s     strip     routed     +19.9      0           +8.5      0          0          28,652
signoff-03    base      signed     +23.9      0           +6.8      0          0          28,509
signoff-03s   strip     signed     +19.9      0           +8.5      0          0          28,652
release-1.0   base      released   +23.9      0           +6.8      0          0          28,509
release-1.0s  strip     released   +19.9      0           +8.5      0          0          28,652
try-base      base      ECO        met        0           met       not read   0          not read
signoff-04    base      signed     +22.5      0           +7.5      0          0          28,655
signoff-04s   strip     signed     +22.5      0           +8.5      0          0          28,800
release-1.1   base      released   +22.5      0           +7.5      0          0          28,655
slack-10      base      timing     +23.9      0           +6.8      not read   not read   not read
slack-10s     strip     timing     +19.9      0           +8.5      not read   not read   not read
release-1.1s  strip     released   +22.5      0           +8.5      0          0          28,800
release-1.1r  base      released   +22.5      0           +7.5      0          0          28,655
signoff-05    base      signed     +25.1      0           +7.5      0          0          28,655
signoff-05s   strip     signed     +20.7      0           +8.5      0          0          28,800
release-1.2r  base      released   +25.1      0           +7.5      0          0          28,655
release-1.2s  strip     released   +20.7      0           +8.5      0          0          28,800
power-01      base      power      --         --          --        --         --         28,655
power-01s     strip     power      --         --          --        --         --         28,800
v2-a1         base      routed     +18.5      0           +7.7      0          0          not read
v2-a3         base      routed     +25.2      0           +8.4      0          0          not read
v2-a4         base      routed     +19.6      0           +6.0      0          0          not read
v2-a7         base      routed     +34.7      0           +7.1      0          0          not read
v2-a8         base      routed     +5.7       0           +7.7      0          0          not read
whole-1.0     base      signed     +23.9      0           +6.8      0          0          28,509
whole-1.0s    strip     signed     +19.9      0           +8.5      0          0          28,619
whole-1.1     base      signed     +22.5      0           +7.5      0          0          28,655
whole-1.1s    strip     signed     +22.5      0           +8.5      0          0          28,800
signoff-06    base      signed     +41.7      0           +5.1      0          0          27,757
signoff-06s   strip     signed     +36.5      0           +9.3      0          0          27,794
whole-1.2     base      signed     +25.1      0           +7.5      0          0          28,655
v2-b1         base      routed     +29.7      0           +8.7      0          0          not read
v2-b1s        strip     routed     +35.3      0           +9.1      0          0          not read
signoff-07    base      signed     +40.7      0           +5.2      0          0          27,578
signoff-07s   strip     signed     +37.7      0           +8.5      0          0          27,722
v2-b2         base      routed     +29.6      0           +8.7      0          0          not read
v2-b2s        strip     routed     +29.2      0           +9.1      0          0          not read
signoff-08    base      signed     +37.0      0           +5.2      0          0          27,578
signoff-08s   strip     signed     +30.8      0           +8.5      0          0          27,722
v2-c1         base      routed     +29.1      0           +9.4      0          0          not read
v2-c1s        strip     routed     +29.6      0           +9.4      0          0          not read
part-c1       base      timing     +29.6      0           +9.1      not read   not read   28,082
v2-c2         base      routed     +29.1      0           +9.4      0          0          not read
v2-c2s        strip     routed     +29.6      0           +9.4      0          0          not read
signoff-09    base      signed     +29.6      0           +9.1      0          0          28,082
signoff-09s   strip     signed     +33.0      0           +9.1      0          0          28,129
============  ========  =========  =========  ==========  ========  =========  =========  ======================

From ``place-07`` on the outline is 220 um by 275 um. The routed rows give the sign-off's worst slack
over SS, TT and FF in both modes, with extracted parasitics and propagated clocks. Hold there is the
worst of functional and shift mode, overflow is that of the last global route, and the DRC count is the
router's markers (the kit's deck passed on ``route-02`` and ``route-04``, the two layouts that it ran
on). Area is that of the cells, taps and macros before fill. ``route-04s`` is the strip
outline built by the same flow from the same netlist, with the router's own slack figures, since no
sign-off configuration of the strip existed then. ``route-05s`` and ``route-06s`` also give the
router's figures, and ``route-05`` and ``route-06`` the sign-off's slack check alone
(``route-06-closure.rst``). ``route-07`` and ``route-07s`` add the hold ECO stage and give the
figures of their whole sign-off runs ``signoff-03`` and ``signoff-03s``.
``slack-10`` and ``slack-10s`` are the sign-off's timing group alone (``--only timing``) on the 1.0
layouts, for the comparison with 1.1 in ``signoff-04-whole.rst``, with ``clock-ref-01`` and
``clock-ref-01s``, the port budgets' reference register measured by ``scripts/clock_reference.tcl``.
``signoff-05`` and ``signoff-05s`` are the whole sign-off of release 1.2, the metal-only ECO, which
adds no cell, so area is that of 1.1; ``clock-ref-02`` and ``clock-ref-02s`` measure the reference
register on the sign-off outputs of ``signoff-05`` and ``signoff-05s`` (``signoff-05-whole.rst``). ``eco-02`` and ``eco-02s`` were working
runs of the 1.2 patch, not signed off (``eco-02-metal-only.rst``).
``power-01`` and ``power-01s`` are the sign-off's power group alone on the 1.2 layouts, the baseline of
release 2.0 (``power-01.rst``). The ``v2-`` rows are working builds of the 2.0 flow in the base outline,
with the router's extraction figures of their final stage (``v2-01-implementation.rst``); their area was
not read. ``signoff-06`` and ``signoff-06s`` are the whole sign-off of release 2.0, and ``whole-1.0`` and
``whole-1.0s`` that of release 1.0 run again from ``make signoff SIGNOFF_RELEASE=1.0``, and ``whole-1.1`` and
``whole-1.1s`` that of 1.1
(``signoff-06-whole.rst``). ``v2-b1`` and ``v2-b1s`` are working builds with the clock gates resized
before the tree, and ``v2-b2`` and ``v2-b2s`` with the Vt recovery added, with the flow's figures of
their final stage (``v2-02-clock-gates.rst``). ``signoff-07`` and ``signoff-07s`` are the whole sign-off
of the first of these, and ``whole-1.2`` that of release 1.2 run again from ``make signoff
SIGNOFF_RELEASE=1.2``, with the figures of its record; ``whole-1.2s`` did not finish
(``signoff-07-whole.rst``). ``signoff-08`` and ``signoff-08s`` are the whole sign-off with both changes
(``signoff-08-whole.rst``). ``v2-c1`` and ``v2-c1s`` are working builds of the 2.0 sources with the read
return mend and the ``presetn`` bound, with the flow's figures of their final stage, and ``part-c1`` is the
sign-off's layout and timing groups alone on ``v2-c1`` (placement, structure, frozen, macros, electrical,
parasitics, slack, clocks, constrained, exceptions, sdc: all passed). ``v2-c2`` and ``v2-c2s`` add the
supply pins cut back at the keep-out, with the flow figures and cell area of ``v2-c1``, and ``signoff-09`` and
``signoff-09s`` are their whole sign-off (``signoff-09-whole.rst``). The area of a signed row is the
sign-off's cell area plus the macros'.

``place-05`` is the landing check's own run, after the grid halo of the SRAMs was narrowed to 1 um so
that the rails beside the write buffer keep their straps. ``place-06`` is the first run whose synthesis
reads a copy of the sources, on the RTL of that hour (83,040 cells, 23,247 flops).

The placed netlists of ``place-04`` and ``place-06``, with scan flops, stitched chains and repair
buffers, were proved equal to their RTL in functional mode with ``scan_en`` held low, in 10 and 12
minutes. Two earlier proofs failed because the RTL had changed between synthesis and the proof, which
the synthesis copy of the sources now rules out. In the floorplan check every run up to ``place-06`` fails
utilization and chain length (``synth-01-size.rst``), and passes the rest. ``place-07`` passes all of
it (47.5% placed, chains of at most 747 flops).

Records
-------

- ``synth-01-size.rst``: the first synthesis of the full RTL, its cell count by unit, and what it means
  for the outline and the scan chains.
- ``place-02-setup-repair.rst``: setup repair at placement.
- ``place-04-full-adder.rst``: the full adder cell barred in synthesis.
- ``route-01-first-layout.rst``: the first routed layouts on the new outline, the stack gap, the SRAM
  clock buffers, the shift hold stage, the bump map, and the whole sign-off of ``route-02``.
- ``route-03-scan-order.rst``: scan chains re-stitched in clock-leaf order after the tree, which halved
  the hold buffers and brought routed utilization to 50.0%.
- ``route-04-signoff.rst``: the same flow on the RTL of commit a7a3a9b, judged from a frozen copy of the
  sources, and where it stands against the sign-off.
- ``route-06-closure.rst``: the write-back store change after the freeze and its netlist, both
  outlines from that netlist with the base's chain order, the hold buffers by class and the clock
  tree change that cut them, the supply pins and the bump maps derived from each outline.
- ``route-07-eco.rst``: the port buffer that setup repair took out, the 7 ps gap in the port budgets'
  reference between the router and the sign-off, and the hold ECO stage on the routed layout.
- ``eco-01-log-threshold.rst``: release 1.1 as a functional ECO on both released layouts, the
  patch's method and size, the first sign-off of the patched base (``try-base``) and its three faults,
  and the spare cells.
- ``eco-02-metal-only.rst``: release 1.2 as a metal-only ECO on the spare cells of 1.1: the bench
  case, the patch points, the spares used, the nets routed again and the layers changed.
- ``power-01.rst``: the power, clock tree and hold buffers of release 1.2, the baseline of 2.0.
- ``v2-01-implementation.rst``: the runs that chose the flow of release 2.0: clock gating in synthesis,
  the clock tree, the hold margins, the grid.
- ``v2-02-clock-gates.rst``: the clock gates resized to one strong SLVT cell before the tree, judged
  by trials of the tree builder on one placement, which met the insertion delay, and the Vt recovery
  after route.
- ``v2-03-read-return.rst``: the read return fault of releases 1.0 to 1.2, its cause, the mend of 2.0
  and the port-level cases that fail on 1.2 and pass on 2.0 (``rr-01``, ``rr-01b``).
- ``v2-04-mark-command.rst``: the one-line fault of the register block that drops a waiting
  ``MARK_CMD`` when the table's engine is busy, which passed every test of CI, and the port-level
  cases that pass on 2.0 and fail with it (``mc-01`` to ``mc-06``); no RTL changed.
- ``signoff-09-whole.rst``: the whole sign-off of 2.0 with the read return mend, the ``presetn`` bound
  and no supply pin in the keep-out, in both outlines, against ``signoff-08``.
- ``signoff-08-whole.rst``: the whole sign-off of 2.0 with the resized clock gates and the Vt recovery
  in both outlines against 1.2, figure by figure.
- ``signoff-07-whole.rst``: the whole sign-off of 2.0 with the resized clock gates in both outlines,
  and of release 1.2 run whole again.
- ``signoff-06-whole.rst``: the whole sign-off of release 2.0 in both outlines against 1.2, and of
  release 1.0 run whole again.
- ``signoff-05-whole.rst``: the whole sign-off of release 1.2 in both outlines against 1.1.
- ``release-1.2.rst``: the release runs of 1.2, ``release-1.2r`` (base) and ``release-1.2s`` (second
  revision): SIGNOFF PASS for both, with the lock and record checks.
- ``signoff-04-whole.rst``: the whole sign-off of release 1.1 in both outlines against 1.0.
- ``release-1.1.rst``: the release runs of 1.1, ``release-1.1`` and ``release-1.1r`` (base) and
  ``release-1.1s`` (second revision): SIGNOFF PASS for both outlines.
- ``release-1.0.rst``: the release runs of both outlines against the record of ``signoff-03`` and
  ``signoff-03s``: SIGNOFF PASS for both.
- ``signoff-03-whole.rst``: the whole sign-off runs of both outlines after the ECO, with ``--record``:
  SIGNOFF PASS for both, and the project's checks on both.
- ``signoff-02-whole.rst``: the whole sign-off runs of both outlines from one netlist, with
  ``--record``: SIGNOFF PASS for the base, and two misses for the second revision.
- ``signoff-01-whole.rst``: the first whole sign-off run to its end, on ``route-04`` rebuilt in a build
  folder of its own, with ``--record``: two checks failed (a bench fault in gate simulation, mended and
  passed again by ``--only gatesim`` as ``signoff-01g``, and the write throughput goal).
