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
failed=0

for file in rtl/prs_top.v rtl/prs_top_regport.v tests/unit/prs_regport_reset_tb.sv; do
    [ -f "$file" ] || { echo "regport_reset_self_test: FAIL, missing $file" >&2; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

# Check one run, which must end with its verdict line and not in the build
verdict() {
    local log=$1
    grep -m 1 -E '^REGPORT RESET (PASS|FAIL)' "$log" || true
}

# Bad designs, each a copy of the RTL with one line of one file changed
# handshake_reset_stuck has the effect of sign-off's surviving mutant, u_handshake_reset_sync's
# reset_q stuck at 1, since the register port is the only reader of handshake_reset_n.
# fields_reset clears the request fields with request_q again, which a core side that starts
# the abandoned access late must not see.
designs=(handshake_reset_stuck handshake_released_from_pin rp_reset_plain fields_reset)
declare -A replace=(
    [handshake_reset_stuck]='s/\.handshake_reset_n  (handshake_reset_n),/.handshake_reset_n  (1'"'"'b1),/'
    [handshake_released_from_pin]='s/\.ready       (rp_reset_n),/.ready       (1'"'"'b1),/'
    [rp_reset_plain]='s/\.ASSERT_AT_ONCE (1)/.ASSERT_AT_ONCE (0)/'
    [fields_reset]='s/if (rp_reset_n \&\& accept) begin/if (!rp_reset_n) {access_write, access_address, access_write_data} <= 19'"'"'d0; else if (accept) begin/'
)
declare -A edited=(
    [handshake_reset_stuck]=rtl/prs_top.v
    [handshake_released_from_pin]=rtl/prs_top.v
    [rp_reset_plain]=rtl/prs_top.v
    [fields_reset]=rtl/prs_top_regport.v
)
declare -A caught_by=(
    [fields_reset]='changed fields'
)

# Make the copies
runs=()
for design in "${designs[@]}"; do
    copy=$work/$design
    file=${edited[$design]}
    mkdir -p "$copy"
    cp -r rtl "$copy/rtl"
    sed -i "${replace[$design]}" "$copy/$file"
    changed=$(diff "$file" "$copy/$file" | grep -c '^>' || true)
    if [ "$changed" -ne 1 ]; then
        echo "regport_reset_self_test: FAIL  $design: the edit changed $changed lines of $file, not one"
        failed=1
        continue
    fi
    echo "regport_reset_self_test: $design: $(diff "$file" "$copy/$file" | grep '^>' | sed 's/^> *//')"
    runs+=("$design")
done

# Run the good design and every copy side by side, each on one core
run_one() {
    local name=$1 rtl_dir=$2 status=0
    "$make" --no-print-directory regport-reset-tests SIZE="$size" UNIT_RTL_DIR="$rtl_dir" \
        REGPORT_RESET="$work/$name/run" > "$work/$name/run.log" 2>&1 || status=$?
    echo $status > "$work/$name/status"
}
mkdir -p "$work/good"
echo "regport_reset_self_test: running the good design and ${#runs[@]} faulty copies"
run_one good rtl &
for design in "${runs[@]}"; do
    run_one "$design" "$work/$design/rtl" &
done
wait

# Good design, which must pass
status=$(cat "$work/good/status" 2>/dev/null || echo missing)
if [ "$status" = 0 ] && grep -q '^REGPORT RESET PASS' "$work/good/run/sim.log"; then
    echo "regport_reset_self_test: PASS  good design: $(verdict "$work/good/run/sim.log")"
else
    echo "regport_reset_self_test: FAIL  good design failed (exit $status), see $work/good/run.log"
    grep -E '^regport_reset: FAIL|rror' "$work/good/run.log" | head -n 4 || true
    failed=1
fi

# Faulty copies, each of which must fail on a miss, of the named kind where one is given, and not
# on the build
for design in "${runs[@]}"; do
    copy=$work/$design
    status=$(cat "$copy/status" 2>/dev/null || echo missing)
    first=$(grep -m 1 '^regport_reset: FAIL .*: ' "$copy/run/sim.log" 2>/dev/null | sed 's/^regport_reset: FAIL //' || true)
    kind=${caught_by[$design]:-}
    if [ -n "$kind" ] && ! grep -q "^regport_reset: [0-9]* misses of kind $kind\$" "$copy/run/sim.log" 2>/dev/null; then
        first=
    fi
    if [ "$status" != 0 ] && [ "$status" != missing ] && grep -q '^REGPORT RESET FAIL' "$copy/run/sim.log" \
        && [ -n "$first" ]; then
        echo "regport_reset_self_test: PASS  $design: $(verdict "$copy/run/sim.log"), first at $first"
    else
        echo "regport_reset_self_test: FAIL  $design was not caught by a miss${kind:+ of kind $kind} (exit $status), see $copy/run.log"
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
