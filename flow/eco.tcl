source $::env(FLOW_ROOT)/flow/load.tcl
set ::clock_tree_built 1
load_stage 5_3_antenna

# extracted parasitics as the sign-off extracts them: the calibre rules at
# their maximum for ss and minimum for ff, and its cut resistances
proc extract {name} {
  global flow_build
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
  foreach {corner rc} {ss max ff min} {
    extract_parasitics -ext_model_file $rules.$rc.calibre
    write_spef $flow_build/${name}_$corner.spef
  }
  foreach corner {ss ff} {
    read_spef -corner $corner $flow_build/${name}_$corner.spef
  }
}
extract 6_0_eco
report_stage 6_0_eco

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

# The repair runs only with FLOW_ECO_REPAIR=1. On the routed databases of
# runs full-4 and full-5 the detailed router stopped in its first round at
# stored wires of nets that the repair had not touched (DRT-1010, an
# unsupported non-orthogonal wire, 142 nets in full-5), so by default the
# stage extracts and reports, and the routed database goes on unchanged.
set repair [expr {[info exists ::env(FLOW_ECO_REPAIR)] && $::env(FLOW_ECO_REPAIR)}]
if {$repair && ($setup < 0.0 || $hold < 0.0)} {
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
  read_spef -corner ss $flow_build/6_0_eco_ss.spef
  read_spef -corner ff $flow_build/6_0_eco_ff.spef
  repair_timing -hold -hold_margin 0.02 -setup_margin 0.0
  repair_timing -setup -setup_margin 0.0 -skip_last_gasp -skip_buffering -skip_buffer_removal -skip_gate_cloning
  detailed_placement
  set block [ord::get_db_block]
  set changed {}
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    lappend changed [$block findNet $name]
  }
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
  detailed_route \
    -output_drc $flow_build/reports/eco_drc.rpt -verbose 1
  check_antennas -report_file $flow_build/reports/eco_antenna.rpt
  extract 6_1_eco
}

report_stage 6_1_eco
save_stage 6_1_eco
