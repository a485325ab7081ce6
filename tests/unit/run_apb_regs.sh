#!/usr/bin/env bash
# APB register and handshake testbench (Icarus, four-state)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/control}/unit
mkdir -p "$build"
cd "$root"

command -v iverilog >/dev/null || { echo "FAIL: iverilog not found"; exit 1; }
command -v vvp >/dev/null || { echo "FAIL: vvp not found"; exit 1; }

iverilog -g2012 -o "$build/apb_regs.vvp" \
  tests/unit/apb_regs_tb.sv \
  rtl/hcl_apb_regs.sv rtl/hcl_core_control.sv rtl/hcl_region_counters.sv \
  rtl/hcl_link_counters.sv rtl/hcl_event_counter.sv rtl/hcl_sync.sv rtl/hcl_reset_sync.sv

status=0
timeout 900 vvp -n "$build/apb_regs.vvp" > "$build/apb_regs.log" 2>&1 || status=$?
grep -E '^FAIL|passed, .* failed' "$build/apb_regs.log" | head -20 || true
if [ "$status" -ne 0 ]; then
  echo "FAIL: simulation exited with $status"
  exit 1
fi
if grep -q '^FAIL' "$build/apb_regs.log" || [ "$(tail -n 2 "$build/apb_regs.log" | grep -c '^BENCH PASS$')" -ne 1 ]; then
  echo "FAIL: apb_regs_tb"
  exit 1
fi
echo "PASS: apb_regs_tb"
