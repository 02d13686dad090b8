=============================================
dddc double-device data correction codec
=============================================

The codec sits between the scheduler of a lockstep DDR4 memory controller and its PHY. It
serves one pair of lockstepped 72-bit channels, and the processor carries four of them. It
encodes every 64-byte line written to the pair, checks and corrects every line read back,
keeps the marks and error counts of failing devices, scrubs memory in the background and
writes corrected lines back. It is one flat block, ``dddc``, in ASAP7 at 1.125 GHz, with
nine single-port SRAM macros and about 50,000 standard cells (estimate).

The requirements win wherever this specification differs from them. Ports, registers and
every rule visible at the block's edge are given in the interface specification, which
this document cites by section. Chip-level placement, bumps and views are in the
integration notes. No figure in this document has been measured yet. Sizes are derived
from the plan and marked as estimates where they rest on one.


Code
====

Line and symbol layout
----------------------

A line is 576 bits on DFI, sent as four beats of 144 bits. Each of the 36 x4 devices
drives four bits of each beat.

* Bit ``j`` (0 to 3) of device ``d`` (0 to 35) in beat ``b`` (0 to 3) is bit
  ``144*b + 4*d + j`` of the line.
* Codeword ``c`` (0 or 1) is made of beats ``2c`` and ``2c+1``.
* The symbol of device ``d`` in codeword ``c`` is its nibble of beat ``2c+1`` (bits 7:4)
  above its nibble of beat ``2c`` (bits 3:0).
* Devices 16, 17, 34 and 35 sit on the check-bit lanes of the two channels and carry the
  four check symbols of each codeword. The other 32 devices carry data.
* Data symbol ``k`` (0 to 31) of a codeword is held by device ``k`` for ``k < 16`` and by
  device ``k + 2`` for ``k >= 16``.

On the fabric side a line is 512 bits. Byte ``n`` (bits ``8n+7`` to ``8n``, ``n`` 0 to 63)
is data symbol ``n mod 32`` of codeword ``n / 32``. Bit ``i`` of a fabric byte is bit ``i``
of its symbol, so bits 3:0 come from the even beat and bits 7:4 from the odd beat.

Field and generator
-------------------

The code is a Reed-Solomon code over GF(2^8), shortened to 36 symbols with 32 of data.

* Field polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D), primitive element alpha = 0x02.
* The locator of device ``d`` is alpha^d.
* The four syndromes of a codeword are S_j = sum over d of sym_d * alpha^(j*d), for j = 0
  to 3, so the generator roots are alpha^0 to alpha^3.
* The encoder chooses the symbols of devices 16, 17, 34 and 35 so that all four
  syndromes of each codeword are zero.

The minimum distance is 5. Without a mark the code corrects any one device and detects any
two. With one marked device (an erasure) it corrects the mark and one other device, and
detects the mark and two others. Patterns beyond these can be miscorrected.

Decoding
--------

Each codeword is decoded alone, with the mark that the line carries (one device, valid or
not). All arithmetic is in the field above.

#. If all four syndromes are zero, the codeword is clean. This holds with or without a
   mark.
#. Without a mark, the codeword is corrected if S0 is nonzero and one device ``d`` has
   S1 = S0 * alpha^d, S2 = S1 * alpha^d and S3 = S2 * alpha^d. Symbol ``d`` is then
   XORed with S0. Any other nonzero syndrome set is uncorrectable.
#. With mark ``m``, the Forney syndromes T_j = S_(j+1) + alpha^m * S_j (j = 0 to 2) remove
   the marked device.

   * If T0, T1 and T2 are all zero, only the marked device is in error. Symbol ``m`` is
     XORed with e_m = S0, and the outcome is corrected with the mark.
   * Otherwise, if one device ``d`` other than ``m`` has T1 = T0 * alpha^d and
     T2 = T1 * alpha^d, the errors are e_d = T0 / (alpha^d + alpha^m) and e_m = S0 + e_d.
     Both symbols are corrected. The outcome is corrected with the mark if e_m is nonzero,
     and corrected otherwise.
   * Otherwise the codeword is uncorrectable.

The solver computes e_d as T0 * alpha^-m * 1/(1 + alpha^(d-m)), with the exponent taken
modulo 255, from tables of alpha^-k and 1/(1 + alpha^k). A general inverse and multiply
in one stage takes 870 to 1,190 ps and would not fit the clock.

Outcomes and status
-------------------

The line's status is the worse of its two codewords' outcomes, in the order uncorrectable,
corrected with the mark, corrected, clean.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Code
     - Status
     - Data returned
   * - 0
     - clean
     - as received
   * - 1
     - corrected
     - corrected, no marked device changed
   * - 2
     - corrected with the mark
     - corrected, the marked device changed in at least one codeword
   * - 3
     - uncorrectable
     - as received, in both codewords

The reference model implements these rules bit for bit and gives the expected data and
status for every test.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Unit
     - Module
     - Job
   * - write encoder
     - ``dddc_encoder``
     - adds the eight check symbols to a line read from the write buffer and drives
       ``dfi_wrdata``
   * - syndrome datapath
     - ``dddc_syndrome``
     - DFI input register, syndromes in two stages, short path for clean lines
   * - correction datapath
     - ``dddc_correct``
     - hold stages 1 to 7, correction, line status, exit signals and the ``corrected``
       register
   * - erasure-aware solver
     - ``dddc_solver``
     - one lane per codeword: Forney syndromes, position search over 36 devices,
       two-symbol error values, outcome
   * - read tracker
     - ``dddc_tracker``
     - 64 entries, one per read credit, queue of indices in DFI order, stale bits, credits
   * - hazard queue
     - ``dddc_hazard``
     - corrected-write queue with the same-cycle cancel, write-back decision, recent-write
       set
   * - patrol scrub
     - ``dddc_scrub``
     - scrub address walk and requests to the scheduler
   * - write buffer
     - ``dddc_write_buffer``
     - 128 slots in two banks, bank steering, fabric write port, announcement order and the
       ``cmd_wq`` register
   * - read return
     - ``dddc_read_return``
     - ``out`` register, arbitration between lines, buffer for lines that wait for the
       fabric
   * - mark and error-count manager
     - ``dddc_marks``
     - mark lookup, error events and counts, threshold marking, error log, table clear
   * - APB register file
     - ``dddc_apb_bridge``, ``dddc_registers``
     - APB3 slave in ``pclk``, request and acknowledge crossing, registers in ``clk``
   * - wrappers
     - ``dddc_sram_*``, ``dddc_clock_gate``, ``dddc_sync``, ``dddc_reset_sync``
     - SRAM macros, clock gates, two-flop synchronizers, reset synchronizers

Field arithmetic is a package of functions (``dddc_gf_pkg``), and the shared widths and
types are in ``dddc_pkg``.

The top parameter ``SOLVER_LANES`` sizes the solver. Only 2 is implemented and built. DFI
has no back-pressure and a marked device puts errors into both codewords of every line,
so a single lane could not hold one line per cycle. If the release misses the planned
50,000 cells, the planned size is corrected rather than the lane count.


Read pipeline
=============

Cycle 0 is the cycle in which a line is on ``dfi_rddata``. Edge N ends cycle N-1. A line
with latency N is on ``fab_rd_data`` in cycle N.

.. list-table::
   :header-rows: 1
   :widths: 8 14 18 60

   * - Edge
     - Register
     - Unit
     - Content
   * - 1
     - ``in``
     - syndrome
     - 576 bits and valid, at the west edge, not clock-gated
   * - 2
     - ``syn1``
     - syndrome
     - partial syndromes per channel, data in hold 1 (512 bits in fabric order), tracker
       index, mark and scrub flag of the oldest outstanding read
   * - 3
     - ``syn2``
     - syndrome
     - 64 syndrome bits, a zero flag per codeword, mark locator, data in hold 2
   * - 4
     - ``out``
     - read return
     - a clean line that takes the short path (latency 4)
   * - 4 to 8
     - ``solve1`` to ``solve5``
     - solver
     - solver lanes, data in hold 3 to 7
   * - 9
     - ``corrected``
     - correction
     - 512 corrected bits, status and tracker index, the exit edge
   * - 10
     - ``out``
     - read return
     - a line from the slow path (latency 10)

In cycle 1 the tracker presents the oldest outstanding read from its registers, and the
line pops it. The line carries that tracker index to the end, so it needs no other side
band. A valid line in cycle 1 with no outstanding read is dropped and sets the sticky
error bit (``IRQ_STATUS`` bit 2).

Every valid line enters the hold pipeline. A clean line, with both codewords clean, takes
the short path to ``out`` at edge 4 unless a slow-path line reaches ``out`` at the same
edge. A line that took the short path goes on down the pipeline as a bubble, so that
``corrected`` carries nothing for it. A clean line that lost the short path goes on with a
zero correction and leaves at edge 10, which counts as contention. At most one line
therefore reaches ``out`` at each edge, and the read return buffer takes at most one
write per cycle. The latencies are 4 and 10 cycles against bounds of 4 and 11, and no
stage may be added on either path.

The exit is cycle 8, and edge 9 ends it. In cycle 8 the correction datapath presents the
line's status, the unmarked devices that it corrected in each codeword and whether it
changed the marked device. At edge 9 the hazard queue takes the write-back decision, the
write buffer allocates a corrected slot, the manager takes the line's error events and log
entry, and the tracker stores the status. A scrub line ends at the exit edge and never
uses ``out``.

``fab_rd_ready`` drives the enable of ``out`` directly, since a ready sampled a cycle late
would drop or repeat a line. A line that reaches ``out`` while ``out`` holds a line that
is not taken is written into the read return buffer at its tracker index and joins a
waiting list. Waiting lines leave in arrival order, in cycles without a fresh line. Lines
leave in any order, and the tag names them. The tracker frees an entry when its line
leaves, and the credit pulse follows in the next cycle at the earliest.


Write paths
===========

Write to DFI
------------

The scheduler names an announced slot with ``cmd_wr_valid`` and ``cmd_wr_slot`` in cycle t.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Action
   * - t
     - ``cmd_wr_valid`` and ``cmd_wr_slot`` on the pins
   * - t+1
     - command registered, macro read of the slot, the slot is freed at the end of the
       cycle
   * - t+2
     - read data at the macro outputs
   * - t+3
     - line in the register beside the buffer, encoded near the west edge
   * - t+4
     - ``dfi_wrdata`` and ``dfi_wrdata_en`` from the encoder's registers

``WRITE_LATENCY`` is therefore 4.

Fabric write
------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Action
   * - t
     - ``fab_wr_valid`` and ``fab_wr_ready`` high, the write is accepted, and its address
       is compared with every queued corrected write
   * - t+1
     - east port register, the hazard queue's registered copy of the address, compare
       against the tracker's entries
   * - t+2
     - channel register beside the macros, macro write into a free demand slot, slot
       pushed into the announcement order
   * - t+3
     - earliest cycle with the write on ``cmd_wq``

A fabric write goes to the bank that the DFI read does not use in cycle t+2, or with no DFI
read to the bank with more free demand slots. ``fab_wr_ready`` is a register, set from the
state of the cycle before. It is high only while all of the following hold.

* The codec is open (out of reset and table clear).
* Each bank has at least four free demand slots, which covers every write accepted but not
  yet stored and the one that can be accepted next.
* The recent-write set has at least three free entries (rule 4 below).
* With write-back enabled, the cycle is not cycle 7 of a line that the solver will correct
  at an unmarked device below saturation, with no uncorrectable codeword (known in solve3,
  cycle 6). Such a line may be written back in its cycle 9, where a fabric write accepted
  in its cycle 7 would be stored. Fabric and corrected writes therefore never store in
  the same cycle.

The last condition costs one cycle of fabric write acceptance for every line that can be
written back. Lines with errors only at the marked device, uncorrectable lines and lines
whose corrected device has saturated cost nothing (section Budgets).

Corrected write
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Action
   * - 8
     - write-back decision, free corrected slot named in the bank that the DFI read of
       cycle 9 does not use
   * - 9
     - slot allocated and queued, macro write of the ``corrected`` register, slot pushed
       into the announcement order, address live in the cancel compare
   * - 10
     - earliest cycle with the write on ``cmd_wq``

The bank is taken from the raw ``cmd_wr`` pins of cycle 8, because that read owns a bank
in cycle 9. When the other bank has no free corrected slot, the write-back is dropped,
counted in ``WB_DROP_COUNT`` and marked in the line's log entry.

Announcements
-------------

Demand and corrected slots are announced on ``cmd_wq`` in the order in which they were
written, oldest first, and at most one slot is written per cycle. A corrected slot that
was cancelled while queued is skipped when it reaches the head of the order and is freed
then, so it cannot be reused while the order still names it. Every announced slot is
written on DFI exactly once, and that read frees it.


Memories
========

Every macro is single-port and sits behind a wrapper (``dddc_sram_64x256``,
``dddc_sram_256x32``, ``dddc_sram_256x128``, ``dddc_sram_128x64``). Read data are valid in
the cycle after the read and only then. The wrapper holds the macro's chip enable low while
``scan_en`` is high, so shifting writes nothing. Each macro has its own behavioural model
for the testbench (plain overwrite, a read during a write returns the old word).

.. list-table::
   :header-rows: 1
   :widths: 16 20 30 34

   * - Memory
     - Macros
     - Organisation
     - Access rule
   * - write buffer
     - 4 x ``fakeram7_64x256``
     - two banks (slot bit 6) of two macros, 64 lines of 512 bits each, slots 0 to 47 of a
       bank for demand writes and 48 to 63 for corrected writes
     - one access per bank per cycle, the DFI read first, then a corrected write, then a
       fabric write
   * - read return
     - 2 x ``fakeram7_64x256``
     - 64 lines of 512 bits, addressed by tracker index
     - one access per cycle, a line that finds ``out`` busy is written, a waiting line is
       read in a cycle without a fresh line
   * - mark table
     - ``fakeram7_256x32``
     - 256 entries, index ``cmd_rd_rank_bank``
     - one lookup per read, writes wait in a two-entry buffer
   * - error counts
     - ``fakeram_256x128``
     - 256 entries, index ``cmd_rd_rank_bank``
     - read-modify-write from an event queue, APB commands between them
   * - error log
     - ``fakeram7_128x64``
     - 128 entries of 64 bits
     - appended by the manager, popped over APB

The entry formats of the three tables are given in the interface specification, section
Table entries.

Mark table
----------

A read registered at edge r+1 looks up its mark in cycle r+1, and the entry is at the
tracker in cycle r+2. The tracker stores it with the read at edge r+3, and the line is
decoded with that entry. A lookup in cycle r+1 sees every mark write issued up to and
including that cycle, because lookups bypass the write buffer. Writes from the manager or
from APB wait in the two-entry buffer and retire in a cycle without a lookup. While a
write waits, the scrub request is withdrawn, so that the gaps in demand reads let it
retire.

Error counts and events
-----------------------

Each entry holds a saturating 3-bit count per device and a saturating 20-bit total. At the
exit edge a line that corrected one or two unmarked devices gives one event per distinct
device. An event adds one to the device's count and one to the total. Events wait in a
queue that merges an event equal to one already waiting. A merge, or an event that finds
the queue full, is lost and counted (``EVENT_MERGE_COUNT``, ``EVENT_DROP_COUNT``). The
read-modify-write serves about half an event per cycle. A soft error read several times
before it is written back is counted each time.

When a count becomes equal to ``MARK_THRESHOLD``, the entry has no valid mark and
``auto_mark_en`` is set, the manager writes the device as the mark. When a count reaches
7, it is saturated, and the manager adds the device to the entry's saturated-device list
if the list has room. A threshold of 0 is never reached, so it disables automatic marking.

Error log
---------

The manager appends one entry for every line whose status is not clean, demand and scrub
lines alike. A full log stops, and every entry that it refuses is counted in
``LOG_DROP_COUNT``. Reading ``LOG_LO`` pops the oldest entry and latches its high word into
``LOG_HI``, so an entry never tears across the two reads.

Table clear
-----------

After every ``rst_n`` the manager clears the mark and count tables by a walk of 256
cycles. The ports stay closed until it ends, because the macros power up with random
contents, which would otherwise give false marks and saturated counts.


Ordering
========

A corrected write must never reach memory after a newer demand write to its line. Four
rules carry this, with the scheduler's assumptions in the interface specification,
section Scheduler assumptions.

#. The hazard queue has one entry for each of the 32 corrected slots. An entry is
   allocated at the exit edge, and its address is in the cancel compare from the next
   cycle. It stays queued until it is loaded into the ``cmd_wq`` output register. From
   then on it counts as announced, is never cancelled, and keeps its slot until its DFI
   write.
#. A demand write accepted in cycle t clears every queued entry of its line at the end of
   cycle t. The compare uses the port address in that cycle, so the queue's address
   registers sit beside the ``fab_wr_addr`` pins, and the queue's valid bits are not
   behind per-entry clock gates. A hit on the entry that is being loaded into ``cmd_wq``
   in that cycle suppresses the load, so the cancel wins.
#. A demand write accepted in cycle t sets the stale bit of every tracker entry of its line
   at edge t+2, from its registered address. At the exit (cycle 8) a line is stale if its
   stale bit is set, if its address equals the registered address of a demand write
   accepted in cycle 7, or if it equals the port address of a demand write accepted in
   cycle 8. The last compare closes the gap between the stale bits and the queue's own
   compare, which starts in cycle 9. A stale line is returned and logged but never
   queued.
#. A demand write stays in a recent-write set of 16 entries from its acceptance until the
   fourth edge after its ``cmd_wq`` handshake. A read whose registered address hits the
   set starts stale, which covers reads issued up to two cycles after the handshake,
   within the scheduler's reaction time. ``fab_wr_ready`` stays low unless the set has
   room for every write that can still be accepted.

A line is queued for write-back only when ``writeback_en`` is set, no codeword is
uncorrectable, the line is not stale, and one of its codewords corrected an unmarked
device that is not in the saturated-device list of the mark entry that the line carries.
Scrub lines are written back like demand lines. Lines in which only the marked device was
corrected are not written back. The saturated-device list travels with the read from its
lookup, because the single-port count table cannot be read at the exit at line rate.

Protocol models
---------------

The ordering rules are model-checked by two small Murphi models under ``make model``, at
the smallest size at which requests collide. One models the messages between fabric,
codec and scheduler, and treats an unexpected message as an error. The other models the
read and write pipelines cycle by cycle with the tracker, queue, recent-write set and port
registers, and only the stalls and bypasses stated here. Both check data, order and
deadlock. Neither has been run yet.


Patrol scrub
============

With ``scrub_en`` set, the scrub unit offers line addresses from ``SCRUB_START`` to
``SCRUB_END`` on ``cmd_scrub``, one every ``SCRUB_INTERVAL`` cycles, and wraps to the start
after the end. The scheduler reads each taken address with ``cmd_rd_scrub`` set. The
returned line is checked and written back like a demand line, but it is not returned on
the fabric port. It completes at its exit edge and counts in ``SCRUB_COUNT``. DDR4-3200
on the pair fills at most 0.7 of the line rate, and scrub may use the rest.


Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 12 18 26 44

   * - Clock
     - Period
     - Mode
     - Logic
   * - ``clk``
     - 889 ps
     - ``func``
     - the datapath, tables, buffers, ordering and the register file
   * - ``pclk``
     - 10 ns
     - ``func``
     - the APB side of the bridge and the interrupt outputs
   * - ``clk``, ``pclk``
     - 10 ns each
     - ``shift``
     - every flop, from the tester

``pclk`` is asynchronous to ``clk``. APB accesses cross by a request and acknowledge
handshake through ``dddc_sync``, and the held address, data and response are sampled only
under the synchronized handshake. Paths between the clocks are bound
to one ``clk`` period so that held words settle before they are used. The ready flag of the
``clk`` domain and the two interrupt levels cross through two-flop synchronizers of the same
kind. ``clk`` enters on the south edge, and sign-off checks the skew at the port
registers.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 56

   * - Reset
     - Domain
     - Minimum length
     - What it clears
   * - ``rst_n``
     - ``clk``
     - 30 ns, with both clocks running
     - every control flop of the ``clk`` domain, the register file, the tracker, the
       queues, the state of the buffers and, after release, the mark and count tables
   * - ``presetn``
     - ``pclk``
     - 30 ns, with ``pclk`` running
     - the APB side of the bridge and the interrupt outputs

Both resets are active low, assert asynchronously and release through
``dddc_reset_sync``, which ``test_mode`` bypasses. All other flops reset synchronously
from the synchronized reset, and datapath registers have no reset. Valid, ready, enable
and credit outputs are also gated by their domain's raw reset at the pin, so they fall as
soon as the reset asserts.

30 ns is three ``pclk`` periods and about 34 ``clk`` periods. It gives the synchronous
reset of the ``clk`` domain many edges and lets the bridge see the closed ``clk`` domain
through its synchronizer, so that a pending APB access completes once and is never
replayed. After ``rst_n`` rises, the reset synchronizer takes two or three ``clk`` edges and
the table walk 257 more, so the ``clk`` domain opens about 260 cycles after release. The
scheduler, the PHY's DFI side and the fabric port logic are reset with ``rst_n``. What each
reset does at the ports is given in the interface specification, section Resets.


Scan and clock gating
=====================

The design has full scan with ``SDFHx1`` flops, which have QN only, so chains invert. There
are 32 chains: 31 for the ``clk`` flops and one of their own for the ``pclk`` flops. Chains
hold at most 650 flops and are stitched by location after the first global placement. The
31 ``clk`` chains hold up to 20,150 flops against about 20,000 expected (estimate). In
``shift`` mode ``scan_en`` and ``test_mode`` are high and both clocks come from the tester at
100 MHz, so a full load takes 650 cycles (6.5 us).

Clock gates are ``ICGx1`` cells behind ``dddc_clock_gate``, with ``scan_en`` as the test
enable. They gate the hold stages, tracker entries, buffer registers and the register
file. Registers that drive ports, the ``in`` register and the hazard queue's valid bits are
never gated.


Floorplan
=========

Outline
-------

The outline is a rectangle of width to height 4 to 5. With macro area M, cell area C,
target utilization U and the keep-out of side W/6, the usable area is
W x 1.25 W - (W/6)^2 = 1.2222 W^2, so W = sqrt((M + C) / (1.2222 U)).

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Quantity
     - Derivation
   * - macro area M
     - 6 x 33.25 x 46.8 + 8.36 x 42.0 + 16.72 x 84.0 + 16.72 x 21.6
       = 9,336.6 + 351.1 + 1,404.5 + 361.2 = 11,453 um2
   * - routed cell area C (estimate)
     - 10,500 um2, with about 20,000 scan flops and the hold buffers at the SRAM inputs
   * - width W at U = 50%
     - sqrt(21,953 / 0.611) = 189.5 um, taken as 190 um
   * - die
     - 190 x 237.5 um = 45,125 um2
   * - keep-out
     - 190 / 6 = 31.67 um square at the south-west corner, 1,003 um2
   * - core less keep-out
     - 45,125 - 1,003 = 44,122 um2
   * - utilization (estimate)
     - 21,953 / 44,122 = 49.8%
   * - cell area at 50%
     - 0.50 x 44,122 - 11,453 = 10,608 um2

Utilization is the area of standard cells, taps and macros over the core less the
keep-out, and the project's own check measures it that way. The core is taken as the die.
The row grid (0.27 um rows, 0.054 um sites) trims it by less than 0.3 um in each
direction. The outline is set again from the first full pass and frozen at RTL freeze.

The keep-out holds the PHY's process, voltage and temperature monitor. It has a placement
blockage, a routing blockage on M1 to M4 and no pins.

Second outline
--------------

The north edge moves down by 5% of the height, 0.05 x 237.5 = 11.875 um, to 225.625 um.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Quantity
     - Derivation
   * - die
     - 190 x 225.625 um = 42,869 um2
   * - core less keep-out
     - 42,869 - 1,003 = 41,866 um2
   * - utilization (estimate)
     - 21,953 / 41,866 = 52.4%, against at most 56%
   * - cell area at 56%
     - 0.56 x 41,866 - 11,453 = 11,992 um2, 14% above the estimate

The netlist after scan stitching is frozen and reused, so chains keep their order.
Placement, clock tree and routing are redone. West, east and south pins keep their
positions and layers. North pins and north macros are placed from the north edge and move
down with it, keeping their order. No west or east pin lies above y = 224 um in either
outline, so the stretch of those edges inside the strip carries none. The revision is
checked by equivalence to the base netlist and by a comparison of pin positions.

Macros
------

Every fakeram macro has its signal pins on M4 along its west side. R0 therefore faces its
pins west and MY faces them east. The scripts find macros by query and place them from the
values below. Positions are in um, and the y values of north macros are for the base
outline and move down 11.875 um in the second.

.. list-table::
   :header-rows: 1
   :widths: 22 14 32 32

   * - Macro group
     - Orient
     - Place
     - Note
   * - write buffer, left column
     - MY
     - x 24.0 to 57.25, y 141.9 to 235.5
     - two macros stacked, top edge 2 um below the north edge
   * - write buffer, right column
     - R0
     - x 81.25 to 114.5, y 141.9 to 235.5
     - the 24 um channel between the columns holds the bank registers and hold buffers
   * - error counts
     - MY
     - x 118.0 to 134.72, y 151.5 to 235.5
     - pins face a 12 um channel with the manager's registers
   * - error log
     - R0
     - x 146.72 to 163.44, y 213.9 to 235.5
     - pins face the same channel
   * - mark table
     - R0
     - x 146.72 to 155.08, y 171.9 to 213.9
     - below the error log
   * - read return
     - MY
     - x 132.75 to 166.0, y 2.0 to 48.8 and 48.8 to 95.6
     - placed from the south, same place in both outlines, pins face the east strip

The write buffer's channel is 24 x 93.6 = 2,246 um2, and its registers, muxes and hold
buffers need about 814 um2, 36% of it (estimate). The east strip, x 166 to 190, holds the
``out`` register and the output stage beside the read return pins.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Content
   * - west column, x 0 to 24
     - DFI input register, first syndrome stage, encoder output register, above the
       keep-out
   * - read band, y 34 to the write buffer
     - syndromes, solver lanes and hold stages, running west to east, about 108 um high in
       the base outline and 96 um in the second
   * - north-east, below the command pins
     - read tracker, hazard queue (beside ``fab_wr_addr``), scrub and the ``cmd_wq`` register
   * - east strip, x 166 to 190
     - read output stage and fabric write port register

The read path runs west to east through the read band, over the read return column on M6
into the east strip. The write path runs from the east pins to the write buffer's channel
and on to the encoder at the west edge.

Pins
----

The block has 2,570 signal pins. The west edge holds the 1,154 DFI pins in 190 um, one
every 0.165 um on average or every 0.33 um on each of its two layers, which is about seven
M4 and five M6 tracks. The east edge holds 1,114 fabric pins in 222 um, and the north edge
149 command pins in 22 um, the densest of the others at 0.148 um on average. The 153
south pins stay clear of the keep-out and of the read return column. Spans, layers and
order are given in the integration notes, section Pins.


Power grid
==========

The grid has followpin rails on M1 and M2, straps on M5 and M6, and a mesh on M7, M8 and
M9. The M8 and M9 mesh is denser over the two SRAM clusters. Macro grids join the SRAMs'
M4 supply pins from M5. M8 and M9 carry supply only.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Quantity
     - Value
   * - SRAM power
     - 6 x 5 mW (64x256) + 3 x 2 mW = 36 mW, the specification's figures
   * - write buffer cluster
     - 20 mW over 4 x 1,556 um2 = 3.2 W/mm2
   * - read return cluster
     - 10 mW over 2 x 1,556 um2 = 3.2 W/mm2
   * - cell power
     - from the activity of the sustained workload run (none yet)
   * - feed
     - bumps 50 um apart for each rail, each modelled as feed points over its 16 um pad on
       M9
   * - limit
     - static drop within 3% of the supply on each rail

With point feeds 50 um apart, the SRAM clusters would see about 5.6% of static drop
(estimate), which is why the pads are modelled over their area and the upper mesh is
denser there. The assumed bump map is given in the integration notes, section Power. The
3% covers the block's grid from the bump pads down, and the chip's drop above the bumps
adds to it.


Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - Item
     - Plan
     - Measured
   * - cells
     - about 50,000 placed, without fill, taps and decaps (estimate)
     - none yet
   * - SLVT share
     - at most 35% of cells, LVT for the rest
     - none yet
   * - clean latency
     - 4 cycles, bound 4
     - none yet
   * - corrected latency
     - 10 cycles, bound 11
     - none yet
   * - throughput
     - one line per cycle each way
     - none yet
   * - setup
     - 889 ps less 27 ps uncertainty and 5% OCV, at SS 0.63 V 100 C
     - none yet
   * - hold
     - 8 ps uncertainty, at FF
     - none yet
   * - port delays
     - DFI 320 ps, fabric and command 400 ps, APB 4 ns
     - none yet
   * - utilization
     - 49.8% base, 52.4% second outline (estimates)
     - none yet
   * - static IR drop
     - 3% per rail
     - none yet
   * - routing
     - signal on M1 to M7, supply only on M8 and M9
     - none yet

A fabric write is refused for one cycle for every line that can be written back (section
Write paths). In that cycle the corrected line takes the bank instead, so the codec still
stores and writes one line per cycle on DFI. Lines with errors only at the marked device,
clean lines and uncorrectable lines cost no fabric cycle. The write throughput is therefore
counted as lines written on DFI (demand and corrected), and the fabric's acceptance rate is
reported beside it. A hard-failed device that is not yet marked can make every line a
write-back candidate, and fabric writes then wait until the device is marked or its count
saturates.
