Scan chains in clock-leaf order
===============================

``route-02`` met setup and functional hold but needed 18,789 hold buffers, and routed it covered 50.8%
of the core less the keep-out, over the limit of 50%. Most buffers did not serve the function:

=====================================  ========
Load of the hold buffer                Buffers
=====================================  ========
further hold buffers (chains of them)  5,039
SI of a scan flop                      10,231
D of a flop                            2,417
SRAM data and address inputs           224
other logic inputs                     878
=====================================  ========

The chains were stitched by location after the first placement, before the tree, so neighbours in a
chain often sat on different clock leaves, some behind a clock gate and some not. At FF the gated
branches come about 40 ps earlier than the free ones, and a shift from QN straight into SI has no logic
to cover that skew. The sign-off times SI in functional mode too, so every such hop needed padding.

The tree stage now re-stitches each chain once the tree is built: its flops keep their chain, the
flops of one leaf net follow each other, and the leaves keep the order in which the chain first met
them. The 23,329 clock flops then hop between leaves 2,373 times instead of at almost every flop. The
chain tail rule (no chain ends on a synchronizer's first stage) is applied again after the re-order.

The scan inputs also get a flow-only margin in the shift hold stage, as if they came 40 ps early,
because sign-off measured those port paths about 20 ps shorter than the flow's estimate.

Results
-------

``route-03`` is the same flow on the RTL of commit 0ac92b1 (sources sha256 882aa310), which has 86 more
flops than ``route-02``. Sign-off ``--only slack,electrical,power,ir``:

::

   PASS  electrical   13 of 13 items passed, 355 s
   PASS  slack        42 of 42 items passed, 359 s
   PASS  power        4 of 4 items passed, 549 s
   PASS  ir           2 of 2 items passed, 868 s
      drop/VDD pass 1.3993 % (at most 3), 9.79 mV at u_write_buffer._17990_ (63.126, 224.91)
      drop/VSS pass 2.8024 % (at most 3), 19.6 mV at u_marks.u_error_log.u_macro (158.58, 261.84)

=====================  ==========  ==========
Figure                 route-02    route-03
=====================  ==========  ==========
hold buffers           18,789      9,888
cells (no fill, taps)  115,281     106,887
utilization            50.8%       50.0%
setup, worst (ps)      +26.4       +22.6
hold func, worst (ps)  +1.0        +4.9
hold shift, worst      -14.5       +4.9
IR drop VDD / VSS      1.45/3.35%  1.40/2.80%
router markers         0           0
=====================  ==========  ==========

Slack is the sign-off's worst over SS, TT and FF (setup at SS, hold at FF). ``route-02`` is from its
whole sign-off run, which used the first bump map, and ``route-03`` from the ``--only`` run above with
the bump map of shared columns. Power at TT with the workload's activity is 114.4 mW, 64.8 mW of it in
the macros.

The floorplan check on the final DEF passes, with utilization exactly at its limit of 50.0% and the
longest chain exactly at 750 flops. Neither has room left: more flops in ``clk`` break the chain
length, and more area breaks utilization.

Not run on ``route-03``: the whole sign-off (DRC, LVS, routing, equivalence, gate simulation and the
rest ran on ``route-02`` only).
