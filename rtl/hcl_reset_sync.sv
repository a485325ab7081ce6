module hcl_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n
);

  logic stage1;
  logic stage2;

  // assertion is synchronized as well as release, so nothing that feeds the
  // output buffer or a fifo pointer changes between clock edges
  always_ff @(posedge clk) begin
    stage1 <= reset_pin_n;
    stage2 <= stage1;
  end

  // the tester drives the reset directly
  assign reset_n = test_mode ? reset_pin_n : stage2;

endmodule
