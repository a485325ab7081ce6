module hcl_builder_runs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hit,
  input  logic [8:0]  hit_row,
  input  logic [5:0]  anchor_column,
  input  logic [8:0]  anchor_row,
  input  logic [3:0]  tag,
  input  logic        flush,

  output logic        run_valid,
  input  logic        run_ready,
  output logic [31:0] run_data,
  output logic [1:0]  occupancy,
  output logic [1:0]  kept
);

  // run being cut
  logic       current;
  logic [8:0] first_row;
  logic [2:0] length;
  logic [5:0] current_anchor_column;
  logic [8:0] current_anchor_row;
  logic       extend;
  logic [8:0] next_row;

  // a record spans at most eight rows, so a run cut at every change of
  // record is never longer than eight
  assign next_row = first_row + 9'(length) + 9'd1;
  assign extend = current
                & (hit_row == next_row)
                & (anchor_column == current_anchor_column)
                & (anchor_row == current_anchor_row);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= 1'b0;
    end else if (flush) begin
      current <= 1'b0;
    end else if (hit) begin
      current <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (hit) begin
      if (extend) begin
        length <= length + 3'd1;
      end else begin
        first_row <= hit_row;
        length <= 3'd0;
        current_anchor_column <= anchor_column;
        current_anchor_row <= anchor_row;
      end
    end
  end

  // words leaving this cycle
  logic [31:0] run_word;
  logic [31:0] marker_word;
  logic [1:0]  push_count;
  logic [31:0] push_first;

  assign run_word = {1'b0, tag, first_row, length, current_anchor_column, current_anchor_row};
  assign marker_word = {1'b1, tag, 27'd0};

  always_comb begin
    push_count = 2'd0;
    push_first = run_word;
    if (flush) begin
      if (current) begin
        push_count = 2'd2;
      end else begin
        push_count = 2'd1;
        push_first = marker_word;
      end
    end else if (hit && current && !extend) begin
      push_count = 2'd1;
    end
  end

  // three-word queue, head in slot 0
  logic [2:0][31:0] slot;
  logic [1:0]       count;
  logic             pop;

  assign pop = run_valid & run_ready;
  assign kept = count - 2'(pop);

  always_ff @(posedge clk) begin
    if (pop) begin
      slot[0] <= slot[1];
      slot[1] <= slot[2];
    end
    if (push_count != 2'd0) begin
      slot[kept] <= push_first;
    end
    if (push_count == 2'd2) begin
      slot[kept + 2'd1] <= marker_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= kept + push_count;
    end
  end

  assign run_valid = count != 2'd0;
  assign run_data = slot[0];
  assign occupancy = count;

  // checks are armed by the first reset, because the state is random before it
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_room: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) 3'(kept) + 3'(push_count) <= 3'd3);

endmodule
