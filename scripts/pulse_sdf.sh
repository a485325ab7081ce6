#!/usr/bin/env bash
# usage: scripts/pulse_sdf.sh ODB PARASITICS_DIR SDF_DIR
# PARASITICS_DIR holds signoff's CORNER.spef; FLOW_BUILD names the flow's
# folder for the srams' Liberty copies
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "FAIL: $*"
  exit 1
}

[ $# -eq 3 ] || fail "usage: scripts/pulse_sdf.sh ODB PARASITICS_DIR SDF_DIR"
database=$1
parasitics=$2
out=$3
macros=${FLOW_BUILD:-$root/build/flow}/macros
command -v openroad >/dev/null || fail "openroad not found"
[ -s "$database" ] || fail "no database $database"
for name in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  [ -s "$macros/${name}_TT_1p8V_25C.lib" ] || fail "no $macros/${name}_TT_1p8V_25C.lib"
done
mkdir -p "$out" || fail "cannot make $out"

# one session a corner, side by side
corners="ss_100C_1v60 ff_n40C_1v95"
for corner in $corners; do
  [ -s "$parasitics/$corner.spef" ] || fail "no $parasitics/$corner.spef"
  rm -f "$out/$corner.sdf"
  ( status=0
    FLOW_ROOT=$root SDF_CORNER=$corner SDF_DB=$database SDF_SPEF=$parasitics/$corner.spef \
      SDF_MACROS=$macros SDF_OUT=$out/$corner.sdf \
      timeout 3600 openroad -no_init -no_splash -exit -threads 1 "$root/scripts/pulse_sdf.tcl" \
      > "$out/$corner.log" 2>&1 || status=$?
    echo "$status" > "$out/$corner.status" ) &
done
wait

# parasitics that do not match the database would give the wrong delays
failed=0
for corner in $corners; do
  status=$(cat "$out/$corner.status" 2>/dev/null || echo missing)
  mismatches=$(grep -c -E 'STA-16(4[0-9]|5[0-9])' "$out/$corner.log")
  if [ "$status" != 0 ] || grep -q -E '^\[ERROR|^Error' "$out/$corner.log" || [ ! -s "$out/$corner.sdf" ]; then
    grep -E '^\[ERROR|^Error' "$out/$corner.log" | head -5
    echo "FAIL: SDF of $corner, openroad exited with $status"
    failed=1
  elif [ "$mismatches" -ne 0 ]; then
    grep -m 5 -E 'STA-16(4[0-9]|5[0-9])' "$out/$corner.log"
    echo "FAIL: $mismatches warnings where $parasitics/$corner.spef does not match the database"
    rm -f "$out/$corner.sdf"
    failed=1
  else
    echo "$corner: written by $(openroad -version 2>/dev/null | head -1) from $database and $parasitics/$corner.spef" \
      > "$out/$corner.source"
    echo "sdf: $out/$corner.sdf"
  fi
done
exit $failed
