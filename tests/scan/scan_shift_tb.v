`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS = 8;
  localparam MAX_CYCLES = 32768;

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

  integer     length [0:CHAINS-1];
  integer     inverted [0:CHAINS-1];
  integer     compared [0:CHAINS-1];
  integer     mismatches [0:CHAINS-1];
  integer     unknowns [0:CHAINS-1];
  integer     first_error [0:CHAINS-1];
  reg  [7:0]  sent [0:MAX_CYCLES-1];
  reg  [31:0] lfsr [0:CHAINS-1];
  integer     longest;
  integer     flush_cycles;
  integer     cycles;
  integer     cycle;
  integer     k;
  reg         expected;
  reg         seen;

  // every other input is held low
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

  // chain lengths and polarities from the netlist trace
  task read_chains;
    reg [8*16-1:0] name;
    integer value;
    begin
      longest = 0;
      for (k = 0; k < CHAINS; k = k + 1) begin
        $sformat(name, "length%0d=%%d", k);
        value = 0;
        if (!$value$plusargs(name, value) || value < 1) begin
          $display("FAIL: no length for chain %0d", k);
          $finish;
        end
        length[k] = value;
        $sformat(name, "invert%0d=%%d", k);
        value = -1;
        if (!$value$plusargs(name, value) || value < 0 || value > 1) begin
          $display("FAIL: no polarity for chain %0d", k);
          $finish;
        end
        inverted[k] = value;
        if (length[k] > longest)
          longest = length[k];
      end
    end
  endtask

  // a 0011 flush, then a different pseudo-random sequence on each chain,
  // longer than the longest chain
  task next_bits;
    begin
      for (k = 0; k < CHAINS; k = k + 1) begin
        if (cycle < flush_cycles)
          sent[cycle][k] = cycle[1];
        else begin
          lfsr[k] = {lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]};
          sent[cycle][k] = lfsr[k][0];
        end
      end
    end
  endtask

  initial begin
    clk_core = 1'b0;
    clk_link = 1'b0;
    pclk = 1'b0;
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    presetn = 1'b1;
    scan_clk = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    capture_domain = 1'b0;
    scan_in = 8'h00;

    read_chains;
    flush_cycles = 64;
    cycles = flush_cycles + longest + 192;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL: %0d cycles exceed the testbench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
    for (k = 0; k < CHAINS; k = k + 1) begin
      lfsr[k] = 32'h1234_5678 ^ (32'h9E37_79B9 * (k + 1));
      compared[k] = 0;
      mismatches[k] = 0;
      unknowns[k] = 0;
      first_error[k] = -1;
    end

    // scan_clk falls at the start of each cycle, scan_in changes 10 ns
    // later, scan_out is sampled at 20 ns and scan_clk rises at 25 ns
    #50;
    for (cycle = 0; cycle <= cycles; cycle = cycle + 1) begin
      if (cycle < cycles) begin
        next_bits;
        #10 scan_in = sent[cycle];
      end else
        #10;
      #10;
      for (k = 0; k < CHAINS; k = k + 1)
        if (cycle >= length[k]) begin
          expected = sent[cycle - length[k]][k] ^ inverted[k][0];
          seen = scan_out[k];
          compared[k] = compared[k] + 1;
          if (seen !== 1'b0 && seen !== 1'b1)
            unknowns[k] = unknowns[k] + 1;
          if (seen !== expected) begin
            mismatches[k] = mismatches[k] + 1;
            if (first_error[k] < 0)
              first_error[k] = cycle;
          end
        end
      #5 scan_clk = 1'b1;
      #25 scan_clk = 1'b0;
    end

    for (k = 0; k < CHAINS; k = k + 1)
      $display("CHAIN %0d length %0d inverted %0d compared %0d mismatches %0d unknown %0d first_mismatch_cycle %0d",
               k, length[k], inverted[k], compared[k], mismatches[k], unknowns[k], first_error[k]);
    $display("SCAN_SHIFT_DONE cycles %0d flush %0d", cycles, flush_cycles);
    $finish;
  end

endmodule
