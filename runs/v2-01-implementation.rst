Release 2.0: implementation runs
================================

Release 2.0 lays out the RTL of release 1.2 anew in both outlines (``flow/2.0/``), to recover the
power, clock insertion delay, hold buffers and IR-drop margin that ``power-01`` measured on 1.2. Every
run below is the base outline built by ``make v2-final`` in the working checkout, judged with
``make hold-buffers`` and, where named, the sign-off's power group (``--only power``, runs ``v2try1``,
``v2a4``, ``v2a7``). The tree figures are the tree builder's own estimates at the slow corner, which read 10 to
20 ps above the sign-off's mean insertion delay (1.2 base: 302 to 319 against 292; 2.0 base: 250 to
271 against 250).

Clock gating in synthesis
-------------------------

``power-01`` put 20.3 mW of the 48.1 mW outside the SRAMs in the clock network, 11.6 mW of it at the
register clock pins, and most of the 7,735 registers on the ungated tree were enable registers with a
multiplexer in front. Synthesis now turns register enables of four bits or more into clock gates
(``tools/synth_gated.tcl``, the cell ``ICGx2_ASAP7_75t_L``), and the floorplan joins their shift enables
to ``scan_en`` as the design's own gates have them (``flow/2.0/scan_swap.tcl``). The first such layout
(``a1``, with the tree and margins of 1.0) read 41.3 mW outside the SRAMs against 48.1, but 9,658 hold
buffers against 6,326. The input registers had lost their enable multiplexer, whose delay had held their
data after the clock: ``u_write_buffer.east_data[4]`` took ``fab_wr_data[4]`` straight on its D pin. From
``a4`` on, synthesis leaves the input register banks ungated (``CLOCK_GATE_EXCEPT``): 509 gates on 5,210
bits, 75,549 cells against 83,474 for 1.2's RTL synthesized without gates.

Clock tree
----------

Trees were compared on one placement at the clock tree stage (``hold ends`` counts the ends under 5 ps
of hold before repair):

=====================================  =================  =======  =====  ==========
Tree                                   latency (ps)       buffers  gates  hold ends
=====================================  =================  =======  =====  ==========
LVT BUFx12f, as 1.0                    303 to 322         1,837    794    8,330
LVT, gate copies of any size           279 to 297         1,890    2,111  6,127
SLVT BUFx12f, gate copies              252 to 272         1,480    1,951  5,399
SLVT, gate copies, skew limit 15 ps    272 to 290         1,556    1,923  5,903
LVT, copies of ICGx1 and ICGx2 only    313 to 329         2,932    1,902  7,693
SLVT, copies of ICGx1 and ICGx2 only   250 to 268         1,823    3,826  4,558
**SLVT BUFx12f, no copies**            **250 to 271**     1,682    754    4,951
=====================================  =================  =======  =====  ==========

Copies of the clock gates beside their registers shortened the tree and cut hold ends, but cost power:
``a4``, with copies, read 45.1 mW outside the SRAMs (``v2a4``), 4 mW more than without them, from 1,873
gates (1.9 mW) and their buffers (10.5 mW in the tree against 7.6). The tree of 2.0 is therefore SLVT
BUFx12f from the root to the leaves without copies (``CLOCK_TREE_BUFFER``).

Hold buffers
------------

=====  ==========================================  =====  =====  =====  =====  ======
Run    Change                                      port   data   scan   sram   all
=====  ==========================================  =====  =====  =====  =====  ======
1.2    release 1.2 (``power-01``)                  2,031  2,390  1,370  535    6,326
a1     gated synthesis, tree and margins of 1.0    2,784  3,719  1,934  1,153  9,658
a2     SLVT tree, gate copies, delay cells in      1,937  3,206  1,585  154    6,882
       every stage, margins 0 / 5 / 3 / 2 ps
a3     margins -10 / 3 / 0 / 4 ps                  1,827  3,014  1,715  177    6,733
a4     input registers left ungated                1,555  3,024  1,819  195    6,594
a5     a4 with input registers clocked one         1,633  3,025  1,803  196    6,659
       buffer early (108 moved, window 25 ps)
a7     SLVT tree without copies, margins of a3     2,963  1,696  1,558  232    6,449
a8     a7 with every input register clocked        --     --     --     --     7,292
       early (1,094 moved, window 38 ps)
=====  ==========================================  =====  =====  =====  =====  ======

The margins are the hold repair's aims at the tree, scan-shift, global-route and routed stages. ``a8``
moved every input register one buffer up the tree, within the 44.45 ps that the sign-off's ``clocks``
check allows around the mean arrival. The ports needed less padding, but the registers that those
registers drive now saw their data earlier, the tree stage alone added 2,204 hold buffers, and setup
fell to +5.7 ps on the router's extraction; the step was taken out again.

None of these reached half of 1.2's count. With the gates, the registers of one pipeline (the
correction's hold stages, ``u_correct.g_hold``) hang behind several gates whose branches part high in
the tree, and a shift from one stage to the next sees the skew and the derate of both branches: one
such path read 35 ps of skew at FF. The port class follows from the minimum input delay of 0 against the
register at the mean arrival, which these layouts do not change. The hold buffers are 0.65 mW of the
41.0 mW outside the SRAMs (``v2a7``).

Grid
----

The grid of 1.2 fed each 16 um bump pad from one M9 strap of its rail, or from none within the pad,
and M8 and M9 (1.6 um straps every 21.6 um) carried about 7 of the 10 mV of drop on each rail. The grid
of 2.0 (``flow/2.0/pdn.tcl``) puts a 2 um M9 strap of each rail every 10 um under the bump columns, so
that every pad covers two straps of its rail, and 2 um M8 straps every 10.8 um; M1 to M7 are as before.
With 1.2's netlist and power the drop fell from 2.07% / 2.55% to 1.00% / 1.49% (base) and from
2.85% / 2.85% to 1.49% / 1.06% (second outline), with no overflow or router marker added. The bump map
of each outline follows from its straps by the same rule (``signoff/outline_base_2.0.toml``,
``signoff/outline_strip_2.0.toml``).

Other changes
-------------

* Spare cells: the clusters of 1.1 (the same mix) are placed after the first legal placement
  (``flow/2.0/spares.tcl``) and held: 102 clusters in the base and 104 in the second revision, every
  cell of that stage within 19.3 um and 18.7 um of one (``flow/2.0/spare_reach.tcl``). The cells that
  the tree and the repairs add later were not measured against them.
* Every buffer at an input port is held after placement: setup repair after the tree had turned the
  buffer of ``scan_in[29]`` into an inverter, which the ECO stage's port check refused.

Result of the working build (``a7``, base)
------------------------------------------

========================================  ==============  ============
Figure                                    1.2             2.0 (a7)
========================================  ==============  ============
power at TT, total / outside the SRAMs    112.96 / 48.07  105.89 / 41.01 mW
clock network / of it register pins       20.29 / 11.59   14.30 / 6.35 mW
hold buffers                              6,326           6,449
setup / hold, router's extraction         +20.1 / +7.8    +34.7 / +7.1 ps
IR drop VDD / VSS                         2.08% / 2.55%   1.00% / 1.49%
utilization / SLVT share                  49.3% / 14.2%   48.1% / 10.1%
========================================  ==============  ============

The sign-off's figures of 2.0 are those of the whole runs (``runs/signoff-06-whole.rst``).
