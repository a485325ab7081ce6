module hcl_stitch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [6:0]       head_left_valid,
  input  logic [6:0][31:0] head_left,
  output logic [6:0]       pop_left,
  input  logic [6:0]       head_right_valid,
  input  logic [6:0][31:0] head_right,
  output logic [6:0]       pop_right,
  output logic             record_valid,
  input  logic             record_ready,
  output logic [63:0]      record_data,
  output logic             record_frame_done
);

  localparam int BOUNDARIES = 7;

  typedef struct packed {
    logic [3:0] tag;
    logic [5:0] left_column;
    logic [8:0] left_row;
    logic [5:0] right_column;
    logic [8:0] right_row;
  } link_t;

  typedef struct packed {
    logic       frame_done;
    logic [3:0] tag;
    logic [8:0] first_column;
    logic [8:0] first_row;
    logic [8:0] second_column;
    logic [8:0] second_row;
  } entry_t;

  logic [6:0]       left_marker;
  logic [6:0]       right_marker;
  logic [6:0][9:0]  difference;
  logic [6:0][4:0]  left_length;
  logic [6:0][4:0]  right_length;
  logic [6:0][9:0]  balance;
  logic [6:0]       touch;
  logic [6:0]       gives_link;
  logic [6:0]       finish;
  logic [6:0]       advance_left;
  logic [6:0]       advance_right;
  logic [6:0]       can_move;
  logic [6:0]       finished;

  logic [6:0][33:0] link;
  logic [6:0]       link_full;
  logic [6:0]       above_last;
  logic [6:0]       masked;
  logic [6:0]       candidates;
  logic [6:0]       drain;
  logic             token;
  logic [3:0]       finished_tag;
  link_t            chosen;
  logic [2:0]       chosen_boundary;

  logic             room;
  logic             push;
  logic             take;
  entry_t           incoming;
  entry_t           slot_head;
  entry_t           slot_next;
  logic [1:0]       count;

  // walk step of every boundary, from the registered heads. Runs of
  // first rows a1, a2 and lengths l1, l2 are compared through the one
  // subtraction d = a2 - a1, to keep a single adder in the loop: they touch
  // when -l2 <= d <= l1, and the left run ends first or with the right one
  // when l1 - l2 <= d.
  for (genvar k = 0; k < BOUNDARIES; k++) begin : g_step
    assign left_marker[k] = head_left[k][31];
    assign right_marker[k] = head_right[k][31];
    assign difference[k] = {1'b0, head_right[k][26:18]} - {1'b0, head_left[k][26:18]};
    assign left_length[k] = {2'b00, head_left[k][17:15]} + 5'd1;
    assign right_length[k] = {2'b00, head_right[k][17:15]} + 5'd1;
    assign balance[k] = {5'd0, left_length[k]} - {5'd0, right_length[k]};
    assign touch[k] = $signed(difference[k]) <= $signed({5'd0, left_length[k]})
                    && $signed(difference[k]) >= -$signed({5'd0, right_length[k]});
    assign gives_link[k] = !left_marker[k] && !right_marker[k] && touch[k];
    assign finish[k] = left_marker[k] && right_marker[k];
    assign advance_left[k] = right_marker[k] || (!left_marker[k] && $signed(balance[k]) <= $signed(difference[k]));
    assign advance_right[k] = left_marker[k] || (!right_marker[k] && $signed(difference[k]) <= $signed(balance[k]));
  end

  // every boundary whose walk can move steps in the same cycle. A step that
  // gives a link needs its own link register to be free, so no arbitration
  // lies between the compare and the next read address.
  assign can_move = head_left_valid & head_right_valid & ~finished & (~gives_link | ~link_full);
  assign pop_left = can_move & advance_left;
  assign pop_right = can_move & advance_right;

  for (genvar k = 0; k < BOUNDARIES; k++) begin : g_link
    always_ff @(posedge clk) begin
      if (can_move[k] && gives_link[k]) begin
        link[k] <= {head_left[k][30:27], head_left[k][14:9], head_left[k][8:0],
                    head_right[k][14:9], head_right[k][8:0]};
      end
    end
  end

  // link registers leave round robin, from the boundary after the last one
  // served. A boundary that has finished the frame waits until all seven
  // have finished it and their links have left, so no link record of the
  // next frame goes ahead of the frame-done token.
  always_comb begin
    masked = link_full & above_last;
    if (masked != 7'd0) begin
      candidates = masked;
    end else begin
      candidates = link_full;
    end
    if (room) begin
      drain = candidates & (~candidates + 7'd1);
    end else begin
      drain = 7'd0;
    end
    token = &finished && link_full == 7'd0 && room;
  end

  always_comb begin
    chosen = '0;
    chosen_boundary = 3'd0;
    for (int k = 0; k < BOUNDARIES; k++) begin
      if (drain[k]) begin
        chosen = link[k];
        chosen_boundary = 3'(k);
      end
    end
    incoming.frame_done = token;
    incoming.tag = token ? finished_tag : chosen.tag;
    incoming.first_column = {chosen_boundary, chosen.left_column};
    incoming.first_row = chosen.left_row;
    incoming.second_column = {chosen_boundary + 3'd1, chosen.right_column};
    incoming.second_row = chosen.right_row;
    push = token || drain != 7'd0;
  end

  assign room = count != 2'd2;

  // the packer lies across the channel and its ready is registered here;
  // the head stays offered until this register shows that it was taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take <= 1'b0;
    end else begin
      take <= record_ready;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_full <= 7'd0;
      above_last <= 7'h7f;
      finished <= 7'd0;
      count <= 2'd0;
    end else begin
      link_full <= (link_full & ~drain) | (can_move & gives_link);
      if (drain != 7'd0) begin
        above_last <= ~(drain | (drain - 7'd1));
      end
      if (token) begin
        finished <= 7'd0;
      end else begin
        finished <= finished | (can_move & finish);
      end
      count <= count + {1'b0, push} - {1'b0, take};
    end
  end

  // the token carries the tag of the frame it ends, taken from boundary 0's
  // markers because every boundary walks the same frame
  always_ff @(posedge clk) begin
    if (can_move[0] && finish[0]) begin
      finished_tag <= head_left[0][30:27];
    end
  end

  // record queue of two entries
  always_ff @(posedge clk) begin
    if (push && (count == 2'd0 || (count == 2'd1 && take))) begin
      slot_head <= incoming;
    end else if (take && count == 2'd2) begin
      slot_head <= slot_next;
    end
    if (push && count == 2'd1 && !take) begin
      slot_next <= incoming;
    end
  end

  assign record_valid = count != 2'd0;
  assign record_frame_done = slot_head.frame_done;
  assign record_data = {2'b01, slot_head.tag, slot_head.first_column, slot_head.first_row,
                        slot_head.second_column, slot_head.second_row, 22'd0};

endmodule
