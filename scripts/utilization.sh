#!/bin/bash
# usage: utilization.sh DATABASE
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:?usage: utilization.sh DATABASE}
if [ ! -f "$database" ]; then
  echo "FAIL  utilization: no database $database"
  exit 1
fi
if ! command -v openroad >/dev/null; then
  echo "FAIL  utilization: openroad not found"
  exit 1
fi

# a run that stops before its last line fails, whatever its exit code
output=$(MEASURE_ODB=$database timeout 900 openroad -no_init -no_splash -exit -threads 1 "$root/scripts/utilization.tcl" 2>&1)
status=$?
echo "$output" | grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^license'
if [ $status -ne 0 ] || ! grep -q '^DONE  utilization$' <<<"$output"; then
  echo "FAIL  utilization: openroad stopped (exit $status)"
  exit 1
fi
