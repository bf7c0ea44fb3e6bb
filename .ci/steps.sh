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

# Reference model scenarios
step model-scenarios bash tests/run_model_tests.sh

# Unit test of the top's register block
step unit-tests make unit-tests

# Function: RTL, bench and mutants through the sign-off command
step signoff-function-top signoff run signoff/prs_top.toml --only lock,design,bench,coverage,mutants
step signoff-function-slice signoff run signoff/prs_slice.toml --only lock,design

# ECO revision: scenario cases and the testbench on its patched RTL
step eco-scenarios make eco-scenarios
step signoff-function-top-eco bash -c "make eco-rtl && signoff run signoff/prs_top_eco.toml --only lock,design,bench --out build/signoff/eco_fn_top_ci"

# Slice through detailed placement, its floorplan, equivalence and constraints
# Utilization is held on the placed design, after repair, because the placer alone leaves out the buffers.
step slice-place make place-slice
step slice-floorplan own_check floorplan-slice make check-floorplan-slice CHECK_STAGE=place
step slice-equivalence make equiv-slice EQ_STAGE=gpl
step slice-early signoff run signoff/prs_slice.toml --early build/prs_slice/gpl.def

# Top through global placement on the slice's views, its floorplan and constraints
step top-gpl make gpl-top
step top-floorplan own_check floorplan-top make check-floorplan-top CHECK_STAGE=gpl
step top-early signoff run signoff/prs_top.toml --early build/prs_top/gpl.def

# Derivative of 96 registers a slice: model, scenario cases and testbench of both revisions on its RTL
step model-scenarios-96 env SIZE=96 bash tests/run_model_tests.sh
step scenarios-96 make SIZE=96 scenarios eco-scenarios
step signoff-function-top-96 signoff run signoff/prs_top_96.toml --only lock,design,bench,coverage,mutants
step signoff-function-slice-96 signoff run signoff/prs_slice_96.toml --only lock,design
# A run outside sign-off's bench, which alone catches a dropped lane in one register's share-error OR
step bench-share-errors-96 env SIZE=96 bash tb/run_bench.sh "+test=share_errors"
step signoff-function-top-96-eco bash -c "make eco-rtl && signoff run signoff/prs_top_96_eco.toml --only lock,design,bench --out build/signoff/eco_fn_top_96_ci"

# Derivative's slice through detailed placement and its top through global placement, as above
step slice-place-96 make SIZE=96 place-slice
step slice-floorplan-96 own_check floorplan-slice-96 make SIZE=96 check-floorplan-slice CHECK_STAGE=place
step slice-equivalence-96 make SIZE=96 equiv-slice EQ_STAGE=gpl
step slice-early-96 signoff run signoff/prs_slice_96.toml --early build/prs_slice_96/gpl.def
step top-gpl-96 make SIZE=96 gpl-top
step top-floorplan-96 own_check floorplan-top-96 make SIZE=96 check-floorplan-top CHECK_STAGE=gpl
step top-early-96 signoff run signoff/prs_top_96.toml --early build/prs_top_96/gpl.def

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
    exit 1
fi
