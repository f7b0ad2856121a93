#!/usr/bin/env bash
# Mulgara model correlation

set -u -o pipefail
here=$(dirname "$0")
views=build/views
database=build/mulgara/6_final.odb
models=""
out=build/correlation
threads=4
limit=50
corners="slow fast"
modes="func shift"

while [ $# -gt 0 ]; do
    case $1 in
        --views) views=$2; shift 2 ;;
        --db) database=$2; shift 2 ;;
        --models) models=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --limit-ps) limit=$2; shift 2 ;;
        --modes) modes=$2; shift 2 ;;
        --corners) corners=$2; shift 2 ;;
        *) echo "model correlation: unknown argument $1"; exit 2 ;;
    esac
done
models=${models:-$views}

# Check the inputs
for corner in $corners; do
    libraries_name=$(echo "${corner}_LIB_FILES" | tr a-z A-Z)
    if [ -z "${!libraries_name:-}" ]; then
        echo "model correlation: FAIL, $libraries_name is not set"
        exit 1
    fi
    for file in $database $views/mulgara_$corner.spef $models/mulgara_$corner.lib ${!libraries_name}; do
        if [ ! -s "$file" ]; then
            echo "model correlation: FAIL, $file is missing or empty"
            exit 1
        fi
    done
done
for mode in $modes; do
    if [ ! -s constraints/mulgara_$mode.sdc ]; then
        echo "model correlation: FAIL, no constraints/mulgara_$mode.sdc here; run from the repository's root"
        exit 1
    fi
done
for tool in openroad sta python3; do
    if ! command -v $tool > /dev/null; then
        echo "model correlation: FAIL, $tool is not on the path"
        exit 1
    fi
done

# Time each mode and corner flat and through the model
rm -f "$out/correlation.rpt"
for mode in $modes; do
    for corner in $corners; do
        folder=$out/$mode/$corner
        rm -rf "$folder"
        mkdir -p "$folder"
        libraries_name=$(echo "${corner}_LIB_FILES" | tr a-z A-Z)
        export CORRELATION_MODE=$mode CORRELATION_OUT=$folder
        export CORRELATION_LIBS=${!libraries_name} CORRELATION_DB=$database
        export CORRELATION_SPEF=$views/mulgara_$corner.spef CORRELATION_MODEL=$models/mulgara_$corner.lib

        echo "model correlation: $mode $corner, flat layout with and without derates"
        if ! openroad -no_init -no_splash -exit -threads "$threads" "$here/flat.tcl" > "$folder/flat.log" 2>&1; then
            tail -20 "$folder/flat.log"
            echo "model correlation: FAIL, the flat session of $mode $corner stopped, see $folder/flat.log"
            exit 1
        fi
        for timing in nominal derated; do
            echo "model correlation: $mode $corner, timing model, $timing"
            log=$folder/model_$timing.log
            if ! CORRELATION_TIMING=$timing sta -no_init -no_splash -exit -threads "$threads" "$here/model.tcl" \
                > "$log" 2>&1; then
                tail -20 "$log"
                echo "model correlation: FAIL, the $timing model session of $mode $corner stopped, see $log"
                exit 1
            fi
        done
    done
done

# Compare
python3 "$here/compare.py" --limit-ps "$limit" --modes "$modes" --corners "$corners" "$out"
