module hcl_core_counters (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       count_hit,
  input  logic [7:0]       count_cluster,
  input  logic [7:0]       count_stall,
  input  logic [7:0]       count_discard,
  input  logic [7:0]       count_split,
  input  logic             snapshot_request,
  output logic             snapshot_acknowledge,
  output logic [7:0][31:0] hits,
  output logic [7:0][31:0] clusters,
  output logic [7:0][31:0] stalls,
  output logic [7:0][31:0] discards,
  output logic [7:0][15:0] splits,
  output logic [7:0]       split_seen
);

  logic request_sync;
  logic snapshot;

  hcl_sync u_request_sync (
    .clk      (clk),
    .async_in (snapshot_request),
    .sync_out (request_sync)
  );

  // the acknowledge has no reset, so a snapshot requested during a core
  // reset completes at once and the snapshot keeps its reset value
  always_ff @(posedge clk) begin
    snapshot_acknowledge <= request_sync;
  end

  assign snapshot = request_sync & ~snapshot_acknowledge;

  // sticky split status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      split_seen <= '0;
    else
      split_seen <= split_seen | count_split;
  end

  for (genvar k = 0; k < 8; k++) begin : g_region
    hcl_event_counter u_hits (
      .clk            (clk),
      .rst_n          (rst_n),
      .count_event    (count_hit[k]),
      .snapshot       (snapshot),
      .snapshot_value (hits[k])
    );

    hcl_event_counter u_clusters (
      .clk            (clk),
      .rst_n          (rst_n),
      .count_event    (count_cluster[k]),
      .snapshot       (snapshot),
      .snapshot_value (clusters[k])
    );

    hcl_event_counter u_stalls (
      .clk            (clk),
      .rst_n          (rst_n),
      .count_event    (count_stall[k]),
      .snapshot       (snapshot),
      .snapshot_value (stalls[k])
    );

    hcl_event_counter u_discards (
      .clk            (clk),
      .rst_n          (rst_n),
      .count_event    (count_discard[k]),
      .snapshot       (snapshot),
      .snapshot_value (discards[k])
    );

    hcl_event_counter #(
      .WIDTH    (16),
      .SATURATE (1'b1)
    ) u_splits (
      .clk            (clk),
      .rst_n          (rst_n),
      .count_event    (count_split[k]),
      .snapshot       (snapshot),
      .snapshot_value (splits[k])
    );
  end

endmodule
