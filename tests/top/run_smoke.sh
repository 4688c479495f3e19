#!/bin/sh
# Smoke test of the engine top in Verilator; PARTITIONS may name stand-in lane and gate sources
set -e
cd "$(dirname "$0")/../.."
build=${BUILD:-build}/top/smoke
partitions=${PARTITIONS:-$(ls rtl/lstm_lane*.sv rtl/lstm_gate*.sv macros/*.sv)}
rm -rf "$build"
mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module lstm_engine_smoke -Mdir "$build" \
  rtl/lstm_pkg.sv $(ls rtl/*.sv | grep -v -e lstm_pkg.sv -e lstm_lane -e lstm_gate) $partitions \
  tests/top/top_cells.sv tests/top/lstm_engine_smoke.sv > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  exit 1
}
"$build/Vlstm_engine_smoke"
