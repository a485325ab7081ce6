#!/bin/bash
# Builds and runs the builder's unit testbench for a few sizes and regions.
# usage: tests/unit/run_builder.sh [seed] [frames]
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/builder/unit
seed=${1:-1}
frames=${2:-300}
mkdir -p "$build"
status=0
index=0
for config in "3 8" "0 6" "7 12" "5 8"; do
  index=$((index + 1))
  set -- $config
  name=r$1_e$2
  rm -rf "$build/$name"
  if ! timeout 600 verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
      -GREGION=$1 -GOPEN_ENTRIES=$2 --top-module hcl_builder_tb -Mdir "$build/$name" -o sim \
      "$root"/rtl/hcl_builder.sv "$root"/rtl/hcl_builder_entry.sv "$root"/rtl/hcl_builder_ghost.sv \
      "$root"/rtl/hcl_builder_runs.sv "$root"/tests/unit/hcl_builder_tb.sv > "$build/$name.build.log" 2>&1; then
    echo "$name: build failed, see $build/$name.build.log"
    status=1
    continue
  fi
  log=$build/$name.log
  if ! timeout 600 "$build/$name/sim" +seed=$((seed + index - 1)) +frames=$frames > "$log" 2>&1; then
    echo "$name: simulation failed or timed out"
    status=1
  fi
  if [ "$(grep -c 'BENCH PASS' "$log")" != 1 ] || grep -q -e 'BENCH FAIL' -e 'ERROR' -e 'Assertion failed' "$log"; then
    echo "$name: FAIL"
    grep -m 10 -e ERROR -e 'Assertion' "$log" || true
    status=1
  else
    echo "$name: pass, $(grep FIGURE "$log" | sed 's/FIGURE //' | tr '\n' ' ')"
  fi
done
exit $status
