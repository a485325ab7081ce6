# Probe of runs/full28.rst and runs/full26.rst (not part of the flow): the
# slew at the clk_core root, each trunk inverter and each tap input, and the
# capacitance of the trunk nets, from a database (PROBE_DB) with the
# sign-off's ss parasitics (PROBE_SPEF) or, without them, the placement
# estimate.
source $::env(FLOW_ROOT)/flow/load.tcl
read_libraries
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(PROBE_SPEF)]} {
  read_spef -corner ss $::env(PROBE_SPEF)
} else {
  estimate_parasitics -placement
}
foreach name [list clk_core_root {*}[lmap k {0 1 2 3 4 5 6 7} {set x clk_core_trunk_$k}]] {
  set inst [$block findInst $name]
  set out [[$inst findITerm Y] getNet]
  lassign [[$inst findITerm Y] getAvgXY] ok dx dy
  set loads {}
  foreach it [$out getITerms] {
    if {[$it getIoType] ne "INPUT"} continue
    lassign [$it getAvgXY] ok x y
    set pin "[[$it getInst] getName]/[[$it getMTerm] getName]"
    set s [get_property [get_pins $pin] slew_max]
    set a [get_property [get_pins $pin] arrival_max_rise]
    lappend loads [format "%s(%s) @%.0f,%.0f slew %.3f" [[$it getInst] getName] [string map {sky130_fd_sc_hd__ ""} [[[$it getInst] getMaster] getName]] [expr {$x/double($dbu)}] [expr {$y/double($dbu)}] $s]
  }
  puts [format "%s %s at %.0f,%.0f net %s, %d loads, in slew %.3f out slew %.3f" $name [[$inst getMaster] getName] [expr {$dx/double($dbu)}] [expr {$dy/double($dbu)}] [$out getName] [llength $loads] [get_property [get_pins $name/A] slew_max] [get_property [get_pins $name/Y] slew_max]]
  foreach l $loads { puts "   $l" }
}
foreach k {0 1 2 3 4 5 6 7} {
  puts "== clk_core_trunk_${k}_out"
  report_net -digits 3 clk_core_trunk_${k}_out
}
report_net -digits 3 clk_core_root_out
