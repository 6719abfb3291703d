#!/bin/sh
# ==============================================================================
# unrouted_extract.sh : extraction must refuse an unrouted stage
# ==============================================================================

set -e
build=${BUILD_DIR:-build}
out=$build/faults/unrouted
mkdir -p "$out"

# The globally routed database stands in for the detailed route.
ln -sf "$(realpath "$build/global_route.odb")" "$out/detail_route.odb"

if BUILD_DIR=$out STAGE=detail_route openroad -no_init -no_splash -exit flow/extract.tcl \
     > "$out/extract.log" 2>&1; then
  echo "unrouted_extract: extract.tcl wrote parasitics for an unrouted database"
  exit 1
fi
grep "detail_route has unrouted nets" "$out/extract.log"
echo "unrouted_extract: caught"
