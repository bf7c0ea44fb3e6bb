#!/usr/bin/env bash
# Log macro clock edges on the RTL
#
#   tests/gate_edges/run_gate_edges.sh base|eco [CASE...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
    echo "gate_edges: FAIL, $*" >&2
    exit 1
}

revision=${1:-}
case "$revision" in
    base) rtl=rtl ;;
    eco) rtl=${ECO_RTL_DIR:-build/eco/rtl} ;;
    *) fail "give the revision, base or eco" ;;
esac
shift

# Size of the build: 128 or 96 registers a slice
size=${SIZE:-128}
case "$size" in
    128|96) ;;
    *) fail "SIZE is 128 or 96, not $size" ;;
esac

# GATE_EDGES_RTL and GATE_EDGES_BUILD point the run at another copy of the RTL, as the self-test does
rtl=${GATE_EDGES_RTL:-$rtl}
build=${GATE_EDGES_BUILD:-build/gate_edges/size$size/$revision}
binary=$build/obj/gate_edges_tb
seed=${GATE_EDGES_SEED:-1}

if [ $# -gt 0 ]; then
    cases=("$@")
else
    cases=(walk back_to_back flush_at_walk_end reset_in_walk reset_in_write first_cycle scan_shift random)
fi

# Check the inputs
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
header=$rtl/size$size/prs_config.vh
sources=(macros/fakeregfile_64x64.v)
for name in prs_slice prs_slice_decode prs_slice_grant prs_slice_log prs_slice_pick prs_slice_update \
        prs_slice_walk prs_log_ram prs_clock_gate; do
    sources+=("$rtl/$name.v")
done
sources+=(tests/gate_edges/gate_edges_tb.sv)
for file in "${sources[@]}" "$header" "$kit_cells"; do
    [ -f "$file" ] || fail "missing $file"
done
command -v verilator > /dev/null || fail "the simulator (verilator) is not installed"
mkdir -p "$build"

# Build when a source is newer than the binary
# The cases are short, so the simulator's C++ is compiled without optimization to save build time.
stale=0
[ -x "$binary" ] || stale=1
for file in "${sources[@]}" "$header"; do
    [ "$file" -nt "$binary" ] && stale=1
done
if [ $stale -eq 1 ]; then
    echo "gate_edges: building the $revision revision at $size registers a slice from $rtl in $build"
    start=$(date +%s)
    rm -rf "$build/obj"
    if ! verilator --binary --timing -j "${THREADS:-4}" -Wno-fatal --top-module gate_edges_tb \
            -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
            "+incdir+$rtl/size$size" "${sources[@]}" -v "$kit_cells" \
            -Mdir "$build/obj" -o gate_edges_tb > "$build/build.log" 2>&1; then
        grep -m 20 '%Error' "$build/build.log" || tail -20 "$build/build.log"
        fail "build failed, see $build/build.log"
    fi
    echo "gate_edges: built in $(( $(date +%s) - start )) s"
fi

# Run each case in its own simulation
echo "gate_edges: ${#cases[@]} cases, $revision revision, $size registers a slice"
start=$(date +%s)
passed=0
failed=0
for name in "${cases[@]}"; do
    log=$build/$name.log
    status=0
    timeout "${GATE_EDGES_TIMEOUT:-60}" "$binary" +case="$name" +revision="$revision" +seed="$seed" \
        > "$log" 2>&1 || status=$?
    verdict=$(grep -m 1 -E '^GATE_EDGES (PASS|FAIL)' "$log" || true)
    if [ $status -eq 124 ]; then
        verdict="$name: time-out after ${GATE_EDGES_TIMEOUT:-60} s"
    elif [ $status -ne 0 ]; then
        verdict="$name: the simulator exited with $status"
    elif grep -q -E '%Error|%Fatal' "$log"; then
        verdict="$name: $(grep -m 1 -E '%Error|%Fatal' "$log")"
    elif [ -z "$verdict" ]; then
        verdict="$name: no verdict"
    fi
    if [[ "$verdict" == "GATE_EDGES PASS"* ]]; then
        echo "PASS  ${verdict#GATE_EDGES PASS }"
        passed=$((passed + 1))
    else
        echo "FAIL  ${verdict#GATE_EDGES FAIL }"
        grep -E '^  ' "$log" | head -n 12 || true
        echo "      log: $log"
        failed=$((failed + 1))
    fi
done
echo "gate_edges: $revision revision at $size registers a slice, $passed passed, $failed failed in $(( $(date +%s) - start )) s"
[ $failed -eq 0 ]
