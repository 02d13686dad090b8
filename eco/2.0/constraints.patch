--- a/constraints/dddc_func.sdc
+++ b/constraints/dddc_func.sdc
@@ -61,9 +61,11 @@
 
 # resets
 # both resets assert asynchronously, into the reset synchronizers and the reset gates at the handshake
-# outputs. Each is bounded to one period of its own clock, so that the outputs fall within a cycle.
-set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
-set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
+# outputs. Both are bounded to one clk period, within which the interface has the gated outputs fall.
+set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n presetn}]
+# a bound to an output takes in its external delay, 4 ns on the apb side, so that delay is added back
+# to keep presetn to apb_pready and the interrupts within one clk period inside the block.
+set_max_delay 4889 -ignore_clock_latency -from [get_ports presetn] -to [get_ports -filter "direction == output" {apb_* irq_*}]
 # the release is synchronized inside, so the pins have no hold relation to either clock.
 set_false_path -hold -from [get_ports {rst_n presetn}]
 
