source $::env(FLOW_ROOT)/flow/load.tcl
source $::env(FLOW_ROOT)/flow/eco_common.tcl
set ::clock_tree_built 1

# ECO repair on the routed database, one mode a session (HCL_MODE): the
# flow's own mode repairs slew, capacitance, setup, hold and antennas, then
# the shift and capture modes repair hold under their own constraints, since
# a session reads one mode's constraints. The routing stage (flow/eco.tcl)
# routes the nets that these sessions changed.
set mode $::env(HCL_MODE)
set stages {flow {5_3_antenna 6_1_eco_flow} shift {6_1_eco_flow 6_1_eco_shift} capture {6_1_eco_shift 6_1_eco_capture}}
if {![dict exists $stages $mode]} {
  error "eco_repair: no stage for the $mode mode"
}
lassign [dict get $stages $mode] previous name
load_stage $previous
source $::env(FLOW_ROOT)/flow/parasitics.tcl

if {$mode eq "flow"} {
  # the routed design's nets, against which the routing stage finds what
  # the repair changed
  write_signatures $flow_build/eco_signatures.txt
}

set repair [expr {[info exists ::env(FLOW_ECO_REPAIR)] && $::env(FLOW_ECO_REPAIR)}]
if {!$repair} {
  puts "eco_repair: FLOW_ECO_REPAIR is not 1, the database goes on unchanged"
  save_stage $name
  exit
}

# The repair estimates the wires that it changes from the placement, while
# the extracted parasitics (the sign-off's rules, flow/extract.tcl) stay on
# every other net: the global routes loaded with the database no longer reach
# every pin after detailed routing, and buffering a net against them stopped
# at RSZ-0074 on full-5.
eco_parasitics $flow_build/eco_signatures.txt
report_stage ${name}_before
set cells_before [cell_masters]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {$mode eq "flow"} {
  # diodes for the nets that break an antenna rule on their routed wires,
  # before the electrical repair, which then sees their load: with the
  # diodes after it, a net of builder 2 kept 2.03 ns of slew at ss under
  # its six new diodes in full-29's first routing (runs/full29.rst)
  set antennas [check_antennas -report_file $flow_build/reports/eco_antenna_before.rpt]
  puts "eco_repair: $antennas nets break an antenna rule"
  if {$antennas} {
    repair_antennas -ratio_margin 10
    # the diodes' nets on the placement's estimate, every other on the
    # extracted parasitics (EST-0104 otherwise)
    eco_parasitics $flow_build/eco_signatures.txt
  }
  repair_design -slew_margin 10 -cap_margin 10
  if {[sta::worst_slack_cmd max] < 0.0} {
    repair_timing -setup -setup_margin 0.05 -skip_last_gasp -skip_buffering -skip_buffer_removal -skip_gate_cloning
  }
  if {[sta::worst_slack_cmd min] < 0.03} {
    repair_timing -hold -hold_margin 0.03 -setup_margin 0.0
  }
} else {
  if {[sta::worst_slack_cmd min] < 0.03} {
    repair_timing -hold -hold_margin 0.03 -setup_margin 0.0
  }
}

# only the new and resized cells move in legalization
legalize_changed $cells_before
check_placement -verbose

# the resizer estimated every net that it changed; the report reads them so
report_stage $name
save_stage $name
