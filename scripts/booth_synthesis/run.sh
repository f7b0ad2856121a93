#!/usr/bin/env bash
# Booth multiplier synthesis runs

set -euo pipefail

script_dir=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
out=${BOOTH_OUT:?BOOTH_OUT is not set}
variants=${BOOTH_VARIANTS:-kept hieropt flat}

for tool in yosys openroad; do
    command -v $tool > /dev/null || { echo "booth synthesis: $tool is not on the path"; exit 1; }
done

mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out/summary.rpt"

for variant in $variants; do
    variant_out=$out/$variant
    rm -rf "$variant_out"
    mkdir -p "$variant_out"
    export BOOTH_VARIANT=$variant BOOTH_VARIANT_OUT=$variant_out

    # Synthesize and measure one variant
    echo "=== booth synthesis: $variant"
    start=$(date +%s)
    yosys -q -l "$variant_out/synthesize.log" -c "$script_dir/synthesize.tcl"
    openroad -no_init -exit -threads 1 "$script_dir/measure.tcl" > "$variant_out/measure.log" 2>&1 || {
        tail -20 "$variant_out/measure.log"
        echo "booth synthesis: the measurement of $variant failed"
        exit 1
    }
    grep -h "^booth measure" "$variant_out/measure.log"
    test -s "$variant_out/summary.rpt" || { echo "booth synthesis: $variant wrote no summary"; exit 1; }
    echo "=== booth synthesis: $variant done in $(( $(date +%s) - start )) s"
done

# Gather the summaries
{
    printf '%-8s %-11s %-21s %6s %6s %10s %8s %7s %7s %5s  %s\n' variant stage group cells bufs "area um2" \
        "arr ns" "setup" "slack" ends "worst path"
    for variant in $variants; do
        cat "$out/$variant/summary.rpt"
    done
} > "$out/summary.rpt"
cat "$out/summary.rpt"
