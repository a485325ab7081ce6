include = "signoff/lavalier_hcl.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/db/3_2_detail_place.odb"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc = ["constraints/lavalier_hcl.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lavalier_hcl.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lavalier_hcl.sdc"]

# in shift every register runs on scan_clk, and the tester drives the region
# and link ports with its own budget
[[timing.port]]
name = ["region*", "frame_strobe", "link_data*", "link_valid"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.macro_pin]]
name = ["g_boundary*u_sram/u_macro/addr0*", "g_boundary*u_sram/u_macro/addr1*", "g_boundary*u_sram/u_macro/wmask0*",
        "u_output_buffer/u_macro/addr0*", "u_output_buffer/u_macro/addr1*", "u_output_buffer/u_macro/wmask0*"]
reason = "the srams' Liberty limits address and mask slew to 0.04 ns, the end of its tables, which no cell meets; the constraints hold every pin to 0.75 ns and the flow these to 0.5 ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become their scan twins after the floorplan, and the chains are stitched after global placement"
