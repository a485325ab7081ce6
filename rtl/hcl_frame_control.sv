module hcl_frame_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic       frame_strobe,
  input  logic [7:0] port_idle,
  output logic       running,
  output logic       start,
  output logic       running_status
);

  logic enable_seen;
  logic toggle;

  // The enable comes from the control registers at the APB column, and the
  // status runs back there to its synchronizer. Both are registered here, so
  // the loop from the enable through the start decision to running stays
  // within this unit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_seen <= 1'b0;
      running_status <= 1'b0;
    end else begin
      enable_seen <= enable;
      running_status <= running;
    end
  end

  // start or stop at a strobe that finds every port idle
  assign toggle = frame_strobe & (&port_idle) & (enable_seen != running);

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
