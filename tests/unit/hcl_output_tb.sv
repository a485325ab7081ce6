`timescale 1ns/1ps

module hcl_output_tb;

  localparam int SOURCES = 9;
  localparam int RESET_CYCLES = 16;
  localparam int FRAME_RECORDS = 64;
  localparam int IDLE_CYCLES = 32;

  // run settings
  string test_name = "stream";
  int    seed = 1;
  int    core_ps = 12000;
  int    link_ps = 10000;
  int    run_cycles = 20000;
  int    errors = 0;

  // clocks and resets
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic core_reset_pin_n = 1'b0;
  logic link_reset_pin_n = 1'b0;
  logic core_rst_n;
  logic link_rst_n;

  hcl_reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_pin_n (core_reset_pin_n),
    .test_mode   (1'b0),
    .reset_n     (core_rst_n)
  );

  hcl_reset_sync u_link_reset (
    .clk         (link_clk),
    .reset_pin_n (link_reset_pin_n),
    .test_mode   (1'b0),
    .reset_n     (link_rst_n)
  );

  // units under test
  logic [8:0]       source_valid = '0;
  logic [8:0][63:0] source_data = '0;
  logic [8:0]       source_frame_done = '0;
  logic [8:0]       source_ready;
  logic [3:0]       retired_frames;
  logic             buffer_write_enable;
  logic [8:0]       buffer_write_address;
  logic [31:0]      buffer_write_data;
  logic             buffer_read_enable;
  logic [8:0]       buffer_read_address;
  logic [31:0]      buffer_read_data;
  logic [8:0]       write_pointer_gray;
  logic [8:0]       read_pointer_gray;
  logic [15:0]      link_data;
  logic             link_valid;
  logic             count_frame;
  logic             count_record;
  logic             count_join;

  hcl_packer u_packer (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .link_in_reset        (~link_rst_n),
    .source_valid         (source_valid),
    .source_ready         (source_ready),
    .source_data          (source_data),
    .source_frame_done    (source_frame_done),
    .retired_frames       (retired_frames),
    .buffer_write_enable  (buffer_write_enable),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .write_pointer_gray   (write_pointer_gray),
    .read_pointer_gray    (read_pointer_gray)
  );

  hcl_sram_512x32 u_output_buffer (
    .write_clk     (core_clk),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read_clk      (link_clk),
    .read_enable   (buffer_read_enable),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data)
  );

  hcl_framer u_framer (
    .clk                 (link_clk),
    .rst_n               (link_rst_n),
    .core_in_reset       (~core_rst_n),
    .buffer_read_enable  (buffer_read_enable),
    .buffer_read_address (buffer_read_address),
    .buffer_read_data    (buffer_read_data),
    .read_pointer_gray   (read_pointer_gray),
    .write_pointer_gray  (write_pointer_gray),
    .link_data           (link_data),
    .link_valid          (link_valid),
    .count_frame         (count_frame),
    .count_record        (count_record),
    .count_join          (count_join)
  );

  // codes and crc
  function automatic logic [8:0] to_gray(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] from_gray(input logic [8:0] value);
    logic [8:0] result;
    result[8] = value[8];
    for (int i = 7; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // byte-wise reference, independent of the framer's bit loop
  function automatic logic [15:0] crc_byte(input logic [15:0] state, input logic [7:0] data);
    logic [15:0] next;
    next = state ^ {data, 8'h00};
    for (int i = 0; i < 8; i++) begin
      next = next[15] ? ((next << 1) ^ 16'h1021) : (next << 1);
    end
    return next;
  endfunction

  function automatic logic [15:0] crc_word(input logic [15:0] state, input logic [15:0] data);
    return crc_byte(crc_byte(state, data[15:8]), data[7:0]);
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t ns: %s", $realtime, message);
  endfunction

  // source model
  int         source_frame [SOURCES];
  int         source_left [SOURCES];
  int         source_serial [SOURCES];
  int         source_rate [SOURCES];   // offers per thousand cycles
  int         max_records = 8;
  bit         draining = 1'b0;
  int         last_frame = 0;
  bit         eager [SOURCES];
  int         forced_source = -1;
  bit         quiet = 1'b0;
  int         epoch = 0;
  logic [3:0] tag_base = '0;
  int         retired_count = 0;
  logic [3:0] retired_seen = '0;
  bit         core_in_reset_seen = 1'b1;

  // accepted and committed records, core side
  logic [63:0] accepted_data [int];
  int          accepted_frame [int];
  int          pending_keys [$];
  int          tokens_accepted [SOURCES];
  int          records_in_frame [int];
  int          committed_in_frame [int];
  int          commit_serial [SOURCES];
  int          commit_frame = 0;
  logic [63:0] committed_data [$];
  realtime     committed_time [$];
  logic [31:0] write_high;
  logic [63:0] write_record;
  bit          write_record_valid = 1'b0;
  logic [8:0]  last_write_gray;
  bit          pointers_defined = 1'b0;
  int          joint_low = 0;
  int          lost_core = 0;
  int          records_accepted = 0;
  int          records_committed = 0;
  int          eof_committed = 0;
  int          max_fill = 0;
  int          stall_cycles = 0;

  function automatic int record_key(input int record_epoch, input int source, input int serial);
    return ((record_epoch & 8'hFF) << 20) | (source << 16) | (serial & 16'hFFFF);
  endfunction

  function automatic logic [3:0] frame_tag(input int frame);
    return tag_base + 4'(frame);
  endfunction

  function automatic void start_epoch();
    epoch++;
    tag_base = 4'($urandom_range(15));
    retired_count = 0;
    retired_seen = '0;
    commit_frame = 0;
    records_in_frame.delete();
    committed_in_frame.delete();
    for (int s = 0; s < SOURCES; s++) begin
      source_frame[s] = 0;
      source_left[s] = $urandom_range(max_records);
      source_serial[s] = 0;
      tokens_accepted[s] = 0;
      commit_serial[s] = 0;
      eager[s] = 1'b1;
    end
  endfunction

  function automatic void core_reset_begins();
    if (pending_keys.size() > 1) begin
      fail($sformatf("core reset lost %0d accepted records, at most one may be half written", pending_keys.size()));
    end
    lost_core += pending_keys.size();
    pending_keys.delete();
    write_record_valid = 1'b0;
  endfunction

  function automatic void commit(input logic [63:0] data);
    int key;
    int source;
    int serial;
    committed_data.push_back(data);
    committed_time.push_back($realtime);
    // the restart record that follows every core reset
    if (data == {2'b10, 4'd0, 1'b1, 57'd0}) begin
      return;
    end
    if (data[63:62] == 2'b10) begin
      eof_committed++;
      if (data[57:0] != 58'd0) begin
        fail($sformatf("end-of-frame record %h has spare bits set", data));
      end
      if (data[61:58] != frame_tag(commit_frame)) begin
        fail($sformatf("end-of-frame record of frame %0d has tag %0d, expected %0d", commit_frame, data[61:58],
                       frame_tag(commit_frame)));
      end
      for (int s = 0; s < SOURCES; s++) begin
        if (tokens_accepted[s] <= commit_frame) begin
          fail($sformatf("end-of-frame record of frame %0d before the token of source %0d", commit_frame, s));
        end
      end
      if (records_in_frame.exists(commit_frame) && (!committed_in_frame.exists(commit_frame)
          || committed_in_frame[commit_frame] != records_in_frame[commit_frame])) begin
        fail($sformatf("end-of-frame record of frame %0d before all its records", commit_frame));
      end
      commit_frame++;
      return;
    end
    records_committed++;
    source = int'(data[57:54]);
    serial = int'(data[45:30]);
    key = record_key(int'(data[53:46]), source, serial);
    if (pending_keys.size() == 0 || pending_keys[0] != key) begin
      fail($sformatf("record %h written out of acceptance order or never accepted", data));
      return;
    end
    void'(pending_keys.pop_front());
    if (accepted_data[key] != data) begin
      fail($sformatf("record written as %h, accepted as %h", data, accepted_data[key]));
    end
    if (accepted_frame[key] != commit_frame) begin
      fail($sformatf("record of frame %0d written in frame %0d", accepted_frame[key], commit_frame));
    end
    if (serial != commit_serial[source]) begin
      fail($sformatf("source %0d record %0d written, expected %0d", source, serial, commit_serial[source]));
    end
    commit_serial[source] = serial + 1;
    if (committed_in_frame.exists(accepted_frame[key])) begin
      committed_in_frame[accepted_frame[key]]++;
    end else begin
      committed_in_frame[accepted_frame[key]] = 1;
    end
  endfunction

  function automatic void accept(input int s);
    int key;
    if (source_frame_done[s]) begin
      tokens_accepted[s]++;
      source_frame[s]++;
      source_left[s] = $urandom_range(max_records);
      return;
    end
    key = record_key(epoch, s, source_serial[s]);
    accepted_data[key] = source_data[s];
    accepted_frame[key] = source_frame[s];
    pending_keys.push_back(key);
    records_accepted++;
    if (records_in_frame.exists(source_frame[s])) begin
      records_in_frame[source_frame[s]]++;
    end else begin
      records_in_frame[source_frame[s]] = 1;
    end
    source_serial[s]++;
    source_left[s]--;
  endfunction

  function automatic bit may_offer(input int s);
    if (source_frame[s] >= retired_count + 8) begin
      return 1'b0;
    end
    if (forced_source >= 0) begin
      return s == forced_source;
    end
    if (quiet || (draining && source_frame[s] > last_frame)) begin
      return 1'b0;
    end
    if (eager[s]) begin
      return 1'b1;
    end
    return $urandom_range(999) < source_rate[s];
  endfunction

  // core clock: commits, write port, sources
  always @(posedge core_clk) begin
    logic [8:0] write_bin;
    logic [8:0] read_bin;
    logic [8:0] fill;
    logic [63:0] record;

    joint_low = !core_rst_n && !link_rst_n ? joint_low + 1 : 0;
    if (joint_low == 8) begin
      pointers_defined = 1'b1;
    end

    // nothing is judged before the first joint reset, because the state is
    // random until then
    if (!pointers_defined) begin
      last_write_gray = write_pointer_gray;
    end else if (write_pointer_gray !== last_write_gray) begin
      if (write_pointer_gray == to_gray(from_gray(last_write_gray) + 9'd1)) begin
        if (!write_record_valid) begin
          fail("write pointer advanced without a whole record written");
        end else begin
          commit(write_record);
        end
        write_record_valid = 1'b0;
      end else if (!(write_pointer_gray == 9'd0 && !core_rst_n && !link_rst_n)) begin
        fail($sformatf("write pointer moved from %h to %h", last_write_gray, write_pointer_gray));
      end
      last_write_gray = write_pointer_gray;
    end

    if (pointers_defined && buffer_write_enable === 1'b1) begin
      if (!buffer_write_address[0]) begin
        write_high = buffer_write_data;
      end else begin
        write_record = {write_high, buffer_write_data};
        write_record_valid = 1'b1;
      end
      if (buffer_write_address[8:1] != from_gray(write_pointer_gray) % 256) begin
        fail("buffer write outside the slot of the write pointer");
      end
    end

    write_bin = from_gray(write_pointer_gray);
    read_bin = from_gray(read_pointer_gray);
    fill = write_bin - read_bin;
    if (pointers_defined && core_rst_n && int'(fill) > max_fill) begin
      max_fill = int'(fill);
    end
    if (pointers_defined && core_rst_n && int'(fill) > 256) begin
      fail($sformatf("buffer holds %0d records", fill));
    end

    if (!pointers_defined) begin
      source_valid <= '0;
    end else if (!core_rst_n) begin
      if (|(source_valid & source_ready)) begin
        fail("packer took a record while in reset");
      end
      if (!core_in_reset_seen) begin
        core_reset_begins();
      end
      core_in_reset_seen = 1'b1;
      source_valid <= '0;
      source_frame_done <= '0;
    end else begin
      if (core_in_reset_seen) begin
        start_epoch();
        core_in_reset_seen = 1'b0;
      end
      retired_count += int'(4'(retired_frames - retired_seen));
      retired_seen = retired_frames;
      for (int s = 0; s < SOURCES; s++) begin
        bit busy;
        busy = source_valid[s];
        if (source_valid[s] && !source_ready[s]) begin
          stall_cycles++;
        end
        if (source_valid[s] && source_ready[s]) begin
          accept(s);
          busy = 1'b0;
        end
        if (!busy && may_offer(s)) begin
          eager[s] = 1'b0;
          if (forced_source == s && source_left[s] == 0) begin
            source_left[s] = 1;
          end
          if (source_left[s] == 0) begin
            record = {2'b10, frame_tag(source_frame[s]), 26'($urandom), 32'($urandom)};
            source_frame_done[s] <= 1'b1;
          end else begin
            record[63:62] = (s == 8 || $urandom_range(3) == 0) ? 2'b01 : 2'b00;
            record[61:58] = frame_tag(source_frame[s]);
            record[57:54] = 4'(s);
            record[53:46] = 8'(epoch);
            record[45:30] = 16'(source_serial[s]);
            record[29:0] = 30'($urandom);
            source_frame_done[s] <= 1'b0;
          end
          source_data[s] <= record;
          source_valid[s] <= 1'b1;
          if (forced_source == s) begin
            forced_source = -1;
          end
        end else if (!busy) begin
          source_valid[s] <= 1'b0;
        end
      end
    end
  end

  // link receiver
  typedef enum {EXPECT_HEADER, IN_FRAME, EXPECT_CRC} receive_state_t;

  receive_state_t receive_state = EXPECT_HEADER;
  logic [15:0] receive_crc;
  logic [63:0] receive_record;
  int          receive_words = 0;
  logic [63:0] frame_records [$];
  logic [7:0]  expected_sequence = '0;
  int          gap = 0;
  int          frames_received = 0;
  int          frames_by_idle = 0;
  int          frames_full = 0;
  int          frames_dropped = 0;
  int          records_received = 0;
  int          joins_received = 0;
  int          lost_link = 0;
  int          partial_records = 0;
  int          cut_words = 0;
  int          flushed = 0;
  int          event_frames = 0;
  int          event_records = 0;
  int          event_joins = 0;
  int          idle_link_cycles = 0;
  bit          link_in_reset_seen = 1'b1;
  int          joint_cycles = 0;

  function automatic void take_records(input int count, input string what);
    for (int i = 0; i < count; i++) begin
      if (committed_data.size() == 0) begin
        fail($sformatf("%s record %h was never written", what, frame_records[i]));
      end else begin
        if (committed_data[0] != frame_records[i]) begin
          fail($sformatf("%s record %h arrived where %h was written", what, frame_records[i], committed_data[0]));
        end
        void'(committed_data.pop_front());
        void'(committed_time.pop_front());
      end
    end
  endfunction

  function automatic void drop_frame();
    if (receive_state != EXPECT_HEADER) begin
      frames_dropped++;
      partial_records += int'(receive_words != 0);
      cut_words = receive_words;
      lost_link += frame_records.size();
      take_records(frame_records.size(), "dropped");
    end
    frame_records.delete();
    receive_state = EXPECT_HEADER;
    receive_words = 0;
  endfunction

  always @(posedge link_clk) begin
    if (!pointers_defined) begin
      receive_state = EXPECT_HEADER;
    end else if (!link_rst_n) begin
      if (link_valid !== 1'b0) begin
        fail("link_valid high while the link is in reset");
      end
      if (!link_in_reset_seen) begin
        drop_frame();
      end
      link_in_reset_seen = 1'b1;
      expected_sequence = '0;
      gap = 0;
      joint_cycles = core_rst_n ? 0 : joint_cycles + 1;
      if (joint_cycles == 4) begin
        flushed += committed_data.size();
        committed_data.delete();
        committed_time.delete();
      end
    end else begin
      link_in_reset_seen = 1'b0;
      joint_cycles = 0;
      event_frames += int'(count_frame);
      event_records += int'(count_record);
      event_joins += int'(count_join);
      if (buffer_read_enable && buffer_write_enable && buffer_read_address == buffer_write_address) begin
        fail("both buffer ports on one address");
      end
      if (!link_valid) begin
        gap++;
        idle_link_cycles++;
      end else begin
        case (receive_state)
          EXPECT_HEADER: begin
            if (link_data[15:8] != 8'hE0 || link_data[7:0] != expected_sequence) begin
              fail($sformatf("expected header %0d, got %h", expected_sequence, link_data));
            end
            receive_crc = crc_word(16'hFFFF, link_data);
            receive_state = IN_FRAME;
            receive_words = 0;
            frame_records.delete();
          end
          IN_FRAME: begin
            receive_crc = crc_word(receive_crc, link_data);
            if (receive_words == 0 && link_data[15:13] == 3'b110) begin
              if (link_data[12:0] != 13'(frame_records.size()) || frame_records.size() == 0) begin
                fail($sformatf("trailer %h after %0d records", link_data, frame_records.size()));
              end
              if (frame_records.size() == FRAME_RECORDS && gap != 0) begin
                fail($sformatf("full frame trailer after %0d idle cycles", gap));
              end
              if (frame_records.size() < FRAME_RECORDS) begin
                frames_by_idle++;
                if (gap != IDLE_CYCLES) begin
                  fail($sformatf("frame of %0d records closed after %0d idle cycles", frame_records.size(), gap));
                end
                if (committed_time.size() > frame_records.size()
                    && committed_time[frame_records.size()] + (IDLE_CYCLES + 8) * link_ps / 1000.0 < $realtime) begin
                  fail("frame closed by idle time while a record waited");
                end
              end else begin
                frames_full++;
              end
              receive_state = EXPECT_CRC;
            end else if (receive_words == 0 && link_data[15:14] == 2'b11) begin
              fail($sformatf("header or reserved word %h inside a frame", link_data));
            end else begin
              receive_record = {receive_record[47:0], link_data};
              receive_words++;
              if (receive_words == 4) begin
                frame_records.push_back(receive_record);
                receive_words = 0;
                records_received++;
                joins_received += int'(receive_record[63:62] == 2'b01);
              end
            end
          end
          EXPECT_CRC: begin
            if (link_data != receive_crc) begin
              fail($sformatf("crc %h, expected %h", link_data, receive_crc));
            end
            take_records(frame_records.size(), "sent");
            frame_records.delete();
            frames_received++;
            expected_sequence++;
            receive_state = EXPECT_HEADER;
          end
        endcase
        gap = 0;
      end
    end
  end

  // sequences
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic link_cycles(input int count);
    repeat (count) @(posedge link_clk);
  endtask

  task automatic pulse_core_reset();
    #0.1;
    core_reset_pin_n = 1'b0;
    core_cycles(RESET_CYCLES);
    #0.1;
    core_reset_pin_n = 1'b1;
  endtask

  task automatic pulse_link_reset();
    #0.1;
    link_reset_pin_n = 1'b0;
    link_cycles(RESET_CYCLES);
    #0.1;
    link_reset_pin_n = 1'b1;
  endtask

  task automatic joint_reset();
    #0.1;
    core_reset_pin_n = 1'b0;
    link_reset_pin_n = 1'b0;
    fork
      core_cycles(RESET_CYCLES);
      link_cycles(RESET_CYCLES);
    join
    #0.1;
    fork
      begin
        #($urandom_range(core_ps) / 1000.0);
        core_reset_pin_n = 1'b1;
      end
      begin
        #($urandom_range(link_ps) / 1000.0);
        link_reset_pin_n = 1'b1;
      end
    join
  endtask

  task automatic set_rates(input int low, input int high);
    for (int s = 0; s < SOURCES; s++) begin
      source_rate[s] = $urandom_range(high, low);
    end
  endtask

  // every source finishes the furthest frame, then all is sent
  task automatic wait_quiet();
    drain();
    draining = 1'b0;
    quiet = 1'b1;
  endtask

  function automatic int slowest_source();
    int slowest;
    slowest = 0;
    for (int s = 1; s < SOURCES; s++) begin
      if (source_frame[s] < source_frame[slowest]) begin
        slowest = s;
      end
    end
    return slowest;
  endfunction

  task automatic wait_record_taken();
    do begin
      @(posedge core_clk);
    end while (!(|(source_valid & source_ready & ~source_frame_done)));
  endtask

  task automatic wait_buffer_read();
    do begin
      @(posedge link_clk);
    end while (!buffer_read_enable);
  endtask

  task automatic wait_header();
    do begin
      @(posedge link_clk);
    end while (!(link_valid && link_data[15:13] == 3'b111));
  endtask

  // one record offered at a known cycle, reset pin dropped relative to it
  task automatic single_record_core_reset(input int offset);
    @(posedge core_clk);
    for (int n = 0; n < 12; n++) begin
      #0.1;
      if (n == 2) begin
        forced_source = slowest_source();
      end
      if (n == offset + 1) begin
        core_reset_pin_n = 1'b0;
      end
      @(posedge core_clk);
    end
    core_cycles(RESET_CYCLES - 12 + offset + 1);
    #0.1;
    core_reset_pin_n = 1'b1;
    forced_source = -1;
  endtask

  task automatic drain();
    int furthest;
    furthest = 0;
    for (int s = 0; s < SOURCES; s++) begin
      if (source_frame[s] > furthest) begin
        furthest = source_frame[s];
      end
    end
    last_frame = furthest;
    draining = 1'b1;
    quiet = 1'b0;
    forced_source = -1;
    set_rates(1000, 1000);
    // the outer fork keeps disable fork away from the clocks
    fork
      begin
        fork
          begin
            bit done;
            done = 1'b0;
            while (!done) begin
              core_cycles(1);
              done = source_valid == 9'd0 && pending_keys.size() == 0 && commit_frame == last_frame + 1;
              for (int s = 0; s < SOURCES; s++) begin
                done = done && source_frame[s] > last_frame;
              end
            end
            while (committed_data.size() != 0 || receive_state != EXPECT_HEADER) begin
              link_cycles(1);
            end
            link_cycles(IDLE_CYCLES + 8);
          end
          begin
            core_cycles(200000);
            fail("drain did not finish");
          end
        join_any
        disable fork;
      end
    join
  endtask

  task automatic check_totals();
    if (event_frames != frames_received) begin
      fail($sformatf("count_frame gave %0d, %0d frames received", event_frames, frames_received));
    end
    if (event_records != records_received) begin
      fail($sformatf("count_record gave %0d, %0d records received", event_records, records_received));
    end
    if (event_joins != joins_received) begin
      fail($sformatf("count_join gave %0d, %0d link records received", event_joins, joins_received));
    end
    if (write_pointer_gray != read_pointer_gray) begin
      fail("pointers differ after the drain");
    end
    if (link_valid || receive_state != EXPECT_HEADER) begin
      fail("a frame is still open after the drain");
    end
    if (records_accepted != records_committed + lost_core) begin
      fail($sformatf("%0d records accepted, %0d written, %0d lost at core resets", records_accepted,
                     records_committed, lost_core));
    end
  endtask

  task automatic throughput();
    int window;
    int start_records;
    int start_idle;
    real rate;
    real expected;
    max_records = 400;
    set_rates(1000, 1000);
    #0.1;
    link_reset_pin_n = 1'b0;
    while (max_fill < 256) begin
      core_cycles(1);
    end
    core_cycles(100);
    #0.1;
    link_reset_pin_n = 1'b1;
    link_cycles(300);
    window = 10000;
    start_records = event_records;
    start_idle = idle_link_cycles;
    core_cycles(window);
    rate = real'(event_records - start_records) * 1000.0 / window;
    expected = 1000.0 * core_ps / link_ps * FRAME_RECORDS / (FRAME_RECORDS * 4 + 3);
    $display("FIGURE records_per_kcycle %0.1f", rate);
    $display("FIGURE link_records_per_kcycle_bound %0.1f", expected);
    if (idle_link_cycles != start_idle) begin
      fail($sformatf("%0d idle link cycles while the buffer was full", idle_link_cycles - start_idle));
    end
    if (rate < expected - 1.0) begin
      fail("link throughput under the bound");
    end
    max_records = 8;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("core_ps=%d", core_ps));
    void'($value$plusargs("link_ps=%d", link_ps));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($urandom(seed));
    $display("test %s seed %0d clk_core %0d ps clk_link %0d ps", test_name, seed, core_ps, link_ps);

    if (crc_word(crc_word(crc_word(crc_word(crc_byte(16'hFFFF, "1"), "23"), "45"), "67"), "89") != 16'h29B1) begin
      fail("reference crc check value");
    end

    fork
      forever begin
        #(core_ps / 2000.0);
        core_clk = ~core_clk;
      end
      begin
        #($urandom_range(link_ps) / 1000.0);
        forever begin
          #(link_ps / 2000.0);
          link_clk = ~link_clk;
        end
      end
      begin
        #((run_cycles * 8.0 + 200000.0) * core_ps / 1000.0);
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    set_rates(50, 1000);
    joint_reset();

    case (test_name)
      "stream": begin
        max_records = 12;
        for (int phase = 0; phase < 4; phase++) begin
          set_rates(phase * 200, 1000);
          core_cycles(run_cycles / 4);
        end
      end
      "idle": begin
        max_records = 3;
        set_rates(2, 6);
        core_cycles(run_cycles);
      end
      "lead": begin
        max_records = 6;
        for (int phase = 0; phase < 4; phase++) begin
          set_rates(1000, 1000);
          source_rate[phase] = 10;
          source_rate[8] = phase == 3 ? 10 : 1000;
          core_cycles(run_cycles / 4);
        end
      end
      "throughput": begin
        throughput();
      end
      "core_reset": begin
        max_records = 4;
        for (int offset = -1; offset <= 10; offset++) begin
          int accepted_before;
          int written_before;
          wait_quiet();
          accepted_before = records_accepted;
          written_before = records_committed;
          single_record_core_reset(offset);
          core_cycles(4);
          $display("core reset %0d cycles after the offer: accepted %0d, written %0d", offset,
                   records_accepted - accepted_before, records_committed - written_before);
          // in the input register in cycle 1 and taken at its end, source_ready
          // in cycle 2, words sampled at the ends of cycles 2 and 3
          if (records_accepted - accepted_before != int'(offset >= 3)
              || records_committed - written_before != int'(offset >= 4)) begin
            fail($sformatf("core reset %0d cycles after the offer", offset));
          end
          quiet = 1'b0;
          core_cycles(40);
        end
        for (int offset = 0; offset <= 9; offset++) begin
          wait_quiet();
          forced_source = slowest_source();
          wait_header();
          @(posedge core_clk);
          core_cycles(offset);
          pulse_core_reset();
          quiet = 1'b0;
          core_cycles(40);
        end
        max_records = 12;
        for (int round = 0; round < 16; round++) begin
          set_rates(200, 1000);
          core_cycles($urandom_range(400, 50));
          pulse_core_reset();
        end
        core_cycles(400);
      end
      "link_reset": begin
        max_records = 4;
        for (int offset = 0; offset <= 9; offset++) begin
          wait_quiet();
          forced_source = slowest_source();
          wait_record_taken();
          @(posedge link_clk);
          link_cycles(offset);
          pulse_link_reset();
          quiet = 1'b0;
          core_cycles(60);
        end
        for (int offset = 0; offset <= 10; offset++) begin
          int dropped_before;
          int lost_before;
          int partial_before;
          wait_quiet();
          dropped_before = frames_dropped;
          lost_before = lost_link;
          partial_before = partial_records;
          forced_source = slowest_source();
          wait_buffer_read();
          link_cycles(offset);
          pulse_link_reset();
          $display("link reset %0d cycles after the first read: frames dropped %0d, records lost %0d, cut after %0d words",
                   offset, frames_dropped - dropped_before, lost_link - lost_before, cut_words);
          // the header is loaded 3 cycles after the trigger edge and the
          // record words in the 4 cycles after it
          if (frames_dropped - dropped_before != int'(offset >= 2) || lost_link - lost_before != int'(offset >= 6)
              || partial_records - partial_before != int'(offset >= 3 && offset <= 5)
              || (offset >= 3 && offset <= 5 && cut_words != offset - 2)) begin
            fail($sformatf("link reset %0d cycles after the first read", offset));
          end
          quiet = 1'b0;
          core_cycles(60);
        end
        max_records = 12;
        for (int round = 0; round < 16; round++) begin
          set_rates(200, 1000);
          core_cycles($urandom_range(600, 50));
          pulse_link_reset();
        end
        core_cycles(400);
      end
      "joint_reset": begin
        max_records = 12;
        for (int round = 0; round < 12; round++) begin
          set_rates(100, 1000);
          core_cycles($urandom_range(800, 20));
          joint_reset();
        end
        core_cycles(400);
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    drain();
    check_totals();
    $display("records accepted %0d written %0d lost at core resets %0d", records_accepted, records_committed, lost_core);
    $display("end-of-frame records %0d, frames received %0d (%0d full, %0d by idle time), dropped %0d",
             eof_committed, frames_received, frames_full, frames_by_idle, frames_dropped);
    $display("records received %0d, link records %0d, lost in dropped frames %0d, cut and sent again %0d, flushed by joint resets %0d",
             records_received, joins_received, lost_link, partial_records, flushed);
    $display("largest fill %0d records, stalled source cycles %0d", max_fill, stall_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
