#!/usr/bin/env bash
# Four-state run of the RTL testbench under the unknown-value watch

set -euo pipefail

if (( $# < 2 )); then
  echo "usage: tools/four_state.sh OUT_DIR NAME PLUSARGS..." >&2
  exit 2
fi

out=$1
name=$2
shift 2
threads=${FOUR_STATE_THREADS:-4}
mkdir -p "$out"
log="$out/$name.log"

command -v poppy > /dev/null || { echo "four-state: FAIL poppy is not on PATH"; exit 1; }
[ -s checks/four_state_harness.sv ] || { echo "four-state: FAIL no checks/four_state_harness.sv"; exit 1; }

# Read the file lists from design.json
read_design() {
  python3 -c "import json; d=json.load(open('design.json')); print('\n'.join($1))"
}
mapfile -t rtl < <(read_design "d['files']")
mapfile -t bench < <(read_design "d['bench']['files']")
mapfile -t includes < <(read_design "['-I' + folder for folder in d['inc'] + d['bench']['inc']]")
defines=()
if [ -n "${THREADS:-}" ]; then
  defines+=("-DTMU_THREADS=$THREADS")
fi
period=$(read_design "[str(d['clocks'][0]['period_ns'])]")
if [ "${#rtl[@]}" -eq 0 ] || [ "${#bench[@]}" -eq 0 ]; then
  echo "four-state: FAIL no RTL or testbench files in design.json"
  exit 1
fi

# Compile and run at once, in four states, with X in every register at the start
echo "four-state: run $name ($*), log in $log"
status=0
timeout "${FOUR_STATE_TIMEOUT:-600}" poppy sim --threads "$threads" --top four_state_harness "${includes[@]}" "${defines[@]}" \
  tb/macros/*.v "${rtl[@]}" "${bench[@]}" checks/four_state_harness.sv "$@" "+period_ns=$period" > "$log" 2>&1 || status=$?
grep "^four-state:\|^BENCH \|^FOUR STATE" "$log" | head -30 || true
errors=$(grep -c "^ERROR" "$log" || true)
if [ "$errors" -ne 0 ]; then
  echo "four-state: $errors error reports, first: $(grep -m1 -A1 "^ERROR" "$log" | tr -s ' \n' ' ')"
fi

# Only a finished run with the watch's pass line and the testbench's passes
if [ "$status" -ne 0 ]; then
  echo "four-state: FAIL run $name ended with exit $status"
  exit 1
fi
if ! grep -q "^FOUR STATE PASS" "$log" || ! grep -q "^BENCH PASS" "$log" || grep -q "^FOUR STATE FAIL\|^BENCH FAIL\|^ERROR" "$log"; then
  grep "^FOUR STATE" "$log" || echo "four-state: no verdict of the watch"
  echo "four-state: FAIL run $name"
  exit 1
fi
echo "four-state: run $name passed"
