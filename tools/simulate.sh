#!/bin/sh
# Usage: tools/simulate.sh TOP FILE_LIST LOG [simulator options]
set -u
top=$1
files=$2
log=$3
shift 3
threads=${SIM_THREADS:-3}

command -v poppy > /dev/null || { echo "simulator poppy not found"; exit 1; }
timeout "${SIM_TIMEOUT:-1200}" poppy sim -f "$files" --top "$top" --seed 1 --threads "$threads" \
  --build-threads "$threads" "$@" > "$log" 2>&1
status=$?
grep -v "^ *Time: " "$log" | tail -n 40
if [ "$status" -ne 0 ]; then
  echo "simulator exit $status, log in $log"
  exit 1
fi
grep -qx "BENCH PASS" "$log"
