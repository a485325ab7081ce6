`timescale 1ns/1ps

module hcl_boundary_tb;

  localparam int BOUNDARIES = 7;
  localparam int REGIONS = 8;
  localparam int MAX_FRAMES = 16;
  localparam int LEAD = 8;
  localparam real PERIOD = 12.0;

  typedef struct {
    int first;
    int length;
    int anchor_column;
    int anchor_row;
  } run_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [6:0]       left_valid = '0;
  logic [6:0]       left_ready;
  logic [31:0]      left_data [BOUNDARIES];
  logic [6:0]       right_valid = '0;
  logic [6:0]       right_ready;
  logic [31:0]      right_data [BOUNDARIES];
  logic [6:0]       head_left_valid;
  logic [6:0][31:0] head_left;
  logic [6:0]       pop_left;
  logic [6:0]       head_right_valid;
  logic [6:0][31:0] head_right;
  logic [6:0]       pop_right;
  logic             record_valid;
  logic             record_ready = 1'b0;
  logic [63:0]      record_data;
  logic             record_frame_done;

  // sram pins of every queue, for the port collision check
  logic [6:0]       sram_write_enable;
  logic [6:0]       sram_read_enable;
  logic [7:0]       sram_write_address [BOUNDARIES];
  logic [7:0]       sram_read_address [BOUNDARIES];

  always #(PERIOD / 2.0) clk = ~clk;

  for (genvar k = 0; k < BOUNDARIES; k++) begin : g_boundary
    hcl_queue u_queue (
      .clk              (clk),
      .rst_n            (rst_n),
      .left_run_valid   (left_valid[k]),
      .left_run_ready   (left_ready[k]),
      .left_run_data    (left_data[k]),
      .right_run_valid  (right_valid[k]),
      .right_run_ready  (right_ready[k]),
      .right_run_data   (right_data[k]),
      .head_left_valid  (head_left_valid[k]),
      .head_left        (head_left[k]),
      .pop_left         (pop_left[k]),
      .head_right_valid (head_right_valid[k]),
      .head_right       (head_right[k]),
      .pop_right        (pop_right[k])
    );

    assign sram_write_enable[k] = u_queue.write_enable;
    assign sram_read_enable[k] = u_queue.read_enable;
    assign sram_write_address[k] = u_queue.write_address;
    assign sram_read_address[k] = u_queue.read_address;
  end

  hcl_stitch u_stitch (
    .clk               (clk),
    .rst_n             (rst_n),
    .head_left_valid   (head_left_valid),
    .head_left         (head_left),
    .pop_left          (pop_left),
    .head_right_valid  (head_right_valid),
    .head_right        (head_right),
    .pop_right         (pop_right),
    .record_valid      (record_valid),
    .record_ready      (record_ready),
    .record_data       (record_data),
    .record_frame_done (record_frame_done)
  );

  // test settings
  string test_name = "random";
  int seed = 1;
  int frames = 12;
  int ready_percent = 70;
  int idle_percent = 20;
  int errors = 0;
  longint cycle = 0;
  longint watchdog = 200000;

  // columns[f][r][0] is region r's column 0, columns[f][r][1] its column 63
  run_t columns [MAX_FRAMES][REGIONS][2][$];
  // expected links of each boundary in frame order, as fixed arrays
  localparam int MAX_LINKS = 8192;
  logic [63:0] expected [BOUNDARIES][MAX_LINKS];
  int expected_frame [BOUNDARIES][MAX_LINKS];
  int expected_head [BOUNDARIES];
  int expected_tail [BOUNDARIES];
  int delay_before_last [MAX_FRAMES][REGIONS];
  int tokens = 0;
  int builders_done = 0;
  int links_received = 0;
  longint last_link_cycle [BOUNDARIES];
  longint slow_resume_cycle = 0;
  int stall_cycles [2][BOUNDARIES];

  task automatic fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  function automatic logic [31:0] run_entry(int frame, run_t run);
    logic [31:0] entry;
    entry[31] = 1'b0;
    entry[30:27] = 4'(frame);
    entry[26:18] = 9'(run.first);
    entry[17:15] = 3'(run.length - 1);
    entry[14:9] = 6'(run.anchor_column);
    entry[8:0] = 9'(run.anchor_row);
    return entry;
  endfunction

  function automatic logic [31:0] marker_entry(int frame);
    return {1'b1, 4'(frame), 27'd0};
  endfunction

  function automatic logic [63:0] link_record(int frame, int k, run_t left, run_t right);
    logic [63:0] record;
    record = '0;
    record[63:62] = 2'b01;
    record[61:58] = 4'(frame);
    record[57:49] = {3'(k), 6'(left.anchor_column)};
    record[48:40] = 9'(left.anchor_row);
    record[39:31] = {3'(k + 1), 6'(right.anchor_column)};
    record[30:22] = 9'(right.anchor_row);
    return record;
  endfunction

  // the specification's walk: a link for every touching pair met, then the
  // run that ends first moves on, both on a tie
  task automatic walk(int frame, int k);
    int i;
    int j;
    int left_last;
    int right_last;
    run_t left;
    run_t right;
    i = 0;
    j = 0;
    while (i < columns[frame][k][1].size() && j < columns[frame][k + 1][0].size()) begin
      left = columns[frame][k][1][i];
      right = columns[frame][k + 1][0][j];
      left_last = left.first + left.length - 1;
      right_last = right.first + right.length - 1;
      if (right.first <= left_last + 1 && left.first <= right_last + 1) begin
        expected[k][expected_tail[k]] = link_record(frame, k, left, right);
        expected_frame[k][expected_tail[k]] = frame;
        expected_tail[k]++;
      end
      if (left_last < right_last) begin
        i++;
      end else if (right_last < left_last) begin
        j++;
      end else begin
        i++;
        j++;
      end
    end
  endtask

  // random runs in row order; a gap of 0 puts two records' runs on
  // adjacent rows, as the builder does when a record reaches eight rows
  task automatic random_column(int frame, int region, int side, int count, int rows);
    int row;
    int length;
    run_t run;
    row = $urandom_range(0, 3);
    for (int n = 0; n < count; n++) begin
      length = $urandom_range(1, 8);
      if (row + length > rows) begin
        break;
      end
      run.first = row;
      run.length = length;
      run.anchor_column = $urandom_range(0, 63);
      run.anchor_row = $urandom_range(0, 511);
      columns[frame][region][side].push_back(run);
      row = row + length + $urandom_range(0, 4);
    end
  endtask

  function automatic run_t make_run(int first, int length, int anchor_column, int anchor_row);
    run_t run;
    run.first = first;
    run.length = length;
    run.anchor_column = anchor_column;
    run.anchor_row = anchor_row;
    return run;
  endfunction

  // builder side of a queue: valid and data change at the falling edge, and
  // the transfer takes place at the rising edge when ready was high
  task automatic send(int k, int side, logic [31:0] entry);
    bit accepted;
    while ($urandom_range(0, 99) < idle_percent) begin
      @(negedge clk);
    end
    if (side == 0) begin
      left_data[k] = entry;
      left_valid[k] = 1'b1;
    end else begin
      right_data[k] = entry;
      right_valid[k] = 1'b1;
    end
    accepted = 1'b0;
    while (!accepted) begin
      accepted = side == 0 ? left_ready[k] : right_ready[k];
      if (!accepted) begin
        stall_cycles[side][k]++;
      end
      @(negedge clk);
    end
    if (side == 0) begin
      left_valid[k] = 1'b0;
    end else begin
      right_valid[k] = 1'b0;
    end
  endtask

  // region r sends its column 0 to the right side of queue r-1, then its
  // column 63 to the left side of queue r, and starts frame n only while
  // n < R + 8
  task automatic builder(int region);
    for (int frame = 0; frame < frames; frame++) begin
      while (frame >= tokens + LEAD) begin
        @(negedge clk);
      end
      if (region > 0) begin
        foreach (columns[frame][region][0][n]) begin
          send(region - 1, 1, run_entry(frame, columns[frame][region][0][n]));
        end
        send(region - 1, 1, marker_entry(frame));
      end
      repeat (delay_before_last[frame][region]) begin
        @(negedge clk);
      end
      if (frame == 0 && region == 3) begin
        slow_resume_cycle = cycle;
      end
      if (region < REGIONS - 1) begin
        foreach (columns[frame][region][1][n]) begin
          send(region, 0, run_entry(frame, columns[frame][region][1][n]));
        end
        send(region, 0, marker_entry(frame));
      end
    end
    builders_done++;
  endtask

  // packer side: links in walk order for each boundary, the frame-done
  // token after the frame's last link, and frames in order
  task automatic take_record();
    int k;
    logic [63:0] wanted;
    if (tokens >= frames) begin
      fail("record after the last frame");
      return;
    end
    if (record_frame_done) begin
      for (int b = 0; b < BOUNDARIES; b++) begin
        if (expected_head[b] < expected_tail[b] && expected_frame[b][expected_head[b]] == tokens) begin
          fail($sformatf("frame-done token of frame %0d before all links of boundary %0d", tokens, b));
        end
      end
      tokens++;
      return;
    end
    k = int'(record_data[57:55]);
    if (record_data[63:62] != 2'b01 || record_data[21:0] != 22'd0 || k >= BOUNDARIES) begin
      fail($sformatf("malformed link record %h", record_data));
    end else if (expected_head[k] == expected_tail[k] || expected_frame[k][expected_head[k]] != tokens) begin
      fail($sformatf("link record %h not expected in frame %0d", record_data, tokens));
    end else begin
      wanted = expected[k][expected_head[k]];
      expected_head[k]++;
      if (wanted != record_data) begin
        fail($sformatf("link record %h, expected %h", record_data, wanted));
      end
      links_received++;
      if (tokens == 0) begin
        last_link_cycle[k] = cycle;
      end
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      cycle++;
      // as the packer: ready only for a record on offer, never in the cycle
      // after a take, in which the stitch engine, which registers ready,
      // still shows the record taken
      record_ready = record_valid && !record_ready && $urandom_range(0, 99) < ready_percent;
      if (record_ready) begin
        take_record();
      end
      for (int k = 0; k < BOUNDARIES; k++) begin
        if (sram_write_enable[k] && sram_read_enable[k] && sram_write_address[k] == sram_read_address[k]) begin
          fail($sformatf("queue %0d reads and writes address %0d in one cycle", k, sram_read_address[k]));
        end
        if ((pop_left[k] && !head_left_valid[k]) || (pop_right[k] && !head_right_valid[k])) begin
          fail($sformatf("pop without a head at boundary %0d", k));
        end
      end
      if (cycle > watchdog) begin
        fail("watchdog");
        $finish;
      end
    end
  end

  // scenarios

  task automatic plan_random(int count, int rows);
    for (int f = 0; f < frames; f++) begin
      for (int r = 0; r < REGIONS; r++) begin
        for (int side = 0; side < 2; side++) begin
          random_column(f, r, side, $urandom_range(0, count), rows);
        end
        delay_before_last[f][r] = $urandom_range(0, 3) == 0 ? $urandom_range(0, 40) : 0;
      end
    end
  endtask

  // one region's column 0 holds 200 runs, more than a side, while the
  // queue's other side waits for the region to the left
  task automatic plan_full_side();
    frames = 3;
    plan_random(6, 64);
    columns[0][4][0].delete();
    for (int n = 0; n < 200; n++) begin
      columns[0][4][0].push_back(make_run(n * 2, 1, n % 64, n));
    end
    delay_before_last[0][3] = 3000;
  endtask

  // region 3 stops for 3000 cycles before its column 63
  task automatic plan_slow_region();
    frames = 2;
    plan_random(8, 64);
    for (int r = 0; r < REGIONS; r++) begin
      delay_before_last[0][r] = 0;
    end
    delay_before_last[0][3] = 3000;
  endtask

  // model case: boundary 0 finishes frame 0 at once and joins runs in
  // frame 1 while boundary 6 still waits for frame 0
  task automatic plan_run_ahead();
    frames = 3;
    for (int f = 0; f < frames; f++) begin
      for (int r = 0; r < REGIONS; r++) begin
        delay_before_last[f][r] = 0;
      end
    end
    for (int f = 1; f < frames; f++) begin
      columns[f][0][1].push_back(make_run(10, 3, 1, 10));
      columns[f][1][0].push_back(make_run(11, 3, 2, 11));
    end
    columns[0][7][0].push_back(make_run(20, 2, 0, 20));
    columns[0][6][1].push_back(make_run(21, 2, 63, 21));
    delay_before_last[0][6] = 500;
  endtask

  // model case: after a tie the walk leaves out the diagonal pair of the
  // next left run, which the builder has already joined to the first one
  task automatic plan_tie();
    frames = 1;
    columns[0][2][1].push_back(make_run(0, 8, 60, 0));
    columns[0][2][1].push_back(make_run(8, 1, 63, 8));
    columns[0][3][0].push_back(make_run(0, 8, 0, 0));
  endtask

  // model case: the first entry of an empty side is read one cycle after
  // its write, never in the same cycle; transfer to head takes three edges
  task automatic first_entry();
    realtime transfer_time;
    frames = 1;
    @(negedge clk);
    right_data[0] = run_entry(0, make_run(5, 2, 0, 5));
    right_valid[0] = 1'b1;
    @(negedge clk);
    right_valid[0] = 1'b0;
    repeat (5) begin
      @(negedge clk);
    end
    left_data[0] = run_entry(0, make_run(6, 1, 63, 6));
    left_valid[0] = 1'b1;
    transfer_time = $realtime + PERIOD / 2.0;
    @(negedge clk);
    left_valid[0] = 1'b0;
    while (!head_left_valid[0]) begin
      @(negedge clk);
    end
    if ($realtime - transfer_time != 3.5 * PERIOD) begin
      fail($sformatf("head valid %0.1f cycles after the transfer, expected 3", ($realtime - transfer_time) / PERIOD - 0.5));
    end
    columns[0][0][1].push_back(make_run(6, 1, 63, 6));
    columns[0][1][0].push_back(make_run(5, 2, 0, 5));
    walk(0, 0);
    @(negedge clk);
    left_data[0] = marker_entry(0);
    left_valid[0] = 1'b1;
    @(negedge clk);
    left_valid[0] = 1'b0;
    right_data[0] = marker_entry(0);
    right_valid[0] = 1'b1;
    @(negedge clk);
    right_valid[0] = 1'b0;
    for (int k = 1; k < BOUNDARIES; k++) begin
      left_data[k] = marker_entry(0);
      right_data[k] = marker_entry(0);
      left_valid[k] = 1'b1;
      right_valid[k] = 1'b1;
    end
    @(negedge clk);
    left_valid = '0;
    right_valid = '0;
    builders_done = REGIONS;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int k = 0; k < BOUNDARIES; k++) begin
      left_data[k] = '0;
      right_data[k] = '0;
      last_link_cycle[k] = 0;
      expected_head[k] = 0;
      expected_tail[k] = 0;
      stall_cycles[0][k] = 0;
      stall_cycles[1][k] = 0;
    end
    for (int f = 0; f < MAX_FRAMES; f++) begin
      for (int r = 0; r < REGIONS; r++) begin
        delay_before_last[f][r] = 0;
      end
    end

    case (test_name)
      "random": plan_random(10, 96);
      "dense": begin
        idle_percent = 0;
        ready_percent = 95;
        plan_random(40, 512);
      end
      "packer_stall": begin
        ready_percent = 5;
        idle_percent = 0;
        plan_random(12, 64);
      end
      "full_side": plan_full_side();
      "slow_region": plan_slow_region();
      "run_ahead": plan_run_ahead();
      "tie": plan_tie();
      "first_entry": ;
      default: begin
        fail({"unknown test ", test_name});
        $finish;
      end
    endcase

    for (int f = 0; f < frames; f++) begin
      for (int k = 0; k < BOUNDARIES; k++) begin
        walk(f, k);
      end
    end
    if (test_name == "tie" && (expected_tail[2] != 1 || expected[2][0][48:40] != 9'd0)) begin
      fail("tie case does not give the single link of the walk");
    end

    repeat (4) begin
      @(negedge clk);
    end
    rst_n = 1'b1;

    if (test_name == "first_entry") begin
      first_entry();
    end else begin
      for (int r = 0; r < REGIONS; r++) begin
        automatic int region = r;
        fork
          builder(region);
        join_none
      end
    end

    while (builders_done < REGIONS || tokens < frames) begin
      @(negedge clk);
    end
    repeat (10) begin
      @(negedge clk);
    end
    if (record_valid) begin
      fail("records left after the last frame");
    end

    if (test_name == "full_side" && stall_cycles[1][3] == 0) begin
      fail("the full side never stalled its builder");
    end
    // only the boundaries that need the slow region's column 63 may wait
    if (test_name == "slow_region" || test_name == "full_side") begin
      for (int k = 0; k < BOUNDARIES; k++) begin
        if (k != 3 && !(k == 4 && test_name == "full_side") && last_link_cycle[k] > slow_resume_cycle) begin
          fail($sformatf("boundary %0d waited for the slow region", k));
        end
      end
    end

    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d frames, %0d links, %0d cycles, stalls left %0d right %0d",
             test_name, tokens, links_received, cycle,
             stall_cycles[0].sum(), stall_cycles[1].sum());
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
