# Cell counts of a synthesis report (synth_cells.txt), by kind and threshold voltage

$3 ~ /_ASAP7_75t_/ {
  count = $1
  cells += count
  if ($3 ~ /_SL$/) {
    slvt += count
  } else if ($3 ~ /_L$/) {
    lvt += count
  }
  if ($3 ~ /^(DFF|SDF)/) {
    flops += count
  } else if ($3 ~ /^ICG/) {
    clock_gates += count
  } else if ($3 ~ /^(BUF|HB)/) {
    buffers += count
  }
}

$3 ~ /^fakeram/ {
  macros += $1
}

END {
  if (cells == 0) {
    print "cell_summary: no cells in the report" > "/dev/stderr"
    exit 1
  }
  printf "cells                   %7d\n", cells
  printf "flops                   %7d\n", flops
  printf "clock gates             %7d\n", clock_gates
  printf "cells less flops, gates %7d\n", cells - flops - clock_gates
  printf "buffers                 %7d\n", buffers
  printf "SRAM macros             %7d\n", macros
  printf "LVT                     %6.1f%%\n", 100 * lvt / cells
  printf "SLVT                    %6.1f%%\n", 100 * slvt / cells
}
