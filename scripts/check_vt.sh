#!/usr/bin/env bash
# SLVT share of a netlist's cells against the specification's 25%
# scripts/check_vt.sh NETLIST [LIMIT_PERCENT]
set -euo pipefail

netlist=$1
limit=${2:-25}
if [[ ! -s $netlist ]]; then
  echo "check_vt: no netlist $netlist" >&2
  exit 1
fi

# Taps, fill and decap carry no logic and are left out of the count
awk -v limit="$limit" -v netlist="$netlist" '
  $1 ~ /_ASAP7_75t_(R|L|SL)$/ && $1 !~ /^(TAPCELL|FILLER|DECAP)/ {
    cells++
    if ($1 ~ /_SL$/) slvt++
  }
  END {
    if (cells == 0) {
      print "check_vt: no kit cells in " netlist > "/dev/stderr"
      exit 1
    }
    share = 100 * slvt / cells
    printf "check_vt: %s has %d cells, %d SLVT (%.1f%%, limit %s%%)\n", netlist, cells, slvt, share, limit
    if (share > limit) exit 1
  }' "$netlist"
