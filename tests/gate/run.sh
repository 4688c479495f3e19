#!/usr/bin/env bash
# Gate partition smoke testbench at both multiplier counts, then each injected fault, which must fail
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD:-build}/gate/bench
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

if [ ! -f "$cells" ]; then
  echo "missing cell models: $cells"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0

for multipliers in 32 16; do
  mkdir -p "$build/$multipliers"
  if ! verilator --binary --timing -j 2 --assert --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-PINMISSING -Wno-MULTIDRIVEN -Wno-COMBDLY \
      --top-module lstm_gate_tb -GLANE_MULTIPLIERS="$multipliers" --Mdir "$build/$multipliers" -o gate_tb \
      rtl/lstm_pkg.sv rtl/lstm_table_pkg.sv tests/gate/lstm_gate_tb.sv "$cells" -y rtl -y macros \
      > "$build/$multipliers/compile.log" 2>&1; then
    tail -20 "$build/$multipliers/compile.log"
    echo "$multipliers multipliers: build FAIL"
    failed=$((failed + 1))
    continue
  fi

  for fault in none odd late busy value; do
    log="$build/$multipliers/$fault.log"
    case "$fault" in
      odd) message="lstm_gate.sv.*Assertion failed" ;;
      late) message="lstm_gate_update.sv.*Assertion failed" ;;
      busy) message="lstm_gate.sv.*Assertion failed" ;;
      value) message="FAIL cycle" ;;
      *) message="" ;;
    esac
    "$build/$multipliers/gate_tb" +fault="$fault" > "$log" 2>&1
    status=$?
    if [ "$fault" = none ]; then
      expected="pass"
      grep -q "^gate: [0-9]* passed, 0 failed" "$log" && [ "$status" -eq 0 ] && outcome=pass || outcome=fail
    else
      expected="fail"
      grep -q "$message" "$log" && [ "$status" -ne 0 ] && outcome=fail || outcome=pass
    fi
    if [ "$outcome" = "$expected" ]; then
      echo "$multipliers multipliers, fault $fault: $outcome as expected"
      passed=$((passed + 1))
    else
      echo "$multipliers multipliers, fault $fault: $outcome, expected $expected"
      grep -m 5 -e FAIL -e Error "$log"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
