Whole sign-off of release 2.0, and of release 1.0 again
=======================================================

``signoff-06`` (base) and ``signoff-06s`` (second revision) are ``make signoff`` on a clean clone of
commit b1c57f0f beside the locked limits, with an empty build folder and home. The make built releases
1.0 to 1.2 of both outlines (the base's 1.0 DEF has release 1.0's sha256 e2535e87...), then 2.0 from
the RTL of 1.2, and ran the whole sign-off of each outline with ``--record`` and the project's checks.
The two outlines ran as two calls, ``make signoff OUTLINES=base`` and ``OUTLINES=strip``, the second
started once the base's chains existed. The base's first sign-off process was ended by the machine's
memory while three sign-offs ran side by side, and ``make signoff-run VARIANT=base`` was run again in
the same clone; every project check of the base had passed in the first call. The layouts of both
outlines are byte for byte those of the working build (base DEF sha256 4ff81346..., second
304024421d...).

=====================================================  ==================  ==================
Check                                                  signoff-06          signoff-06s
=====================================================  ==================  ==================
verdict                                                SIGNOFF PASS, 30    SIGNOFF PASS, 30
frozen against 1.2's layout of the outline             pins, pin order, outline, ports: 0 changes
floorplan and scan check                               passed              passed
four-state reset, scan shift through 32 chains         passed              passed
views, top-level reading (tolerance 10 ps)             passed              passed
synthesized netlist against the RTL of 1.2             EQUIVALENT          (run with the base)
the same proof on a netlist with one fault             NOT-EQUIVALENT      (run with the base)
pin comparison, chain order, netlist equivalence       (reference)         passed, each
=====================================================  ==================  ==================

Against release 1.2
-------------------

Figures of 1.2 are from ``signoff-05``, ``signoff-05s``, ``power-01`` and ``power-01s``; figures of 2.0
from ``signoff-06`` and ``signoff-06s``, with the power split (``make power-split``), the clock tree
(``make clock-report``) and the hold buffers (``make hold-buffers``) on the same layouts.

=============================================  ================  ================  ================  ================
Figure                                         1.2 base          2.0 base          1.2 second        2.0 second
=============================================  ================  ================  ================  ================
power at TT on the workload (mW)               112.96            105.89            113.56            106.33
of it outside the SRAMs (mW)                   48.07             41.01             48.66             41.44
clock network (tree, gates, register pins)     20.29             14.30             20.10             14.34
registers, less the clock pin                  8.04              7.39              7.90              7.26
combinational logic                            18.48             18.33             19.15             18.70
hold buffers (mW)                              0.94              0.65              1.20              0.79
leakage, cells (mW)                            0.32              0.34              0.32              0.35
clk insertion delay at SS, mean (ps)           292               250               323               241
clk insertion delay at FF, mean (ps)           179               164               197               161
clk skew over the registers at SS (ps)         23                21                17                27
clk skew at the port registers at SS (ps)      14                12                8                 15
clock buffers, clk and pclk                    1,465 LVT         1,682 SLVT        1,426 LVT         1,521 SLVT
clock gates (design and synthesis)             245               754               245               754
registers on the ungated tree                  7,735             2,602             7,735             2,602
hold buffers (project's classes)               6,326             6,449             8,070             7,864
of them port / data / scan / SRAM              2,031 / 2,390 /   2,963 / 1,696 /   2,539 / 2,793 /   3,395 / 2,189 /
                                               1,370 / 535       1,558 / 232       2,260 / 478       1,912 / 368
worst setup at SS (ps)                         +25.1             +41.7             +20.7             +36.5
worst hold at FF, both modes (ps)              +7.5              +5.1              +8.5              +9.3
static IR drop VDD / VSS (%)                   2.08 / 2.55       1.00 / 1.49       2.85 / 2.85       1.49 / 1.05
SLVT share (floorplan check)                   14.2%             10.1%             13.9%             12.8%
utilization, floorplan check                   49.3%             48.1%             52.2%             50.8%
cells in the synthesized netlist               83,385            75,540            83,385            75,540
placed cells                                   103,985           94,608            105,912           96,027
cell area (um2)                                16,992            16,304            --                16,340
wire length (mm)                               1,178.5           1,119.1           1,154.2           1,092.9
=============================================  ================  ================  ================  ================

The base's worst hold, +5.1 ps, is a scan shift path from ``scan_in[4]`` at FF; the functional
worst is +7.4 ps. The second revision's clock tree is 9 ps shorter than the base's, as the die is.

Against the targets of 2.0: the power outside the SRAMs fell by 14.7% (base) and 14.9% (second),
the total is below 1.2's, setup, hold, IR drop and the SLVT share meet their aims, and the pins, order,
outline and ports are 1.2's in each outline. The clock insertion delay (250 and 241 ps against at most
240) and the hold buffers (about as many as in 1.2, against half) miss; both stand in
``signoff/pending`` with what limits them (``v2-01-implementation.rst``).

Release 1.0 run whole again
---------------------------

``whole-1.0`` and ``whole-1.0s`` are ``make signoff SIGNOFF_RELEASE=1.0`` on a clone of commit 4b23ce0
beside the locked limits, with the build folder of the rebuilt layouts, as two calls
(``OUTLINES=base``, ``OUTLINES=strip``) side by side: SIGNOFF PASS dddc-1.0-base (28 passed) and
dddc-1.0-strip (29 passed), setup +23.9 / +19.9 ps, hold +6.8 / +8.5 ps, IR 2.55% / 2.85%, 112.95 /
113.55 mW, the figures of ``release-1.0`` and ``release-1.0s``. Every project check passed but the
four-state check, which could not start: with ``ECO_SOURCES=.`` the rule that copies the 1.1 sources
became a rule for ``design.json`` itself, whose first step was ``rm -rf .`` (refused by ``rm``). The
rule is now left out when the sources are the frozen ones (``eco/rules.mk``), and ``make fourstate``
with the 1.0 sources then passed for both outlines (BENCH PASS, 600 cycles, 0 errors).

Release 1.1
-----------

``make signoff SIGNOFF_RELEASE=1.1`` was started for both outlines beside the 2.0 runs. Both first runs
ended without a verdict: the base's when the two calls copied the 1.1 sources at once (a race on
``build/eco/src``), the second revision's when the machine's memory ended its sign-off process while
three sign-offs ran. Both were started again once the 2.0 runs were done, each as its own call with
the sources copied: ``whole-1.1`` SIGNOFF PASS dddc-1.1-base (29 passed) and ``whole-1.1s`` SIGNOFF PASS
dddc-1.1-strip (29 passed), setup +22.5 / +22.5 ps, hold +7.5 / +8.5 ps, IR 2.55% / 2.85%, 112.96 /
113.56 mW, the figures of ``release-1.1r`` and ``release-1.1s``. The project's checks all passed in both
(floorplan and scan, four-state, scan shift, views, top-level reading, the ECO proof and its bad case,
and for the second revision the pin comparison, chain order and netlist equivalence with its bad case).
