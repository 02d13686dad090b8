=============================================
dddc double-device data correction codec
=============================================

The codec sits between the scheduler of a lockstep DDR4 memory controller and its PHY. It
serves one pair of lockstepped 72-bit channels, and the processor carries four of them. It
encodes every 64-byte line written to the pair, checks and corrects every line read back,
keeps the marks and error counts of failing devices, scrubs memory in the background and
writes corrected lines back. It is one flat block, ``dddc``, in ASAP7 at 1.125 GHz, with
nine single-port SRAM macros. About 50,000 standard cells were planned, and the first
synthesis counted 83,040 cells and 23,247 flops (run ``place-06``). The outline and the
scan chains are set from that count.

The requirements win wherever this specification differs from them. Ports, registers and
every rule visible at the block's edge are given in the interface specification, which
this document cites by section. Chip-level placement, bumps and views are in the
integration notes. A measured figure names the run that gave it. Other sizes are derived
here and marked as estimates.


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
     - all 512 bits as received, in both codewords

A codeword that alone would have been corrected is returned as received when the other
codeword of its line is uncorrectable, and the line is never written back. The reference
model implements these rules bit for bit and gives the expected data and status for every
test.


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
so a single lane could not hold one line per cycle. The release, with two lanes, missed
the planned 50,000 cells, and the outline was corrected rather than the lane count.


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
waiting list. Waiting lines leave in arrival order, in cycles without a fresh line. The head
of the list can leave from the cycle after it became the head. A line that joins an empty list
is also loaded into a head register of 512 bits, the next line is read from the buffer in the
cycle in which its predecessor leaves, and read data that do not leave in the next cycle are
kept in the head register. A waiting line therefore leaves in every cycle in which ``out`` is
free and no fresh line arrives. Lines leave in any order, and the tag names them. The tracker
frees an entry when its line leaves, and the credit pulse follows in the next cycle at the
earliest.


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

A fabric write goes to the bank that the DFI read does not use in its store cycle, or with no
DFI read to the bank with more free demand slots. The bank is chosen in the cycle of the store,
so a write that waits behind a write-back takes the bank that is free when it stores. ``fab_wr_ready`` is a register, set from the
state of the cycle before. It is high only while all of the following hold.

* The codec is open (out of reset and table clear).
* Each bank has at least four free demand slots, which covers every write accepted but not
  yet stored and the one that can be accepted next.
* The recent-write set, counting the writes accepted up to three cycles before, has at least
  three free entries in the cycle before (rule 4 below). The writes of the two cycles before
  and of this cycle then still fit in its 16 entries.
* No write-back was requested in the cycle before. A write-back requested at a line's exit
  in cycle 8 stores in its cycle 9 and takes that cycle's store, so the write accepted
  two cycles earlier stays one cycle longer in the channel register and the one behind
  it in the east register. Ready is low in cycle 9, so the two registers hold every
  write in flight.

A write-back therefore costs one cycle of fabric acceptance, and a line that is not written
back costs none, whether it is clean, uncorrectable, stale or has errors only at a marked or
saturated device (section Budgets). A write accepted in cycle t is stored in cycle t+2, or
one cycle later for each write-back stored in the cycles between. A write-back that is
requested but dropped for want of a free corrected slot still costs the fabric cycle, and
the waiting write stores in that cycle.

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
counted in ``WB_DROP_COUNT`` and marked in the line's log entry. With no ``cmd_wr`` in
cycle 8, the write-back takes bank 0 if it has a free corrected slot and bank 1 otherwise,
and it is dropped only when neither has one.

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
     - one access per cycle, a line that finds ``out`` busy is written, and the next
       waiting line is read in the cycle in which its predecessor leaves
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
exit edge every codeword that located an unmarked device gives an event of its rank and
bank and device. Events wait in a queue of eight, which absorbs an event equal to one
already waiting, so a device seen in both codewords of a line counts once. The
read-modify-write engine serves one event every two cycles and follows it with a mark
update when the event marks or saturates the device. A soft error read several times
before it is written back is counted each time. Counting, marking and the saturated-device
list are specified as seen over APB in the interface specification, section Count entry.

Error log
---------

The manager appends one entry for every line whose status is not clean, demand and scrub
lines alike. A full log stops, and every entry that it refuses is counted in
``LOG_DROP_COUNT``. Reading ``LOG_LO`` pops the oldest entry and latches its high word into
``LOG_HI``, so an entry never tears across the two reads. From release 1.1 the register
file compares the count of held entries with ``LOG_THRESHOLD`` and sets ``IRQ_STATUS`` bit
3, which can raise ``irq_ce``, so software can empty the log before it refuses entries. From
release 1.2 every refused entry also sets ``IRQ_STATUS`` bit 4, which ``irq_log_en`` forwards
to ``irq_ce`` as it does bit 3, so software learns of lost entries without polling
``LOG_DROP_COUNT`` (interface specification, section Registers).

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
   cycle 8. A stale line is returned and logged but never queued. Order does not depend
   on the last compare. Without it the write-back is stored in cycle 9, ahead of the
   demand write, and is announced and written first. The compare saves a write-back
   that the demand write would overwrite at once.
#. A demand write accepted in cycle t is in a recent-write set of 16 entries from cycle
   t+1 through cycle h+3, where h is the cycle of its ``cmd_wq`` handshake, and leaves it
   at edge h+4. A read whose registered address hits the set starts stale. This covers
   reads issued up to cycle h+2, within the scheduler's reaction time. ``fab_wr_ready``
   stays low unless the set has room for every write that can still be accepted.

A line is queued for write-back only when ``writeback_en`` is set, no codeword is
uncorrectable, the line is not stale, and one of its codewords corrected an unmarked
device that is not in the saturated-device list of the mark entry that the line carries.
Scrub lines are written back like demand lines. Lines in which only the marked device was
corrected are not written back. The saturated-device list travels with the read from its
lookup, because the single-port count table cannot be read at the exit at line rate.

Protocol models
---------------

The ordering rules were model-checked in Murphi before the hazard RTL was written, and
``make model`` runs both models. Each has one line, two tracker entries, two demand slots,
two corrected slots and two recent-write entries, the smallest size at which requests
collide. The message model has fabric, codec, scheduler and DRAM as agents that exchange
ordered messages, and a message that its receiver does not expect is an error. The
pipeline model steps the tracker, the hazard queue, the recent-write set and the
``cmd_wq`` port one cycle per rule, with the registers on both sides of the port and only
the stalls and bypasses stated here. Both check that no write replaces newer data in
memory, that no announced slot is freed or reused, and that every state can drain.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Model
     - States
     - Time, 2 threads
     - Result
   * - messages
     - 2,541,464
     - 126 s
     - no error
   * - pipeline
     - 603,196
     - 106 s
     - no error

Each fix was then switched off alone.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fix switched off
     - Result
   * - cancel wins over a load of ``cmd_wq`` at the same edge (rule 2)
     - pipeline model: ``cmd_wq`` announces a slot that the cancel has freed
   * - ``fab_wr_ready`` low while the recent-write set lacks room (rule 4), with one entry
     - both models: a write-back lands after a newer demand write
   * - recent-write entry released at edge h+3 instead of h+4 (rule 4)
     - pipeline model: the same order failure
   * - port address compare at the exit (rule 3)
     - pipeline model: no error in 600,712 states

The models fixed these rules, which the interface specification states at the ports.

* Announcements follow the order in which slots are written, demand and corrected alike.
* A cancel wins over a load of the same entry into ``cmd_wq`` at the same edge.
* A demand write is in the recent-write set from cycle t+1 through cycle h+3.
* The scheduler may read the line in cycles h+1 and h+2 without regard to the write, and
  from h+3 on it does not read it until the write is on ``cmd_wr``.
* A ``cmd_wr`` and a ``cmd_rd`` of one line in the same cycle go to DRAM write first.

Both models have one line, so a compare that must miss another line is not checked.
Marks, saturated devices, ``writeback_en``, reset, scan and the register file are left
out. The message model has no timing, so same-cycle collisions are checked only in the
pipeline model. The pipeline model treats every line as correctable, has a fixed read
latency of eight cycles, leaves out the read return and its stall, and has one pool of
slots without banks. It frees a cancelled slot at once, where the write buffer frees it
later, when the announcement order skips it. Its scheduler sends at most one ``cmd_rd``
and one ``cmd_wr`` per cycle and issues writes in announcement order.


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
replayed. After ``rst_n`` rises, the reset synchronizer takes two ``clk`` edges (three if
the release falls close to an edge) and the table walk 256 cycles, so the ``clk`` domain
opens 258 or 259 cycles after release. The scheduler, the PHY's DFI side and the fabric port logic are reset with ``rst_n``. What each
reset does at the ports is given in the interface specification, section Resets.


Scan and clock gating
=====================

The design has full scan with ``SDFHx1`` flops, which have QN only, so chains invert. There
are 32 chains of at most 770 flops. The ``clk`` flops are stitched by location after the
first global placement into 31 chains of equal length, and the ``pclk`` flops have a chain
of their own, whose ends are timed against ``pclk``. The 31 chains hold at most 23,870
``clk`` flops. The ``clk`` chains are 763 or 764 flops long (``signoff-09``). In ``shift`` mode
``scan_en`` and ``test_mode`` are high and both clocks come from the tester at 100 MHz, so
a full load takes 770 cycles (7.7 us).

Every clock gate is one SLVT ``ICGx5`` cell with ``scan_en`` as the test enable, so every
gate is open while the chains shift. The RTL has 245 gates behind ``dddc_clock_gate``, on
the syndrome, solver and hold stages, the ``corrected`` register, the tracker entries, the
write buffer's registers and slot addresses, and the register file's settings. Synthesis
adds gates on the register enables of four bits or more, 544 gates on 5,722 register bits
(``signoff-09``). It leaves the input registers ungated, because their enable multiplexer
holds their data after the clock. The layout resizes every gate to ``ICGx5`` before the
clock tree is built, so that each gate drives its branch with fewer buffers below it. The
valid, ready, enable, status, credit and interrupt outputs, the ``in`` register and the
hazard queue's valid bits are never gated. The data registers of ``dfi_wrdata``,
``fab_rd``, ``cmd_wq`` and ``apb_prdata`` are gated by synthesis.


Floorplan
=========

Outline
-------

The outline is a rectangle of width to height 4 to 5, set from the first synthesis. The
placed area A holds the standard cells, taps and macros. With target utilization U and the
keep-out of side W/6, the usable area is W x 1.25 W - (W/6)^2 = 1.2222 W^2, so
W = sqrt(A / (1.2222 U)).

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Quantity
     - Derivation
   * - macro area
     - 6 x 33.25 x 46.8 + 8.36 x 42.0 + 16.72 x 84.0 + 16.72 x 21.6
       = 9,336.6 + 351.1 + 1,404.5 + 361.2 = 11,453 um2
   * - placed area at placement
     - about 27,600 um2 with the macros, 27,556 to 27,634 um2 in runs ``place-04`` to
       ``place-06``
   * - growth to the routed block (estimate)
     - about 5% for the clock tree, hold buffers and repair, so A = 29,000 um2
   * - width W at U = 50%
     - sqrt(29,000 / 0.611) = 217.8 um, taken as 220 um
   * - die
     - 220 x 275 um = 60,500 um2
   * - core
     - the die less a 1.08 um margin, 217.84 x 272.84 um = 59,436 um2
   * - keep-out
     - 220 / 6 = 36.67 um square at the south-west corner of the die, 1,266 um2 of it in
       the core
   * - core less keep-out
     - 59,436 - 1,266 = 58,170 um2
   * - utilization at placement (estimate)
     - 27,600 / 58,170 = 47.4%
   * - utilization routed (estimate)
     - 29,000 / 58,170 = 49.9%
   * - placed area at 50%
     - 0.50 x 58,170 = 29,085 um2, 5.4% above the placed area

Utilization is the area of standard cells, taps and macros over the core less the
keep-out, and the project's floorplan check measures it that way over whole rows. The
base outline leaves little room for growth after placement. Both routed outlines meet
their targets, as measured in section Budgets. The outline is frozen at RTL freeze.

The keep-out holds the PHY's process, voltage and temperature monitor. It has a placement
blockage, a routing blockage on M1 to M4 and no pins, and no row reaches into it. Supply straps on
M5 and above cross it, but their pin shapes stop at its edges, and no bump feeds the grid inside it.

Second outline
--------------

The north edge moves down by 5% of the height, 0.05 x 275 = 13.75 um, to 261.25 um.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Quantity
     - Derivation
   * - die
     - 220 x 261.25 um = 57,475 um2
   * - core less keep-out
     - 217.84 x 259.09 - 1,266 = 55,174 um2
   * - utilization at placement (estimate)
     - 27,600 / 55,174 = 50.0%
   * - utilization routed (estimate)
     - 29,000 / 55,174 = 52.6%, against at most 56%
   * - placed area at 56%
     - 0.56 x 55,174 = 30,897 um2, 12% above the placed area

The netlist after scan stitching is frozen and reused, so chains keep their order.
Placement, clock tree and routing are redone. West, east and south pins keep their
positions and layers. North pins and north macros are placed from the north edge and move
down with it, keeping their order. No west or east pin lies above y = 259.0 um in either
outline, so the stretch of those edges inside the strip carries none. The revision is
checked by equivalence to the base netlist and by a comparison of pin positions.

Macros
------

Every fakeram macro has its signal pins on M4 along its west side. R0 therefore faces its
pins west and MY faces them east. The floorplan script finds each macro by its master and
its unit's instance name, and places it from the values below. Origins are snapped to the
0.048 um M4 track grid. Positions are in um for the base outline. North macros are placed
from the north edge and sit 13.776 um lower in the second outline (13.75 um and the grid
snap). The read return column is placed from the south and does not move.

.. list-table::
   :header-rows: 1
   :widths: 22 10 34 34

   * - Macro group
     - Orient
     - Place
     - Note
   * - write buffer, west column
     - MY
     - x 27.5 to 60.75, y 178.416 to 225.216 and 226.224 to 273.024
     - two macros stacked 1 um apart, top edge 2 um below the north edge, west edge at
       W/8
   * - write buffer, east column
     - R0
     - x 84.75 to 118.0, same rows
     - the 24 um channel between the columns holds the bank registers and hold buffers
   * - error counts
     - MY
     - x 121.5 to 138.22, y 189.024 to 273.024
     - pins face a 12 um channel with the manager's registers
   * - error log
     - R0
     - x 150.22 to 166.94, y 251.424 to 273.024
     - pins face the same channel
   * - mark table
     - R0
     - x 150.22 to 158.58, y 207.408 to 249.408
     - 2 um below the error log
   * - read return
     - MY
     - x 162.75 to 196.0, y 2.016 to 48.816 and 49.824 to 96.624
     - pins face the 24 um east strip, same place in both outlines

Rows are cut around every macro with a 2 um halo and start east of the keep-out. Tap cells
are placed every 25 um. The write buffer's channel is 24 x 94.6 = 2,271 um2, and its
registers, muxes and hold buffers were estimated at about 814 um2, 36% of it, before the
RTL was written.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Content
   * - keep-out, x 0 to 36.67, y 0 to 36.67
     - no cells, rows or pin shapes of any signal or supply, and no routing on M1 to M4
   * - west column, x 0 to 27.5
     - DFI input register, first syndrome stage, encoder output register, above the
       keep-out
   * - read band, y 39 to the write buffer
     - syndromes, solver lanes and hold stages, running west to east, about 139 um high in
       the base outline and 126 um in the second
   * - north-east, below the command pins
     - read tracker, hazard queue (beside ``fab_wr_addr``), scrub and the ``cmd_wq`` register
   * - write buffer channel, x 60.75 to 84.75
     - bank registers, the register beside the buffer and the hold buffers of the macro
       inputs
   * - table channel, x 138.22 to 150.22
     - the manager's registers beside the error counts, error log and mark table
   * - east strip, x 196 to 220
     - read output stage and fabric write port register

The read path runs west to east through the read band, over the read return column on M6
into the east strip. The write path runs from the east pins to the write buffer's channel
and on to the encoder at the west edge.

Pins
----

The block has 2,570 signal pins, placed by the pin script in the order given in the
integration notes, section Pins. The west edge holds the 1,154 DFI pins in 220 um, one
every 0.191 um on average or every 0.381 um on each of its two layers. The east edge holds
558 read return pins and 556 write pins in 128 um each, one every 0.23 um. The north edge
holds 149 command pins in 47.8 um, one every 0.32 um, and the south edge 153 pins in
121 um. West and east pins start 2.33 um above the keep-out, and south pins stop 2.75 um
short of the read return column.


Power grid
==========

The grid has followpin rails on M1 and M2, straps on M5 and M6, and a mesh on M7, M8 and
M9. Macro grids of M5 straps at 2.7 um pitch join each SRAM's M4 supply pins, with a 1 um
halo that stays inside the rows' 2 um cut, so that the rails beside a macro keep their
straps. M8 and M9 carry supply only. The M8 straps stop at the core boundary, so no supply
shape lies on the west or east edge. The M9 straps run the full height of the die and are
the supply pins, except where they cross the keep-out: the pins stop at its edge.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Layer
     - Width (um)
     - Pitch (um)
     - Note
   * - M1, M2
     - 0.018
     - row
     - followpin rails
   * - M5
     - 0.12
     - 5.4
     - core straps
   * - M6
     - 0.288
     - 5.4
     - core straps
   * - M7
     - 0.544
     - 10.8
     - mesh
   * - M8
     - 2.0
     - 10.8
     - mesh
   * - M9
     - 2.0
     - 10.0
     - mesh under the bump columns, fed by the bumps

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Quantity
     - Value
   * - SRAM power
     - 6 x 5 mW (64x256) + 3 x 2 mW = 36 mW, the specification's figures, added to the
       macros' own Liberty power
   * - write buffer cluster
     - 20 mW over 4 x 1,556 um2 = 3.2 W/mm2
   * - read return cluster
     - 10 mW over 2 x 1,556 um2 = 3.2 W/mm2
   * - feed
     - 30 ``VDD`` and 30 ``VSS`` bumps in the base and 25 of each in the second outline,
       each rail on a 50 um pitch, the rails sharing columns and their rows alternating
       25 um apart, each bump a 16 um pad over the M9 straps
   * - limit
     - static drop within 3% of the supply on each rail

The upper mesh is the same over the whole core, with no extra straps over the SRAM
clusters. The M8 and M9 straps are 2 um wide, the widest that the kit's rules allow. Each
rail's M9 straps have the other rail's midway between them and sit under the bump columns,
so that each pad covers two straps of its rail, 2.5 and 7.5 um from its centre, and feeds
them at its centre and 7 um north and south of it. The bump map of each outline is
derived from its die and its M9 straps, and is given in the integration notes, section
Supply and bumps. The 3% covers the block's grid from the bump pads down, and the chip's
drop above the bumps adds to it. The measured power and drop are given in section Budgets.

In the second outline each rail's nearest bump row lies about 43 um from one edge, where
the error log draws on ``VDD`` and the read return's south macro on ``VSS``.


Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - Item
     - Plan
     - Measured
   * - cells
     - about 50,000 placed, without fill, taps and decaps (estimate before the RTL), at
       most 100,000 at synthesis
     - 77,988 cells at synthesis (``signoff-09``), and 96,661 placed in the base and 97,271
       in the second outline with the clock tree and repair buffers (``signoff-09``,
       ``signoff-09s``)
   * - SLVT share
     - at most 35% of cells, LVT for the rest
     - 3.0% of the placed cells in the base and 4.2% in the second outline (``signoff-09``,
       ``signoff-09s``)
   * - clean latency
     - 4 cycles, bound 4
     - 4, worst uncontended line in every testbench run that measures it
   * - corrected latency
     - 10 cycles, bound 11
     - 10, the same way
   * - throughput
     - one line per cycle each way
     - 1,000 read and 1,000 written lines per 1,000 cycles (763 of them accepted from the
       fabric), testbench run ``workload``
   * - setup
     - 889 ps less 27 ps uncertainty and 5% OCV, at SS 0.63 V 100 C
     - worst slack +29.6 ps in the base and +33.0 ps in the second outline, functional
       mode with extracted parasitics and propagated clocks (``signoff-09``,
       ``signoff-09s``)
   * - hold
     - 8 ps uncertainty, at FF
     - worst slack +9.1 ps in both outlines, both modes (``signoff-09``, ``signoff-09s``)
   * - port delays
     - DFI 320 ps, fabric and command 400 ps, APB 4 ns
     - in the constraints, met in both outlines (``signoff-09``, ``signoff-09s``)
   * - utilization
     - at most 50% base and 56% second outline, estimated in section Floorplan
     - 48.7% in the base and 51.4% in the second outline over the core less the
       keep-out (``signoff-09``, ``signoff-09s``)
   * - power at TT
     - no limit, with the SRAM power of section Power grid
     - 105.8 mW in each outline on the activity of the
       sustained workload run, 64.9 mW of it in the SRAMs (``signoff-09``, ``signoff-09s``,
       estimate, since the macros have typical views only)
   * - static IR drop
     - 3% per rail
     - 1.00% on ``VDD`` and 1.49% on ``VSS`` in the base, 1.52% on ``VDD`` and 1.04% on
       ``VSS`` in the second outline (``signoff-09``, ``signoff-09s``, estimate, since the
       SRAM currents rest on typical views)
   * - routing
     - signal on M1 to M7, supply only on M8 and M9
     - signal on M2 to M7 and clocks on M4 to M7, no overflow and no router marker in
       either outline (``signoff-09``, ``signoff-09s``)

The workload run measures three rates over a steady window of 2,000 cycles.
``read_lines_per_kcycle`` counts lines delivered on the fabric read port,
``write_lines_per_kcycle`` counts lines written on DFI, demand and corrected, and
``fabric_write_lines_per_kcycle`` counts writes accepted on the fabric port. Its traffic
mixes clean lines, single-device errors, uncorrectable lines and marked devices in both
directions at full rate.

A fabric write is refused for one cycle for every line that is written back (section
Write paths). In that cycle the corrected line takes the store instead, so the codec still
stores and writes one line per cycle on DFI. The write throughput is therefore counted on
DFI, and the fabric's acceptance rate is reported beside it, the rest of the DFI writes
being write-backs. A hard-failed device that is not yet marked can make every line a
write-back, and fabric writes then wait until the device is marked or its count saturates.
