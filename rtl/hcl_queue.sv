module hcl_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        left_run_valid,
  output logic        left_run_ready,
  input  logic [31:0] left_run_data,
  input  logic        right_run_valid,
  output logic        right_run_ready,
  input  logic [31:0] right_run_data,
  output logic        head_left_valid,
  output logic [31:0] head_left,
  input  logic        pop_left,
  output logic        head_right_valid,
  output logic [31:0] head_right,
  input  logic        pop_right
);

  // index 0 is the left side (sram addresses 0 to 127), 1 the right side
  logic [1:0]        run_valid;
  logic [1:0]        run_ready;
  logic [31:0]       run_data [2];
  logic [1:0]        pop;

  logic [31:0]       buffer [2][4];
  logic [1:0]        buffer_write_index [2];
  logic [1:0]        buffer_read_index [2];
  logic [2:0]        buffer_count [2];
  logic [7:0]        write_pointer [2];
  logic [7:0]        read_pointer [2];
  logic [1:0]        fetching;
  logic [1:0]        head_valid;
  logic [31:0]       head [2];
  logic              turn;

  logic [1:0]        side_full;
  logic [1:0]        accept;
  logic [1:0]        drain_request;
  logic [1:0]        drain;
  logic [7:0]        next_pointer [2];
  logic [1:0]        want;
  logic [6:0]        fetch_slot [2];
  logic [1:0]        read_grant;

  logic              write_enable;
  logic [7:0]        write_address;
  logic [31:0]       write_data;
  logic              read_enable;
  logic [7:0]        read_address;
  logic [31:0]       read_data;

  assign run_valid = {right_run_valid, left_run_valid};
  assign run_data[0] = left_run_data;
  assign run_data[1] = right_run_data;
  assign pop = {pop_right, pop_left};
  assign left_run_ready = run_ready[0];
  assign right_run_ready = run_ready[1];
  assign head_left_valid = head_valid[0];
  assign head_right_valid = head_valid[1];
  assign head_left = head[0];
  assign head_right = head[1];

  // side state from registers
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      side_full[s] = (write_pointer[s] ^ read_pointer[s]) == 8'h80;
      run_ready[s] = buffer_count[s] != 3'd4 && !side_full[s];
      accept[s] = run_valid[s] && run_ready[s];
      drain_request[s] = buffer_count[s] != 3'd0 && !side_full[s];
      next_pointer[s] = read_pointer[s] + 8'd1;
    end
  end

  // round-robin write arbiter onto port 0
  always_comb begin
    drain[0] = drain_request[0] && (!drain_request[1] || !turn);
    drain[1] = drain_request[1] && (!drain_request[0] || turn);
    write_enable = drain[0] || drain[1];
    if (drain[1]) begin
      write_address = {1'b1, write_pointer[1][6:0]};
      write_data = buffer[1][buffer_read_index[1]];
    end else begin
      write_address = {1'b0, write_pointer[0][6:0]};
      write_data = buffer[0][buffer_read_index[0]];
    end
  end

  // read port: a popped side reads its next slot at once, a side without a
  // head reads its read pointer, and the left side goes first. Both tests
  // use the registered write pointer, so a slot is read at the earliest in
  // the cycle after the one in which its write is issued, and the two ports
  // never meet on one address.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (pop[s]) begin
        want[s] = next_pointer[s] != write_pointer[s];
        fetch_slot[s] = next_pointer[s][6:0];
      end else begin
        want[s] = !head_valid[s] && !fetching[s] && read_pointer[s] != write_pointer[s];
        fetch_slot[s] = read_pointer[s][6:0];
      end
    end
    read_grant[0] = want[0];
    read_grant[1] = want[1] && !want[0];
    read_enable = want[0] || want[1];
    if (want[0]) begin
      read_address = {1'b0, fetch_slot[0]};
    end else begin
      read_address = {1'b1, fetch_slot[1]};
    end
  end

  // write buffers
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (accept[s]) begin
        buffer[s][buffer_write_index[s]] <= run_data[s];
      end
    end
  end

  // pointers and flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        buffer_write_index[s] <= 2'd0;
        buffer_read_index[s] <= 2'd0;
        buffer_count[s] <= 3'd0;
        write_pointer[s] <= 8'd0;
        read_pointer[s] <= 8'd0;
      end
      fetching <= 2'b00;
      head_valid <= 2'b00;
      turn <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (accept[s]) begin
          buffer_write_index[s] <= buffer_write_index[s] + 2'd1;
        end
        if (drain[s]) begin
          buffer_read_index[s] <= buffer_read_index[s] + 2'd1;
          write_pointer[s] <= write_pointer[s] + 8'd1;
        end
        buffer_count[s] <= buffer_count[s] + {2'd0, accept[s]} - {2'd0, drain[s]};
        if (pop[s]) begin
          read_pointer[s] <= next_pointer[s];
        end
      end
      fetching <= read_grant;
      head_valid <= fetching | (head_valid & ~pop);
      if (write_enable) begin
        turn <= drain[0];
      end
    end
  end

  // head capture straight from dout1; these registers sit along the
  // macro's dout1 edge, because dout1 may drive only 27.6 fF
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (fetching[s]) begin
        head[s] <= read_data;
      end
    end
  end

  hcl_sram_256x32 u_sram (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

endmodule
