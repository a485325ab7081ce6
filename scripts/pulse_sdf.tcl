set corner $::env(SDF_CORNER)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach name {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_liberty $::env(SDF_MACROS)/${name}_TT_1p8V_25C.lib
}
read_db $::env(SDF_DB)

# capture mode on the built trees
set ::env(SIGNOFF_MODE) capture
set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/lavalier_hcl.sdc
read_sdc $::env(FLOW_ROOT)/constraints/lavalier_hcl_scan.sdc
read_spef $::env(SDF_SPEF)

write_sdf -divider / -digits 4 $::env(SDF_OUT)
