#!/bin/sh
# ==============================================================================
# undriven_negate.sh : the four-state check must fail on an undriven sign flag
# ==============================================================================

set -e
build=${BUILD_DIR:-build}
out=$build/faults/undriven_negate
mkdir -p "$out"

# The tied butterfly lanes of the full-scale FFT stages lose the assignment of
# their imaginary sign flag, which is then driven by nothing. The flag is 0
# wherever it is driven, so a two-state simulation, which starts it at 0,
# sees no change; in four states it is X.
line='        assign rounded_negate_imag = operand_negate_imag;'
grep -v -x -F "$line" rtl/iqc_butterfly.sv > "$out/iqc_butterfly.sv" || true
removed=$(( $(wc -l < rtl/iqc_butterfly.sv) - $(wc -l < "$out/iqc_butterfly.sv") ))
if [ "$removed" -ne 1 ]; then
  echo "undriven_negate: $removed lines removed from rtl/iqc_butterfly.sv, expected 1"
  exit 1
fi
python3 -c 'import json, sys; print("\n".join(sys.argv[1] if f == "rtl/iqc_butterfly.sv" else f for f in json.load(open("design.json"))["files"]))' \
  "$out/iqc_butterfly.sv" > "$out/files.txt"

if FOUR_STATE_FILES=$out/files.txt FOUR_STATE_BUILD=$out/four_state \
     tests/four_state/run.sh > "$out/run.log" 2>&1; then
  echo "undriven_negate: the four-state check passed with the flag undriven"
  exit 1
fi

# The failure must be an unknown symbol, not a build error or a time-out
first=$(grep -m1 -E '^FOUR_STATE FAIL|build failed|no result' "$out/run.log" || true)
case "$first" in
  "FOUR_STATE FAIL sym_data unknown"*) ;;
  *)
    echo "undriven_negate: the check failed for another reason: ${first:-none, see $out/run.log}"
    exit 1
    ;;
esac
echo "$first"
echo "undriven_negate: caught"
