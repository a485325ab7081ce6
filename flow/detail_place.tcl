source $::env(FLOW_ROOT)/flow/load.tcl
load_stage 3_2_scan_stitch

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# legal placement
# Global placement ran without the guides, and a builder can lie a few hundred
# micrometres from its region. The detailed placer then cannot fit the groups
# into their regions (DPL-0017), so the guides stay out of it too.
set guides [detach_guides]
detailed_placement

# electrical and setup repair against the ideal clocks
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.0 -repair_tns 20 -skip_last_gasp

detailed_placement
optimize_mirroring
check_placement -verbose
attach_guides $guides

estimate_parasitics -placement
report_stage 3_3_detail_place
save_stage 3_3_detail_place
