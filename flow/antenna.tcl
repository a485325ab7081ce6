source $::env(FLOW_ROOT)/flow/load.tcl
set ::clock_tree_built 1
load_stage 5_2_detail_route

# antenna repair on the routed nets
# The global-route stage repairs antennas first (flow/global_route.tcl).
# Here the routed nets that still break a rule get
# diodes beside their gates, with a ratio margin of 10%, and the detailed
# router takes the changed nets. On the routed database of run full-4 the
# diodes (2,709 for 1,217 violations) moved 639 cells in legalization, and the
# detailed router stopped with DRT-1231 (a moved flip-flop's reset pin
# without an access point) after 6 minutes of its first round. The repair
# therefore runs only with FLOW_ANTENNA_REPAIR=1, and otherwise the stage
# counts the violations.
set before [check_antennas -report_file $flow_build/reports/antenna_before_repair.rpt]
puts "antenna: $before nets break a rule after detailed routing"
set enabled [expr {[info exists ::env(FLOW_ANTENNA_REPAIR)] && $::env(FLOW_ANTENNA_REPAIR)}]
if {$before && !$enabled} {
  puts "antenna: repair not run (FLOW_ANTENNA_REPAIR is not 1)"
}
if {$before && $enabled} {
  repair_antennas -ratio_margin 10
  detailed_route \
    -output_drc $flow_build/reports/route_drc_antenna.rpt \
    -save_guide_updates -verbose 1
}
set after [check_antennas -report_file $flow_build/reports/antenna.rpt]
puts "antenna: $after nets break a rule after repair"

save_stage 5_3_antenna
