#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
log_dir=build/ci
mkdir -p "$log_dir"

# Run one step, keep its log, and count it
step() {
    local name=$1
    shift
    local log="$log_dir/$name.log"
    local start=$SECONDS
    echo "ci: $name"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

# Run one of the project's own checks, whose misses may stand in signoff/pending under PREFIX/ITEM
own_check() {
    local prefix=$1
    shift
    local output status item missing=0
    output=$("$@" 2>&1)
    status=$?
    echo "$output"
    [ "$status" -eq 0 ] && return 0
    local items
    items=$(echo "$output" | awk '$1 == "FAIL" { print $2 }')
    if [ -z "$items" ]; then
        echo "own check failed with no FAIL item"
        return 1
    fi
    for item in $items; do
        if grep -Eq "^$prefix/$item[[:space:]]" signoff/pending 2>/dev/null; then
            echo "open: $prefix/$item is listed in signoff/pending"
        else
            echo "not listed in signoff/pending: $prefix/$item"
            missing=1
        fi
    done
    return $missing
}

# Function of the 128-register build: model, unit test, sign-off's function checks and the ECO revision
function_128() {
    step model-scenarios bash tests/run_model_tests.sh
    step unit-tests make unit-tests
    step regport-reset-test make regport-reset-test
    step signoff-function-top signoff run signoff/prs_top.toml --only lock,design,bench,coverage,mutants \
        -j "$THREADS" --out build/signoff/fn_top_ci
    step signoff-function-slice signoff run signoff/prs_slice.toml --only lock,design \
        -j "$THREADS" --out build/signoff/fn_slice_ci
    step eco-scenarios make eco-scenarios
    step gate-edges make gate-edges gate-edges-test
    step signoff-function-top-eco signoff run signoff/prs_top_eco.toml --only lock,design,bench \
        -j "$THREADS" --out build/signoff/eco_fn_top_ci
}

# Function of the 96-register build, which the 900 MHz grade shares
function_96() {
    step model-scenarios-96 env SIZE=96 bash tests/run_model_tests.sh
    step scenarios-96 make SIZE=96 scenarios eco-scenarios
    step gate-edges-96 make SIZE=96 gate-edges gate-edges-test
    step signoff-function-top-96 signoff run signoff/prs_top_96.toml --only lock,design,bench,coverage,mutants \
        -j "$THREADS" --out build/signoff/fn_top_96_ci
    step signoff-function-slice-96 signoff run signoff/prs_slice_96.toml --only lock,design \
        -j "$THREADS" --out build/signoff/fn_slice_96_ci

    # A run outside sign-off's bench, which alone catches a dropped lane in one register's share-error OR
    step bench-share-errors-96 env SIZE=96 bash tb/run_bench.sh "+test=share_errors"

    step signoff-function-top-96-eco signoff run signoff/prs_top_96_eco.toml --only lock,design,bench \
        -j "$THREADS" --out build/signoff/eco_fn_top_96_ci
}

# Slice through detailed placement and top through global placement, each level with its floorplan
# check, equivalence of the slice and early sign-off. Utilization is held on the placed slice, after
# repair, because the placer alone leaves out the buffers. The top builds on its own slice folder.
layout_128() {
    step slice-place make place-slice
    step slice-floorplan own_check floorplan-slice make check-floorplan-slice CHECK_STAGE=place
    step slice-equivalence make equiv-slice EQ_STAGE=gpl
    step slice-early signoff run signoff/prs_slice.toml --early build/prs_slice/gpl.def -j "$THREADS"
    step top-gpl make gpl-top
    step top-floorplan own_check floorplan-top make check-floorplan-top CHECK_STAGE=gpl
    step top-early signoff run signoff/prs_top.toml --early build/prs_top/gpl.def -j "$THREADS"
}

layout_96() {
    step slice-place-96 make SIZE=96 place-slice
    step slice-floorplan-96 own_check floorplan-slice-96 make SIZE=96 check-floorplan-slice CHECK_STAGE=place
    step slice-equivalence-96 make SIZE=96 equiv-slice EQ_STAGE=gpl
    step slice-early-96 signoff run signoff/prs_slice_96.toml --early build/prs_slice_96/gpl.def -j "$THREADS"
    step top-gpl-96 make SIZE=96 gpl-top
    step top-floorplan-96 own_check floorplan-top-96 make SIZE=96 check-floorplan-top CHECK_STAGE=gpl
    step top-early-96 signoff run signoff/prs_top_96.toml --early build/prs_top_96/gpl.def -j "$THREADS"
}

# The 900 MHz grade has constraints, a layout and locked limits of its own
layout_96_900() {
    step signoff-function-slice-96-900 signoff run signoff/prs_slice_96_900.toml --only lock,design \
        -j "$THREADS" --out build/signoff/fn_slice_96_900_ci
    step slice-place-96-900 make SIZE=96 GRADE=900 place-slice
    step slice-floorplan-96-900 own_check floorplan-slice-96-900 \
        make SIZE=96 GRADE=900 check-floorplan-slice CHECK_STAGE=place
    step slice-equivalence-96-900 make SIZE=96 GRADE=900 equiv-slice EQ_STAGE=gpl
    step slice-early-96-900 signoff run signoff/prs_slice_96_900.toml --early build/prs_slice_96_900/gpl.def \
        -j "$THREADS"
    step top-gpl-96-900 make SIZE=96 GRADE=900 gpl-top
    step top-floorplan-96-900 own_check floorplan-top-96-900 \
        make SIZE=96 GRADE=900 check-floorplan-top CHECK_STAGE=gpl
    step top-early-96-900 signoff run signoff/prs_top_96_900.toml --early build/prs_top_96_900/gpl.def \
        -j "$THREADS"
}

# The layouts in one lane, the grade's last
layout() {
    layout_128
    layout_96
    layout_96_900
}

# Run a lane in the background on THREADS cores, with its own log and counts
start_lane() {
    local name=$1
    local threads=$2
    local lane_log="$log_dir/lane-$name.log"
    rm -f "$log_dir/lane-$name.counts"
    echo "ci: lane $name started on $threads cores"
    (
        export THREADS=$threads
        lane_start=$SECONDS
        passed=0
        failed=0
        failures=()
        "$name"
        echo "$passed $failed ${failures[*]}" > "$log_dir/lane-$name.counts"
        echo "ci: lane $name ended after $((SECONDS - lane_start)) s, $passed passed, $failed failed"
    ) 2>&1 | tee "$lane_log" &
    lanes+=("$name")
}

# Patch the ECO revision's RTL once, since the lanes of both sizes read build/eco
step eco-rtl make eco-rtl

# Share the cores between three lanes, at least one each
cores=$(nproc)
lane_threads=$(( cores / 3 > 0 ? cores / 3 : 1 ))
lanes=()
start=$SECONDS
start_lane function_128 "$lane_threads"
start_lane function_96 "$lane_threads"
start_lane layout "$lane_threads"
wait
echo "ci: lanes ended after $((SECONDS - start)) s"

# Add up the lanes
for name in "${lanes[@]}"; do
    counts="$log_dir/lane-$name.counts"
    if [ ! -f "$counts" ]; then
        failed=$((failed + 1))
        failures+=("lane-$name")
        echo "ci: lane $name left no counts, see $log_dir/lane-$name.log"
        continue
    fi
    read -r lane_passed lane_failed lane_failures < "$counts"
    passed=$((passed + lane_passed))
    failed=$((failed + lane_failed))
    [ -n "$lane_failures" ] && failures+=($lane_failures)
done

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
    exit 1
fi
