source $::env(FLOW_ROOT)/flow/load.tcl
set ::clock_tree_built 1
load_stage 4_0_cts_balance
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 4_0_cts_balance

# repair against the built trees, at both corners, with a hold margin
# The setup margin is the gap between this stage's estimate and the routed
# design extracted as the sign-off extracts it (see the clocking document).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.65 -repair_tns 50 -skip_last_gasp
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_1_cts
save_stage 4_1_cts
