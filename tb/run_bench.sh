#!/usr/bin/env bash
# Bagpipe-PRS testbench runs
#
#   tb/run_bench.sh                     build, then every run
#   tb/run_bench.sh "+test=walks" ...   build, then the given runs
#   tb/run_bench.sh --sim "+test=walks" [--seed N]
#                                       one run in the four-state simulator
#   tb/run_bench.sh --list              the runs, one a line
set -euo pipefail

cd "$(dirname "$0")/.."

runs=(
  "+test=workload"
  "+test=review"
  "+test=resets"
  "+test=limits"
  "+test=walks"
  "+test=sweep"
  "+test=invalid"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=random +seed=3"
  "+test=random +seed=4"
  # Left out of sign-off's runs, which would run past their time limit with it
  "+test=share_errors"
)
period="+period_ns=1.176"

# Size of the build: 128 or 96 registers a slice, each with its own header and build folder
size=${SIZE:-128}
case "$size" in
  128) build=build/bench ;;
  96) build=build/bench_96 ;;
  *) echo "run_bench: SIZE is 128 or 96, not $size" >&2; exit 1 ;;
esac
header=rtl/size$size/prs_config.vh
binary=$build/obj/prs_tb

kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sources=(model/prs_model_pkg.sv macros/fakeregfile_64x64.v rtl/*.v tb/prs_tb.sv)

fail() {
  echo "run_bench: $*" >&2
  exit 1
}

# Check the inputs
for file in "${sources[@]}" "$header" "$kit_cells"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$build"

# Write the file list shared by both simulators
filelist=$build/files.f
{
  echo "+incdir+rtl/size$size"
  printf '%s\n' "${sources[@]}"
  echo "-v $kit_cells"
} > "$filelist"

case "${1:-}" in
  --list)
    printf '%s\n' "${runs[@]}"
    exit 0
    ;;
  --sim)
    [ $# -ge 2 ] || fail "--sim needs one set of plusargs"
    plusargs=$2
    seed=1
    if [ "${3:-}" = "--seed" ]; then
      seed=${4:?--seed needs a number}
    fi
    log=$build/sim_$(echo "$plusargs" | tr -c 'a-zA-Z0-9=\n' '_').log
    echo "run_bench: $plusargs in the simulator, seed $seed, log $log"
    # shellcheck disable=SC2086
    if ! tools/sim_bench.sh "$filelist" "$seed" $plusargs $period > "$log" 2>&1; then
      tail -20 "$log"
      fail "$plusargs failed in the simulator"
    fi
    tail -3 "$log"
    last=$(tail -1 "$log")
    [ "$last" = "BENCH PASS" ] || fail "$plusargs: last line is '$last'"
    exit 0
    ;;
esac

if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Build when a source is newer than the binary
stale=0
[ -x "$binary" ] || stale=1
for file in "${sources[@]}" "$header"; do
  [ "$file" -nt "$binary" ] && stale=1
done
if [ $stale -eq 1 ]; then
  echo "run_bench: building the bench in $build (about three minutes)"
  start=$(date +%s)
  if ! verilator --binary --timing -j 2 -Wno-fatal --top-module prs_tb \
       -f "$filelist" -Mdir "$build/obj" -o prs_tb > "$build/build.log" 2>&1; then
    grep -m 20 '%Error' "$build/build.log" || tail -20 "$build/build.log"
    fail "build failed, see $build/build.log"
  fi
  echo "run_bench: built in $(( $(date +%s) - start )) s"
fi

# Run each set of plusargs
failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$build/$(echo "$name" | tr -c 'a-zA-Z0-9=,\n' '_').log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$binary" $plusargs $period > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | paste -sd ' ' - || true)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q -E '%Error|%Fatal|BENCH FAIL' "$log"; then
    printf 'PASS  %-26s %6.2f s  %s\n' "$name" "$seconds" "$figures"
  else
    printf 'FAIL  %-26s %6.2f s  %s\n' "$name" "$seconds" "${verdict:-no verdict}"
    grep -m 5 '^MISMATCH' "$log" || tail -5 "$log"
    failed=$((failed + 1))
  fi
done
printf 'run_bench: %d runs, %d failed, %.1f s\n' "${#runs[@]}" "$failed" "$(echo "$(date +%s.%N) - $total_start" | bc)"
[ $failed -eq 0 ]
