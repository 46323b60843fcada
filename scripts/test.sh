#!/usr/bin/env bash
# the project's test: model and cases, and on the delivered releases 1.6 and
# 2.3 the function sign-off, the failures of the write wait and core reset
# runs on the RTL before each mend, four-state reset, count wrap and gating
# checks, the clock pin points' bad case, and on 2.3 the checked flow through
# global placement, equivalence, early sign-off and the layout checks
set -u

cd "$(dirname "$0")/.."

export TMPDIR=${TMPDIR:-/tmp}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export PYTHONDONTWRITEBYTECODE=1
export CPUS=${CPUS:-0-7}
export THREADS=${THREADS:-8}
export TB_CPUS=${TB_CPUS:-$CPUS}
export TB_THREADS=${TB_THREADS:-$THREADS}

[ -e build ] || mkdir build
mkdir -p build/ci/logs

passed=0
failed=0
summary=()

# $1: name, $2: time limit in minutes, $3: command
step() {
    local name=$1 minutes=$2 command=$3
    local log=build/ci/logs/$name.log
    local start=$SECONDS
    echo
    echo "=== $name: $command"
    timeout --kill-after=60 "${minutes}m" bash -c "$command" > "$log" 2>&1
    local status=$?
    local seconds=$((SECONDS - start))
    if [ $status -eq 0 ]; then
        tail -n 15 "$log"
        passed=$((passed + 1))
        summary+=("$(printf '%-12s PASS %6d s' "$name" "$seconds")")
    else
        tail -n 60 "$log"
        [ $status -eq 124 ] && echo "$name: stopped after $minutes minutes"
        failed=$((failed + 1))
        summary+=("$(printf '%-12s FAIL %6d s  (exit %d)' "$name" "$seconds" "$status")")
    fi
    echo "=== $name: exit $status, $seconds s"
}

# $1: configuration, $2: output folder, the rest: options; a run with --only
# or --early passes on exit 0 with a last line that starts with SIGNOFF PARTIAL
signoff_partial() {
    local config=$1 out=$2
    shift 2
    local log=$out.log
    mkdir -p "$(dirname "$out")"
    taskset -c "$CPUS" signoff run "$config" -j "$THREADS" --out "$out" "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    local verdict
    verdict=$(grep -v '^\s*$' "$log" | tail -n 1)
    [ $status -eq 0 ] || return $status
    case $verdict in
        "SIGNOFF PARTIAL" | "SIGNOFF PARTIAL "*) return 0 ;;
        *) echo "verdict: $verdict"; return 1 ;;
    esac
}

export -f signoff_partial
settings="CPUS=$CPUS THREADS=$THREADS TB_CPUS=$TB_CPUS TB_THREADS=$TB_THREADS"

step cases 5 "make cases-check $settings"
step model 5 "make model-test $settings"
step reset-x 10 "make admit-reset-x $settings CHECK_CPUS=$CPUS CHECK_THREADS=$THREADS"
step function 50 "make admit-src $settings && signoff_partial signoff/pse-admit.toml build/ci/signoff-admit-function --only lock,design,bench,coverage,mutants"
step before 30 "make admit-before $settings"
step fast-function 50 "make fast-admit-src $settings && signoff_partial signoff/pse-fast-admit.toml build/ci/signoff-fast-admit-function --only lock,design,bench,coverage,mutants"
step count-wrap 10 "make admit-count-wrap admit-count-wrap-bad $settings"
step gating 5 "make admit-gating-rtl $settings CHECK_CPUS=$CPUS CHECK_THREADS=$THREADS"
step pin-points 5 "make fast-admit-core-clock-points-bad $settings"
step flow 25 "make fast-admit-ci-flow $settings"
step equivalence 25 "make fast-admit-equivalence $settings"
step early 15 "make fast-admit-stitched $settings && signoff_partial signoff/pse-fast-admit.toml build/ci/signoff-early --early build/fast-admit/flow/pse_stitched.def"
step floorplan 20 "make fast-admit-check-floorplan $settings"
step vt-mix 5 "make fast-admit-vt-mix $settings"

echo
printf '%s\n' "${summary[@]}"
echo "total $SECONDS s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
