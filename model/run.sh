#!/usr/bin/env bash
# Protocol model runs
set -euo pipefail

# Pick the ordering and handshake models, the top node's long run, or the listed misses
target=${1:-}
if [ $# -gt 1 ] || { [ -n "$target" ] && [ "$target" != node-long ] && [ "$target" != misses ]; }; then
  echo "usage: model/run.sh [node-long|misses]" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/model"
limit=1200
threads=4
misses=0
mkdir -p "$out"

if ! command -v rumur >/dev/null; then
  echo "model: rumur not found (install the Debian package rumur)" >&2
  exit 1
fi

# Build one variant: name, model, then sed expressions on its constants
# The searching threads set which violation is met first, so a run that must
# find a given fault searches on one thread, in a fixed order.
build() {
  local name=$1 model=$2 search_threads=${search_threads:-$threads}
  shift 2
  sed "$@" "$root/model/$model" > "$out/$name.m"

  # Stop on a substitution that no longer matches its model
  local expression
  for expression in "$@"; do
    if [ "$expression" != -e ] && [ -n "$expression" ] \
      && cmp -s <(sed -e "$expression" "$root/model/$model") "$root/model/$model"; then
      echo "model: $name: '$expression' changes nothing in $model" >&2
      exit 1
    fi
  done

  rumur --quiet --deadlock-detection stuck --pack-state off --threads "$search_threads" \
    --output "$out/$name.c" "$out/$name.m"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
}

# Run a variant that must pass
pass() {
  local name=$1
  shift
  echo "model: $name: building"
  build "$name" "$@"
  echo "model: $name: checking"
  local status=0
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  { grep -E '^[[:space:]]*[0-9]+ states' "$out/$name.log" || true; } | tail -n 1 \
    | sed "s/^[[:space:]]*/model: $name: /"
  if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$out/$name.log" \
    || ! grep -Eq '^[[:space:]]*[1-9][0-9]* states' "$out/$name.log"; then
    { grep -m1 -A2 'error trace for the error' "$out/$name.log" || true; } | tail -n 1 \
      | sed "s/^[[:space:]]*/model: $name: error: /"
    { grep -E 'not hit|violated' "$out/$name.log" || true; } | sed "s/^[[:space:]]*/model: $name: error: /"
    echo "model: $name: FAILED (exit $status, see $out/$name.log)" >&2
    misses=$((misses + 1))
    return
  fi
  echo "model: $name: passed"
}

# Run a variant that must fail with a message that matches the given extended expression
fail() {
  local name=$1 message=$2
  shift 2
  echo "model: $name: building"
  search_threads=1 build "$name" "$@"
  echo "model: $name: checking, must find: $message"
  local status=0
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  if [ "$status" -eq 124 ] || ! grep -Eq "$message" "$out/$name.log"; then
    echo "model: $name: FAILED, the fault was not found (exit $status, see $out/$name.log)" >&2
    misses=$((misses + 1))
    return
  fi
  grep -m1 -E "$message" "$out/$name.log" | sed "s/^[[:space:]]*/model: $name: found: /"
  tail -n 1 "$out/$name.log" | sed "s/^[[:space:]]*/model: $name: /"
}

# Reset order of the Interface document (section Resets), which needs a sixth identity in the engine model
ordered=(-e 's/RING_RESET: false/RING_RESET: true/' -e 's/RESET_RULE: false/RESET_RULE: true/'
  -e 's/IDENTITIES: 5;/IDENTITIES: 6;/')
phantom='the core performed an access (that no frame asked for|with another identity)'

# Top register node handshake, release 1.1, any clock ratio
node_runs() {
  pass node_handshake_no_resets tmu_node_handshake.m -e 's/CORE_RESET: true/CORE_RESET: false/'
  pass node_handshake tmu_node_handshake.m -e ''
  pass node_handshake_ring_reset tmu_node_handshake.m \
    -e 's/CORE_RESET: true/CORE_RESET: false/' \
    -e 's/RING_RESET: false/RING_RESET: true/'

  # Release 1.0 node, where a core reset lets the core see one request twice
  fail node_handshake_1_0 'an access was performed twice' tmu_node_handshake.m \
    -e 's/NODE_1_0: false/NODE_1_0: true/'
}

# Top register node with both resets under the reset order
# Its safety pass alone explores about 23 million states, far past the time
# that a model run is given, so it runs on its own and without the liveness
# property, which the shorter runs check.
node_long_runs() {
  limit=3600
  pass node_handshake_ordered_resets_safety tmu_node_handshake.m \
    -e 's/RING_RESET: false/RING_RESET: true/' -e 's/RESET_RULE: false/RESET_RULE: true/' \
    -e 's/^liveness "the handshake returns to rest"$/-- liveness left out/' -e 's/^  at_rest();$/--   at_rest();/'
}

# Runs that show a fault of the design and fail for as long as it shows
listed_misses() {
  # Both resets at any time, outside the reset order
  pass handshake_both_resets tmu_handshake.m -e 's/RING_RESET: false/RING_RESET: true/'
  pass node_handshake_both_resets tmu_node_handshake.m -e 's/RING_RESET: false/RING_RESET: true/'
}

# Ordering protocol and engine register access models
ordering_and_engine_runs() {
  # Message model, 2 engines x 2 threads
  pass messages tmu_messages.m -e ''
  fail messages_free_on_rel_next 'a thread carries only the list it holds' tmu_messages.m \
    -e 's/BUG_FREE_ON_REL_NEXT: false/BUG_FREE_ON_REL_NEXT: true/'

  # Message model, 2 engines x 1 thread, where the engine queue is used
  pass messages_queue tmu_messages.m -e 's/^  THREADS: 2;/  THREADS: 1;/'
  fail messages_queue_hit_ahead 'event out of dispatch order' tmu_messages.m \
    -e 's/^  THREADS: 2;/  THREADS: 1;/' \
    -e 's/BUG_HIT_AHEAD_OF_ENGINE_QUEUE: false/BUG_HIT_AHEAD_OF_ENGINE_QUEUE: true/'

  # Pipeline model, 4 engines x 1 thread
  pass pipeline tmu_pipeline.m -e ''
  fail pipeline_free_on_rel_next 'pending counts every unreleased request' tmu_pipeline.m \
    -e 's/BUG_FREE_ON_REL_NEXT: false/BUG_FREE_ON_REL_NEXT: true/'

  # Engine register access handshake, release 1.1, any clock ratio
  pass handshake_no_core_reset tmu_handshake.m -e 's/CORE_RESET: true/CORE_RESET: false/'
  pass handshake tmu_handshake.m -e ''
  pass handshake_ring_reset tmu_handshake.m \
    -e 's/CORE_RESET: true/CORE_RESET: false/' \
    -e 's/RING_RESET: false/RING_RESET: true/'
  pass handshake_ordered_resets tmu_handshake.m "${ordered[@]}"

  # Same, with each bound of the reset order one step short
  fail handshake_release_2_core_cycles "$phantom" tmu_handshake.m "${ordered[@]}" \
    -e 's/RELEASE_CORE_CYCLES: 3;/RELEASE_CORE_CYCLES: 2;/'
  fail handshake_release_4_ring_cycles "$phantom" tmu_handshake.m "${ordered[@]}" \
    -e 's/RELEASE_RING_CYCLES: 5;/RELEASE_RING_CYCLES: 4;/'
  fail handshake_quiet_1_ring_cycle "$phantom" tmu_handshake.m "${ordered[@]}" \
    -e 's/QUIET_RING_CYCLES: 2;/QUIET_RING_CYCLES: 1;/'

  # Same, with frames cut at any byte
  pass handshake_cut_frames tmu_handshake.m -e 's/WHOLE_FRAMES: true/WHOLE_FRAMES: false/'
  pass handshake_cut_frames_ring_reset tmu_handshake.m \
    -e 's/WHOLE_FRAMES: true/WHOLE_FRAMES: false/' \
    -e 's/CORE_RESET: true/CORE_RESET: false/' \
    -e 's/RING_RESET: false/RING_RESET: true/'

  # Release 1.0 handshake, where a slow core takes the next frame's address or answers it late
  fail handshake_1_0 'the core performed an access with another identity' tmu_handshake.m \
    -e 's/CORE_RESET: true/CORE_RESET: false/' \
    -e 's/HANDSHAKE_1_0: false/HANDSHAKE_1_0: true/'
  fail handshake_1_0_late_acknowledge 'an acknowledge answered another request' tmu_handshake.m \
    -e 's/CORE_RESET: true/CORE_RESET: false/' \
    -e 's/HANDSHAKE_1_0: false/HANDSHAKE_1_0: true/' \
    -e 's/SAMPLE_CHECK: true/SAMPLE_CHECK: false/'
}

case "$target" in
  node-long) node_long_runs ;;
  misses) listed_misses ;;
  *)
    ordering_and_engine_runs
    node_runs
    ;;
esac

if [ "$target" = misses ] && [ "$misses" -ne 0 ]; then
  echo "model: $misses listed misses still fail" >&2
  exit 1
fi
if [ "$misses" -ne 0 ]; then
  echo "model: $misses runs not as expected" >&2
  exit 1
fi
echo "model: all runs as expected"
if [ -z "$target" ]; then
  echo "model: not run here: model/run.sh node-long (top register node under the reset order), model/run.sh misses (listed misses)"
fi
