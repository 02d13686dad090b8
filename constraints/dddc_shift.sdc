# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the srams have a typical view only, so they take a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32 */fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32 */fakeram_256x128 */fakeram7_128x64}]

# chains shifting, reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2.0 [get_ports -filter "direction == output" dfi_*]
set_load 5.0 [get_ports -filter "direction == output" {fab_* cmd_* apb_* irq_* scan_out*}]

source /opt/signoff/sdc.tcl

# clk: chains 0 to 30 and the functional pins, which the tester holds
set core [at_mean_arrival clk]
set core_inputs [get_ports -filter "direction == input" {scan_in[*] dfi_* fab_* cmd_*}]
set core_outputs [get_ports -filter "direction == output" {scan_out[*] dfi_* fab_* cmd_*}]
set_input_delay {*}$core -max 4000 [delete_from_list $core_inputs [get_ports scan_in[31]]]
set_input_delay {*}$core -min 0 [delete_from_list $core_inputs [get_ports scan_in[31]]]
set_output_delay {*}$core -max 4000 [delete_from_list $core_outputs [get_ports scan_out[31]]]
set_output_delay {*}$core -min 0 [delete_from_list $core_outputs [get_ports scan_out[31]]]

# pclk: chain 31 and the apb pins
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max 4000 [get_ports -filter "direction == input" {scan_in[31] apb_*}]
set_input_delay {*}$apb -min 0 [get_ports -filter "direction == input" {scan_in[31] apb_*}]
set_output_delay {*}$apb -max 4000 [get_ports -filter "direction == output" {scan_out[31] apb_* irq_*}]
set_output_delay {*}$apb -min 0 [get_ports -filter "direction == output" {scan_out[31] apb_* irq_*}]

# functional crossings
# the chains never cross between the clocks, so only capture paths of the apb handshake join them. Bound
# them to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# the tester clocks are not balanced against each other, so there is no hold check between them.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# resets
# with test_mode high the resets reach the flops straight from the pins. Shifting holds them inactive,
# so they are bounded to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# held inactive while the clocks run, so no hold check.
set_false_path -hold -from [get_ports {rst_n presetn}]
