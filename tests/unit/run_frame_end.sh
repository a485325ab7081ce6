#!/bin/bash
# usage: tests/unit/run_frame_end.sh [+timeout=cycles]
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/builder/frame_end}
mkdir -p "$build"
rm -rf "$build/obj"

if ! timeout 600 verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
    -GREGION=3 -GOPEN_ENTRIES=8 --top-module hcl_builder_frame_end_tb -Mdir "$build/obj" -o sim \
    "$root"/rtl/hcl_builder.sv "$root"/rtl/hcl_builder_entry.sv "$root"/rtl/hcl_builder_ghost.sv \
    "$root"/rtl/hcl_builder_runs.sv "$root"/tests/unit/hcl_builder_frame_end_tb.sv > "$build/build.log" 2>&1; then
  echo "build failed, see $build/build.log"
  echo "BENCH FAIL"
  exit 1
fi

log=$build/frame_end.log
status=0
timeout 300 "$build/obj/sim" "$@" > "$log" 2>&1 || status=$?
grep -e FIGURE -e ERROR "$log" || true
if [ "$status" -ne 0 ] || [ "$(grep -c 'BENCH PASS' "$log")" != 1 ] || grep -q -e 'BENCH FAIL' -e 'Assertion failed' "$log"; then
  echo "BENCH FAIL"
  exit 1
fi
echo "BENCH PASS"
