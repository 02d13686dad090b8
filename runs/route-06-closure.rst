Closure of both outlines from one netlist
=========================================

The layouts ``route-05`` and ``route-06`` and their second-revision twins were built from the RTL
of commit b74456c, whose change after the freeze is described in the specification's review
table, section Change after the freeze. The reason for the change was the write throughput goal of
``signoff-01`` (999 DFI writes per 1,000 cycles against at least 1,000). The bench's directed case
for the cause, ten stale lines beside a fabric write offered in every cycle, failed on the frozen
RTL (``fab_wr_ready low in 12 cycles, 4 write-backs stored``) and passes on the new one (2 and 2).
The workload now writes 1,000 lines per 1,000 cycles on DFI and accepts 763 from the fabric
(745 before).

Synthesis gave 83,265 cells and 23,247 flops (86 fewer than before, from the solver's removed
early flag), in 14 seconds. Both outlines start from that one netlist, sha256
``1fa7edc1918b66944df7155757b61952f9828600467eea2ca2580d44b123f293``.

Chains and the second outline
-----------------------------

The 31 chains of ``clk`` now differ by one flop at most (746 or 747), and the floorplan check
derives the longest allowed length from the flop count (747 for 23,151 flops) in place of the fixed
750. The ``pclk`` chain holds 92 flops. The second outline is stitched in the base's order, read
from the base's clock-tree stage, and keeps it through its own tree, so that both outlines shift
the same patterns. ``make chain-order`` compares the two chain files, and the routed netlists of
the two outlines are proved equal register by register with ``scan_en`` low in 4 seconds
(``make netlist-equivalence``; the same proof refuses a netlist with one AND2 turned into an OR2).
The chains of ``route-04s``, stitched from the strip's own placement, differed from the base's in
22,094 of 23,243 scan predecessors.

The sign-off's ``frozen`` check holds the second outline's ports and pin order to the base's final
DEF. Its ``logic`` item was tried against the base's routed netlist and failed with 12,471 changes
on ``route-05s``: the router's timing repair rebuilds logic cones (2,005 rebuilt cells in the base
and 2,849 in the strip), which that item does not allow. The netlist equivalence above stands in for
it.

Hold buffers
------------

``make hold-buffers`` classes each hold buffer by the endpoint that it pads. On ``route-04`` the
8,733 buffers were 3,627 on input-port paths, 2,552 on register-to-register data, 1,310 on SRAM
inputs and 1,244 on scan shift. The port class follows from the constraints (input delay 0 at
minimum against the registers' mean arrival, with 5% OCV), not from the layout. The SRAM class had
its cause in the clock tree: the separate buffer that fed each SRAM's clock put it 3 to 28 ps
after the registers, and the fakeram inputs need 50 ps of hold. Left on the tree, the SRAMs arrive
within -2 to +20 ps of the registers' mean. The tree stage's hold repair may now also use delay
cells.

==============================  ===============  ===============  ==============
Figure                          ``route-05``     ``route-06``     ``route-06s``
==============================  ===============  ===============  ==============
hold buffers                    8,624            6,323            7,559
of them on SRAM inputs          1,031            535              455
of them on scan shift           1,332            1,370            2,343
hold buffer area (um2)          709              460              542
cells without fill and taps     104,762          102,622          104,137
setup, router's extraction      +18.9 ps         +20.3 ps         +27.2 ps
hold, router's extraction       +7.4 ps          +5.9 ps          +5.5 ps
setup, sign-off (slack check)   +15.8 ps         +23.9 ps         not run
hold, sign-off (slack check)    +7.4 ps          +5.0 ps          not run
==============================  ===============  ===============  ==============

The sign-off rows of ``route-05`` and ``route-06`` are ``--only slack,electrical,clocks`` runs
(both passed, 35 and 36 minutes, most of it in ``clocks``). The second outline keeps the base's
chain order, which costs it more scan shift buffers than its own order would. The last hold repair,
at global route, still pads data ends that meet hold narrowly; a smaller margin there was not tried.

Supply pins and bumps
---------------------

The M8 straps now stop at the core, so no supply pin lies on the west or east edge, whose pins both
outlines share. Each outline's bump map is derived from its die and its M9 straps by
``scripts/bump_sources.py``: columns 50 um apart shared by both rails, rows alternating 25 um apart,
an even number of rows so that both rails get the same count (30 each in the base, 25 in the second
outline).

===============  ==========  =========  =========  =======================
Layout           Bump map    VDD        VSS        Run
===============  ==========  =========  =========  =======================
base route-04    former      1.39%      2.81%      signoff-01
base route-04    derived     2.00%      2.54%      ``--only power,ir``
base route-05    derived     2.05%      2.56%      ``--only power,ir``
strip route-05s  former      3.13%      2.87%      ``--only power,ir``, fails
strip route-05s  derived     2.86%      2.86%      ``--only power,ir``
===============  ==========  =========  =========  =======================

The second outline keeps only 0.14 points on each rail. At 261.25 um each rail's nearest row is
about 43 um from one edge, where the error log (VDD) and the read return's south macro (VSS) draw.
Two extra M9 strap sets of the grid land nowhere today: the pair beside the read return clashes with
the core straps, and the set over the write buffer keeps only its VSS straps. Moving them into the
gaps would feed both corners. That change was not made or run.
