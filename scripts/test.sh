#!/usr/bin/env bash
# the project's test: model, bench and function sign-off of the releases, the
# bad cases of the spare checks and the 1.3 view checks, the 2.0 count wrap,
# the 1.4 design and gating checks on the RTL, and on 2.1 the function
# sign-off, the clock pin points' bad case, the checked flow through global
# placement, equivalence, early sign-off and the layout checks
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
step reset-x 10 "make reset-x reset-x-bad $settings CHECK_CPUS=$CPUS CHECK_THREADS=$THREADS"
step function 50 "signoff_partial signoff/pse.toml build/ci/signoff-function --only lock,design,bench,coverage,mutants"
step eco-function 50 "make eco-src $settings && signoff_partial signoff/pse-status.toml build/ci/signoff-status-function --only lock,design,bench,coverage,mutants"
step spares-design 20 "make eco-src spares-config-check $settings && signoff_partial signoff/pse-spares.toml build/ci/signoff-spares-design --only lock,design"
step spare-checks 10 "make spare-cells-bad drop-spares-cases fold-clones-cases scan-chains-spare-bad eco-cells-bad spares-arc-targets-bad $settings"
step stall-design 20 "make stall-src $settings && signoff_partial signoff/pse-stall.toml build/ci/signoff-stall-design --only lock,design"
step stall-checks 10 "make stall-arc-targets-bad stall-masks-bad stall-spare-cells-bad stall-scan-cases $settings"
step fast-function 50 "make fast-src $settings && signoff_partial signoff/pse-fast.toml build/ci/signoff-fast-function --only lock,design,bench,coverage,mutants"
step count-wrap 10 "make fast-count-wrap fast-count-wrap-bad $settings"
step power-design 20 "make power-src $settings && signoff_partial signoff/pse-power.toml build/ci/signoff-power-design --only lock,design"
step gating 5 "make power-src gating-check-rtl gating-check-bad gating-check-mutant7 $settings CHECK_CPUS=$CPUS CHECK_THREADS=$THREADS"
step fast-power-function 50 "make fast-power-src $settings && signoff_partial signoff/pse-fast-power.toml build/ci/signoff-fast-power-function --only lock,design,bench,coverage,mutants"
step pin-points 5 "make fast-power-core-clock-points-bad $settings"
step flow 25 "make fast-power-ci-flow $settings"
step equivalence 25 "make fast-power-equivalence $settings"
step early 15 "make fast-power-stitched $settings && signoff_partial signoff/pse-fast-power.toml build/ci/signoff-early --early build/fast-power/flow/pse_stitched.def"
step floorplan 20 "make fast-power-check-floorplan $settings"
step vt-mix 5 "make fast-power-vt-mix $settings"

echo
printf '%s\n' "${summary[@]}"
echo "total $SECONDS s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
