Whole sign-off of release 2.0 with the read return mend
========================================================

``signoff-09`` (base) and ``signoff-09s`` (second revision) are ``make signoff OUTLINES=base`` and
``OUTLINES=strip`` (``SIGNOFF_ARGS='-j 4'``, side by side) on a clean clone of commit
0e56dff5386d8fb670fe6fe26dfc1c7109784475 beside the locked limits, with an empty build folder. Before
the two calls, ``make v2-final`` of each outline and ``make floorplan`` of each outline's 1.0 floorplan
(the pin reference) were run in the same clone to order the outlines' builds. The layout is a new one
from one netlist of the 2.0 sources: the read return mend (``v2-03-read-return.rst``), ``presetn``
bounded to one ``clk`` period, and the grid's supply pins cut back at the keep-out. The flow is that of
``signoff-08`` otherwise. The 2.0 DEFs are byte for byte those of the working build (sha256 base
6016c11b..., second revision 98007ce9...), on which ``make hold-buffers`` counted the hold buffers.

==================================================  ======================  ======================
Check                                               signoff-09              signoff-09s
==================================================  ======================  ======================
verdict                                             SIGNOFF PASS, 30        SIGNOFF PASS, 30
not applicable                                      antenna, levels,        the same
                                                    faults, record
frozen against the 1.0 floorplan of the outline     passed                  passed
floorplan and scan check                            passed                  passed
four-state check from the release of rst_n          passed, 0 errors        passed, 0 errors
scan shift through 32 chains                        passed                  passed
views check, top-level reading (tolerance 10 ps)    passed                  passed
synthesized netlist against the RTL of 2.0          EQUIVALENT              run with the base
the same proof on a netlist with one fault          NOT-EQUIVALENT          run with the base
pin comparison, chain order, netlist equivalence    reference               passed, each
netlist equivalence on a netlist with a fault       none                    refused
time of the call                                    69 min                  59 min
==================================================  ======================  ======================

The floorplan check read the routing layers of ``flow/2.0`` and found no pin shape in the keep-out.
The four-state check ran 860 cycles from the release of ``rst_n``, 259 of them closed. The views check
found no pin shape in the keep-out and 312 and 292 bump feed points, none inside it.

The bound on ``presetn`` is met with room: the worst path from the pin, to ``apb_pready``, has 810 ps
of slack in both outlines at SS against the 889 ps bound less the output's 4 ns budget added back; the
worst from ``rst_n``, to ``cmd_rd_credit``, has 122 ps (base) and 155 ps (second revision). The
``constrained`` check notes that both resets are timed by ``set_max_delay`` alone, with no port budget.

Against signoff-08
------------------

=============================================  ================  ================  ================  ================
Figure                                         signoff-08        signoff-09        signoff-08s       signoff-09s
=============================================  ================  ================  ================  ================
power at TT on the workload (mW)               105.50            105.78            105.68            105.76
of it outside the SRAMs (mW)                   40.61             40.87             40.79             40.86
clock network (tree, gates, register pins)     13.94             14.44             13.97             14.05
worst setup at SS (ps)                         +37.0             +29.6             +30.8             +33.0
worst hold at FF, both modes (ps)              +5.2              +9.1              +8.5              +9.1
clk insertion delay at SS, mean (ps)           230.2             233.4             223.1             232.3
clk insertion delay at FF, mean (ps)           153.9             155.8             148.5             154.5
pclk insertion delay at SS, mean (ps)          164.2             140.0             129.9             106.9
clk skew over the registers at SS (ps)         26.4              34.1              25.7              26.8
clk skew at the port registers at SS (ps)      16.4              22.4              17.4              16.2
static IR drop VDD / VSS (%)                   1.00 / 1.49       1.00 / 1.49       1.49 / 1.04       1.52 / 1.04
SLVT share (floorplan check)                   4.4%              3.0%              4.7%              4.2%
utilization, floorplan check                   47.8%             48.7%             50.6%             51.4%
cells in the synthesized netlist               75,540            77,988            75,540            77,988
placed cells                                   93,693            96,661            95,550            97,271
cell area (um2)                                16,124.5          16,628.7          16,268.7          16,675.4
wire length (mm)                               1,130.6           1,161.6           1,089.5           1,141.4
hold buffers (project's classes)               6,233             6,440             7,450             6,591
=============================================  ================  ================  ================  ================

The power split (``make power-split`` on each sign-off output), base and second revision: clock tree
7.08 and 6.71 mW in 1,137 and 1,076 buffers, clock gates 1.02 and 1.00 mW in 789 gates, register clock
pins 6.35 and 6.34 mW, registers 7.39 and 7.31 mW, combinational logic 18.06 and 18.40 mW, hold buffers
0.71 and 0.83 mW, leakage 0.27 mW each, SRAMs 64.90 and 64.89 mW (28.90 and 28.89 from their Liberty
and 36.00 stated by the specification). Against ``signoff-08`` the new netlist has 2,448 cells more at
synthesis, and the power outside the SRAMs is 0.26 and 0.07 mW higher.

Every target of 2.0 is still met but the hold buffers: the power outside the SRAMs is 15.0% and 16.0% below 1.2's (48.07 and 48.66 mW; at most 43.3 and 43.8),
the total is below 1.2's, the clock insertion delay is at most 240 ps, setup at least +20 ps, hold at
least +5 ps, the drop at most 2.5% per rail, and the SLVT share below 1.2's. The hold buffers, 6,440
and 6,591 against at most 3,163 and 4,035, stay in ``signoff/pending``.

Not run: release runs (``signoff run --release``), since the pending list holds the hold buffer row and
the row of the shipped releases' keep-out pins; the whole sign-off of releases 1.0 to 1.2 again.
