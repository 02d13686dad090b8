Power baseline of release 1.2
=============================

Before any change for release 2.0, the released 1.2 layouts of both outlines were measured with the
sign-off's power group (``signoff run signoff/dddc_1.2.toml --only power``, runs ``power-01`` and
``power-01s``, on the 1.2 layouts that ``make metal-final`` rebuilt at 4b23ce0; the base 1.0 DEF had
release 1.0's sha256 e2535e87...). The power is split by ``scripts/power_split.tcl`` (``make
power-split``), which repeats the sign-off's own method (same libraries, database, typical SPEF, port
loads and workload activity) and sums every instance by class. A register's clock pin is counted as
what remains of its power with the activity of its other pins set to zero. The clock tree is measured by
``scripts/clock_tree.tcl`` (``make clock-report``) on the same database, with its own extraction, at SS
and FF, and the hold buffers by ``make hold-buffers``.

Power at TT on the workload
---------------------------

=========================================  ==========  ==========
Class (mW)                                 base        second
=========================================  ==========  ==========
clock tree buffers (1,445 / 1,405)         8.56        8.37
clock gates (245)                          0.13        0.13
register clock pins (23,360)               11.59       11.59
**clock network**                          **20.29**   **20.10**
registers, less the clock pin              8.04        7.90
combinational logic                        18.48       19.15
hold buffers (6,326 / 8,070)               0.94        1.20
leakage, cells                             0.32        0.32
**non-SRAM**                               **48.07**   **48.66**
SRAMs (Liberty 28.89, stated 36.0)         64.89       64.90
total (sign-off power_mw)                  112.96      113.56
=========================================  ==========  ==========

The split's total equals the sign-off's to the digits given. The SRAM share rests on the macros'
typical views and the specification's stated macro power, so it is an estimate.

Clock tree
----------

==========================================  =====================  =====================
Figure (clk)                                base                   second
==========================================  =====================  =====================
insertion delay at SS, min / mean / max     284 / 292 / 307 ps     315 / 323 / 332 ps
insertion delay at FF, min / mean / max     171 / 179 / 193 ps     190 / 197 / 206 ps
skew (spread of arrivals) SS / FF           23.0 / 22.0 ps         17.1 / 16.8 ps
cells from the root to a register           8 to 10 (9 for 72%)    8 to 10 (9 for 74%)
buffers                                     1,445 BUFx12f (LVT)    1,405 BUFx12f (LVT)
routed clock wire                           66.4 mm                55.4 mm
clock gates                                 245, all from the RTL  245
registers on the ungated tree               7,735                  7,735
registers behind a gate                     15,429                 15,429
==========================================  =====================  =====================

Every gate is closed more than half of the workload's cycles: 184 gates (the tracker entries and the
write buffer slots, 7,498 registers) never open, and the busiest (syndrome and correction) are open in
42% of cycles. Each gate drives its registers through buffers, 9 to 548 registers behind one gate.

Hold buffers
------------

======  =====  ============================  =====  ============================
Class   base   by stage (cts/scan/grt/eco)   second by stage (cts/scan/grt/route)
======  =====  ============================  =====  ============================
port    2,031  1,289 / 44 / 695 / 3          2,539  1,261 / 81 / 1,163 / 34
data    2,390  999 / 211 / 1,180 / 0         2,793  960 / 497 / 1,023 / 313
scan    1,370  812 / 258 / 300 / 0           2,260  1,198 / 536 / 428 / 98
sram    535    196 / 54 / 285 / 0            478    163 / 45 / 255 / 15
all     6,326                                8,070
======  =====  ============================  =====  ============================

The port class follows from the constraints: the minimum input delay is 0 against the register at the
mean arrival, so each input register needs the derate spread of its clock path (about 10% of the
insertion delay), the hold uncertainty and its hold time in data delay. The data class comes from skew
and derate between registers whose clock paths part high in the tree, the scan class from the shift
paths between leaves (and, in the second outline, from the base's chain order), and the SRAM class
from the macros' 50 ps of hold at their inputs.

What carries the non-SRAM power
-------------------------------

The clock network is 42% of the non-SRAM power, and 11.6 mW of it sits at the register clock pins.
The 7,735 registers on the ungated tree burn 1.0 to 1.8 uW each, against 0.06 to 0.17 uW behind the
gates that stay shut, and most of them are enable registers (``$_DFFE_``) of the hazard queue, the write
buffer, the tracker, the registers and the mark manager, whose enable is a multiplexer in front of the
flop. The next causes are the tree itself, all of the largest buffer, and the combinational logic, of
which 6.6 mW sits in the repair's buffer trees on the wide datapath nets. The plan for 2.0 follows:
gate the enable registers in synthesis, and build a shorter tree.
