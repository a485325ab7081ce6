#!/bin/bash
# usage: check_views.sh HANDOFF_DIR SIGNOFF_DIR [OUTDIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
handoff=${1:?usage: check_views.sh HANDOFF_DIR SIGNOFF_DIR [OUTDIR]}
signoff=${2:?usage: check_views.sh HANDOFF_DIR SIGNOFF_DIR [OUTDIR]}
out=${3:-$root/build/check_views}
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"
modes="func shift capture"

fail() {
  echo "FAIL  check_views: $*"
  exit 1
}

# every view must be there
for tool in openroad sta python3 sha256sum; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
views="lavalier_hcl.gds lavalier_hcl.lef lavalier_hcl.v lavalier_hcl_logic.v lavalier_hcl_pulse_test.txt"
for corner in $corners; do
  views="$views lavalier_hcl_$corner.lib lavalier_hcl_$corner.spef"
  [ -s "$signoff/timing/func/$corner/sta.tsv" ] || fail "no sign-off figures $signoff/timing/func/$corner/sta.tsv"
done
for mode in $modes; do
  views="$views lavalier_hcl_$mode.sdc"
done
for view in $views; do
  [ -s "$handoff/$view" ] || fail "missing view $handoff/$view"
  [ -r "$handoff/$view" ] || fail "cannot read $handoff/$view"
done
rm -rf "$out" && mkdir -p "$out" || fail "cannot write $out"
handoff=$(cd "$handoff" && pwd)
signoff=$(cd "$signoff" && pwd)
out=$(cd "$out" && pwd)

# one run of a tool (openroad or sta) on one part of the Tcl script
run_part() {
  local log=$out/$1.log tool=$2
  shift 2
  CHECK_HANDOFF=$handoff CHECK_SIGNOFF=$signoff CHECK_OUT=$out CHECK_ARGS="$*" \
    timeout 3600 $tool -no_init -no_splash -exit -threads 1 "$root/scripts/check_views.tcl" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || grep -q -E '^\[ERROR|^Error' "$log"; then
    grep -E '^\[ERROR|^Error' "$log" | head -3
    echo "FAIL  check_views: $* stopped with $status, see $log"
    return 1
  fi
}

failed=0

# abstract, timing models and netlists
run_part models openroad models || failed=1
run_part netlist_final sta netlist lavalier_hcl $(for corner in $corners; do echo lavalier_hcl_$corner.spef; done) || failed=1
run_part netlist_logic sta netlist lavalier_hcl_logic || failed=1

# the logic netlist is the final one without its fillers and taps
read -r final_cells final_fill < <(awk '/^netlist lavalier_hcl:/ {print $3, $5}' "$out/netlist_final.log")
read -r logic_cells logic_fill < <(awk '/^netlist lavalier_hcl_logic:/ {print $3, $5}' "$out/netlist_logic.log")
if [ -z "${final_cells:-}" ] || [ -z "${logic_cells:-}" ]; then
  echo "FAIL  netlists: no instance count"
  failed=1
elif [ "$logic_fill" -ne 0 ] || [ $((final_cells - final_fill)) -ne "$logic_cells" ]; then
  echo "FAIL  netlists: $final_cells instances with $final_fill fillers and taps, against $logic_cells and $logic_fill"
  failed=1
else
  echo "PASS  netlists: $final_cells instances, $logic_cells without the $final_fill fillers and taps"
fi

# parasitics on the final netlist, the same nets at every corner
grep '^spef ' "$out/netlist_final.log"
if [ "$(grep '^spef ' "$out/netlist_final.log" | awk '{print $3}' | sort -u | wc -l)" -ne 1 ] \
   || [ "$(grep -c '^spef ' "$out/netlist_final.log")" -ne 3 ]; then
  echo "FAIL  spef: the three corners do not annotate the same drivers"
  failed=1
fi

# the same port bits and directions in every view
reference=$out/ports_lavalier_hcl.txt
for view in ports_lavalier_hcl_logic ports_lef $(for corner in $corners; do echo ports_lib_$corner; done); do
  if [ ! -s "$out/$view.txt" ]; then
    echo "FAIL  ports: no list $view"
    failed=1
  elif ! diff -q "$reference" "$out/$view.txt" >/dev/null; then
    echo "FAIL  ports: $view differs from the netlist"
    diff "$reference" "$out/$view.txt" | grep '^[<>]' | head -5 | sed 's/^/      /'
    failed=1
  else
    echo "PASS  ports: $view, $(grep -c . "$out/$view.txt") bits as in the netlist"
  fi
done
supplies=$(paste -sd ' ' "$out/supplies_lef.txt" 2>/dev/null)
for corner in $corners; do
  if ! diff -q "$out/supplies_lef.txt" "$out/supplies_lib_$corner.txt" >/dev/null 2>&1; then
    echo "FAIL  supplies: the Liberty of $corner has $(paste -sd ' ' "$out/supplies_lib_$corner.txt" 2>/dev/null), the LEF $supplies"
    supplies=""
    failed=1
  fi
done
[ -n "$supplies" ] && echo "PASS  supplies: $supplies in the LEF and every Liberty"
awk '{print $2, $3}' "$out/pins_lef.txt" 2>/dev/null | sort | uniq -c | sed 's/^ */pins: /'
if [ ! -s "$out/pins_lef.txt" ] || grep -q ' inside$' "$out/pins_lef.txt"; then
  echo "FAIL  pins: signal pins off the outline, or none"
  failed=1
fi
sed "s/^/lef: /" "$out/outline_lef.txt" 2>/dev/null

# constraints on the timing models
for mode in $modes; do
  for corner in $corners; do
    run_part "timing_${mode}_$corner" sta timing "$mode" "$corner" || failed=1
    grep -E '^(PASS|FAIL) ' "$out/timing_${mode}_$corner.log"
    grep -q "^DONE  timing $mode $corner 0$" "$out/timing_${mode}_$corner.log" || failed=1
  done
done

# stream
python3 - "$handoff/lavalier_hcl.gds" "$out/outline_lef.txt" <<'EOF' || failed=1
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
tops = [cell.name for cell in layout.top_cells()]
size = open(sys.argv[2]).readline().split()[1:3]
box = layout.top_cell().dbbox()
print(f"gds: top cells {' '.join(tops)}, {box.width():.2f} x {box.height():.2f} um from ({box.left:.2f}, {box.bottom:.2f})")
if tops != ["lavalier_hcl"]:
    print("FAIL  gds: the top cell is not lavalier_hcl alone")
    sys.exit(1)
if abs(box.width() - float(size[0])) > 0.005 or abs(box.height() - float(size[1])) > 0.005:
    print(f"FAIL  gds: the outline differs from the LEF's {size[0]} x {size[1]}")
    sys.exit(1)
print("PASS  gds: lavalier_hcl, outline as in the LEF")
EOF

# pulse test of this netlist
pulse=$handoff/lavalier_hcl_pulse_test.txt
netlist_hash=$(sha256sum "$handoff/lavalier_hcl.v" | cut -c1-16)
if ! grep -q "sha256 $netlist_hash" "$pulse"; then
  echo "FAIL  pulse test: its netlist is not the hand-off netlist ($netlist_hash)"
  failed=1
elif ! grep -q '^Result: PASS' "$pulse"; then
  echo "FAIL  pulse test: $(grep '^Result' "$pulse")"
  failed=1
else
  echo "PASS  pulse test: Result: PASS on netlist $netlist_hash"
fi

if [ $failed -ne 0 ]; then
  echo "FAIL  check_views ($out)"
  exit 1
fi
echo "PASS  check_views ($out)"
