module hcl_region_counters #(
  parameter int REGION = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count_hit,
  input  logic        count_cluster,
  input  logic        count_stall,
  input  logic        count_discard,
  input  logic        count_split,
  input  logic        snapshot,
  output logic        split_seen,
  input  logic [5:0]  counter_address,
  input  logic        region_select,
  input  logic [31:0] read_in,
  output logic [31:0] read_out
);

  logic [31:0] hits;
  logic [31:0] clusters;
  logic [31:0] stalls;
  logic [31:0] discards;
  logic [15:0] splits;
  logic        selected;
  logic [31:0] word;

  hcl_event_counter u_hits (
    .clk            (clk),
    .rst_n          (rst_n),
    .count_event    (count_hit),
    .snapshot       (snapshot),
    .snapshot_value (hits)
  );

  hcl_event_counter u_clusters (
    .clk            (clk),
    .rst_n          (rst_n),
    .count_event    (count_cluster),
    .snapshot       (snapshot),
    .snapshot_value (clusters)
  );

  hcl_event_counter u_stalls (
    .clk            (clk),
    .rst_n          (rst_n),
    .count_event    (count_stall),
    .snapshot       (snapshot),
    .snapshot_value (stalls)
  );

  hcl_event_counter u_discards (
    .clk            (clk),
    .rst_n          (rst_n),
    .count_event    (count_discard),
    .snapshot       (snapshot),
    .snapshot_value (discards)
  );

  hcl_event_counter #(
    .WIDTH    (16),
    .SATURATE (1'b1)
  ) u_splits (
    .clk            (clk),
    .rst_n          (rst_n),
    .count_event    (count_split),
    .snapshot       (snapshot),
    .snapshot_value (splits)
  );

  // sticky split status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      split_seen <= 1'b0;
    else
      split_seen <= split_seen | count_split;
  end

  // read chain stage
  // The select is pclk logic. The apb side takes the word only while no
  // snapshot is in progress, and the snapshot registers hold still then.
  assign selected = region_select & (counter_address[5:3] == 3'(REGION));

  always_comb begin
    word = '0;
    if (selected) begin
      case (counter_address[2:0])
        3'd0: word = hits;
        3'd1: word = clusters;
        3'd2: word = stalls;
        3'd3: word = discards;
        default: word = {16'd0, splits};
      endcase
    end
  end

  assign read_out = read_in | word;

endmodule
