#!/usr/bin/env bash
# SRAM clock lead and SRAM-input hold of a routed partition at FF: check_sram_hold.sh LEVEL
set -uo pipefail
cd "$(dirname "$0")/.."

level=$1
build=${BUILD:-build}
out=$build/$level/checks/sram_hold
fail() {
  echo "FAIL sram $level: $*"
  exit 1
}
[[ -n ${ROUTER:-} ]] || fail "ROUTER is not set"
case $level in
  lane | gate) ;;
  *) fail "no partition $level" ;;
esac
for name in final.v final.spef; do
  [[ -s $build/$level/$name ]] || fail "no routed $build/$level/$name"
done
rm -rf "$out"
mkdir -p "$out"

LEVEL=$level NETLIST=$build/$level/final.v SPEF=$build/$level/final.spef REPORT=$out/sram_hold.rpt \
  PNR_THREADS=${PNR_THREADS:-2} $ROUTER scripts/sram_hold.tcl > "$out/sram_hold.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|worst) ' "$out/sram_hold.log"
if [[ $status -ne 0 ]] || ! grep -q '^PASS sram' "$out/sram_hold.log" || grep -q '^FAIL' "$out/sram_hold.log"; then
  grep -m 3 -E '^\[ERROR|^Error' "$out/sram_hold.log"
  fail "see $out/sram_hold.log"
fi
