#!/usr/bin/env bash
# Targets that no single level's sign-off judges: multipliers per lane, the static drop of a
# partition and the top together, and the placed cells of the whole engine. SIGNOFF_DIR holds
# each level's sign-off run as LEVEL/report.json, and REVISION=eco reads the ECO's runs in
# LEVEL_eco/report.json instead.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
signoff_dir=${SIGNOFF_DIR:-$build/signoff}
revision=${REVISION:-base}
failures=0
if [[ $revision != base && $revision != eco ]]; then
  echo "FAIL targets: no revision $revision"
  exit 1
fi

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

# Static drop, stacked
# A partition's cells see its own drop on top of the top's, so for each rail the top's worst drop
# is added to the worse partition's and the sum is held to 3% of the supply. The figures are the
# ir check's items drop/VDD and drop/VSS. The report's ir_drop_pct is only the worse rail of a
# level, and adding those could pair the top's VDD with a partition's VSS.
python3 - "$signoff_dir" "$revision" <<'PYTHON'
import json
import os
import re
import sys

signoff_dir, revision = sys.argv[1:3]
suffix = "" if revision == "base" else f"_{revision}"
label = "ir_drop" if revision == "base" else f"ir_drop {revision}"
limit = 3.0
drops = {}
failed = False
for level in ("lane", "gate", "engine"):
    path = f"{signoff_dir}/{level}{suffix}/report.json"
    if suffix and not os.path.exists(path):
        print(f"FAIL {label}: no sign-off report of {level}{suffix} ({path}), make eco-signoff-{level} writes it")
        failed = True
        continue
    try:
        with open(path) as handle:
            items = json.load(handle)["checks"]["ir"]["items"]
    except (OSError, ValueError) as error:
        print(f"FAIL {label}: cannot read {path}: {error}")
        failed = True
        continue
    except (KeyError, TypeError):
        print(f"FAIL {label}: no ir check in {path}")
        failed = True
        continue
    for rail in ("VDD", "VSS"):
        texts = [item.get("text", "") for item in items if item.get("name") == f"drop/{rail}"]
        found = re.match(r"\s*([0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?)\s*%", texts[0]) if texts else None
        if found is None:
            print(f"FAIL {label}: no figure for drop/{rail} in {path}")
            failed = True
            continue
        drops[level, rail] = float(found.group(1))

for rail in ("VDD", "VSS"):
    if any((level, rail) not in drops for level in ("lane", "gate", "engine")):
        continue
    partition = max(("lane", "gate"), key=lambda level: drops[level, rail])
    total = drops["engine", rail] + drops[partition, rail]
    verdict = "PASS" if total <= limit else "FAIL"
    failed = failed or total > limit
    print(f"{verdict} {label} {rail}: top {drops['engine', rail]:g}% + {partition} {drops[partition, rail]:g}%"
          f" = {total:.3f}%, limit {limit:g}%")
sys.exit(1 if failed else 0)
PYTHON
(($?)) && failures=$((failures + 1))

# Placed standard cells of the whole engine: four lanes, the gate and the top, each level's
# placed_cells figure (taps, fill and macros aside), held to 165,000
python3 - "$signoff_dir" "$revision" <<'PYTHON'
import json
import sys

signoff_dir, revision = sys.argv[1:3]
suffix = "" if revision == "base" else f"_{revision}"
label = "engine_cells" if revision == "base" else f"engine_cells {revision}"
limit = 165000
copies = {"lane": 4, "gate": 1, "engine": 1}
counts = {}
failed = False
for level in copies:
    path = f"{signoff_dir}/{level}{suffix}/report.json"
    try:
        with open(path) as handle:
            value = json.load(handle)["figures"]["placed_cells"]
    except (OSError, ValueError) as error:
        print(f"FAIL {label}: cannot read {path}: {error}")
        failed = True
        continue
    except (KeyError, TypeError):
        print(f"FAIL {label}: no placed_cells figure in {path}")
        failed = True
        continue
    if not isinstance(value, (int, float)) or value <= 0:
        print(f"FAIL {label}: placed_cells of {level} is {value!r} in {path}")
        failed = True
        continue
    counts[level] = int(value)
if not failed:
    total = sum(copies[level] * counts[level] for level in copies)
    verdict = "PASS" if total <= limit else "FAIL"
    failed = total > limit
    print(f"{verdict} {label}: 4 x lane {counts['lane']} + gate {counts['gate']} + top {counts['engine']}"
          f" = {total} placed cells, limit {limit}")
sys.exit(1 if failed else 0)
PYTHON
(($?)) && failures=$((failures + 1))
[[ $failures -eq 0 ]]
