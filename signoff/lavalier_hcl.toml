include = "signoff/lavalier_hcl.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/db/6_final.odb"
gds = "build/flow/6_final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc = ["constraints/lavalier_hcl.sdc", "constraints/lavalier_hcl_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lavalier_hcl.sdc", "constraints/lavalier_hcl_scan.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lavalier_hcl.sdc", "constraints/lavalier_hcl_scan.sdc"]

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

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.control_request", "u_apb.snapshot_request", "u_core_control.acknowledge", "u_core_control.wanted",
        "u_core_control.snapshot_acknowledge", "g_region[*].u_counters.split_seen", "u_link_counters.snapshot_acknowledge",
        "u_frame_control.running_status", "u_framer.read_pointer_gray", "u_packer.write_pointer_gray"]
reason = "request and acknowledge levels of the control and snapshot handshakes, status bits and the output buffer's Gray pointers, each through an hcl_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.control_mask", "u_apb.control_tag", "u_apb.control_enable"]
to = ["u_core_control.region_mask", "u_core_control.frame_tag", "u_core_control.enable"]
reason = "control values held in the APB domain while the synchronized request lets the core domain take them"

[[crossing]]
scheme = "qualified"
from = ["g_region[*].u_counters.u_clusters.snapshot_value", "g_region[*].u_counters.u_discards.snapshot_value",
        "g_region[*].u_counters.u_hits.snapshot_value", "g_region[*].u_counters.u_splits.snapshot_value",
        "g_region[*].u_counters.u_stalls.snapshot_value", "u_link_counters.u_frames.snapshot_value",
        "u_link_counters.u_joins.snapshot_value", "u_link_counters.u_records.snapshot_value"]
to = ["u_apb.prdata"]
reason = "counter snapshots held in the fast domains and read along the read chain; prdata and pready take a counter word only while SNAPSHOT_BUSY, the snapshot request or either synchronized acknowledge, is low"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_link_n", "presetn"]
to = ["u_core_reset.stage1", "u_link_reset.stage1", "u_apb_reset.stage1"]
reason = "reset pins, asserted and released through hcl_reset_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset.stage2", "u_link_reset.stage2"]
reason = "the other fast domain's reset, taken as a notice through the receiving domain's own synchronizer"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_core_n", "rst_link_n", "presetn"]
reason = "in test mode hcl_reset_sync passes the reset pin straight to the domain's reset pins, and the tester holds it for the whole pattern"

[[crossing]]
scheme = "static"
modes = ["capture"]
from = ["capture_domain"]
reason = "selects the domain of a capture pattern and is held for the whole test"

[[crossing]]
scheme = "other"
modes = ["func", "capture"]
from = ["*"]
to = ["scan_out"]
reason = "outside shift scan_out shows the last register of its chain, which the tester strobes only in shift; the pin is bounded like an asynchronous output"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "dlxtn lockup latches where a scan chain changes clock, inserted by the stitch stage"

[[allow]]
what = "unread_input"
names = ["pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the writable registers hold at most eight bits (CTRL, REGION_MASK, FRAME_TAG in the interface document), so the upper write data bits are ignored"
