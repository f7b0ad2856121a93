#!/bin/bash
# Stray probe count

set -u
out=${1:-build/bank_census}
case_dir="$out/test"
rm -rf "$case_dir"
mkdir -p "$case_dir"

# Copy a finished census
for file in banks.json; do
    if [ ! -f "$out/$file" ]; then
        echo "FAIL  $out/$file is missing, run make bank-census first"
        exit 1
    fi
    cp "$out/$file" "$case_dir/"
done
if [ ! -f "$out/bench/workload.log" ]; then
    echo "FAIL  $out/bench/workload.log is missing, run make bank-census first"
    exit 1
fi

# Check that the real log is accepted
echo "checking that the workload log is accepted"
if ! python3 scripts/bank_census/bank_census.py table --out "$case_dir" --log "$out/bench/workload.log" \
        > "$case_dir/good.log" 2>&1; then
    cat "$case_dir/good.log"
    echo "FAIL  the workload log was refused"
    exit 1
fi

# Add a count from a unit that the RTL does not contain
echo "checking that a count from an unknown unit is refused"
sed '0,/^BENCH PASS$/s//BANK 0 mulgara_tb.dut.u_spare.u_bank_census_0 100 50\n&/' "$out/bench/workload.log" \
    > "$case_dir/stray.log"
if cmp -s "$out/bench/workload.log" "$case_dir/stray.log"; then
    echo "FAIL  the stray log could not be made"
    exit 1
fi
if python3 scripts/bank_census/bank_census.py table --out "$case_dir" --log "$case_dir/stray.log" \
        > "$case_dir/stray.out" 2>&1; then
    echo "FAIL  a count matching no bank was accepted"
    exit 1
fi
grep "error" "$case_dir/stray.out"
echo "PASS  a count matching no bank is refused"
