# hand-off views of one corner: Liberty from the extracted layout, and the
# abstract LEF once
source $::env(FLOW_ROOT)/flow/load.tcl
set corner $::env(VIEW_CORNER)
set handoff $::env(HANDOFF_DIR)

read_liberty $cell_dir/lib/sky130_fd_sc_hd__$corner.lib
foreach name $sram_names {
  read_liberty $flow_build/macros/${name}_TT_1p8V_25C.lib
}
read_db $flow_build/db/6_final.odb

# the functional constraints, after the tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $flow_root/constraints/lavalier_hcl.sdc
read_sdc $flow_root/constraints/lavalier_hcl_scan.sdc
read_spef $::env(SPEF_DIR)/$corner.spef

write_timing_model -library_name lavalier_hcl_$corner -cell_name lavalier_hcl $handoff/lavalier_hcl_$corner.lib
if {$corner eq "tt_025C_1v80"} {
  write_abstract_lef -bloat_occupied_layers $handoff/lavalier_hcl.lef
}
