First routed layout on the new outline
======================================

The outline was set again from the cell count at synthesis, to 220 um by 275 um, with the keep-out,
pins, macros, channels and grid scaled from the die's width and height. Placement then covers 47.5% of
the core less the keep-out. The RTL of these runs is that before commit 7f183bf, which synthesized to
83,031 cells and 23,247 registers, with 23,243 scan flops in 32 chains of at most 747.

The first route (``route-01``) built the tree with the SRAMs' clock pins taken off, hung each pin on
the leaf net of the nearest register after the tree, repaired setup at SS and hold at SS and FF on the
tree, and repaired again on global routes. Global routing ended with no overflow and detailed routing
stopped with five markers, all at SRAM pins on M4:

::

   violation type: Short
       srcs: net:u_write_buffer._05157_ inst:u_write_buffer.g_bank\[0\].g_half\[0\].u_sram.u_macro
       bbox = (60.7090, 226.2720) - (60.7500, 226.2960) on Layer M4
   [WARNING DRT-9910] 5 violations are left after 7 rounds; this layout does not close.

Every marker lay on the shared edge of two stacked macros, which the floorplan had placed without a gap
in both the write buffer block and the read return column. The stacks now keep 1 um between macros, and
the next route ended clean.

The sign-off run of ``--only slack,electrical`` on ``route-01`` met setup (+22.3 ps at SS) and
functional hold (+4.9 ps at FF), but missed hold in shift mode:

::

   fail hold/shift/TT: -0.022847 ns (at least 0), scan_in[31] to u_apb_bridge.irq_ue$_DFF_P_/SI;
        10 of 48549 endpoints miss, by 0.08022 ns in all

The flow repaired only the functional constraints, in which the case analysis on ``scan_en`` switches
the shift paths off. A stage after the tree (``4_2_scan_hold``) now reads the shift constraints alone and
repairs hold.

The flow's own timing report of ``route-01`` also showed SRAMs clocked up to 40 ps after the registers
that feed them, because all four write buffer macros had landed on one leaf buffer
with up to 64 um of wire to their pins. Each SRAM now gets a clock buffer of its own beside its pin,
fed from the net that feeds the nearest leaf buffer.

Whole sign-off of route-02
--------------------------

``route-02`` has the stack gap, the SRAM clock buffers and the shift hold stage. The whole sign-off ran
on it in 49 minutes with ``-j 8``, the last 20 of them in the timing audits of the exceptions. The RTL
was committed while it ran (the fab_wr_ready rule), which the ``rtl`` check then saw as a register whose
next state differs from the RTL. Its failures:

====================  ==========================================================================
Check                 Report
====================  ==========================================================================
slack                 hold/shift -0.0145 ns (SS), -0.0101 (TT), -0.0110 (FF), scan_in[12] to a
                      tracker SI, 7 to 8 endpoints
ir                    drop/VSS 3.35% (at most 3), 23.5 mV at (198.9, 31.9); VDD 1.45%
rtl                   u_write_buffer.fab_wr_ready differs from the RTL (RTL changed during the run)
coverage              lines 84.1%, branches 77.7% (at least 90)
mutants               14 of 30 and 8 of 20 caught
goals                 bench_write_lines_per_kcycle 999 (at least 1000)
record                runs/signoff.csv has no row for dddc-base
====================  ==========================================================================

Setup, functional hold, electrical, clocks, constraints, exceptions, equivalence, gate simulation,
crossings, placement, grid, power, routing, DRC (no marker outside the 15 rules that stock blocks break)
and LVS passed. The coverage, mutant and throughput figures belong to the testbench. Clock latency at SS
was 321 ps, skew 36 ps and port skew 25 ps.

The shift misses were all paths from a scan input to the first flop of its chain. The flow pads these
on estimated wires with 10 ps of margin, and they came out 20 ps shorter at sign-off, which measures the
port delay from another reference register. ``route-03`` pads them as if they came 40 ps early.

VSS read over twice the drop of VDD across the die, not only at the corner. The first bump map offset
the rails by 25 um in both directions, which gave VSS 20 bumps in four columns against 30 in five for
VDD, and no VSS bump within 35 um of the east and west edges. The map now has both rails in the same
five columns, with their rows 25 um apart.

==========  ========  =========  =========  =========  =========  =========  ===========
Run         Setup     Hold func  Hold scan  Overflow   DRC        Cells      Area (um2)
==========  ========  =========  =========  =========  =========  =========  ===========
route-01    +22.3     +4.9       -22.8      0          5          not kept   29,842
route-02    +26.4     +1.0       -14.5      0          0          115,281    29,546
==========  ========  =========  =========  =========  =========  =========  ===========

Setup and hold are the sign-off's worst slack in ps over the corners. Cells exclude fill and taps.
Routed, ``route-02`` covered 50.8% of the core less the keep-out, over the limit of 50%, with 18,789
hold buffers.
