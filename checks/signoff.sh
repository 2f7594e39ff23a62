#!/usr/bin/env bash
# Whole sign-off of both levels

# Keep going after a failed step, and fail at the end
set -u
cd "$(dirname "$0")/.."
signoff_command=${SIGNOFF:-signoff}
release_option=()
if [[ ${RELEASE:-0} == 1 ]]; then
    release_option=(--release)
fi
log_dir=build/signoff_steps
mkdir -p "$log_dir"
summary=()
failed=0

# Run one make step, with its output in a log of its own
run_target() {
    local name=$1
    shift
    local log=$log_dir/$name.log
    local start=$SECONDS
    echo "signoff: $name (make $*), log in $log"
    if make "$@" > "$log" 2>&1; then
        summary+=("PASS $name ($((SECONDS - start)) s)")
    else
        summary+=("FAIL $name ($((SECONDS - start)) s), see $log")
        failed=1
    fi
    echo "signoff: ${summary[-1]}"
}

# Run one level's whole sign-off and read its verdict, the last line
# The command exits 0 on SIGNOFF OPEN as well, so the exit code alone
# cannot tell a pass.
run_signoff() {
    local level=$1
    local log=$log_dir/signoff_$level.log
    local start=$SECONDS
    echo "signoff: whole run of $level ($signoff_command run signoff/$level.toml ${release_option[*]}), log in $log"
    $signoff_command run "signoff/$level.toml" "${release_option[@]}" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    local verdict
    verdict=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
    case "$status:$verdict" in
        "0:SIGNOFF PASS"*)
            summary+=("PASS signoff $level ($((SECONDS - start)) s): $verdict")
            ;;
        "0:SIGNOFF OPEN"*)
            summary+=("OPEN signoff $level ($((SECONDS - start)) s): $verdict")
            ;;
        *)
            summary+=("FAIL signoff $level ($((SECONDS - start)) s): exit $status, last line '${verdict}'")
            failed=1
            ;;
    esac
    echo "signoff: ${summary[-1]}"
}

# Rebuild both levels, prove the final netlists, and write views and hand-off
run_target synthesis synth
run_target layout final
run_target eq-engine-final eq-engine-final
run_target eq-tmu-final eq-tmu-final
run_target handoff handoff

# Judge the engine first, because the top's levels check reads its run
run_signoff engine
run_signoff tmu

# Run the project's own checks and their bad cases
run_target bench bench
run_target bench-monitor-bad-cases bench-monitor-bad-cases
run_target bench-handovers bench-handovers
run_target bench-handover-aligned bench-handover-aligned
run_target bench-header-reserve bench-header-reserve
run_target bench-slow-core bench-slow-core
run_target bench-slow-core-bad-case bench-slow-core-bad-case
run_target bench-slow-core-top bench-slow-core-top
run_target bench-slow-core-top-bad-case bench-slow-core-top-bad-case
run_target model model
run_target pins-check pins-check
run_target spares-check spares-check
run_target floorplan-check floorplan-check
run_target scan-check scan-check
run_target scan-check-bad-case scan-check-bad-case
run_target four-state four-state
run_target four-state-bad-case four-state-bad-case
run_target slvt-check slvt-check
run_target slvt-check-bad-case slvt-check-bad-case
run_target flat-timing flat-timing
run_target clock-check clock-check
run_target handoff-sdc-check -j 8 handoff-sdc-check
run_target excepted-endpoints excepted-endpoints
run_target bumps-check bumps-check

# Print one line per step and the count of each result
echo "signoff summary:"
printf '  %s\n' "${summary[@]}"
passed=$(printf '%s\n' "${summary[@]}" | grep -c '^PASS')
open=$(printf '%s\n' "${summary[@]}" | grep -c '^OPEN')
echo "signoff: ${#summary[@]} steps, $passed passed, $open open, $((${#summary[@]} - passed - open)) failed"
exit "$failed"
