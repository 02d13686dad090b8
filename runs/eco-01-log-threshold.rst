Functional ECO of release 1.1
=============================

Release 1.1 adds ``LOG_THRESHOLD``, ``IRQ_STATUS`` bit 3 and ``CTRL`` bit 5 ``irq_log_en`` (interface
specification, section Registers) to the released layouts of both outlines. The reason for changing
the frozen RTL is that revision of the specification. The change is ``eco/rtl.patch`` on the RTL of
commit b74456c, and its bench is ``eco/bench.patch``. Make applies both to a copy, so that the 1.0
layouts keep rebuilding from the unchanged sources, and the RTL of release 1.1 is frozen as that
patch at commit b4b34f7.

Bench first
-----------

The directed case went into the registers run, since the bench already has the twelve runs that the
sign-off allows. On the 1.0 RTL with the new bench, the registers and ``reset_apb`` runs fail and the
other ten pass::

    register 0 reads dddc0001, expected dddc0002
    APB read of 4c: pslverr
    register c with the log at LOG_THRESHOLD reads 2, expected a
    log at LOG_THRESHOLD with irq_log_en set: irq_ce 0 irq_ue 0, expected 1 0

``make eco-bench-bad`` repeats that run in CI and must see the registers run fail on the new
register. With the RTL patch every run passes. The sign-off's mutants caught 30 of 30 and 19 of 20 in
control logic on the new RTL (the survivor of 1.0, ``reg_done`` stuck at 1), and coverage reached
97.4% of lines and 99.1% of branches. No drawn mutant fell in the new logic. Of six mutants of the new
logic made by hand, five fail the registers run. The sixth, a clear that wins over the set in its own
cycle with the bit set again one cycle later, changes only the internal level for one ``clk`` cycle,
which the ``pclk`` synchronizer does not sample, so no bench check can catch it.

The patch
---------

No tool computes the patch. ``eco/patch.py`` reads the released synthesized netlist, a synthesis of
the new RTL made as the frozen one was, and the released routed netlist of the outline. A register,
clock gate, macro or port input whose fan-in differs in structure between the two synthesized
netlists is compared by random simulation on 262,144 patterns, with the same values on the same
register outputs and ports. The synthesis of the new RTL maps much of the block anew, so 9,738 inputs
differ in structure, and 11 differ in function: the D inputs of ``reg_rdata[0]`` to ``[7]``,
``reg_error`` and ``irq_ce_level``, and the enable of the configuration clock gate. These are exactly
the registers that the RTL change reaches, with the 10 new flops.

The new fan-in cones are copied into the routed database down to nets that the layout already
carries with the same values and the same support, then the old cones' gates that drive nothing are
swept (``flow/functional_eco.tcl``). The first try matched nets by value alone on 8,192 patterns and
took 64 gates. The proof of the patched netlist refused it at nine registers, because nets that agree
on every pattern can still differ on a rare event. On all 262,144 patterns a net of the tracker's
address compares matched the core reset, and differed only when an address matched in full. Matching
now needs the same support as well, and the patch takes 236 gates.

=============================================  ===========  ===========
Figure                                         base         second
=============================================  ===========  ===========
new flops                                      10           10
gates copied from the new netlist              236          236
cells removed, old cones                       132          132
cells resized                                  0            0
nets routed again                              (1)          (1)
full resynthesis, gates of another structure   37,370 of 59,841 (2)
=============================================  ===========  ===========

(1) in the stage log, ``eco: N nets to route again``, and in the sign-off's ``nets_rerouted``.
(2) gates of the new netlist with no twin of the same fan-in structure in the released one.

The same 236 gates, in the same order, go into both outlines. Only the nets they tap differ, since
the router buffered each layout in its own way. New and copied cells are placed next to their logic
in free sites with every released cell locked, only the nets whose pins changed are routed again, and
the patch's repair runs with every cell and net outside it held.

First sign-off on the patched base
----------------------------------

A whole run on the base (``try-base``, not recorded, stopped in its last timing audits) failed three
checks. The rest passed, among them frozen, rtl, gatesim, bench, mutants, coverage, power, ir, drc and
lvs.

- ``crossings``: ``u_registers.log_threshold[7]`` (``clk``) to ``scan_out[31]`` (``pclk``). The new
  flops had joined the short chain, chain 31, as planned. That chain holds the ``pclk`` flops, and
  the constraints time its ends against ``pclk``, so ``clk`` flops on it make it cross between the
  clocks. The 10 new flops now join the ends of the ten shortest ``clk`` chains, one each, so the
  ``clk`` chains hold 747 or 748 flops, within one of each other and within the specification's
  750, and chain 31 keeps its 92.
- ``electrical``: 8 pins over the 0.32 ns slew limit, such as ``output14371/A`` at 0.373 ns, on nets
  of the layout that the patch taps. The patch's repair had run only for setup and hold. It now runs
  its slew and load pass too, on the patch's nets.
- ``equiv``: 67 of 23,257 register next states undecided, the encoder's check symbols and three
  syndrome partials. The resynthesis mapped those parity trees anew, and the sign-off's proof against
  the routed netlist, which carries the released mapping, stopped at its conflict limit. The same
  method now also patches the released synthesized netlist (``dddc_patched.v``), and that is the
  sign-off's synthesized netlist. The equivalence checker proves it equal to the resynthesis
  (``make eco-netlist-proof``), and the resynthesis equal to the new RTL (``make eco-equivalence``).
  The sign-off's ``rtl`` check compares the layouts with the new RTL directly.

Spare cells
-----------

The stage adds clusters of spare cells in free sites: a grid on a 28 um pitch, each place over a macro
moved to the nearest free row, and then a cluster at each cell that is still farther than 19 um from
one. Each cluster holds a tie-low cell and two NAND2, two NOR2, two inverters, a buffer, an AOI21, an
OAI21, an AO22 and a scan flop, all inputs tied low and all outputs open, named ``spare_*``.
NAND2, NOR2 and the inverters make any function in metal, the AOI21, OAI21 and AO22 cover the
and-or forms that most of this patch's gates took, the AO22 stands in for a 2-to-1 multiplexer, which
the library lacks, and the scan flop allows a register fix. The clusters are listed in the generated
document of spare cells.
