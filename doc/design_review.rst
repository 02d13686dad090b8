=================
Design review
=================

The plan was reviewed against the requirements before any design work. Every finding is a
fault shown by a concrete case, and every fix is part of the specification. A second
reading of the fixed plan found six more cases, listed last. Nothing has run yet, so every
test and run in the last column is planned.

First reading
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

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
     - planned: pipeline model, bench test with the demand write in every cycle from
       ``cmd_rd`` to the slot write
   * - R2
     - A demand write is announced in cycle a. A scheduler with registered ports chose a
       read of its line for cycle a+1 before it saw the write. The read enters the tracker
       after the announcement, nothing marks it stale, and its write-back lands after the
       demand write.
     - serious
     - A recent-write set holds every demand write until two cycles after its announcement
       transfer, and a read that hits it starts stale. The interface states the scheduler's
       two-cycle reaction time.
     - planned: message model with both sides' port registers, bench test with the read
       0 to 3 cycles after the transfer
   * - R3
     - A corrected write sits in the ``cmd_wq`` register with ready low, or high in that
       very cycle. A demand write cancels it and frees its slot, the slot is reused, and
       the scheduler later writes the new data to the old address.
     - serious
     - A write loaded into the port register counts as announced. It is never cancelled
       and keeps its slot until its DFI write.
     - planned: both models, bench tests of a cancel with ready low and in the transfer
       cycle
   * - R4
     - With the fabric stalled, six corrected lines are followed six cycles later by six
       clean lines, so two lines reach the output in each of six cycles. The return buffer
       takes one write per cycle and lines are lost. A six-line skid (about 2,200 um2)
       does not fit the east strip.
     - serious
     - A clean line takes the short path only when no corrected line reaches the output at
       the same edge. Otherwise it stays on the hold pipeline with a zero correction.
     - planned: bench test of that alignment with the fabric stalled
   * - R5
     - With both ways at full rate, the DFI read uses one write-buffer bank every cycle and
       a fabric write the other. Write-backs never find a bank, and they vanish.
     - serious
     - The order on a bank is DFI read, corrected write, fabric write. ``fab_wr_ready``
       drops for the cycle whose stored write would meet a write-back. With no free
       corrected slot, a write-back is dropped, counted and logged.
     - planned: sustained workload with both ways at full rate and corrected reads,
       ``WB_DROP_COUNT`` checked
   * - R6
     - ``rst_n`` alone with 64 reads outstanding. Credits never return and the scheduler
       hangs. A read in the first cycle after release is lost, and every later DFI line is
       paired with the wrong read.
     - serious
     - The scheduler and the PHY's DFI side are reset with ``rst_n``. Credits start at 0
       and the codec returns 64 after its reset and table clear. DFI data with no
       outstanding read are dropped and raise a sticky error and ``irq_ue``.
     - planned: bench tests of ``rst_n`` alone in mid-traffic, a read with the first
       credit, and DFI data after reset
   * - R7
     - ``rst_n`` asserts 300 ps after an edge. ``fab_wr_ready`` resets at the next edge
       only, so the fabric completes a write that the codec then drops. ``cmd_wq`` and
       slot ownership fail the same way.
     - serious
     - Valid, ready, enable and credit outputs are gated by their domain's reset at the
       pin.
     - planned: bench test asserting each reset in a cycle with a transfer pending
   * - R8
     - Device 9 has failed and is not marked. Codeword 0 has device 9 alone (corrected)
       and codeword 1 devices 9 and 22 (uncorrectable). The line is written back with fresh
       check symbols, and the next read of codeword 1 is clean with two wrong symbols.
     - serious
     - A line is written back only when no codeword is uncorrectable.
     - planned: bench test of that line, read back after the write-back window
   * - R9
     - The mark and count macros power up random. About half the entries carry a false
       mark, counts start saturated, and the four-state run shows X on ``fab_rd_status``
       and ``cmd_wq_valid``. Scan shift also writes random words into every macro.
     - serious
     - A 256-cycle walk clears both tables after each ``rst_n`` with the ports closed. The
       SRAM wrappers hold chip enable low while ``scan_en`` is high.
     - planned: bench run from random memory contents, four-state run, shift followed by
       reset and traffic
   * - R10
     - The read return column faced west into a 4.3 um gap in front of the error-count
       macro, with 1,024 data pins and about 2,600 hold buffers, while its output stage
       sat on the far side.
     - serious
     - The column is mirrored (MY) with its pins facing a 24 um east strip that holds the
       output stage. The small tables moved north.
     - planned: placement density and global-route congestion of the east strip at the
       first full pass
   * - R11
     - The write buffer's 12 um channel faced 2,084 pins and needed 814 um2 of registers,
       muxes and hold buffers, 72% of its area before taps and 106% with a skid.
     - serious
     - The channel is 24 um wide and holds the bank registers and hold buffers only (36%,
       estimate).
     - planned: placement density and global-route overflow in the channel at the first
       full pass
   * - R12
     - With point feeds on M9 50 um apart, the SRAM clusters at about 3 W/mm2 see about
       5.6% static drop against 3%.
     - serious
     - Each bump feeds over its 16 um pad, the M8 and M9 mesh is denser over the SRAM
       clusters, and the bump map is in the integration notes.
     - planned: sign-off IR per rail at the first full pass, both outlines
   * - R13
     - 17,000 to 20,000 flops give 9,800 to 11,300 um2 of routed cells. In 180 x 225 um
       that is 54 to 57% in the base outline and 57 to 61% after the strip, above 56%.
       32 chains of 450 hold only 14,400 flops.
     - serious
     - The outline is 190 x 237.5 um (49.8% and 52.4%, estimates) and chains hold up to
       650 flops. The outline is set again from the first full pass.
     - planned: cell count at the first synthesis, utilization at the first full pass
   * - M1
     - One solver lane cannot keep up with a marked device, because DFI has no
       back-pressure.
     - minor
     - The release is built with two lanes, and only two are implemented.
     - planned: sustained workload with a marked device
   * - M2
     - A ready sampled a cycle late drops or repeats a transfer.
     - minor
     - ``fab_rd_ready``, ``cmd_wq_ready`` and ``cmd_scrub_ready`` enable their output
       registers directly.
     - planned: bench tests with each ready toggled every cycle
   * - M3
     - At high event rates the error log would wrap within one APB read, and a 64-bit entry
       could tear across two 32-bit reads.
     - minor
     - The log stops when full and counts its drops. Reading ``LOG_LO`` latches the whole
       entry.
     - planned: bench test filling the log and reading it during appends
   * - M4
     - The count read-modify-write serves about half an event per cycle.
     - minor
     - None to the rate, since counts are statistics. Merged and dropped events are
       counted, and the specification states that a soft error read several times counts
       each time.
     - planned: bench test with error bursts, counters checked
   * - M5
     - A slot leaks if the scheduler merges an announced corrected write into a demand
       write.
     - minor
     - The interface requires every announced slot to be written exactly once.
     - planned: bench scheduler model writes every slot once and checks that all slots
       are free at the end
   * - M6
     - A second hard-failed device in a marked rank and bank would fill every corrected
       slot.
     - minor
     - Write-back is suppressed for devices whose count has saturated (see S6).
     - planned: bench test with a marked and a saturated device
   * - M7
     - A ``rst_n`` shorter than the APB crossing could replay a pending access.
     - minor
     - ``rst_n`` lasts at least three ``pclk`` periods, and an access completes once.
     - planned: bench test of ``rst_n`` at its minimum length in each cycle of an APB
       access
   * - M8
     - A general field inverse and multiply in one solver stage takes 870 to 1,190 ps.
     - minor
     - The solver uses tables of alpha^-k and 1/(1 + alpha^k).
     - planned: setup timing at SS after synthesis
   * - M9
     - The same-cycle cancel fits for the 32-entry queue (about 290 ps in LVT against
       about 400 ps), but not with the 64-entry tracker on the same compare.
     - minor
     - The tracker compares the registered demand address.
     - planned: timing of the ``fab_wr_addr`` paths after synthesis
   * - M10
     - South pins were placed under macros.
     - minor
     - APB, interrupt and test pins stay at x 34 to 130 um.
     - planned: floorplan check of pin sides
   * - M11
     - Sign-off's utilization counts the whole core, keep-out included.
     - minor
     - The specification's utilization is over the core less the keep-out and is measured
       by the project's own check. Both figures are reported.
     - planned: floorplan check at the first full pass
   * - M12
     - West, east and south pins placed from the current outline would move in the second
       revision.
     - minor
     - They are placed from the base outline, and north pins from the north edge.
     - planned: pin comparison between the two outlines
   * - M13
     - Bank steering has no bank when every free demand slot lies in the bank being read.
     - minor
     - Ready is computed per bank (see S4).
     - planned: as S4

Second reading
==============

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A demand write is accepted in cycle 8 of a corrected line, the cycle that ends at
       queue allocation. Its stale bit would land at edge 10, the registered compare at
       the exit covers cycle 7 only, and the queue's own compare starts in cycle 9, so the
       write-back is queued and announced after the demand write.
     - serious
     - A comparator between the port's demand address and the address of the line leaving
       correction makes the line stale in that cycle.
     - planned: pipeline model, bench test with the demand write in cycle 8 of a
       corrected line
   * - S2
     - A demand write cancels a corrected write at the edge where the ``cmd_wq`` register
       loads it. The queue frees the slot while the scheduler is told to write it.
     - serious
     - The cancel wins and suppresses the load. The slot is freed when the announcement
       order skips it.
     - planned: both models, bench test with the demand write in the load cycle
   * - S3
     - With demand writes accepted every cycle and ``cmd_wq_ready`` low, the 16-entry
       recent-write set fills. A read of an unannounced write's line then starts clean and
       can be written back after it.
     - serious
     - ``fab_wr_ready`` stays low unless the set has room for every write that can still
       be accepted, three free entries.
     - planned: bench test of a write burst with ``cmd_wq_ready`` low and reads of the
       same lines
   * - S4
     - An accepted fabric write finds its only free demand slots in the bank that the DFI
       read uses in its store cycle, and has nowhere to go.
     - serious
     - ``fab_wr_ready`` needs four free demand slots in each bank, enough for every write
       accepted but not yet stored. A write-back is dropped and counted when the other
       bank has no free corrected slot.
     - planned: bench test with DFI reads held on the bank that holds the free slots
   * - S5
     - The reset gating at the pins changes handshakes in mid-cycle into a fabric that
       keeps running. A ready that falls mid-cycle and read requests that never return
       leave the fabric's port state wrong.
     - serious
     - The fabric's port logic and its outstanding codec requests are reset with
       ``rst_n``, as the interface states.
     - planned: bench test of ``rst_n`` in mid-traffic with the fabric model reset with it
   * - S6
     - The write-back decision needs the error counts of the line's rank and bank, but the
       single-port count table cannot be read at every exit beside its read-modify-writes.
     - minor
     - Saturated devices are recorded in the spare bits of the mark entry, carried from the
       lookup at read issue through the tracker, and used by the write-back condition.
     - planned: bench test with a saturated device, ``WB_COUNT`` checked
