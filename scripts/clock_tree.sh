#!/bin/bash
# usage: clock_tree.sh DATABASE SPEF_DIR [OUTDIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:?usage: clock_tree.sh DATABASE SPEF_DIR [OUTDIR]}
spef_dir=${2:?usage: clock_tree.sh DATABASE SPEF_DIR [OUTDIR]}
out=${3:-$root/build/measure/clock_tree}
macros=${FLOW_BUILD:-$root/build/flow}/macros
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"
modes="func shift capture"
jobs=${MEASURE_JOBS:-4}

fail() {
  echo "FAIL  clock_tree: $*"
  exit 1
}

# inputs
command -v openroad >/dev/null || fail "openroad not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$database" ] || fail "no database $database"
for corner in $corners; do
  [ -s "$spef_dir/$corner.spef" ] || fail "no parasitics $spef_dir/$corner.spef"
  [ -f "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib" ] || fail "no Liberty for $corner"
done
for name in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  [ -f "$macros/${name}_TT_1p8V_25C.lib" ] || fail "no sram view $macros/${name}_TT_1p8V_25C.lib"
done
mkdir -p "$out" || fail "cannot write $out"
out=$(cd "$out" && pwd)
database=$(cd "$(dirname "$database")" && pwd)/$(basename "$database")
spef_dir=$(cd "$spef_dir" && pwd)
rm -f "$out/clock_tree.tsv"
for corner in $corners; do
  for mode in $modes; do
    rm -f "$out/${corner}_$mode".{log,tsv,sdc} "$out/slew_${corner}_$mode.txt"
  done
done

# one openroad session for each corner and mode
run() {
  local corner=$1 mode=$2
  MEASURE_CORNER=$corner SIGNOFF_MODE=$mode MEASURE_OUT=$out MEASURE_ODB=$database \
    MEASURE_SPEF=$spef_dir/$corner.spef MEASURE_MACROS=$macros FLOW_ROOT=$root \
    timeout 3600 openroad -no_init -no_splash -exit -threads 1 "$root/scripts/clock_tree.tcl" \
    > "$out/${corner}_$mode.log" 2>&1
  echo "exit $?" >> "$out/${corner}_$mode.log"
}
for corner in $corners; do
  for mode in $modes; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run "$corner" "$mode" &
  done
done
wait

# verdicts of every session
failed=0
for corner in $corners; do
  for mode in $modes; do
    log=$out/${corner}_$mode.log
    grep -E '^(PASS|FAIL|NOTE) |^      over:' "$log"
    if ! grep -q "^DONE  $corner $mode 0$" "$log"; then
      failed=1
      if ! grep -q "^DONE  $corner $mode" "$log"; then
        echo "FAIL  $corner $mode: the session stopped ($(tail -1 "$log")), see $log"
        grep -E '^\[ERROR|^Error' "$log" | head -3
      fi
    fi
  done
done

# table
table=$out/clock_tree.tsv
printf 'clock\tsinks_of\tmode\tcorner\tsinks\tregisters\tsrams\tinsertion_min_ns\tinsertion_max_ns\tskew_registers_ns\tskew_with_srams_ns\tworst_slew_ns\tworst_slew_pin\tlatest_sink\n' > "$table"
for mode in $modes; do
  for corner in $corners; do
    [ -f "$out/${corner}_$mode.tsv" ] && cat "$out/${corner}_$mode.tsv" >> "$table"
  done
done
echo
cut -f1-13 "$table" | column -t
echo
if [ $failed -ne 0 ]; then
  echo "FAIL  clock_tree ($table)"
  exit 1
fi
echo "PASS  clock_tree ($table)"
