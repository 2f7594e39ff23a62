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

# Start one make step beside the next ones, with its result line in a file
# The scan shift simulations use one core each and take over an hour, and
# they read only the final netlists, so they run beside sign-off.
background=()
start_target() {
    local name=$1
    shift
    local log=$log_dir/$name.log
    rm -f "$log_dir/$name.result"
    echo "signoff: $name (make $*) started beside the next steps, log in $log"
    (
        start=$SECONDS
        if make "$@" > "$log" 2>&1; then
            echo "PASS $name ($((SECONDS - start)) s, beside other steps)"
        else
            echo "FAIL $name ($((SECONDS - start)) s, beside other steps), see $log"
        fi > "$log_dir/$name.result"
    ) &
    background+=("$name:$!")
}

# Wait for a step started beside the others and take its result line
finish_target() {
    local name=$1
    local entry pid="" line=""
    for entry in "${background[@]}"; do
        if [[ ${entry%%:*} == "$name" ]]; then
            pid=${entry#*:}
        fi
    done
    if [[ -n $pid ]]; then
        wait "$pid"
    fi
    if [[ -r $log_dir/$name.result ]]; then
        line=$(head -n 1 "$log_dir/$name.result")
    fi
    if [[ $line != "PASS $name "* && $line != "FAIL $name "* ]]; then
        line="FAIL $name: no result, see $log_dir/$name.log"
    fi
    if [[ $line == FAIL* ]]; then
        failed=1
    fi
    summary+=("$line")
    echo "signoff: $line"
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
run_target check-cells build/checks/cells.v
start_target scan-check scan-check
start_target scan-check-bad-case scan-check-bad-case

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
run_target four-state four-state
run_target four-state-bad-case four-state-bad-case
run_target slvt-check slvt-check
run_target slvt-check-bad-case slvt-check-bad-case
run_target flat-timing flat-timing
run_target clock-check clock-check
run_target handoff-sdc-check -j 8 handoff-sdc-check
run_target excepted-endpoints excepted-endpoints
run_target bumps-check bumps-check
finish_target scan-check
finish_target scan-check-bad-case

# Print one line per step and the count of each result
echo "signoff summary:"
printf '  %s\n' "${summary[@]}"
passed=$(printf '%s\n' "${summary[@]}" | grep -c '^PASS')
open=$(printf '%s\n' "${summary[@]}" | grep -c '^OPEN')
echo "signoff: ${#summary[@]} steps, $passed passed, $open open, $((${#summary[@]} - passed - open)) failed"
exit "$failed"
