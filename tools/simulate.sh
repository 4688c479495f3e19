#!/bin/sh
# Four-state simulation with poppy: tools/simulate.sh FILELIST TOP [OPTIONS...]
# Netlists run without their specify blocks, from X. The exit status is 1 on $error.
set -e
files=$1
top=$2
shift 2
exec taskset -c "${SIM_CPUS:-12-13}" poppy sim -nospecify --threads 2 --build-threads 2 \
  -f "$files" --top "$top" "$@"
