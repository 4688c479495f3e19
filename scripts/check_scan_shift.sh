#!/usr/bin/env bash
# Scan shift simulation through every chain of a level's stitched netlist: check_scan_shift.sh LEVEL
# BUILD holds the levels' layout folders. NETLIST names the level's netlist, by default its final
# one, else the placed one. The top also shifts through the partitions' chains.
# REVISION=eco takes the final netlists of the ECO under BUILD/eco, and nothing else.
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
out=$layout/$level/checks/scan
fail() {
  echo "FAIL scan_shift $label: $*"
  exit 1
}
[[ $revision == base || $revision == eco ]] || fail "no revision $revision"

netlist_of() {
  local name
  for name in final.v $([[ $revision == base ]] && echo placed.v); do
    if [[ -s $layout/$1/$name ]]; then
      echo "$layout/$1/$name"
      return
    fi
  done
}

case $level in
  lane) top=lstm_lane; clocks="core_clk"; parts="" ;;
  gate) top=lstm_gate; clocks="core_clk"; parts="" ;;
  engine) top=lstm_engine; clocks="core_clk net_clk"; parts="lane:u_lane0 lane:u_lane1 lane:u_lane2 lane:u_lane3 gate:u_gate" ;;
  *) fail "no level $level" ;;
esac

rm -rf "$out"
mkdir -p "$out"
netlist=${NETLIST:-$(netlist_of "$level")}
[[ -s $netlist ]] || fail "no stitched netlist of $level in $layout/$level"
[[ -s $build/$level/chains.txt ]] || fail "no chain list $build/$level/chains.txt"
echo "scan_shift $label: $netlist"

# Chain list: the level's own chains first, then each partition's in the order of the top's scan ports
# The ECO neither moves nor restitches a flop, so its chains are the base's.
{
  awk '!/^#/ && NF { print $1, $2, $3 }' "$build/$level/chains.txt"
  offset=$(awk '!/^#/ && NF { print $1 }' "$build/$level/chains.txt" | sort -un | wc -l)
  for part in $parts; do
    partition=${part%%:*}
    instance=${part#*:}
    [[ -s $build/$partition/chains.txt ]] || { echo "missing $build/$partition/chains.txt" >&2; exit 1; }
    awk -v offset="$offset" -v instance="$instance" '!/^#/ && NF { print $1 + offset, $2, instance "." $3 }' \
      "$build/$partition/chains.txt"
    offset=$((offset + $(awk '!/^#/ && NF { print $1 }' "$build/$partition/chains.txt" | sort -un | wc -l)))
  done
} > "$out/chains.txt" || fail "a partition's chain list is missing"

# Testbench pieces: chain lengths, the instance, and a probe of each listed flop's QN
awk '
  {
    length_of[$1]++
    if ($2 != length_of[$1] - 1) {
      printf "  chain %d lists position %d as its flop %d\n", $1, $2, length_of[$1] - 1
      bad = 1
      exit 1
    }
    if ($1 + 1 > chains) chains = $1 + 1
  }
  END {
    if (chains == 0 || bad) exit 1
    longest = 0
    list = ""
    for (chain = 0; chain < chains; chain++) {
      if (!(chain in length_of)) {
        printf "  chain %d is not listed\n", chain
        exit 1
      }
      if (length_of[chain] > longest) longest = length_of[chain]
      list = list (chain ? ", " : "") length_of[chain]
    }
    printf "localparam int CHAINS = %d;\n", chains
    printf "localparam int MAX_LENGTH = %d;\n", longest
    printf "localparam int LENGTH [CHAINS] = '"'"'{%s};\n", list
  }' "$out/chains.txt" > "$out/scan_chains.svh" || { cat "$out/scan_chains.svh"; fail "chain list is not continuous"; }

awk '
  BEGIN { print "task automatic check_flops(int edges);" }
  {
    name = $3
    gsub(/\\/, "", name)
    split(name, parts, ".")
    instance = ""
    if (name ~ /^u_(lane[0-3]|gate)\./) {
      instance = parts[1] "."
      name = substr(name, length(parts[1]) + 2)
    }
    printf "  check_flop(edges, %d, %d, dut.%s\\%s .QN);\n", $1, $2, instance, name
  }
  END { print "endtask" }' "$out/chains.txt" > "$out/scan_flops.svh"

{
  printf "%s dut (\n" "$top"
  for clock in $clocks; do
    printf "  .%s(shift_clock),\n" "$clock"
  done
  printf "  .scan_en(scan_en),\n  .scan_in(scan_in),\n  .scan_out(scan_out)\n);\n"
} > "$out/scan_dut.svh"

# Files: kit cells, SRAM models, the partitions' netlists, the level's netlist
scripts/cell_models.sh "$build/checks/cells/asap7_cells.v" || fail "no kit cell models"
{
  echo "+incdir+$out"
  echo "$build/checks/cells/asap7_cells.v"
  ls macros/*.sv
  for part in $parts; do
    partition=${part%%:*}
    echo "$(netlist_of "$partition")"
  done | sort -u
  echo "$netlist"
  echo "tests/checks/lstm_scan_shift_tb.sv"
} > "$out/files.f"
grep -q '^$' "$out/files.f" && fail "a partition's netlist is missing"

start=$(date +%s)
tools/simulate.sh "$out/files.f" lstm_scan_shift_tb > "$out/sim.log" 2>&1
status=$?
seconds=$(($(date +%s) - start))
grep -E '^(chain|FAIL|[0-9]+ chains)' "$out/sim.log" | sed 's/^/  /'
summary=$(grep -E '^[0-9]+ chains, [0-9]+ flops checked' "$out/sim.log")
if [[ $status -ne 0 || -z $summary ]] || grep -q '^FAIL' "$out/sim.log"; then
  grep -m 3 -E "ERROR|error" "$out/sim.log"
  fail "see $out/sim.log (${seconds} s)"
fi
echo "PASS scan_shift $label: $summary, ${seconds} s"
