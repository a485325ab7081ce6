kind = "block"
kit = "sky130hd"
cells = 72000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_32x256_8 = 2.0, sky130_sram_2kbyte_1rw1r_32x512_8 = 2.0 }

# clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "shift", "capture"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["clk_link"]
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["pclk"]
modes = ["func", "shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.0]

# top edge
[[timing.port]]
name = ["region*", "frame_strobe"]
modes = ["func", "capture"]
input_ns = [0.4, 5.0]
output_ns = [0.0, 5.4]

# bottom edge
[[timing.port]]
name = ["link_data*", "link_valid"]
modes = ["func", "capture"]
output_ns = [0.0, 4.5]

# left edge
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode", "capture_domain"]
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# sustained workload
[[goal]]
figure = "bench_clusters_per_kcycle"
min = 250

# outline at RTL freeze: 45% of the core taken by cells and macros in a 2.5:1 strip
# (die 3,841.92 x 1,550.40 um)
[[goal]]
figure = "die_area_um2"
max = 5956513
