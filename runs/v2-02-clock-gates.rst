Release 2.0: clock gates resized for the tree
=============================================

``signoff-06`` left the clock insertion delay of 2.0 at 249.9 ps (base) and 241.0 ps (second
revision) at SS, against the target of at most 240 ps (``v2-01-implementation.rst``). This record is
the fourth attempt at it, and the one that met it.

Cause
-----

The worst clock paths of the ``signoff-06`` base layout, read with ``report_checks -format
full_clock_expanded`` on its routed database at SS, run through eight or nine SLVT ``BUFx12f`` stages.
20,562 of the 23,164 registers sit behind one of the 754 clock gates, and every gate was an LVT cell of
size 1 (the design's own gates) or 2 (those of synthesis). A gate of 548 registers
(``u_correct.g_hold[4]``) took 26 ps and drove three more buffer levels below it; a gate that drives its
registers itself (``u_read_return.clockgate$_57``) took 35 ps. The tree builder then balanced the
ungated registers to those branches with extra buffers (``clkbuf_leaf_0_clk`` driving
``clkbuf_leaf_6_clk`` on the way to ``u_tracker.request_addr[0]``). The gates were the slow, weak stage
of the tree behind which most registers sit.

Trials on one placement
-----------------------

Each row is ``make clock-tree-trial`` (``tools/clock_tree_trial.tcl``, two threads) on the base's 2.0
placement, which this change does not alter: the tree builder's own latency line, the clock buffers
of both clocks, and the mean clk arrival over the registers at the slow and the fast corner on
placement estimates. ``SL:x5`` means every clock gate resized to ``ICGx5_ASAP7_75t_SL`` before the tree.

===========  ============================  =================  =====  ============  ===========
Trial        Change against signoff-06     builder (ps)       skew   buffers       mean SS/FF
===========  ============================  =================  =====  ============  ===========
t0           none                          249.5 to 270.5     21.0   1,682         253.4/166.8
t_bufs       BUFx12f, x16f and x24         244.0 to 271.1     27.1   1,634         250.9/165.3
t_sl         gates SLVT, own sizes         239.5 to 263.9     24.4   1,602         242.3/161.2
t_sl_lr08    t_sl, -load_ratio 0.8         235.2 to 255.0     19.8   1,476         238.2/158.6
t_sl_sk40    t_sl, skew limit 40 ps        223.9 to 261.9     37.9   1,621         236.9/159.2
t_sl_x2      gates SL:x2                   240.0 to 257.0     17.1   1,656         238.9/158.3
t_sl_x3      gates SL:x3                   226.7 to 256.8     30.1   1,207         236.7/157.5
t_sl_x4      gates SL:x4                   228.6 to 253.6     24.9   1,113         235.9/158.3
**t_sl_x5**  **gates SL:x5**               **232.8 to 251.2** 18.4   **1,047**     **234.3/156.8**
t_l_x5       gates L:x5                    245.1 to 270.0     24.9   1,117         249.4/166.1
===========  ============================  =================  =====  ============  ===========

The gate's Vt gave most of the latency (``t_l_x5`` against ``t_sl_x5``) and its size most of the
buffers: a gate of size 5 drives its branch with fewer levels below it, and ``t_sl_x5`` has the fewest
buffers, the least latency and the least skew of the trials. A larger skew limit or slew aim bought
latency with skew or with slower edges at the registers (``t_sl_sk40``, ``t_sl_lr08``: 43.8 ps at a
register against 40.1), which the hold and ``clocks`` figures pay for. The cell costs little: in the
platform's Liberty at TT ``ICGx5_ASAP7_75t_SL`` has the clock pin capacitance of ``ICGx2_ASAP7_75t_L``
within 4%, 0.32 against 0.28 um2, and about 0.55 fJ more internal energy for each output edge; the 635
buffers fewer are each a ``BUFx12f`` on the clock.

The flow (``flow/2.0/cts.tcl``) now resizes every clock gate, the design's own and those of synthesis,
to ``CLOCK_GATE_TREE`` (``ICGx5_ASAP7_75t_SL``) and legalises before the tree is built; synthesis and its
netlist are unchanged.

Working builds
--------------

``v2b1`` (base) and ``v2b1s`` (second revision) are ``make v2-final`` in the working checkout with this
change, the rest of the 2.0 flow as in ``signoff-06``. Figures are the flow's own (the mean clk arrival
on the flow's routed extraction, read as in the trials) and ``make hold-buffers``; the sign-off's are in
``signoff-07-whole.rst``.

=========================================  ==============  ==============  ==============  ==============
Figure                                     signoff-06      v2b1            signoff-06s     v2b1s
=========================================  ==============  ==============  ==============  ==============
tree builder's latency (ps)                249.5 to 270.5  232.8 to 251.2  --              219.3 to 250.4
clock buffers made by the builder, clk     1,658           1,030           --              --
mean clk arrival SS / FF, routed (ps)      248.5 / 162.8   229.4 / 152.7   240.1 / 159.9   221.8 / 147.2
hold buffers                               6,449           6,233           7,864           7,450
of them port / data / scan / SRAM / other  2,963 / 1,696 / 2,842 / 1,671 / 3,395 / 2,189 / 3,000 / 2,609 /
                                           1,558 / 232 / 0 1,300 / 357 /   1,912 / 368 / 0 1,553 / 288 / 0
                                                           63
setup / hold at the last stage, flow (ps)  +34.7 / +7.1    +29.7 / +8.7    --              +35.3 / +9.1
=========================================  ==============  ==============  ==============  ==============

A partial sign-off of ``v2b1`` (``--only`` placement, electrical, slack, power, ir) passed placement,
electrical, slack and power and was ended before the drop analysis, because it made three sign-offs at
once on the machine's memory; its worst hold was +5.2 ps at FF in both modes. The whole sign-off of this
flow is ``signoff-07`` and ``signoff-07s``.

Hold buffers
------------

The resized gates took 216 and 414 hold buffers off, far from half of 1.2's count. The port class
(2,842 and 3,000) follows from the minimum input delay of 0 against the register at the mean arrival,
which no tree changes, and the data and shift classes from registers behind different gates; the
target stays missed and listed in ``signoff/pending``.

Vt recovery after route
-----------------------

``signoff-07`` and ``signoff-07s`` (``signoff-07-whole.rst``) met the insertion delay with this tree
(230.2 and 223.1 ps), but the second revision's SLVT share rose from 12.8% to 15.4%, above 1.2's 13.9%.
The DEF of ``v2b1s`` held 14,668 SLVT cells besides fill, against 12,336 in ``signoff-06s``: 2,170 more
design cells and 671 more repair buffers, and 575 fewer clock buffers. Those were the repairs' choices
on the way to +35 ps of setup, more slack than the target of +20 ps asks for.

The final stage of the 2.0 flow (``flow/2.0/final.tcl``, ``flow/2.0/vt_recover.tcl``) now extracts the
routed wires and takes every SLVT cell of the data paths whose worst setup slack at the slow corner is
above ``VT_RECOVERY_KEEP`` (30 ps) to its LVT twin, from the largest slack down; a cell whose own worst
slack falls under 30 ps after its swap goes back, so that every path through a swapped cell keeps
30 ps. The twins have the same layout in the platform's LEFs (all 212 cells compared), so no wire
changes. Clock cells, registers, held cells (port buffers and spares) and fill are left out. A first
try with a swap of whole slack bands at once (every cell above 100 ps) took the worst slack from +35.3
to -23.0 ps, since a path's slack is shared by all its cells, and was dropped for the cell-by-cell pass.

On the working build (``v2b2``, ``v2b2s``: ``make v2-final`` with this stage; the flow's own figures and
the floorplan check):

=============================================  ==============  ==============
Figure                                         v2b2            v2b2s
=============================================  ==============  ==============
SLVT cells above 30 ps, to LVT, kept SLVT      7,030, 5,889,   11,769, 10,198,
                                               1,141           1,571
worst setup before / after, flow (ps)          +29.9 / +29.6   +35.5 / +29.2
worst hold, flow (ps)                          +8.7            +9.1
SLVT share (floorplan check)                   4.4%            4.7%
=============================================  ==============  ==============

The whole sign-off of the flow with both changes is ``signoff-08`` and ``signoff-08s``.
