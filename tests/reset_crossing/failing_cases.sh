#!/usr/bin/env bash
# Reset crossing failing cases
#
# The check must pass the layout as it stands, fail it with the core reset delayed, naming a missed setup path into the
# aclk domain, and fail it with the clear and set arcs left off, naming a direction without a path.
# The faults are timed in the functional mode at the fast corner. Last, release 1.1's layout, whose AXI slave cleared
# request and axi_in_reset through their reset pins, must fail at the slow corner on a missed setup path from the AXI
# reset into the clk domain.

set -u
database=$1
views=$2
work=$3
threads=$4
base_database=$5
base_views=$6
run="bash scripts/reset_crossing/run.sh --db $database --views $views --threads $threads --modes func --corners fast"

rm -rf "$work"
mkdir -p "$work"

echo "reset crossing test: the layout as it stands"
if ! $run --out "$work/clean" > "$work/clean.log" 2>&1; then
    tail -20 "$work/clean.log"
    echo "reset crossing test: FAIL, the check does not pass the layout as it stands, so the test would prove nothing"
    exit 1
fi
grep -E '^reset crossing: func fast (clk-aclk|aclk-clk) setup' "$work/clean.log"

echo "reset crossing test: the core reset delayed by a derate of 20 on its synchronizer"
if $run --out "$work/delay" --fault tests/reset_crossing/core_reset_delay.tcl > "$work/delay.log" 2>&1; then
    echo "reset crossing test: FAIL, the check passed with the core reset delayed"
    exit 1
fi
if ! grep -E '^reset crossing: FAIL func fast clk-aclk setup slack -[0-9.]+ ns from u_rst_core/' "$work/delay.log" \
    | head -3 | grep .; then
    echo "reset crossing test: FAIL, the check failed without naming a missed setup path from the core reset"
    exit 1
fi

echo "reset crossing test: the clear and set arcs left off"
if $run --out "$work/arcs_off" --fault tests/reset_crossing/arcs_off.tcl > "$work/arcs_off.log" 2>&1; then
    echo "reset crossing test: FAIL, the check passed with the clear and set arcs left off"
    exit 1
fi
if ! grep -E '^reset crossing: FAIL func fast clk-aclk setup: no path found' "$work/arcs_off.log"; then
    echo "reset crossing test: FAIL, the check failed without naming a direction that has no path"
    exit 1
fi
echo "reset crossing test: release 1.1's layout at the slow corner"
if bash scripts/reset_crossing/run.sh --db "$base_database" --views "$base_views" --threads "$threads" --modes func \
    --corners slow --out "$work/release_1_1" > "$work/release_1_1.log" 2>&1; then
    echo "reset crossing test: FAIL, the check passed release 1.1's layout"
    exit 1
fi
if ! grep -E '^reset crossing: FAIL func slow aclk-clk setup slack -[0-9.]+ ns from u_rst_axi/.* through u_axi/' \
    "$work/release_1_1.log" | head -3 | grep .; then
    echo "reset crossing test: FAIL, release 1.1's layout failed without a missed path from the AXI reset"
    exit 1
fi
echo "reset crossing test: PASS, the check failed on both faults and on release 1.1's layout, and passed the layout"
