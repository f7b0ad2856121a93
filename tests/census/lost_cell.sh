#!/usr/bin/env bash
# Census sum check test

set -u
database=$1
signoff=$2
stages=$3
out=$4
liberty=$5
mkdir -p "$out"

run_census() {
    python3 scripts/census/census.py --db "$1" --signoff "$2" --stages "$stages" --liberty $liberty --out "$3" \
        --threads 2 > "$3.log" 2>&1
}

# Expect a database with one cell deleted to fail
echo "lost cell: deleting one cell from $database"
CENSUS_TEST_SOURCE=$database CENSUS_TEST_DB=$out/lost_cell.odb \
    openroad -no_init -exit -threads 2 tests/census/delete_cell.tcl 2>&1 | grep "census test"
if [ ! -s "$out/lost_cell.odb" ]; then
    echo "lost cell: FAIL, the test database was not written"
    exit 1
fi
if run_census "$out/lost_cell.odb" "$signoff" "$out/lost_cell"; then
    echo "lost cell: FAIL, the census passed a database with a cell missing"
    exit 1
fi
if ! grep -q "census: FAIL placed cells .* differ from sign-off's" "$out/lost_cell.log"; then
    tail -5 "$out/lost_cell.log"
    echo "lost cell: FAIL, the census failed without finding the missing cell"
    exit 1
fi
grep -m2 "census: FAIL" "$out/lost_cell.log"

# Expect a wrong expected total to fail
# The sign-off folder is linked entry by entry, and its report gets one placed cell more.
echo "wrong total: raising sign-off's placed_cells by one"
mkdir -p "$out/signoff"
for entry in "$signoff"/*; do
    ln -sfn "$(realpath "$entry")" "$out/signoff/$(basename "$entry")"
done
rm -f "$out/signoff/report.json"
python3 - "$signoff/report.json" "$out/signoff/report.json" <<'PYTHON'
import json, sys
report = json.load(open(sys.argv[1]))
report["figures"]["placed_cells"] += 1
json.dump(report, open(sys.argv[2], "w"), indent=1)
PYTHON
if run_census "$database" "$out/signoff" "$out/wrong_total"; then
    echo "wrong total: FAIL, the census passed a wrong expected total"
    exit 1
fi
if ! grep -q "census: FAIL placed cells .* differ from sign-off's" "$out/wrong_total.log"; then
    tail -5 "$out/wrong_total.log"
    echo "wrong total: FAIL, the census failed for another reason"
    exit 1
fi
grep -m1 "census: FAIL" "$out/wrong_total.log"

# Expect the unchanged inputs to pass
echo "unchanged: running the census on $database"
if ! run_census "$database" "$signoff" "$out/unchanged"; then
    tail -5 "$out/unchanged.log"
    echo "unchanged: FAIL, the census failed on the unchanged inputs"
    exit 1
fi
echo "census test: pass, the sum check failed on a lost cell and on a wrong total, and passed the unchanged inputs"
