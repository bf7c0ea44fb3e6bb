#!/usr/bin/env bash
# Self-test of the macro clock edge test
#
#   tests/gate_edges/run_self_test.sh
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

size=${SIZE:-128}
work=build/gate_edges/size$size/self_test
runner=tests/gate_edges/run_gate_edges.sh
wrapper=rtl/prs_log_ram.v
failed=0

for file in "$runner" "$wrapper"; do
    [ -f "$file" ] || { echo "gate_edges_self_test: FAIL, missing $file" >&2; exit 1; }
done
mkdir -p "$work"

# Good design
echo "gate_edges_self_test: the base revision's RTL must pass"
if "$runner" base > "$work/good.log" 2>&1; then
    echo "gate_edges_self_test: PASS  good design: $(grep -c '^PASS ' "$work/good.log") cases passed"
else
    echo "gate_edges_self_test: FAIL  good design failed, see $work/good.log"
    grep -E '^(FAIL|  )' "$work/good.log" | head -n 12 || true
    failed=1
fi

# Bad designs, each a copy of the base RTL with one gate of the macro wrapper or one reset value changed
# The early enables reach the next state of read_enable and write_q through upward names, since the
# wrapper has only the registered enables at its ports.
# write_q_reset_one is sign-off's surviving mutant of write_q's reset value, which the testbench cannot see.
designs=(read_gate_open write_gate_open read_gate_early write_gate_early write_q_reset_one)
declare -A edited=([write_q_reset_one]=rtl/prs_slice_log.v)
declare -A replace=(
    [write_q_reset_one]="s/write_q <= 1'b0;/write_q <= 1'b1;/"
    [read_gate_open]='s/\.enable      (read_enable),/.enable      (1'"'"'b1),/'
    [write_gate_open]='s/\.enable      (write_enable),/.enable      (1'"'"'b1),/'
    [read_gate_early]='s/\.enable      (read_enable),/.enable      (~u_walk.rst_q \& (u_walk.start | (u_walk.read_enable \& ~u_walk.read_last))),/'
    [write_gate_early]='s/\.enable      (write_enable),/.enable      (~u_log.rst_q \& u_log.group),/'
)

for design in "${designs[@]}"; do
    copy=$work/$design
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r rtl "$copy/rtl"
    file=${edited[$design]:-$wrapper}
    sed -i "${replace[$design]}" "$copy/$file"
    changed=$(diff "$file" "$copy/$file" | grep -c '^>' || true)
    if [ "$changed" -ne 1 ]; then
        echo "gate_edges_self_test: FAIL  $design: the edit changed $changed lines of $file, not one"
        failed=1
        continue
    fi
    echo "gate_edges_self_test: $design: $(diff "$file" "$copy/$file" | grep '^>' | sed 's/^> *//')"

    # Run it, which must fail on edges and not on the build
    status=0
    GATE_EDGES_RTL=$copy/rtl GATE_EDGES_BUILD=$copy "$runner" base > "$copy/run.log" 2>&1 || status=$?
    mismatch=$(grep -m 1 -E '^  edge [0-9]+: .*, expected [0-9]+, seen [0-9]+$' "$copy/run.log" | sed 's/^ *//' || true)
    if [ $status -ne 0 ] && [ -x "$copy/obj/gate_edges_tb" ] && [ -n "$mismatch" ]; then
        echo "gate_edges_self_test: PASS  $design fails $(grep -c '^FAIL ' "$copy/run.log") of $(grep -c -E '^(PASS|FAIL) ' "$copy/run.log") cases, first at $mismatch"
    else
        echo "gate_edges_self_test: FAIL  $design was not caught by an edge count (exit $status), see $copy/run.log"
        grep -E '^(FAIL|gate_edges: FAIL)' "$copy/run.log" | head -n 4 || true
        failed=1
    fi
done

if [ $failed -eq 0 ]; then
    echo "gate_edges_self_test: PASS"
else
    echo "gate_edges_self_test: FAIL"
fi
exit $failed
