source $::env(FLOW_ROOT)/flow/load.tcl
set ::clock_tree_built 1
load_stage 6_1_eco

# filler cells in the gaps of every row
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement -verbose

save_stage 6_final
write_def $flow_build/6_final.def
write_verilog $flow_build/6_final.v
