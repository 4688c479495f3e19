#!/usr/bin/env bash
# Four-state run of a level after reset with idle inputs, in which no control output may be unknown
# check_reset_x.sh LEVEL SOURCE, with SOURCE rtl, synth or a netlist name such as placed or final
# REVISION=eco takes the netlists of the ECO under BUILD/eco.
set -uo pipefail
cd "$(dirname "$0")/.."

level=$1
source=${2:-rtl}
build=${BUILD:-build}
revision=${REVISION:-base}
label=$level
layout=$build
if [[ $revision == eco ]]; then
  label="$level eco"
  layout=$build/eco
fi
out=$layout/$level/checks/reset_x_$source
fail() {
  echo "FAIL reset_x $label $source: $*"
  exit 1
}
[[ $revision == base || $revision == eco ]] || fail "no revision $revision"

case $level in
  lane) top=lstm_lane; design=designs/lane.json; controls="pre_valid cfg_read_valid" ;;
  gate) top=lstm_gate; design=designs/gate.json
    controls="hid0_valid hid1_valid hid2_valid hid3_valid norm_valid norm_last status_proj_release cfg_read_valid" ;;
  engine) top=lstm_engine; design=design.json; controls="ingress_ready egress_valid egress_last net_out_valid" ;;
  *) fail "no level $level" ;;
esac
rm -rf "$out"
mkdir -p "$out"

# Sources: the RTL of the design file, or the level's netlist with its partitions' of the same stage
rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") \
  || fail "cannot read $design"
netlists=""
if [[ $source != rtl ]]; then
  for part in $level $([[ $level == engine ]] && echo lane gate); do
    netlist=$layout/$part/$source.v
    [[ -s $netlist ]] || fail "no netlist $netlist"
    netlists="$netlists $netlist"
  done
fi

# Instance: clocks and resets from the testbench, every other input idle at 0, control outputs watched
ports=$(sed -n "/^module $top\>/,/^);/p" "rtl/$top.sv" \
  | sed -nE 's/^ *(input|output) +logic *(\[[^]]*\])? *([A-Za-z0-9_]+).*/\1 \3/p')
[[ -n $ports ]] || fail "no ports found in rtl/$top.sv"
{
  echo "localparam int CONTROLS = $(echo $controls | wc -w);"
  echo "localparam string CONTROL_NAMES [CONTROLS] = '{$(echo $controls | sed 's/\([a-z0-9_]*\)/"\1"/g; s/ /, /g')};"
} > "$out/reset_controls.svh"
{
  echo "$top dut ("
  index=0
  while read -r direction name; do
    if [[ $direction == input ]]; then
      case $name in
        core_clk|net_clk|core_rst_n|net_rst_n) echo "  .$name($name)," ;;
        *) echo "  .$name('0)," ;;
      esac
    elif [[ " $controls " == *" $name "* ]]; then
      position=0
      for control in $controls; do
        [[ $control == "$name" ]] && echo "  .$name(control[$position]),"
        position=$((position + 1))
      done
    else
      echo "  .$name(),"
    fi
  done <<< "$ports"
} | sed '$ s/,$//' > "$out/reset_dut.svh"
echo ");" >> "$out/reset_dut.svh"
for control in $controls; do
  grep -q "\.$control(control" "$out/reset_dut.svh" || fail "$top has no output $control"
done

scripts/cell_models.sh "$build/checks/cells/asap7_cells.v" || fail "no kit cell models"
{
  echo "+incdir+$out"
  echo "$build/checks/cells/asap7_cells.v"
  ls macros/*.sv
  if [[ $source == rtl ]]; then
    echo $rtl | tr ' ' '\n'
  else
    echo rtl/lstm_pkg.sv
    echo $netlists | tr ' ' '\n'
  fi
  echo tests/checks/lstm_reset_x_tb.sv
} > "$out/files.f"

start=$(date +%s)
tools/simulate.sh "$out/files.f" lstm_reset_x_tb > "$out/sim.log" 2>&1
status=$?
seconds=$(($(date +%s) - start))
grep -E '^FAIL' "$out/sim.log" | sed 's/^/  /'
summary=$(grep -E '^[0-9]+ control outputs' "$out/sim.log")
if [[ $status -ne 0 || -z $summary ]] || grep -q '^FAIL' "$out/sim.log"; then
  grep -m 3 -E "ERROR|error" "$out/sim.log"
  fail "see $out/sim.log (${seconds} s)"
fi
echo "PASS reset_x $label $source: $summary, ${seconds} s"

# The top's smoke test, four-state on the same sources: registers, memories, one step, network bus
if [[ $level == engine ]]; then
  sed 's#^tests/checks/lstm_reset_x_tb.sv$#tests/top/lstm_engine_smoke.sv#' "$out/files.f" > "$out/smoke.f"
  tools/simulate.sh "$out/smoke.f" lstm_engine_smoke > "$out/smoke.log" 2>&1
  status=$?
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$out/smoke.log")
  if [[ $status -ne 0 || ! $summary =~ \ 0\ failed ]]; then
    grep -m 5 '^FAIL' "$out/smoke.log" | sed 's/^/  /'
    fail "smoke test ${summary:-did not finish}, see $out/smoke.log"
  fi
  echo "PASS reset_x $label $source: smoke test $summary"
fi
