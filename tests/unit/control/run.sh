#!/usr/bin/env bash
# ============================================================================
# run.sh : control unit tests
# ============================================================================

set -u

# --with-units also runs the control bench on the datapath units in rtl/
with_units=0
if [ "${1:-}" = "--with-units" ]; then
  with_units=1
fi

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/control}
here=tests/unit/control
cd "$root"
mkdir -p "$build"

failures=0

# Build one bench into $build/NAME
build_bench() {
  local name=$1
  local top=$2
  shift 2
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 --x-assign unique --x-initial unique \
      --top-module "$top" -Mdir "$build/$name" -o "$top" "$@" > "$build/$name.build.log" 2>&1; then
    echo "FAIL build $name (see $build/$name.build.log)"
    failures=$((failures + 1))
    return 1
  fi
}

# Run one bench from a random start state; it passes when it prints TEST
# PASS and no assertion fails
run_bench() {
  local name=$1
  local top=$2
  shift 2
  local log="$build/$name.$(echo "$*" | tr -c 'a-z0-9=\n' '_').log"
  timeout 600 "$build/$name/$top" "$@" +verilator+rand+reset+2 +verilator+seed+$((RANDOM + 1)) > "$log" 2>&1
  if grep -q "TEST PASS" "$log" && ! grep -q -E "TEST FAIL|Assertion failed|%Error" "$log"; then
    echo "pass $name $*"
  else
    echo "FAIL $name $* (see $log)"
    failures=$((failures + 1))
  fi
}

# rx FIFO
if build_bench fifo fifo_tb $here/fifo_tb.sv rtl/iqc_rx_fifo.sv rtl/iqc_sync.sv rtl/iqc_reset_sync.sv \
    rtl/iqc_clock_gate.sv tb/cells/asap7_cells.v; then
  for seed in 1 2 3 4 5 6 7 8 9 10 11 12; do
    run_bench fifo fifo_tb +seed=$seed
  done
fi

# AXI4-Lite slave and registers
if build_bench regs regs_tb $here/regs_tb.sv rtl/iqc_regs.sv rtl/iqc_reset_sync.sv rtl/iqc_sync.sv \
    tb/cells/asap7_cells.v; then
  for seed in 1 2 3; do
    run_bench regs regs_tb +seed=$seed
  done
fi

# Sequencer, region enables and handshakes, with latency models of the units
if build_bench control control_tb $here/control_tb.sv rtl/iqc.sv rtl/iqc_rx_fifo.sv rtl/iqc_frame_data.sv \
    rtl/iqc_sequencer.sv rtl/iqc_tag_queue.sv rtl/iqc_register_copy.sv rtl/iqc_regs.sv \
    rtl/iqc_clock_gate.sv rtl/iqc_clock_mux.sv rtl/iqc_reset_sync.sv rtl/iqc_sync.sv \
    tb/cells/asap7_cells.v $here/unit_models/*.sv; then
  for period in 1136 941 1100; do
    run_bench control control_tb +seed=1 +rx_period_ps=$period
  done

  # rx_rst_n against a frame cut, with each cut flop in turn missing the fall
  for split in none data_blocks padding cut_count flush_tag; do
    run_bench control control_tb +test=rx_reset_split +split=$split
  done

  # core_rst_n in a handshake cycle of a master that sees the outputs late
  run_bench control control_tb +test=axi_late_master
fi

# The same bench on the datapath units, at both ends of FFT_WIDTH
if [ "$with_units" -eq 1 ]; then
  for width in 10 12 14; do
    if build_bench units_w$width control_tb -GFFT_WIDTH=$width $here/control_tb.sv rtl/*.sv \
        tb/models/*.v tb/cells/asap7_cells.v; then
      for period in 1136 941; do
        run_bench units_w$width control_tb +seed=1 +rx_period_ps=$period
      done
    fi
  done
fi

if [ "$failures" -ne 0 ]; then
  echo "$failures control tests failed"
  exit 1
fi
echo "all control tests passed"
