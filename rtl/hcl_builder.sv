module hcl_builder #(
  parameter int REGION = 0,
  parameter int OPEN_ENTRIES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [8:0]  in_row,
  input  logic [5:0]  in_column,
  input  logic        in_frame_end,
  input  logic        in_valid,
  output logic        in_ready,

  input  logic        running,
  input  logic        start,
  input  logic [3:0]  frame_tag_base,
  input  logic        region_mask,
  input  logic [3:0]  retired_frames,
  output logic        port_idle,

  output logic        record_valid,
  input  logic        record_ready,
  output logic [63:0] record_data,
  output logic        record_frame_done,

  output logic        left_run_valid,
  input  logic        left_run_ready,
  output logic [31:0] left_run_data,
  output logic        right_run_valid,
  input  logic        right_run_ready,
  output logic [31:0] right_run_data,

  output logic        count_hit,
  output logic        count_cluster,
  output logic        count_stall,
  output logic        count_discard,
  output logic        count_split
);

  localparam int ENTRIES = OPEN_ENTRIES;
  localparam int GHOSTS = 4;
  localparam int SLOTS = ENTRIES + GHOSTS;
  localparam logic [2:0] REGION_BITS = 3'(REGION);
  localparam bit HAS_LEFT = REGION > 0;
  localparam bit HAS_RIGHT = REGION < 7;

  function automatic logic [ENTRIES-1:0] first_entry(input logic [ENTRIES-1:0] request);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      first_entry[i] = request[i] & ~seen;
      seen = seen | request[i];
    end
  endfunction

  function automatic logic [SLOTS-1:0] first_slot(input logic [SLOTS-1:0] request);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      first_slot[i] = request[i] & ~seen;
      seen = seen | request[i];
    end
  endfunction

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

  // port: start, stop, mask, frame count
  logic       masked;
  logic [3:0] frame_count;
  logic [3:0] frame_tag;
  logic       at_boundary;
  logic       last_frame_end;
  logic [5:0] quiet;
  logic       port_quiet;

  logic       masked_now;
  logic [3:0] frame_count_now;
  logic [3:0] frame_tag_now;
  logic       at_boundary_now;
  logic       accept;
  logic       discard;
  logic       push;
  logic       frame_step;
  logic [3:0] frame_count_next;
  logic [3:0] frame_tag_next;
  logic       at_boundary_next;
  logic       masked_next;
  logic       lead_block;

  // The control values come from the APB column and the retired count from
  // the packer in the middle of the die, so each is registered here first.
  // A late retired count only holds the port longer, and the control values
  // reach this register in the cycle in which frame control's enable reaches
  // its own.
  logic [3:0] frame_tag_seen;
  logic       region_mask_seen;
  logic [3:0] retired_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_tag_seen <= 4'd0;
      region_mask_seen <= 1'b0;
      retired_seen <= 4'd0;
    end else begin
      frame_tag_seen <= frame_tag_base;
      region_mask_seen <= region_mask;
      retired_seen <= retired_frames;
    end
  end

  // running and start come from frame control's registers a cycle after the
  // strobe, which is the earliest cycle of the frame's first transfer. The
  // frame count carries on across a restart, as the retired count does.
  assign masked_now = start ? region_mask_seen : masked;
  assign frame_count_now = frame_count;
  assign frame_tag_now = start ? frame_tag_seen : frame_tag;
  assign at_boundary_now = start | at_boundary;

  assign accept = in_valid & in_ready;
  assign discard = accept & ~in_frame_end & (~running | masked_now);
  assign push = accept & running & ~(masked_now & ~in_frame_end);
  assign frame_step = accept & running & in_frame_end;

  assign frame_count_next = frame_count_now + 4'(frame_step);
  assign frame_tag_next = frame_tag_now + 4'(frame_step);
  assign at_boundary_next = (accept & running) ? in_frame_end : at_boundary_now;
  assign masked_next = frame_step ? region_mask_seen : masked_now;

  // frame n may start only while n - R mod 16 is below 8; both outcomes are
  // formed before the port's frame_end arrives
  logic lead_hold;
  logic lead_step;

  assign lead_hold = 4'(frame_count_now - retired_seen) >= 4'd8;
  assign lead_step = 4'(frame_count_now + 4'd1 - retired_seen) >= 4'd8;
  assign lead_block = at_boundary_next & (frame_step ? lead_step : lead_hold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      masked <= 1'b0;
      frame_count <= 4'd0;
      frame_tag <= 4'd0;
      at_boundary <= 1'b1;
      last_frame_end <= 1'b0;
      quiet <= 6'd0;
    end else begin
      masked <= masked_next;
      frame_count <= frame_count_next;
      frame_tag <= frame_tag_next;
      at_boundary <= at_boundary_next;
      if (accept) begin
        last_frame_end <= in_frame_end;
      end
      if (in_valid) begin
        quiet <= 6'd0;
      end else if (!port_quiet) begin
        quiet <= quiet + 6'd1;
      end
    end
  end

  // a strip may leave valid low for 32 cycles while it owes a frame
  assign port_quiet = quiet == 6'd33;

  // skid buffer, head a_ feeds the compare
  logic       a_valid;
  logic       a_end;
  logic [8:0] a_row;
  logic [5:0] a_column;
  logic [3:0] a_tag;
  logic [7:0] a_row_select;
  logic [3:0] a_same_select;
  logic [3:0] a_left_select;
  logic [5:0] a_block_below;
  logic [5:0] a_block_above;
  logic       a_block_below_valid;
  logic       a_block_above_valid;
  logic [5:0] a_column_before;
  logic       a_column_before_valid;
  logic       t_valid;
  logic       t_end;
  logic [8:0] t_row;
  logic [5:0] t_column;
  logic [3:0] t_tag;
  logic       b_load;
  logic       a_pop;
  logic       a_valid_next;
  logic       t_valid_next;

  assign a_pop = a_valid & b_load;

  always_comb begin
    if (a_pop || !a_valid) begin
      a_valid_next = t_valid | push;
      t_valid_next = t_valid & push;
    end else begin
      a_valid_next = 1'b1;
      t_valid_next = t_valid | push;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      t_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      a_valid <= a_valid_next;
      t_valid <= t_valid_next;
      in_ready <= ~t_valid_next & ~lead_block;
    end
  end

  assign port_idle = last_frame_end & port_quiet;

  // what every entry and ghost compares with is kept ready in the head:
  // the neighbouring row blocks and column, row mod 8 and column mod 4 decoded
  logic [8:0] a_row_next;
  logic [5:0] a_column_next;

  assign a_row_next = t_valid ? t_row : in_row;
  assign a_column_next = t_valid ? t_column : in_column;

  always_ff @(posedge clk) begin
    if (a_pop || !a_valid) begin
      a_row <= a_row_next;
      a_row_select <= 8'd1 << a_row_next[2:0];
      a_block_below <= a_row_next[8:3] - 6'd1;
      a_block_above <= a_row_next[8:3] + 6'd1;
      a_block_below_valid <= a_row_next[8:3] != 6'd0;
      a_block_above_valid <= a_row_next[8:3] != 6'd63;
      a_column <= a_column_next;
      a_column_before <= a_column_next - 6'd1;
      a_column_before_valid <= a_column_next != 6'd0;
      a_same_select <= 4'd1 << a_column_next[1:0];
      a_left_select <= 4'd1 << (a_column_next[1:0] - 2'd1);
      if (t_valid) begin
        a_end <= t_end;
        a_tag <= t_tag;
      end else begin
        a_end <= in_frame_end;
        a_tag <= frame_tag_now;
      end
    end
    if (push) begin
      t_end <= in_frame_end;
      t_row <= in_row;
      t_column <= in_column;
      t_tag <= frame_tag_now;
    end
  end

  // loop stage
  logic       b_valid;
  logic       b_end;
  logic       b_closing_done;
  logic [8:0] b_row;
  logic [5:0] b_column;
  logic [3:0] b_tag;
  logic       b_hit;
  logic       b_go;

  assign b_hit = b_valid & ~b_end;

  // the next hit's rows r-1, r and r+1 as one-hot of row mod 8, and the
  // hit's row and column decoded, shared by every entry and ghost
  logic [7:0] next_up;
  logic [7:0] next_same;
  logic [7:0] next_down;
  logic [7:0] hit_same;
  logic [3:0] hit_column_select;
  logic [5:0] hit_block_below;
  logic [5:0] hit_column_before;
  logic       hit_column_before_valid;

  assign next_same = a_row_select;
  assign next_up = {a_row_select[0], a_row_select[7:1]};
  assign next_down = {a_row_select[6:0], a_row_select[7]};
  assign hit_same = 8'd1 << b_row[2:0];
  assign hit_column_select = 4'd1 << b_column[1:0];
  assign hit_block_below = b_row[8:3] - 6'd1;
  assign hit_column_before = b_column - 6'd1;
  assign hit_column_before_valid = b_column != 6'd0;

  // next hit against the hit, for the bypass
  logic              step_same_column;
  logic              step_next_column;
  logic signed [9:0] step_delta;
  logic signed [4:0] step_rows;
  logic        [3:0] step_position;
  logic              step_near;

  assign step_same_column = a_column == b_column;
  assign step_next_column = a_column_before_valid & (a_column_before == b_column);
  assign step_delta = 10'({1'b0, a_row}) - 10'({1'b0, b_row});

  always_comb begin
    if (step_delta < -10'sd8) begin
      step_rows = -5'sd8;
    end else if (step_delta > 10'sd8) begin
      step_rows = 5'sd8;
    end else begin
      step_rows = step_delta[4:0];
    end
  end

  // position of the hit seen from the next hit: up-left, left, down-left, up
  assign step_position[0] = step_next_column && (step_rows == 5'sd1);
  assign step_position[1] = step_next_column && (step_rows == 5'sd0);
  assign step_position[2] = step_next_column && (step_rows == -5'sd1);
  assign step_position[3] = step_same_column && (step_rows == 5'sd1);
  assign step_near = (step_rows >= -5'sd7) && (step_rows <= 5'sd7);

  logic [ENTRIES-1:0] last_entry;
  logic               last_opened;
  logic [3:0]         last_position;
  logic               last_adjacent;
  logic               last_near;
  logic               last_same_column;
  logic               last_next_column;

  always_ff @(posedge clk) begin
    if (b_load) begin
      last_position <= step_position;
      last_adjacent <= |step_position;
      last_near <= step_near;
      last_same_column <= step_same_column;
      last_next_column <= step_next_column;
    end
  end

  // table
  logic [ENTRIES-1:0]      entry_live;
  logic [ENTRIES-1:0]      entry_closed;
  logic [ENTRIES-1:0]      entry_free;
  logic [ENTRIES-1:0]      entry_join;
  logic [ENTRIES-1:0]      entry_past;
  logic [ENTRIES-1:0]      entry_trailing;
  logic [ENTRIES-1:0]      entry_write;
  logic [ENTRIES-1:0]      entry_close;
  logic [ENTRIES-1:0]      entry_drain;
  logic [3:0]              entry_touch [ENTRIES];
  logic [5:0]              entry_anchor_column [ENTRIES];
  logic [8:0]              entry_anchor_row [ENTRIES];
  logic [5:0]              entry_last_column [ENTRIES];
  logic [1:0]              entry_width [ENTRIES];
  logic [8:0]              entry_low_row [ENTRIES];
  logic [3:0][7:0]         entry_bitmap [ENTRIES];
  logic                    open;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    hcl_builder_entry u_entry (
      .clk           (clk),
      .rst_n         (rst_n),
      .next_row                 (a_row),
      .next_block_below         (a_block_below),
      .next_block_above         (a_block_above),
      .next_block_below_valid   (a_block_below_valid),
      .next_block_above_valid   (a_block_above_valid),
      .next_column              (a_column),
      .next_column_before       (a_column_before),
      .next_column_before_valid (a_column_before_valid),
      .next_same_select         (a_same_select),
      .next_left_select         (a_left_select),
      .next_up                  (next_up),
      .next_same                (next_same),
      .next_down                (next_down),
      .view_load                (b_load),
      .last                     (last_entry[e]),
      .last_opened              (last_entry[e] & last_opened),
      .last_position            (last_position),
      .last_adjacent            (last_adjacent),
      .last_near                (last_near),
      .last_same_column         (last_same_column),
      .last_next_column         (last_next_column),
      .hit_row                  (b_row),
      .hit_block_below          (hit_block_below),
      .hit_column               (b_column),
      .hit_column_before        (hit_column_before),
      .hit_column_before_valid  (hit_column_before_valid),
      .hit_column_select        (hit_column_select),
      .hit_same                 (hit_same),
      .write                    (entry_write[e]),
      .close                    (entry_close[e]),
      .drain                    (entry_drain[e]),
      .touch                    (entry_touch[e]),
      .joins                    (entry_join[e]),
      .past                     (entry_past[e]),
      .trailing                 (entry_trailing[e]),
      .live                     (entry_live[e]),
      .closed                   (entry_closed[e]),
      .anchor_column            (entry_anchor_column[e]),
      .anchor_row               (entry_anchor_row[e]),
      .last_column              (entry_last_column[e]),
      .width                    (entry_width[e]),
      .low_row                  (entry_low_row[e]),
      .bitmap                   (entry_bitmap[e])
    );
    assign entry_free[e] = ~entry_live[e] & ~entry_closed[e];
  end

  // ghost list
  logic [GHOSTS-1:0] ghost_valid;
  logic [GHOSTS-1:0] ghost_past;
  logic [GHOSTS-1:0] ghost_write;
  logic [GHOSTS-1:0] ghost_expire;
  logic [3:0]        ghost_touch [GHOSTS];
  logic [5:0]        ghost_anchor_column [GHOSTS];
  logic [8:0]        ghost_anchor_row [GHOSTS];
  logic [1:0]        ghost_pointer;
  logic [3:0]        victim_touch;
  logic [5:0]        pick_anchor_column;
  logic [8:0]        pick_anchor_row;
  logic [8:0]        pick_low_row;
  logic [1:0]        pick_width;
  logic [3:0][7:0]   pick_bitmap;
  logic [5:0]        pick_last_column;
  logic [7:0]        pick_last_bits;
  logic [7:0]        pick_prior_bits;

  for (genvar g = 0; g < GHOSTS; g++) begin : g_ghost
    hcl_builder_ghost u_ghost (
      .clk                 (clk),
      .rst_n               (rst_n),
      .next_row                 (a_row),
      .next_block_below         (a_block_below),
      .next_block_above         (a_block_above),
      .next_block_below_valid   (a_block_below_valid),
      .next_block_above_valid   (a_block_above_valid),
      .next_column              (a_column),
      .next_column_before       (a_column_before),
      .next_column_before_valid (a_column_before_valid),
      .next_up                  (next_up),
      .next_same                (next_same),
      .next_down                (next_down),
      .view_load                (b_load),
      .remap               (ghost_write[g]),
      .remap_touch         (victim_touch),
      .write               (ghost_write[g]),
      .write_anchor_column (pick_anchor_column),
      .write_anchor_row    (pick_anchor_row),
      .write_last_column   (pick_last_column),
      .write_low_row       (pick_low_row),
      .write_last_bits     (pick_last_bits),
      .write_prior_bits    (pick_prior_bits),
      .expire              (ghost_expire[g]),
      .touch               (ghost_touch[g]),
      .past                (ghost_past[g]),
      .valid               (ghost_valid[g]),
      .anchor_column       (ghost_anchor_column[g]),
      .anchor_row          (ghost_anchor_row[g])
    );
  end

  // match: join the entry of the previous hit if it holds the hit, else the
  // first other touched entry that holds it, else open a free one. Only the
  // previous hit's entry needs the bypass, so the priority works on views.
  logic [ENTRIES-1:0] join_select;
  logic [ENTRIES-1:0] other_select;
  logic [ENTRIES-1:0] free_select;
  logic [ENTRIES-1:0] entry_select;
  logic               last_join;
  logic               any_join;
  logic               any_free;

  assign last_join = |(entry_join & last_entry);
  assign other_select = first_entry(entry_join & ~last_entry);
  assign join_select = last_join ? last_entry : other_select;
  assign any_join = |entry_join;
  assign any_free = |entry_free;
  assign free_select = first_entry(entry_free);
  assign entry_select = any_join ? join_select : free_select;
  assign open = ~any_join;

  // links: neighbours next to each other are joined already, so at most two
  // groups remain: the left neighbour with everything, or up-left and up
  // apart from down-left
  logic [SLOTS-1:0] slot_up_left;
  logic [SLOTS-1:0] slot_left;
  logic [SLOTS-1:0] slot_down_left;
  logic [SLOTS-1:0] slot_up;
  logic [SLOTS-1:0] group_one;
  logic [SLOTS-1:0] group_two;
  logic             left_found;
  logic             join_in_one;
  logic             join_in_two;
  logic             link_one;
  logic             link_two;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_slot_entry
    assign slot_up_left[e] = entry_touch[e][0];
    assign slot_left[e] = entry_touch[e][1];
    assign slot_down_left[e] = entry_touch[e][2];
    assign slot_up[e] = entry_touch[e][3];
  end

  for (genvar g = 0; g < GHOSTS; g++) begin : g_slot_ghost
    assign slot_up_left[ENTRIES+g] = ghost_touch[g][0];
    assign slot_left[ENTRIES+g] = ghost_touch[g][1];
    assign slot_down_left[ENTRIES+g] = ghost_touch[g][2];
    assign slot_up[ENTRIES+g] = ghost_touch[g][3];
  end

  assign left_found = |slot_left;
  assign group_one = slot_up_left | slot_left | slot_up | (left_found ? slot_down_left : '0);
  assign group_two = left_found ? '0 : slot_down_left;
  assign join_in_one = |(join_select & group_one[ENTRIES-1:0]);
  assign join_in_two = |(join_select & group_two[ENTRIES-1:0]);
  assign link_one = (|group_one) & ~join_in_one;
  assign link_two = (|group_two) & ~join_in_two;

  // room in the link buffer and the run queues
  logic link_pending;
  logic link_room;
  logic post_links;
  logic left_hit_ok;
  logic left_end_ok;
  logic right_hit_ok;
  logic right_end_ok;

  assign link_room = ~link_pending & ~post_links;

  // loop control
  logic hit_go;
  logic force_close;
  logic force_found;
  logic force_pending;
  logic end_close;
  logic end_done;
  logic out_free;
  logic table_empty;
  logic [ENTRIES-1:0] pick;
  logic [ENTRIES-1:0] victim_next;

  // every stall but a full table comes from registers; a hit waits while
  // links are pending whether or not it touches anything, to keep the
  // touch tree out of this path
  logic hit_ready;

  assign hit_ready = b_hit & link_room & left_hit_ok & right_hit_ok;
  assign hit_go = hit_ready & (any_join | any_free);

  // with every entry live and none closing, the one with the earliest last
  // column (the hit's column - 1 if any) becomes a ghost. The close is done a
  // cycle after it is found, through the registered pick; the table cannot
  // change in between because the hit waits and no entry is closed or closing.
  assign force_found = b_hit & open & ~any_free & ~(|entry_closed) & ~(|entry_past) & ~force_pending;
  assign force_close = force_pending;
  assign victim_next = (|entry_trailing) ? first_entry(entry_trailing) : first_entry(entry_live);

  assign end_close = b_valid & b_end & ~b_closing_done & left_end_ok & right_end_ok;
  assign table_empty = ~(|entry_live) & ~(|entry_closed);
  assign end_done = b_valid & b_end & b_closing_done & table_empty
                  & ~link_pending & ~post_links & out_free;

  assign b_go = hit_go | end_done;
  assign b_load = ~b_valid | b_go;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_control
    assign entry_write[e] = hit_go & entry_select[e];
    assign entry_close[e] = (b_hit & entry_past[e])
                          | (end_close & entry_live[e])
                          | (force_close & pick[e]);
  end

  for (genvar g = 0; g < GHOSTS; g++) begin : g_ghost_control
    assign ghost_write[g] = force_close & (ghost_pointer == 2'(g));
    assign ghost_expire[g] = (b_hit & ghost_past[g]) | end_close;
  end

  always_comb begin
    victim_touch = 4'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      victim_touch = victim_touch | (pick[e] ? entry_touch[e] : 4'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_closing_done <= 1'b0;
      ghost_pointer <= 2'd0;
      force_pending <= 1'b0;
      last_entry <= '0;
      last_opened <= 1'b0;
    end else begin
      if (b_load) begin
        b_valid <= a_valid;
        b_closing_done <= 1'b0;
      end else if (end_close) begin
        b_closing_done <= 1'b1;
      end
      if (force_close) begin
        ghost_pointer <= ghost_pointer + 2'd1;
      end
      force_pending <= force_found;
      if (hit_go) begin
        last_entry <= entry_select;
        last_opened <= open;
      end else if (b_load) begin
        last_entry <= '0;
        last_opened <= 1'b0;
      end
    end
  end

  // the tag stays with the last transfer, so drains after it keep its frame
  always_ff @(posedge clk) begin
    if (a_pop) begin
      b_end <= a_end;
      b_row <= a_row;
      b_column <= a_column;
      b_tag <= a_tag;
    end
  end

  // drain one closed entry a cycle. The entry is picked a cycle ahead from
  // the next closed set; with none closed the pick is the forced-close victim,
  // which reads the same path into its ghost.
  logic [ENTRIES-1:0] closed_next;
  logic               drain_go;

  assign drain_go = (|entry_closed) & out_free & ~link_pending;
  assign entry_drain = drain_go ? pick : '0;
  assign closed_next = (entry_closed & ~entry_drain) | entry_close;

  always_ff @(posedge clk) begin
    pick <= (|closed_next) ? first_entry(closed_next) : victim_next;
  end

  always_comb begin
    pick_anchor_column = 6'd0;
    pick_anchor_row = 9'd0;
    pick_last_column = 6'd0;
    pick_width = 2'd0;
    pick_low_row = 9'd0;
    pick_bitmap = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (pick[e]) begin
        pick_anchor_column = pick_anchor_column | entry_anchor_column[e];
        pick_anchor_row = pick_anchor_row | entry_anchor_row[e];
        pick_last_column = pick_last_column | entry_last_column[e];
        pick_width = pick_width | entry_width[e];
        pick_low_row = pick_low_row | entry_low_row[e];
        pick_bitmap = pick_bitmap | entry_bitmap[e];
      end
    end
  end

  assign pick_last_bits = pick_bitmap[pick_last_column[1:0]];
  assign pick_prior_bits = (pick_width == 2'd0) ? 8'd0 : pick_bitmap[pick_last_column[1:0] - 2'd1];

  // pattern record, bitmaps turned so that bitmap 0 is the anchor column and
  // bit 0 the lowest row
  logic [2:0]       row_offset;
  logic [3:0][7:0]  turned;
  logic [63:0]      pattern_word;

  assign row_offset = pick_anchor_row[2:0] - pick_low_row[2:0];

  for (genvar j = 0; j < 4; j++) begin : g_turn
    logic [7:0] turned_column;

    assign turned_column = pick_bitmap[2'(j) + pick_anchor_column[1:0]];

    for (genvar i = 0; i < 8; i++) begin : g_bit
      assign turned[j][i] = turned_column[3'(i) + pick_low_row[2:0]];
    end
  end

  assign pattern_word = {2'b00, b_tag, REGION_BITS, pick_anchor_column, pick_anchor_row,
                         pick_width, row_offset, 3'd0,
                         turned[0], turned[1], turned[2], turned[3]};

  // post stage: links and runs of the hit, a cycle after the loop
  logic               post_hit;
  logic [8:0]         post_row;
  logic [3:0]         post_tag;
  logic [ENTRIES-1:0] post_entry;
  logic               post_link_one;
  logic               post_link_two;
  logic [SLOTS-1:0]   post_slot_one;
  logic [SLOTS-1:0]   post_slot_two;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_hit <= 1'b0;
      post_link_one <= 1'b0;
      post_link_two <= 1'b0;
    end else begin
      post_hit <= hit_go;
      post_link_one <= hit_go & link_one;
      post_link_two <= hit_go & link_two;
    end
  end

  always_ff @(posedge clk) begin
    post_row <= b_row;
    post_tag <= b_tag;
    post_entry <= entry_select;
    post_slot_one <= first_slot(group_one);
    post_slot_two <= first_slot(group_two);
  end

  assign post_links = post_link_one | post_link_two;

  // anchors of the hit's record and of the records it links to
  logic [5:0]  slot_anchor_column [SLOTS];
  logic [8:0]  slot_anchor_row [SLOTS];
  logic [5:0]  hit_anchor_column;
  logic [8:0]  hit_anchor_row;
  logic [5:0]  one_anchor_column;
  logic [8:0]  one_anchor_row;
  logic [5:0]  two_anchor_column;
  logic [8:0]  two_anchor_row;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_anchor_entry
    assign slot_anchor_column[e] = entry_anchor_column[e];
    assign slot_anchor_row[e] = entry_anchor_row[e];
  end

  for (genvar g = 0; g < GHOSTS; g++) begin : g_anchor_ghost
    assign slot_anchor_column[ENTRIES+g] = ghost_anchor_column[g];
    assign slot_anchor_row[ENTRIES+g] = ghost_anchor_row[g];
  end

  always_comb begin
    hit_anchor_column = 6'd0;
    hit_anchor_row = 9'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (post_entry[e]) begin
        hit_anchor_column = hit_anchor_column | entry_anchor_column[e];
        hit_anchor_row = hit_anchor_row | entry_anchor_row[e];
      end
    end
  end

  always_comb begin
    one_anchor_column = 6'd0;
    one_anchor_row = 9'd0;
    two_anchor_column = 6'd0;
    two_anchor_row = 9'd0;
    for (int s = 0; s < SLOTS; s++) begin
      if (post_slot_one[s]) begin
        one_anchor_column = one_anchor_column | slot_anchor_column[s];
        one_anchor_row = one_anchor_row | slot_anchor_row[s];
      end
      if (post_slot_two[s]) begin
        two_anchor_column = two_anchor_column | slot_anchor_column[s];
        two_anchor_row = two_anchor_row | slot_anchor_row[s];
      end
    end
  end

  // link buffer, only written when empty
  logic [63:0] link_one_word;
  logic [63:0] link_two_word;
  logic [1:0][63:0] link_slot;
  logic [1:0]  link_count;
  logic        link_pop;

  assign link_one_word = {2'b01, post_tag, REGION_BITS, hit_anchor_column, hit_anchor_row,
                          REGION_BITS, one_anchor_column, one_anchor_row, 22'd0};
  assign link_two_word = {2'b01, post_tag, REGION_BITS, hit_anchor_column, hit_anchor_row,
                          REGION_BITS, two_anchor_column, two_anchor_row, 22'd0};
  assign link_pending = link_count != 2'd0;
  assign link_pop = out_free & link_pending;

  always_ff @(posedge clk) begin
    if (post_links) begin
      link_slot[0] <= post_link_one ? link_one_word : link_two_word;
      link_slot[1] <= link_two_word;
    end else if (link_pop) begin
      link_slot[0] <= link_slot[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_count <= 2'd0;
    end else if (post_links) begin
      link_count <= 2'(post_link_one) + 2'(post_link_two);
    end else if (link_pop) begin
      link_count <= link_count - 2'd1;
    end
  end

  // boundary runs: column 0 to queue k-1, column 63 to queue k; each side
  // reserves the words that a hit or frame end can leave, run and marker,
  // and counts the word that its queue takes in this cycle as gone; a hit
  // reserves a word before the post stage knows whether it starts a run,
  // so the queue holds three words and a run of hits never waits for it
  if (HAS_LEFT) begin : g_left
    logic       b_column_zero;
    logic       col0_passed;
    logic       leaving_zero;
    logic [1:0] count;
    logic [1:0] kept;
    logic [1:0] reserved;
    logic [1:0] room;
    logic       post_column_zero;
    logic       post_flush;
    logic       flush;

    assign room = 2'd3 - kept - reserved;
    assign leaving_zero = ~col0_passed & ~b_column_zero;
    assign left_hit_ok = b_column_zero ? (room != 2'd0) : (~leaving_zero | (room >= 2'd2));
    assign left_end_ok = col0_passed | (room >= 2'd2);
    assign flush = (hit_go & leaving_zero) | (end_close & ~col0_passed);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        col0_passed <= 1'b0;
        reserved <= 2'd0;
        post_flush <= 1'b0;
      end else begin
        if (end_done) begin
          col0_passed <= 1'b0;
        end else if (hit_go && leaving_zero) begin
          col0_passed <= 1'b1;
        end
        if (flush) begin
          reserved <= 2'd2;
        end else if (hit_go && b_column_zero) begin
          reserved <= 2'd1;
        end else begin
          reserved <= 2'd0;
        end
        post_flush <= flush;
      end
    end

    always_ff @(posedge clk) begin
      if (a_pop) begin
        b_column_zero <= a_column == 6'd0;
      end
      post_column_zero <= b_column_zero;
    end

    hcl_builder_runs u_runs (
      .clk           (clk),
      .rst_n         (rst_n),
      .hit           (post_hit & post_column_zero),
      .hit_row       (post_row),
      .anchor_column (hit_anchor_column),
      .anchor_row    (hit_anchor_row),
      .tag           (post_tag),
      .flush         (post_flush),
      .run_valid     (left_run_valid),
      .run_ready     (left_run_ready),
      .run_data      (left_run_data),
      .occupancy     (count),
      .kept          (kept)
    );

    a_left_room: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) 3'(count) + 3'(reserved) <= 3'd3);
  end else begin : g_no_left
    assign left_hit_ok = 1'b1;
    assign left_end_ok = 1'b1;
    assign left_run_valid = 1'b0;
    assign left_run_data = 32'd0;
  end

  if (HAS_RIGHT) begin : g_right
    logic       b_column_last;
    logic [1:0] count;
    logic [1:0] kept;
    logic [1:0] reserved;
    logic [1:0] room;
    logic       post_column_last;
    logic       post_flush;

    assign room = 2'd3 - kept - reserved;
    assign right_hit_ok = ~b_column_last | (room != 2'd0);
    assign right_end_ok = (room >= 2'd2);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        reserved <= 2'd0;
        post_flush <= 1'b0;
      end else begin
        if (end_close) begin
          reserved <= 2'd2;
        end else if (hit_go && b_column_last) begin
          reserved <= 2'd1;
        end else begin
          reserved <= 2'd0;
        end
        post_flush <= end_close;
      end
    end

    always_ff @(posedge clk) begin
      if (a_pop) begin
        b_column_last <= a_column == 6'd63;
      end
      post_column_last <= b_column_last;
    end

    hcl_builder_runs u_runs (
      .clk           (clk),
      .rst_n         (rst_n),
      .hit           (post_hit & post_column_last),
      .hit_row       (post_row),
      .anchor_column (hit_anchor_column),
      .anchor_row    (hit_anchor_row),
      .tag           (post_tag),
      .flush         (post_flush),
      .run_valid     (right_run_valid),
      .run_ready     (right_run_ready),
      .run_data      (right_run_data),
      .occupancy     (count),
      .kept          (kept)
    );

    a_right_room: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) 3'(count) + 3'(reserved) <= 3'd3);
  end else begin : g_no_right
    assign right_hit_ok = 1'b1;
    assign right_end_ok = 1'b1;
    assign right_run_valid = 1'b0;
    assign right_run_data = 32'd0;
  end

  // record output: one register drives record_valid, record_data and
  // record_frame_done, with no logic behind it, because the packer lies
  // across the die. It takes a link from the link buffer first, else a
  // drained pattern, else the frame-done token, which waits until the
  // frame's links and patterns have gone through. A record stays offered
  // until the packer's ready, registered here in taken, has been seen, and
  // the next one is loaded in that cycle.
  logic taken;
  logic out_pattern;

  assign out_free = ~record_valid | taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
      record_valid <= 1'b0;
      record_frame_done <= 1'b0;
      out_pattern <= 1'b0;
    end else begin
      taken <= record_ready;
      if (link_pop) begin
        record_valid <= 1'b1;
        record_frame_done <= 1'b0;
        out_pattern <= 1'b0;
      end else if (drain_go) begin
        record_valid <= 1'b1;
        record_frame_done <= 1'b0;
        out_pattern <= 1'b1;
      end else if (end_done) begin
        record_valid <= 1'b1;
        record_frame_done <= 1'b1;
        out_pattern <= 1'b0;
      end else if (taken) begin
        record_valid <= 1'b0;
        record_frame_done <= 1'b0;
        out_pattern <= 1'b0;
      end
    end
  end

  // a token carries the tag of the frame that it ends
  always_ff @(posedge clk) begin
    if (link_pop) begin
      record_data <= link_slot[0];
    end else if (drain_go) begin
      record_data <= pattern_word;
    end else if (end_done) begin
      record_data <= {2'b00, b_tag, 58'd0};
    end
  end

  // events, a cycle late so no port input reaches the counters directly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_hit <= 1'b0;
      count_cluster <= 1'b0;
      count_stall <= 1'b0;
      count_discard <= 1'b0;
      count_split <= 1'b0;
    end else begin
      count_hit <= accept & running & ~masked_now & ~in_frame_end;
      count_cluster <= taken & out_pattern;
      count_stall <= in_valid & ~in_ready;
      count_discard <= discard;
      count_split <= force_close & ghost_valid[ghost_pointer];
    end
  end

  // checks
  logic pattern_offered;
  logic close_alone;

  assign pattern_offered = record_valid & ~record_frame_done & (record_data[63:62] == 2'b00);
  // alone: no entry waits to drain and no record, pattern or link, is ahead
  assign close_alone = (|entry_close) & ~(|entry_closed) & ~record_valid & ~link_pending & ~post_links;

  a_close_latency: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    $past(close_alone, 3) |-> (pattern_offered || $past(pattern_offered) || $past(pattern_offered, 2)));

  a_link_buffer_empty: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    post_links |-> !link_pending);

  a_skid_room: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    push |-> !(a_valid && t_valid && !a_pop));

endmodule
