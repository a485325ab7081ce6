source $::env(FLOW_ROOT)/flow/load.tcl
set mode $::env(HCL_MODE)
set stages {shift {4_1_cts 4_2_hold_shift} capture {4_2_hold_shift 4_3_hold_capture}}
if {![dict exists $stages $mode]} {
  error "hold_mode: no stage for the $mode mode"
}
lassign [dict get $stages $mode] previous name
set ::clock_tree_built 1
load_stage $previous
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage ${name}_before

# hold repair under this mode's constraints
# The flow's own mode leaves scan_clk and the test inputs free, so the scan
# paths and the capture pulses are repaired here, one test mode at a time.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage $name
save_stage $name
