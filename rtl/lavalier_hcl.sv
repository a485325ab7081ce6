module lavalier_hcl #(
  parameter int OPEN_ENTRIES = 8
) (
  input  logic [8:0]  region0_row,
  input  logic [5:0]  region0_column,
  input  logic        region0_frame_end,
  input  logic        region0_valid,
  output logic        region0_ready,
  input  logic [8:0]  region1_row,
  input  logic [5:0]  region1_column,
  input  logic        region1_frame_end,
  input  logic        region1_valid,
  output logic        region1_ready,
  input  logic [8:0]  region2_row,
  input  logic [5:0]  region2_column,
  input  logic        region2_frame_end,
  input  logic        region2_valid,
  output logic        region2_ready,
  input  logic [8:0]  region3_row,
  input  logic [5:0]  region3_column,
  input  logic        region3_frame_end,
  input  logic        region3_valid,
  output logic        region3_ready,
  input  logic [8:0]  region4_row,
  input  logic [5:0]  region4_column,
  input  logic        region4_frame_end,
  input  logic        region4_valid,
  output logic        region4_ready,
  input  logic [8:0]  region5_row,
  input  logic [5:0]  region5_column,
  input  logic        region5_frame_end,
  input  logic        region5_valid,
  output logic        region5_ready,
  input  logic [8:0]  region6_row,
  input  logic [5:0]  region6_column,
  input  logic        region6_frame_end,
  input  logic        region6_valid,
  output logic        region6_ready,
  input  logic [8:0]  region7_row,
  input  logic [5:0]  region7_column,
  input  logic        region7_frame_end,
  input  logic        region7_valid,
  output logic        region7_ready,
  input  logic        frame_strobe,
  input  logic        clk_core,
  output logic [15:0] link_data,
  output logic        link_valid,
  input  logic        clk_link,
  input  logic        rst_link_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        rst_core_n,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        capture_domain,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic             core_clk;
  logic             link_clk;
  logic             apb_clk;
  logic             core_reset_n;
  logic             link_reset_n;
  logic             apb_reset_n;

  logic [7:0][8:0]  in_row;
  logic [7:0][5:0]  in_column;
  logic [7:0]       in_frame_end;
  logic [7:0]       in_valid;
  logic [7:0]       in_ready;

  logic             control_enable;
  logic [7:0]       control_mask;
  logic [3:0]       control_tag;
  logic             running;
  logic             start;
  logic             running_status;
  logic [7:0]       port_idle;
  logic [3:0]       retired_frames;

  logic [8:0]       source_valid;
  logic [8:0]       source_ready;
  logic [8:0][63:0] source_data;
  logic [8:0]       source_frame_done;

  logic [7:0]       left_run_valid;
  logic [7:0]       left_run_ready;
  logic [7:0][31:0] left_run_data;
  logic [7:0]       right_run_valid;
  logic [7:0]       right_run_ready;
  logic [7:0][31:0] right_run_data;

  logic [6:0]       head_left_valid;
  logic [6:0][31:0] head_left;
  logic [6:0]       pop_left;
  logic [6:0]       head_right_valid;
  logic [6:0][31:0] head_right;
  logic [6:0]       pop_right;

  logic             buffer_write_enable;
  logic [8:0]       buffer_write_address;
  logic [31:0]      buffer_write_data;
  logic             buffer_read_enable;
  logic [8:0]       buffer_read_address;
  logic [31:0]      buffer_read_data;
  logic [8:0]       write_pointer_gray;
  logic [8:0]       read_pointer_gray;

  logic [7:0]       count_hit;
  logic [7:0]       count_cluster;
  logic [7:0]       count_stall;
  logic [7:0]       count_discard;
  logic [7:0]       count_split;
  logic             count_frame;
  logic             count_record;
  logic             count_join;

  logic             control_request;
  logic             transfer_enable;
  logic [7:0]       transfer_mask;
  logic [3:0]       transfer_tag;
  logic             control_acknowledge;
  logic             control_wanted;
  logic             snapshot_request;
  logic             core_snapshot_acknowledge;
  logic             link_snapshot_acknowledge;
  logic             core_snapshot;
  logic [7:0]       region_snapshot;
  logic [7:0]       split_seen;
  logic [5:0]       counter_address;
  logic             region_select;
  logic             link_select;
  logic [8:0][31:0] region_read;
  logic [31:0]      link_read_data;

  // clock roots
  hcl_occ u_occ_core (
    .clk            (clk_core),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .capture_select (~capture_domain),
    .clk_out        (core_clk)
  );

  hcl_occ u_occ_link (
    .clk            (clk_link),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .capture_select (capture_domain),
    .clk_out        (link_clk)
  );

  hcl_clock_mux u_pclk_mux (
    .clk_a    (pclk),
    .clk_b    (scan_clk),
    .select_b (test_mode),
    .clk_out  (apb_clk)
  );

  // domain resets
  hcl_reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_pin_n (rst_core_n),
    .test_mode   (test_mode),
    .reset_n     (core_reset_n)
  );

  hcl_reset_sync u_link_reset (
    .clk         (link_clk),
    .reset_pin_n (rst_link_n),
    .test_mode   (test_mode),
    .reset_n     (link_reset_n)
  );

  hcl_reset_sync u_apb_reset (
    .clk         (apb_clk),
    .reset_pin_n (presetn),
    .test_mode   (test_mode),
    .reset_n     (apb_reset_n)
  );

  // region ports
  assign in_row = {region7_row, region6_row, region5_row, region4_row, region3_row, region2_row, region1_row, region0_row};
  assign in_column = {region7_column, region6_column, region5_column, region4_column, region3_column, region2_column, region1_column, region0_column};
  assign in_frame_end = {region7_frame_end, region6_frame_end, region5_frame_end, region4_frame_end, region3_frame_end, region2_frame_end, region1_frame_end, region0_frame_end};
  assign in_valid = {region7_valid, region6_valid, region5_valid, region4_valid, region3_valid, region2_valid, region1_valid, region0_valid};
  assign {region7_ready, region6_ready, region5_ready, region4_ready, region3_ready, region2_ready, region1_ready, region0_ready} = in_ready;

  // builders and their counters
  for (genvar k = 0; k < 8; k++) begin : g_region
    assign region_snapshot[k] = core_snapshot;

    hcl_region_counters #(
      .REGION (k)
    ) u_counters (
      .clk             (core_clk),
      .rst_n           (core_reset_n),
      .count_hit       (count_hit[k]),
      .count_cluster   (count_cluster[k]),
      .count_stall     (count_stall[k]),
      .count_discard   (count_discard[k]),
      .count_split     (count_split[k]),
      .snapshot        (region_snapshot[k]),
      .split_seen      (split_seen[k]),
      .counter_address (counter_address),
      .region_select   (region_select),
      .read_in         (region_read[k+1]),
      .read_out        (region_read[k])
    );

    hcl_builder #(
      .REGION       (k),
      .OPEN_ENTRIES (OPEN_ENTRIES)
    ) u_builder (
      .clk               (core_clk),
      .rst_n             (core_reset_n),
      .in_row            (in_row[k]),
      .in_column         (in_column[k]),
      .in_frame_end      (in_frame_end[k]),
      .in_valid          (in_valid[k]),
      .in_ready          (in_ready[k]),
      .running           (running),
      .start             (start),
      .frame_tag_base    (control_tag),
      .region_mask       (control_mask[k]),
      .retired_frames    (retired_frames),
      .port_idle         (port_idle[k]),
      .record_valid      (source_valid[k]),
      .record_ready      (source_ready[k]),
      .record_data       (source_data[k]),
      .record_frame_done (source_frame_done[k]),
      .left_run_valid    (left_run_valid[k]),
      .left_run_ready    (left_run_ready[k]),
      .left_run_data     (left_run_data[k]),
      .right_run_valid   (right_run_valid[k]),
      .right_run_ready   (right_run_ready[k]),
      .right_run_data    (right_run_data[k]),
      .count_hit         (count_hit[k]),
      .count_cluster     (count_cluster[k]),
      .count_stall       (count_stall[k]),
      .count_discard     (count_discard[k]),
      .count_split       (count_split[k])
    );
  end

  // read chain, from region 7 down to region 0 and the apb registers
  assign region_read[8] = '0;

  // every region copies its snapshot at the same core edge
  a_snapshot_together: assert property (@(posedge core_clk) region_snapshot == 8'h00 || region_snapshot == 8'hFF);

  // the outer columns of regions 0 and 7 have no queue
  assign left_run_ready[0] = 1'b1;
  assign right_run_ready[7] = 1'b1;

  // boundary queues
  for (genvar k = 0; k < 7; k++) begin : g_boundary
    hcl_queue u_queue (
      .clk              (core_clk),
      .rst_n            (core_reset_n),
      .left_run_valid   (right_run_valid[k]),
      .left_run_ready   (right_run_ready[k]),
      .left_run_data    (right_run_data[k]),
      .right_run_valid  (left_run_valid[k+1]),
      .right_run_ready  (left_run_ready[k+1]),
      .right_run_data   (left_run_data[k+1]),
      .head_left_valid  (head_left_valid[k]),
      .head_left        (head_left[k]),
      .pop_left         (pop_left[k]),
      .head_right_valid (head_right_valid[k]),
      .head_right       (head_right[k]),
      .pop_right        (pop_right[k])
    );
  end

  hcl_stitch u_stitch (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .head_left_valid   (head_left_valid),
    .head_left         (head_left),
    .pop_left          (pop_left),
    .head_right_valid  (head_right_valid),
    .head_right        (head_right),
    .pop_right         (pop_right),
    .record_valid      (source_valid[8]),
    .record_ready      (source_ready[8]),
    .record_data       (source_data[8]),
    .record_frame_done (source_frame_done[8])
  );

  // output fifo
  hcl_packer u_packer (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .link_in_reset        (~link_reset_n),
    .source_valid         (source_valid),
    .source_ready         (source_ready),
    .source_data          (source_data),
    .source_frame_done    (source_frame_done),
    .retired_frames       (retired_frames),
    .buffer_write_enable  (buffer_write_enable),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .write_pointer_gray   (write_pointer_gray),
    .read_pointer_gray    (read_pointer_gray)
  );

  hcl_sram_512x32 u_output_buffer (
    .write_clk     (core_clk),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read_clk      (link_clk),
    .read_enable   (buffer_read_enable),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data)
  );

  hcl_framer u_framer (
    .clk                 (link_clk),
    .rst_n               (link_reset_n),
    .core_in_reset       (~core_reset_n),
    .buffer_read_enable  (buffer_read_enable),
    .buffer_read_address (buffer_read_address),
    .buffer_read_data    (buffer_read_data),
    .read_pointer_gray   (read_pointer_gray),
    .write_pointer_gray  (write_pointer_gray),
    .link_data           (link_data),
    .link_valid          (link_valid),
    .count_frame         (count_frame),
    .count_record        (count_record),
    .count_join          (count_join)
  );

  hcl_link_counters u_link_counters (
    .clk                  (link_clk),
    .rst_n                (link_reset_n),
    .count_frame          (count_frame),
    .count_record         (count_record),
    .count_join           (count_join),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (link_snapshot_acknowledge),
    .counter_address      (counter_address[1:0]),
    .link_select          (link_select),
    .read_data            (link_read_data)
  );

  // control
  hcl_frame_control u_frame_control (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .enable         (control_enable),
    .frame_strobe   (frame_strobe),
    .port_idle      (port_idle),
    .running        (running),
    .start          (start),
    .running_status (running_status)
  );

  hcl_apb_regs u_apb (
    .pclk                (apb_clk),
    .presetn             (apb_reset_n),
    .paddr               (paddr),
    .psel                (psel),
    .penable             (penable),
    .pwrite              (pwrite),
    .pwdata              (pwdata),
    .prdata              (prdata),
    .pready              (pready),
    .pslverr             (pslverr),
    .control_request     (control_request),
    .control_enable      (transfer_enable),
    .control_mask        (transfer_mask),
    .control_tag         (transfer_tag),
    .control_acknowledge (control_acknowledge),
    .control_wanted      (control_wanted),
    .snapshot_request    (snapshot_request),
    .core_acknowledge    (core_snapshot_acknowledge),
    .link_acknowledge    (link_snapshot_acknowledge),
    .running             (running_status),
    .split_seen          (split_seen),
    .counter_address     (counter_address),
    .region_select       (region_select),
    .link_select         (link_select),
    .region_read_data    (region_read[0]),
    .link_read_data      (link_read_data)
  );

  hcl_core_control u_core_control (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .request              (control_request),
    .request_enable       (transfer_enable),
    .request_mask         (transfer_mask),
    .request_tag          (transfer_tag),
    .acknowledge          (control_acknowledge),
    .wanted               (control_wanted),
    .enable               (control_enable),
    .region_mask          (control_mask),
    .frame_tag            (control_tag),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (core_snapshot_acknowledge),
    .snapshot             (core_snapshot)
  );

  // chains are stitched in the flow
  assign scan_out = '0;

endmodule
