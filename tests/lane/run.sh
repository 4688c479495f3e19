#!/usr/bin/env bash
# Lane smoke testbench at both multiplier counts, then each injected fault, which must fail
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD:-build}/lane/bench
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
      --top-module lstm_lane_tb -GLANE_MULTIPLIERS="$multipliers" \
      --Mdir "$build/$multipliers" -o lane_tb \
      rtl/lstm_pkg.sv tests/lane/lstm_lane_tb.sv "$cells" -y rtl -y macros \
      > "$build/$multipliers/compile.log" 2>&1; then
    tail -20 "$build/$multipliers/compile.log"
    echo "$multipliers multipliers: build FAIL"
    failed=$((failed + 1))
    continue
  fi

  for fault in none late missing early busy; do
    log="$build/$multipliers/$fault.log"
    case "$fault" in
      late) message="cycles from its last product" ;;
      missing) message="read before it was written" ;;
      early) message="step_start while the previous step" ;;
      busy) message="configuration access while a step" ;;
      *) message="" ;;
    esac
    "$build/$multipliers/lane_tb" +fault="$fault" > "$log" 2>&1
    status=$?
    if [ "$fault" = none ]; then
      expected="pass"
      grep -q "^1 passed, 0 failed" "$log" && [ "$status" -eq 0 ] && outcome=pass || outcome=fail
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
