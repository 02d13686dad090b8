Whole sign-off of release 2.0 with resized clock gates, and of release 1.2 again
===============================================================================

``signoff-07`` (base) and ``signoff-07s`` (second revision) are ``make signoff OUTLINES=base`` and
``OUTLINES=strip`` (``SIGNOFF_ARGS='-j 4'``) on a clean clone of commit
ece7a4708cdfc7d2a0eca3242cd5841c5ff5765b beside the locked limits, with an empty build folder and
home: the flow of ``signoff-06`` with every clock gate resized to ``ICGx5_ASAP7_75t_SL`` before the tree
(``v2-02-clock-gates.rst``). The make built releases 1.0 to 1.2 of both outlines, then 2.0, and ran the
whole sign-off of each outline with ``--record`` and the project's checks. A first pair of calls was
ended when the machine's disk filled (``No space left on device`` in the bench group and in the
equivalence proof of the base); the scratch folders of older runs were removed and both calls were
started again in the same clone, which rebuilt nothing: its 2.0 DEFs have the sha256 of the working
build's (base 03925ca7..., second revision 2ba7f266...).

=====================================================  ==================  ==================
Check                                                  signoff-07          signoff-07s
=====================================================  ==================  ==================
verdict                                                SIGNOFF PASS, 30    SIGNOFF PASS, 30
not applicable                                         antenna, levels, faults, record (a --record run)
floorplan and scan check                               passed              passed
four-state reset (600 cycles), scan shift (32 chains)  passed              passed
views, top-level reading (tolerance 10 ps)             passed              passed
synthesized netlist against the RTL of 1.2             EQUIVALENT          (run with the base)
the same proof on a netlist with one fault             NOT-EQUIVALENT      (run with the base)
pin comparison, chain order, netlist equivalence       (reference)         passed, each; bad case refused
time of the call                                       70 min              61 min
=====================================================  ==================  ==================

Figures
-------

From the sign-off's report of each run, the power split (``make power-split``), the clock tree (``make
clock-report``) and the floorplan check; the hold buffers are ``make hold-buffers`` on the working
build's layouts, whose DEFs are these runs' byte for byte.

=============================================  ================  ================  ================  ================
Figure                                         signoff-06        signoff-07        signoff-06s       signoff-07s
=============================================  ================  ================  ================  ================
power at TT on the workload (mW)               105.89            105.67            106.33            106.02
of it outside the SRAMs (mW)                   41.01             40.79             41.44             41.13
clock network (tree, gates, register pins)     14.30             13.94             14.34             13.97
of it clock buffers / gates / register pins    --                6.65 / 0.94 /     --                6.67 / 0.94 /
                                                                 6.35                                6.35
registers, combinational, hold buffers         7.39, 18.33,      7.41, 18.44,      7.26, 18.70,      7.27, 18.75,
                                               0.65              0.68              0.79              0.75
leakage, cells (mW)                            0.34              0.32              0.35              0.38
clk insertion delay at SS, mean (ps)           250               230.2             241               223.1
clk insertion delay at SS, min to max (ps)     --                220.1 to 246.5    --                214.8 to 240.4
clk insertion delay at FF, mean (ps)           164               153.9             161               148.5
clk skew over the registers at SS (ps)         21                26.4              27                25.7
clk skew at the port registers at SS (ps)      12                16.4              15                17.4
clock buffers, clk and pclk (SLVT BUFx12f)     1,682             1,047             1,521             946
cells from the root to a clk register          --                7 to 8            --                7 to 8
hold buffers (project's classes)               6,449             6,233             7,864             7,450
worst setup at SS (ps)                         +41.7             +40.7             +36.5             +37.7
worst hold at FF, both modes (ps)              +5.1              +5.2              +9.3              +8.5
static IR drop, worse rail (%)                 1.49              1.49              1.49              1.49
SLVT share (floorplan check)                   10.1%             10.7%             12.8%             15.4%
utilization (floorplan check)                  48.1%             47.8%             50.8%             50.6%
placed cells                                   94,608            93,693            96,027            95,550
cell area (um2)                                16,304            16,125            16,340            16,269
wire length (mm)                               1,119.1           1,130.6           1,092.9           1,089.5
=============================================  ================  ================  ================  ================

Against the targets of 2.0: the clock insertion delay now meets its aim in both outlines (230.2 and
223.1 ps against at most 240), and power, setup, hold, IR drop and the pins still meet theirs. The
second revision's SLVT share rose from 12.8% to 15.4%, above 1.2's 13.9%: its repairs took 2,170 more
design cells and 671 more repair buffers to SLVT while the SLVT clock buffers fell by 575. That is the
cause of the Vt recovery in ``v2-02-clock-gates.rst``, whose whole sign-off is ``signoff-08``. The hold
buffers stay about as many as in 1.2.

Release 1.2 run whole again
---------------------------

``whole-1.2`` and ``whole-1.2s`` are ``make signoff SIGNOFF_RELEASE=1.2 OUTLINES=base`` and
``OUTLINES=strip`` in the clone of ``signoff-06`` (commit b1c57f0, brought to 7f8091d, which changes
documents and records only), with its build folder, which held 1.2's layouts of both outlines.

* ``whole-1.2`` (base): SIGNOFF PASS dddc-1.2-base, 30 passed, not applicable antenna, levels, faults
  and record; every project check of the release passed (floorplan and scan, four-state, scan shift,
  views, top-level reading, the 1.2 patch proof and its bad case). 69 min.
* ``whole-1.2s`` (second revision): not completed. Its first call ran the project checks, which passed
  but for the netlist equivalence against the base and its bad case: they read the base's named netlist
  before the base's call had written it, and passed when run again after it. Its sign-off was ended
  twice by the machine's memory, each time while three sign-offs ran at once (a partial run of the
  working build beside it the first time, the two calls of ``signoff-07`` the second). In the second run
  every group up to and including gatesim passed (lock, rebuilt, size, placement, structure, grid,
  design, crossings, frozen, lvs, equiv, coverage, bench, power, macros, rtl, ir, routing,
  parasitics, electrical, slack, corners, gatesim); drc, record and the verdict were not reached. It
  stays open.

One finding: ``make signoff SIGNOFF_RELEASE=1.2`` writes 1.2's layout pictures over the committed
pictures of 2.0 (``doc/images``, ``runs/images``), because each release writes to the same paths; the
clone's copies were restored from git.
