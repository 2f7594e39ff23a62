#!/usr/bin/env bash
# Testbench runs on the RTL
set -euo pipefail

# THREADS sets the threads per engine of the design and the bench, else the define's default
out=${BENCH_OUT:-build/bench${THREADS:+_threads$THREADS}}
threads=${BENCH_THREADS:-4}
mkdir -p "$out"

# Read the file lists and runs from design.json
read_design() {
  python3 -c "import json,sys; d=json.load(open('design.json')); print('\n'.join($1))"
}
mapfile -t rtl < <(read_design "d['files']")

# Build with the files of BENCH_RTL_FROM in place of the RTL files of the same name
if [ -n "${BENCH_RTL_FROM:-}" ]; then
  replaced=0
  for index in "${!rtl[@]}"; do
    file="$BENCH_RTL_FROM/$(basename "${rtl[$index]}")"
    if [ -f "$file" ]; then
      echo "bench: ${rtl[$index]} replaced by $file"
      rtl[$index]=$file
      replaced=$((replaced + 1))
    fi
  done
  if [ "$replaced" -eq 0 ]; then
    echo "bench: FAIL no RTL file replaced from $BENCH_RTL_FROM"
    exit 1
  fi
fi

# Release 1.0's handshake is four-phase, and the monitors must know
defines=(-DTMU_MONITORS)
if [ -n "${THREADS:-}" ]; then
  defines+=("-DTMU_THREADS=$THREADS")
fi
if [ -n "${BENCH_FOUR_PHASE:-}" ]; then
  defines+=(-DTMU_FOUR_PHASE_HANDSHAKE)
fi
mapfile -t bench < <(read_design "d['bench']['files']")
mapfile -t includes < <(read_design "['-I' + folder for folder in d['inc'] + d['bench']['inc']]")
period=$(read_design "[str(d['clocks'][0]['period_ns'])]")

# Runs given as arguments replace those of design.json
if [ "$#" -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(read_design "d['bench']['plusargs']")
fi

# Put the monitors ahead of the testbench top, which reports them when TMU_MONITORS is defined
# They stay out of design.json, because sign-off refuses a bench that binds into the design.
monitors=tb/tmu_monitors.sv
if [ ! -s "$monitors" ]; then
  echo "bench: FAIL no $monitors"
  exit 1
fi
sources=()
for file in "${bench[@]}"; do
  if [ "$file" = tb/tmu_tb.sv ]; then
    sources+=("$monitors")
  fi
  sources+=("$file")
done

# The header reserve monitor checks the reserve of the wait buffer built, unless a run sets another bound
buffer=""
for file in "${rtl[@]}"; do
  if [ "$(basename "$file")" = tmu_wait_buffer.v ]; then
    buffer=$file
  fi
done
reserve=""
if [ -n "$buffer" ]; then
  reserve=$(sed -n 's/^ *localparam integer RESERVE = \([0-9]\+\);.*/\1/p' "$buffer")
fi
if [ -z "$reserve" ]; then
  echo "bench: FAIL no header reserve in the wait buffer's RTL (${buffer:-not in the file list})"
  exit 1
fi
echo "bench: header reserve monitor bound $reserve slots, from $buffer"

# Build once with the simulator's Verilator interface
echo "bench: building with the monitors"
if ! poppy verilate --binary --timing --assert -Wno-fatal -j "$threads" -Mdir "$out/obj" "${defines[@]}" "${includes[@]}" \
     --top-module tmu_tb tb/macros/*.v "${rtl[@]}" "${sources[@]}" -o tb_rtl > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "bench: build failed"
  exit 1
fi

# Listed misses at this thread count: a listed run must fail, and it reports its figures
count=${THREADS:-$(sed -n 's/^`define TMU_THREADS \([0-9]\+\).*/\1/p' rtl/tmu_threads.vh)}
if [ -z "$count" ]; then
  echo "bench: FAIL no thread count in rtl/tmu_threads.vh"
  exit 1
fi
misses=${BENCH_MISSES:-tb/misses.txt}
if [ ! -f "$misses" ]; then
  echo "bench: FAIL no $misses"
  exit 1
fi
echo "bench: $count threads per engine, listed misses from $misses"

# Run each entry and judge its last line and its monitor report
# The simulator's own options stay out of a run's name.
failed=0
missed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr ' ' '\n' | grep -v '^+verilator+' | tr -d '+' | paste -sd, -)
  log="$out/${name//[,=]/_}.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  bound=()
  if [[ $run != *header_reserve_slots=* ]]; then
    bound=("+header_reserve_slots=$reserve")
  fi
  if timeout 300 "$out/obj/tb_rtl" $run "${bound[@]}" "+period_ns=$period" > "$log" 2>&1; then status=0; else status=$?; fi
  seconds=$(awk -v start="$start" -v end="$(date +%s%N)" 'BEGIN { printf "%.2f", (end - start) / 1e9 }')
  last=$(grep -E "BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  figures=$(grep -E "^FIGURE" "$log" | tr '\n' ' ' || true)
  reported=1
  for monitor in "append_phase checked [0-9]+ done issues in 4 engines" "release_crossing [0-9]+ of [0-9]+ " "handover [0-9]+ header hand-overs" \
                 "ring_handshake [0-9]+ requests, .* at 5 nodes" "header_reserve fewest free slots [0-9]+" "event_space [0-9]+ of [0-9]+ .* in 4 engines"; do
    grep -qE "^MONITOR $monitor" "$log" || reported=0
  done
  listed=$(awk -v count="$count" -v name="$name" '$1 == count && $2 == name { print "yes" }' "$misses")
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ "$reported" -eq 1 ] && ! grep -q "BENCH FAIL\|Assertion failed\|%Error" "$log"; then
    if [ -n "$listed" ]; then
      printf "bench: %-26s FAIL %6s s passes, but %s lists it as a miss %s\n" "$name" "$seconds" "$misses" "$figures"
      failed=$((failed + 1))
    else
      printf "bench: %-26s pass %6s s %s\n" "$name" "$seconds" "$figures"
    fi
  else
    cause=$(grep -E 'BENCH FAIL|Assertion failed|%Error' "$log" | head -1 || true)
    if [ -z "$cause" ] && [ "$reported" -eq 0 ]; then
      cause="a monitor did not report"
    fi
    if [ -n "$listed" ] && [ "$status" -ne 124 ] && [ -n "$last" ]; then
      printf "bench: %-26s miss %6s s (listed) %s %s\n" "$name" "$seconds" "$cause" "$figures"
      missed=$((missed + 1))
    else
      printf "bench: %-26s FAIL %6s s (exit %s) %s %s\n" "$name" "$seconds" "$status" "$cause" "$figures"
      failed=$((failed + 1))
    fi
  fi
  grep -E "^MONITOR" "$log" | sed 's/^/  /' || true
done

if [ "$failed" -ne 0 ]; then
  echo "bench: $failed of ${#runs[@]} runs failed, $missed listed misses"
  exit 1
fi
if [ "$missed" -ne 0 ]; then
  echo "bench: $((${#runs[@]} - missed)) of ${#runs[@]} runs passed, $missed failed as listed misses"
else
  echo "bench: all ${#runs[@]} runs passed"
fi
