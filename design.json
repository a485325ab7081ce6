{
  "top": "lavalier_hcl",
  "files": [
    "rtl/hcl_sync.sv",
    "rtl/hcl_reset_sync.sv",
    "rtl/hcl_clock_mux.sv",
    "rtl/hcl_clock_gate.sv",
    "rtl/hcl_sram_256x32.sv",
    "rtl/hcl_sram_512x32.sv",
    "rtl/hcl_event_counter.sv",
    "rtl/hcl_core_control.sv",
    "rtl/hcl_region_counters.sv",
    "rtl/hcl_link_counters.sv",
    "rtl/hcl_apb_regs.sv",
    "rtl/hcl_occ.sv",
    "rtl/hcl_builder_entry.sv",
    "rtl/hcl_builder_ghost.sv",
    "rtl/hcl_builder_runs.sv",
    "rtl/hcl_builder.sv",
    "rtl/hcl_queue.sv",
    "rtl/hcl_stitch.sv",
    "rtl/hcl_packer.sv",
    "rtl/hcl_framer.sv",
    "rtl/hcl_frame_control.sv",
    "rtl/lavalier_hcl.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.0, "target_ns": 12.0},
    {"port": "clk_link", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "pclk", "period_ns": 50.0, "target_ns": 50.0},
    {"port": "scan_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_link_n", "active": "low", "sync": false},
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lavalier_hcl_tb",
    "files": ["tb/hcl_tb_link_reader.sv", "tb/lavalier_hcl_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=dense",
      "+test=shapes",
      "+test=start",
      "+test=frames",
      "+test=slow",
      "+test=full",
      "+test=fifo_reset",
      "+test=apb",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=table"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hcl_reference.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/lavalier_hcl.sdc"]},
  "goal": {"figure": "clusters_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
