#!/bin/sh
# Kit cell models for netlist simulation, in all three threshold flavours: cell_models.sh OUTPUT
# The kit ships RVT models only. LVT and SLVT cells behave alike, so their models are the RVT ones
# renamed; the shared primitives are guarded against a second definition.
set -e
output=$1
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
for file in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  if [ ! -f "$models/asap7sc7p5t_$file.v" ]; then
    echo "cell_models: missing $models/asap7sc7p5t_$file.v" >&2
    exit 1
  fi
done
mkdir -p "$(dirname "$output")"
{
  for flavour in R L SL; do
    for file in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$models/asap7sc7p5t_$file.v"
    done
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$models/empty.v"
  done
} > "$output.tmp"
mv "$output.tmp" "$output"
