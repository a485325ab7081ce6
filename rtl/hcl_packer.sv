module hcl_packer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             link_in_reset,
  input  logic [8:0]       source_valid,
  output logic [8:0]       source_ready,
  input  logic [8:0][63:0] source_data,
  input  logic [8:0]       source_frame_done,
  output logic [3:0]       retired_frames,
  output logic             buffer_write_enable,
  output logic [8:0]       buffer_write_address,
  output logic [31:0]      buffer_write_data,
  output logic [8:0]       write_pointer_gray,
  input  logic [8:0]       read_pointer_gray
);

  localparam int SOURCES = 9;

  // crossings from clk_link
  logic       link_reset_seen;
  logic [8:0] read_gray_seen;

  hcl_sync #(.WIDTH(1)) u_link_reset_sync (
    .clk      (clk),
    .async_in (link_in_reset),
    .sync_out (link_reset_seen)
  );

  hcl_sync #(.WIDTH(9)) u_read_pointer_sync (
    .clk      (clk),
    .async_in (read_pointer_gray),
    .sync_out (read_gray_seen)
  );

  logic [8:0] read_pointer;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 9; i++) begin
      read_pointer[i] <= ^(read_gray_seen >> i);
    end
  end

  // input registers: every source lies across the die from the packer, so
  // its offer is registered here before any logic reads it, and the packer
  // works one cycle behind the source's own registers
  logic [8:0]       offer_valid;
  logic [8:0][63:0] offer_data;
  logic [8:0]       offer_frame_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid <= '0;
      offer_frame_done <= '0;
    end else begin
      offer_valid <= source_valid;
      offer_frame_done <= source_frame_done;
    end
  end

  always_ff @(posedge clk) begin
    offer_data <= source_data;
  end

  // pipeline state
  logic [8:0]  grant;
  logic [8:0]  granted_one;
  logic [8:0]  granted_two;
  logic        restart_pending;
  logic        write_valid;
  logic        write_second;
  logic        write_eof;
  logic        write_restart;
  logic [31:0] low_word;
  logic [8:0]  write_pointer;
  logic        room;
  logic [3:0]  pending [SOURCES];
  logic [3:0]  frame_tag [8];
  logic [8:0]  priority_mask;

  // decisions: a record, a token, or an end-of-frame or restart record is
  // taken in the cycle in which it is decided, from the input registers
  logic        decide;
  logic [8:0]  take;
  logic [8:0]  pick;
  logic        take_eof;
  logic        take_restart;
  logic [63:0] taken_data;
  logic        taken_token;
  logic        record_take;
  logic [8:0]  token_take;

  // The data are selected by the pick alone: they are used only with a take,
  // and a take is the pick, so the end-of-frame and restart decisions stay
  // off the path to the data registers.
  always_comb begin
    taken_data = '0;
    for (int s = 0; s < SOURCES; s++) begin
      taken_data = taken_data | (pick[s] ? offer_data[s] : 64'd0);
    end
  end

  assign token_take = take & offer_frame_done;
  assign taken_token = |token_take;
  assign record_take = |take && !taken_token;

  // word writes
  logic advance;
  logic retire;

  assign advance = write_valid && write_second;
  assign retire = advance && write_eof && !write_restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_second <= 1'b0;
      write_eof <= 1'b0;
      write_restart <= 1'b0;
    end else if (record_take || take_eof) begin
      write_valid <= 1'b1;
      write_second <= 1'b0;
      write_eof <= take_eof;
      write_restart <= take_restart;
    end else if (write_valid && !write_second) begin
      write_second <= 1'b1;
    end else begin
      write_valid <= 1'b0;
      write_second <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (record_take) begin
      buffer_write_data <= taken_data[63:32];
      low_word <= taken_data[31:0];
    end else if (take_restart) begin
      buffer_write_data <= {2'b10, 4'd0, 1'b1, 25'd0};
      low_word <= '0;
    end else if (take_eof) begin
      buffer_write_data <= {2'b10, frame_tag[retired_frames[2:0]], 26'd0};
      low_word <= '0;
    end else if (write_valid && !write_second) begin
      buffer_write_data <= low_word;
    end
  end

  assign buffer_write_enable = write_valid;
  assign buffer_write_address = {write_pointer[7:0], write_second};

  // The write pointer has no reset of its own: it survives a core reset and
  // is cleared only while the link domain is in reset as well.
  always_ff @(posedge clk) begin
    if (!rst_n && link_reset_seen) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else if (advance) begin
      write_pointer <= write_pointer + 9'd1;
      write_pointer_gray <= (write_pointer + 9'd1) ^ ((write_pointer + 9'd1) >> 1);
    end
  end

  // room, counting the records taken this cycle or half written
  logic [8:0] fill;
  logic [1:0] in_flight;

  assign fill = write_pointer - read_pointer;
  assign in_flight = {1'b0, record_take || take_eof} + {1'b0, write_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= fill + {7'd0, in_flight} < 9'd256;
    end
  end

  // frame-done tokens and end-of-frame records
  logic frame_complete;
  logic eof_busy;

  always_comb begin
    frame_complete = 1'b1;
    for (int s = 0; s < SOURCES; s++) begin
      frame_complete = frame_complete && pending[s] != 4'd0;
    end
  end

  assign eof_busy = write_valid && write_eof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SOURCES; s++) begin
        pending[s] <= '0;
      end
      retired_frames <= '0;
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        pending[s] <= pending[s] - {3'd0, retire} + {3'd0, token_take[s]};
      end
      retired_frames <= retired_frames + {3'd0, retire};
    end
  end

  // A token of a source with p tokens outstanding belongs to frame R + p,
  // so its tag lands p entries past the oldest open frame. Each source's
  // entry is decoded from the registers, beside the arbitration, so that a
  // take only selects it: with the entry added after the take, the path from
  // pending through the arbitration to the tag's enable was the packer's
  // longest (runs/full14.rst).
  logic [7:0] token_slot [SOURCES];
  logic [7:0] tag_write;

  always_comb begin
    tag_write = '0;
    for (int s = 0; s < SOURCES; s++) begin
      token_slot[s] = 8'd1 << (retired_frames[2:0] + pending[s][2:0]);
      tag_write = tag_write | (token_take[s] ? token_slot[s] : 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (tag_write[i]) begin
        frame_tag[i] <= taken_data[61:58];
      end
    end
  end

  // arbitration, at most every other cycle for records. A source sees its
  // ready through a register of its own and changes its offer at the end of
  // that cycle, so the input register shows the taken offer for three more
  // cycles, while source_ready and the two registers after it are high.
  logic [8:0] blocked;
  logic [8:0] request;
  logic [8:0] masked_request;
  logic [8:0] candidates;
  logic [8:0] pick_mask;
  logic       eof_request;

  assign blocked = grant | granted_one | granted_two;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      request[s] = offer_valid[s] && !blocked[s] && (offer_frame_done[s] || (pending[s] == 4'd0 && room));
    end
  end

  assign decide = !(write_valid && !write_second);
  assign eof_request = frame_complete && !eof_busy && room;
  assign masked_request = request & priority_mask;
  assign candidates = |masked_request ? masked_request : request;

  always_comb begin
    pick = '0;
    pick_mask = '0;
    for (int s = 0; s < SOURCES; s++) begin
      pick[s] = candidates[s] && !(|pick);
    end
    for (int s = 1; s < SOURCES; s++) begin
      pick_mask[s] = pick_mask[s - 1] || pick[s - 1];
    end
  end

  assign take_restart = decide && restart_pending && room;
  assign take_eof = take_restart || (decide && !restart_pending && eof_request);
  assign take = (decide && !restart_pending && !eof_request) ? pick : 9'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= '0;
      granted_one <= '0;
      granted_two <= '0;
      restart_pending <= 1'b1;
      priority_mask <= '0;
    end else begin
      grant <= take;
      granted_one <= grant;
      granted_two <= granted_one;
      if (take_restart) begin
        restart_pending <= 1'b0;
      end
      if (|take) begin
        priority_mask <= pick_mask;
      end
    end
  end

  assign source_ready = grant;

  // checks, armed by the first reset because the state is random before it
  logic [8:0]  alone_offer;
  logic [8:0]  pending_full;
  logic [63:0] alone_data;
  logic        reset_applied;

  initial begin
    reset_applied = 1'b0;
  end

  always_comb begin
    alone_data = '0;
    for (int s = 0; s < SOURCES; s++) begin
      alone_offer[s] = request[s] && !offer_frame_done[s] && decide && !eof_request && !restart_pending
                       && (request & ~(9'd1 << s)) == 9'd0;
      alone_data = alone_data | (alone_offer[s] ? offer_data[s] : 64'd0);
      pending_full[s] = pending[s] == 4'd8;
    end
  end

  // a record offered alone at a source in cycle 0 is in the input register
  // in cycle 1 and has its second word written at the end of cycle 3
  logic [1:0]  alone_history;
  logic [2:0]  reset_history;
  logic [31:0] alone_low [2];

  always @(posedge clk) begin
    alone_history <= {alone_history[0], |alone_offer};
    reset_history <= {reset_history[1:0], rst_n};
    alone_low[0] <= alone_data[31:0];
    alone_low[1] <= alone_low[0];
    if (!rst_n) begin
      reset_applied <= 1'b1;
    end
    if (rst_n && reset_applied) begin
      ready_needs_valid: assert ((source_ready & ~source_valid) == 9'd0);
      token_within_lead: assert ((token_take & pending_full & ~{9{retire}}) == 9'd0);
      if (&reset_history && alone_history[1]) begin
        record_latency: assert (write_valid && write_second && buffer_write_data == alone_low[1]);
      end
    end
  end

endmodule
