#!/usr/bin/env bash
# Stray marker test

set -u
report=$1
database=$2
work=$3
shift 3

# Move one marker of the kit's macros into the core
echo "stray marker: copying $report into $work with one marker moved into the core"
mkdir -p "$work"
rm -f "$work/stray.lyrdb"
python3 tests/eco/move_marker.py "$report" "$work/stray.lyrdb"
if [ ! -s "$work/stray.lyrdb" ]; then
    echo "stray marker: FAIL, the moved report was not written"
    exit 1
fi

# Expect the check to fail on it
openroad -python -exit scripts/drc_markers.py --report "$work/stray.lyrdb" --database "$database" --macro-rules "$@" \
    > "$work/check.log" 2>&1
status=$?
grep "^FAIL\|^ \{6\}" "$work/check.log"
if [ $status -eq 0 ]; then
    echo "stray marker: FAIL, the check passed a marker in the core"
    exit 1
fi
if ! grep -q "at (900.001 600.000) in mulgara" "$work/check.log"; then
    echo "stray marker: FAIL, the check failed without naming the marker in the core"
    exit 1
fi
echo "stray marker: pass, the check found the marker in the core"
