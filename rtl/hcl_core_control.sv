module hcl_core_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       request,
  input  logic       request_enable,
  input  logic [7:0] request_mask,
  input  logic [3:0] request_tag,
  output logic       acknowledge,
  output logic       wanted,
  output logic       enable,
  output logic [7:0] region_mask,
  output logic [3:0] frame_tag,
  input  logic       snapshot_request,
  output logic       snapshot_acknowledge,
  output logic       snapshot
);

  logic request_sync;
  logic capture;
  logic snapshot_request_sync;

  hcl_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // the acknowledge follows the request in reset too, so the apb side never
  // waits for a core reset to end; wanted asks it to repeat until a capture
  always_ff @(posedge clk) begin
    acknowledge <= request_sync;
  end

  assign capture = request_sync & ~acknowledge;

  // the request data is held by the apb side while the request is high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      region_mask <= '0;
      frame_tag <= '0;
      wanted <= 1'b1;
    end else begin
      if (capture) begin
        enable <= request_enable;
        region_mask <= request_mask;
        frame_tag <= request_tag;
      end
      wanted <= wanted & ~capture;
    end
  end

  // snapshot handshake
  hcl_sync u_snapshot_request_sync (
    .clk      (clk),
    .async_in (snapshot_request),
    .sync_out (snapshot_request_sync)
  );

  // no reset here either: a core in reset acknowledges at once, and the copy
  // pulse then meets snapshot registers that the reset holds at 0
  always_ff @(posedge clk) begin
    snapshot_acknowledge <= snapshot_request_sync;
  end

  // one pulse for all eight regions, so that they copy at the same edge
  assign snapshot = snapshot_request_sync & ~snapshot_acknowledge;

endmodule
