=================
Design review
=================

The plan was reviewed against the requirements before any design work. Every finding is a
fault shown by a concrete case, and every fix is part of the specification. A second
reading of the fixed plan found six more cases, and a reading of the one change after the RTL freeze
found four, listed last. The last column names the
testbench run, protocol model or flow run that covers each row and its result. Bench runs
are those of the top-level testbench on the RTL, and all twelve pass. Flow runs are listed
in the run records, and the protocol models are described in the specification, section
Ordering.

First reading
=============

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 28 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A scrub read of line L finds a correctable error. A demand write to L is accepted
       while the line is in the hold stages or waits for a bank. The stale bit copied at
       issue is clear and the queue has no entry yet, so the write-back is announced after
       the demand write and overwrites it with old data.
     - serious
     - The tracker index travels with the line. The exit edge reads the stale bit and
       compares the registered demand address. The queue entry is allocated at that edge
       with its address live in the compare, and a corrected write is announced only after
       its slot is written.
     - bench run ``hazards``, demand write in every cycle from 4 before ``cmd_rd`` to 2
       after the announcement, passes. Pipeline model, no error in 572,924 states
   * - R2
     - A demand write is announced in cycle a. A scheduler with registered ports chose a
       read of its line for cycle a+1 before it saw the write. The read enters the tracker
       after the announcement, nothing marks it stale, and its write-back lands after the
       demand write.
     - serious
     - A recent-write set holds every demand write through cycle h+3 of its announcement
       transfer h, and a read that hits it starts stale. The interface states the
       scheduler's two-cycle reaction time.
     - bench run ``hazards``, read 0 to 5 cycles after the transfer, written back only
       from 3 on, passes. Message model, no error in 2,541,464 states. Pipeline model with
       the entry released a cycle early fails, as expected
   * - R3
     - A corrected write sits in the ``cmd_wq`` register with ready low, or high in that
       very cycle. A demand write cancels it and frees its slot, the slot is reused, and
       the scheduler later writes the new data to the old address.
     - serious
     - A write loaded into the port register counts as announced. It is never cancelled
       and keeps its slot until its DFI write.
     - bench run ``hazards``, cancels with ready low and one cycle before, in and after the
       take cycle, passes. Both models, no error
   * - R4
     - With the fabric stalled, six corrected lines are followed six cycles later by six
       clean lines, so two lines reach the output in each of six cycles. The return buffer
       takes one write per cycle and lines are lost. A six-line skid (about 2,200 um2)
       does not fit the east strip.
     - serious
     - A clean line takes the short path only when no corrected line reaches the output at
       the same edge. Otherwise it stays on the hold pipeline with a zero correction.
     - bench run ``stall``, that alignment with the fabric running and stalled, passes
   * - R5
     - With both ways at full rate, the DFI read uses one write-buffer bank every cycle and
       a fabric write the other. Write-backs never find a bank, and they vanish.
     - serious
     - The order on a bank is DFI read, corrected write, fabric write. A write-back stores
       in its line's cycle 9, the fabric write that would store then waits a cycle, and
       ``fab_wr_ready`` is low in that cycle. With no free corrected slot, a write-back is
       dropped, counted and logged.
     - bench run ``fullrate``, every read corrected beside full-rate writes (1,500
       write-backs, none dropped), then 60 write-backs with the announcements held (32
       queued, 28 dropped and counted), passes. Bench run ``workload``, 1,000 DFI writes per
       1,000 cycles, passes
   * - R6
     - ``rst_n`` alone with 64 reads outstanding. Credits never return and the scheduler
       hangs. A read in the first cycle after release is lost, and every later DFI line is
       paired with the wrong read.
     - serious
     - The scheduler and the PHY's DFI side are reset with ``rst_n``. Credits start at 0
       and the codec returns 64 after its reset and table clear. DFI data with no
       outstanding read are dropped and raise a sticky error and ``irq_ue``.
     - bench run ``reset_core``, ``rst_n`` alone in mid-traffic, a read with the first
       credit and DFI data with no read outstanding, passes
   * - R7
     - ``rst_n`` asserts 300 ps after an edge. ``fab_wr_ready`` resets at the next edge
       only, so the fabric completes a write that the codec then drops. ``cmd_wq`` and
       slot ownership fail the same way.
     - serious
     - Valid, ready, enable and credit outputs are gated by their domain's reset at the
       pin.
     - bench runs ``reset_core`` and ``reset_apb``, outputs checked low in every cycle of
       each reset, pass
   * - R8
     - Device 9 has failed and is not marked. Codeword 0 has device 9 alone (corrected)
       and codeword 1 devices 9 and 22 (uncorrectable). The line is written back with fresh
       check symbols, and the next read of codeword 1 is clean with two wrong symbols.
     - serious
     - A line is written back only when no codeword is uncorrectable, and it is returned
       as received in both codewords.
     - bench run ``inject``, the line without and with device 9 marked, read back after
       the write-back window, passes
   * - R9
     - The mark and count macros power up random. About half the entries carry a false
       mark, counts start saturated, and the four-state run shows X on ``fab_rd_status``
       and ``cmd_wq_valid``. Scan shift also writes random words into every macro.
     - serious
     - A 256-cycle walk clears both tables after each ``rst_n`` with the ports closed. The
       SRAM wrappers hold chip enable low while ``scan_en`` is high.
     - bench run ``reset_core``, tables made dirty and cleared by the walk, and a shift
       followed by both resets and traffic, passes on the RTL and the final netlist (run
       ``signoff-01g``). The four-state reset check passes on the RTL
   * - R10
     - The read return column faced west into a 4.3 um gap in front of the error-count
       macro, with 1,024 data pins and about 2,600 hold buffers, while its output stage
       sat on the far side.
     - serious
     - The column is mirrored (MY) with its pins facing a 24 um east strip that holds the
       output stage. The small tables moved north.
     - runs ``route-03`` and ``route-04``: global route with no overflow, no router
       markers, setup met at sign-off (``signoff-01``)
   * - R11
     - The write buffer's 12 um channel faced 2,084 pins and needed 814 um2 of registers,
       muxes and hold buffers, 72% of its area before taps and 106% with a skid.
     - serious
     - The channel is 24 um wide and holds the bank registers and hold buffers only (36%,
       estimate).
     - runs ``route-03`` and ``route-04``: no global-route overflow and no router markers
       in the 220 x 275 um outline
   * - R12
     - With point feeds on M9 50 um apart, the SRAM clusters at about 3 W/mm2 see about
       5.6% static drop against 3%.
     - serious
     - Each bump feeds over its 16 um pad, the M8 and M9 mesh is denser over the SRAM
       clusters, and the bump map is in the integration notes.
     - sign-off run ``signoff-01``, base outline: VDD 1.39%, VSS 2.81%. The second
       outline is not judged yet
   * - R13
     - 17,000 to 20,000 flops give 9,800 to 11,300 um2 of routed cells. In 180 x 225 um
       that is 54 to 57% in the base outline and 57 to 61% after the strip, above 56%.
       32 chains of 450 hold only 14,400 flops.
     - serious
     - The outline became 190 x 237.5 um with chains of up to 650 flops, to be set again
       from the first synthesis. That count was 83,040 cells and 23,247 flops, so the
       outline is now 220 x 275 um (47.4% at placement, estimate) and chains hold up to
       750 flops.
     - flow runs ``place-04`` to ``place-06``: 63.9% in 190 x 237.5 um and chains of 747,
       floorplan check fails both, outline and chains set again. In 220 x 275 um the
       routed ``route-04`` has 49.5% and chains of at most 750, and the floorplan check
       passes
   * - M1
     - One solver lane cannot keep up with a marked device, because DFI has no
       back-pressure.
     - minor
     - The release is built with two lanes, and only two are implemented.
     - bench run ``workload``, eight marked rank and bank entries at full read rate, 1,000
       lines per 1,000 cycles, passes
   * - M2
     - A ready sampled a cycle late drops or repeats a transfer.
     - minor
     - ``fab_rd_ready``, ``cmd_wq_ready`` and ``cmd_scrub_ready`` enable their output
       registers directly.
     - bench runs ``stall``, ``scrub`` and ``random`` (seeds 1 and 2), random ready on
       all three, pass
   * - M3
     - At high event rates the error log would wrap within one APB read, and a 64-bit entry
       could tear across two 32-bit reads.
     - minor
     - The log stops when full and counts its drops. Reading ``LOG_LO`` latches the whole
       entry.
     - bench run ``registers``, the log filled (128 held, 4 refused and counted), and
       ``reset_apb``, ``presetn`` in each cycle of a ``LOG_LO`` read, pass
   * - M4
     - The count read-modify-write serves about half an event per cycle.
     - minor
     - None to the rate, since counts are statistics. Merged and dropped events are
       counted, and the specification states that a soft error read several times counts
       each time.
     - bench run ``registers``, six events of one device in a burst (count 4, merged 2,
       dropped 0), passes
   * - M5
     - A slot leaks if the scheduler merges an announced corrected write into a demand
       write.
     - minor
     - The interface requires every announced slot to be written exactly once.
     - every bench run, whose scheduler writes each announced slot once and checks every
       write-back against the counters, passes
   * - M6
     - A second hard-failed device in a marked rank and bank would fill every corrected
       slot.
     - minor
     - Write-back is suppressed for devices whose count has saturated (see S6).
     - bench run ``inject``, a second device in a marked rank and bank written back seven
       times and not after its count saturates, passes
   * - M7
     - A ``rst_n`` shorter than the APB crossing could replay a pending access.
     - minor
     - ``rst_n`` lasts at least three ``pclk`` periods, and an access completes once.
     - bench run ``reset_apb``, ``rst_n`` at 30 ns in each cycle of an APB write and both
       resets together, passes
   * - M8
     - A general field inverse and multiply in one solver stage takes 870 to 1,190 ps.
     - minor
     - The solver uses tables of alpha^-k and 1/(1 + alpha^k).
     - flow runs ``place-04`` to ``place-06``, setup met at placement with ideal clocks
   * - M9
     - The same-cycle cancel fits for the 32-entry queue (about 290 ps in LVT against
       about 400 ps), but not with the 64-entry tracker on the same compare.
     - minor
     - The tracker compares the registered demand address.
     - flow run ``place-04``, ``fab_wr_addr`` to the queue met with 38.2 ps of slack at
       placement, ideal clocks
   * - M10
     - South pins were placed under macros.
     - minor
     - APB, interrupt and test pins stay west of the read return column (x 39 to 160 um).
     - floorplan check of pin sides and zones, passes in runs ``place-01`` to ``place-06``
   * - M11
     - Sign-off's utilization counts the whole core, keep-out included.
     - minor
     - The specification's utilization is over the core less the keep-out and is measured
       by the project's own check. Both figures are reported.
     - floorplan check of every placement run (63.9% in ``place-04``)
   * - M12
     - West, east and south pins placed from the current outline would move in the second
       revision.
     - minor
     - They are placed from the base outline, and north pins from the north edge.
     - planned: pin comparison between the two outlines of 220 um width
   * - M13
     - Bank steering has no bank when every free demand slot lies in the bank being read.
     - minor
     - Ready is computed per bank (see S4).
     - as S4

Second reading
==============

The Result column records whether each case held in the design as built.

.. list-table::
   :header-rows: 1
   :widths: 6 24 8 24 14 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Result
     - Covered by
   * - S1
     - A demand write is accepted in cycle 8 of a corrected line, the cycle that ends at
       queue allocation. Its stale bit would land at edge 10, the registered compare at
       the exit covers cycle 7 only, and the queue's own compare starts in cycle 9, so the
       write-back is queued and announced after the demand write.
     - serious
     - A comparator between the port's demand address and the address of the line leaving
       correction makes the line stale in that cycle.
     - built, but the case does not fail without it. The write-back is stored in cycle 9
       and announced ahead of the demand write, which then overwrites it. The comparator
       saves that write-back
     - pipeline model without the comparator, no error in 600,712 states. Bench run
       ``hazards``, demand write in cycle 8, passes
   * - S2
     - A demand write cancels a corrected write at the edge where the ``cmd_wq`` register
       loads it. The queue frees the slot while the scheduler is told to write it.
     - serious
     - The cancel wins and suppresses the load. The slot is freed when the announcement
       order skips it.
     - fixed
     - pipeline model, fails without the fix. Bench run ``hazards``, demand write in the
       take cycle, passes
   * - S3
     - With demand writes accepted every cycle and ``cmd_wq_ready`` low, the 16-entry
       recent-write set fills. A read of an unannounced write's line then starts clean and
       can be written back after it.
     - serious
     - ``fab_wr_ready`` stays low unless the set has room for every write that can still
       be accepted (two free entries, counting the writes accepted up to two cycles
       before).
     - fixed
     - both models, fail without the fix with one entry. Bench run ``hazards`` (a write
       in every cycle with ``cmd_wq_ready`` low, each line read back) passes
   * - S4
     - An accepted fabric write finds its only free demand slots in the bank that the DFI
       read uses in its store cycle, and has nowhere to go.
     - serious
     - ``fab_wr_ready`` needs four free demand slots in each bank, enough for every write
       accepted but not yet stored. A write-back is dropped and counted when the other
       bank has no free corrected slot.
     - fixed
     - bench run ``fullrate`` (the scheduler drains one bank only) passes, with
       ``fab_wr_ready`` never high while a bank had fewer free demand slots than the rule
       needs
   * - S5
     - The reset gating at the pins changes handshakes in mid-cycle into a fabric that
       keeps running. A ready that falls mid-cycle and read requests that never return
       leave the fabric's port state wrong.
     - serious
     - The fabric's port logic and its outstanding codec requests are reset with
       ``rst_n``, as the interface states.
     - already handled by the reset rule of the interface
     - bench run ``reset_core``, the fabric model reset with ``rst_n`` in mid-traffic,
       passes
   * - S6
     - The write-back decision needs the error counts of the line's rank and bank, but the
       single-port count table cannot be read at every exit beside its read-modify-writes.
     - minor
     - Saturated devices are recorded in the spare bits of the mark entry, carried from the
       lookup at read issue through the tracker, and used by the write-back condition.
     - fixed
     - bench run ``inject``, a saturated device no longer written back, passes

Change after the freeze
=======================

The write throughput goal failed in the whole sign-off run ``signoff-01`` (999 DFI writes per 1,000
cycles). A line flagged in solve3 as a write-back candidate held ``fab_wr_ready`` low in its cycle 7
and then turned stale at its exit, so its store cycle stayed empty. The write-back now takes the
store cycle of the fabric write that would store in its cycle 9, and that write waits a cycle in the
channel register. The cases below were worked through the changed pipeline.

.. list-table::
   :header-rows: 1
   :widths: 6 24 8 24 14 24

   * -
     - Failing case
     - Severity
     - Fix
     - Result
     - Covered by
   * - C1
     - A line that can be written back turns stale, by its stale bit or by a demand write in
       its exit cycle, after it has held a fabric write back. The store cycle is lost.
     - serious
     - Ready falls only in cycle 9 of a line whose write-back is requested at its exit.
     - fixed
     - bench run ``fullrate``, ten stale lines beside writes offered in every cycle, fails
       on the frozen RTL and passes. Bench run ``workload``, 1,000 DFI writes per 1,000 cycles
   * - C2
     - Write-backs in consecutive cycles beside a full fabric stream. A third write would
       arrive while the channel and east registers both hold one.
     - serious
     - Ready is low in every cycle in which a write-back stores, so no write is accepted
       while the pipeline holds still.
     - held
     - RTL assertion that no write is accepted in a write-back's store cycle. Bench run
       ``fullrate``, every read corrected beside full-rate writes, passes
   * - C3
     - With the order and ``cmd_wq`` empty, a write-back is announced in its store cycle,
       in which no fabric write can be accepted. The cancel at the ``cmd_wq`` load (S2) can
       then only meet a write-back that waits in the order.
     - minor
     - none needed. A demand write in cycle 10 follows the announced write-back and
       overwrites it in memory.
     - held
     - bench run ``hazards``, demand writes in cycles 6, 7, 8 and 10 and the cancel at a
       held ``cmd_wq`` load, passes
   * - C4
     - A write-back requested but dropped for want of a corrected slot still holds ready
       low for a cycle.
     - minor
     - none. The cycle is not used, and the drop is counted and logged.
     - held
     - not covered by a directed test
