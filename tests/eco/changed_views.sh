#!/bin/bash
# ECO views check failing case: a copy of the ECO's views with one LEF pin moved by 0.01 um must fail the check.
set -euo pipefail
base=$1
eco=$2
work=$3
rm -rf "$work"
mkdir -p "$work"
cp "$eco/mulgara.lef" "$eco/mulgara.pins" "$work/"
line=$(grep -n -m1 -E '^\s*RECT ' "$work/mulgara.lef" | cut -d: -f1)
if [ -z "$line" ]; then
    echo "test-check-eco-views: FAIL, no RECT line in the LEF to move"
    exit 1
fi
awk -v n="$line" 'NR == n { $2 = sprintf("%.3f", $2 + 0.01) } { print }' "$eco/mulgara.lef" > "$work/mulgara.lef"
if bash "$(dirname "$0")/../../scripts/check_eco_views.sh" "$base" "$work"; then
    echo "test-check-eco-views: FAIL, the moved pin passed"
    exit 1
fi
echo "test-check-eco-views: PASS, the moved pin was caught"
