#!/bin/sh
# LVT and SLVT copies of the kit's RVT cell models, for netlist simulation: scan_flush_cells.sh MODELS OUT
set -e
models=$1
out=$2
mkdir -p "$out"

# The RVT files keep the primitives that all three share, so the copies leave them out.
for vt in L SL; do
  for file in "$models"/asap7sc7p5t_*_RVT_*.v; do
    awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$file" |
      sed "s/_ASAP7_75t_R\\b/_ASAP7_75t_$vt/g"
  done > "$out/asap7sc7p5t_$vt.v"
done
