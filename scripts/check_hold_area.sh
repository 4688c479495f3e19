#!/usr/bin/env bash
# Area of the cells that hold repair added, against 10% of a level's cell area: check_hold_area.sh LEVEL
# Every stage with a hold repair lists the cells that it added in hold_cells.STAGE.list, and the ECO
# in hold_cells.eco.list. The lists' union is judged against the final netlist, over every standard
# cell but taps, fill and decap. REVISION=eco judges the ECO's final netlist under BUILD/eco.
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

# Lists and netlist of the revision
stages=(8_cts 9_grt 10_route)
lists=()
for stage in "${stages[@]}"; do
  lists+=("$build/$level/hold_cells.$stage.list")
done
netlist=$build/$level/final.v
case $revision in
  base) ;;
  eco)
    stages+=(eco)
    lists+=("$build/eco/$level/hold_cells.eco.list")
    netlist=$build/eco/$level/final.v
    ;;
  *) fail "no revision $revision" ;;
esac
for list in "${lists[@]}"; do
  [[ -f $list ]] || fail "no list of hold cells $list"
done
[[ -s $netlist ]] || fail "no final netlist $netlist"
lefs=$(ls "$lef_dir"/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef 2> /dev/null)
[[ $(echo "$lefs" | wc -w) -eq 3 ]] || fail "missing cell LEFs in $lef_dir"

# The netlist is read a statement at a time, since a bus connection spans several lines. A
# statement that is not a declaration or an instance fails the check rather than being skipped.
# Lines of a list hold one name each, or a comment after #.
awk -v limit="$limit" -v level="$label" -v netlist="$netlist" -v stages="${stages[*]}" '
  function failure(text) {
    printf "FAIL hold_area %s: %s\n", level, text
    failed = 1
  }

  FILENAME ~ /\.lef$/ {
    if ($1 == "MACRO") master = $2
    if ($1 == "SIZE") area[master] = $2 * $4
    next
  }

  FILENAME ~ /\.list$/ {
    stage = FILENAME
    sub(/.*hold_cells\./, "", stage)
    sub(/\.list$/, "", stage)
    if ($0 ~ /^#/) next
    if ($0 !~ /^[^ \t]+$/) {
      failure(sprintf("line %d of %s is not one cell name: \"%s\"", FNR, FILENAME, $0))
      next
    }
    hold[$0] = 1
    listed_by[stage]++
    next
  }

  {
    statement = $0
    gsub(/\/\/[^\n]*/, "", statement)
    gsub(/[ \t\r\n]+/, " ", statement)
    sub(/^ /, "", statement)
    sub(/ $/, "", statement)
    if (statement == "") next
    if (ended) {
      failure("text after endmodule in " netlist ": " substr(statement, 1, 80))
      next
    }
    if (statement == "endmodule") {
      ended = 1
      next
    }
    if (statement ~ /^module /) {
      modules++
      next
    }
    if (statement ~ /^(input|output|inout|wire|assign) /) next
    if (statement !~ /^[A-Za-z_][A-Za-z0-9_$]* (\\[^ ]+|[A-Za-z_][A-Za-z0-9_$]*) ?\(/) {
      failure("unparsed statement in " netlist ": " substr(statement, 1, 80))
      next
    }
    split(statement, words, " ")
    master = words[1]
    name = words[2]
    sub(/^\\/, "", name)
    if (master !~ /_ASAP7_75t_(R|L|SL)$/) next
    if (master ~ /^(TAPCELL|FILLER|DECAP)/) next
    if (!(master in area)) {
      failure("no LEF size for " master)
      next
    }
    cells += area[master]
    count++
    if (name in hold) {
      held += area[master]
      found++
    } else if (name ~ /^hold/) {
      unlisted++
      if (unlisted <= 5) examples = examples " " name
    }
    if (name ~ /^hold/) named++
  }

  END {
    listed = 0
    for (name in hold) listed++
    stage_count = split(stages, order, " ")
    figures = ""
    for (i = 1; i <= stage_count; i++) {
      figures = figures (i > 1 ? ", " : "") order[i] " " listed_by[order[i]] + 0
    }
    if (modules != 1) failure(sprintf("%d modules in %s, one expected", modules, netlist))
    if (!ended) failure("no endmodule in " netlist)
    if (count == 0) failure("no standard cells in " netlist)
    if (listed > 0 && found == 0) failure(sprintf("none of the %d listed cells is in %s", listed, netlist))
    if (unlisted > 0) {
      failure(sprintf("cells named hold* that no list names: %d of %d in %s (%s), so a hold repair went unrecorded",
        unlisted, named, netlist, substr(examples, 2) (unlisted > 5 ? " ..." : "")))
    }
    if (count == 0) exit 1
    share = 100 * held / cells
    summary = sprintf("%d hold cells present of %d listed (%s), %.2f um2 of %.2f um2 in %d cells, %.2f%%, limit %d%%",
      found, listed, figures, held, cells, count, share, limit)
    if (share >= limit) failure(summary)
    if (failed) exit 1
    printf "PASS hold_area %s: %s; %d cells named hold*, all listed, in %s\n", level, summary, named, netlist
  }' $lefs "${lists[@]}" RS=';' "$netlist"
