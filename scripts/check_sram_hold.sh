#!/usr/bin/env bash
# SRAM clock lead and SRAM-input hold of a routed partition at FF: check_sram_hold.sh LEVEL
# REVISION=eco judges the ECO's final netlist and SPEF under BUILD/eco with the eco constraints.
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
out=$layout/$level/checks/sram_hold
fail() {
  echo "FAIL sram $label: $*"
  exit 1
}
[[ $revision == base || $revision == eco ]] || fail "no revision $revision"
[[ -n ${ROUTER:-} ]] || fail "ROUTER is not set"
case $level in
  lane | gate) ;;
  *) fail "no partition $level" ;;
esac
for name in final.v final.spef; do
  [[ -s $layout/$level/$name ]] || fail "no routed $layout/$level/$name"
done
rm -rf "$out"
mkdir -p "$out"

LEVEL=$level DESIGN_REVISION=$revision NETLIST=$layout/$level/final.v SPEF=$layout/$level/final.spef REPORT=$out/sram_hold.rpt \
  PNR_THREADS=${PNR_THREADS:-2} $ROUTER scripts/sram_hold.tcl > "$out/sram_hold.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|worst) ' "$out/sram_hold.log"
if [[ $status -ne 0 ]] || ! grep -q '^PASS sram' "$out/sram_hold.log" || grep -q '^FAIL' "$out/sram_hold.log"; then
  grep -m 3 -E '^\[ERROR|^Error' "$out/sram_hold.log"
  fail "see $out/sram_hold.log"
fi
