#!/bin/sh
# ==============================================================================
# eco_short.sh : the ECO rule check must fail on a short that the detailed
#                route did not have
# ==============================================================================

set -e
build=${BUILD_DIR:-build}
out=$build/faults/eco_short
rm -rf "$out"
mkdir -p "$out/reports"
ln -sf "$(realpath "$build/detail_route.odb")" "$out/detail_route.odb"

# A new net with one M3 wire over an M3 wire of a routed net near the die's
# centre
FAULT_DB=$build/eco.odb FAULT_OUT=$out/eco_route.odb FAULT_NETS=$out/nets.txt \
  openroad -no_init -no_splash -exit tests/faults/eco_short.tcl > "$out/short.log" 2>&1 \
  || { tail -n 5 "$out/short.log"; exit 1; }
grep "eco_short:" "$out/short.log"

for side in after before; do
  if ! BUILD_DIR=$out RULES_SIDE=$side RULES_NETS=$out/nets.txt \
       openroad -no_init -no_splash -exit flow/eco_rules.tcl > "$out/rules_$side.log" 2>&1; then
    break
  fi
  if [ $side = before ]; then
    echo "eco_short: eco_rules.tcl passed with a short on M3"
    exit 1
  fi
done
if ! grep -q "added [1-9][0-9]* routing rule violations" "$out/rules_$side.log"; then
  echo "eco_short: eco_rules.tcl failed for another reason, see $out/rules_$side.log"
  tail -n 3 "$out/rules_$side.log"
  exit 1
fi
sed -n '/markers the round added/,$p' "$out/reports/eco_rules.txt"
echo "eco_short: caught"
