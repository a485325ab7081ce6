#!/usr/bin/env bash
# usage: scripts/scan_shift_sim.sh NETLIST [OUTDIR]
# SCAN_SHIFT_TIMEOUT limits the simulation (seconds)
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "FAIL: $*"
  echo "SCAN_SHIFT FAIL"
  exit 1
}

[ $# -ge 1 ] && [ $# -le 2 ] || fail "usage: scripts/scan_shift_sim.sh NETLIST [OUTDIR]"
netlist=$1
out=${2:-$root/build/gatesim/scan_shift}
[ -s "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$out" || fail "cannot make $out"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")

for tool in python3 iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
cells=${PDK_ROOT:-/nonexistent}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$root/tests/scan/scan_shift_tb.v" \
            "$root/tests/scan/sram_stubs.v" "$root/scripts/gate_netlist.py"; do
  [ -f "$file" ] || fail "missing $file"
done

# chains from the netlist
# The simulation copy holds only the cells that can reach a chain in shift.
# The data pins D and DE of the scan flip-flops are left open, so they stay
# X and the shift is checked for any functional state. SCAN_SHIFT_WHOLE=1
# simulates the whole netlist instead, which is slower.
whole=""
[ "${SCAN_SHIFT_WHOLE:-0}" = 1 ] && whole=--whole
rm -rf "$out/trace"
status=0
timeout 600 python3 "$root/scripts/gate_netlist.py" chains $whole "$netlist" "$out/trace" \
  "$cells/sky130_fd_sc_hd.v" "$root/tests/scan/sram_stubs.v" > "$out/trace.log" 2>&1 || status=$?
grep -E '^(trace|FAIL)' "$out/trace.log"
[ "$status" -eq 0 ] || fail "netlist trace exited with $status"
[ -s "$out/trace/plusargs" ] && [ -s "$out/trace/netlist.v" ] || fail "the trace wrote no chains"

status=0
timeout 600 iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$out/shift.vvp" \
  "$root/tests/scan/scan_shift_tb.v" "$out/trace/netlist.v" "$out/trace/physical_cells.v" \
  "$root/tests/scan/sram_stubs.v" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  > "$out/compile.log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  grep -v -i 'warning' "$out/compile.log" | head -20
  fail "compile exited with $status"
fi

status=0
start=$(date +%s)
timeout "${SCAN_SHIFT_TIMEOUT:-1200}" vvp -n "$out/shift.vvp" $(cat "$out/trace/plusargs") > "$out/sim.log" 2>&1 || status=$?
echo "simulation: $(( $(date +%s) - start )) s in Icarus, unit delay"
grep -E '^FAIL' "$out/sim.log"
[ "$status" -ne 124 ] || fail "simulation timed out"
[ "$status" -eq 0 ] || fail "simulation exited with $status"

# each chain must have its traced length, be compared over every cycle
# after its length, and match with no X
awk -v traced="$out/trace/chains.txt" '
  BEGIN {
    while ((getline line < traced) > 0) {
      split(line, field, " ")
      if (field[1] ~ /^[0-7]$/) length_of[field[1]] = field[2]
    }
    failed = 0
  }
  /^SCAN_SHIFT_DONE/ { cycles = $3; done = 1 }
  /^CHAIN / {
    chain = $2
    count++
    seen[chain] = 1
    report[chain] = sprintf("chain %d: length %d, bits compared %d, mismatches %d, unknown %d", chain, $4, $8, $10, $12)
    if ($14 >= 0) report[chain] = report[chain] sprintf(", first mismatch at cycle %d", $14)
    bad[chain] = ($10 != 0 || $12 != 0 || $8 < 1 || !(chain in length_of) || $4 != length_of[chain])
    compared[chain] = $8
    length_seen[chain] = $4
  }
  END {
    if (!done) { print "FAIL: the simulation did not finish"; failed = 1 }
    if (count != 8) { print "FAIL: " count + 0 " chain results, expected 8"; failed = 1 }
    shortest = -1
    for (chain = 0; chain < 8; chain++) {
      if (!(chain in seen)) continue
      if (compared[chain] != cycles + 1 - length_seen[chain]) bad[chain] = 1
      print report[chain] (bad[chain] ? "  FAIL" : "")
      if (bad[chain]) failed = 1
      if (shortest < 0 || length_seen[chain] < shortest) shortest = length_seen[chain]
      if (length_seen[chain] > longest) longest = length_seen[chain]
    }
    if (shortest > 0) printf "lengths %d to %d, %.1f%% apart\n", shortest, longest, 100 * (longest - shortest) / shortest
    exit failed
  }' "$out/sim.log"
[ $? -eq 0 ] || fail "a chain did not shift its pattern"
echo "SCAN_SHIFT PASS"
