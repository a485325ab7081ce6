module hcl_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_in_reset,
  output logic        buffer_read_enable,
  output logic [8:0]  buffer_read_address,
  input  logic [31:0] buffer_read_data,
  output logic [8:0]  read_pointer_gray,
  input  logic [8:0]  write_pointer_gray,
  output logic [15:0] link_data,
  output logic        link_valid,
  output logic        count_frame,
  output logic        count_record,
  output logic        count_join
);

  localparam int QUEUE_WORDS = 4;
  localparam int IDLE_CYCLES = 32;
  localparam int FRAME_RECORDS = 64;

  // crossings from clk_core
  logic       core_reset_seen;
  logic [8:0] write_gray_seen;

  hcl_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk      (clk),
    .async_in (core_in_reset),
    .sync_out (core_reset_seen)
  );

  hcl_sync #(.WIDTH(9)) u_write_pointer_sync (
    .clk      (clk),
    .async_in (write_pointer_gray),
    .sync_out (write_gray_seen)
  );

  logic [8:0] write_pointer;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 9; i++) begin
      write_pointer[i] <= ^(write_gray_seen >> i);
    end
  end

  // The read pointer survives a link reset and is cleared only while the
  // core domain is in reset as well. It advances one cycle after a record's
  // last word is loaded, so a reset that removes that word from the link
  // keeps the record for the next frame.
  logic [8:0] read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n && core_reset_seen) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
    end else if (count_record) begin
      read_pointer <= read_pointer + 9'd1;
      read_pointer_gray <= (read_pointer + 9'd1) ^ ((read_pointer + 9'd1) >> 1);
    end
  end

  // word fetch
  logic [9:0]  fetch_address;
  logic        read_sampled;
  logic [31:0] read_word;
  logic        read_word_valid;
  logic [2:0]  queue_count;
  logic [2:0]  held_words;
  logic        fetch_now;

  assign held_words = queue_count + {2'd0, buffer_read_enable} + {2'd0, read_sampled}
                           + {2'd0, read_word_valid};
  assign fetch_now = fetch_address[9:1] != write_pointer && held_words < 3'(QUEUE_WORDS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_address <= {read_pointer, 1'b0};
    end else if (fetch_now) begin
      fetch_address <= fetch_address + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_now) begin
      buffer_read_address <= fetch_address[8:0];
    end
  end

  // dout1 settles after the falling edge, so it goes straight into a
  // register with no logic in front
  always_ff @(posedge clk) begin
    read_word <= buffer_read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_read_enable <= 1'b0;
      read_sampled <= 1'b0;
      read_word_valid <= 1'b0;
    end else begin
      buffer_read_enable <= fetch_now;
      read_sampled <= buffer_read_enable;
      read_word_valid <= read_sampled;
    end
  end

  // word queue
  logic [31:0] queue [QUEUE_WORDS];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic        pop;
  logic [31:0] head_word;
  logic        head_valid;

  assign head_word = queue[queue_read];
  assign head_valid = queue_count != 3'd0;

  always_ff @(posedge clk) begin
    if (read_word_valid) begin
      queue[queue_write] <= read_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + {1'b0, read_word_valid};
      queue_read <= queue_read + {1'b0, pop};
      queue_count <= queue_count + {2'd0, read_word_valid} - {2'd0, pop};
    end
  end

  // frame sequencing
  logic        frame_open;
  logic        crc_next;
  logic [1:0]  word_index;
  logic [6:0]  record_count;
  logic [4:0]  idle_count;
  logic [7:0]  sequence_number;
  logic [15:0] crc;
  logic        crc_restart;
  logic        crc_continue;
  logic        join_record;
  logic        empty;
  logic        send_header;
  logic        send_trailer;
  logic        send_word;
  logic [15:0] word;

  always_ff @(posedge clk) begin
    empty <= read_pointer == write_pointer;
  end

  // The read pointer moves a cycle after the last word and the empty flag is
  // registered, so the count of empty cycles starts two cycles late and stops
  // two short of IDLE_CYCLES.
  assign send_header = !frame_open && head_valid;
  assign send_trailer = frame_open && !crc_next && word_index == 2'd0
                        && (record_count == 7'(FRAME_RECORDS) || (empty && idle_count == 5'(IDLE_CYCLES - 2)));
  assign send_word = frame_open && !crc_next && !send_trailer && head_valid;
  assign pop = send_word && word_index[0];

  always_comb begin
    if (send_header) begin
      word = {3'b111, 5'd0, sequence_number};
    end else if (send_trailer) begin
      word = {3'b110, 6'd0, record_count};
    end else if (word_index[0]) begin
      word = head_word[15:0];
    end else begin
      word = head_word[31:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      crc_next <= 1'b0;
      word_index <= '0;
      record_count <= '0;
      idle_count <= '0;
      sequence_number <= '0;
      join_record <= 1'b0;
    end else begin
      if (send_header) begin
        frame_open <= 1'b1;
        record_count <= '0;
      end
      if (send_trailer) begin
        crc_next <= 1'b1;
      end
      if (crc_next) begin
        crc_next <= 1'b0;
        frame_open <= 1'b0;
        sequence_number <= sequence_number + 8'd1;
      end
      if (send_word) begin
        word_index <= word_index + 2'd1;
      end
      if (send_word && word_index == 2'd0) begin
        join_record <= head_word[31:30] == 2'b01;
      end
      if (send_word && word_index == 2'd3) begin
        record_count <= record_count + 7'd1;
      end
      if (frame_open && !send_word && empty) begin
        idle_count <= idle_count + 5'd1;
      end else begin
        idle_count <= '0;
      end
    end
  end

  // crc-16/ccitt-false, one word behind the link register so that the word
  // mux stays out of the xor tree
  function automatic logic [15:0] crc_step(input logic [15:0] state, input logic [15:0] data);
    logic [15:0] next;
    next = state;
    for (int i = 15; i >= 0; i--) begin
      next = {next[14:0], 1'b0} ^ ((next[15] ^ data[i]) ? 16'h1021 : 16'h0000);
    end
    return next;
  endfunction

  always_ff @(posedge clk) begin
    if (crc_restart) begin
      crc <= crc_step(16'hFFFF, link_data);
    end else if (crc_continue) begin
      crc <= crc_step(crc, link_data);
    end
  end

  // link outputs and events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_data <= '0;
      link_valid <= 1'b0;
      crc_restart <= 1'b0;
      crc_continue <= 1'b0;
      count_frame <= 1'b0;
      count_record <= 1'b0;
      count_join <= 1'b0;
    end else begin
      if (send_header || send_trailer || send_word || crc_next) begin
        link_data <= crc_next ? crc_step(crc, link_data) : word;
      end
      link_valid <= send_header || send_trailer || send_word || crc_next;
      crc_restart <= send_header;
      crc_continue <= send_trailer || send_word;
      count_frame <= crc_next;
      count_record <= send_word && word_index == 2'd3;
      count_join <= send_word && word_index == 2'd3 && join_record;
    end
  end

endmodule
