#!/bin/sh
# Smoke test of the engine top in Verilator; PARTITIONS may name stand-in lane and gate sources
set -e
cd "$(dirname "$0")/../.."
build=${BUILD:-build}/top/smoke
top="rtl/lstm_pkg.sv rtl/lstm_clock_gate.sv rtl/lstm_sync2.sv rtl/lstm_register_bank.sv
  rtl/lstm_skid_buffer.sv rtl/lstm_ingress.sv rtl/lstm_registers.sv rtl/lstm_sequencer.sv
  rtl/lstm_egress.sv rtl/lstm_forward_stage.sv rtl/lstm_return_stage.sv rtl/lstm_net_stage.sv
  rtl/lstm_engine.sv"
if [ -z "$PARTITIONS" ]; then
  PARTITIONS=$(ls rtl/*.sv macros/*.sv | grep -v -x -F "$(echo $top | tr ' ' '\n')")
fi
rm -rf "$build"
mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module lstm_engine_smoke -Mdir "$build" \
  $top $PARTITIONS tests/top/top_cells.sv tests/top/lstm_engine_smoke.sv > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  exit 1
}
"$build/Vlstm_engine_smoke"
