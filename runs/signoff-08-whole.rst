Whole sign-off of release 2.0 with resized clock gates and Vt recovery
======================================================================

``signoff-08`` (base) and ``signoff-08s`` (second revision) are ``make signoff OUTLINES=base`` and
``OUTLINES=strip`` (``SIGNOFF_ARGS='-j 4'``, side by side, the second started once the base's 2.0 chains
existed) on a clean clone of commit 77e42d39379c65d9c6f4152d667390cbf56454eb beside the locked limits,
with an empty build folder and home. The flow is that of ``signoff-07`` with the Vt recovery of the
final stage (``v2-02-clock-gates.rst``). The make built releases 1.0 to 1.2 of both outlines, then
2.0, and ran the whole sign-off of each outline with ``--record`` and the project's checks. The 2.0
DEFs are byte for byte those of the working build (sha256 base 5f7d978d..., second revision
6f9c1845...), on which ``make hold-buffers`` counted the hold buffers.

=====================================================  ==================  ==================
Check                                                  signoff-08          signoff-08s
=====================================================  ==================  ==================
verdict                                                SIGNOFF PASS, 30    SIGNOFF PASS, 30
not applicable                                         antenna, levels, faults, record (a --record run)
frozen against 1.2's layout of the outline             pins, pin order, outline, ports: passed
floorplan and scan check                               passed              passed
four-state reset (600 cycles), scan shift (32 chains)  passed              passed
views, top-level reading (tolerance 10 ps)             passed              passed
synthesized netlist against the RTL of 1.2             EQUIVALENT          (run with the base)
the same proof on a netlist with one fault             NOT-EQUIVALENT      (run with the base)
pin comparison, chain order, netlist equivalence       (reference)         passed, each; bad case refused
time of the call                                       68 min              58 min
=====================================================  ==================  ==================

Release 1.2 against release 2.0
-------------------------------

Figures of 1.2 are from ``signoff-05``, ``signoff-05s``, ``power-01`` and ``power-01s``; those of 2.0 from
``signoff-08`` and ``signoff-08s``, with the power split (``make power-split``) and the clock tree
(``make clock-report``) on their sign-off outputs, the floorplan check of their make, and the hold
buffers (``make hold-buffers``) on the same layouts.

=============================================  ================  ================  ================  ================
Figure                                         1.2 base          2.0 base          1.2 second        2.0 second
=============================================  ================  ================  ================  ================
power at TT on the workload (mW)               112.96            105.50            113.56            105.68
of it outside the SRAMs (mW)                   48.07             40.61 (-15.5%)    48.66             40.79 (-16.2%)
clock network (tree, gates, register pins)     20.29             13.94             20.10             13.97
of it clock buffers / gates / register pins    --                6.65 / 0.94 /     --                6.67 / 0.94 /
                                                                 6.35                                6.35
registers, less the clock pin                  8.04              7.41              7.90              7.27
combinational logic                            18.48             18.32             19.15             18.53
hold buffers (mW)                              0.94              0.68              1.20              0.75
leakage, cells (mW)                            0.32              0.27              0.32              0.27
clk insertion delay at SS, mean (ps)           292               230.2             323               223.1
clk insertion delay at SS, min to max (ps)     283.9 to 306.9    220.1 to 246.5    --                214.8 to 240.4
clk insertion delay at FF, mean (ps)           179               153.9             197               148.5
clk skew over the registers at SS (ps)         23                26.4              17                25.7
clk skew at the port registers at SS (ps)      14                16.4              8                 17.4
clock buffers, clk and pclk                    1,465 LVT         1,047 SLVT        1,426 LVT         946 SLVT
cells from the root to a clk register          8 to 10           7 to 8            --                7 to 8
clock gates                                    245 ICGx1 LVT     754 ICGx5 SLVT    245               754 ICGx5 SLVT
registers on the ungated tree                  7,735             2,602             7,735             2,602
hold buffers (project's classes)               6,326             6,233             8,070             7,450
of them port / data / scan / SRAM / other      2,031 / 2,390 /   2,842 / 1,671 /   2,539 / 2,793 /   3,000 / 2,609 /
                                               1,370 / 535       1,300 / 357 / 63  2,260 / 478       1,553 / 288 / 0
worst setup at SS (ps)                         +25.1             +37.0             +20.7             +30.8
worst hold at FF, both modes (ps)              +7.5              +5.2              +8.5              +8.5
static IR drop VDD / VSS (%)                   2.08 / 2.55       1.00 / 1.49       2.85 / 2.85       1.49 / 1.04
SLVT share (floorplan check)                   14.2%             4.4%              13.9%             4.7%
utilization, floorplan check                   49.3%             47.8%             52.2%             50.6%
cells in the synthesized netlist               83,385            75,540            83,385            75,540
placed cells                                   103,985           93,693            105,912           95,550
cell area (um2)                                16,992            16,125            --                16,269
wire length (mm)                               1,178.5           1,130.6           1,154.2           1,089.5
=============================================  ================  ================  ================  ================

Against the targets of 2.0, in both outlines: the power outside the SRAMs fell by 15.5% and 16.2%
(at most 43.3 and 43.8 mW), the total is below 1.2's, the clock insertion delay is at most 240 ps and
the ``clocks`` check passes, setup is at least +20 ps, hold at least +5 ps, the drop at most 2.5% on
each rail, the SLVT share below 1.2's, and the pins, order, outline and ports are 1.2's. The hold
buffers, about as many as in 1.2 against at most half, stay missed and listed in ``signoff/pending``
(``v2-01-implementation.rst``, ``v2-02-clock-gates.rst``). The base's worst hold, +5.2 ps at FF, is in
both modes; the Vt recovery took the second revision's setup from +37.7 (``signoff-07s``) to +30.8 ps
and the base's from +40.7 to +37.0 ps, and left hold unchanged.

No release run of 2.0 has been made yet: ``signoff run --release`` on both configurations, the record
of those runs and the tag ``v2.0`` are open.
