#!/usr/bin/env bash
# clock controller pulse testbench on the kit's cell models (Icarus)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/control}/unit
mkdir -p "$build"
cd "$root"

command -v iverilog >/dev/null || { echo "FAIL: iverilog not found"; exit 1; }
command -v vvp >/dev/null || { echo "FAIL: vvp not found"; exit 1; }
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
[ -f "$cells/sky130_fd_sc_hd.v" ] || { echo "FAIL: no cell models in $cells"; exit 1; }

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -o "$build/occ.vvp" \
  tests/unit/occ_tb.sv \
  rtl/hcl_occ.sv rtl/hcl_sync.sv rtl/hcl_clock_gate.sv rtl/hcl_clock_mux.sv \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"

status=0
timeout 300 vvp -n "$build/occ.vvp" > "$build/occ.log" 2>&1 || status=$?
grep -E '^FAIL|passed, .* failed' "$build/occ.log" | head -20 || true
if [ "$status" -ne 0 ]; then
  echo "FAIL: simulation exited with $status"
  exit 1
fi
if grep -q '^FAIL' "$build/occ.log" || [ "$(tail -n 2 "$build/occ.log" | grep -c '^BENCH PASS$')" -ne 1 ]; then
  echo "FAIL: occ_tb"
  exit 1
fi
echo "PASS: occ_tb"
