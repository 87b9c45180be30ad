#!/usr/bin/env bash
# Kit cell models for netlist simulation
set -eu

out=$1
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# Write the RVT models under all three threshold voltages
# The kit has behavioural models for RVT only, and the flavours share their logic. The user primitives are kept
# once. Every flop output gets 10 ps, because the zero-delay clock tree would otherwise let a flop see its
# neighbour's new value on the same edge.
for flavour in R L SL; do
  for file in "$cells"/asap7sc7p5t_{SEQ_RVT_TT_220101,INVBUF_RVT_TT_201020,SIMPLE_RVT_TT_201020}.v \
      "$cells"/asap7sc7p5t_{AO,OA}_RVT_TT_201020.v "$cells/empty.v"; do
    [ -f "$file" ] || { echo "cell_models: missing $file" >&2; exit 1; }
    target=$out/$(basename "$file" .v)_$flavour.v
    if [ "$flavour" = R ]; then
      primitives=''
    else
      primitives='/^primitive/,/^endprimitive/d'
    fi
    sed -e "$primitives" -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
      -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.01) (\2, \3);/' "$file" >"$target"
    echo "$target"
  done
done
