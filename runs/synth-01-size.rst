First synthesis of the full RTL
===============================

The first synthesis of the complete RTL gave 81,601 cells and 23,145 flops, against the plan's 50,000
cells and about 20,000 flops. With the full adder barred (``place-04``) the count is 83,271 cells and
23,250 flops. Registers are kept as written, which the plan puts at about 5% of the cells.

===================  ========  =======
Unit                 Cells     Flops
===================  ========  =======
u_write_buffer       15,796    6,783
u_tracker            13,978    5,754
u_syndrome           8,485     1,875
u_correct            7,689     3,266
u_hazard             6,962     2,019
u_read_return        6,480     1,101
u_solver             6,268     612
u_encoder            6,149     577
top level            5,228     3
u_registers          2,923     635
u_marks              2,449     392
u_apb_bridge         488       178
u_scrub              370       51
reset synchronizers  6         4
total                83,271    23,250
===================  ========  =======

The slot tables of the write buffer (128 slots with address, tag and state) and the 64 tracker entries
hold half of all flops.

Consequences
------------

Utilization over the core less the keep-out is 63.9% in the base outline and 67.4% in the strip
outline, against the plan's 50% and the limit of 56%. The standard cells take about 16,200 um2 as
placed, where the plan estimated 10,500 um2.

The 23,158 flops of ``clk`` need chains of 747 flops in the 31 chains left beside the ``pclk`` chain
(92 flops), where the plan allows 650. 32 chains of 650 hold at most 20,800 flops.

Both are reported by the floorplan check and are not mended in the flow: the outline and the chain
plan are to be set again from this count, or the RTL made smaller.
