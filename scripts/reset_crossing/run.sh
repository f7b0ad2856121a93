#!/usr/bin/env bash
# Mulgara reset-assertion crossing timing
#
# Runs scripts/reset_crossing/time.tcl once for each mode and corner, each in a session of its own with one corner
# loaded and all of them side by side, on a routed database and the extracted parasitics of its views. Every session
# must print its PASS line; a stopped session, a missing input or a missing line fails the check.

set -u -o pipefail
here=$(dirname "$0")
database=build/mulgara/6_final.odb
views=build/views
out=build/reset_crossing
threads=2
corners="slow fast"
modes="func shift"
fault=""
path_limit=200

while [ $# -gt 0 ]; do
    case $1 in
        --db) database=$2; shift 2 ;;
        --views) views=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --modes) modes=$2; shift 2 ;;
        --corners) corners=$2; shift 2 ;;
        --fault) fault=$2; shift 2 ;;
        --path-limit) path_limit=$2; shift 2 ;;
        *) echo "reset crossing: unknown argument $1"; exit 2 ;;
    esac
done

# Check the inputs
for tool in openroad; do
    if ! command -v $tool > /dev/null; then
        echo "reset crossing: FAIL, $tool is not on the path"
        exit 1
    fi
done
for corner in $corners; do
    libraries_name=$(echo "${corner}_LIB_FILES" | tr a-z A-Z)
    if [ -z "${!libraries_name:-}" ]; then
        echo "reset crossing: FAIL, $libraries_name is not set"
        exit 1
    fi
    for file in $database $views/mulgara_$corner.spef ${!libraries_name}; do
        if [ ! -s "$file" ]; then
            echo "reset crossing: FAIL, $file is missing or empty"
            exit 1
        fi
    done
done
for mode in $modes; do
    if [ ! -s constraints/mulgara_$mode.sdc ]; then
        echo "reset crossing: FAIL, no constraints/mulgara_$mode.sdc here; run from the repository's root"
        exit 1
    fi
done
if [ -n "$fault" ] && [ ! -s "$fault" ]; then
    echo "reset crossing: FAIL, the fault file $fault is missing or empty"
    exit 1
fi

# Time each mode and corner, the sessions side by side
rm -rf "$out"
mkdir -p "$out"
pids=()
sessions=()
for mode in $modes; do
    for corner in $corners; do
        folder=$out/$mode/$corner
        mkdir -p "$folder"
        libraries_name=$(echo "${corner}_LIB_FILES" | tr a-z A-Z)
        echo "reset crossing: timing $mode at the $corner corner on $database"
        RESET_CROSSING_MODE=$mode RESET_CROSSING_CORNER=$corner RESET_CROSSING_OUT=$folder \
        RESET_CROSSING_LIBS=${!libraries_name} RESET_CROSSING_DB=$database \
        RESET_CROSSING_SPEF=$views/mulgara_$corner.spef RESET_CROSSING_FAULT=$fault \
        RESET_CROSSING_PATH_LIMIT=$path_limit \
            openroad -no_init -no_splash -exit -threads "$threads" "$here/time.tcl" > "$folder/time.log" 2>&1 &
        pids+=($!)
        sessions+=("$mode $corner")
    done
done

status=0
for index in "${!pids[@]}"; do
    wait "${pids[$index]}"
    session=$?
    read -r mode corner <<< "${sessions[$index]}"
    log=$out/$mode/$corner/time.log
    grep -E '^reset crossing: ' "$log"
    if [ $session -ne 0 ] || ! grep -q "^reset crossing: $mode $corner PASS$" "$log"; then
        if ! grep -q "^reset crossing: $mode $corner FAIL" "$log"; then
            tail -20 "$log"
            echo "reset crossing: FAIL, the session of $mode $corner stopped (exit $session), see $log"
        fi
        status=1
    fi
done

# Gather the summaries
{
    head -1 "$out/$(echo $modes | cut -d' ' -f1)/$(echo $corners | cut -d' ' -f1)/summary.tsv" 2>/dev/null
    for mode in $modes; do
        for corner in $corners; do
            tail -n +2 "$out/$mode/$corner/summary.tsv" 2>/dev/null
        done
    done
} > "$out/summary.tsv"
column -t -s $'\t' "$out/summary.tsv"

if [ $status -ne 0 ]; then
    echo "reset crossing: FAIL"
    exit 1
fi
echo "reset crossing: PASS, every reset-assertion crossing met in modes $modes at corners $corners"
