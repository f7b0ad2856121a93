#!/usr/bin/env bash
# Broken spares test

set -u
database=$1
chains=$2
work=${3:-build/spares-broken}

# Untie one spare gate and drop one spare flop from the chain table
echo "broken spares: copying $database and $chains into $work"
mkdir -p "$work"
openroad -python -exit tests/spares/break_spares.py "$database" "$work/broken.odb" > "$work/break.log" 2>&1
if [ ! -s "$work/broken.odb" ]; then
    cat "$work/break.log"
    echo "broken spares: FAIL, the broken database was not written"
    exit 1
fi
grep -v -P '\tspare_1_flop$' "$chains" > "$work/broken_chains.tsv"
if cmp -s "$chains" "$work/broken_chains.tsv"; then
    echo "broken spares: FAIL, the chain table lists no spare_1_flop to drop"
    exit 1
fi

# Expect the check to fail on both
openroad -python -exit scripts/check_spares.py --database "$work/broken.odb" --chains "$work/broken_chains.tsv" \
    > "$work/check.log" 2>&1
status=$?
grep "^FAIL\|^ \{6\}" "$work/check.log"
if [ $status -eq 0 ]; then
    echo "broken spares: FAIL, the check passed an untied spare and an unstitched spare flop"
    exit 1
fi
if ! grep -q "spare_0_nand2/A is not tied" "$work/check.log" || \
        ! grep -q "spare_1_flop is in no scan chain" "$work/check.log"; then
    echo "broken spares: FAIL, the check failed without naming the untied pin and the unstitched flop"
    exit 1
fi
echo "broken spares: pass, the check found the untied pin and the unstitched flop"
