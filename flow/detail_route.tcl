source $::env(FLOW_ROOT)/flow/load.tcl
set ::clock_tree_built 1
load_stage 5_1_global_route

# a chain that ends on a synchronizer's first stage swaps its last two
# flip-flops, and the global router takes the changed nets
source $flow_root/flow/chain_end.tcl
global_route -start_incremental
set changed [fix_chain_ends]
global_route -end_incremental -allow_congestion
puts "detail_route: [llength $changed] nets changed at the ends of the scan chains"

# FLOW_DRT_END_ITER caps the router's rounds, for a run that must reach the
# GDS and sign-off in a given time; the tool's default is 64
set rounds {}
if {[info exists ::env(FLOW_DRT_END_ITER)]} {
  set rounds [list -droute_end_iter $::env(FLOW_DRT_END_ITER)]
}
detailed_route {*}$rounds \
  -output_drc $flow_build/reports/route_drc.rpt \
  -save_guide_updates -verbose 1

check_antennas -report_file $flow_build/reports/antenna.rpt

save_stage 5_2_detail_route
