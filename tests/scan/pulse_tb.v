`timescale 1ns/1ps

module pulse_tb;

  localparam real CORE_PERIOD = 12.0;
  localparam real LINK_PERIOD = 10.0;
  localparam real LINK_OFFSET = 2.3;
  localparam PHASES = 10;
  localparam SHIFT_CYCLES = 4;

  reg         clk_core;
  reg         clk_link;
  reg         pclk;
  reg         rst_core_n;
  reg         rst_link_n;
  reg         presetn;
  reg         scan_clk;
  reg         scan_en;
  reg         test_mode;
  reg         capture_domain;
  reg  [7:0]  scan_in;
  wire [7:0]  scan_out;

  reg  [8*1024-1:0] sdf_file;
  integer     domain;
  integer     phase;
  integer     cycle;
  real        period;
  real        offset;

  lavalier_hcl dut (
    .region0_row (9'd0), .region0_column (6'd0), .region0_frame_end (1'b0), .region0_valid (1'b0),
    .region1_row (9'd0), .region1_column (6'd0), .region1_frame_end (1'b0), .region1_valid (1'b0),
    .region2_row (9'd0), .region2_column (6'd0), .region2_frame_end (1'b0), .region2_valid (1'b0),
    .region3_row (9'd0), .region3_column (6'd0), .region3_frame_end (1'b0), .region3_valid (1'b0),
    .region4_row (9'd0), .region4_column (6'd0), .region4_frame_end (1'b0), .region4_valid (1'b0),
    .region5_row (9'd0), .region5_column (6'd0), .region5_frame_end (1'b0), .region5_valid (1'b0),
    .region6_row (9'd0), .region6_column (6'd0), .region6_frame_end (1'b0), .region6_valid (1'b0),
    .region7_row (9'd0), .region7_column (6'd0), .region7_frame_end (1'b0), .region7_valid (1'b0),
    .frame_strobe (1'b0), .clk_core (clk_core), .clk_link (clk_link), .rst_link_n (rst_link_n),
    .pclk (pclk), .presetn (presetn), .paddr (12'd0), .psel (1'b0), .penable (1'b0), .pwrite (1'b0),
    .pwdata (32'd0), .rst_core_n (rst_core_n), .scan_clk (scan_clk), .scan_en (scan_en),
    .test_mode (test_mode), .capture_domain (capture_domain), .scan_in (scan_in), .scan_out (scan_out)
  );

  // controller outputs and clock pins from the netlist trace
  `include "probes.vh"

  genvar index;
  generate
    for (index = 0; index < PROBES; index = index + 1) begin : g_probe
      always @(probe[index])
        $display("EDGE %0d %b %.4f", index, probe[index], $realtime);
    end
  endgenerate

  initial
    if ($value$plusargs("sdf=%s", sdf_file))
      $sdf_annotate(sdf_file, dut);

  // the functional clocks run throughout, as the controllers need them
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    clk_link = 1'b0;
    #(LINK_OFFSET);
    forever #(LINK_PERIOD / 2) clk_link = ~clk_link;
  end

  task shift;
    begin
      $display("SHIFT_START %.4f", $realtime);
      for (cycle = 0; cycle < SHIFT_CYCLES; cycle = cycle + 1) begin
        #25 scan_clk = 1'b1;
        #25 scan_clk = 1'b0;
      end
      #20;
      $display("SHIFT_END %.4f", $realtime);
    end
  endtask

  // scan_en falls at several offsets after a rising edge of the selected
  // clock, including just after the edge and just before the next one
  function real phase_offset;
    input integer step;
    input real length;
    begin
      if (step == 0)
        phase_offset = 0.0;
      else if (step == 1)
        phase_offset = 0.1;
      else if (step == PHASES - 1)
        phase_offset = length - 0.1;
      else
        phase_offset = length * (step - 1) / (PHASES - 2);
    end
  endfunction

  initial begin
    pclk = 1'b0;
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    presetn = 1'b1;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    capture_domain = 1'b0;
    scan_in = 8'h00;

    // free-running pulses in func mode, against which the captured ones are
    // measured, as the trees stretch or shorten the high time
    #200;
    $display("REFERENCE_START %.4f", $realtime);
    #240;
    $display("REFERENCE_END %.4f", $realtime);

    // the controllers' own flip-flops have no reset and settle in shift
    #20;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #300;
    $display("START %.4f", $realtime);

    for (domain = 0; domain < 2; domain = domain + 1) begin
      capture_domain = domain;
      period = domain ? LINK_PERIOD : CORE_PERIOD;
      for (phase = 0; phase < PHASES; phase = phase + 1) begin
        shift;
        if (domain)
          @(posedge clk_link);
        else
          @(posedge clk_core);
        offset = phase_offset(phase, period);
        #(offset) scan_en = 1'b0;
        $display("TRIGGER %0d %0d %.4f %.4f", domain, phase, offset, $realtime);

        // scan_clk stays low for 8 cycles of the slower clock
        #(8 * CORE_PERIOD + 14);
        $display("WINDOW_END %.4f", $realtime);
        scan_en = 1'b1;
        #30;
      end
    end

    shift;
    $display("DONE %.4f", $realtime);
    $finish;
  end

endmodule
