#!/usr/bin/env bash
# Targets that no single level's sign-off judges: multipliers per lane, and the static drop of a
# partition and the top together. SIGNOFF_DIR holds each level's sign-off run as LEVEL/report.json.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
signoff_dir=${SIGNOFF_DIR:-$build/signoff}
failures=0

# Multipliers: 16 to 48 per lane, each row taking 256 products of 64 weights by 4 gates
multipliers=$(sed -nE 's/^ *localparam int LANE_MULTIPLIERS = ([0-9]+);.*/\1/p' rtl/lstm_pkg.sv)
if [[ -z $multipliers ]]; then
  echo "FAIL multipliers: no LANE_MULTIPLIERS in rtl/lstm_pkg.sv"
  failures=$((failures + 1))
elif ((multipliers < 16 || multipliers > 48 || 16384 % multipliers)); then
  echo "FAIL multipliers: $multipliers per lane, accepted 16 to 48 and a divisor of 16384"
  failures=$((failures + 1))
else
  echo "PASS multipliers: $multipliers per lane, a step of $((16384 / multipliers)) cycles"
fi
if grep -q 'LANE_MULTIPLIERS *(' rtl/lstm_engine.sv; then
  echo "FAIL multipliers: the top overrides LANE_MULTIPLIERS"
  failures=$((failures + 1))
fi

# Static drop: a partition's cells see its own drop on top of the top's, within 3% of the supply
drops=$(python3 - "$signoff_dir" <<'PYTHON'
import json
import sys
for level in ("lane", "gate", "engine"):
    try:
        with open(f"{sys.argv[1]}/{level}/report.json") as handle:
            figure = json.load(handle)["figures"]["ir_drop_pct"]
        print(level, float(figure))
    except (OSError, KeyError, ValueError, TypeError):
        print(level, "none")
PYTHON
)
read -r _ lane _ gate _ engine <<< "$(echo $drops)"
if [[ $lane == none || $gate == none || $engine == none ]]; then
  echo "FAIL ir_drop: no ir_drop_pct in $signoff_dir/{lane,gate,engine}/report.json"
  failures=$((failures + 1))
else
  worst=$(python3 -c "print(round(max($lane, $gate) + $engine, 3))")
  figures="top $engine% + partition $(python3 -c "print(max($lane, $gate))")% = $worst%, limit 3%"
  if python3 -c "import sys; sys.exit(0 if $worst <= 3.0 else 1)"; then
    echo "PASS ir_drop: $figures"
  else
    echo "FAIL ir_drop: $figures"
    failures=$((failures + 1))
  fi
fi
[[ $failures -eq 0 ]]
