#!/bin/sh
# Usage: run.sh [plusargs], for example run.sh +lines=2000 +break=1
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/datapath/unit
mkdir -p "$build"

verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-UNOPTFLAT \
  --top-module datapath_tb -Mdir "$build" -o datapath_tb \
  "$root/rtl/dddc_pkg.sv" \
  "$root/rtl/dddc_gf_pkg.sv" \
  "$root/rtl/dddc_clock_gate.sv" \
  "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$root/rtl/dddc_encoder.sv" \
  "$root/rtl/dddc_syndrome.sv" \
  "$root/rtl/dddc_solver.sv" \
  "$root/rtl/dddc_correct.sv" \
  "$root/tests/unit/datapath/datapath_tb.sv" > "$build/verilate.log" 2>&1 || { tail -40 "$build/verilate.log"; exit 1; }

"$build/datapath_tb" "$@"
