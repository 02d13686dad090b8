eco-02: IRQ_STATUS bit 4 as a metal-only ECO on the spares of release 1.1
==========================================================================

Release 1.2 sets ``IRQ_STATUS`` bit 4 on every entry that the full error log refuses, forwards it to
``irq_ce`` with ``irq_log_en`` as bit 3 is, and reads ``ID`` 0xDDDC0003 (interface specification,
section Registers). The reason for changing the frozen RTL is this revision of the specification. The
RTL of 1.2 is the RTL of 1.1 with ``eco/1.2/rtl.patch``, frozen at the commit that adds it, and the
change goes into the routed layouts of 1.1 in metal alone: every cell and filler of 1.1 stays where it
is, and the logic is built from the spare clusters that 1.1 placed.

Figures of the patch, the routes and the flow's timing come from the layouts that ``make signoff``
built in a clean clone of commit 59eae3d for the sign-off runs ``signoff-05`` (base) and
``signoff-05s`` (second revision), ``runs/signoff-05-whole.rst``. Earlier working runs (``eco-02`` and
``eco-02s``, on the 1.1 layouts rebuilt from a clean clone of 57afcf2) mapped the logic with a
script of the project's own and used 13 spares an outline; their figures are kept only where this
record says so.

The bench
---------

The directed case went into the registers run, since the bench already has the twelve runs that the
sign-off allows. The log is filled to exactly 128 entries by real error lines with no reads, and the
next error line is refused, counted in ``LOG_DROP_COUNT`` and sets bit 4. Bits 3 and 4 are then set
together and cleared in both orders with ``irq_ce`` checked between, ``irq_log_en`` and ``irq_ce_en``
are tried alone, and the run ends with a reset while bit 4 is set. To place a refusal in the cycle of
a clear, the bench starts each APB access at a ``pclk`` edge well inside a ``clk`` cycle, finds the
clear's cycle from a stream of refusals across a clear of ``LOG_DROP_COUNT`` (the clear wins over the
count of its own cycle), and places single refusals one cycle before, in and after the cycle of a
clear of bit 4. On the RTL of 1.1 with the new bench, the registers and ``reset_apb`` runs fail and the
other ten pass::

    register 0 reads dddc0002, expected dddc0003
    register c after the first refusal reads a, expected 1a
    refusal 0 cycles after the cycle of a clear of IRQ_STATUS bit 4: IRQ_STATUS reads 2

``make eco12-bench-bad`` repeats that run in CI. With the RTL patch every run passes, and the
four-state check passes with ``IRQ_STATUS`` reading 0 after reset. Eleven hand-made mutants of the new
logic (bit 4 never set, a clear that wins, a refusal lost in any write cycle, ``irq_ce`` blind to bit
4, bit 4 forwarded by ``irq_ce_en``, bit 4 not cleared by its own write, cleared by a write of bit 3,
the old ID, no reset, not readable, set by a full log rather than a refusal) all fail the registers
run; the two in which a clear wins fail only in the case that places the refusal in the cycle of the
clear.

================================  ==================  ==================
Figure                            1.1                 1.2
================================  ==================  ==================
mutants, all                      30 of 30            30 of 30
mutants, control                  19 of 20            19 of 20
line coverage                     97.4%               97.41%
branch coverage                   99.1%               99.13%
================================  ==================  ==================

Not reached by any run: a refusal after ``LOG_DROP_COUNT`` has saturated (it takes 2^32 refusals) and
a scrub line refused by the full log, which uses the same refusal signal.

The patch
---------

``eco/1.2/spare_patch.py`` compares the synthesized netlist of 1.1 (with its patch) and a synthesis of
the RTL of 1.2 by random simulation on 262,144 patterns. Three sinks differ in function, the D inputs
of ``irq_ce_level``, ``reg_rdata[0]`` (the ID) and ``reg_rdata[4]``, and one register is new,
``irq_status[4]``. Rather than copying each new cone, the script looks in each changed sink's old cone,
up to ten gates back, for an input pin whose gate reaches no other sink, at which the new function is
a function of the pin's old net and at most three other nets. The base's 1.1 layout gives the setup
slack of each candidate pin (``scripts/pin_slack.tcl``), and both outlines' layouts tell whether the
pin's net keeps to M1 to M4. The chosen points are committed in ``eco/1.2/patch_points.txt`` (``make
eco12-points``), so that the synthesized netlist and both outlines take one logical patch:

==========================  ============  ==============  ===========================================
Sink                        Point         Slack there     Patch
==========================  ============  ==============  ===========================================
``irq_ce_level``            eco_127/A3    658.5 ps        the old net or bit 4: INV, AO22
``reg_rdata[0]``            eco_209/D     244.2 ps        NAND2, INV
``reg_rdata[4]``            eco_373/C     285.2 ps        OAI21, INV
``irq_status[4]``           its D         new register    NOR2 x2, OAI21, INV, from the five nets that
                                                          cut its new cone, on every one of the 32 rows
==========================  ============  ==============  ===========================================

A first try rectified at the sinks themselves. ``reg_rdata[4]`` then came out at +2.1 ps in the flow's
report, against +108.7 ps through the same flop in 1.1, because the AO22 sat behind the read mux's
longest path; the points above leave the critical paths alone. A second try mapped the new register
from the random patterns alone and left eight rows of its table free. The equivalence checker found
the patched synthesized netlist different at ``irq_status[4]``, since those rows occur only on rare
address matches; the register's table is now computed gate by gate over the whole cut of its cone.

The logic maps onto the spare mix (NAND2, NOR2, INV, BUF, AOI21, OAI21, AO22) through the synthesis
tool's mapper with a library of those cells alone. Where a function is the old net or something else,
the old net enters an AO22 on both A pins, so it passes one gate. No function lacked a cell of the mix.
No old gate is left without a load, since every point's old net feeds its patch.

The new register is a spare scan flop, clocked from the leaf of the other ``IRQ_STATUS`` flops
(``clknet_leaf_123_clk`` in the base, ``clknet_leaf_214_clk`` in the second revision). It joins
``clk`` chain 21 between ``counter[0][5]`` and ``counter[0][4]`` in both outlines, which takes the
chain to 748 flops; that link adds the least wire among those whose shift net keeps to M1 to M4. Its
shift input comes through a spare buffer: without it the link from ``counter[0][5]``, on another clock
leaf, held by +4.4 ps at FF in the base (working try), against +8.2 ps for the worst hold path of 1.1.

Spares used, of 103 clusters in the base and 105 in the second revision (``doc/spares.rst``), each
outline on its own nearest clusters (``build/flow/VARIANT/8_0_patch.txt``):

==================  ==============================================  =========================================
Outline             Cluster: cells                                  Total
==================  ==============================================  =========================================
base                95: SDFHx1, BUFx2, AO22x1, NAND2x1, NOR2x1,     12 cells: 1 SDFHx1, 1 BUFx2, 4 INVx1,
                    OAI21x1, 2 INVx1; 49: OAI21x1, 2 INVx1;         1 NAND2x1, 2 NOR2x1, 2 OAI21x1, 1 AO22x1
                    41: NOR2x1
second revision     41: SDFHx1, BUFx2, NAND2x1, 2 NOR2x1, OAI21x1,  the same 12
                    2 INVx1; 47: OAI21x1, INVx1; 94: AO22x1, INVx1
==================  ==============================================  =========================================

The earlier working runs' own mapper gave ``irq_status[4]`` five gates (INV x3, OAI21, AOI21) and
used 13 spares an outline; the synthesis tool's mapper, with a library of the spare mix alone, gives
four.

The routes
----------

``flow/metal_eco.tcl`` makes the connections on the 1.1 layout. A net that loses a pin (the points'
old nets, the used clusters' tie-low nets, the chain net into ``counter[0][4]``) and each new net is
routed again whole; a net that only gains pins keeps its wires and gets stubs. The router would move
neighbours and clock trunks (``signoff help closing``, section ECOs), so ``flow/metal_eco_route.tcl``
works in a scratch design read from the patched DEF, in which every other net is special with its
shapes as special wires. The changed nets are routed with M4 as the top layer. The nets with stubs
whose old wires reach above M4 (the clock leaf and a ``scan_en`` net in the base) wait as special nets
and are completed afterwards with the flow's top layer, since the router routes anew any net that
has wire above its top layer. ``scripts/splice_routes.py`` then puts the routes into the patched DEF
and stops if the router drew or moved any wire above M4.

=====================================  =======================  =======================
Figure                                 base                     second revision
=====================================  =======================  =======================
nets routed again whole                19                       19
nets that gained stubs                 8                        8
old shapes of stub nets moved          17, on M2 to M4          2, on M2
stubs above M4                         none                     ``net16659``, on M5 and M6
layers changed                         M1 to M4, V1 to V3       M1 to M6, V1 to V5
router markers at the end              0                        0
=====================================  =======================  =======================

M1 to M4 change because pins are reached through V1 from M2 and the changed nets run on M2 to M4.
Three nets that gain stubs already run above M4 in the second revision (the clock leaf
``clknet_leaf_214_clk``, the ``scan_en`` net ``net568`` and ``net16659``, the OAI21's B input), two in
the base (``clknet_leaf_123_clk`` and ``net168``). The router routes anew any net that has wire above
its top layer, so these nets wait as special nets in the first pass (top layer M4) and get their stubs
in a second pass with the flow's top layer, M7. In the second revision the stub to ``net16659`` was
drawn on M5 and M6, which adds M5, M6, V4 and V5 to that outline's changed layers; no try was made to
force that stub below M5 (for example by joining it to the net's M2 to M4 wire alone). M7 to M9 do
not change in either outline, so M8 and M9 are untouched as required, and the sign-off's ``frozen``
check holds every layer that the change does not touch (``signoff/dddc_1.2.toml`` holds M5 to M9 and
V4 to V9 in the base; ``signoff/dddc_strip_1.2.toml`` holds M7 to M9 and V6 to V9).

Timing in the flow's final report, on extracted wires:

==========================  ===========  ===========  ===========  ===========
Figure (flow's report)      base 1.1     base 1.2     second 1.1   second 1.2
==========================  ===========  ===========  ===========  ===========
setup WNS at SS             +19.8 ps     +19.8 ps     +15.6 ps     +15.6 ps
hold WNS at FF              +8.2 ps      +8.2 ps      +9.2 ps      +9.2 ps
==========================  ===========  ===========  ===========  ===========

Proofs and checks
-----------------

In the ``make signoff`` of ``signoff-05`` and ``signoff-05s`` (a clean clone of 59eae3d), each
passed on both outlines: the patched synthesized netlist of 1.2 against the synthesis of the RTL of
1.2 (``make eco12-netlist-proof``, also in CI), each patched routed netlist against that synthesis
with the used spare flop under its register's name (``make eco12-proof``) and its bad case with the
patch's AO22 turned into an OA22 (``make eco12-proof-bad``), the scan shift through all 32 chains,
and for the second revision its patched routed netlist against the base's with its bad case, the pin
comparison and the chain order with the used spare flop under its register's name. Both whole
sign-offs passed, with the ``frozen`` check holding 1.1's cells, fillers, clock tree and untouched
layers (``runs/signoff-05-whole.rst``).
