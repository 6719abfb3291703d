#!/bin/sh
# ==============================================================================
# loaded_net.sh : the ECO round's slew repair must stop on a pin it cannot mend
# ==============================================================================

set -e
build=${BUILD_DIR:-build}
out=$build/faults/loaded_net
mkdir -p "$out"
openroad="openroad -no_init -no_splash -exit -threads ${NUM_THREADS:-4}"

for file in detail_route.odb detail_route.spef; do
  if [ ! -f "$build/$file" ]; then
    echo "loaded_net: $build/$file is missing"
    exit 1
  fi
  ln -sf "$(realpath "$build/$file")" "$out/$file"
done

if BUILD_DIR=$out $openroad tests/faults/loaded_net.tcl > "$out/check.log" 2>&1; then
  echo "loaded_net: the slew repair passed with 100 fF on scan-out buffer 0's input net"
  exit 1
fi
if ! grep -E "^vt_swap_slew: over the limit: scan_out_buffer_0/A " "$out/check.log"; then
  echo "loaded_net: the repair stopped for another reason, see $out/check.log"
  exit 1
fi
grep "pins over the 320.0 ps slew limit after the swaps" "$out/check.log"
echo "loaded_net: caught"
