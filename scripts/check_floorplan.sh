#!/bin/bash
# usage: check_floorplan.sh DATABASE [legal]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:?usage: check_floorplan.sh DATABASE [legal]}
legal=0
if [ "${2:-}" = legal ]; then
  legal=1
fi
if [ ! -f "$database" ]; then
  echo "check_floorplan: no database $database" >&2
  exit 1
fi
command -v openroad >/dev/null || { echo "check_floorplan: openroad not found" >&2; exit 1; }

# openroad keeps a Tcl error's exit code, and the time limit stops a hung run
FLOW_ROOT=$root FLOW_BUILD=${FLOW_BUILD:-$root/build/flow} FLOW_THREADS=${FLOW_THREADS:-8} CHECK_ODB=$database CHECK_LEGAL=$legal \
  timeout 900 openroad -no_init -no_splash -exit "$root/scripts/check_floorplan.tcl"
