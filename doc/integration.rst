======================
dddc integration notes
======================

``dddc`` is the double-device data correction codec of one lockstepped pair of 72-bit DDR4
channels, one flat ASAP7 block with nine SRAM macros that runs at 1.125 GHz. The chip carries
four instances. Each is placed with its PHY to the west, the fabric to the east and the memory
scheduler to the north, and its APB, interrupt, clock, reset and test pins face south.
Everything that can be seen at the ports is specified in the interface specification, and
the floorplan is derived in the specification (dddc double-device data correction codec),
section Floorplan. These notes give what the top needs to place, connect, time and power the
block.


Outlines
========

The block is delivered in two outlines, the base outline of width to height 4 to 5 and a second
revision with a lower north edge. Both are laid out from one synthesized netlist, so they have the
same registers and the same 32 scan chains in the same order. Only the floorplan, placement,
clock tree and routing are done again for the second revision, and its routed netlist differs
from the base's in clock tree, hold and repair buffers and in cell sizes.

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - Item
     - Base outline
     - Second revision
   * - die
     - 220 x 275 um
     - 220 x 261.25 um
   * - die area
     - 60,500 um2
     - 57,475 um2
   * - north edge
     - y = 275 um
     - y = 261.25 um, 13.75 um (5% of the height) lower
   * - keep-out
     - 36.67 um square at the south-west corner
     - the same
   * - build
     - ``VARIANT=base``
     - ``VARIANT=strip``

The second revision exists because the scheduler to the north grew. Its new floorplan awaits
approval at the top, so both outlines ship, and the top uses one of them. Origins are the
south-west corner of the die in both, and every position below is in um from it.


Pins
====

The block has 2,570 signal pins. Every switching pin has a buffer behind it, and every output
comes from a register. Along each span the pins alternate between the edge's two layers.

.. list-table::
   :header-rows: 1
   :widths: 10 36 26 12 16

   * - Edge
     - Ports, in order along the edge
     - Span (um)
     - Layers
     - Pins
   * - west
     - ``dfi_rddata`` and ``dfi_wrdata`` by device, ``dfi_rddata_valid`` and
       ``dfi_wrdata_en`` after device 17
     - y 38.988 to 259.024
     - M4, M6
     - 1,154
   * - east
     - ``fab_rd_data``, ``fab_rd_status``, ``fab_rd_tag``, ``fab_rd_addr``,
       ``fab_rd_valid``, ``fab_rd_ready``
     - y 1.980 to 130.000
     - M4, M6
     - 558
   * - east
     - ``fab_wr_data``, ``fab_wr_tag``, ``fab_wr_addr``, ``fab_wr_valid``,
       ``fab_wr_ready``
     - y 131.004 to 259.024
     - M4, M6
     - 556
   * - north
     - ``cmd_rd_*``, ``cmd_wr_*``, ``cmd_wq_*``, ``cmd_scrub_*``
     - x 170.220 to 217.980
     - M5, M7
     - 149
   * - south
     - ``scan_in``, ``apb_*``, ``irq_ce``, ``irq_ue``, ``pclk``, ``presetn``, ``clk``,
       ``rst_n``, ``scan_en``, ``test_mode``, ``scan_out``
     - x 38.988 to 159.996
     - M5, M7
     - 153

West and east edges run from south to north, and north and south edges from west to east.
The DFI pins follow the PHY's byte-lane order with device 0 at the south, 32 pins a device,
and bit ``j`` of device ``d`` in beat ``b`` is bit ``144*b + 4*d + j`` of either bus. The
position, layer and bit of every pin are listed in the generated document dddc pin tables,
one section for each edge.

The two outlines keep these rules.

* West, east and south pins have identical positions, layers and shapes in both.
* North pins have the same x, layer, shape and order in both, and lie 13.75 um lower in the
  second revision, on its north edge.
* No west or east pin lies above y = 261.25 um in either outline, so the stretch of those edges
  that the second revision gives up carries no pins in the base outline either. The highest
  pins end at y = 259.024 um.
* No pin shape, signal or supply, lies in the keep-out on any layer.

``scripts/compare_pins.py`` checks every rule on the final layouts of the two outlines, and
``make pin-compare`` runs it. ``make signoff`` runs it with the sign-off of the second
revision, and CI runs it on the floorplans of both outlines.


Supply and bumps
================

The block has one supply, ``VDD`` and ``VSS``. M8 and M9 carry supply only. The grid of release
2.0 has followpin rails on M1 and M2, straps on M5 and M6 and a mesh on M7, M8 and M9. The M9 straps
are 2 um wide, one of each rail every 10 um, placed under the bump columns so that every bump pad
covers two straps of its rail; the M8 straps are 2 um wide, one of each rail every 10.8 um. The M9
straps run the full height of the die, and the M8 straps stop at the core boundary, so no supply shape
lies on the west or east edge. The supply pins of the abstract lie over the M8 and M9 straps of each
rail along their whole length, so the top can join the block anywhere along them. Where a strap crosses
the keep-out, its pin stops at the edge of the square, and no supply pin lies inside it.
Releases 1.0 to 1.2 had 1.6 um M8 and M9 straps every 21.6 um with extra straps over the SRAM
clusters; their abstracts stay under ``views/1.2/``.

The IR analysis assumes flip-chip bumps over the block.

* Each rail has bumps 50 um apart in x and in y.
* The two rails share the columns, and their rows alternate 25 um apart.
* Each bump is a 16 um pad over the M9 straps. It feeds every M9 strap of its rail whose centre
  lies under the pad, or the nearest one where none does, at the pad's centre and 7 um north
  and south of it.
* No feed point lies in the keep-out. A pad over it feeds only its points outside the square,
  and a pad with none there feeds nothing.

The bump map of each outline is derived from that outline, its die size and its M9 straps, by
``scripts/bump_sources.py``, and stands as ``power.sources`` in the outline's sign-off
configuration. The top must put its bumps where that map has them, or the IR analysis is
repeated with the chip's own map.

The SRAM power used is 5 mW for each of the six 64x256 macros and 2 mW for each of the three
others (256x32, 256x128 and 128x64), 36 mW in all. The figures stand in the table
``power.macro_mw`` of the specification's limits for each outline, which the sign-off
configuration includes. The sign-off's power check adds them to each macro instance on top of
the macro's own Liberty power, and the IR check draws the current of that total. Cell power
comes from the activity of the testbench's sustained workload.

The specification's limit is a static drop of 3% per rail. The block's analysis feeds the grid
at the bump pads and holds the block's own drop to that limit. Drop in the package, the bumps
and the redistribution layer adds to the block's, so the top's share on each rail is 3% less
the block's drop in section Results.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Port
     - Frequency
     - Source
   * - ``clk``
     - 1.125 GHz (889 ps)
     - the controller's core clock, shared with the scheduler, the fabric port and the PHY's
       DFI side, which crosses to the DRAM clock
   * - ``pclk``
     - 100 MHz (10 ns)
     - the APB clock, asynchronous to ``clk``
   * - both
     - 100 MHz
     - the tester, in scan shift mode

No port runs on a divided clock. ``clk`` and ``pclk`` enter on the south edge, and the block
crosses between them itself. The port budgets of section Port budgets count from the mean
arrival of the clock at the block's registers, so the top must balance its clock tree to the
block's insertion delay below, which the clock tree of each outline sets.

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 28

   * - Figure
     - Base
     - Second revision
     - Run
   * - ``clk`` insertion delay at SS, mean over the registers (ps)
     - 233.4
     - 232.3
     - signoff-09, signoff-09s
   * - ``clk`` insertion delay at FF, mean over the registers (ps)
     - 155.8
     - 154.5
     - signoff-09, signoff-09s
   * - ``clk`` skew over the registers at SS (ps)
     - 34.1
     - 26.8
     - signoff-09, signoff-09s
   * - ``clk`` skew at the port registers at SS (ps)
     - 22.4
     - 16.2
     - signoff-09, signoff-09s
   * - ``pclk`` insertion delay at SS, mean over the registers (ps)
     - 140.0
     - 106.9
     - signoff-09, signoff-09s

These are the figures of release 2.0, whose tree is built from SLVT buffers behind clock gates that are
all SLVT ``ICGx5`` cells. Those of releases 1.0 to
1.2 were 292 and 323 ps at SS and 179 and 197 ps at FF (``power-01``, ``power-01s``), so a top that was
balanced to 1.2 must be balanced again.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum length
     - Condition
   * - ``rst_n``
     - 30 ns low
     - ``clk`` and ``pclk`` running throughout
   * - ``presetn``
     - 30 ns low
     - ``pclk`` running throughout

Both resets are active low, assert asynchronously and release through synchronizers inside
the block. Valid, ready, enable and credit outputs fall within one ``clk`` period of their domain's
reset asserting, without a clock edge.

``rst_n`` must also reset the scheduler, the PHY's DFI side and the fabric's port logic with
its outstanding codec requests, and one reset net for all four is the simplest wiring. The
neighbours must be in reset whenever ``rst_n`` is low and out of reset before the codec opens,
258 or 259 ``clk`` cycles after ``rst_n`` rises, so that the scheduler counts the 64 read
credits from 0 and the fabric sees ``fab_wr_ready`` rise. ``presetn`` belongs to the APB
subsystem and may be asserted alone, without disturbing traffic or register contents. What
each reset does at every port is given in the interface specification, section Resets.


Test
====

The block has full scan with ``SDFHx1`` flops, which have an inverting scan output only, and
clock gates whose test enable is ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Chains
     - Clock
     - Length
   * - 0 to 30
     - ``clk``
     - 763 or 764 flops, 23,668 in all (releases 1.0 to 1.2: 746 to 748 flops)
   * - 31
     - ``pclk``
     - 92 flops

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The chains are stitched in the base
outline, and the second revision keeps them flop for flop. In release 1.1 the ten new flops end
chains 25 to 30 and 0 to 3, one each, in both outlines. In release 1.2 the spare flop that
holds ``IRQ_STATUS`` bit 4 joins chain 21 between ``counter[0][5]`` and ``counter[0][4]``. The other
spare flops are on no chain. No chain crosses between the clocks,
so the chains have no lockup latches. Each flop inverts the shifted value, so the polarity of
each chain is taken from the routed netlist.

In shift mode ``scan_en`` and ``test_mode`` are high, and the tester drives ``clk`` and
``pclk`` at 100 MHz. ``test_mode`` makes both resets act straight from their pins. The SRAMs
are held disabled while ``scan_en`` is high. A shift overwrites the flops of both clock
domains, so both resets must be asserted after it, at their minimum lengths, before
functional traffic. In functional mode ``scan_en`` and ``test_mode`` are held low, and
``scan_out`` carries no function.


Port budgets
============

The external delays below are those of the functional constraints. They count from the mean
arrival of the clock at the block's registers. The setup uncertainty is 27 ps and the hold
uncertainty 8 ps, with 5% OCV on cells and nets and 10% on the SRAMs. Minimum input and output
delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 20 18 10 16 14 22

   * - Interface
     - Ports
     - Clock
     - External delay
     - Left inside
     - Driver and load assumed
   * - DFI, west
     - ``dfi_*``
     - ``clk``
     - 320 ps
     - 542 ps
     - ``BUFx2_ASAP7_75t_L``, 2 fF
   * - fabric, east
     - ``fab_*``
     - ``clk``
     - 400 ps
     - 462 ps
     - ``BUFx2_ASAP7_75t_L``, 5 fF
   * - command side, north
     - ``cmd_*``
     - ``clk``
     - 400 ps
     - 462 ps
     - ``BUFx2_ASAP7_75t_L``, 5 fF
   * - APB and interrupts, south
     - ``apb_*``, ``irq_*``
     - ``pclk``
     - 4 ns
     - 5,973 ps
     - ``BUFx2_ASAP7_75t_L``, 5 fF
   * - scan data, shift mode
     - ``scan_in``, ``scan_out``
     - tester
     - 4 ns at 10 ns
     - 5,973 ps
     - ``BUFx2_ASAP7_75t_L``, 5 fF

"Left inside" is the period less the external delay and the setup uncertainty, before OCV.
Clocks, resets and test controls are driven by ``BUFx2_ASAP7_75t_L`` too. Both resets are bounded
to one ``clk`` period (889 ps) from the pin, without a hold check, and ``presetn`` reaches
``apb_pready`` and the interrupts within that period inside the block.

The top must meet these budgets from its side. Its path to each input, from the launching clock
edge at the block's mean register arrival, must take at most the external delay at setup and
must not change the pin before that edge at hold. Its path from each output must capture within
the external delay. It must drive each input with at least a ``BUFx2_ASAP7_75t_L`` and load each
output with no more than the load above, or time the ports again with the Liberty views.
Note that ``fab_wr_valid`` and ``fab_wr_addr`` also feed compares in their own cycle, and that
``fab_rd_ready``, ``cmd_wq_ready`` and ``cmd_scrub_ready`` enable output registers directly, so
these inputs leave no room for an arrival later than their budget.


Keep-out
========

The square at the south-west corner, 36.67 um on a side (one sixth of the width), is reserved for
the PHY's process, voltage and temperature monitor. The block has no cells, rows, pins or M1 to
M4 shapes in it, and its abstract leaves M1 to M4 open there. The block's own wires on M5 and
above, signal and supply, may cross it, and bump pads may lie over it, but the supply straps that
cross it carry no pin shape and take no bump feed inside it. The monitor must therefore use M1 to
M4 only inside the square.


Release 1.1
===========

Release 1.1 adds ``LOG_THRESHOLD``, ``IRQ_STATUS`` bit 3 and ``CTRL`` bit 5 (interface
specification, section Registers) as a functional ECO on the routed layouts of release 1.0. Every
cell of 1.0 keeps its place in both outlines, and ports, pins, outline and clock tree are unchanged
but for the new flops on their clock leaves. The patch adds 10 scan flops and 236 gates and sweeps 132
gates of the old cones, in the same way in both outlines, and the router's repair of the patch adds a
few buffers on the nets it taps. The new flops sit at the ends of ten ``clk`` chains, so those chains
hold one flop more (section Test). The run record ``eco-01`` gives the method.

The same stage placed clusters of spare cells in free sites, so that a later fix can be made in metal
alone. Each cluster holds two NAND2, two NOR2, two inverters, a buffer, an AOI21, an OAI21, an AO22 and
a scan flop, all inputs on the cluster's tie-low cell and all outputs open, and every placed cell lies
within 19.1 um (base) or 19.0 um (second revision) of a cluster. The base has 103 clusters and the
second revision 105. Their places are listed in the generated document dddc spare cells, against
which a metal-only change is checked.

Release 1.2
===========

Release 1.2 adds ``IRQ_STATUS`` bit 4, set on every entry that the full error log refuses and
forwarded to ``irq_ce`` with ``irq_log_en``, and reads ``ID`` 0xDDDC0003 (interface specification,
sections Registers and Interrupts). It is a metal-only ECO on the routed layouts of release 1.1:
every cell, filler and tie cell of 1.1 keeps its place, master and orientation in both outlines, and
the logic is built from 12 spare cells of each outline (ten gates, a buffer and a scan flop from the
three nearest clusters), rewired by metal. The new status flop is a spare scan flop on the clock leaf
of the other ``IRQ_STATUS`` flops; it joins ``clk`` chain 21 between ``counter[0][5]`` and
``counter[0][4]``, so that chain holds 748 flops. The patch changes M1 to M4 and V1 to V3 in the base
and M1 to M6 and V1 to V5 in the second revision; M7 to M9 and the power grid are untouched in both.
The used spares are marked in the generated document dddc spare cells. The run record ``eco-02``
gives the method and figures.

Release 2.0
===========

Release 2.0 is a new layout in both outlines of the RTL of release 1.2 with one mend. In releases
1.0 to 1.2 a waiting line of the read return buffer left only when two cycles in a row brought no fresh
line, so under steady traffic waiting lines could stay in the buffer, and their credits unpaid, for as
long as the traffic lasted. In 2.0 a waiting line leaves in every cycle in which ``out`` is free and no
fresh line arrives, as section Meeting requests of the interface specification states; the buffer's
head line waits in a register of 512 bits. ``ID`` stays 0xDDDC0003. The ports, the pins and their
order, the outline and the bump rule are those of 1.2 in each outline. Two faults of the hand-off of
1.0 to 1.2 are mended as well: their constraints bounded ``presetn`` to 10 ns, not to one ``clk``
period (section Port budgets), and their grid and abstract had supply pins inside the keep-out, with
bump feed points there (sections Supply and bumps, Keep-out). Synthesis puts
clock gates on the enables of register banks of four bits or more (544 gates on 5,722 register bits,
beside the design's own 245 gates), except the input registers, whose enable multiplexer holds their
data for hold. The gates open during scan shift as the design's own do. Every clock gate is resized to
one SLVT ``ICGx5`` cell before the clock tree, which is built from SLVT buffers; both shorten the
insertion delay (section Clocks). After routing, SLVT cells of the data paths go back to LVT where
30 ps of setup slack stays, with no wire changed, and the grid changed as described in
section Supply and bumps. Spare cell clusters of the mix of release 1.1 are placed with the logic: 102 in
the base and 104 in the second revision, every cell of the placement stage within 19.3 um and 18.7 um
of one. The cells that the tree and the later repairs add were not measured against them. The dddc spare cells document lists the clusters of release 1.1 and 1.2,
not those of 2.0. The scan chains are stitched anew, and the second revision keeps the base's order of
this release. The run records ``v2-01`` and ``v2-02`` give the method and the runs.

Views
=====

``make views VARIANT=base`` and ``make views VARIANT=strip`` write the views of one outline from
its routed layout of release 2.0 into ``build/flow/2.0/base/views/`` and ``build/flow/2.0/strip/views/``.
The Liberty and SPEF views are written one corner to a session, so that no view carries another
corner's delays, and the corner-free views come from the SS session. The abstract LEF and the three
Liberty views of each outline are also committed under ``views/base/`` and ``views/strip/``, written
by ``make views-commit``, and the sign-off's ``rebuilt`` check holds them equal to the views that
each run builds. Those of release 1.2 stay under ``views/1.2/`` (``make views SIGNOFF_RELEASE=1.2``).

.. list-table::
   :header-rows: 1
   :widths: 14 28 58

   * - View
     - Files
     - Content
   * - GDS
     - ``dddc.gds``
     - the routed layout merged with the kit's cell layouts, the SRAMs as empty boxes
   * - LEF
     - ``dddc.lef``
     - abstract of the routed block, M1 to M9 obstructed except M1 to M4 over the keep-out,
       supply pins on the M8 and M9 straps
   * - Liberty
     - ``dddc_SS.lib``, ``dddc_TT.lib``, ``dddc_FF.lib``
     - timing model of the ports at each corner
   * - netlist
     - ``dddc.v``
     - the routed netlist with the scan chains stitched
   * - SPEF
     - ``dddc_SS.spef``, ``dddc_TT.spef``, ``dddc_FF.spef``
     - parasitics of the routed block
   * - SDC
     - ``dddc_func.sdc``, ``dddc_shift.sdc``
     - the constraints of the functional and scan shift modes as the timer reads them after
       the clock tree, with the port delays referred to register clock pins

With each outline also come its results below, the SRAM power figures of section Supply and
bumps, and the pin comparison between the outlines.


Results
=======

Each figure comes from the run named in its row. The figures are those of release 2.0, from
``signoff-09`` and ``signoff-09s``; those of releases 1.0 to 1.2 are in their run records and the
README. Timing is at SS 0.63 V 100 C for setup and at FF for hold, with extracted parasitics,
propagated clocks and 5% OCV. Power and IR drop are at TT on the activity of the sustained workload.

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 24

   * - Figure
     - Base
     - Second revision
     - Run
   * - sign-off verdict
     - SIGNOFF PASS (30 passed)
     - SIGNOFF PASS (30 passed)
     - signoff-09, signoff-09s
   * - worst setup slack, functional mode at SS (ps)
     - +29.6
     - +33.0
     - signoff-09, signoff-09s
   * - worst hold slack at FF, both modes (ps)
     - +9.1
     - +9.1
     - signoff-09, signoff-09s
   * - slack of the ``presetn`` bound at SS, to ``apb_pready`` (ps)
     - +810
     - +810
     - signoff-09, signoff-09s
   * - static IR drop on ``VDD`` and ``VSS``, at most 3% each (%)
     - 1.00 and 1.49
     - 1.52 and 1.04
     - signoff-09, signoff-09s
   * - power, of it in the SRAM macros (mW, estimate)
     - 105.8 and 64.9
     - 105.8 and 64.9
     - signoff-09, signoff-09s
   * - utilization, cells, taps and macros over the core less the keep-out, 50% base, at
       most 56% second revision, spares counted (%)
     - 48.7
     - 51.4
     - floorplan check in the make signoff of signoff-09
   * - placed cells, with the tree, repair buffers and spares (at most 100,000 at synthesis)
     - 96,661
     - 97,271
     - signoff-09, signoff-09s
   * - equivalence of the routed netlist with the RTL of 2.0 and with its synthesis
     - sign-off rtl and equiv checks passed; the synthesized netlist proved equal to the RTL
     - sign-off rtl and equiv checks passed
     - signoff-09, signoff-09s
   * - equivalence with the base's routed netlist, register by register with ``scan_en`` low
     - reference
     - equal
     - make signoff of signoff-09s
   * - scan chains the same as the base's
     - reference
     - the base's, flop for flop (make v2-chain-order)
     - make signoff of signoff-09s
   * - pin comparison with the base, and with 1.2 in the same outline
     - reference; the pins, order, outline and ports of 1.0 to 1.2 unchanged
     - passes: 2,570 signal pins, 2,421 unchanged and 149 north pins 13.75 um lower; 1.2's
       unchanged
     - make signoff and the frozen check of signoff-09, signoff-09s
   * - boundary slack from the Liberty views against flat timing of a small top level,
       tolerance 10 ps
     - passes
     - passes
     - make top-read in the make signoff of signoff-09, signoff-09s


Known limits
============

* The SRAM macros have typical timing views only, and every Liberty corner of the block uses
  them. Paths through the SRAMs are timed with a 10% derate, so their slacks and the SRAM
  power are estimates.
* The fakeram macros have no layout. The GDS holds them as empty boxes, and DRC and LVS treat
  them as boxes with their LEF pins and obstructions.
* The kit has one set of extraction rules, so the SPEF views of the three corners hold the
  same parasitics to rounding.
* The Liberty writer leaves out exceptions given with ``-through`` or ``-to``, so the model can
  be tighter than the block.
* The bump maps are assumed, not the chip's. A different map needs a new IR run.
* A hard-failed device that is not yet marked can make every line a write-back, and each
  write-back costs the fabric one cycle of acceptance, so fabric writes then wait until the
  device is marked or its count saturates.
