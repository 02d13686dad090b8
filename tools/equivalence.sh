#!/bin/sh
# usage: tools/equivalence.sh NETLIST FOLDER RTL...
set -eu
netlist=$1
folder=$2
shift 2

# eqcheck refuses paths through links and inputs in its working folder
mkdir -p "$folder/in"
work=$(cd "$folder" && pwd -P)
libs="$SLOW_LIBS $RVT_SEQ_LIB"

gatesyn ref --top "$DESIGN" --threads "$THREADS" $(for lib in $libs; do echo --lib $lib; done) \
  --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

# the synthesis stages guide the pairing of registers
rm -rf "$work/in/stages"
cp -r "$STAGES" "$work/in/stages"

# the scan outputs leave the candidate too, so that only functional ports are compared
python3 tools/drop_port.py scan_out < "$netlist" > "$work/in/net.v"

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$DESIGN'"
  echo "verilog_design2_top: '$DESIGN'"
  echo "liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'pclk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "reset: {rst_n: 0, presetn: 0}"
  echo "reset_cycles: 4"
  echo "clock_gates: as_enables"
  echo "hints: ['in/stages']"
  echo "threads: $THREADS"
  echo "budget_wall_s: ${EQUIVALENCE_WALL:-2400}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
exit ${status:-0}
