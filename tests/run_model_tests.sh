#!/usr/bin/env bash
# Reference model scenarios
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Size of the build: 128 or 96 registers a slice
size=${SIZE:-128}
case "$size" in
    128) build=$root/build/model_tests ;;
    96) build=$root/build/model_tests_96 ;;
    *) echo "SIZE is 128 or 96, not $size" >&2; exit 1 ;;
esac

# collect the cases
cases=(tests/cases/*.txt)
if [ ! -e "${cases[0]}" ]; then
    echo "no cases in tests/cases" >&2
    exit 1
fi

# build the harness once
mkdir -p "$build"
echo "building model testbench in $build"
if ! verilator --binary --timing -Wno-fatal -j 2 -Irtl/size$size --top-module model_tb \
        -Mdir "$build" model/prs_model_pkg.sv tests/model_tb.sv > "$build/build.log" 2>&1; then
    tail -n 30 "$build/build.log" >&2
    echo "build failed, see $build/build.log" >&2
    exit 1
fi

# run every case in one simulation
echo "running ${#cases[@]} cases"
list=$(IFS=,; echo "${cases[*]}")
"$build/Vmodel_tb" +case="$list"
