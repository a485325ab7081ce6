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

detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
  -output_drc $flow_build/reports/route_drc.rpt -output_maze $flow_build/reports/route_maze.log \
  -save_guide_updates -verbose 1

check_antennas -report_file $flow_build/reports/antenna.rpt

save_stage 5_2_detail_route
