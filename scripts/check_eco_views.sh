#!/bin/bash
# Mulgara ECO views check
# A metal-only change keeps the block's abstract and pin order, so the ECO's LEF and pin order file must equal those
# of the base it was made on, byte for byte. A missing file fails.
set -uo pipefail
base=$1
eco=$2
status=0
for file in mulgara.lef mulgara.pins; do
    for dir in "$base" "$eco"; do
        if [ ! -s "$dir/$file" ]; then
            echo "eco views: FAIL, $dir/$file is missing or empty"
            exit 1
        fi
    done
    if cmp -s "$base/$file" "$eco/$file"; then
        echo "eco views: $file equals the base's ($(wc -l < "$eco/$file") lines)"
    else
        echo "eco views: FAIL, $eco/$file differs from $base/$file:"
        diff "$base/$file" "$eco/$file" | head -6
        status=1
    fi
done
if [ $status -eq 0 ]; then
    echo "check-eco-views: PASS"
else
    echo "check-eco-views: FAIL"
fi
exit $status
