#!/usr/bin/env bash
# SLVT share of each level's latest netlist, and of the whole engine with its four lanes
# The counting is scripts/check_vt.sh. A level that is not placed yet is counted from synthesis.
# REVISION=eco counts the ECO's final netlists under BUILD/eco, and only those.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
revision=${REVISION:-base}
suffix=""
layout=$build
names="final.v placed.v synth.v"
case $revision in
  base) ;;
  eco) suffix=" eco"; layout=$build/eco; names=final.v ;;
  *) echo "FAIL slvt: no revision $revision"; exit 1 ;;
esac
out=$layout/engine/checks
failures=0
netlist_of() {
  local name
  for name in $names; do
    if [[ -s $layout/$1/$name ]]; then
      echo "$layout/$1/$name"
      return
    fi
  done
}

for level in lane gate engine; do
  netlist=$(netlist_of $level)
  if [[ -z $netlist ]]; then
    echo "FAIL slvt $level$suffix: no netlist in $layout/$level"
    failures=$((failures + 1))
    continue
  fi
  if line=$(scripts/check_vt.sh "$netlist" 2>&1); then
    echo "PASS slvt $level$suffix: ${line#check_vt: }"
  else
    echo "FAIL slvt $level$suffix: ${line#check_vt: }"
    failures=$((failures + 1))
  fi
done

# The top's netlist holds the partitions as instances, so the lane counts four times.
lane=$(netlist_of lane)
gate=$(netlist_of gate)
engine=$(netlist_of engine)
if [[ -n $lane && -n $gate && -n $engine ]]; then
  mkdir -p "$out"
  cat "$lane" "$lane" "$lane" "$lane" "$gate" "$engine" > "$out/all_levels.v"
  if line=$(scripts/check_vt.sh "$out/all_levels.v" 2>&1); then
    echo "PASS slvt all levels$suffix: ${line#check_vt: }"
  else
    echo "FAIL slvt all levels$suffix: ${line#check_vt: }"
    failures=$((failures + 1))
  fi
  rm -f "$out/all_levels.v"
else
  echo "FAIL slvt all levels$suffix: a level has no netlist"
  failures=$((failures + 1))
fi
[[ $failures -eq 0 ]]
