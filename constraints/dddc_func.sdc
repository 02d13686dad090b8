# clocks
create_clock -name clk -period 889 [get_ports clk]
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

# scan off, reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2.0 [get_ports -filter "direction == output" dfi_*]
set_load 5.0 [get_ports -filter "direction == output" {fab_* cmd_* apb_* irq_* scan_out*}]

source /opt/signoff/sdc.tcl

# clk: dfi on the west edge
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 320 [get_ports -filter "direction == input" dfi_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" dfi_*]
set_output_delay {*}$core -max 320 [get_ports -filter "direction == output" dfi_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" dfi_*]

# clk: fabric on the east edge
set_input_delay {*}$core -max 400 [get_ports -filter "direction == input" fab_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" fab_*]
set_output_delay {*}$core -max 400 [get_ports -filter "direction == output" fab_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" fab_*]

# clk: command side on the north edge
set_input_delay {*}$core -max 400 [get_ports -filter "direction == input" cmd_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" cmd_*]
set_output_delay {*}$core -max 400 [get_ports -filter "direction == output" cmd_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" cmd_*]

# pclk: apb and interrupts on the south edge
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max 4000 [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$apb -min 0 [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$apb -max 4000 [get_ports -filter "direction == output" {apb_* irq_*}]
set_output_delay {*}$apb -min 0 [get_ports -filter "direction == output" {apb_* irq_*}]

# apb crossing
# held words cross under a request and acknowledge handshake through two-flop synchronizers. Bound every
# path between the clocks to one core period, so that the words settle before the synchronized request uses them.
set_max_delay 889 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# the clocks have no phase relation, so there is no hold check between them.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# resets
# both resets assert asynchronously, into the reset synchronizers and the reset gates at the handshake
# outputs. Each is bounded to one period of its own clock, so that the outputs fall within a cycle.
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# the release is synchronized inside, so the pins have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# scan pins
# the chains only shift in shift mode, so here the scan pins are idle. They are timed against the clock of
# their chain so that every scan input has a clock, and bounded to one core period without a hold check.
set_input_delay {*}$core 0 [delete_from_list [get_ports scan_in*] [get_ports scan_in[31]]]
set_output_delay {*}$core 0 [delete_from_list [get_ports scan_out*] [get_ports scan_out[31]]]
set_input_delay {*}$apb 0 [get_ports scan_in[31]]
set_output_delay {*}$apb 0 [get_ports scan_out[31]]
set_max_delay 889 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 889 -ignore_clock_latency -to [get_ports scan_out*]
# idle pins have no hold relation to the clocks.
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]
