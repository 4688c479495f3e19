#!/usr/bin/env bash
# Flat timing and clock skew of a level with its partitions: check_timing.sh LEVEL
# Routed levels are timed from final.v and their extracted SPEF. Before routing, each level's latest
# placed DEF gives the netlist and parasitics estimated from placement. ROUTER runs the Tcl.
# REVISION=eco times the ECO's final netlists and SPEFs under BUILD/eco with the eco constraints,
# and fails when any of them is missing.
set -uo pipefail
cd "$(dirname "$0")/.."

level=$1
build=${BUILD:-build}
revision=${REVISION:-base}
label=$level
layout=$build
if [[ $revision == eco ]]; then
  label="$level eco"
  layout=$build/eco
fi
out=$layout/$level/checks/timing
fail() {
  echo "FAIL timing $label: $*"
  exit 1
}
[[ $revision == base || $revision == eco ]] || fail "no revision $revision"
[[ -n ${ROUTER:-} ]] || fail "ROUTER is not set"
case $level in
  lane|gate) names=$level ;;
  engine) names="lane gate engine" ;;
  *) fail "no level $level" ;;
esac
rm -rf "$out"
mkdir -p "$out"

spef_of() {
  local name
  for name in ${SPEF_NAMES:-final.slow.spef final.spef}; do
    if [[ -s $layout/$1/$name ]]; then
      echo "$layout/$1/$name"
      return
    fi
  done
}

# Routed when every level has its final netlist and parasitics
parasitics=routed
for name in $names; do
  [[ -s $layout/$name/final.v && -n $(spef_of "$name") ]] || parasitics=estimated
done
if [[ $revision == eco && $parasitics != routed ]]; then
  for name in $names; do
    [[ -s $layout/$name/final.v ]] || fail "no ECO netlist $layout/$name/final.v"
    [[ -n $(spef_of "$name") ]] || fail "no ECO parasitics of $name in $layout/$name"
  done
fi
clock_tree=1
for name in $names; do
  if [[ $parasitics == routed ]]; then
    ln -s "$(realpath "$layout/$name/final.v")" "$out/$name.v"
    ln -s "$(realpath "$(spef_of "$name")")" "$out/$name.spef"
    echo "timing $label: $name routed, $layout/$name/final.v"
    continue
  fi
  stage=""
  for candidate in 10_route.def 9_grt.def 8_cts.def 7_detail.def placed.def 1_floorplan.def; do
    if [[ -s $build/$name/$candidate ]]; then
      stage=$build/$name/$candidate
      break
    fi
  done
  [[ -n $stage ]] || fail "$name has no placed DEF in $build/$name"
  [[ $stage =~ /(8_cts|9_grt|10_route)\.def$ ]] || clock_tree=0
  echo "timing $level: $name estimated from $stage"
  LEVEL=$name BUILD_DIR=$build/$name STAGE_DEF=$stage TIMING_DIR=$out PNR_THREADS=${PNR_THREADS:-2} \
    $ROUTER scripts/timing_estimate.tcl > "$out/estimate_$name.log" 2>&1 \
    || { tail -5 "$out/estimate_$name.log"; fail "no estimate for $name"; }
  grep '^timing estimate' "$out/estimate_$name.log"
done
if [[ $clock_tree == 0 ]]; then
  echo "note: a level has no clock tree, so every level is timed on ideal clocks"
fi

start=$(date +%s)
LEVEL=$level DESIGN_REVISION=$revision TIMING_DIR=$out CLOCK_TREE=$clock_tree PARASITICS=$parasitics \
  $ROUTER scripts/flat_timing.tcl > "$out/flat.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|parasitics|note)' "$out/flat.log"
if [[ $status -ne 0 ]] || ! grep -q '^PASS timing' "$out/flat.log" || grep -q '^FAIL' "$out/flat.log"; then
  grep -m 3 -E '^\[ERROR|^Error' "$out/flat.log"
  fail "see $out/flat.log and $out/paths.rpt ($(($(date +%s) - start)) s, parasitics $parasitics)"
fi
echo "PASS timing $label: every mode and corner, parasitics $parasitics ($(($(date +%s) - start)) s)"
