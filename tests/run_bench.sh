#!/usr/bin/env bash
# ==============================================================================
# run_bench.sh : builds the iqc testbench and runs every test
# ==============================================================================
#
# Usage: tests/run_bench.sh [BUILD_DIR] [TEST ...]

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-/var/cache/iqc-work/bench/build}
shift $(( $# > 0 ? 1 : 0 ))
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload throughput coef cfo_full cfo_line gap pause reset_core reset_rx reset_cfg axi errors)
fi
period_ns=0.941

cd "$root"
mkdir -p "$build"

# Sources: the design list when there is one, else every RTL file.
# BENCH_FILES names a file of RTL paths, one a line, in place of the design
# list; a fault run uses it to swap in a changed copy of one file.
if [ -n "${BENCH_FILES:-}" ]; then
  mapfile -t rtl < <(grep -v '^[[:space:]]*$' "$BENCH_FILES")
elif [ -f design.json ]; then
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
  rtl=(rtl/*.sv)
fi
models=(tb/models/*.v tb/cells/asap7_cells.v)
bench=(tb/iqc_tb.sv)

# Build with the sign-off bench check's options
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --cc --main --exe --prefix Vbench --top-module iqc_tb -o bench \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  --Mdir "$build/obj" -Irtl -Itb "${models[@]}" "${rtl[@]}" "${bench[@]}" \
  > "$build/build.log" 2>&1 || { grep -m5 '%Error' "$build/build.log"; echo "build failed, see $build/build.log"; exit 2; }
make -s -C "$build/obj" -f Vbench.mk -j "${NUM_THREADS:-4}" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
  > "$build/compile.log" 2>&1 || { echo "compile failed, see $build/compile.log"; exit 2; }

# Runs
passed=0
failed=0
total_cpu=0
for test in "${tests[@]}"; do
  log="$build/run.$test.log"
  # BENCH_PLUSARGS adds options to every run, such as a start state
  "$build/obj/bench" +verilator+seed+1 "+test=$test" "+period_ns=$period_ns" ${BENCH_PLUSARGS:-} > "$log" 2>&1
  code=$?
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
  total_cpu=$(python3 -c "print(round($total_cpu + ${cpu:-0}, 2))")
  body=$(grep -v -E '^- (Verilator|S i m|.*: Verilog )|^FIGURE |^$' "$log")
  last=$(printf '%s\n' "$body" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
    passed=$((passed + 1))
    printf '%-11s PASS  %6ss  %s\n' "$test" "${cpu:-?}" "$(grep -m1 '^FIGURE' "$log")"
  else
    failed=$((failed + 1))
    first=$(grep -m1 -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log")
    printf '%-11s FAIL  %6ss  %s\n' "$test" "${cpu:-?}" "${first:-$last (exit $code)}"
  fi
done
echo "cpu ${total_cpu} s in all runs"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
