#!/usr/bin/env bash
# Moved cell test

set -u
before=$1
after=$2
work=${3:-build/eco-trial-moved}

# Move one cell of the trial and add another
echo "moved cell: copying $after into $work with one cell moved and one added"
mkdir -p "$work"
rm -f "$work/moved.odb"
openroad -python -exit tests/eco/move_cell.py "$after" "$work/moved.odb" > "$work/move.log" 2>&1
if [ ! -s "$work/moved.odb" ]; then
    cat "$work/move.log"
    echo "moved cell: FAIL, the moved database was not written"
    exit 1
fi

# Expect the check to fail on both
openroad -python -exit scripts/check_metal_only.py --before "$before" --after "$work/moved.odb" > "$work/check.log" 2>&1
status=$?
grep "^FAIL\|^ \{6\}" "$work/check.log"
if [ $status -eq 0 ]; then
    echo "moved cell: FAIL, the check passed a trial with a moved and an added cell"
    exit 1
fi
if ! grep -q "^FAIL  no cell added" "$work/check.log" || ! grep -q "^FAIL  no cell moved" "$work/check.log"; then
    echo "moved cell: FAIL, the check failed without finding the added and the moved cell"
    exit 1
fi
echo "moved cell: pass, the check found the added and the moved cell"
