==========================
dddc integration notes
==========================

``dddc`` is the double-device data correction codec of one lockstepped pair of 72-bit DDR4
channels. The chip carries four instances, each placed between its PHY to the west, the
fabric to the east and the memory scheduler to the north. The block is delivered in two
outlines from one netlist. Neither outline has signed off yet, and no timing or IR figure
below is measured.

Outlines
========

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Base outline
     - Second outline
   * - size
     - 220 x 275 um
     - 220 x 261.25 um
   * - north edge
     - y = 275 um
     - y = 261.25 um, 13.75 um lower
   * - keep-out
     - x 0 to 36.67, y 0 to 36.67 um
     - the same
   * - west, east and south pins
     - as placed
     - identical positions and layers
   * - north pins
     - on the north edge
     - same order and x, on the new north edge

The second outline exists because the scheduler to the north grew, and its floorplan
still awaits approval. The chip uses one of the two. The strip from y = 259 um to the top
carries no west or east pins in either outline, so the neighbours' pins line up with both.
The pin comparison between the outlines is part of the hand-off.

Keep-out
--------

The square at the south-west corner, 36.67 um on a side (one sixth of the width), is
reserved for the PHY's process, voltage and temperature monitor. The block puts no cells,
no rows, no M1 to M4 shapes and no pins in it, and the abstract leaves M1 to M4 free there.
The block's supply grid on M5 and above crosses it, and so do the pads of two bumps (the
``VDD`` bump at x 10, y 12.5 and the ``VSS`` bump at x 35, y 37.5 um).


Pins
====

Signal pins sit on the block edge on the layers below, spread evenly over each span.
Within each span, successive pins alternate between the edge's two layers. Every switching
pin has a buffer behind it, and every output comes from a register. Timing budgets at the
pins are given in the interface specification, section Ports.

.. list-table::
   :header-rows: 1
   :widths: 12 30 26 12 20

   * - Edge
     - Ports
     - Span (um)
     - Layers
     - Pins
   * - west
     - ``dfi_*``
     - y 39.0 to 259.0
     - M4, M6
     - 1,154
   * - east
     - ``fab_rd_*``
     - y 2.0 to 130.0
     - M4, M6
     - 558
   * - east
     - ``fab_wr_*``
     - y 131.0 to 259.0
     - M4, M6
     - 556
   * - north
     - ``cmd_*``
     - x 170.22 to 218.0
     - M5, M7
     - 149
   * - south
     - ``apb_*``, ``irq_*``, clocks, resets, ``scan_*``, ``test_mode``
     - x 39.0 to 160.0
     - M5, M7
     - 153

West and east pins start 2.33 um above the keep-out and end 2.25 um below the second
outline's north edge. South pins start at the same distance from the keep-out and end
2.75 um west of the read return macros. Buses run from bit 0 in the order given below.

West edge
---------

The DFI pins follow the PHY's byte-lane order, device 0 at the south. Devices 0 to 15 are
the data lanes of the first channel, 16 and 17 its check lane, 18 to 33 the data lanes of
the second channel, and 34 and 35 its check lane, so ascending device numbers are
ascending byte lanes of the pair. Each device has a group of 32 pins, about 6.1 um high.
In it the bits run from beat 0 to beat 3 and within a beat from bit 0 to bit 3, and each
``dfi_rddata`` bit is followed by the ``dfi_wrdata`` bit of the same index. Bit ``j`` of
device ``d`` in beat ``b`` is bit ``144*b + 4*d + j`` of either bus. ``dfi_rddata_valid``
and ``dfi_wrdata_en`` follow device 17, at the boundary of the two channels.

East edge
---------

From the south: ``fab_rd_data``, ``fab_rd_status``, ``fab_rd_tag``, ``fab_rd_addr``,
``fab_rd_valid`` and ``fab_rd_ready`` in the south half, then ``fab_wr_data``,
``fab_wr_tag``, ``fab_wr_addr``, ``fab_wr_valid`` and ``fab_wr_ready`` in the north half.
``fab_wr_addr`` therefore ends at the north end, beside the hazard queue that compares it in
the same cycle.

North edge
----------

From the west: ``cmd_rd_valid``, ``cmd_rd_addr``, ``cmd_rd_rank_bank``, ``cmd_rd_tag``,
``cmd_rd_scrub``, ``cmd_rd_credit``, ``cmd_wr_valid``, ``cmd_wr_slot``, ``cmd_wq_valid``,
``cmd_wq_ready``, ``cmd_wq_slot``, ``cmd_wq_addr``, ``cmd_wq_tag``, ``cmd_wq_corrected``,
``cmd_scrub_valid``, ``cmd_scrub_ready`` and ``cmd_scrub_addr``. In the second outline these
pins keep their x positions and order on the lower edge.

South edge
----------

From the west: ``scan_in``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq_ce``, ``irq_ue``,
``pclk``, ``presetn``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and ``scan_out``.


Power
=====

The block has one supply, ``VDD`` and ``VSS``. M8 and M9 carry its mesh and no signals.
The IR analysis assumes flip-chip bumps over the block, on a 50 um grid for each rail,
with the two rails offset by 25 um in x and y. Centres are in um from the south-west corner
of the base outline, and they stay at the same place on the die in the second outline.

.. list-table::
   :header-rows: 1
   :widths: 12 30 34 24

   * - Rail
     - Columns (x)
     - Rows (y)
     - Bumps
   * - ``VDD``
     - 10, 60, 110, 160, 210
     - 12.5, 62.5, 112.5, 162.5, 212.5, 262.5
     - 30
   * - ``VSS``
     - 35, 85, 135, 185
     - 37.5, 87.5, 137.5, 187.5, 237.5
     - 20

Each bump is a 16 um pad over the M9 straps. The IR run feeds every M9 strap of the bump's
rail whose centre lies under the pad, or the nearest strap where none does, at the pad's
centre and 7 um north and south of it. In the second outline the ``VDD`` row at y = 262.5 um
lies beyond the north edge, and only its south feed points (y = 255.5 um) remain on the
die. The IR run of the second outline with this map has not been made.

The SRAM power used is 5 mW for each of the six 64x256 macros and 2 mW for each of the three
others, 36 mW in all, and cell power comes from the sustained workload's activity. If the
chip's bump grid lies differently over the block, the IR run has to be repeated with that
map.

The block's limit is a static drop of 3% per rail, measured from the bump pads. Drop in
the package and above the pads adds to it and belongs to the chip's own budget.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Port
     - Timing
     - Source and relation
   * - ``clk``
     - 889 ps (1.125 GHz)
     - the controller's core clock, shared with the scheduler, the fabric port and the
       PHY's DFI side, which crosses to the DRAM clock
   * - ``pclk``
     - 10 ns (100 MHz)
     - the APB clock, asynchronous to ``clk``
   * - ``rst_n``
     - at least 30 ns low
     - asynchronous assert, synchronized release, both clocks running
   * - ``presetn``
     - at least 30 ns low
     - asynchronous assert, synchronized release, ``pclk`` running

``rst_n`` must reset the scheduler, the PHY's DFI side and the fabric's port logic with its
outstanding codec requests, together with the codec. The simplest wiring is one reset net
for all four. The neighbours must be in reset whenever ``rst_n`` is low and out of reset
before the codec opens, 258 or 259 ``clk`` cycles after ``rst_n`` rises, so that the scheduler
counts the 64 read credits from 0 and the fabric sees ``fab_wr_ready`` rise. Valid, ready,
enable and credit outputs fall within one ``clk`` period of ``rst_n`` falling, without a
clock edge.

``presetn`` belongs to the APB subsystem and may be asserted alone. It does not disturb
traffic or the register contents.

No port runs on a divided clock. The interrupt outputs ``irq_ce`` and ``irq_ue`` are levels
in ``pclk``.


Test
====

The block has full scan with 32 chains of at most 750 flops, 31 for ``clk`` flops and one
for ``pclk`` flops. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, and the
``pclk`` chain is the last. In ``shift`` mode ``scan_en`` and ``test_mode`` are high, and the tester
drives ``clk`` and ``pclk`` at 100 MHz. ``test_mode`` also makes both resets act straight
from their pins. The chain flops have inverting scan outputs, so the polarity of each
chain follows from its stitched order, which the netlist gives. In functional mode
``scan_en`` and ``test_mode`` are held low.


Views
=====

``make final`` writes the GDS and ``make views`` the other views into the outline's build
folder (``views/``). Each timing view comes from a session of its own corner, so that no
view carries another corner's delays.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - View
     - Content
   * - GDS
     - the routed layout merged with the kit's cell layouts; the SRAMs stay as their LEF
       boxes, since the kit ships no layout for them
   * - LEF
     - abstract of the routed block, written by the layout tool
   * - Liberty
     - timing model of the ports at SS, TT and FF (``dddc_SS.lib`` and so on). The writer
       leaves out exceptions given with ``-through`` or ``-to``, so the model can be
       tighter than the block
   * - netlist
     - the routed netlist, with the scan chains stitched
   * - SPEF
     - parasitics of the routed block, from the layout tool's extraction, at each corner
   * - SDC
     - the ``func`` constraints as the layout tool reads them after the clock tree; the
       ``shift`` constraints are ``constraints/dddc_shift.sdc``

These views were written for the base outline from run ``route-04`` and have not been
checked against the layout or read back at a top level. The second outline has no views
yet.

The hand-off also carries, for each outline, the timing and IR results, the SRAM power
figures above and the pin comparison between the outlines.
