source $::env(FLOW_ROOT)/flow/load.tcl
set ::clock_tree_built 1
load_stage 4_3_hold_capture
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
# The srams block met1 to met4, so overflow that the global router cannot
# place in the channels lands over them, where the detailed router has no
# tracks at all. Met1 keeps its large share for the mcon landings of the
# cells' li1 pins: at 0.20 the detailed router's met1 shorts doubled (run
# full-23). Met3 and met4 carry no pins and keep little.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Most of the overflow lies in the blocked cells at the srams' pins, which no
# iteration removes and the detailed router reaches through the pins' own
# access, so the global router stops after a few rounds and reports it.
# With 10 rounds, the router ran them at about a minute each and began them
# again each time it took the non-default rule off one clock trunk: run
# full-7 was still routing after 17 minutes, full-6 after 32.
global_route -congestion_iterations 2 -allow_congestion -congestion_report_file $flow_build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_0_global_route

# Repair under incremental global routing ran for over 17 minutes on this
# block without finishing its first pass, so the routed design is repaired
# after detailed routing, against extracted parasitics, in the ECO stage.

# antennas
# Without -allow_congestion the repair put in 4,059 diodes, and the global
# router had not rerouted their 3,171 nets after 17 minutes (nor after 20
# with a single congestion round): it kept ripping up nets near the overflow
# at the srams' pins. With it, on the clock-tree database of run full-5, the
# repair found 1,935 violations, put in 426 jumpers and 4,354 diodes and
# finished in 3 minutes, with 100 nets left over the rule at global routing
# and clk_core setup unchanged (-1.228 ns against -1.244 ns); detailed
# routing then reached 0 violations with 217 nets left over the rule.
repair_antennas -ratio_margin 30 -allow_congestion
check_antennas -report_file $flow_build/reports/antenna_global_route.rpt

estimate_parasitics -global_routing
report_stage 5_1_global_route
save_stage 5_1_global_route
