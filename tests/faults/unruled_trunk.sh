#!/bin/sh
# ==============================================================================
# unruled_trunk.sh : the clock report after the tree must fail without the trunk rule
# ==============================================================================

set -e
build=${BUILD_DIR:-build}
corner=${CORNER:-SS}
database=${ODB:-$build/timing.odb}
out=$build/faults/unruled_trunk
mkdir -p "$out"
openroad="openroad -no_init -no_splash -exit -threads ${NUM_THREADS:-4}"

ODB_IN=$database ODB_OUT=$out/unruled_trunk.odb $openroad tests/faults/unruled_trunk.tcl > "$out/build.log" 2>&1

if STAGE=timing CORNER=$corner ODB=$out/unruled_trunk.odb BUILD_DIR=$out/fault \
     $openroad scripts/clock_report.tcl > "$out/fault.log" 2>&1; then
  echo "unruled_trunk: clock_report passed with no net on the clock_trunk rule"
  exit 1
fi
if ! grep -E "^CLOCK_REPORT FAIL .*no net carries the clock_trunk rule" "$out/fault.log"; then
  echo "unruled_trunk: the report failed for another reason, see $out/fault.log"
  exit 1
fi
echo "unruled_trunk: caught"
