`timescale 1ns/1ps

module hcl_builder_frame_end_tb;

  parameter int REGION = 3;
  parameter int OPEN_ENTRIES = 8;

  logic clk = 1'b0;
  always #6 clk = ~clk;

  logic        rst_n;
  logic [8:0]  in_row;
  logic [5:0]  in_column;
  logic        in_frame_end;
  logic        in_valid;
  logic        in_ready;
  logic        running;
  logic        start;
  logic [3:0]  frame_tag_base;
  logic        region_mask;
  logic [3:0]  retired_frames;
  logic        port_idle;
  logic        record_valid;
  logic        record_ready;
  logic [63:0] record_data;
  logic        record_frame_done;
  logic        left_run_valid;
  logic        left_run_ready;
  logic [31:0] left_run_data;
  logic        right_run_valid;
  logic        right_run_ready;
  logic [31:0] right_run_data;
  logic        count_hit;
  logic        count_cluster;
  logic        count_stall;
  logic        count_discard;
  logic        count_split;

  hcl_builder #(
    .REGION       (REGION),
    .OPEN_ENTRIES (OPEN_ENTRIES)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .in_row            (in_row),
    .in_column         (in_column),
    .in_frame_end      (in_frame_end),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .running           (running),
    .start             (start),
    .frame_tag_base    (frame_tag_base),
    .region_mask       (region_mask),
    .retired_frames    (retired_frames),
    .port_idle         (port_idle),
    .record_valid      (record_valid),
    .record_ready      (record_ready),
    .record_data       (record_data),
    .record_frame_done (record_frame_done),
    .left_run_valid    (left_run_valid),
    .left_run_ready    (left_run_ready),
    .left_run_data     (left_run_data),
    .right_run_valid   (right_run_valid),
    .right_run_ready   (right_run_ready),
    .right_run_data    (right_run_data),
    .count_hit         (count_hit),
    .count_cluster     (count_cluster),
    .count_stall       (count_stall),
    .count_discard     (count_discard),
    .count_split       (count_split)
  );

  // transfers for the port: bit 15 frame end, 14:9 column, 8:0 row
  int     words[$];
  int     sent;
  int     measure_first;
  int     measure_last;
  int     stalls;
  longint cycle;

  // records, by frame in order of arrival
  int   tokens;
  int   links;
  int   patterns[int];
  logic taken;

  // the builder registers record_ready, so a record is handed over in a
  // cycle with record_valid high and the ready of the cycle before. ready
  // comes as the packer gives it, two cycles after the record is offered,
  // so one record leaves every four cycles
  logic [1:0] age;

  always @(posedge clk) begin
    if (rst_n) begin
      cycle++;

      // stalls of the frame after the measured frame end
      if (in_valid && in_ready) begin
        sent++;
      end else if (in_valid && sent >= measure_first && sent <= measure_last) begin
        stalls++;
      end

      if (sent < words.size()) begin
        in_valid <= 1'b1;
        in_frame_end <= words[sent][15];
        in_column <= words[sent][14:9];
        in_row <= words[sent][8:0];
      end else begin
        in_valid <= 1'b0;
      end

      if (record_valid && taken && record_frame_done) begin
        tokens++;
      end else if (record_valid && taken && record_data[63:62] == 2'b00) begin
        patterns[tokens] = patterns.exists(tokens) ? patterns[tokens] + 1 : 1;
      end else if (record_valid && taken) begin
        links++;
      end
      if (record_valid && taken) begin
        age <= 2'd0;
      end else if (record_valid && age != 2'd3) begin
        age <= age + 2'd1;
      end
      record_ready <= record_valid && !taken && age == 2'd1;
      taken <= record_ready;
      retired_frames <= 4'(tokens);
    end
  end

  int timeout_cycles;
  int frames;

  function automatic int count_of(input int frame);
    return patterns.exists(frame) ? patterns[frame] : 0;
  endfunction

  task automatic give_up(input string message);
    $display("ERROR: %s", message);
    $display("BENCH FAIL");
    $fatal(1, "frame end bench failed");
  endtask

  // one single-pixel cluster per entry, all in column 20 so that none closes
  // before the frame end, and the next frame right behind it
  task automatic measure(input int entries);
    longint limit;

    for (int i = 0; i < entries; i++) begin
      words.push_back((20 << 9) | (30 + 20 * i));
    end
    words.push_back(1 << 15);

    measure_first = words.size();
    for (int row = 100; row < 108; row++) begin
      words.push_back((40 << 9) | row);
    end
    words.push_back(1 << 15);
    measure_last = words.size() - 1;
    stalls = 0;

    limit = cycle + timeout_cycles;
    while (sent < words.size() || tokens < frames + 2) begin
      @(posedge clk);
      if (cycle > limit && sent < words.size()) begin
        give_up($sformatf("%0d entries: transfer %0d of %0d not taken in %0d cycles",
                          entries, sent, words.size(), timeout_cycles));
      end
      if (cycle > limit) begin
        give_up($sformatf("%0d entries: %0d of 2 frames completed in %0d cycles",
                          entries, tokens - frames, timeout_cycles));
      end
    end

    if (count_of(frames) != entries || count_of(frames + 1) != 1 || links != 0) begin
      give_up($sformatf("%0d entries: %0d and %0d patterns, %0d links", entries, count_of(frames),
                        count_of(frames + 1), links));
    end
    $display("FIGURE frame_end_hold entries=%0d cycles=%0d", entries, stalls);
    frames += 2;
    repeat (10) @(posedge clk);
  endtask

  initial begin
    if (!$value$plusargs("timeout=%d", timeout_cycles)) begin
      timeout_cycles = 1000;
    end
    rst_n = 1'b0;
    running = 1'b0;
    start = 1'b0;
    frame_tag_base = 4'd0;
    region_mask = 1'b0;
    retired_frames = 4'd0;
    in_valid = 1'b0;
    in_row = 9'd0;
    in_column = 6'd0;
    in_frame_end = 1'b0;
    record_ready = 1'b0;
    taken = 1'b0;
    age = 2'd0;
    left_run_ready = 1'b1;
    right_run_ready = 1'b1;
    measure_first = 1;
    measure_last = 0;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    running <= 1'b1;
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    repeat (5) @(posedge clk);

    for (int entries = 0; entries <= OPEN_ENTRIES; entries++) begin
      measure(entries);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
