#!/usr/bin/env bash
# Scaled model arc test

set -u
views=$1
database=$2
work=$3
threads=$4
run="bash scripts/model_correlation/run.sh --views $views --db $database --threads $threads --modes func --corners fast"
row="^func +fast +tx_outputs +setup "

# Time the unchanged fast model
# Other groups may fail here. The test needs only the tx outputs' setup to pass, so that the scaled arc decides.
rm -rf "$work"
mkdir -p "$work"
echo "scaled arc: timing the unchanged fast model"
$run --out "$work/unchanged" > "$work/unchanged.log" 2>&1
grep -E "$row" "$work/unchanged.log"
if ! grep -Eq "$row.* ok$" "$work/unchanged.log"; then
    echo "scaled arc: FAIL, the unchanged model does not pass the tx outputs' setup, so the test would prove nothing"
    exit 1
fi

# Expect the model with a slower tx_valid to fail its group
python3 tests/model_correlation/scale_arc.py "$views/mulgara_fast.lib" "$work/models/mulgara_fast.lib" tx_valid 1.5 \
    || exit 1
echo "scaled arc: timing the fast model with tx_valid's delay scaled by 1.5"
$run --models "$work/models" --out "$work/scaled" > "$work/scaled.log" 2>&1
status=$?
grep -E "$row" "$work/scaled.log"
if [ $status -eq 0 ]; then
    echo "scaled arc: FAIL, the check passed a model with a scaled arc"
    exit 1
fi
if ! grep "FAIL func fast tx_outputs setup: .* from u_mulgara/tx_valid to tx_valid" "$work/scaled.log"; then
    echo "scaled arc: FAIL, the check failed without naming the tx outputs' setup and the tx_valid path"
    exit 1
fi

# Expect a line that can't be parsed to fail
cp -r "$work/scaled" "$work/unparsed"
sed -i '0,/^slack\t/s/^slack\t\([a-z_]*\)\tsetup\t[-0-9.]*/slack\t\1\tsetup\tnone/' "$work/unparsed/func/fast/model.tsv"
if python3 scripts/model_correlation/compare.py --modes func --corners fast "$work/unparsed" \
    > "$work/unparsed.log" 2>&1; then
    echo "scaled arc: FAIL, the comparison passed a line it can't parse"
    exit 1
fi
if ! grep "can't parse" "$work/unparsed.log"; then
    echo "scaled arc: FAIL, the comparison failed without naming the unparsed line"
    exit 1
fi
echo "scaled arc: pass, the check failed the scaled arc and the unparsed line"
