#!/usr/bin/env bash
# Equivalence of a level's netlist with its RTL, by eqcheck
# tools/equiv.sh SOURCES_LIST TOP NETLIST STAGES OUT_DIR "CLOCKS" ["BLACK_BOXES"]
set -euo pipefail

sources_list=$1
top=$2
netlist=$3
stages=$4
out_dir=$5
clocks=$6
boxes=${7:-}
lib_dir=${ASAP7_LIB:?}
cpus=${EQUIV_CPUS:-4-7}

for input in "$sources_list" "$netlist" "$stages"; do
  if [[ ! -e $input ]]; then
    echo "equiv.sh: missing $input" >&2
    exit 1
  fi
done

# eqcheck refuses links on its paths and inputs in its own folder
mkdir -p "$out_dir"
work=$(realpath "$out_dir")
rm -rf "$work/in" "$work/result.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Libraries, as synthesis reads them
libraries=()
for vt in RVT LVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libraries+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | head -1)")
  done
done
for macro in fakeram_256x128 fakeram_256x64 fakeram7_128x64; do
  libraries+=("$lib_dir/$macro.lib")
done

# Reference without the scan outputs, which the RTL ties low
box_options=()
for box in $boxes; do
  box_options+=(--blackbox "$box")
done
lib_options=()
for library in "${libraries[@]}"; do
  lib_options+=(--lib "$library")
done
mapfile -t sources < "$sources_list"
taskset -c "$cpus" gatesyn ref --top "$top" "${lib_options[@]}" "${box_options[@]}" \
  --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}"

# Netlist copy without the scan outputs
python3 - "$netlist" "$top" "$work/in/net.v" <<'PYTHON'
import re
import sys

source, top, target = sys.argv[1:]
text = open(source).read()
start = re.search(r'\bmodule\s+' + re.escape(top) + r'\b', text)
if not start:
    sys.exit(f'equiv.sh: no module {top} in {source}')
end = text.index('endmodule', start.start())
body = text[start.start():end]
header_end = body.index(';')
header = re.sub(r',\s*scan_out\b|\bscan_out\s*,\s*', '', body[:header_end])
rest = re.sub(r'^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?scan_out\s*;)', r'\1wire\2', body[header_end:], flags=re.M)
if rest == body[header_end:]:
    sys.exit(f'equiv.sh: no scan_out output in {top}')
open(target, 'w').write(text[:start.start()] + header + rest + text[end:])
PYTHON

cp -al "$(realpath "$stages")" "$work/in/stages"

# X in the reference may take any value only where the RTL leaves one
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
fi
control_rule=on
if [[ $(wc -w <<< "$clocks") -gt 1 ]]; then
  control_rule=off
fi
clock_list=$(sed -E "s/[^ ]+/'&'/g; s/ +/, /g" <<< "$clocks")
lib_list=$(printf "'%s', " "${libraries[@]}")

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clock_list]
control_rule: $control_rule
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 1200
report_json: result.json
log_file: eqcheck.log
JOB

cd "$work"
status=0
taskset -c "$cpus" eqcheck --config job.yaml || status=$?
if [[ $status -ne 0 ]]; then
  echo "equiv.sh: $top is not proved equal to its RTL (eqcheck exit $status), see $work/eqcheck.log" >&2
  exit 1
fi
echo "equiv.sh: $netlist is equal to the RTL of $top"
