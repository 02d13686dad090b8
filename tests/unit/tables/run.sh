#!/bin/sh
# Unit tests of the tables, the APB bridge and the register file.
# Usage: tests/unit/tables/run.sh [seed], from the repository root.
set -e

seed=${1:-1}
root=$(pwd)
build=$root/build/tables
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

sources="rtl/dddc_pkg.sv rtl/dddc_sync.sv rtl/dddc_reset_sync.sv rtl/dddc_clock_gate.sv
  rtl/dddc_sram_256x32.sv rtl/dddc_sram_256x128.sv rtl/dddc_sram_128x64.sv
  tb/models/fakeram7_256x32.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_128x64.sv"

build_bench () {
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    -Mdir "$build/$1" --top-module "$2" $3 $cells > "$build/$1.build.log" 2>&1
}

run_bench () {
  "$build/$1/V$2" +verilator+rand+reset+2 +verilator+seed+$seed > "$build/$1.log" 2>&1 || true
  grep -E "CHECK FAILED|checks|BENCH" "$build/$1.log" | tail -n 12
  grep -q "^BENCH PASS" "$build/$1.log" && ! grep -q "BENCH FAIL" "$build/$1.log"
}

# the clock gate against a flop on the free clock
build_bench clock_gate clock_gate_tb "rtl/dddc_clock_gate.sv tests/unit/tables/clock_gate_tb.sv"
run_bench clock_gate clock_gate_tb

# the tables, the bridge and the register file together
build_bench tables tables_tb "$sources rtl/dddc_apb_bridge.sv rtl/dddc_registers.sv rtl/dddc_marks.sv tests/unit/tables/tables_tb.sv"
run_bench tables tables_tb

# the same bench must fail on marks without the bypass of the write the engine holds
sed 's/if (push_request && engine_index == read_index) begin/if (1'"'"'b0) begin/' \
  rtl/dddc_marks.sv > "$build/dddc_marks_broken.sv"
if cmp -s rtl/dddc_marks.sv "$build/dddc_marks_broken.sv"; then
  echo "bypass fault not inserted"
  exit 1
fi
build_bench broken tables_tb "$sources rtl/dddc_apb_bridge.sv rtl/dddc_registers.sv $build/dddc_marks_broken.sv tests/unit/tables/tables_tb.sv"
if run_bench broken tables_tb; then
  echo "bench passed a design without the lookup bypass"
  exit 1
fi
echo "bench failed the design without the lookup bypass, as it must"
