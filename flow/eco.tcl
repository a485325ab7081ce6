source $::env(FLOW_ROOT)/flow/load.tcl
set ::clock_tree_built 1
load_stage 5_3_antenna
source $::env(FLOW_ROOT)/flow/parasitics.tcl

# parasitics from the extraction stage (flow/extract.tcl)
foreach corner {ss ff} {
  read_spef -corner $corner $flow_build/6_0_eco_${corner}.spef
}

# a round of repair only where the routed design misses setup or hold
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts "eco: worst setup [sta::time_sta_ui $setup] ns, worst hold [sta::time_sta_ui $hold] ns"
# the pins, places and cell masters of every signal net, to find what the
# repair touched: a resized cell has its pins elsewhere (DRT-1010 otherwise)
proc net_signatures {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation][$inst getOrient][[$inst getMaster] getName]"
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# The repair runs with FLOW_ECO_REPAIR=1 (the default of mk/flow.mk), and
# otherwise the routed database goes on unchanged.
set antennas [check_antennas -report_file $flow_build/reports/eco_antenna_before.rpt]
puts "eco: $antennas nets break an antenna rule"
set repair [expr {[info exists ::env(FLOW_ECO_REPAIR)] && $::env(FLOW_ECO_REPAIR)}]
set changed {}
if {$repair} {
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  set before [net_signatures]
  # The global routes loaded with the database no longer reach every pin
  # after detailed routing, and setup repair stopped at them when it tried
  # to buffer a net (RSZ-0074), with and without incremental global routing.
  # The repair therefore estimates the wires that it changes from the
  # placement, while the extracted parasitics stay on every other net; setup
  # repair only sizes gates and swaps pins, and the global router takes the
  # changed nets after it.
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $flow_build/6_0_eco_${corner}.spef
  }
  repair_design -slew_margin 10 -cap_margin 10
  if {[sta::worst_slack_cmd min] < 0.0} {
    repair_timing -hold -hold_margin 0.02 -setup_margin 0.0
  }
  if {[sta::worst_slack_cmd max] < 0.0} {
    repair_timing -setup -setup_margin 0.0 -skip_last_gasp -skip_buffering -skip_buffer_removal -skip_gate_cloning
  }
  # diodes for the nets that break an antenna rule on their routed wires;
  # the routes that follow are close to these
  if {$antennas} {
    repair_antennas -ratio_margin 10
  }
  detailed_placement
  set block [ord::get_db_block]
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    lappend changed [$block findNet $name]
  }
}
if {[llength $changed]} {
  puts "eco: [llength $changed] nets to route again"
  # each changed net loses its wires and is touched once the incremental
  # router listens, so that it routes them
  global_route -start_incremental
  foreach net $changed {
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
  global_route -end_incremental -allow_congestion

  # Every signal net loses its wires and is routed again on its guides. The
  # router does not read back its own routes cleanly: on run full-5 it found
  # 95 spacing violations in the clock trunks' wide wires and stopped at a
  # pin of an untouched net (DRT-1231), with or without the repair
  # (runs/routing_fixes.rst).
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $flow_build/reports/eco_drc.rpt -verbose 1
  check_antennas -report_file $flow_build/reports/eco_antenna.rpt
}

# The database is saved before the extraction, which would strip the
# router's minimum-area patches from it.
save_stage 6_1_eco
if {[llength $changed]} {
  extract_corners 6_1_eco
}
report_stage 6_1_eco
