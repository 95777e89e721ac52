#!/bin/bash
# ============================================================================
# check_reset_x.sh  Four-state simulation of the top after reset
# ============================================================================

# Usage: check_reset_x.sh OUT_DIR [RTL_FILE...]
# An RTL file given here takes the place of the design file of the same
# name. SIMULATE holds the simulator command for OUT_DIR/files.f and the
# bench.

set -o pipefail

out=$1
shift
replacements=("$@")

bench=tests/hwb_reset_x_tb.sv
icg_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
models=(tb/models/fakeram_256x64.sv tb/models/fakeregfile_64x64.sv)

fail() {
  echo "RESET X FAIL hwb_top: $*"
  exit 1
}

# ============================================================================
# Inputs
# ============================================================================
if [ -z "$out" ]; then
  fail "no output folder given"
fi
if [ -z "$SIMULATE" ]; then
  fail "no simulator command in SIMULATE"
fi
if [ ! -s design.json ]; then
  fail "design.json is missing"
fi

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if [ ${#rtl[@]} -eq 0 ]; then
  fail "design.json lists no RTL"
fi

for replacement in "${replacements[@]}"; do
  found=0
  for index in "${!rtl[@]}"; do
    if [ "$(basename "${rtl[$index]}")" = "$(basename "$replacement")" ]; then
      rtl[$index]=$replacement
      found=1
    fi
  done
  if [ $found -eq 0 ]; then
    fail "$replacement replaces no file of design.json"
  fi
  echo "read: $replacement in place of the design's $(basename "$replacement")"
done

# The clock gate wrapper instances the kit's ICG cell, whose model comes
# from the kit.
for file in "${rtl[@]}" "${models[@]}" "$icg_model" "$bench"; do
  if [ ! -s "$file" ]; then
    fail "$file is missing or empty"
  fi
done
echo "read: ${#rtl[@]} RTL files of design.json, ${models[*]}, $icg_model, $bench"

# ============================================================================
# Simulation
# ============================================================================
mkdir -p "$out"
printf '%s\n' "$icg_model" "${models[@]}" "${rtl[@]}" "$bench" > "$out/files.f"

$SIMULATE > "$out/reset_x.log" 2>&1
status=$?

grep -E '^reset:|RESET X (PASS|FAIL)' "$out/reset_x.log" | awk '!seen[$0]++' | head -n 40

# ============================================================================
# Verdict
# ============================================================================
if [ $status -ne 0 ]; then
  if ! grep -Eq 'RESET X (PASS|FAIL)' "$out/reset_x.log"; then
    tail -n 5 "$out/reset_x.log"
  fi
  fail "simulator exit $status, log $out/reset_x.log"
fi
if grep -q 'RESET X FAIL' "$out/reset_x.log" || ! grep -q '^RESET X PASS' "$out/reset_x.log"; then
  fail "see $out/reset_x.log"
fi
echo "RESET X PASS hwb_top: every output and listed control register known after reset"
