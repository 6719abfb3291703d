#!/bin/sh
# ==============================================================================
# eco_unrouted.sh : the ECO rule check must refuse a net of the round
#                   left without wires
# ==============================================================================

set -e
build=${BUILD_DIR:-build}
out=$build/faults/eco_unrouted
mkdir -p "$out/reports"

if [ ! -s "$build/eco_changed_nets.txt" ]; then
  echo "eco_unrouted: $build/eco_changed_nets.txt is missing or empty, since the last round routed nothing"
  exit 1
fi
head -n 1 "$build/eco_changed_nets.txt" > "$out/nets.txt"

# The first net that the round routed loses its wires.
FAULT_DB=$build/eco.odb FAULT_OUT=$out/eco_route.odb FAULT_NETS=$out/nets.txt \
  openroad -no_init -no_splash -exit tests/faults/eco_unrouted.tcl > "$out/unroute.log" 2>&1 \
  || { tail -n 5 "$out/unroute.log"; exit 1; }

if BUILD_DIR=$out RULES_SIDE=after RULES_DB=$out/eco_route.odb RULES_NETS=$out/nets.txt \
     openroad -no_init -no_splash -exit flow/eco_rules.tcl > "$out/rules.log" 2>&1; then
  echo "eco_unrouted: eco_rules.tcl passed with a net of the round left without wires"
  exit 1
fi
grep "has no wires" "$out/rules.log"
echo "eco_unrouted: caught"
