# Karratha-DDDC codec, the specification's limits for the block dddc, base outline
kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000: synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "M7"               # signal on M1 to M7; M8 and M9 carry supply only

[power]
macro_mw = { fakeram7_64x256 = 5.0, fakeram7_256x32 = 2.0, fakeram_256x128 = 2.0, fakeram7_128x64 = 2.0 }

# core clock at SS 0.63 V 100 C, hold at FF
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# APB, asynchronous to the core
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# scan shift, every clock from the tester
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# west edge, the PHY abuts
[[timing.port]]
name = "dfi_*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

# east edge
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# north edge, command side
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# south edge, APB and interrupts on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "irq_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# south edge, scan data at the tester
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# throughput, one line per cycle each way, from the workload run
[[goal]]
figure = "bench_read_lines_per_kcycle"
min = 1000

[[goal]]
figure = "bench_write_lines_per_kcycle"
min = 1000

# read latency without contention, worst over the runs
[[goal]]
figure = "bench_max_clean_latency_cycles"
max = 4

[[goal]]
figure = "bench_max_corrected_latency_cycles"
max = 11

# base outline, 220 um by 275 um, the outline that gives 50% utilization at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 60500
