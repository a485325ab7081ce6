module hcl_occ (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic capture_select,
  output logic clk_out
);

  logic       scan_en_sync;
  logic       shift_seen;
  logic       trigger;
  logic [1:0] window;
  logic       gate_enable;
  logic       gated_clk;

  hcl_sync u_scan_en_sync (
    .clk      (clk),
    .async_in (scan_en),
    .sync_out (scan_en_sync)
  );

  // two cycles open after the synchronized fall of scan_en
  assign trigger = shift_seen & ~scan_en_sync & capture_select & test_mode;

  // no reset: in func mode the gate is open whatever these hold, and in
  // test mode they settle while scan_en is high for the shift
  always_ff @(posedge clk) begin
    shift_seen <= scan_en_sync;
    window <= {window[0], trigger};
  end

  assign gate_enable = ~test_mode | window[0] | window[1];

  // the test enable stays low: with scan_en on it the gate would pass the
  // free clock during shift, and the mux would switch onto it when scan_en falls
  hcl_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  hcl_clock_mux u_mux (
    .clk_a    (gated_clk),
    .clk_b    (scan_clk),
    .select_b (test_mode & scan_en),
    .clk_out  (clk_out)
  );

endmodule
