#!/bin/sh
# usage: tools/netlist_equivalence.sh GOLDEN CANDIDATE FOLDER
# two netlists of the one design, register by register, in functional mode
set -eu
golden=$1
candidate=$2
folder=$3

# eqcheck refuses paths through links and inputs in its working folder
mkdir -p "$folder/in"
work=$(cd "$folder" && pwd -P)
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"

{
  echo "input_paths: ['in/golden.v', 'in/candidate.v']"
  echo "verilog_design1_top: '$DESIGN'"
  echo "verilog_design2_top: '$DESIGN'"
  echo "liberty_files: [$(echo $SLOW_LIBS | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
  echo "registers: paired"
  echo "clock: ['clk', 'pclk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "threads: $THREADS"
  echo "budget_wall_s: ${EQUIVALENCE_WALL:-900}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
exit $status
