#!/usr/bin/env bash
# Self-test of the register-port reset test
#
#   tests/unit/run_regport_reset_self_test.sh
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

size=${SIZE:-128}
make=${MAKE:-make}
work=build/unit/regport_reset_self_test_$size
top=rtl/prs_top.v
failed=0

for file in "$top" tests/unit/prs_regport_reset_tb.sv; do
    [ -f "$file" ] || { echo "regport_reset_self_test: FAIL, missing $file" >&2; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

# Check one run, which must end with its verdict line and not in the build
verdict() {
    local log=$1
    grep -m 1 -E '^REGPORT RESET (PASS|FAIL)' "$log" || true
}

# Good design
echo "regport_reset_self_test: the RTL as it is must pass"
status=0
"$make" --no-print-directory regport-reset-tests SIZE="$size" REGPORT_RESET="$work/good" \
    > "$work/good.log" 2>&1 || status=$?
if [ $status -eq 0 ] && grep -q '^REGPORT RESET PASS' "$work/good/sim.log"; then
    echo "regport_reset_self_test: PASS  good design: $(verdict "$work/good/sim.log")"
else
    echo "regport_reset_self_test: FAIL  good design failed (exit $status), see $work/good.log"
    grep -E '^regport_reset: FAIL|rror' "$work/good.log" | head -n 4 || true
    failed=1
fi

# Bad designs, each a copy of the RTL with one line of the top changed
# handshake_reset_stuck has the effect of sign-off's surviving mutant, u_handshake_reset_sync's
# reset_q stuck at 1, since the register port is the only reader of handshake_reset_n.
designs=(handshake_reset_stuck handshake_released_from_pin rp_reset_plain)
declare -A replace=(
    [handshake_reset_stuck]='s/\.handshake_reset_n  (handshake_reset_n),/.handshake_reset_n  (1'"'"'b1),/'
    [handshake_released_from_pin]='s/\.ready       (rp_reset_n),/.ready       (1'"'"'b1),/'
    [rp_reset_plain]='s/\.ASSERT_AT_ONCE (1)/.ASSERT_AT_ONCE (0)/'
)

for design in "${designs[@]}"; do
    copy=$work/$design
    mkdir -p "$copy"
    cp -r rtl "$copy/rtl"
    sed -i "${replace[$design]}" "$copy/$top"
    changed=$(diff "$top" "$copy/$top" | grep -c '^>' || true)
    if [ "$changed" -ne 1 ]; then
        echo "regport_reset_self_test: FAIL  $design: the edit changed $changed lines of $top, not one"
        failed=1
        continue
    fi
    echo "regport_reset_self_test: $design: $(diff "$top" "$copy/$top" | grep '^>' | sed 's/^> *//')"

    # Run it, which must fail on a miss and not on the build
    status=0
    "$make" --no-print-directory regport-reset-tests SIZE="$size" UNIT_RTL_DIR="$copy/rtl" \
        REGPORT_RESET="$copy/run" > "$copy/run.log" 2>&1 || status=$?
    first=$(grep -m 1 '^regport_reset: FAIL .*: ' "$copy/run/sim.log" 2>/dev/null | sed 's/^regport_reset: FAIL //' || true)
    if [ $status -ne 0 ] && grep -q '^REGPORT RESET FAIL' "$copy/run/sim.log" && [ -n "$first" ]; then
        echo "regport_reset_self_test: PASS  $design: $(verdict "$copy/run/sim.log"), first at $first"
    else
        echo "regport_reset_self_test: FAIL  $design was not caught by a miss (exit $status), see $copy/run.log"
        grep -E '^REGPORT|rror' "$copy/run.log" | head -n 4 || true
        failed=1
    fi
done

if [ $failed -eq 0 ]; then
    echo "regport_reset_self_test: PASS"
else
    echo "regport_reset_self_test: FAIL"
fi
exit $failed
