# Probe of runs/full28.rst (not part of the flow): routes the database of the
# hold_capture stage globally as flow/global_route.tcl does, estimates the
# parasitics from the global routes and prints the slew and arrival at each
# clk_core root, trunk and tap, and the arrival spread of the sinks under
# the leaves, with the mode pins held at their functional values.
source $::env(FLOW_ROOT)/flow/load.tcl
set ::clock_tree_built 1
load_stage 4_3_hold_capture
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
set_routing_layers -signal met1-met4 -clock met3-met4
global_route -congestion_iterations 2 -allow_congestion
estimate_parasitics -global_routing
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]
set mux [[[[[$block findInst clk_core_root] findITerm A] getNet] getFirstOutput] getInst]
set pins {}
foreach inst [$block getInsts] {
  set n [$inst getName]
  if {[regexp {^clk_core_(root|root_\d+|trunk_\d+|tap_\d+)$} $n]} {
    set o [[$inst findITerm Y] getNet]
    puts [format "level %s in %.3f out %.3f arrival_out %.3f" $n [get_property [get_pins $n/A] slew_max] [get_property [get_pins $n/Y] slew_max] [get_property [get_pins $n/Y] arrival_max_fall]]
  }
}
set arr {}
set worst_slew 0
foreach inst [$block getInsts] {
  if {[string match clk_core_leaf_* [$inst getName]]} {
    foreach it [[[$inst findITerm Y] getNet] getITerms] {
      if {[$it getIoType] ne "INPUT"} continue
      set pin [get_pins "[[$it getInst] getName]/[[$it getMTerm] getName]"]
      lappend arr [get_property $pin arrival_max_rise]
    }
  }
}
set arr [lsort -real $arr]
set n [llength $arr]
puts [format "clk_core leaf sinks %d: earliest %.3f median %.3f p90 %.3f latest %.3f spread %.3f" $n [lindex $arr 0] [lindex $arr [expr {$n/2}]] [lindex $arr [expr {$n*9/10}]] [lindex $arr end] [expr {[lindex $arr end]-[lindex $arr 0]}]]
set over 0
foreach inst [$block getInsts] {
  if {[regexp {^clk_core_(tap|branch|leaf)_\d+$} [$inst getName]]} {
    set s [get_property [get_pins [$inst getName]/A] slew_max]
    if {$s > $worst_slew} { set worst_slew $s; set worst_pin [$inst getName]/A }
    if {$s > 0.75} { incr over }
  }
}
puts [format "clk_core tree inputs: worst slew %.3f at %s, %d over 0.75" $worst_slew $worst_pin $over]
unset_case_analysis [get_ports {test_mode scan_en}]
