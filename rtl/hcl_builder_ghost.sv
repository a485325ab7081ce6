module hcl_builder_ghost (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [8:0] next_row,
  input  logic [5:0] next_block_below,
  input  logic [5:0] next_block_above,
  input  logic       next_block_below_valid,
  input  logic       next_block_above_valid,
  input  logic [5:0] next_column,
  input  logic [5:0] next_column_before,
  input  logic       next_column_before_valid,
  input  logic [7:0] next_up,
  input  logic [7:0] next_same,
  input  logic [7:0] next_down,
  input  logic       view_load,

  input  logic       remap,
  input  logic [3:0] remap_touch,

  input  logic       write,
  input  logic [5:0] write_anchor_column,
  input  logic [8:0] write_anchor_row,
  input  logic [5:0] write_last_column,
  input  logic [8:0] write_low_row,
  input  logic [7:0] write_last_bits,
  input  logic [7:0] write_prior_bits,
  input  logic       expire,

  output logic [3:0] touch,
  output logic       past,
  output logic       valid,
  output logic [5:0] anchor_column,
  output logic [8:0] anchor_row
);

  logic [5:0] last_column;
  logic [8:0] low_row;
  logic [7:0] last_bits;
  logic [7:0] prior_bits;

  // next hit against the last two columns
  logic              column_same;
  logic              column_next;
  logic              block_same;
  logic              block_after;
  logic              block_before;
  logic signed [3:0] row_step;
  logic signed [4:0] next_rows;
  logic              window_up;
  logic              window_same;
  logic              window_down;
  logic        [7:0] same_bits;
  logic        [7:0] left_bits;
  logic        [3:0] next_touch;

  assign column_same = next_column == last_column;
  assign column_next = next_column_before_valid & (next_column_before == last_column);

  assign block_same = next_row[8:3] == low_row[8:3];
  assign block_after = next_block_below_valid & (next_block_below == low_row[8:3]);
  assign block_before = next_block_above_valid & (next_block_above == low_row[8:3]);
  assign row_step = 4'({1'b0, next_row[2:0]}) - 4'({1'b0, low_row[2:0]});

  always_comb begin
    if (block_same) begin
      next_rows = 5'(row_step);
    end else if (block_after) begin
      next_rows = 5'(row_step) + 5'sd8;
    end else if (block_before) begin
      next_rows = 5'(row_step) - 5'sd8;
    end else begin
      next_rows = -5'sd16;
    end
  end

  assign window_up = (next_rows >= 5'sd1) && (next_rows <= 5'sd8);
  assign window_same = (next_rows >= 5'sd0) && (next_rows <= 5'sd7);
  assign window_down = (next_rows >= -5'sd1) && (next_rows <= 5'sd6);

  assign same_bits = column_same ? last_bits : 8'd0;
  assign left_bits = column_same ? prior_bits : (column_next ? last_bits : 8'd0);

  assign next_touch[0] = valid & window_up & (|(left_bits & next_up));
  assign next_touch[1] = valid & window_same & (|(left_bits & next_same));
  assign next_touch[2] = valid & window_down & (|(left_bits & next_down));
  assign next_touch[3] = valid & window_up & (|(same_bits & next_up));

  // view of the hit in the loop
  logic [3:0] view_touch;
  logic       view_past;

  assign touch = view_touch & {4{valid}};
  assign past = view_past & valid;

  // a forced close hands the victim's view to its ghost
  always_ff @(posedge clk) begin
    if (view_load) begin
      view_touch <= next_touch;
      view_past <= ~column_same & ~column_next;
    end else if (remap) begin
      view_touch <= remap_touch;
      view_past <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      anchor_column <= write_anchor_column;
      anchor_row <= write_anchor_row;
      last_column <= write_last_column;
      low_row <= write_low_row;
      last_bits <= write_last_bits;
      prior_bits <= write_prior_bits;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (write) begin
      valid <= 1'b1;
    end else if (expire) begin
      valid <= 1'b0;
    end
  end

endmodule
