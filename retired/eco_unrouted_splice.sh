#!/bin/sh
# ==============================================================================
# eco_unrouted.sh : the ECO splice must refuse a net left without wires
# ==============================================================================

set -e
build=${BUILD_DIR:-build}
out=$build/faults/eco_unrouted
mkdir -p "$out/reports"

if [ ! -f "$build/eco_route.def" ]; then
  echo "eco_unrouted: $build/eco_route.def is missing, since the last round routed nothing"
  exit 1
fi
ln -sf "$(realpath "$build/eco_repair.odb")" "$out/eco_repair.odb"

# The first routed net of the copy is dropped.
awk '/^NETS /    { nets = 1 }
     /^END NETS/ { nets = 0 }
     nets && /^    - / { entry = ""; open = 1 }
     open {
       entry = entry $0 "\n"
       if ($0 ~ /;$/) {
         open = 0
         if (!dropped && entry ~ /\+ ROUTED/) { dropped = 1; next }
         printf "%s", entry
       }
       next
     }
     { print }' "$build/eco_route.def" > "$out/eco_route.def"

if BUILD_DIR=$out openroad -no_init -no_splash -exit flow/eco_splice.tcl > "$out/splice.log" 2>&1; then
  echo "eco_unrouted: eco_splice.tcl passed with a net left out of the routed copy"
  exit 1
fi
grep "nets left unrouted" "$out/splice.log"
echo "eco_unrouted: caught"
