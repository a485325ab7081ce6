source $::env(FLOW_ROOT)/flow/load.tcl
set ::clock_tree_built 1
load_stage 4_1_cts
set block [ord::get_db_block]

# The sram views state no antenna values, so the nets into them would pass
# check_antennas whatever their length. Each input pin takes a gate area of
# 0.06 um2, and the repair protects those nets like any other.
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![string match sky130_sram_* [$master getName]]} continue
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
      if {![$mterm hasDefaultAntennaModel]} {
        $mterm createDefaultAntennaModel
      }
      [$mterm getDefaultAntennaModel] addGateAreaEntry 0.06
    }
  }
}

# routing resources
# The lower layers lose more of their tracks to pin access, so the global
# router sees less of them and the detailed router has room to finish.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

global_route -congestion_iterations 50 -congestion_report_file $flow_build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_0_global_route

# repair against the routed estimates
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.0 -repair_tns 50 -skip_last_gasp
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
detailed_placement
global_route -end_incremental -congestion_report_file $flow_build/reports/congestion_repaired.rpt

# antennas
repair_antennas -iterations 5 -ratio_margin 30
check_antennas

estimate_parasitics -global_routing
report_stage 5_1_global_route
save_stage 5_1_global_route
