#!/usr/bin/env bash
# usage: scripts/pulse_test.sh NETLIST [SDF_DIR] [OUTDIR]
# SDF_DIR holds ss_100C_1v60.sdf and ff_n40C_1v95.sdf from scripts/pulse_sdf.sh;
# without it, or with "none", the test runs on unit delays. PULSE_TEST_TIMEOUT
# limits each simulation (seconds).
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
tolerance=0.05
corners="ss_100C_1v60 ff_n40C_1v95"

fail() {
  echo "FAIL: $*"
  if [ -n "${result:-}" ]; then
    { echo "FAIL: $*"; echo; echo "Result: FAIL"; } >> "$result"
  fi
  echo "PULSE_TEST FAIL"
  exit 1
}

[ $# -ge 1 ] && [ $# -le 3 ] || fail "usage: scripts/pulse_test.sh NETLIST [SDF_DIR] [OUTDIR]"
netlist=$1
sdf_dir=${2:-none}
out=${3:-$root/build/gatesim/pulse}
mkdir -p "$out" || fail "cannot make $out"
result=$out/pulse_test.txt
rm -f "$result"
[ -s "$netlist" ] || fail "no netlist $netlist"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")

for tool in python3 iverilog vvp timeout sha256sum; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
cells=${PDK_ROOT:-/nonexistent}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$root/tests/scan/pulse_tb.v" \
            "$root/tests/scan/sram_stubs.v" "$root/scripts/gate_netlist.py" "$root/scripts/pulse_check.py"; do
  [ -f "$file" ] || fail "missing $file"
done
if [ "$sdf_dir" = none ]; then
  runs=unit
else
  runs=$corners
  for corner in $corners; do
    [ -s "$sdf_dir/$corner.sdf" ] || fail "no $sdf_dir/$corner.sdf"
  done
fi

{
  echo "Gate-level pulse test of the clock controllers u_occ_core and u_occ_link"
  echo
  echo "Netlist: $netlist"
  echo "  sha256 $(sha256sum "$netlist" | cut -c1-16), written $(date -u -r "$netlist" '+%Y-%m-%d %H:%M UTC')"
  echo "Simulator: $(iverilog -V 2>/dev/null | head -1 | sed 's/ (.*//'), the PDK's cell models"
} > "$result"

# controller outputs and clock pins after each tree
status=0
timeout 600 python3 "$root/scripts/gate_netlist.py" clocks "$netlist" "$out/trace" \
  "$cells/sky130_fd_sc_hd.v" "$root/tests/scan/sram_stubs.v" > "$out/trace.log" 2>&1 || status=$?
grep -E '^(trace|FAIL)' "$out/trace.log"
[ "$status" -eq 0 ] || fail "netlist trace exited with $status"
[ -s "$out/trace/probes.vh" ] || fail "the trace found no probes"

if [ "$runs" = unit ]; then
  defines="-DFUNCTIONAL -DUNIT_DELAY=#1"
  models=$cells/sky130_fd_sc_hd.v
  {
    echo "Delays: not annotated. The cells' functional models run with a unit delay (1 ns)"
    echo "  in each flip-flop and latch and none in the gates and buffers."
  } >> "$result"
else
  # The timing models are read from a copy: the bleeder cell's specify block
  # names a pin that the cell does not have, which Icarus rejects.
  defines="-gspecify -ginterconnect"
  models=$out/sky130_fd_sc_hd_timing.v
  sed '/(SHORT => VPWR)/d' "$cells/sky130_fd_sc_hd.v" > "$models" || fail "cannot copy the cell models"
  echo "Delays: SDF of each corner, cell arcs and interconnect, from $sdf_dir" >> "$result"
  cat "$sdf_dir"/*.source 2>/dev/null | sed 's/^/  /' >> "$result"
  for corner in $corners; do
    pick=max
    [ "$corner" = ff_n40C_1v95 ] && pick=min
    status=0
    timeout 900 python3 "$root/scripts/gate_netlist.py" sdf "$sdf_dir/$corner.sdf" "$out/trace/instances.txt" \
      "$out/$corner.sdf" "$pick" > "$out/$corner.sdf.log" 2>&1 || status=$?
    sed "s/^sdf:/sdf $corner:/" "$out/$corner.sdf.log"
    [ "$status" -eq 0 ] || fail "SDF of $corner could not be converted"
    echo "  $corner: the $pick of each delay, $(grep -E 'cell arcs|^sdf: [0-9]+ interconnects$' "$out/$corner.sdf.log" \
      | sed 's/^sdf: //' | paste -sd ',' | sed 's/,/, /')" >> "$result"
  done
fi
echo "Cells: the $(grep -c ' 1$' "$out/trace/instances.txt") cells in the fan-in of the probed pins, of $(grep -c . "$out/trace/instances.txt") in the netlist." >> "$result"
if [ "$runs" != unit ]; then
  echo "  Their delays come from the SDF of the whole block, so the other cells are not needed." >> "$result"
fi

status=0
timeout 900 iverilog -g2012 $defines -s pulse_tb -I "$out/trace" -o "$out/pulse.vvp" \
  "$root/tests/scan/pulse_tb.v" "$out/trace/netlist.v" "$root/tests/scan/sram_stubs.v" \
  "$cells/primitives.v" "$models" > "$out/compile.log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  grep -v -i 'warning' "$out/compile.log" | head -20
  fail "compile exited with $status"
fi

# one simulation a corner, side by side
for run in $runs; do
  arguments=""
  [ "$run" = unit ] || arguments="+sdf=$out/$run.sdf"
  ( status=0
    timeout "${PULSE_TEST_TIMEOUT:-1200}" vvp -n "$out/pulse.vvp" $arguments > "$out/$run.log" 2>&1 || status=$?
    echo "$status" > "$out/$run.status" ) &
done
wait

{
  echo
  echo "Each run starts in func mode (test_mode low) and measures the free-running high"
  echo "and low times at every probe. It then sets test_mode, and for capture_domain 0"
  echo "(clk_core) and then 1 (clk_link) shifts 4 scan_clk cycles with scan_en high, stops"
  echo "scan_clk low and drops scan_en at 10 offsets after a rising edge of the selected"
  echo "clock (0, 0.1 ns, T/8 to 7T/8, T - 0.1 ns), 20 triggers in a row. Both functional"
  echo "clocks run throughout (clk_core 12 ns, clk_link 10 ns, 2.3 ns later). Each window"
  echo "lasts 110 ns, after which scan_en rises again."
  echo
  echo "Probes: the X pin of each controller's clock mux, its gate's GCLK, and the clock"
  echo "pins of the shallowest, a middle and the deepest scan flip-flop of its tree:"
  sed 's/^/  /' "$out/trace/probes.txt"
  echo
  echo "Pass: per trigger exactly 2 pulses at every probe of the selected controller and"
  echo "none at the other's, each within $tolerance ns of the free-running high time at"
  echo "that probe; in each shift 4 pulses at every mux and sink and none at the gates;"
  echo "in test mode no high pulse or low gap at any probe shorter than the free-running"
  echo "one less $tolerance ns; no X after the first 760 ns. Columns: pulses"
  echo "at each probe, high widths and low gap in ns, first pulse at the mux in clock"
  echo "periods after the scan_en fall, and the delay in ns from the clock pin's edge to"
  echo "the pulse at the mux and at the slowest sink."
} >> "$result"

failed=0
for run in $runs; do
  status=$(cat "$out/$run.status" 2>/dev/null || echo missing)
  echo >> "$result"
  case $run in
    unit) echo "Run: unit delay" >> "$result" ;;
    *) echo "Run: $run" >> "$result" ;;
  esac
  if [ "$status" = 124 ]; then
    echo "FAIL: simulation timed out" | tee -a "$result"
    failed=1
    continue
  fi
  if [ "$status" != 0 ]; then
    echo "FAIL: simulation exited with $status" | tee -a "$result"
    failed=1
    continue
  fi
  errors=$(grep -c -E 'SDF ERROR|^ERROR' "$out/$run.log")
  if [ "$errors" -ne 0 ]; then
    grep -m 5 -E 'SDF ERROR|^ERROR' "$out/$run.log"
    echo "FAIL: $errors SDF errors" | tee -a "$result"
    failed=1
    continue
  fi
  kind=sdf
  [ "$run" = unit ] && kind=unit
  python3 "$root/scripts/pulse_check.py" "$out/$run.log" "$out/trace/probes.txt" "$tolerance" "$kind" \
    > "$out/$run.check" 2>&1 || failed=1
  cat "$out/$run.check" >> "$result"
  grep '^FAIL' "$out/$run.check" | sed "s/^FAIL: /FAIL: $run: /"
  grep -q '^clk_' "$out/$run.check" || failed=1
done

if [ "$failed" -ne 0 ]; then
  { echo; echo "Result: FAIL"; } >> "$result"
  echo "result in $result"
  echo "PULSE_TEST FAIL"
  exit 1
fi
{ echo; echo "Result: PASS"; } >> "$result"
echo "result in $result"
echo "PULSE_TEST PASS"
