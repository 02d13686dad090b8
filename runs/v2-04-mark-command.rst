Release 2.0: mark table commands while the table's engine is at work
=====================================================================

This record gives the test for a one-line fault of the register block, in which the waiting
``MARK_CMD`` is cleared in the cycles in which the table's engine does not take it and kept in the
cycle in which the engine does, and the runs that show the test failing on the fault and passing on
the RTL. No RTL was changed for it. The fault, as given in the issue against commit bf148d239d21::

    rtl/dddc_registers.sv, line 310
    old: end else if (mark_cmd_ready) begin
    new: end else if (!(mark_cmd_ready)) begin

What the fault changes at the ports
-----------------------------------

The engine takes a command in a cycle in which it is idle. With the fault, a command that meets an idle
engine is taken and then cleared one cycle later than in the RTL, which no port shows. Only a command
that meets a busy engine differs: it is cleared without being performed, so a ``MARK_CMD`` write leaves
the entry as it was and a ``MARK_CMD`` read leaves ``MARK_DATA`` as it was, and busy reads 0 at once.
The locked testbench passes with the fault (``mc-05`` below). In its case that writes marks under a
read in every cycle (the buffer fill of its registers run), the reads are clean lines, which give no
error events, and each ``MARK_CMD`` is written once the one before it has been taken, so every command
meets an idle engine; the other cases of that bench were not read for this. The read return bench gives
no table commands, and the sign-off's mutants are its own list.

Test
----

``tests/mark_cmd/dddc_mark_cmd_tb.sv`` drives the top through its ports and is written from the dddc
interface, sections Registers, Mark entry, Count entry, Meeting requests and Line status. It turns
write-back, scrub, automatic marks and interrupts off in ``CTRL``, so that only APB writes the mark
entries that it checks, and it gives each device at most six events at a written entry, since a count
going from 6 to 7 adds the device to the entry's saturated list.

``events``
  DFI lines with one failing device at 128 traffic indices, in 85% of the cycles, keep the engine
  serving error events, and the event queue overflows all the while. Under that traffic 24
  ``MARK_CMD`` writes (command 1 and 3 in turn) go to entries 128 to 151, each followed by polls of
  ``MARK_CMD`` until it reads not busy, and after every third write a ``MARK_CMD`` read of a written
  entry into a ``MARK_DATA`` that holds 0xFFFFFFFF. Once an entry is written, 30% of the reads go to
  written entries, with errors at the marked device and at one other device of one codeword (and at
  times the marked device in the other codeword): such a line is corrected with the mark only if the
  entry is in the table, and is uncorrectable without it. After the traffic every entry is read back,
  and reads at the written entries run for 400 cycles more. Each line is compared with the bench's
  decoding of what it sent, using the entry that the bench wrote.

``blocked``
  With no traffic, entry 250 is written. Then a clean read comes in every cycle, so the buffered mark
  writes cannot reach the table. Writes to entries 200 and 201 fill the two-entry buffer and the
  engine holds the write to 202. A ``MARK_CMD`` read of entry 250 given then must read busy in three
  polls while the lookups go on, and must return entry 250 once they stop. Then entries 200 to 202 are
  read back, and reads at the four entries are decoded with them.

A case fails on any entry read that differs from the entry written, any line whose tag, address, data
or status differs from the bench's decoding, a read command that reads not busy under the lookups,
``MARK_CMD`` busy after 40 polls, an APB access with ``apb_pslverr`` or without ``apb_pready`` in 4,000
``pclk`` cycles, a line not returned, a credit fault, or a traffic figure below its minimum (at least
500 events dropped while the commands of ``events`` came, at least 200 lines at written entries with
100 of them marked, and a read in every cycle of the blocked window).

Runs
----

All runs use the simulator named in ``tools/README.rst`` on the 2.0 sources that ``make v2-sources``
builds from the frozen RTL and the patches of ``eco/``, ``eco/1.2/`` and ``eco/2.0/``.

``mc-01`` is ``make mark-cmd`` and ``mc-01b`` is ``make mark-cmd-bad`` in the working checkout at commit
041f3cf (the bench of 9b0f085), seed 1; CI on 041f3cf ran both with the same figures. ``mark-cmd-bad`` writes a copy of the 2.0 register block with the one line changed,
checks that exactly one line differs, runs both cases on it, requires each to fail, and requires the
failure lines that name the lost entries, the lines decoded without their mark and the read command
that was not held.

===========  ==========================================================  ==========================================
Case         2.0 RTL (``mc-01``)                                         with the fault (``mc-01b``)
===========  ==========================================================  ==========================================
events       PASS: 32 commands under traffic (8 reads), 4,719 events     FAIL: 17 of 32 entry reads differ from the
             dropped while they came, 32 read commands compared,         entries written; 1,024 lines at written
             8,672 of 8,672 lines returned, 2,566 at written entries     entries not decoded with the entry written
             (2,215 marked), 64 of 64 credits back                       (status 3 where 2 was due)
blocked      PASS: 4 commands under traffic (1 read), a read in each     FAIL: the read command of entry 250 read not
             of 1,222 cycles, 4 read commands compared, 1,433 lines      busy in 3 of 3 polls under the lookups, and
             returned, 211 at written entries                            entry 250 read 0xFFFFFFFF, the value left in
                                                                         ``MARK_DATA``
===========  ==========================================================  ==========================================

``mc-02``: seeds 2 to 11 of both cases, on the 2.0 sources and on the copy with the fault, at commit
9b0f085 in the working checkout: all 20 runs on the 2.0 sources passed and all 20 with the fault
failed; in ``events`` 14 to 21 of the 32 entry reads differed.

``mc-03``: the fault applied where it was reported, to ``rtl/dddc_registers.sv`` line 310 in a clone of
9b0f085, and ``make mark-cmd`` run there: the patches of 1.1, 1.2 and 2.0 carry it into the 2.0 sources
(line 321 there), and both cases fail with the figures of ``mc-01b``.

``mc-04``: both cases on the 1.2 sources (``make eco12-sources``) at 041f3cf, by the file lists of
``mc-01`` with the source folder changed: both pass, with the figures of ``mc-01``.

``mc-05``: the sign-off's design and bench groups (``signoff run signoff/dddc_2.0.toml --only
design,bench``) in the clone of ``mc-03``, with the fault: bench 16 of 16 passed, as the issue reports.

``mc-06``: the same fault on the count command's line (``rtl/dddc_registers.sv`` line 343, ``end else if
(!(count_cmd_ready)) begin``) in another clone of 9b0f085, with the same sign-off groups: bench 15 of 16,
its registers run fails (``COUNT_CMD`` stays busy), so the locked testbench already shows that fault.

``make mark-cmd`` and ``make mark-cmd-bad`` run in CI (``.ci/run``); each case takes about a second. CI
passed on commit 041f3cf (the bench and its tools note) in 11.5 minutes, with both targets in it.

Not covered
-----------

- ``COUNT_CMD`` is not driven by this bench; the count command's version of the fault is shown by the
  locked testbench (``mc-06``), and no other one-line fault of the register block was tried.
- The bench uses one traffic pattern per case and fixed counts of commands; automatic marks and the
  manager's updates of a written entry are kept out by design of the bench, so their meeting with an
  APB write of the same entry is not checked here.
