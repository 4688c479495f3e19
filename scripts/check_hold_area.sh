#!/usr/bin/env bash
# Area of the cells that hold repair added, against 10% of a partition's cell area: check_hold_area.sh LEVEL
# The flow lists them in hold_cells.list. Their area is taken from the final netlist, or before it
# from the latest DEF, so later resizing counts, over every standard cell but taps, fill and decap.
# REVISION=eco judges the ECO's final netlist under BUILD/eco.
set -uo pipefail
cd "$(dirname "$0")/.."

level=$1
build=${BUILD:-build}
revision=${REVISION:-base}
label=$level
[[ $revision == eco ]] && label="$level eco"
limit=10
lef_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
fail() {
  echo "FAIL hold_area $label: $*"
  exit 1
}

list=$build/$level/hold_cells.list
netlist=""
for name in final.v 10_route.def 9_grt.def 8_cts.def; do
  if [[ -s $build/$level/$name ]]; then
    netlist=$build/$level/$name
    break
  fi
done
[[ -s $list ]] || fail "no list of hold cells $list"

# The ECO's hold buffers are not told apart from its transition buffers in its list of changes, so
# every cell that it added counts as a hold cell, beside the base's, and the share is an upper bound.
case $revision in
  base) ;;
  eco)
    changes=$build/eco/$level/eco_cells.txt
    netlist=$build/eco/$level/final.v
    [[ -s $netlist ]] || fail "no ECO netlist $netlist"
    [[ -s $changes ]] || fail "no list of the ECO's changes $changes"
    mkdir -p "$build/eco/$level/checks"
    { cat "$list"; echo; awk '$1 == "added" { print $2 }' "$changes"; } > "$build/eco/$level/checks/hold_cells.list"
    echo "hold_area $label: $(grep -c . "$list") base hold cells and $(awk '$1 == "added"' "$changes" | wc -l) added by the ECO"
    list=$build/eco/$level/checks/hold_cells.list
    ;;
  *) fail "no revision $revision" ;;
esac
[[ -n $netlist ]] || fail "no final netlist or clock-tree DEF in $build/$level"
lefs=$(ls "$lef_dir"/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef 2> /dev/null)
[[ $(echo "$lefs" | wc -w) -eq 3 ]] || fail "missing cell LEFs in $lef_dir"

awk -v limit="$limit" -v level="$label" -v netlist="$netlist" '
  FILENAME ~ /\.lef$/ {
    if ($1 == "MACRO") master = $2
    if ($1 == "SIZE") area[master] = $2 * $4
    next
  }
  FILENAME ~ /\.list$/ {
    if (NF) hold[$1] = 1
    next
  }
  FILENAME ~ /\.def$/ {
    if ($1 == "COMPONENTS") inside = 1
    if ($1 == "END" && $2 == "COMPONENTS") inside = 0
    if (!inside || $1 != "-") next
    master = $3
    name = $2
    gsub(/\\/, "", name)
  }
  FILENAME ~ /\.v$/ {
    master = $1
    name = $2
    sub(/^\\/, "", name)
  }
  master ~ /_ASAP7_75t_(R|L|SL)$/ && master !~ /^(TAPCELL|FILLER|DECAP)/ {
    if (!(master in area)) {
      printf "FAIL hold_area %s: no LEF size for %s\n", level, master
      broken = 1
      exit 1
    }
    cells += area[master]
    if (name in hold) {
      held += area[master]
      found++
    }
  }
  END {
    if (broken) exit 1
    listed = length(hold)
    if (cells == 0) {
      printf "FAIL hold_area %s: no cells in %s\n", level, netlist
      exit 1
    }
    if (listed > 0 && found == 0) {
      printf "FAIL hold_area %s: none of the %d listed cells is in %s\n", level, listed, netlist
      exit 1
    }
    share = 100 * held / cells
    figures = sprintf("%d hold cells (%d listed), %.1f um2 of %.1f um2, %.2f%%, limit %d%%", found, listed, held, cells, share, limit)
    if (share >= limit) {
      printf "FAIL hold_area %s: %s\n", level, figures
      exit 1
    }
    printf "PASS hold_area %s: %s in %s\n", level, figures, netlist
  }' $lefs "$list" "$netlist"
