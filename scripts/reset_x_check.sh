#!/usr/bin/env bash
# four-state simulation of the whole block: no control output may be X or Z
# once the resets have been applied at their minimum length
# usage: scripts/reset_x_check.sh [rtl folder]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
build=${BUILD_DIR:-$root/build/control}/reset_x_check
mkdir -p "$build"
cd "$root"

command -v iverilog >/dev/null || { echo "FAIL: iverilog not found"; exit 1; }
command -v vvp >/dev/null || { echo "FAIL: vvp not found"; exit 1; }
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
            "$macros/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$macros/sky130_sram_2kbyte_1rw1r_32x512_8.v"; do
  [ -f "$file" ] || { echo "FAIL: missing $file"; exit 1; }
done

# run-time copies of the macro models that do not print every access, with
# the memory declared ahead of its first use, as icarus requires
for macro in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
      -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
      -e '/parameter T_HOLD/a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
      "$macros/$macro.v" > "$build/$macro.v"
  grep -q 'parameter VERBOSE = 0' "$build/$macro.v" || { echo "FAIL: could not quieten $macro"; exit 1; }
  [ "$(grep -c 'mem \[0:RAM_DEPTH-1\]' "$build/$macro.v")" -eq 1 ] || { echo "FAIL: could not move the memory of $macro"; exit 1; }
done

# icarus cannot parse concurrent assertions, so it simulates copies without them
rm -rf "$build/rtl"
mkdir -p "$build/rtl"
python3 - "$rtl" "$build/rtl" <<'STRIP'
import pathlib, re, sys
statement = re.compile(r"(\w+\s*:\s*)?\b(assert|assume|cover)\s+property\b[^;]*;")
sources = sorted(pathlib.Path(sys.argv[1]).glob("*.sv"))
if not sources:
    sys.exit("no sources in " + sys.argv[1])
for source in sources:
    pathlib.Path(sys.argv[2], source.name).write_text(statement.sub("", source.read_text()))
STRIP

if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -o "$build/sim.vvp" \
       tests/reset_x_check_tb.v "$build/rtl"/*.sv \
       "$build/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$build/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
       "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$build/compile.log" 2>&1; then
  grep -v -i 'warning' "$build/compile.log" | head -20
  echo "FAIL: compile"
  exit 1
fi

status=0
timeout 600 vvp -n "$build/sim.vvp" > "$build/sim.log" 2>&1 || status=$?
grep -E '^X on|^RESET_X_CHECK' "$build/sim.log" | head -20 || true
if [ "$status" -ne 0 ]; then
  echo "FAIL: simulation exited with $status"
  exit 1
fi
if grep -q '^X on' "$build/sim.log" || ! grep -q '^RESET_X_CHECK PASS' "$build/sim.log"; then
  echo "FAIL: reset_x_check"
  exit 1
fi
echo "PASS: reset_x_check"
