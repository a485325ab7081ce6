module hcl_link_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count_frame,
  input  logic        count_record,
  input  logic        count_join,
  input  logic        snapshot_request,
  output logic        snapshot_acknowledge,
  input  logic [1:0]  counter_address,
  input  logic        link_select,
  output logic [31:0] read_data
);

  logic        request_sync;
  logic        snapshot;
  logic [31:0] frames;
  logic [31:0] records;
  logic [31:0] joins;

  hcl_sync u_request_sync (
    .clk      (clk),
    .async_in (snapshot_request),
    .sync_out (request_sync)
  );

  // no reset, as on the core side: a link in reset acknowledges at once
  always_ff @(posedge clk) begin
    snapshot_acknowledge <= request_sync;
  end

  assign snapshot = request_sync & ~snapshot_acknowledge;

  hcl_event_counter u_frames (
    .clk            (clk),
    .rst_n          (rst_n),
    .count_event    (count_frame),
    .snapshot       (snapshot),
    .snapshot_value (frames)
  );

  hcl_event_counter u_records (
    .clk            (clk),
    .rst_n          (rst_n),
    .count_event    (count_record),
    .snapshot       (snapshot),
    .snapshot_value (records)
  );

  hcl_event_counter u_joins (
    .clk            (clk),
    .rst_n          (rst_n),
    .count_event    (count_join),
    .snapshot       (snapshot),
    .snapshot_value (joins)
  );

  // link word, straight to the apb side
  always_comb begin
    read_data = '0;
    if (link_select) begin
      case (counter_address)
        2'd0: read_data = frames;
        2'd1: read_data = records;
        default: read_data = joins;
      endcase
    end
  end

endmodule
