module hcl_frame_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic       frame_strobe,
  input  logic [7:0] port_idle,
  output logic       running,
  output logic       start
);

  logic toggle;

  // start or stop at a strobe that finds every port idle
  assign toggle = frame_strobe & (&port_idle) & (enable != running);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      start <= 1'b0;
    end else begin
      running <= running ^ toggle;
      start <= toggle & ~running;
    end
  end

endmodule
