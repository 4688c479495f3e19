#!/bin/sh
# Holds a placed level to its floorplan and scan targets: LEVEL and BUILD_DIR name it
set -e
cd "$(dirname "$0")/.."
if [ -n "${PNR_CPUS:-}" ]; then
  exec taskset -c "$PNR_CPUS" openroad -no_splash -exit scripts/check_floorplan.tcl
fi
exec openroad -no_splash -exit scripts/check_floorplan.tcl
