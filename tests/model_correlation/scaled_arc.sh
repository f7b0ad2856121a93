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
if ! grep -Eq "$row.* ok +[-+0-9]+$" "$work/unchanged.log"; then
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
echo "scaled arc: comparing a copy of the scaled run with one slack line made unreadable"
cp -r "$work/scaled" "$work/unparsed"
sed -i '0,/^slack\t/s/^slack\t\([a-z_]*\)\tsetup\t[-0-9.]*/slack\t\1\tsetup\tnone/' \
    "$work/unparsed/func/fast/model_nominal.tsv"
if python3 scripts/model_correlation/compare.py --modes func --corners fast "$work/unparsed" \
    > "$work/unparsed.log" 2>&1; then
    echo "scaled arc: FAIL, the comparison passed a line it can't parse"
    exit 1
fi
if ! grep "can't parse" "$work/unparsed.log"; then
    echo "scaled arc: FAIL, the comparison failed without naming the unparsed line"
    exit 1
fi
# Expect a reset that the model times pessimistic to fail
# The resets are not held to the limit, but a model that reads less slack on them than the flat timing is not
# explained by the reset bound.
cp -r "$work/unchanged" "$work/reset"
sed -i 's/^slack\tresets\tsetup\t[-0-9.]*/slack\tresets\tsetup\t-1.0000/' "$work/reset/func/fast/model_nominal.tsv"
echo "scaled arc: comparing a copy of the unchanged run with the resets' model slack set to -1 ns"
if python3 scripts/model_correlation/compare.py --modes func --corners fast "$work/reset" > "$work/reset.log" 2>&1; then
    echo "scaled arc: FAIL, the comparison passed a reset that the model times pessimistic"
    exit 1
fi
if ! grep "FAIL func fast resets setup: .* less slack than the flat timing" "$work/reset.log"; then
    echo "scaled arc: FAIL, the comparison failed without naming the resets"
    exit 1
fi
echo "scaled arc: pass, the check failed the scaled arc, the unparsed line and the pessimistic reset"
