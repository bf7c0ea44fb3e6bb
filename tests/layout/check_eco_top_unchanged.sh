#!/usr/bin/env bash
# ECO top against its base top, where the ECO stage kept the base layout whole
#
# Usage: check_eco_top_unchanged.sh BASE_DEF ECO_DEF
#
# The ECO top's stage reroutes only the top's nets that meet the changed slice's shapes, and keeps the
# base layout when there are none. The final DEF is then the base top's DEF byte for byte, so every
# cell, filler, tap, pin, wire and via is where the base put it: no cell added, removed, moved or
# resized, and ports, logic, clock tree, pins, pin order, outline and every layer unchanged. This check
# stands in for sign-off's frozen check and its cells_* goals on such a layout, which sign-off does not
# compare with itself. It passes only on two equal files and fails on a missing file or any difference.
set -uo pipefail

if [ $# -ne 2 ]; then
    echo "check_eco_top_unchanged: FAIL, usage: $0 BASE_DEF ECO_DEF" >&2
    exit 2
fi
base=$1
eco=$2
for file in "$base" "$eco"; do
    if [ ! -s "$file" ]; then
        echo "FAIL eco-top-unchanged: $file is missing or empty"
        exit 1
    fi
done
base_sum=$(sha256sum "$base" | cut -c1-64)
eco_sum=$(sha256sum "$eco" | cut -c1-64)
echo "check_eco_top_unchanged: base $base sha256 $base_sum"
echo "check_eco_top_unchanged: ECO  $eco sha256 $eco_sum"
if cmp -s "$base" "$eco"; then
    echo "check_eco_top_unchanged: equal files, $(grep -E '^(COMPONENTS|PINS|NETS|SPECIALNETS) [0-9]+ ;' "$eco" | tr -d ';' | paste -sd, | sed 's/,/, /g')"
    echo "PASS eco-top-unchanged: the ECO top is its base layout byte for byte (0 cells added, removed, moved or resized; 0 nets rerouted)"
    exit 0
fi
line=$(cmp "$base" "$eco" 2>&1 | sed -n 's/.* line \([0-9]*\).*/\1/p')
echo "check_eco_top_unchanged: first difference at line ${line:-?}:"
diff <(sed -n "${line:-1}p" "$base") <(sed -n "${line:-1}p" "$eco") | sed 's/^/check_eco_top_unchanged:   /'
echo "FAIL eco-top-unchanged: the ECO top differs from its base layout; judge it with sign-off's frozen check"
exit 1
