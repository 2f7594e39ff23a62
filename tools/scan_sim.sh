#!/usr/bin/env bash
# Scan shift simulation of the placed netlists

set -euo pipefail

if (( $# < 5 )); then
  echo "usage: tools/scan_sim.sh OUT_DIR PLUSARGS_FILE CELL_MODELS TOP_NETLIST ENGINE_NETLIST" >&2
  exit 2
fi

out=$1
plusargs=$2
cells=$3
top=$4
engine=$5
threads=${SCAN_SIM_THREADS:-4}
mkdir -p "$out"

for file in "$plusargs" "$cells" "$top" "$engine" checks/scan_shift_tb.sv; do
  if [ ! -s "$file" ]; then
    echo "scan sim: FAIL missing input $file"
    exit 1
  fi
done
command -v poppy > /dev/null || { echo "scan sim: FAIL poppy is not on PATH"; exit 1; }

# Run in four states from X, with zero-delay cells and the project's memory models
echo "scan sim: $top with $engine, log in $out/sim.log"
start=$(date +%s)
status=0
timeout "${SCAN_SIM_TIMEOUT:-10800}" poppy sim -nospecify --threads "$threads" --top scan_shift_tb \
  "$cells" tb/macros/fake*.v "$engine" "$top" checks/scan_shift_tb.sv -f "$plusargs" > "$out/sim.log" 2>&1 || status=$?
echo "scan sim: exit $status after $(( $(date +%s) - start )) s, $(grep -c '^SCAN \(load\|unload\)' "$out/sim.log" || true) records"
if [ "$status" -ne 0 ]; then
  grep -v "^SCAN \(load\|unload\)" "$out/sim.log" | tail -20
  echo "scan sim: FAIL the simulator ended with exit $status"
  exit 1
fi
