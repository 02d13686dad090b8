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
     - 190 x 237.5 um
     - 190 x 225.625 um
   * - north edge
     - y = 237.5 um
     - y = 225.625 um, 11.875 um lower
   * - keep-out
     - x 0 to 31.67, y 0 to 31.67 um
     - the same
   * - west, east and south pins
     - as placed
     - identical positions and layers
   * - north pins
     - on the north edge
     - same order and x, on the new north edge

The second outline exists because the scheduler to the north grew, and its floorplan
still awaits approval. The chip uses one of the two. The strip from y = 224 um to the top
carries no west or east pins in either outline, so the neighbours' pins line up with both.
The pin comparison between the outlines is part of the hand-off.

Keep-out
--------

The square at the south-west corner, 31.67 um on a side (one sixth of the width), is
reserved for the PHY's process, voltage and temperature monitor. The block puts no cells,
no M1 to M4 shapes and no pins in it, and the abstract leaves M1 to M4 free there. The
block's upper supply grid (M5 and above) and one bump pad may cross it.


Pins
====

Signal pins sit on the block edge on the layers below. Every switching pin has a buffer
behind it, and every output comes from a register. Timing budgets at the pins are given in
the interface specification, section Ports.

.. list-table::
   :header-rows: 1
   :widths: 12 34 22 12 20

   * - Edge
     - Ports
     - Span (um)
     - Layers
     - Pins
   * - west
     - ``dfi_*``
     - y 34 to 224
     - M4, M6
     - 1,154
   * - east
     - ``fab_*``
     - y 2 to 224
     - M4, M6
     - 1,114
   * - north
     - ``cmd_*``
     - x 166 to 188
     - M5, M7
     - 149
   * - south
     - ``apb_*``, ``irq_*``, clocks, resets, ``scan_*``, ``test_mode``
     - x 34 to 130
     - M5, M7
     - 153

Within each edge, successive pins alternate between the edge's two layers.

West edge
---------

The DFI pins follow the PHY's byte-lane order, device 0 at the south. Devices 0 to 15 are
the data lanes of the first channel, 16 and 17 its check lane, 18 to 33 the data lanes of
the second channel, and 34 and 35 its check lane, so ascending device numbers are
ascending byte lanes of the pair. Each device has a group of 32 pins, about 5.3 um high:
its 16 ``dfi_rddata`` bits (beat 0 to 3, each bit 0 to 3) followed northwards by its 16
``dfi_wrdata`` bits in the same order. Bit ``j`` of device ``d`` in beat ``b`` is bit
``144*b + 4*d + j`` of either bus. ``dfi_rddata_valid`` and ``dfi_wrdata_en`` sit between
devices 17 and 18, at the boundary of the two channels. The pins start 2.3 um above the
keep-out.

East edge
---------

The read return is in the south half, y 2 to 113 um, and the fabric write port in the
north half, y 113 to 224 um. In each half the data bytes run upwards from byte 0, followed
by status (read only), tag, address, valid and ready. ``fab_wr_addr`` therefore ends at
the north end, beside the hazard queue that compares it in the same cycle.

North edge
----------

From the west: read issue (``cmd_rd_valid``, address, rank and bank, tag, scrub flag,
``cmd_rd_credit``), write issue, write announcement and scrub request, each bus in bit
order. In the second outline these pins keep their x positions and order on the lower edge.

South edge
----------

From the west: ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, the 32 chain ports with
``scan_in[i]`` beside ``scan_out[i]``, then ``pclk``, ``presetn``, the APB inputs,
``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq_ce`` and ``irq_ue``. The span ends at
x = 130 um, clear of the read return macros above it.


Power
=====

The block has one supply, ``VDD`` and ``VSS``. M8 and M9 carry its mesh and no signals.
The IR analysis assumes flip-chip bumps over the block, 50 um apart on each rail, each
feeding the M9 mesh over its 16 um pad.

.. list-table::
   :header-rows: 1
   :widths: 14 40 23 23

   * - Rail
     - Bump centres (um, from the south-west corner)
     - Base outline
     - Second outline
   * - ``VDD``
     - x = 25 + 50i, y = 25 + 50j
     - 20 bumps
     - 16 bumps
   * - ``VSS``
     - x = 50 + 50i, y = 25 + 50j
     - 15 bumps
     - 12 bumps

Only bumps whose pad lies wholly inside the outline are counted, so the second outline
loses the row at y = 225 um. The SRAM power used is 5 mW for each of the six 64x256 macros
and 2 mW for each of the three others, 36 mW in all, and cell power comes from the
sustained workload's activity. If the chip's bump grid lies differently over the block,
the IR run has to be repeated with that map.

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
before the codec opens, about 260 ``clk`` cycles after ``rst_n`` rises, so that the scheduler
counts the 64 read credits from 0 and the fabric sees ``fab_wr_ready`` rise. Valid, ready,
enable and credit outputs fall within one ``clk`` period of ``rst_n`` falling, without a
clock edge.

``presetn`` belongs to the APB subsystem and may be asserted alone. It does not disturb
traffic or the register contents.

No port runs on a divided clock. The interrupt outputs ``irq_ce`` and ``irq_ue`` are levels
in ``pclk``.


Test
====

The block has full scan with 32 chains of at most 650 flops, 31 for ``clk`` flops and one
for ``pclk`` flops. In ``shift`` mode ``scan_en`` and ``test_mode`` are high, and the tester
drives ``clk`` and ``pclk`` at 100 MHz. ``test_mode`` also makes both resets act straight
from their pins. The chain flops have inverting scan outputs, so the polarity of each
chain follows from its stitched order, which the netlist gives. In functional mode
``scan_en`` and ``test_mode`` are held low.


Views
=====

The Makefile builds these views for each outline from its routed database, except the
netlist and constraints, which both outlines share.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - View
     - Content
   * - GDS
     - full layout, merged with the kit's cell and SRAM layouts
   * - LEF
     - abstract with the outline, pins on their layers, M1 to M7 blocked except M1 to M4
       over the keep-out, and the M8 and M9 supply mesh
   * - Liberty
     - timing model of the ports at the slow corner for setup and the fast corner for hold
   * - netlist
     - the frozen netlist after scan stitching, the same for both outlines
   * - SPEF
     - parasitics of the routed block, per outline and corner
   * - SDC
     - the constraints of the ``func`` and ``shift`` modes

The hand-off also carries, for each outline, the timing and IR results, the SRAM power
figures above and the pin comparison between the outlines.
