#!/bin/bash
# usage: scan_chains.sh DATABASE
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:?usage: scan_chains.sh DATABASE}
if [ ! -f "$database" ]; then
  echo "FAIL  scan_chains: no database $database"
  exit 1
fi
if ! command -v openroad >/dev/null; then
  echo "FAIL  scan_chains: openroad not found"
  exit 1
fi

output=$(MEASURE_ODB=$database timeout 900 openroad -no_init -no_splash -exit -threads 1 "$root/scripts/scan_chains.tcl" 2>&1)
status=$?
echo "$output" | grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^license'
if [ $status -ne 0 ] || ! grep -q '^PASS  scan_chains$' <<<"$output"; then
  grep -q '^FAIL  scan_chains' <<<"$output" || echo "FAIL  scan_chains: openroad stopped (exit $status)"
  exit 1
fi
