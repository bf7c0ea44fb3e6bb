#!/usr/bin/env bash
# Scenario cases on the RTL
#
#   tests/run_rtl_scenarios.sh base|eco [CASE...]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
    echo "run_rtl_scenarios: $*" >&2
    exit 1
}

revision=${1:-}
case "$revision" in
    base) rtl=rtl ;;
    eco) rtl=build/eco/rtl ;;
    *) fail "give the revision, base or eco" ;;
esac
shift

# Size of the build: 128 or 96 registers a slice, each with its own header and build folder
size=${SIZE:-128}
case "$size" in
    128) build=build/eco_scenarios/$revision ;;
    96) build=build/eco_scenarios_96/$revision ;;
    *) fail "SIZE is 128 or 96, not $size" ;;
esac
header=$rtl/size$size/prs_config.vh
binary=$build/obj/scenario_tb

# Pick the cases of the revision
# A case without a revision line expects the same at the ports in both revisions, so it
# runs on the RTL of both, with the model in the revision of the run.
if [ $# -gt 0 ]; then
    cases=("$@")
else
    cases=()
    for file in tests/cases/*.txt; do
        marked=$(awk '$1 == "revision" { print $2; exit }' "$file")
        if [ -z "$marked" ] || [ "$marked" = "$revision" ]; then
            cases+=("$file")
        fi
    done
fi
[ ${#cases[@]} -gt 0 ] || fail "no cases for the $revision revision"

# Check the inputs
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sources=(model/prs_model_pkg.sv macros/fakeregfile_64x64.v "$rtl"/*.v tests/scenario_tb.sv)
for file in "${sources[@]}" "$header" "$kit_cells" "${cases[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$build"

# Build when a source is newer than the binary
# The cases are short, so the simulator's C++ is compiled without optimization to save build time.
stale=0
[ -x "$binary" ] || stale=1
for file in "${sources[@]}" "$header"; do
    [ "$file" -nt "$binary" ] && stale=1
done
if [ $stale -eq 1 ]; then
    echo "run_rtl_scenarios: building the harness on $rtl in $build"
    start=$(date +%s)
    if ! verilator --binary --timing -j "${THREADS:-4}" -Wno-fatal --top-module scenario_tb \
            -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
            "+incdir+$rtl/size$size" "${sources[@]}" -v "$kit_cells" \
            -Mdir "$build/obj" -o scenario_tb > "$build/build.log" 2>&1; then
        grep -m 20 '%Error' "$build/build.log" || tail -20 "$build/build.log"
        fail "build failed, see $build/build.log"
    fi
    echo "run_rtl_scenarios: built in $(( $(date +%s) - start )) s"
fi

# Run each case in its own simulation
echo "run_rtl_scenarios: ${#cases[@]} cases on $rtl"
passed=0
failed=0
for file in "${cases[@]}"; do
    log=$build/$(basename "$file" .txt).log
    "$binary" +case="$file" +revision="$revision" > "$log" 2>&1 || true
    verdict=$(grep -E '^SCENARIO (PASS|FAIL)' "$log" | tail -1 || true)
    if [[ "$verdict" == "SCENARIO PASS"* ]] && ! grep -q -E '%Error|%Fatal' "$log"; then
        echo "PASS  ${verdict#SCENARIO PASS }"
        passed=$((passed + 1))
    else
        echo "FAIL  $file: ${verdict:-no verdict, see $log}"
        grep -E '^  ' "$log" | head -n 12 || true
        failed=$((failed + 1))
    fi
done
echo "run_rtl_scenarios: $revision revision, $passed passed, $failed failed"
[ $failed -eq 0 ]
