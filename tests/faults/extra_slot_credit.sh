#!/bin/sh
# ==============================================================================
# extra_slot_credit.sh : the memory row check must fail on a collision
# ==============================================================================

set -e
build=${BUILD_DIR:-build}
out=$build/faults/extra_slot_credit
mkdir -p "$out"

# One slot credit too many at reset lets each write of the output buffer land
# on its row in the cycle of that row's read.
sed "s/free_slots <= 9'd256;/free_slots <= 9'd257;/" rtl/iqc_out_buffer.sv > "$out/iqc_out_buffer.sv"
if cmp -s rtl/iqc_out_buffer.sv "$out/iqc_out_buffer.sv"; then
  echo "extra_slot_credit: the reset credit was not found in rtl/iqc_out_buffer.sv"
  exit 1
fi
python3 -c 'import json, sys; print("\n".join(sys.argv[1] if f == "rtl/iqc_out_buffer.sv" else f for f in json.load(open("design.json"))["files"]))' \
  "$out/iqc_out_buffer.sv" > "$out/files.txt"

# From all ones, so that the same run shows the check quiet until reset
if BENCH_FILES=$out/files.txt BENCH_PLUSARGS=+verilator+rand+reset+1 \
     tests/run_bench.sh "$out/bench" throughput > "$out/run.log" 2>&1; then
  echo "extra_slot_credit: test=throughput passed with one slot credit too many"
  exit 1
fi

# The first failure must be the row check, after the power-up reset
log=$out/bench/run.throughput.log
released=$(grep -n -m1 '^test throughput, core_clk' "$log" | cut -d: -f1)
first=$(grep -n -m1 -E '%Error|%Fatal|BENCH FAIL' "$log" || true)
case "$first" in
  *"fakeregfile_128x64: read and write of row "*" in one cycle"*) ;;
  *)
    echo "extra_slot_credit: the first failure is not the row check: ${first:-none, see $log}"
    exit 1
    ;;
esac
if [ -z "$released" ] || [ "${first%%:*}" -lt "$released" ]; then
  echo "extra_slot_credit: the row check fired before the power-up reset ended"
  exit 1
fi
echo "${first#*:}"
echo "extra_slot_credit: caught"
