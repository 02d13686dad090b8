include = "signoff/dddc.limits.toml"
design = "design.json"
name = "dddc-$variant"

[vars]
variant = "base"
build = "build/flow"

[files]
synth = "$build/synth/dddc.v"
def = "$build/$variant/6_final.def"
gds = "$build/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dddc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dddc_shift.sdc"]

# ports that the specification's limits leave open: clocks, resets and test controls in both modes, the
# functional pins while the chains shift, and the idle scan pins in functional mode
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "dfi_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "fab_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "irq_*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.0]
load_ff = 5.0

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after the first placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge", "u_marks.core_open", "u_registers.irq_ce_level", "u_registers.irq_ue_level"]
reason = "the APB request and acknowledge handshake, the core status and the interrupt levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_write", "u_apb_bridge.held_addr", "u_apb_bridge.held_wdata", "u_apb_bridge.response_error", "u_apb_bridge.response_rdata"]
reason = "held request and response words, taken only after the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets assert asynchronously and release through the reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives both resets straight to the flops"

# the chip's bumps over the block, 50 um apart for each rail in columns that both rails share, each fed
# over the M9 straps under its 16 um pad
[power]
mode = "func"
sources.VDD = [
  ["M9", 9.88, 5.5], ["M9", 9.88, 12.5], ["M9", 9.88, 19.5], ["M9", 9.88, 55.5],
  ["M9", 9.88, 62.5], ["M9", 9.88, 69.5], ["M9", 9.88, 105.5], ["M9", 9.88, 112.5],
  ["M9", 9.88, 119.5], ["M9", 9.88, 155.5], ["M9", 9.88, 162.5], ["M9", 9.88, 169.5],
  ["M9", 9.88, 205.5], ["M9", 9.88, 212.5], ["M9", 9.88, 219.5], ["M9", 9.88, 255.5],
  ["M9", 9.88, 262.5], ["M9", 9.88, 269.5], ["M9", 53.08, 5.5], ["M9", 53.08, 12.5],
  ["M9", 53.08, 19.5], ["M9", 53.08, 55.5], ["M9", 53.08, 62.5], ["M9", 53.08, 69.5],
  ["M9", 53.08, 105.5], ["M9", 53.08, 112.5], ["M9", 53.08, 119.5], ["M9", 53.08, 155.5],
  ["M9", 53.08, 162.5], ["M9", 53.08, 169.5], ["M9", 53.08, 205.5], ["M9", 53.08, 212.5],
  ["M9", 53.08, 219.5], ["M9", 53.08, 255.5], ["M9", 53.08, 262.5], ["M9", 53.08, 269.5],
  ["M9", 117.88, 5.5], ["M9", 117.88, 12.5], ["M9", 117.88, 19.5], ["M9", 117.88, 55.5],
  ["M9", 117.88, 62.5], ["M9", 117.88, 69.5], ["M9", 117.88, 105.5], ["M9", 117.88, 112.5],
  ["M9", 117.88, 119.5], ["M9", 117.88, 155.5], ["M9", 117.88, 162.5], ["M9", 117.88, 169.5],
  ["M9", 117.88, 205.5], ["M9", 117.88, 212.5], ["M9", 117.88, 219.5], ["M9", 117.88, 255.5],
  ["M9", 117.88, 262.5], ["M9", 117.88, 269.5], ["M9", 161.08, 5.5], ["M9", 161.08, 12.5],
  ["M9", 161.08, 19.5], ["M9", 161.08, 55.5], ["M9", 161.08, 62.5], ["M9", 161.08, 69.5],
  ["M9", 161.08, 105.5], ["M9", 161.08, 112.5], ["M9", 161.08, 119.5], ["M9", 161.08, 155.5],
  ["M9", 161.08, 162.5], ["M9", 161.08, 169.5], ["M9", 161.08, 205.5], ["M9", 161.08, 212.5],
  ["M9", 161.08, 219.5], ["M9", 161.08, 255.5], ["M9", 161.08, 262.5], ["M9", 161.08, 269.5],
  ["M9", 204.28, 5.5], ["M9", 204.28, 12.5], ["M9", 204.28, 19.5], ["M9", 204.28, 55.5],
  ["M9", 204.28, 62.5], ["M9", 204.28, 69.5], ["M9", 204.28, 105.5], ["M9", 204.28, 112.5],
  ["M9", 204.28, 119.5], ["M9", 204.28, 155.5], ["M9", 204.28, 162.5], ["M9", 204.28, 169.5],
  ["M9", 204.28, 205.5], ["M9", 204.28, 212.5], ["M9", 204.28, 219.5], ["M9", 204.28, 255.5],
  ["M9", 204.28, 262.5], ["M9", 204.28, 269.5],
]
sources.VSS = [
  ["M9", 5.08, 30.5], ["M9", 5.08, 37.5], ["M9", 5.08, 44.5], ["M9", 5.08, 80.5],
  ["M9", 5.08, 87.5], ["M9", 5.08, 94.5], ["M9", 5.08, 130.5], ["M9", 5.08, 137.5],
  ["M9", 5.08, 144.5], ["M9", 5.08, 180.5], ["M9", 5.08, 187.5], ["M9", 5.08, 194.5],
  ["M9", 5.08, 230.5], ["M9", 5.08, 237.5], ["M9", 5.08, 244.5], ["M9", 62.58, 30.5],
  ["M9", 62.58, 37.5], ["M9", 62.58, 44.5], ["M9", 62.58, 80.5], ["M9", 62.58, 87.5],
  ["M9", 62.58, 94.5], ["M9", 62.58, 130.5], ["M9", 62.58, 137.5], ["M9", 62.58, 144.5],
  ["M9", 62.58, 180.5], ["M9", 62.58, 187.5], ["M9", 62.58, 194.5], ["M9", 62.58, 230.5],
  ["M9", 62.58, 237.5], ["M9", 62.58, 244.5], ["M9", 105.78, 30.5], ["M9", 105.78, 37.5],
  ["M9", 105.78, 44.5], ["M9", 113.08, 30.5], ["M9", 113.08, 37.5], ["M9", 113.08, 44.5],
  ["M9", 105.78, 80.5], ["M9", 105.78, 87.5], ["M9", 105.78, 94.5], ["M9", 113.08, 80.5],
  ["M9", 113.08, 87.5], ["M9", 113.08, 94.5], ["M9", 105.78, 130.5], ["M9", 105.78, 137.5],
  ["M9", 105.78, 144.5], ["M9", 113.08, 130.5], ["M9", 113.08, 137.5], ["M9", 113.08, 144.5],
  ["M9", 105.78, 180.5], ["M9", 105.78, 187.5], ["M9", 105.78, 194.5], ["M9", 113.08, 180.5],
  ["M9", 113.08, 187.5], ["M9", 113.08, 194.5], ["M9", 105.78, 230.5], ["M9", 105.78, 237.5],
  ["M9", 105.78, 244.5], ["M9", 113.08, 230.5], ["M9", 113.08, 237.5], ["M9", 113.08, 244.5],
  ["M9", 156.28, 30.5], ["M9", 156.28, 37.5], ["M9", 156.28, 44.5], ["M9", 156.28, 80.5],
  ["M9", 156.28, 87.5], ["M9", 156.28, 94.5], ["M9", 156.28, 130.5], ["M9", 156.28, 137.5],
  ["M9", 156.28, 144.5], ["M9", 156.28, 180.5], ["M9", 156.28, 187.5], ["M9", 156.28, 194.5],
  ["M9", 156.28, 230.5], ["M9", 156.28, 237.5], ["M9", 156.28, 244.5], ["M9", 199.48, 30.5],
  ["M9", 199.48, 37.5], ["M9", 199.48, 44.5], ["M9", 199.48, 80.5], ["M9", 199.48, 87.5],
  ["M9", 199.48, 94.5], ["M9", 199.48, 130.5], ["M9", 199.48, 137.5], ["M9", 199.48, 144.5],
  ["M9", 199.48, 180.5], ["M9", 199.48, 187.5], ["M9", 199.48, 194.5], ["M9", 199.48, 230.5],
  ["M9", 199.48, 237.5], ["M9", 199.48, 244.5],
]
