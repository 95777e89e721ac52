#!/bin/bash
# ============================================================================
# check_scan_shift.sh  Scan shift simulation of a stitched netlist
# ============================================================================

# Usage: check_scan_shift.sh LEVEL OUT_DIR CHAIN_TABLE NETLIST...
# SIMULATE holds the simulator command for OUT_DIR/files.f and the bench.

set -o pipefail

level=$1
out=$2
table=$3
shift 3
netlists=("$@")

cells=build/checks/cells/asap7_cells.v
models=(tb/models/fakeram_256x64.sv tb/models/fakeregfile_64x64.sv)
bench=tests/scan_shift_tb.sv

fail() {
  echo "SCAN SHIFT FAIL $level: $*"
  exit 1
}

# ============================================================================
# Inputs
# ============================================================================
case $level in
  hwb_bank) chains=4 ;;
  hwb_top)  chains=22 ;;
  *)        fail "level must be hwb_bank or hwb_top" ;;
esac
if [ -z "$SIMULATE" ]; then
  fail "no simulator command in SIMULATE"
fi
if [ ${#netlists[@]} -eq 0 ]; then
  fail "no netlist given"
fi

for file in "$table" "${netlists[@]}" "$cells" "${models[@]}" "$bench"; do
  if [ ! -s "$file" ]; then
    fail "$file is missing or empty"
  fi
  echo "read: $file ($(date -r "$file" '+%Y-%m-%d %H:%M'))"
done

rows=$(awk -F'\t' 'NR > 1 && $1 ~ /^[0-9]+$/' "$table" | wc -l)
echo "read: $rows chains in $table, $chains scan ports at $level"
if grep -q fakeram_256x128 "${netlists[@]}"; then
  fail "a netlist instances the withdrawn fakeram_256x128"
fi

# ============================================================================
# Simulation
# ============================================================================
mkdir -p "$out"
{
  if [ "$level" = hwb_top ]; then
    echo "+define+LEVEL_TOP"
  fi
  echo "$cells"
  printf '%s\n' "${models[@]}" "${netlists[@]}" "$bench"
} > "$out/files.f"

$SIMULATE "+chains=$table" > "$out/scan_shift.log" 2>&1
status=$?

grep -E '^scan:|SCAN (PASS|FAIL)' "$out/scan_shift.log"

# ============================================================================
# Verdict
# ============================================================================
if [ $status -ne 0 ]; then
  if ! grep -Eq 'SCAN (PASS|FAIL)' "$out/scan_shift.log"; then
    tail -n 5 "$out/scan_shift.log"
  fi
  fail "simulator exit $status, log $out/scan_shift.log"
fi
if grep -q 'SCAN FAIL' "$out/scan_shift.log" || ! grep -q '^SCAN PASS' "$out/scan_shift.log"; then
  fail "see $out/scan_shift.log"
fi
echo "SCAN SHIFT PASS $level: $rows chains shifted with their recorded lengths and inversion"
