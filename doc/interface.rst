===================
dddc interface
===================

The codec has four edges. The PHY abuts the west edge with DFI read and write data, the
fabric meets the east edge with line writes and read returns, the scheduler sits to the
north with read and write commands, announcements and scrub requests, and APB, interrupts,
clocks, resets and test ports are on the south edge. This document gives everything that
can be seen at those ports, and is the reference for the testbench.

Conventions
===========

Cycle t is the cycle in which a value is on a pin, and edge t+1 ends it. A transfer on a
valid and ready pair happens in a cycle in which both are high at the rising ``clk`` edge
that ends it. Every output is driven from a register. Every input other than a ready is
registered at the edge before use, except ``fab_wr_valid`` and ``fab_wr_addr``, which also
feed two compares in their own cycle. Valid, ready, enable and credit outputs are also
gated at the pin by their domain's raw reset, so they fall as soon as the reset asserts,
within one ``clk`` period of delay.

The codec is closed while the ``clk`` domain is in reset or clearing its tables, and open
otherwise. ``STATUS.ready`` shows which. While it is closed, no port accepts a transfer,
every valid, ready and credit output is low, and command inputs are ignored. DFI read data
are ignored until the last closed cycle. A line in that cycle arrives as the codec opens,
with no read outstanding, so it is dropped and sets ``IRQ_STATUS`` bit 2.

Ports
=====

The budget column gives the external delay at the pin's clock and, after the slash, the
share left inside the block: the period less the external delay and the 27 ps setup
uncertainty, before 5% OCV. Minimum input and output delays are 0 with 8 ps hold
uncertainty. Reset behaviour names the domain's reset (``rst_n`` for ``clk``, ``presetn``
for ``pclk``).

West edge, DFI
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 7 35 22

   * - Port
     - Dir
     - Width
     - Clock
     - Reset behaviour
     - Budget (ps)
   * - ``dfi_rddata``
     - in
     - 576
     - clk
     - ignored until the last closed cycle
     - 320 / 542
   * - ``dfi_rddata_valid``
     - in
     - 1
     - clk
     - ignored until the last closed cycle
     - 320 / 542
   * - ``dfi_wrdata``
     - out
     - 576
     - clk
     - not reset, meaningful with ``dfi_wrdata_en``
     - 320 / 542
   * - ``dfi_wrdata_en``
     - out
     - 1
     - clk
     - low at once
     - 320 / 542

East edge, fabric write
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 7 35 22

   * - Port
     - Dir
     - Width
     - Clock
     - Reset behaviour
     - Budget (ps)
   * - ``fab_wr_valid``
     - in
     - 1
     - clk
     - ignored while closed
     - 400 / 462, also into the cancel compare
   * - ``fab_wr_ready``
     - out
     - 1
     - clk
     - low at once
     - 400 / 462
   * - ``fab_wr_addr``
     - in
     - 34
     - clk
     - ignored while closed
     - 400 / 462, also into the cancel and exit compares
   * - ``fab_wr_tag``
     - in
     - 8
     - clk
     - ignored while closed
     - 400 / 462
   * - ``fab_wr_data``
     - in
     - 512
     - clk
     - ignored while closed
     - 400 / 462

East edge, fabric read return
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 7 35 22

   * - Port
     - Dir
     - Width
     - Clock
     - Reset behaviour
     - Budget (ps)
   * - ``fab_rd_valid``
     - out
     - 1
     - clk
     - low at once
     - 400 / 462
   * - ``fab_rd_ready``
     - in
     - 1
     - clk
     - ignored while closed
     - 400 / 462, drives the enable of the output register
   * - ``fab_rd_addr``
     - out
     - 34
     - clk
     - not reset, meaningful with ``fab_rd_valid``
     - 400 / 462
   * - ``fab_rd_tag``
     - out
     - 8
     - clk
     - not reset, meaningful with ``fab_rd_valid``
     - 400 / 462
   * - ``fab_rd_data``
     - out
     - 512
     - clk
     - not reset, meaningful with ``fab_rd_valid``
     - 400 / 462
   * - ``fab_rd_status``
     - out
     - 2
     - clk
     - 0 (clean) in reset, meaningful with ``fab_rd_valid``
     - 400 / 462

North edge, command side
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 7 35 22

   * - Port
     - Dir
     - Width
     - Clock
     - Reset behaviour
     - Budget (ps)
   * - ``cmd_rd_valid``
     - in
     - 1
     - clk
     - ignored while closed
     - 400 / 462
   * - ``cmd_rd_addr``
     - in
     - 34
     - clk
     - ignored while closed
     - 400 / 462
   * - ``cmd_rd_rank_bank``
     - in
     - 8
     - clk
     - ignored while closed
     - 400 / 462
   * - ``cmd_rd_tag``
     - in
     - 8
     - clk
     - ignored while closed
     - 400 / 462
   * - ``cmd_rd_scrub``
     - in
     - 1
     - clk
     - ignored while closed
     - 400 / 462
   * - ``cmd_rd_credit``
     - out
     - 1
     - clk
     - low at once
     - 400 / 462
   * - ``cmd_wr_valid``
     - in
     - 1
     - clk
     - ignored while closed
     - 400 / 462
   * - ``cmd_wr_slot``
     - in
     - 7
     - clk
     - ignored while closed
     - 400 / 462
   * - ``cmd_wq_valid``
     - out
     - 1
     - clk
     - low at once
     - 400 / 462
   * - ``cmd_wq_ready``
     - in
     - 1
     - clk
     - ignored while closed
     - 400 / 462, drives the enable of the output register
   * - ``cmd_wq_slot``
     - out
     - 7
     - clk
     - not reset, meaningful with ``cmd_wq_valid``
     - 400 / 462
   * - ``cmd_wq_addr``
     - out
     - 34
     - clk
     - not reset, meaningful with ``cmd_wq_valid``
     - 400 / 462
   * - ``cmd_wq_tag``
     - out
     - 8
     - clk
     - not reset, meaningful with ``cmd_wq_valid``
     - 400 / 462
   * - ``cmd_wq_corrected``
     - out
     - 1
     - clk
     - 0 in reset, meaningful with ``cmd_wq_valid``
     - 400 / 462
   * - ``cmd_scrub_valid``
     - out
     - 1
     - clk
     - low at once
     - 400 / 462
   * - ``cmd_scrub_ready``
     - in
     - 1
     - clk
     - ignored while closed
     - 400 / 462, drives the enable of the output register
   * - ``cmd_scrub_addr``
     - out
     - 34
     - clk
     - not reset, meaningful with ``cmd_scrub_valid``
     - 400 / 462

South edge
----------

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 7 35 22

   * - Port
     - Dir
     - Width
     - Clock
     - Reset behaviour
     - Budget (ps)
   * - ``apb_psel``
     - in
     - 1
     - pclk
     - ignored in ``presetn``
     - 4,000 / 5,973
   * - ``apb_penable``
     - in
     - 1
     - pclk
     - ignored in ``presetn``
     - 4,000 / 5,973
   * - ``apb_pwrite``
     - in
     - 1
     - pclk
     - ignored in ``presetn``
     - 4,000 / 5,973
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - ignored in ``presetn``
     - 4,000 / 5,973
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - ignored in ``presetn``
     - 4,000 / 5,973
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - not reset, meaningful in the completion of a read
     - 4,000 / 5,973
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - low at once
     - 4,000 / 5,973
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - low from the next ``pclk`` edge
     - 4,000 / 5,973
   * - ``irq_ce``
     - out
     - 1
     - pclk
     - low from the next ``pclk`` edge
     - 4,000 / 5,973
   * - ``irq_ue``
     - out
     - 1
     - pclk
     - low from the next ``pclk`` edge
     - 4,000 / 5,973
   * - ``clk``
     - in
     - 1
     - clock
     - none
     - 889 ps period
   * - ``pclk``
     - in
     - 1
     - clock
     - none
     - 10 ns period
   * - ``rst_n``
     - in
     - 1
     - async
     - asserts at once, releases through a synchronizer
     - one ``clk`` period to the gated outputs
   * - ``presetn``
     - in
     - 1
     - async
     - asserts at once, releases through a synchronizer
     - one ``clk`` period to ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - static
     - low in ``func``, high in ``shift``
     - none
   * - ``test_mode``
     - in
     - 1
     - static
     - low in ``func``, high in ``shift``
     - none
   * - ``scan_in``
     - in
     - 32
     - shift
     - none
     - 4,000 / 5,973 at 10 ns
   * - ``scan_out``
     - out
     - 32
     - shift
     - none
     - 4,000 / 5,973 at 10 ns

``fab_rd_ready``, ``cmd_wq_ready`` and ``cmd_scrub_ready`` enable their output registers
directly, because a ready sampled a cycle late would drop or repeat a transfer. In
``shift`` mode both clocks run at 10 ns from the tester, and the 32 chains run from
``scan_in[i]`` to ``scan_out[i]``. ``scan_out`` carries no function in ``func`` mode.
A shift overwrites the flops of both clock domains, so both ``rst_n`` and ``presetn`` must
be asserted after it, at their minimum lengths, before functional traffic. The SRAM
wrappers hold their macros disabled while ``scan_en`` is high, so no table is written.


Data formats
============

DFI lines
---------

Bit ``144*b + 4*d + j`` of ``dfi_rddata`` and ``dfi_wrdata`` is bit ``j`` of device ``d``
in beat ``b``. Codeword ``c`` uses beats ``2c`` and ``2c+1``. The symbol of device ``d`` in
codeword ``c`` has the nibble of beat ``2c+1`` as bits 7:4 and the nibble of beat ``2c`` as
bits 3:0. Devices 16, 17, 34 and 35 hold check symbols. The code and its decoding rules
are given in the specification, section Code.

Fabric byte order
-----------------

Byte ``n`` of ``fab_wr_data`` and ``fab_rd_data`` (bits ``8n+7`` to ``8n``) is data symbol
``k = n mod 32`` of codeword ``c = n / 32``. Data symbol ``k`` is held by device ``k`` for
``k < 16`` and by device ``k + 2`` for ``k >= 16``. So fabric bit ``8n + i`` is DFI bit
``144*(2c + i/4) + 4*dev(k) + (i mod 4)``, where ``dev(k)`` is that device.

Line status
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - ``fab_rd_status``
     - Meaning
     - Data
   * - 0
     - clean
     - as received
   * - 1
     - corrected
     - corrected, the marked device unchanged
   * - 2
     - corrected with the mark
     - corrected, the marked device changed
   * - 3
     - uncorrectable
     - all 512 bits as received, in both codewords

The status is the worse of the two codewords' outcomes. An uncorrectable line is returned
exactly as received, even when one of its codewords alone would have been corrected.


Transfers
=========

DFI read data
-------------

The PHY presents one line per cycle at most, with ``dfi_rddata_valid`` high for one cycle.
Lines arrive in the order of their ``cmd_rd`` transfers, at least 8 cycles after them.
There is no back-pressure. A line that arrives while no read is outstanding is dropped
and sets ``IRQ_STATUS`` bit 2. A clean line is on ``fab_rd_data`` 4 cycles after it is on
``dfi_rddata`` and a line from the slow path 10 cycles after, without contention at the
output.

DFI write data
--------------

``dfi_wrdata`` and ``dfi_wrdata_en`` for a ``cmd_wr`` transfer in cycle t are on the pins in
cycle t+4 (``WRITE_LATENCY`` is 4). ``dfi_wrdata_en`` is high for one cycle per line.

Fabric write
------------

A write is accepted in a cycle with ``fab_wr_valid`` and ``fab_wr_ready`` high, and its
address, tag and data are taken from that cycle. The codec does not need ``fab_wr_valid``
to stay high until it is accepted. ``fab_wr_ready`` can fall in any cycle, and it is low
in each of these cases:

* while the codec is closed and in the cycle in which it opens,
* in cycle c, when a bank had fewer than four free demand slots in cycle c-1,
* in cycle c, when the writes accepted up to cycle c-3 that are still in the recent-write
  set in cycle c-1 fill more than 13 of its 16 entries (the writes of cycles c-2, c-1 and
  c then still fit),
* in cycle 9 of every line whose write-back is requested at its exit in cycle 8 (cycle 0
  being its DFI cycle), including one that is then dropped for want of a free corrected
  slot. The write-back stores in that cycle. A line that is not written back, because it
  is clean, uncorrectable, stale or has errors only at the marked or a saturated device,
  leaves ready high.

It is high in all other cycles.

A write accepted in cycle t is announced on ``cmd_wq`` in cycle t+3 at the earliest, with
its own tag, address and a demand slot.

Fabric read return
------------------

``fab_rd_valid`` stays high, with addr, tag, data and status unchanged, until the cycle in
which ``fab_rd_ready`` is high. ``fab_rd_addr`` and ``fab_rd_tag`` are those of the
``cmd_rd`` transfer. Lines leave in any order, and the tag identifies them. Up to 64 lines
are held while the fabric stalls. Scrub lines are never returned on this port.

Read issue and credits
----------------------

A read is issued by ``cmd_rd_valid`` for one cycle with its address, rank and bank index,
tag and scrub flag. ``cmd_rd_rank_bank`` indexes the mark and count tables. The scheduler
holds a credit count that starts at 0, adds one for every cycle with ``cmd_rd_credit`` high
and subtracts one for every ``cmd_rd_valid``, and it never issues a read without a
credit. After the codec opens, it pulses ``cmd_rd_credit`` in 64 consecutive cycles. If
``STATUS.ready`` is first set in cycle o, the first pulse is in cycle o+2, which is 260
cycles after ``rst_n`` rises in the testbench's ``reset_core`` run. The codec then returns
one credit for every line that leaves. A demand line leaves at its fabric transfer and a
scrub line at its exit edge, cycle 8 of the line. Credits are paid one per cycle, each in
the cycle after its line leaves or, while earlier ones are still owed, as soon as those
are paid.

Write issue
-----------

``cmd_wr_valid`` with ``cmd_wr_slot`` writes the slot's line to DFI. Any cycle may carry
one. Slot bit 6 is the bank, and slots with bits 5:0 at 48 or above hold corrected writes.

Write announcement
------------------

The codec announces every stored write on ``cmd_wq``: the slot, the line address, the tag
and whether it is a corrected write. Demand writes carry the fabric tag. A corrected write
carries the tag of the read that found the error. Announcements follow the order in which
the slots were written, oldest first, demand and corrected alike. While the ``cmd_wq``
register is free (``cmd_wq_valid`` low, or taken in that cycle), it loads the oldest stored
write not yet announced at the end of every cycle, one stored in that cycle included, and a
cancelled slot at the head of the order takes one such cycle to skip. A write-back stored in
cycle 9 of its line is therefore announced ahead of a fabric write accepted in cycle 7, which
waits behind it and is stored in cycle 10. Once ``cmd_wq_valid`` is high, it stays high with
the same content until the transfer, except for a reset. The scheduler may take it in the
same cycle, since ``cmd_wq_ready`` enables the register directly.

Scrub requests
--------------

``cmd_scrub_valid`` offers a line address for a scrub read, and a transfer happens in a
cycle with ``cmd_scrub_ready`` high. The scheduler then issues a read of that address with
``cmd_rd_scrub`` set, with the rank and bank index of the address. The codec may withdraw
a request without a transfer when ``scrub_en`` is cleared, in a reset, or while a mark table
write waits between the table's engine and the table, which can outlast ``MARK_CMD`` busy.
A withdrawn address is offered again, since the address advances only on a transfer.
Addresses run from ``SCRUB_START`` to ``SCRUB_END``, both included, and then wrap. An
address at or above ``SCRUB_END`` is followed by ``SCRUB_START``, so with ``SCRUB_START``
above ``SCRUB_END`` only ``SCRUB_START`` is offered. While ``scrub_en`` is clear the address
is held at ``SCRUB_START``, so the walk starts there whenever ``scrub_en`` is set, and the
settings should be changed only then.
After a transfer in cycle h, ``cmd_scrub_valid`` is high again in cycle
h + ``SCRUB_INTERVAL``, or in cycle h+1 for values 0 and 1. If ``scrub_en`` is first set
in ``clk`` cycle a, the first request is in cycle a + ``SCRUB_INTERVAL`` - 1, or a+1 for
values 0 to 2.

APB
---

The APB3 slave answers with wait states on ``apb_pready``. An access normally completes in
5 to 8 ``pclk`` cycles, counted from its setup cycle to the cycle with ``apb_pready`` high,
both included. Writes to ``MARK_INDEX``, ``MARK_DATA``, ``MARK_CMD``, ``COUNT_INDEX`` and
``COUNT_CMD`` wait while the previous table command of the same table is busy, and a read
of ``LOG_LO`` waits for its pop, so these can take longer.
``apb_pslverr`` is set for an address that is not mapped, for one with bits 1:0 not zero,
and for every access while the codec is closed. An access that starts within three
``pclk`` cycles after the opening can still end with ``apb_pslverr``, because the APB side
sees the opening through a synchronizer. Writes to read-only registers are ignored without
an error.


Scheduler assumptions
=====================

The codec's ordering depends on the scheduler, which must do all of the following.

* Start its credit count at 0 in every ``rst_n`` and issue ``cmd_rd_valid`` only with a
  credit.
* Return DFI read data in ``cmd_rd`` order, at least 8 cycles after each ``cmd_rd``.
* Keep writes to one line in the order in which they were announced.
* React to an announcement within two cycles. For a demand write taken on ``cmd_wq`` in
  cycle h, a ``cmd_rd`` of its line up to cycle h+2 may be issued without regard to it,
  since the codec's recent-write set covers such reads. From cycle h+3 on, the line is
  not read until the write has been issued on ``cmd_wr``.
* Send a ``cmd_wr`` and a ``cmd_rd`` of one line given in the same cycle to DRAM write
  first, and keep the DRAM commands of one line in the order in which the codec sees them.
* Write every announced slot on DFI exactly once, with ``cmd_wr_valid`` in a cycle after
  its ``cmd_wq`` transfer, and never merge a corrected write into another write. A slot
  that is never written is never freed.


Meeting requests
================

The table gives the outcome wherever two requests can meet on one line, table entry or
resource. In it, t is the cycle in which a demand write is accepted on the fabric port.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - demand write and a queued corrected write of the same line
     - The corrected write is cancelled at the end of cycle t, never announced, and counted
       in ``CANCEL_COUNT``. Every queued entry of the line is cancelled.
   * - demand write in the cycle in which a queued corrected write of the line is loaded
       into the ``cmd_wq`` register
     - The cancel wins. The load is suppressed and the corrected write is never announced.
   * - demand write and an announced corrected write of the same line (in the ``cmd_wq``
       register, taken, or on its way to DFI)
     - Nothing is cancelled. The corrected write was announced first, and the scheduler
       keeps that order, so the demand data are written last.
   * - demand write and a read of the same line in flight
     - A demand write accepted in cycle t is in the recent-write set from cycle t+1
       through cycle h+3, h being its ``cmd_wq`` transfer. The read is stale when the write
       is accepted in any cycle up to the read's exit (cycle 8 of its line), or when the
       read's ``cmd_rd`` falls in cycle h+2 or earlier while the write is in the set. A
       stale line is returned with its status, logged with the stale bit if it is not
       clean, and never written back.
   * - demand write accepted in cycle 8 of a line that is leaving correction
     - The line is stale and is not queued. Order would hold without this, because the
       write-back would be stored and announced ahead of the demand write, which then
       overwrites it.
   * - two demand writes to one line
     - Announced in the order accepted.
   * - mark write and a lookup of the same entry
     - A lookup sees every write issued up to and including its own cycle. A read keeps the
       entry it looked up until its line leaves. Every read issued after ``MARK_CMD`` reads
       not busy again uses the entry written over APB.
   * - manager update and APB write of one mark entry
     - Each writes the whole entry, and the later one wins. Their order is free.
   * - APB read of a mark entry
     - Returns the entry after every write issued before it.
   * - APB read or clear of a count entry and pending events
     - Commands are served between read-modify-writes. A read returns the entry with every
       event applied before it. Events still waiting when a clear is served are applied
       after it.
   * - APB pop of the log and an append in the same cycle
     - Both take effect. A full log refuses appends until a pop.
   * - APB clear of a counter and an increment in the same cycle
     - The clear wins, and the increment is lost.
   * - APB write-one-to-clear of ``IRQ_STATUS`` and a new event in the same cycle
     - The event wins, and its bit stays set.
   * - APB write of a setting and traffic
     - The setting applies from the ``clk`` cycle in which the write is performed. A line at
       its exit in that cycle may use either value.
   * - corrected and fabric write on a bank
     - The write-back stores first. A fabric write that would store in that cycle waits one
       cycle, and ``fab_wr_ready`` is low in it (section Fabric write). The DFI read comes
       first, and each write takes the bank that the read does not use.
   * - write-back with no free corrected slot in the free bank
     - The write-back is dropped, counted in ``WB_DROP_COUNT`` and marked in the line's log
       entry. With no ``cmd_wr`` in cycle 8, the write-back takes bank 0 if it has a free
       corrected slot and bank 1 otherwise, and it is dropped only when neither has one.
   * - clean and corrected line at the output in the same cycle
     - The corrected line takes the output. The clean line leaves six cycles later with
       status clean, as a contended line. The order of lines on the fabric port is free.
   * - fresh line and a waiting line at the output
     - The fresh line goes first. Waiting lines leave in arrival order in cycles without a
       fresh line.
   * - two lines leaving in one cycle (a fabric transfer and a scrub exit)
     - Both credits are returned, one per cycle.
   * - scrub request and a waiting mark write
     - The request is withdrawn until the write retires.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Minimum length
     - Condition
   * - ``rst_n``
     - 30 ns
     - ``clk`` and ``pclk`` running throughout
   * - ``presetn``
     - 30 ns
     - ``pclk`` running throughout

``rst_n`` resets the ``clk`` domain, which holds the datapath, the tables, the buffers, the
ordering logic and every register of the register map. The scheduler, the PHY's DFI side,
and the fabric's port logic with its outstanding codec requests are reset with ``rst_n``,
together with the codec. After ``rst_n`` rises, the codec stays closed for the reset
synchronizer (two ``clk`` edges, three if the release falls close to an edge) and the
table walk (256 cycles). It opens and sets ``STATUS.ready`` 258 or 259 cycles after
release, and every port stays closed for at least 257 cycles. ``fab_wr_ready`` rises in the
cycle after opening, and the credits follow as in section Read issue and credits.

``presetn`` resets the APB side of the bridge and the interrupt outputs only. Registers
keep their values, and traffic goes on.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Handshake
     - ``rst_n`` asserted
     - ``presetn`` asserted
   * - DFI read data
     - Lines in flight are lost, and later lines are ignored until the last closed cycle. A
       line in that cycle is dropped as the codec opens and sets ``IRQ_STATUS`` bit 2.
     - No effect.
   * - DFI write data
     - ``dfi_wrdata_en`` falls at once. Writes in the four-cycle path are lost.
     - No effect.
   * - fabric write
     - ``fab_wr_ready`` falls at once, so nothing is accepted after assertion. Accepted
       writes not yet written to DRAM are lost, and the fabric forgets them too.
     - No effect.
   * - fabric read return
     - ``fab_rd_valid`` falls at once. Lines not yet taken are lost, and the fabric drops
       its outstanding requests.
     - No effect.
   * - read issue and credits
     - Reads are ignored and ``cmd_rd_credit`` falls at once. The scheduler's count
       returns to 0, and 64 credits follow the opening.
     - No effect.
   * - write issue
     - Ignored until the codec opens. Every slot is free after the reset.
     - No effect.
   * - write announcement
     - ``cmd_wq_valid`` falls at once. Announced slots are forgotten on both sides.
     - No effect.
   * - scrub request
     - ``cmd_scrub_valid`` falls at once, and the scrub settings return to their reset
       values.
     - No effect.
   * - APB access
     - An access in flight completes once, with its response if the acknowledge had
       crossed and with ``apb_pslverr`` otherwise. Its effect is undone by the reset.
     - ``apb_pready`` falls at once and the access is abandoned. If the ``clk`` side had
       taken it, it is performed once and its response discarded. It is never replayed.
   * - interrupts
     - ``IRQ_STATUS`` clears, and the outputs fall within four ``pclk`` periods.
     - Outputs low from the next ``pclk`` edge until at most four periods after release.

The first access after a reset is served normally: a read issued with the first credit,
a fabric write in the first cycle of ``fab_wr_ready``, and an APB access in the first
``pclk`` cycle after ``presetn`` rises, which the bridge starts once its synchronizer shows
the previous acknowledge low.


Registers
=========

Registers are 32 bits wide at word addresses, live in the ``clk`` domain and are reset by
``rst_n``. Unlisted bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 22 12 14 42

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0xDDDC0003
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0x15
     - [0] ``writeback_en``, [1] ``scrub_en``, [2] ``auto_mark_en``, [3] ``irq_ce_en``,
       [4] ``irq_ue_en``, [5] ``irq_log_en``
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] ready, the codec is open
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] corrected line seen, [1] uncorrectable line seen, [2] DFI data with no
       outstanding read, [3] error log at its threshold, [4] error log refused an entry
   * - 0x010
     - ``MARK_THRESHOLD``
     - RW
     - 4
     - [2:0] count at or above which a device is marked
   * - 0x014
     - ``SCRUB_START_LO``
     - RW
     - 0
     - line address [31:0]
   * - 0x018
     - ``SCRUB_START_HI``
     - RW
     - 0
     - [1:0] line address [33:32]
   * - 0x01C
     - ``SCRUB_END_LO``
     - RW
     - 0
     - line address [31:0]
   * - 0x020
     - ``SCRUB_END_HI``
     - RW
     - 0
     - [1:0] line address [33:32]
   * - 0x024
     - ``SCRUB_INTERVAL``
     - RW
     - 1024
     - [15:0] cycles from a scrub transfer to the next request
   * - 0x028
     - ``CE_COUNT``
     - RO, write clears
     - 0
     - lines corrected (status 1 or 2)
   * - 0x02C
     - ``UE_COUNT``
     - RO, write clears
     - 0
     - lines uncorrectable
   * - 0x030
     - ``WB_COUNT``
     - RO, write clears
     - 0
     - write-backs queued
   * - 0x034
     - ``WB_DROP_COUNT``
     - RO, write clears
     - 0
     - write-backs dropped for want of a corrected slot
   * - 0x038
     - ``CANCEL_COUNT``
     - RO, write clears
     - 0
     - queued corrected writes cancelled by demand writes
   * - 0x03C
     - ``EVENT_DROP_COUNT``
     - RO, write clears
     - 0
     - error events lost to a full event queue
   * - 0x040
     - ``EVENT_MERGE_COUNT``
     - RO, write clears
     - 0
     - error events merged with an equal waiting event
   * - 0x044
     - ``LOG_DROP_COUNT``
     - RO, write clears
     - 0
     - log entries refused by a full log
   * - 0x048
     - ``SCRUB_COUNT``
     - RO, write clears
     - 0
     - scrub lines completed
   * - 0x04C
     - ``LOG_THRESHOLD``
     - RW
     - 96
     - [7:0] ``LOG_COUNT`` at or above which ``IRQ_STATUS`` bit 3 is set, 0 for never
   * - 0x050
     - ``MARK_INDEX``
     - RW
     - 0
     - [7:0] mark table index
   * - 0x054
     - ``MARK_DATA``
     - RW
     - 0
     - [31:0] mark entry
   * - 0x058
     - ``MARK_CMD``
     - WO, RO
     - 0
     - write [0] = 1 writes ``MARK_DATA`` to entry ``MARK_INDEX``, write [1] = 1 reads
       the entry into ``MARK_DATA``, read [0] busy. A write is busy until the table's
       engine takes it, and every lookup sees it from then on, while it waits for a cycle
       in which the table is not read to reach the table. A read is busy until
       ``MARK_DATA`` holds the entry, which also needs a cycle without a lookup.
   * - 0x060
     - ``COUNT_INDEX``
     - RW
     - 0
     - [7:0] count table index
   * - 0x064
     - ``COUNT_CMD``
     - WO, RO
     - 0
     - write [0] = 1 reads entry ``COUNT_INDEX`` into ``COUNT_DATA0`` to ``COUNT_DATA3``,
       write [1] = 1 clears it, read [0] busy
   * - 0x068 to 0x074
     - ``COUNT_DATA0`` to ``COUNT_DATA3``
     - RO
     - 0
     - entry bits [31:0], [63:32], [95:64], [127:96]
   * - 0x080
     - ``LOG_LO``
     - RO, read pops
     - 0
     - oldest entry [31:0], latching [63:32] into ``LOG_HI``, 0 when the log is empty
   * - 0x084
     - ``LOG_HI``
     - RO
     - 0
     - [31:0] the high word latched by the last read of ``LOG_LO``
   * - 0x088
     - ``LOG_COUNT``
     - RO
     - 0
     - [7:0] entries held

Addresses 0x05C, 0x078, 0x07C and every address from 0x08C up are not mapped.

``IRQ_STATUS`` bit 4 exists from release 1.2, which reads ``ID`` 0xDDDC0003.
``LOG_THRESHOLD``, ``IRQ_STATUS`` bit 3 and ``CTRL`` bit 5 exist from release 1.1, which reads
0xDDDC0002. Release 1.0 reads 0xDDDC0001, and 0x04C is not mapped in it.

The nine counters are 32 bits and saturate. A write of any value clears one. Every line
counts, demand and scrub alike, and ``CANCEL_COUNT`` counts each entry cancelled.

``irq_ce`` is high while ``IRQ_STATUS`` bit 0 and ``irq_ce_en`` are both set, or bit 3 or bit 4
is set together with ``irq_log_en``. ``irq_ue`` is high while bit 1 or bit 2 is set and
``irq_ue_en`` is set. Both are levels, registered in ``pclk`` after two synchronizer
stages, and they stay high until software clears the status bits or the enable. They follow
``IRQ_STATUS`` and the enables within one ``clk`` cycle and four ``pclk`` periods.

``IRQ_STATUS`` bit 3 is set in every cycle in which ``LOG_COUNT`` is at or above a nonzero
``LOG_THRESHOLD``. A clear while that holds loses to the set of the same cycle, as for any
event, so the bit stays set. Once pops take the count below the threshold, the bit stays
set until it is cleared. A threshold of 0, or of more than 128, never sets it, because the
log holds 128 entries.

``IRQ_STATUS`` bit 4 is set by every entry that the log refuses, the event that
``LOG_DROP_COUNT`` counts, also once that count has saturated. A line whose status is not
clean is appended or refused in cycle 9 of the line, cycle 0 being its cycle on
``dfi_rddata``, and the bit is set at the edge that ends cycle 9. A write-one-to-clear of bit 4
performed in that same cycle loses to the set, so the bit stays set, and one performed in cycle
10 or later clears it. A clear of ``LOG_DROP_COUNT`` performed in cycle 9 wins over the count of
that refusal, as for every counter, while bit 4 is still set. A clean line makes no entry and is
never refused.

``irq_log_en`` resets to 0, so software written for release 1.0 sees no interrupt from bit 3 or
bit 4.

``MARK_CMD`` with both bits set performs the write. ``COUNT_CMD`` with both bits set reads
the entry and clears it in one command. Software polls the busy bit before reading
``MARK_DATA`` or ``COUNT_DATA0`` to ``COUNT_DATA3`` after a read command. An APB mark write
goes through the same two-entry buffer as the manager's writes. ``STATUS`` can be read
only while the codec is open, so it reads 1 whenever it reads without an error. Software
waits for an access without ``apb_pslverr`` after a reset.


Table entries
=============

Mark entry
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [5:0]
     - marked device, 0 to 35
   * - [6]
     - mark valid
   * - [12:7]
     - saturated device 0
   * - [13]
     - saturated device 0 valid
   * - [19:14]
     - saturated device 1
   * - [20]
     - saturated device 1 valid
   * - [26:21]
     - saturated device 2
   * - [27]
     - saturated device 2 valid
   * - [31:28]
     - zero

The mark applies to both codewords of every line read with that index. A device in the
saturated list is still corrected, but its corrections never cause a write-back. Software
writes device numbers 0 to 35 only.

Count entry
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [3d+2:3d]
     - count of device ``d`` (0 to 35), saturating at 7
   * - [127:108]
     - total of events, saturating at 2^20 - 1

Every codeword that locates an unmarked device, a check device included, gives an event
for that device, demand and scrub lines alike. This holds in a line whose other codeword is
uncorrectable too. Corrections of the marked device give no event. An event adds one to the device's count and one to the total.
Events wait in a queue of eight. The event of codeword 0 enters ahead of that of codeword 1.
An event equal to one still waiting is merged with it and counted in ``EVENT_MERGE_COUNT``,
so a device found in both codewords of a line adds one to its count. An event that finds the queue full is counted in ``EVENT_DROP_COUNT``.

When an event leaves a count at or above ``MARK_THRESHOLD``, the entry has no valid mark
and ``auto_mark_en`` is set, the device is marked. Thresholds 0 and 1 therefore mark at the
first event, and clearing ``auto_mark_en`` is the way to stop automatic marking. A count
that goes from 6 to 7 adds its device to the first free place in the saturated list, if it
is not listed already. The delay from an event's exit to the first lookup that sees the mark
it causes is free.

Error log entry
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [33:0]
     - line address
   * - [41:34]
     - rank and bank index
   * - [47:42]
     - unmarked device located in codeword 0, or else in codeword 1, 63 if none
   * - [53:48]
     - marked device, 63 if the line had no mark
   * - [55:54]
     - line status
   * - [56]
     - scrub line
   * - [57]
     - write-back dropped
   * - [58]
     - stale line
   * - [63:59]
     - zero

The log holds 128 entries, one for every line whose status is not clean. A real entry
never has status 0, so an empty read, which returns 0 in both words, is recognised by it.
In an uncorrectable line, bits [47:42] can name the device of a codeword that alone would
have been corrected.
