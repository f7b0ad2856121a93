#!/bin/bash
# Digest check failing case
set -euo pipefail
database=$1
digests=$2
work=$3
mkdir -p "$work"

echo "moved base: moving one placed cell of $database"
MOVED_BASE_DB=$database MOVED_BASE_DIGESTS=$digests MOVED_BASE_INST='u_regs/irq$_DFF_PN0_' \
    openroad -no_init -exit "$(dirname "$0")/moved_base.tcl" 2>&1 | tee "$work/moved_base.log"
if ! grep -q "^moved base: the digest check stopped at the moved instance" "$work/moved_base.log"; then
    echo "test-base-digest: FAIL"
    exit 1
fi
echo "test-base-digest: PASS, the moved instance stopped the check"
