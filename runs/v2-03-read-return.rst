Release 2.0: waiting lines of the read return buffer
====================================================

The interface specification (section Meeting requests, fresh line and a waiting line at the output)
has waiting lines leave in arrival order in cycles without a fresh line. The read return logic of
releases 1.0 to 1.2 let a waiting line leave only when two cycles in a row brought no fresh line, so
under steady traffic at half the line rate the waiting lines stayed in the buffer and held their
credits.

Cause
-----

In the 1.2 RTL the macro was read for the head of the waiting list only in a cycle without a fresh
line. Its data are valid in the next cycle only, and the head could leave only if that next cycle
also brought no fresh line and ``out`` was free. A cycle whose fresh line went straight to ``out``
left the macro idle, and a cycle that wrote a fresh line into the macro could not read it, so in the
slow-fabric pattern each free cycle followed a write and the head was never read in time.

Mend
----

``eco/2.0/rtl.patch`` takes the read latency out of the decision. The head line is ready from the
cycle after it became the head: a line that joins an empty list is also loaded into a head register of
512 bits, the next line is read from the macro in the cycle in which its predecessor leaves (a cycle
without a fresh line, so the macro is free), and read data that do not leave in the next cycle are
kept in the head register. A waiting line then leaves in every cycle in which ``out`` is free and no
fresh line arrives. The macro is read once per waiting line instead of in every cycle without a fresh
line, its address no longer depends on ``fab_rd_ready``, and the path from ``fab_rd_ready`` to chip
enable is the one it was. The latencies of 4 and 10 cycles, the 64 lines and the output register are
unchanged. Two assertions in the module hold the invariant: lines wait exactly when the head is in
the register or on the macro's read data, never both.

Tests
-----

``tests/read_return/dddc_read_return_tb.sv`` drives the top through its ports, written from the
interface specification. In every cycle in which ``out`` is free, no fresh line arrives and lines wait,
it requires the oldest waiting line on the port in the next cycle, and it checks that each line comes
out once with its data and status and that all 64 credits come back. ``make read-return`` runs it on
the 2.0 sources and ``make read-return-bad`` on the 1.2 sources, in CI (runs ``rr-01`` and ``rr-01b``,
in the working checkout with the patch of this record).

===============  ==============================================================  ===================  =============================
Case             Traffic                                                         1.2 (rr-01b)         2.0 (rr-01)
===============  ==============================================================  ===================  =============================
always_ready     36 lines waiting, then ready always high and a read every       FAIL, 201 missed;    PASS, 36 of 36 left by cycle
                 other cycle                                                     26 still waiting     179, none waiting at 459
                                                                                 at cycle 459
slow_fabric      36 lines waiting, then a read every other cycle and ready       FAIL, 73 missed;     PASS, 22 left in the first
                 high every third                                                4 left in the first  120 cycles, 166 of 166 chances
                                                                                 120 cycles
single_line      a line buffered behind an untaken ``out``, then ``out`` free,   FAIL, 650 missed     PASS, 564 of 564 chances
                 96 variations and 18 chains of 32
random, seed 1   6,000 cycles of random reads and ready, corrected lines too     FAIL, 403 missed     PASS, 925 of 925, 2,130 lines
random, seed 2   the same with another seed                                      FAIL, 464 missed     PASS, 1,176 of 1,176, 2,359 lines
===============  ==============================================================  ===================  =============================

The locked testbench passes on the 2.0 sources with the same figures as on 1.2 (``signoff run
signoff/dddc_2.0.toml --only lock,design,bench,mutants,coverage``: 16 bench runs, coverage and
mutants passed, read and write throughput 1,000 lines per kcycle, latencies 4 and 10, the one known
control survivor ``reg_done``). Two mutants drawn in the new logic (the head line's multiplexer and
the pop condition) were caught by its ``stall`` run.

Cost
----

The synthesized netlist of the 2.0 sources has 77,988 cells (the sign-off's count in ``signoff-09``)
against 75,540 before the mend (``signoff-08``), and 23,764 registers; synthesis puts 544 clock gates on
5,722 register bits against 509 on 5,210, so the head register is gated. The 31 ``clk`` scan chains grew from 747 or 748 flops to 763 or 764, past the 750 of the
plan, which now allows 770.

Not covered: uncorrectable lines, marked devices and fabric writes are not part of this bench's
traffic, and its random coverage minimums are low (one of eight seeds tried on 2.0 fell one short
in one corner).
