source $::env(FLOW_ROOT)/flow/load.tcl
source $::env(FLOW_ROOT)/flow/eco_common.tcl
set ::clock_tree_built 1
load_stage 6_1_eco_capture
source $::env(FLOW_ROOT)/flow/parasitics.tcl

# The routing of the ECO: only the nets that the repair sessions changed
# (flow/eco_repair.tcl) lose their wires and are routed again, on guides
# from the incremental global router; every other wire stays as the
# detailed router left it.
set block [ord::get_db_block]
set changed [changed_nets $flow_build/eco_signatures.txt]
puts "eco: [llength $changed] nets to route again"

# FLOW_ECO_DRT_END_ITER caps the router's rounds in each ECO routing
# (default 1, two rounds): the routed database still holds the violations
# of the capped detailed routing, and each round over them takes about 20
# minutes at 12 threads.
set rounds 1
if {[info exists ::env(FLOW_ECO_DRT_END_ITER)]} {
  set rounds $::env(FLOW_ECO_DRT_END_ITER)
}

# Destroys a net's wires and touches it for the incremental global router.
proc reroute_net {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
}

# A detailed routing of the changed nets. The router can stop at a pin
# without an access point on a net that was not touched (DRT-1231, seen on
# full-5's routed database); that net then loses its wires too and the
# router starts again, at most five times.
proc eco_route {report} {
  global rounds
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    if {![catch {
      detailed_route -droute_end_iter $rounds -output_drc $report \
        -save_guide_updates -verbose 1
    } message]} {
      return
    }
    if {![regexp {Pin (\S+) does not have access point} $message -> pin]} {
      error "eco: detailed routing stopped: $message"
    }
    set pin [string map {\\ ""} $pin]
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no cell for the pin $pin of DRT-1231"
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    set net [$iterm getNet]
    puts "eco: DRT-1231 at $pin, net [$net getName] routed again (attempt $attempt)"
    global_route -start_incremental
    reroute_net $net
    global_route -end_incremental -allow_congestion
  }
  error "eco: detailed routing stopped at DRT-1231 five times"
}

if {[llength $changed]} {
  # A global router started from a database knows none of its nets, and an
  # incremental route leaves the nets that the repair made without a guide,
  # so the detailed router leaves them open. The whole design is routed
  # globally with the resources of flow/global_route.tcl, and the changed
  # nets then lose their wires.
  set_global_routing_layer_adjustment met1 0.45
  set_global_routing_layer_adjustment met2 0.20
  set_global_routing_layer_adjustment met3 0.05
  set_global_routing_layer_adjustment met4 0.05
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  global_route -congestion_iterations 2 -allow_congestion
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set unguided 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
  if {$unguided} {
    error "eco: $unguided nets without wires have no global route"
  }
  eco_route $flow_build/reports/eco_drc.rpt

  # Rerouted nets can break an antenna rule again: FLOW_ECO_ANTENNA_ROUNDS
  # more rounds of diodes and routing (default 0). In full-29's first
  # routing one such round took the 67 nets to 12, but its second routing
  # call started again at 48,267 violations and ended its two rounds at
  # 41,932, against 20,662 after the first (runs/full29.rst).
  set antenna_rounds 0
  if {[info exists ::env(FLOW_ECO_ANTENNA_ROUNDS)]} {
    set antenna_rounds $::env(FLOW_ECO_ANTENNA_ROUNDS)
  }
  for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set antennas [check_antennas -report_file $flow_build/reports/eco_antenna_$round.rpt]
    puts "eco: $antennas nets break an antenna rule after ECO routing $round"
    if {!$antennas} break
    set cells_before [cell_masters]
    write_signatures $flow_build/eco_signatures_antenna_$round.txt
    repair_antennas -ratio_margin 10
    legalize_changed $cells_before
    set diode_nets [changed_nets $flow_build/eco_signatures_antenna_$round.txt]
    puts "eco: [llength $diode_nets] nets with new diodes to route again"
    global_route -start_incremental
    foreach net $diode_nets {
      reroute_net $net
    }
    global_route -end_incremental -allow_congestion
    eco_route $flow_build/reports/eco_drc_antenna_$round.rpt
  }
}
set antennas [check_antennas -report_file $flow_build/reports/eco_antenna.rpt]
puts "eco: $antennas nets break an antenna rule"

# The database is saved before the extraction, which would strip the
# router's minimum-area patches from it.
save_stage 6_1_eco
if {[llength $changed]} {
  extract_corners 6_1_eco
}
report_stage 6_1_eco
