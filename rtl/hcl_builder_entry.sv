module hcl_builder_entry (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [8:0]      next_row,
  input  logic [5:0]      next_block_below,
  input  logic [5:0]      next_block_above,
  input  logic            next_block_below_valid,
  input  logic            next_block_above_valid,
  input  logic [5:0]      next_column,
  input  logic [5:0]      next_column_before,
  input  logic            next_column_before_valid,
  input  logic [3:0]      next_same_select,
  input  logic [3:0]      next_left_select,
  input  logic [7:0]      next_up,
  input  logic [7:0]      next_same,
  input  logic [7:0]      next_down,
  input  logic            view_load,

  input  logic            last,
  input  logic            last_opened,
  input  logic [3:0]      last_position,
  input  logic            last_adjacent,
  input  logic            last_near,
  input  logic            last_same_column,
  input  logic            last_next_column,

  input  logic [8:0]      hit_row,
  input  logic [5:0]      hit_block_below,
  input  logic [5:0]      hit_column,
  input  logic [5:0]      hit_column_before,
  input  logic            hit_column_before_valid,
  input  logic [3:0]      hit_column_select,
  input  logic [7:0]      hit_same,
  input  logic            write,
  input  logic            close,
  input  logic            drain,

  output logic [3:0]      touch,
  output logic            joins,
  output logic            past,
  output logic            trailing,
  output logic            live,
  output logic            closed,
  output logic [5:0]      anchor_column,
  output logic [8:0]      anchor_row,
  output logic [5:0]      last_column,
  output logic [1:0]      width,
  output logic [8:0]      low_row,
  output logic [3:0][7:0] bitmap
);

  // bitmaps are kept by column mod 4 and row mod 8, so no offset from the
  // anchor is needed to find a pixel
  logic [2:0] span;

  // next hit against the stored entry
  logic              column_same;
  logic              column_next;
  logic              block_same;
  logic              block_after;
  logic              block_before;
  logic signed [3:0] row_step;
  logic signed [4:0] next_rows;
  logic signed [4:0] span_floor;
  logic              window_up;
  logic              window_same;
  logic              window_down;
  logic        [7:0] same_bits;
  logic        [7:0] left_bits;
  logic        [3:0] next_touch;
  logic              next_rows_fit;
  logic              next_columns_fit;

  assign column_same = next_column == last_column;
  assign column_next = next_column_before_valid & (next_column_before == last_column);

  assign block_same = next_row[8:3] == low_row[8:3];
  assign block_after = next_block_below_valid & (next_block_below == low_row[8:3]);
  assign block_before = next_block_above_valid & (next_block_above == low_row[8:3]);
  assign row_step = 4'({1'b0, next_row[2:0]}) - 4'({1'b0, low_row[2:0]});

  // row - low_row, or -16 when further than a block away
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

  // a row counts only inside low_row to low_row + 7
  assign window_up = (next_rows >= 5'sd1) && (next_rows <= 5'sd8);
  assign window_same = (next_rows >= 5'sd0) && (next_rows <= 5'sd7);
  assign window_down = (next_rows >= -5'sd1) && (next_rows <= 5'sd6);

  always_comb begin
    same_bits = 8'd0;
    left_bits = 8'd0;
    for (int j = 0; j < 4; j++) begin
      if (next_same_select[j] && column_same) begin
        same_bits = bitmap[j];
      end
      if (next_left_select[j] && (column_same || column_next)) begin
        left_bits = bitmap[j];
      end
    end
  end

  assign next_touch[0] = live & window_up & (|(left_bits & next_up));
  assign next_touch[1] = live & window_same & (|(left_bits & next_same));
  assign next_touch[2] = live & window_down & (|(left_bits & next_down));
  assign next_touch[3] = live & window_up & (|(same_bits & next_up));

  assign span_floor = 5'(span) - 5'sd7;
  assign next_rows_fit = (next_rows <= 5'sd7) && (next_rows >= span_floor);
  assign next_columns_fit = column_same | (column_next & (width != 2'd3));

  // view of the hit in the loop, taken a cycle early. The previous hit may
  // have gone into this entry since; the last_ inputs hold while the hit
  // waits, so the join is corrected here and the view never written back.
  logic [3:0] view_touch;
  logic       view_rows_fit;
  logic       view_join;
  logic       last_fit;

  assign touch = (view_touch | (last ? last_position : 4'd0)) & {4{live}};
  assign last_fit = (last_opened | (view_rows_fit & last_near))
                  & (last_same_column | (last_next_column & (width != 2'd3)));
  assign joins = live & (last ? (((|view_touch) | last_adjacent) & last_fit) : view_join);

  always_ff @(posedge clk) begin
    if (view_load) begin
      view_touch <= next_touch;
      view_rows_fit <= next_rows_fit;
      view_join <= (|next_touch) & next_rows_fit & next_columns_fit;
    end
  end

  // hit in the loop against the entry as it is now, for closing and update
  logic              hit_same_column;
  logic              hit_next_column;
  logic              hit_block_same;
  logic              hit_block_after;
  logic signed [3:0] hit_row_step;
  logic signed [4:0] rows;

  assign hit_same_column = hit_column == last_column;
  assign hit_next_column = hit_column_before_valid & (hit_column_before == last_column);
  assign past = live & ~hit_same_column & ~hit_next_column;
  assign trailing = live & hit_next_column;

  assign hit_block_same = hit_row[8:3] == low_row[8:3];
  assign hit_block_after = hit_block_below == low_row[8:3];
  assign hit_row_step = 4'({1'b0, hit_row[2:0]}) - 4'({1'b0, low_row[2:0]});

  // hit_row - low_row, only used when the hit joins and then within -7 to 7,
  // so low_row lies in the hit's own row block or one next to it
  always_comb begin
    if (hit_block_same) begin
      rows = 5'(hit_row_step);
    end else if (hit_block_after) begin
      rows = 5'(hit_row_step) + 5'sd8;
    end else begin
      rows = 5'(hit_row_step) - 5'sd8;
    end
  end

  // hit update; a free entry is written only to open it, so the entry's own
  // state chooses between opening and joining
  always_ff @(posedge clk) begin
    if (write) begin
      last_column <= hit_column;
      if (!live) begin
        anchor_column <= hit_column;
        anchor_row <= hit_row;
        low_row <= hit_row;
        span <= 3'd0;
        width <= 2'd0;
        for (int j = 0; j < 4; j++) begin
          bitmap[j] <= hit_column_select[j] ? hit_same : 8'd0;
        end
      end else begin
        width <= hit_column[1:0] - anchor_column[1:0];
        for (int j = 0; j < 4; j++) begin
          if (hit_column_select[j]) begin
            bitmap[j] <= bitmap[j] | hit_same;
          end
        end
        if (rows < 5'sd0) begin
          low_row <= hit_row;
          span <= span - rows[2:0];
        end else if (rows[2:0] > span) begin
          span <= rows[2:0];
        end
      end
    end
  end

  // free, live, closed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 1'b0;
      closed <= 1'b0;
    end else begin
      if (write) begin
        live <= 1'b1;
      end
      if (close) begin
        live <= 1'b0;
        closed <= 1'b1;
      end
      if (drain) begin
        closed <= 1'b0;
      end
    end
  end

endmodule
