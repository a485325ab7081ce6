source $::env(FLOW_ROOT)/flow/load.tcl
load_stage 3_1_global_place
estimate_parasitics -placement

# electrical and setup repair against the ideal clocks
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.0 -repair_tns 20 -skip_last_gasp

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 3_2_detail_place
save_stage 3_2_detail_place
