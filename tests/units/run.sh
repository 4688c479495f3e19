#!/usr/bin/env bash
# Build the arithmetic unit testbench once and run it on every unit's vectors
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/arith/units
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
units=${UNITS:-"add mul int_to_fp32 exp recip tanh sigmoid tanh_sigmoid to_hq to_bf16 rsqrt"}
vectors=${VECTORS:-tests/cases/units}

if [ ! -f "$cells" ]; then
  echo "missing cell models: $cells"
  echo "BENCH FAIL"
  exit 1
fi

mkdir -p "$build"

# Committed tables and vectors must be what the model gives today
rm -rf "$build/generated"
mkdir -p "$build/generated/rtl" "$build/generated/units"
python3 model/gen_tables.py --out "$build/generated/rtl" > /dev/null
python3 model/gen_unit_vectors.py --out "$build/generated/units" > /dev/null
stale=0
for file in "$build"/generated/rtl/*.sv; do
  cmp -s "$file" "rtl/$(basename "$file")" || { echo "stale: rtl/$(basename "$file")"; stale=1; }
done
for file in "$build"/generated/units/*.hex; do
  cmp -s "$file" "tests/cases/units/$(basename "$file")" || { echo "stale: tests/cases/units/$(basename "$file")"; stale=1; }
done
if [ "$stale" -ne 0 ]; then
  echo "rerun model/gen_tables.py and model/gen_unit_vectors.py"
  echo "BENCH FAIL"
  exit 1
fi

verilator --binary --timing -j 2 --Mdir "$build" --top-module lstm_unit_tb \
  -Wno-fatal -Wno-SPECIFYIGN -Wno-PINMISSING -Wno-MULTIDRIVEN -Wno-COMBDLY \
  rtl/lstm_pkg.sv rtl/lstm_clock_gate.sv \
  rtl/lstm_table_pkg.sv rtl/lstm_quadratic.sv \
  rtl/lstm_exp_table.sv rtl/lstm_recip_table.sv rtl/lstm_rsqrt_table.sv rtl/lstm_tanh_table.sv rtl/lstm_tanh_index.sv \
  rtl/lstm_fp32_add.sv rtl/lstm_fp32_mul.sv rtl/lstm_int_to_fp32.sv \
  rtl/lstm_fp32_exp.sv rtl/lstm_fp32_recip.sv rtl/lstm_fp32_rsqrt.sv \
  rtl/lstm_fp32_tanh_sigmoid.sv \
  rtl/lstm_fp32_to_hq.sv rtl/lstm_fp32_to_bf16.sv \
  tests/units/lstm_unit_tb.sv "$cells" > "$build/compile.log" 2>&1 || {
    tail -30 "$build/compile.log"
    echo "BENCH FAIL"
    exit 1
  }

failed=0
for unit in $units; do
  if "$build/Vlstm_unit_tb" +unit="$unit" +vectors="$vectors/$unit.hex" > "$build/$unit.log" 2>&1 \
     && grep -q "BENCH PASS" "$build/$unit.log"; then
    echo "$unit: pass ($(grep -o '[0-9]* vectors checked' "$build/$unit.log"))"
  else
    echo "$unit: FAIL"
    grep -e mismatch -e "after reset" -e "no unit" "$build/$unit.log" | head -5
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "BENCH FAIL"
  exit 1
fi
echo "BENCH PASS"
