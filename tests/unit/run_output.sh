#!/usr/bin/env bash
# Unit checks of the output path: packer, output buffer and framer.
# Usage: tests/unit/run_output.sh [lint] [sim] [synth] [bad]   (default: lint sim synth)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/output
threads=2
steps=${*:-lint sim synth}
cd "$root"

for tool in verilator iverilog yosys openroad timeout; do
  command -v $tool >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
test -n "${PDK_ROOT:-}" || { echo "FAIL: PDK_ROOT is not set"; exit 1; }

rtl="rtl/hcl_packer.sv rtl/hcl_framer.sv rtl/hcl_sync.sv"
liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_model=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
flow_platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd
test -f "$liberty" || { echo "FAIL: $liberty missing"; exit 1; }
test -f "$sram_model" || { echo "FAIL: $sram_model missing"; exit 1; }
test -f "$flow_platform/setRC.tcl" || { echo "FAIL: $flow_platform/setRC.tcl missing"; exit 1; }
mkdir -p "$build/models"

# quiet copy of the kit's SRAM model
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram_model" > "$build/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
grep -q 'parameter VERBOSE = 0' "$build/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" || { echo "FAIL: model not quietened"; exit 1; }

# rst_n is applied asynchronously to the flip-flops and read synchronously
# by the pointer clears and the checks; hcl_reset_sync makes both safe, so
# that warning on rst_n is the only one allowed
lint() {
  local top=$1
  local log=$build/lint_$top.log
  if ! verilator --lint-only -Wall --top-module "$top" $rtl > "$log" 2>&1; then
    if grep '^%' "$log" | grep -v "SYNCASYNCNET.*'rst_n'" | grep -qv '^%Error: Exiting due to [0-9]* warning(s)$'; then
      cat "$log"
      echo "FAIL: lint $top"
      exit 1
    fi
  fi
  echo "lint $top: clean apart from SYNCASYNCNET on rst_n"
}

build_bench() {
  local folder=$1
  shift
  verilator --binary --timing --assert -j $threads --timescale 1ns/1ps \
    --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --top-module hcl_output_tb -Mdir "$folder" \
    tests/unit/hcl_output_tb.sv "$@" rtl/hcl_reset_sync.sv rtl/hcl_sram_512x32.sv \
    "$build/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" > "$folder.log" 2>&1
}

# one run: name, binary, plusargs; passes on a last line of BENCH PASS
run_one() {
  local binary=$1
  local log=$2
  shift 2
  local seed
  seed=$(sed -n 's/.*+seed=\([0-9]*\).*/\1/p' <<< "$*")
  timeout 300 "$binary" "$@" +verilator+seed+"${seed:-1}" +verilator+rand+reset+2 > "$log" 2>&1 || true
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|ERROR|%Error|WARNING' "$log"; then
    echo "pass"
  else
    echo "fail"
  fi
}
export -f run_one

runs() {
  local ratio
  for ratio in 12000:10000 12000:23000 8000:9100 30000:10000 10000:10010 9000:8000; do
    local core=${ratio%:*}
    local link=${ratio#*:}
    local test
    for test in stream idle lead core_reset link_reset joint_reset; do
      echo "+test=$test +seed=$((core / 1000 + link / 1000)) +core_ps=$core +link_ps=$link"
    done
  done
  echo "+test=throughput +seed=5 +core_ps=12000 +link_ps=10000"
  echo "+test=throughput +seed=6 +core_ps=12000 +link_ps=23000"
  echo "+test=throughput +seed=7 +core_ps=10000 +link_ps=10010"
  echo "+test=stream +seed=11 +cycles=100000"
  echo "+test=joint_reset +seed=12"
  echo "+test=core_reset +seed=13"
  echo "+test=link_reset +seed=14"
}

sim() {
  build_bench "$build/bench" $rtl || { tail -n 30 "$build/bench.log"; echo "FAIL: bench build"; exit 1; }
  mkdir -p "$build/runs"
  rm -f "$build/runs"/*
  runs | while read -r args; do
    local name
    name=$(tr -d '+' <<< "$args" | tr ' =' '_-')
    echo "$name $args"
  done > "$build/runs/list"
  local failures=0
  xargs -P $threads -L 1 bash -c 'echo "$1 $(run_one "$0" "$(dirname "$0")/../runs/$1.log" "${@:2}")"' \
    "$build/bench/Vhcl_output_tb" < "$build/runs/list" > "$build/runs/results"
  while read -r name result; do
    printf '%-60s %s  %s\n' "$name" "$result" "$(grep -h 'FIGURE' "$build/runs/$name.log" | tr '\n' ' ')"
    [ "$result" = pass ] || failures=$((failures + 1))
  done < "$build/runs/results"
  [ "$(wc -l < "$build/runs/results")" -eq "$(wc -l < "$build/runs/list")" ] || { echo "FAIL: runs missing"; exit 1; }
  [ "$failures" -eq 0 ] || { echo "FAIL: $failures runs"; exit 1; }
  echo "sim: $(wc -l < "$build/runs/results") runs passed"
}

# the RTL must also parse for the four-state simulator
icarus() {
  iverilog -g2012 -gno-assertions -o "$build/icarus.vvp" $rtl > "$build/icarus.log" 2>&1 \
    || { cat "$build/icarus.log"; echo "FAIL: iverilog"; exit 1; }
  echo "iverilog: RTL parses"
}

# Yosys maps to the slow corner, then the OpenROAD resizer sizes and buffers
# high-fanout nets as the flow will. There is no placement, so wires and the
# clock tree are left out and the slack is an estimate.
synth() {
  local top=$1
  local period_ps=$2
  local uncertainty=$3
  local period
  period=$(awk "BEGIN {printf \"%.1f\", $period_ps / 1000}")
  local out=$build/synth_$top
  mkdir -p "$out"
  yosys -q -l "$out/yosys.log" -p "
    plugin -i slang
    read_slang --top $top --ignore-assertions $rtl
    synth -top $top -flatten
    dfflibmap -liberty $liberty
    abc -liberty $liberty -D $period_ps -dont_use sky130_fd_sc_hd__lpflow_* -dont_use sky130_fd_sc_hd__probe*
    hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
    opt_clean -purge
    tee -o $out/stat.txt stat -liberty $liberty
    write_verilog -noattr $out/$top.v
  " || { tail -n 20 "$out/yosys.log"; echo "FAIL: yosys $top"; exit 1; }
  cat > "$out/sta.tcl" <<TCL
read_lef $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__max.tlef
read_lef $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_liberty $liberty
read_verilog $out/$top.v
link_design $top
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $uncertainty [get_clocks clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set_load 0.01 [all_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
source $flow_platform/setRC.tcl
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__lpflow_* */sky130_fd_sc_hd__probe*}]
puts "before resizing: worst slack [format %.3f [sta::worst_slack -max]]"
repair_design
repair_timing -setup
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format full -digits 3
puts "cells [llength [get_cells *]]"
report_design_area
puts "reg-to-reg slack [format %.3f [sta::worst_slack -max]]"
TCL
  timeout 600 openroad -no_init -exit "$out/sta.tcl" > "$out/sta.log" 2>&1 || { tail -n 20 "$out/sta.log"; echo "FAIL: openroad $top"; exit 1; }
  local cells
  local slack
  cells=$(awk '/^cells / {print $2}' "$out/sta.log")
  slack=$(awk '/^reg-to-reg slack / {print $3}' "$out/sta.log")
  [ -n "$cells" ] && [ -n "$slack" ] || { echo "FAIL: no figures for $top"; exit 1; }
  echo "synth $top: $(awk '/cells$/ {print $1; exit}' "$out/stat.txt") cells from Yosys, $cells after resizing," \
    "$(awk '/^Design area/ {print $3}' "$out/sta.log") um2, $(grep -c 'sky130_fd_sc_hd__e\?df' "$out/$top.v") flip-flops," \
    "slack $(awk '/^before resizing/ {print $NF}' "$out/sta.log") ns before and $slack ns after resizing at $period ns"
}

# each broken copy must make the bench fail
bad() {
  local mutants=(
    "rtl/hcl_framer.sv|s/\Qcrc <= crc_step(16'hFFFF, link_data);\E/crc <= crc_step(16'h0000, link_data);/"
    "rtl/hcl_framer.sv|s/\Qcrc_next ? crc_step(crc, link_data) : word;\E/crc_next ? crc : word;/"
    "rtl/hcl_framer.sv|s/\Qend else if (count_record) begin\E/end else if (send_word && word_index == 2'd3) begin/"
    "rtl/hcl_framer.sv|s/\Qidle_count == 5'(IDLE_CYCLES - 2)\E/idle_count == 5'(IDLE_CYCLES - 3)/"
    "rtl/hcl_framer.sv|s/\Qif (!rst_n) begin\E(\s+fetch_address)/if (1'b0) begin\1/"
    "rtl/hcl_framer.sv|s/\Qif (!rst_n && core_reset_seen) begin\E/if (!rst_n) begin/"
    "rtl/hcl_framer.sv|s/\Qword_index == 2'd0\E\s+\Q&& (record_count == 7'(FRAME_RECORDS)\E/word_index == 2'd0 \&\& (record_count == 7'(FRAME_RECORDS - 1)/"
    "rtl/hcl_packer.sv|s/\Qframe_tag[retired_frames[2:0]]\E/frame_tag[retired_frames[2:0] + 3'd1]/"
    "rtl/hcl_packer.sv|s/\Q< 9'd256;\E/< 9'd257;/"
    "rtl/hcl_packer.sv|s/\Q(pending[s] == 4'd0 && room)\E/room/"
    "rtl/hcl_packer.sv|s/\Qif (!rst_n && link_reset_seen) begin\E/if (!rst_n) begin/"
    "rtl/hcl_packer.sv|s/\Qassign decide = !(|grant) && !grant_eof;\E/assign decide = !(|grant) \&\& !grant_eof \&\& !write_valid;/"
    "rtl/hcl_packer.sv|s/\Qwrite_pointer_gray <= (write_pointer + 9'd1) ^ ((write_pointer + 9'd1) >> 1);\E/write_pointer_gray <= write_pointer + 9'd1;/"
  )
  local index=0
  local escaped=0
  for mutant in "${mutants[@]}"; do
    index=$((index + 1))
    local file=${mutant%%|*}
    local edit=${mutant#*|}
    local folder=$build/bad/$index
    mkdir -p "$folder/rtl"
    cp rtl/hcl_packer.sv rtl/hcl_framer.sv rtl/hcl_sync.sv "$folder/rtl/"
    perl -0pi -e "$edit" "$folder/$file"
    if cmp -s "$file" "$folder/$file"; then
      echo "FAIL: mutant $index did not apply"
      exit 1
    fi
    build_bench "$folder/bench" "$folder/rtl/hcl_packer.sv" "$folder/rtl/hcl_framer.sv" "$folder/rtl/hcl_sync.sv" \
      || { echo "FAIL: mutant $index does not build"; exit 1; }
    local caught=""
    local test
    for test in stream lead core_reset link_reset joint_reset throughput; do
      if [ "$(run_one "$folder/bench/Vhcl_output_tb" "$folder/$test.log" +test=$test +seed=2)" = fail ]; then
        caught=$test
        break
      fi
    done
    if [ -n "$caught" ]; then
      echo "mutant $index ($file: $edit) caught by $caught: $(grep -m1 -E 'ERROR|%Error' "$folder/$caught.log" | cut -c1-100)"
    else
      echo "mutant $index ($file: $edit) escaped"
      escaped=$((escaped + 1))
    fi
  done
  [ "$escaped" -eq 0 ] || { echo "FAIL: $escaped mutants escaped"; exit 1; }
  echo "bad: all ${#mutants[@]} broken copies fail the bench"
}

# the steps run inside a function, so that a failed expansion ends the
# script without a PASS
main() {
for step in $steps; do
  case $step in
    lint)
      lint hcl_packer
      lint hcl_framer
      icarus
      ;;
    sim)
      sim
      ;;
    synth)
      synth hcl_packer 12000 0.36
      synth hcl_framer 10000 0.30
      ;;
    bad)
      bad
      ;;
    *)
      echo "FAIL: unknown step $step"
      exit 1
      ;;
  esac
done
echo "PASS"
}

main
