#!/usr/bin/env bash
# ============================================================================
# run.sh : four-state check in Icarus Verilog, resets and traffic
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
# FOUR_STATE_BUILD names the build folder, so that a fault run has its own.
build=${FOUR_STATE_BUILD:-$root/build/four_state}
cd "$root"
mkdir -p "$build"

# FOUR_STATE_FILES names a file of RTL paths, one a line, in place of the
# design list; a fault run uses it to swap in a changed copy of one file.
if [ -n "${FOUR_STATE_FILES:-}" ]; then
  mapfile -t rtl < <(grep -v '^[[:space:]]*$' "$FOUR_STATE_FILES")
else
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi

passed=0
failed=0

# Icarus 13 does not support concurrent assertions, so they are left out of
# this build; immediate assertions stay in.
if [ ${#rtl[@]} -eq 0 ]; then
  echo "no RTL files"
  failed=1
elif ! iverilog -g2012 -gsupported-assertions -s iqc_four_state_tb -o "$build/bench.vvp" \
    "${rtl[@]}" tb/models/*.v tb/cells/asap7_cells.v tests/four_state/iqc_four_state_tb.sv \
    > "$build/build.log" 2>&1; then
  grep -v -E 'sorry: constant selects|warning:' "$build/build.log" | head -5
  echo "build failed, see $build/build.log"
  failed=1
else
  timeout 300 vvp -n "$build/bench.vvp" > "$build/run.log" 2>&1
  code=$?
  result=$(grep -m1 -E '^FOUR_STATE (PASS|FAIL)' "$build/run.log")
  if [ $code -eq 0 ] && [[ "$result" == "FOUR_STATE PASS"* ]] && ! grep -q -E 'FOUR_STATE FAIL|ERROR|Assertion' "$build/run.log"; then
    passed=1
  else
    failed=1
  fi
  echo "${result:-no result (exit $code), see $build/run.log}"
fi

echo "four_state: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
