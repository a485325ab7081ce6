module hcl_tb_link_reader (
  input  logic        clk,
  input  logic        listen,
  input  logic        link_in_reset,
  input  logic [15:0] link_data,
  input  logic        link_valid,
  output logic        record_strobe,
  output logic [63:0] record_data,
  output logic        frame_commit,
  output logic        frame_drop,
  output int          frames_full,
  output int          frames_idle,
  output int          frames_dropped
);

  localparam int IDLE_CYCLES = 32;
  localparam int TRAILER_CYCLES = 2;
  localparam int FETCH_CYCLES = 8;
  localparam int FRAME_RECORDS = 64;

  typedef enum int {
    WAIT_HEADER,
    IN_FRAME,
    WAIT_CRC
  } state_t;

  state_t      state;
  int          cycle;
  int          sequence_expected;
  int          word_count;
  int          record_count;
  int          last_record_cycle;
  logic [63:0] record;
  logic [15:0] crc;
  logic [15:0] crc_expected;
  logic        was_in_reset;

  function automatic logic [15:0] crc_bits(input logic [15:0] state_in, input logic [15:0] data, input int bits);
    logic [15:0] next;
    next = state_in;
    for (int i = bits - 1; i >= 0; i--) begin
      next = {next[14:0], 1'b0} ^ ((next[15] ^ data[i]) ? 16'h1021 : 16'h0000);
    end
    return next;
  endfunction

  function automatic logic [15:0] crc_step(input logic [15:0] state_in, input logic [15:0] data);
    return crc_bits(state_in, data, 16);
  endfunction

  function automatic void fail(input string message);
    $display("BENCH FAIL link: %s at %t", message, $realtime);
    $finish;
  endfunction

  // the reader's own crc must give the check value 0x29B1 over "123456789"
  initial begin
    logic [15:0] check;
    check = 16'hFFFF;
    check = crc_step(check, 16'h3132);
    check = crc_step(check, 16'h3334);
    check = crc_step(check, 16'h3536);
    check = crc_step(check, 16'h3738);
    check = crc_bits(check, 16'h0039, 8);
    if (check != 16'h29B1) begin
      fail($sformatf("crc check value %04h", check));
    end
    state = WAIT_HEADER;
    sequence_expected = 0;
    word_count = 0;
    record_count = 0;
    last_record_cycle = 0;
    record = 64'd0;
    crc = 16'd0;
    crc_expected = 16'd0;
    record_strobe = 1'b0;
    record_data = 64'd0;
    frame_commit = 1'b0;
    frame_drop = 1'b0;
    frames_full = 0;
    frames_idle = 0;
    frames_dropped = 0;
    cycle = 0;
    was_in_reset = 1'b0;
  end

  // outputs change at the falling edge and are read at the rising edge
  always @(negedge clk) begin
    record_strobe <= 1'b0;
    frame_commit <= 1'b0;
    frame_drop <= 1'b0;
    cycle++;

    // a frame left open past the idle close; a record that enters the buffer
    // late in the idle time can still reach the link after the pointer crossing
    // and the fetch
    if (listen && state == IN_FRAME && word_count == 0 && cycle - last_record_cycle > IDLE_CYCLES + FETCH_CYCLES) begin
      fail($sformatf("frame of %0d records still open %0d link cycles after its last record", record_count,
                     cycle - last_record_cycle));
    end

    if (listen && link_valid) begin
      case (state)
        WAIT_HEADER: begin
          if (link_data[15:13] != 3'b111 || link_data[12:8] != 5'd0) begin
            fail($sformatf("word %04h where a header was due", link_data));
          end
          if (link_data[7:0] != sequence_expected[7:0]) begin
            fail($sformatf("header sequence %0d, expected %0d", link_data[7:0], sequence_expected[7:0]));
          end
          crc = crc_step(16'hFFFF, link_data);
          word_count = 0;
          record_count = 0;
          last_record_cycle = cycle;
          state = IN_FRAME;
        end
        IN_FRAME: begin
          crc = crc_step(crc, link_data);
          if (word_count == 0 && link_data[15:14] == 2'b11) begin
            if (link_data[15:13] != 3'b110 || link_data[12:7] != 6'd0) begin
              fail($sformatf("word %04h where a record or trailer was due", link_data));
            end
            if (int'(link_data[6:0]) != record_count || record_count == 0) begin
              fail($sformatf("trailer counts %0d records, frame holds %0d", link_data[6:0], record_count));
            end
            if (record_count < FRAME_RECORDS) begin
              // closed on idle time: 32 link cycles with the fifo empty
              if (cycle - last_record_cycle <= IDLE_CYCLES || cycle - last_record_cycle > IDLE_CYCLES + TRAILER_CYCLES) begin
                fail($sformatf("frame of %0d records closed %0d link cycles after its last record",
                               record_count, cycle - last_record_cycle));
              end
              frames_idle++;
            end else begin
              if (cycle - last_record_cycle > TRAILER_CYCLES) begin
                fail($sformatf("trailer %0d link cycles after the 64th record", cycle - last_record_cycle));
              end
              frames_full++;
            end
            crc_expected = crc;
            state = WAIT_CRC;
          end else begin
            if (record_count == FRAME_RECORDS) begin
              fail("record after the 64th of a frame");
            end
            record = {record[47:0], link_data};
            word_count++;
            if (word_count == 4) begin
              word_count = 0;
              record_count++;
              last_record_cycle = cycle;
              record_data <= record;
              record_strobe <= 1'b1;
            end
          end
        end
        WAIT_CRC: begin
          if (link_data != crc_expected) begin
            fail($sformatf("crc %04h, expected %04h", link_data, crc_expected));
          end
          frame_commit <= 1'b1;
          sequence_expected = (sequence_expected + 1) % 256;
          state = WAIT_HEADER;
        end
        default: begin
          state = WAIT_HEADER;
        end
      endcase
    end

    // a link reset drops the open frame and restarts the sequence numbers
    if (!listen) begin
      state = WAIT_HEADER;
      sequence_expected = 0;
    end else if (link_in_reset && !was_in_reset) begin
      if (state != WAIT_HEADER) begin
        frame_drop <= 1'b1;
        frames_dropped++;
      end
      state = WAIT_HEADER;
      sequence_expected = 0;
    end
    was_in_reset = link_in_reset;
  end

endmodule
