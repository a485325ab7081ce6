#!/usr/bin/env bash
# unit testbench of the boundary queues and the stitch engine
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/boundary/unit
kit_model=${PDK_ROOT:-/nonexistent}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
runs=(
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=random +seed=3"
  "+test=dense +seed=4"
  "+test=packer_stall +seed=7"
  "+test=full_side +seed=5"
  "+test=slow_region +seed=6"
  "+test=run_ahead"
  "+test=tie"
  "+test=first_entry"
)

for tool in verilator make; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
if [ ! -f "$kit_model" ]; then
  echo "FAIL: SRAM model $kit_model not found"
  exit 1
fi

# run-time copy of the kit model that does not print every access
mkdir -p "$build"
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$kit_model" > "$build/sram_256x32.v"
if ! grep -q "parameter VERBOSE = 0 ;" "$build/sram_256x32.v"; then
  echo "FAIL: could not quiet the SRAM model"
  exit 1
fi

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2 \
    --top-module hcl_boundary_tb -Mdir "$build/obj" -o hcl_boundary_tb \
    "$root/tests/unit/hcl_boundary_tb.sv" "$root/rtl/hcl_queue.sv" "$root/rtl/hcl_stitch.sv" \
    "$root/rtl/hcl_sram_256x32.sv" "$build/sram_256x32.v" > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "FAIL: testbench build"
  exit 1
fi

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$build/$name.log"
  ( cd "$root" && timeout 300 "$build/obj/hcl_boundary_tb" $run +verilator+quiet ) > "$log" 2>&1
  status=$?
  summary=$(grep " frames, " "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$(grep "^BENCH" "$log" | tail -n 1)" = "BENCH PASS" ] \
      && ! grep -q "BENCH FAIL\|WARNING: Writing and reading" "$log"; then
    echo "pass $name: $summary"
  else
    echo "FAIL $name (exit status $status), see $log"
    grep "BENCH FAIL\|WARNING" "$log" | head -n 5
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "FAIL: boundary unit testbench"
  exit 1
fi
echo "PASS: boundary unit testbench"
