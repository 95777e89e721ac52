#!/bin/bash
# ============================================================================
# sim_cells.sh  Kit cell models for every threshold flavour
# ============================================================================

set -eo pipefail

output=$1
models=$FLOW_HOME/platforms/asap7/verilog/stdcell

if [ -z "$output" ]; then
  echo "CELLS FAIL: no output file given"
  exit 1
fi
if [ ! -d "$models" ]; then
  echo "CELLS FAIL: $models is missing"
  exit 1
fi

# The kit ships Verilog for RVT cells alone. LVT and SLVT cells have the
# same functions, so their models are the RVT ones renamed, without the
# primitives that the RVT files define already.
mkdir -p "$(dirname "$output")"
: > "$output.new"
for file in "$models"/asap7sc7p5t_*.v "$models"/empty.v; do
  cat "$file" >> "$output.new"
  for flavour in L SL; do
    sed -e '/^primitive/,/^endprimitive/d' \
        -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" >> "$output.new"
  done
done
mv "$output.new" "$output"
echo "cells: $(grep -c '^module' "$output") models from $models in $output"
