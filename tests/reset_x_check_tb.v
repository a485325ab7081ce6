`timescale 1ns/1ps

module reset_x_check_tb;

  reg  [8:0]  row [0:7];
  reg  [5:0]  column [0:7];
  reg  [7:0]  frame_end;
  reg  [7:0]  valid;
  wire [7:0]  ready;
  reg         frame_strobe;
  reg         clk_core;
  wire [15:0] link_data;
  wire        link_valid;
  reg         clk_link;
  reg         rst_link_n;
  reg         pclk;
  reg         presetn;
  reg  [11:0] paddr;
  reg         psel;
  reg         penable;
  reg         pwrite;
  reg  [31:0] pwdata;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  reg         rst_core_n;
  reg         scan_clk;
  reg         scan_en;
  reg         test_mode;
  reg         capture_domain;
  reg  [7:0]  scan_in;
  wire [7:0]  scan_out;

  integer     unknowns;
  integer     samples;
  reg         checking;
  integer     i;

  lavalier_hcl dut (
    .region0_row (row[0]), .region0_column (column[0]), .region0_frame_end (frame_end[0]), .region0_valid (valid[0]), .region0_ready (ready[0]),
    .region1_row (row[1]), .region1_column (column[1]), .region1_frame_end (frame_end[1]), .region1_valid (valid[1]), .region1_ready (ready[1]),
    .region2_row (row[2]), .region2_column (column[2]), .region2_frame_end (frame_end[2]), .region2_valid (valid[2]), .region2_ready (ready[2]),
    .region3_row (row[3]), .region3_column (column[3]), .region3_frame_end (frame_end[3]), .region3_valid (valid[3]), .region3_ready (ready[3]),
    .region4_row (row[4]), .region4_column (column[4]), .region4_frame_end (frame_end[4]), .region4_valid (valid[4]), .region4_ready (ready[4]),
    .region5_row (row[5]), .region5_column (column[5]), .region5_frame_end (frame_end[5]), .region5_valid (valid[5]), .region5_ready (ready[5]),
    .region6_row (row[6]), .region6_column (column[6]), .region6_frame_end (frame_end[6]), .region6_valid (valid[6]), .region6_ready (ready[6]),
    .region7_row (row[7]), .region7_column (column[7]), .region7_frame_end (frame_end[7]), .region7_valid (valid[7]), .region7_ready (ready[7]),
    .frame_strobe (frame_strobe), .clk_core (clk_core),
    .link_data (link_data), .link_valid (link_valid), .clk_link (clk_link), .rst_link_n (rst_link_n),
    .pclk (pclk), .presetn (presetn), .paddr (paddr), .psel (psel), .penable (penable), .pwrite (pwrite),
    .pwdata (pwdata), .prdata (prdata), .pready (pready), .pslverr (pslverr),
    .rst_core_n (rst_core_n), .scan_clk (scan_clk), .scan_en (scan_en), .test_mode (test_mode),
    .capture_domain (capture_domain), .scan_in (scan_in), .scan_out (scan_out)
  );

  initial clk_core = 1'b0;
  initial clk_link = 1'b0;
  initial pclk = 1'b0;
  always #6 clk_core = ~clk_core;
  always #5 clk_link = ~clk_link;
  always #25 pclk = ~pclk;

  // control outputs, sampled half a cycle after each edge of their clock
  always @(negedge clk_core)
    if (checking) begin
      samples = samples + 1;
      if (^ready === 1'bx) begin
        unknowns = unknowns + 1;
        $display("X on region ready %b at %0t", ready, $time);
      end
    end

  always @(negedge clk_link)
    if (checking && link_valid !== 1'b0 && link_valid !== 1'b1) begin
      unknowns = unknowns + 1;
      $display("X on link_valid at %0t", $time);
    end

  always @(negedge pclk)
    if (checking && (^{pready, pslverr, scan_out} === 1'bx)) begin
      unknowns = unknowns + 1;
      $display("X on pready %b, pslverr %b or scan_out %b at %0t", pready, pslverr, scan_out, $time);
    end

  task apb_write;
    input [11:0] address;
    input [31:0] data;
    begin
      @(posedge pclk);
      #1 psel = 1'b1;
      penable = 1'b0;
      pwrite = 1'b1;
      paddr = address;
      pwdata = data;
      @(posedge pclk);
      #1 penable = 1'b1;
      @(posedge pclk);
      while (pready !== 1'b1)
        @(posedge pclk);
      #1 psel = 1'b0;
      penable = 1'b0;
    end
  endtask

  task frame_ends;
    begin
      @(posedge clk_core);
      #1 frame_end = 8'hFF;
      valid = 8'hFF;
      for (i = 0; i < 40 && valid != 8'h00; i = i + 1) begin
        @(posedge clk_core);
        #1 valid = valid & ~ready;
      end
      frame_end = 8'h00;
      valid = 8'h00;
    end
  endtask

  initial begin
    unknowns = 0;
    samples = 0;
    checking = 1'b0;
    for (i = 0; i < 8; i = i + 1) begin
      row[i] = 9'd0;
      column[i] = 6'd0;
    end
    frame_end = 8'h00;
    valid = 8'h00;
    frame_strobe = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'h000;
    pwdata = 32'h0;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    capture_domain = 1'b0;
    scan_in = 8'h00;

    // all three resets together for the longest minimum length: 16 clk_core
    // cycles, 16 clk_link cycles and 4 pclk cycles
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    presetn = 1'b0;
    #200;
    checking = 1'b1;
    #1 rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    presetn = 1'b1;

    // a little traffic so that unknown state has a path to the outputs
    repeat (100) @(posedge clk_core);
    apb_write(12'h004, 32'h0000_0000);
    apb_write(12'h000, 32'h0000_0001);
    frame_ends;
    repeat (40) @(posedge clk_core);
    @(posedge clk_core);
    #1 frame_strobe = 1'b1;
    @(posedge clk_core);
    #1 frame_strobe = 1'b0;
    frame_ends;
    repeat (40) @(posedge clk_core);
    @(posedge clk_core);
    #1 frame_strobe = 1'b1;
    @(posedge clk_core);
    #1 frame_strobe = 1'b0;
    apb_write(12'h010, 32'h0000_0000);
    repeat (600) @(posedge clk_core);

    if (unknowns == 0 && samples > 0)
      $display("RESET_X_CHECK PASS (%0d core cycles checked)", samples);
    else
      $display("RESET_X_CHECK FAIL (%0d unknown samples)", unknowns);
    $finish;
  end

  initial begin
    #100000;
    $display("RESET_X_CHECK FAIL: time limit");
    $finish;
  end

endmodule
