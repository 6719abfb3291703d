#!/bin/sh
# ==============================================================================
# forked_scan_in.sh : the chain-head search must stop on a forked scan input
# ==============================================================================

set -e
build=${BUILD_DIR:-build}
out=$build/faults/forked_scan_in
mkdir -p "$out"
openroad="openroad -no_init -no_splash -exit -threads ${NUM_THREADS:-4}"

if ! ODB_IN=$build/shift_balance.odb $openroad tests/faults/forked_scan_in.tcl > "$out/check.log" 2>&1; then
  tail -n 3 "$out/check.log"
  echo "forked_scan_in: the check did not catch the fault, or could not run"
  exit 1
fi
grep "^forked_scan_in:" "$out/check.log"
grep -q "^forked_scan_in: caught: chain heads: scan_in\[3\] reaches .* with 2 loads, expected one" "$out/check.log" || {
  echo "forked_scan_in: the head search failed for another reason"
  exit 1
}
echo "forked_scan_in: caught"
