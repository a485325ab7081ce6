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

  // a strobe makes every port owe a frame, so the 33 quiet cycles that make
  // a port idle must also follow the last strobe
  logic [5:0] strobe_gap;
  logic       strobe_quiet;

  assign strobe_quiet = strobe_gap == 6'd33;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_gap <= 6'd0;
    end else if (frame_strobe) begin
      strobe_gap <= 6'd0;
    end else if (!strobe_quiet) begin
      strobe_gap <= strobe_gap + 6'd1;
    end
  end

  // start or stop at a strobe that finds every port idle
  assign toggle = frame_strobe & strobe_quiet & (&port_idle) & (enable_seen != running);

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
