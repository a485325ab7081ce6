`timescale 1ns/1ps

module hcl_builder_tb;

  parameter int REGION = 3;
  parameter int OPEN_ENTRIES = 8;

  localparam bit HAS_LEFT = REGION > 0;
  localparam bit HAS_RIGHT = REGION < 7;

  // clock, 12 ns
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

  // random numbers, xorshift so that a seed repeats a run exactly
  int unsigned rng_state = 32'h1234_5678;

  function automatic int rnd(input int n);
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return (n <= 1) ? 0 : int'(rng_state % n);
  endfunction

  function automatic bit chance(input int percent);
    return rnd(100) < percent;
  endfunction

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endfunction

  always @(posedge clk) begin
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  end

  // one frame as delivered, and what came back for it
  class Frame;
    int serial;
    int tag;
    bit masked;
    bit split;
    bit ended;
    bit checked;
    bit left_done;
    bit right_done;
    bit need_left_marker_early;
    bit single_records;
    longint first_later_column_cycle;
    longint start_cycle;
    longint end_cycle;
    longint left_marker_cycle;
    int pix[$];
    longint records[$];
    int words[2][$];
    int record_of[int];
  endclass

  Frame by_serial[int];
  Frame input_frame;
  int next_serial;
  int record_serial;
  int side_serial[2];
  int side_words[2][$];

  // figures
  int frames_checked;
  int hits_checked;
  int clusters_checked;
  int patterns_checked;
  int links_checked;
  int runs_checked;
  int split_frames;

  // pixel grid of the frame being built, key column * 512 + row
  bit grid[int];

  function automatic void put(input int column, input int row);
    if (column >= 0 && column < 64 && row >= 0 && row < 512) begin
      grid[column * 512 + row] = 1'b1;
    end
  endfunction

  function automatic void shape_line(input int c0, input int r0, input int c1, input int r1);
    int c;
    int r;
    c = c0;
    r = r0;
    put(c, r);
    while (c != c1 || r != r1) begin
      if (c != c1) begin
        c += (c1 > c) ? 1 : -1;
      end
      if (r != r1) begin
        r += (r1 > r) ? 1 : -1;
      end
      put(c, r);
    end
  endfunction

  function automatic void shape_blob(input int c0, input int r0, input int width, input int height,
                                     input int fill);
    for (int c = c0; c < c0 + width; c++) begin
      for (int r = r0; r < r0 + height; r++) begin
        if (chance(fill)) begin
          put(c, r);
        end
      end
    end
  endfunction

  // arms in rows r0, r0 + step, ... from c0 to c0 + length, joined by a bar
  // in the last column, so they merge only at the end of the scan
  function automatic void shape_comb(input int c0, input int r0, input int arms, input int step,
                                     input int length);
    for (int a = 0; a < arms; a++) begin
      shape_line(c0, r0 + a * step, c0 + length, r0 + a * step);
    end
    shape_line(c0 + length, r0, c0 + length, r0 + (arms - 1) * step);
  endfunction

  function automatic void shape_v(input int c0, input int r0, input int size);
    shape_line(c0, r0 - size, c0 + size, r0);
    shape_line(c0, r0 + size, c0 + size, r0);
  endfunction

  function automatic void shape_noise(input int count, input int r0, input int height);
    for (int i = 0; i < count; i++) begin
      put(rnd(64), r0 + rnd(height));
    end
  endfunction

  function automatic void shape_random(input int kind);
    int c;
    int r;
    c = rnd(64);
    r = rnd(512);
    case (kind)
      0: shape_blob(c - 2, r - 2, 2 + rnd(10), 2 + rnd(12), 60 + rnd(40));
      1: shape_line(c, r, c + rnd(3), r + 9 + rnd(40));
      2: shape_line(c, r, c + 4 + rnd(12), r + 4 + rnd(12));
      3: shape_line(c, r, c + 4 + rnd(12), r - 4 - rnd(12));
      4: shape_v(c, r, 2 + rnd(8));
      5: shape_comb(c, r, 2, 2 + rnd(8), 2 + rnd(8));
      6: shape_comb(c, r, 3, 2 + rnd(4), 2 + rnd(8));
      7: shape_comb(c, r, 2 + rnd(3), 2, 5 + rnd(6));
      8: shape_noise(5 + rnd(30), r - 20, 40);
      9: shape_blob(0, r, 3, 12 + rnd(20), 70);
      10: shape_blob(61, r, 3, 12 + rnd(20), 70);
      11: shape_line(rnd(2) ? 0 : 63, r, rnd(2) ? 0 : 63, r + rnd(30));
      default: shape_blob(c, r, 1 + rnd(4), 1 + rnd(4), 100);
    endcase
  endfunction

  // transfers waiting for the port: bit 15 frame end, 14:9 column, 8:0 row
  int transfers[$];

  function automatic void queue_grid();
    foreach (grid[key]) begin
      transfers.push_back(((key / 512) << 9) | (key % 512));
    end
    transfers.push_back(1 << 15);
    grid.delete();
  endfunction

  function automatic void queue_random_frame(input int shapes);
    for (int i = 0; i < shapes; i++) begin
      shape_random(rnd(13));
    end
    queue_grid();
  endfunction

  // bench controls
  int  gap_percent = 0;
  int  record_percent = 100;
  int  left_percent = 100;
  int  right_percent = 100;
  bit  hold_retired = 1'b0;
  bit  single_records = 1'b0;
  bit  toggle_mask = 1'b0;
  bit  lead_check = 1'b1;
  int  tokens_seen;
  longint cycle;
  longint progress_cycle;
  longint reset_cycle;

  // port model: registered running, start and mask as the port sees them
  bit       model_running;
  bit       model_start;
  bit       model_masked;
  int       model_count;
  int       model_tag;
  bit       model_boundary;
  bit       model_last_end;
  int       model_quiet;
  bit       model_passed_zero;

  // values driven in the cycle that ends at the next edge
  bit       was_valid;
  bit       was_ready;
  int       was_word;
  bit       was_running;
  bit       was_start;
  bit       was_mask;
  int       was_base;
  int       was_retired;
  bit       was_record_valid;
  bit       was_record_ready;
  bit       record_stale;
  logic [63:0] was_record_data;
  bit       was_record_done;
  bit       was_side_valid[2];
  bit       was_side_ready[2];
  int       was_side_data[2];

  int expected_hits;
  int expected_discards;
  int expected_stalls;
  int expected_patterns;
  int seen_hits;
  int seen_discards;
  int seen_stalls;
  int seen_clusters;
  int seen_splits;

  // the strip side of the port and every handshake, decided at the falling
  // edge from the values that were stable at the rising edge before it
  always @(negedge clk) begin
    cycle++;
    if (!rst_n) begin
      was_valid = 1'b0;
      in_valid <= 1'b0;
      record_ready <= 1'b0;
      left_run_ready <= 1'b0;
      right_run_ready <= 1'b0;
      if (in_ready || record_valid || left_run_valid || right_run_valid) begin
        fail("port or output active in reset");
      end
    end else begin
      handle_port();
      handle_records();
      for (int side = 0; side < 2; side++) begin
        handle_runs(side);
      end
      if (count_hit) seen_hits++;
      if (count_discard) seen_discards++;
      if (count_stall) seen_stalls++;
      if (count_cluster) seen_clusters++;
      if (count_split) begin
        seen_splits++;
        foreach (by_serial[s]) begin
          by_serial[s].split = 1'b1;
        end
        if (input_frame != null) begin
          input_frame.split = 1'b1;
        end
      end
      check_port_idle();
      drive_outputs();
    end
  end

  // control inputs as the dut samples them: running and start as they are,
  // the mask, the tag base and the retired count through the dut's own
  // register, a cycle late
  bit mask_seen;
  int base_seen;
  int retired_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_seen = 1'b0;
      base_seen = 0;
      retired_seen = 0;
    end else begin
      was_running = running;
      was_start = start;
      was_mask = mask_seen;
      was_base = base_seen;
      was_retired = retired_seen;
      mask_seen = region_mask;
      base_seen = frame_tag_base;
      retired_seen = retired_frames;
    end
  end

  task automatic handle_port();
    bit accept;
    bit run_now;
    bit masked_now;
    bit end_flag;
    int count_now;
    int tag_now;
    bit boundary_now;
    int column;
    int row;

    accept = was_valid && was_ready;
    run_now = was_running;
    masked_now = was_start ? was_mask : model_masked;
    count_now = model_count;
    tag_now = was_start ? was_base : model_tag;
    boundary_now = was_start | model_boundary;
    end_flag = (was_word >> 15) & 1;
    column = (was_word >> 9) & 63;
    row = was_word & 511;

    if (was_valid && !was_ready) begin
      expected_stalls++;
    end
    if (accept) begin
      progress_cycle = cycle;
      transfers.pop_front();
      model_last_end = end_flag;
      if (!run_now) begin
        if (!end_flag) begin
          expected_discards++;
        end
      end else begin
        if (boundary_now && lead_check && (((count_now - was_retired) & 15) >= 8)) begin
          fail($sformatf("frame %0d started with %0d retired", count_now, was_retired));
        end
        if (input_frame == null) begin
          input_frame = new;
          input_frame.serial = next_serial;
          input_frame.tag = tag_now;
          input_frame.masked = masked_now;
          input_frame.start_cycle = cycle;
          input_frame.single_records = single_records;
          by_serial[next_serial] = input_frame;
          next_serial++;
          model_passed_zero = 1'b0;
        end
        if (end_flag) begin
          input_frame.ended = 1'b1;
          input_frame.end_cycle = cycle;
          input_frame = null;
          count_now = (count_now + 1) & 15;
          tag_now = (tag_now + 1) & 15;
          masked_now = was_mask;
          boundary_now = 1'b1;
        end else begin
          boundary_now = 1'b0;
          if (masked_now) begin
            expected_discards++;
          end else begin
            expected_hits++;
            input_frame.pix.push_back(column * 512 + row);
            if (column > 0 && !model_passed_zero) begin
              model_passed_zero = 1'b1;
              input_frame.first_later_column_cycle = cycle;
            end
          end
        end
      end
    end
    model_running = was_running;
    model_start = was_start;
    model_masked = masked_now;
    model_count = count_now;
    model_tag = tag_now;
    model_boundary = boundary_now;
    if (was_valid) begin
      model_quiet = 0;
    end else if (model_quiet < 33) begin
      model_quiet++;
    end
  endtask

  // idle after 33 quiet cycles that follow a frame end; ready may be low
  // while stopped only until the frames before have left and the lead limit
  // lets the next one start
  task automatic check_port_idle();
    bit quiet_end;
    bit lead_open;
    quiet_end = model_last_end && model_quiet >= 33;
    lead_open = ((model_count - retired_seen) & 15) < 8;
    if (port_idle !== quiet_end) begin
      fail($sformatf("port_idle %0b, expected %0b", port_idle, quiet_end));
    end
    if (!model_running && !in_ready && lead_open && by_serial.size() == 0 && cycle > reset_cycle + 1) begin
      fail("ready low while stopped, empty and within the lead limit");
    end
  endtask

  task automatic handle_records();
    Frame f;
    if (!(was_record_valid && was_record_ready)) begin
      return;
    end
    progress_cycle = cycle;
    if (!by_serial.exists(record_serial)) begin
      fail($sformatf("record with no frame open: %016h", was_record_data));
      return;
    end
    f = by_serial[record_serial];
    if (was_record_done) begin
      tokens_seen++;
      if (was_record_data[61:58] != 4'(f.tag)) begin
        fail($sformatf("frame %0d: token with tag %0d", f.serial, was_record_data[61:58]));
      end
      check_records(f);
      f.checked = 1'b1;
      record_serial++;
      for (int side = 0; side < 2; side++) begin
        if ((side == 0) ? f.left_done : f.right_done) begin
          check_runs(f, side);
        end
      end
      retire(f);
    end else begin
      if (!f.ended && f.pix.size() == 0) begin
        fail("record before any hit of its frame");
      end
      if (was_record_data[63:62] == 2'b00) begin
        expected_patterns++;
      end
      f.records.push_back(was_record_data);
    end
  endtask

  task automatic handle_runs(input int side);
    Frame f;
    int word;
    if (!(was_side_valid[side] && was_side_ready[side])) begin
      return;
    end
    progress_cycle = cycle;
    word = was_side_data[side];
    if ((side == 0 && !HAS_LEFT) || (side == 1 && !HAS_RIGHT)) begin
      fail("run on a side that has no queue");
      return;
    end
    if (((word >> 31) & 1) == 0) begin
      side_words[side].push_back(word);
      return;
    end
    if (!by_serial.exists(side_serial[side])) begin
      fail($sformatf("marker %08h with no frame open", word));
      return;
    end
    f = by_serial[side_serial[side]];
    side_serial[side]++;
    if (((word >> 27) & 15) != f.tag || (word & 32'h07ff_ffff) != 0) begin
      fail($sformatf("marker %08h for frame tag %0d", word, f.tag));
    end
    f.words[side] = side_words[side];
    side_words[side].delete();
    if (side == 0) begin
      f.left_done = 1'b1;
      f.left_marker_cycle = cycle;
    end else begin
      f.right_done = 1'b1;
    end
    if (f.checked) begin
      check_runs(f, side);
      retire(f);
    end
  endtask

  function automatic void retire(Frame f);
    if (f.checked && (f.left_done || !HAS_LEFT) && (f.right_done || !HAS_RIGHT)) begin
      if (f.need_left_marker_early && f.left_marker_cycle > f.end_cycle) begin
        fail($sformatf("frame %0d: column 0 marker only after the frame end", f.serial));
      end
      by_serial.delete(f.serial);
    end
  endfunction

  task automatic drive_outputs();
    int word;
    if (was_valid && !was_ready) begin
      word = was_word;
    end else if (transfers.size() != 0 && !chance(gap_percent)) begin
      word = transfers[0];
      was_valid = 1'b1;
    end else begin
      was_valid = 1'b0;
      word = 0;
    end
    was_word = word;
    in_valid <= was_valid;
    in_frame_end <= (word >> 15) & 1;
    in_column <= (word >> 9) & 63;
    in_row <= word & 511;
    was_ready = in_ready;

    if (was_record_valid && !was_record_ready
        && (!record_valid || record_data !== was_record_data || record_frame_done !== was_record_done)) begin
      fail("record output changed before it was taken");
    end
    for (int side = 0; side < 2; side++) begin
      if (was_side_valid[side] && !was_side_ready[side]
          && (!((side == 0) ? left_run_valid : right_run_valid)
              || ((side == 0) ? left_run_data : right_run_data) !== was_side_data[side])) begin
        fail($sformatf("run output %0d changed before it was taken", side));
      end
    end

    // as the packer: ready only for a record on offer, and the builder,
    // which registers ready, still shows the taken record in the next cycle
    record_stale = was_record_valid && was_record_ready;
    was_record_ready = record_valid && !record_stale && chance(record_percent);
    record_ready <= was_record_ready;
    was_record_valid = record_valid && !record_stale;
    was_record_data = record_data;
    was_record_done = record_frame_done;

    was_side_ready[0] = chance(left_percent);
    was_side_ready[1] = chance(right_percent);
    left_run_ready <= was_side_ready[0];
    right_run_ready <= was_side_ready[1];
    was_side_valid[0] = left_run_valid;
    was_side_valid[1] = right_run_valid;
    was_side_data[0] = left_run_data;
    was_side_data[1] = right_run_data;

    if (!hold_retired) begin
      retired_frames <= 4'(tokens_seen);
    end
    if (toggle_mask && chance(1)) begin
      region_mask <= ~region_mask;
    end
  endtask

  // records of one frame against a connected-components labelling of its hits
  int parent[int];

  function automatic int find(input int key);
    int k;
    k = key;
    while (parent[k] != k) begin
      k = parent[k];
    end
    return k;
  endfunction

  function automatic void check_records(Frame f);
    bit hit[int];
    int label[int];
    int root_of_label[int];
    int label_of_root[int];
    int stack[$];
    int labels;
    int key;
    int base;
    int column;
    int anchor;
    int second;
    int width;
    int offset;
    logic [63:0] d;

    parent.delete();
    foreach (f.pix[i]) begin
      hit[f.pix[i]] = 1'b1;
    end

    // patterns
    foreach (f.records[i]) begin
      d = f.records[i];
      if (d[61:58] != 4'(f.tag)) begin
        fail($sformatf("frame %0d: record %016h with tag %0d, expected %0d", f.serial, d, d[61:58], f.tag));
      end
      if (d[63:62] != 2'b00) begin
        continue;
      end
      patterns_checked++;
      if (d[57:55] != 3'(REGION) || d[34:32] != 3'd0) begin
        fail($sformatf("frame %0d: pattern %016h has a wrong region or spare bits", f.serial, d));
      end
      column = d[54:49];
      width = d[39:38];
      offset = d[37:35];
      anchor = column * 512 + d[48:40];
      base = d[48:40] - offset;
      if (base < 0 || d[24 + offset] !== 1'b1) begin
        fail($sformatf("frame %0d: pattern %016h anchor not set", f.serial, d));
      end
      for (int i2 = 0; i2 < offset; i2++) begin
        if (d[24 + i2] !== 1'b0) begin
          fail($sformatf("frame %0d: pattern %016h has a pixel above its anchor in the anchor column", f.serial, d));
        end
      end
      if (d[31 - 8 * width -: 8] == 8'd0) begin
        fail($sformatf("frame %0d: pattern %016h has an empty last column", f.serial, d));
      end
      for (int j = width + 1; j < 4; j++) begin
        if (d[31 - 8 * j -: 8] != 8'd0) begin
          fail($sformatf("frame %0d: pattern %016h has bits beyond its width", f.serial, d));
        end
      end
      if (parent.exists(anchor)) begin
        fail($sformatf("frame %0d: two patterns with anchor %0d,%0d", f.serial, column, d[48:40]));
      end
      parent[anchor] = anchor;
      for (int j = 0; j < 4; j++) begin
        for (int i2 = 0; i2 < 8; i2++) begin
          if (d[31 - 8 * j - 7 + i2] == 1'b1) begin
            key = (column + j) * 512 + base + i2;
            if (f.record_of.exists(key)) begin
              fail($sformatf("frame %0d: pixel %0d,%0d in two records", f.serial, column + j, base + i2));
            end
            f.record_of[key] = anchor;
            if (!hit.exists(key)) begin
              fail($sformatf("frame %0d: pattern %016h holds pixel %0d,%0d that was no hit",
                             f.serial, d, column + j, base + i2));
            end
          end
        end
      end
    end
    foreach (f.pix[i]) begin
      if (!f.record_of.exists(f.pix[i])) begin
        fail($sformatf("frame %0d: hit %0d,%0d in no record", f.serial, f.pix[i] / 512, f.pix[i] % 512));
      end
    end
    if (f.masked && f.records.size() != 0) begin
      fail($sformatf("frame %0d: masked frame sent records", f.serial));
    end

    // links
    foreach (f.records[i]) begin
      d = f.records[i];
      if (d[63:62] == 2'b00) begin
        continue;
      end
      if (d[63:62] != 2'b01 || d[21:0] != 22'd0 || d[57:55] != 3'(REGION) || d[39:37] != 3'(REGION)) begin
        fail($sformatf("frame %0d: bad link %016h", f.serial, d));
        continue;
      end
      links_checked++;
      anchor = int'(d[54:49]) * 512 + int'(d[48:40]);
      second = int'(d[36:31]) * 512 + int'(d[30:22]);
      if (!parent.exists(anchor) || !parent.exists(second)) begin
        fail($sformatf("frame %0d: link %016h names a record that was not sent", f.serial, d));
        continue;
      end
      parent[find(anchor)] = find(second);
    end

    // connected components of the hits, 8-connected
    labels = 0;
    foreach (hit[p]) begin
      if (label.exists(p)) begin
        continue;
      end
      label[p] = labels;
      stack.push_back(p);
      while (stack.size() != 0) begin
        int q;
        q = stack.pop_back();
        for (int dc = -1; dc <= 1; dc++) begin
          for (int dr = -1; dr <= 1; dr++) begin
            int c2;
            int r2;
            int n;
            c2 = q / 512 + dc;
            r2 = q % 512 + dr;
            n = c2 * 512 + r2;
            if (c2 >= 0 && c2 < 64 && r2 >= 0 && r2 < 512 && hit.exists(n) && !label.exists(n)) begin
              label[n] = labels;
              stack.push_back(n);
            end
          end
        end
      end
      labels++;
    end

    // every component one cluster, every cluster one component
    foreach (hit[p]) begin
      int root;
      if (!f.record_of.exists(p)) begin
        continue;
      end
      root = find(f.record_of[p]);
      if (!root_of_label.exists(label[p])) begin
        root_of_label[label[p]] = root;
      end else if (root_of_label[label[p]] != root && !f.split) begin
        fail($sformatf("frame %0d: cluster at %0d,%0d left in pieces", f.serial, p / 512, p % 512));
        root_of_label[label[p]] = root;
      end
      if (!label_of_root.exists(root)) begin
        label_of_root[root] = label[p];
      end else if (label_of_root[root] != label[p]) begin
        fail($sformatf("frame %0d: clusters joined wrongly at %0d,%0d", f.serial, p / 512, p % 512));
      end
    end

    if (f.single_records && parent.size() != labels) begin
      fail($sformatf("frame %0d: %0d records for %0d clusters that each fit one", f.serial, parent.size(), labels));
    end

    frames_checked++;
    hits_checked += f.pix.size();
    clusters_checked += labels;
    if (f.split) begin
      split_frames++;
    end
  endfunction

  // runs of one boundary column, rebuilt from the records
  function automatic void check_runs(Frame f, input int side);
    int boundary;
    int expected[$];
    int first;
    int length;
    int anchor;
    int last;
    int key;
    int word;

    boundary = (side == 0) ? 0 : 63;
    length = 0;
    first = 0;
    anchor = 0;
    last = -2;
    foreach (f.pix[i]) begin
      if (f.pix[i] / 512 != boundary) begin
        continue;
      end
      key = f.record_of.exists(f.pix[i]) ? f.record_of[f.pix[i]] : -1;
      if (length != 0 && f.pix[i] % 512 == last + 1 && key == anchor && length < 8) begin
        length++;
      end else begin
        if (length != 0) begin
          expected.push_back(run_word(f.tag, first, length, anchor));
        end
        first = f.pix[i] % 512;
        length = 1;
        anchor = key;
      end
      last = f.pix[i] % 512;
    end
    if (length != 0) begin
      expected.push_back(run_word(f.tag, first, length, anchor));
    end
    if (expected.size() != f.words[side].size()) begin
      fail($sformatf("frame %0d side %0d: %0d runs, expected %0d", f.serial, side,
                     f.words[side].size(), expected.size()));
      return;
    end
    foreach (expected[i]) begin
      word = f.words[side][i];
      if (word != expected[i]) begin
        fail($sformatf("frame %0d side %0d run %0d: %08h, expected %08h", f.serial, side, i, word, expected[i]));
      end
      runs_checked++;
    end
  endfunction

  function automatic int run_word(input int tag, input int first, input int length, input int anchor);
    int column;
    column = (anchor / 512) & 63;
    return (tag << 27) | (first << 18) | ((length - 1) << 15) | (column << 9) | (anchor % 512);
  endfunction

  // sequencing
  task automatic tick(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_quiet(input string what);
    longint limit;
    limit = cycle + 200000;
    while (transfers.size() != 0 || by_serial.size() != 0 || input_frame != null
           || record_valid || left_run_valid || right_run_valid) begin
      @(negedge clk);
      if (cycle - progress_cycle > 5000 || cycle > limit) begin
        fail($sformatf("%s: no progress, %0d transfers and %0d frames waiting", what, transfers.size(),
                       by_serial.size()));
        $display("BENCH FAIL");
        $finish;
      end
    end
    tick(40);
  endtask

  task automatic check_counts(input string what);
    tick(4);
    if (seen_hits != expected_hits) fail($sformatf("%s: %0d hit events, expected %0d", what, seen_hits, expected_hits));
    if (seen_discards != expected_discards) begin
      fail($sformatf("%s: %0d discard events, expected %0d", what, seen_discards, expected_discards));
    end
    if (seen_stalls != expected_stalls) begin
      fail($sformatf("%s: %0d stall events, expected %0d", what, seen_stalls, expected_stalls));
    end
    if (seen_clusters != expected_patterns) begin
      fail($sformatf("%s: %0d cluster events, expected %0d", what, seen_clusters, expected_patterns));
    end
  endtask

  task automatic start_block(input int base);
    while (!port_idle) begin
      @(negedge clk);
    end
    frame_tag_base <= 4'(base);
    @(negedge clk);
    running <= 1'b1;
    start <= 1'b1;
    @(negedge clk);
    start <= 1'b0;
  endtask

  task automatic stop_block();
    while (!port_idle) begin
      @(negedge clk);
    end
    running <= 1'b0;
    @(negedge clk);
  endtask

  task automatic apply_reset(input int cycles);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    running <= 1'b0;
    start <= 1'b0;
    repeat (cycles) @(posedge clk);
    #1;
    rst_n = 1'b1;
    reset_cycle = cycle;
    transfers.delete();
    by_serial.delete();
    input_frame = null;
    side_words[0].delete();
    side_words[1].delete();
    record_serial = next_serial;
    side_serial[0] = next_serial;
    side_serial[1] = next_serial;
    tokens_seen = 0;
    model_running = 1'b0;
    model_start = 1'b0;
    model_masked = 1'b0;
    model_count = 0;
    model_tag = 0;
    model_boundary = 1'b1;
    model_last_end = 1'b0;
    model_quiet = 0;
    was_valid = 1'b0;
    was_record_valid = 1'b0;
    was_record_ready = 1'b0;
    record_stale = 1'b0;
    was_side_valid[0] = 1'b0;
    was_side_valid[1] = 1'b0;
    expected_hits = 0;
    expected_discards = 0;
    expected_stalls = 0;
    expected_patterns = 0;
    seen_hits = 0;
    seen_discards = 0;
    seen_stalls = 0;
    seen_clusters = 0;
    progress_cycle = cycle;
  endtask

  // a frame with many separate horizontal tracks, open together
  task automatic queue_tracks(input int tracks, input int step, input int length, input int column);
    for (int t = 0; t < tracks; t++) begin
      shape_line(column, 20 + t * step, column + length, 20 + t * step);
    end
    queue_grid();
  endtask

  int seed;
  int frames_random;
  int held_serial;
  int held_splits;
  int rate_serial;
  int rate_hits;
  int rate_cycles;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("frames=%d", frames_random)) begin
      frames_random = 300;
    end
    rng_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101 + 7);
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
    left_run_ready = 1'b0;
    right_run_ready = 1'b0;
    apply_reset(20);

    // stopped: everything is taken and thrown away
    $display("phase stopped");
    for (int i = 0; i < 3; i++) begin
      queue_random_frame(3);
    end
    wait_quiet("stopped");
    if (next_serial != 0) fail("frames kept while stopped");
    check_counts("stopped");

    // started, no stalls, tag from the base
    $display("phase start");
    start_block(13);
    for (int i = 0; i < frames_random / 3; i++) begin
      queue_random_frame(1 + rnd(6));
      if (transfers.size() > 2000) wait_quiet("start");
    end
    wait_quiet("start");
    check_counts("start");

    // full rate: 4 x 8 blocks, one record each, separated by empty columns
    for (int c = 0; c < 60; c += 5) begin
      for (int r = 0; r < 16 * (OPEN_ENTRIES / 2); r += 16) begin
        shape_blob(c, r + 100, 4, 8, 100);
      end
    end
    rate_hits = grid.size();
    rate_serial = next_serial;
    queue_grid();
    while (!by_serial.exists(rate_serial) || !by_serial[rate_serial].ended) begin
      @(negedge clk);
    end
    rate_cycles = int'(by_serial[rate_serial].end_cycle - by_serial[rate_serial].start_cycle);
    $display("FIGURE rate_hits_per_kcycle %0d", rate_hits * 1000 / rate_cycles);
    if (rate_cycles > rate_hits + rate_hits / 20 + 4) begin
      fail($sformatf("%0d hits took %0d cycles at the port", rate_hits, rate_cycles));
    end
    wait_quiet("rate");

    // directed shapes
    $display("phase shapes");
    shape_v(5, 100, 6);
    shape_v(30, 300, 12);
    queue_grid();
    shape_comb(10, 50, 2, 9, 6);
    shape_comb(20, 200, 3, 5, 7);
    shape_comb(40, 400, 4, 3, 10);
    queue_grid();
    shape_line(3, 10, 3, 70);
    shape_line(8, 100, 9, 160);
    shape_line(12, 200, 40, 228);
    shape_line(12, 300, 40, 272);
    queue_grid();
    shape_blob(20, 100, 14, 14, 100);
    shape_blob(40, 300, 10, 30, 85);
    queue_grid();
    shape_line(0, 5, 0, 40);
    shape_line(0, 60, 3, 63);
    shape_line(0, 80, 0, 82);
    shape_line(0, 84, 0, 100);
    shape_line(63, 5, 63, 40);
    shape_line(60, 50, 63, 53);
    shape_line(63, 54, 63, 70);
    shape_line(61, 72, 63, 74);
    shape_blob(61, 100, 3, 30, 80);
    queue_grid();
    wait_quiet("shapes");

    // the column 0 marker leaves as soon as the scan passes column 0
    shape_line(0, 10, 0, 20);
    shape_line(1, 30, 1, 33);
    for (int i = 0; i < 40; i++) begin
      put(10 + i, 3 * i + 100);
    end
    queue_grid();
    wait_for_frame_marker();
    wait_quiet("marker");

    // empty and masked frames
    $display("phase masked");
    repeat (4) transfers.push_back(1 << 15);
    queue_random_frame(3);
    wait_quiet("empty");
    region_mask <= 1'b1;
    queue_random_frame(3);
    queue_random_frame(3);
    queue_random_frame(3);
    wait_quiet("mask");
    region_mask <= 1'b0;
    queue_random_frame(3);
    queue_random_frame(3);
    wait_quiet("unmask");
    check_counts("masked");

    // more open clusters than entries: ghosts, then splits
    $display("phase ghosts");
    held_splits = seen_splits;
    queue_tracks(OPEN_ENTRIES + 1, 3, 1, 10);
    queue_tracks(OPEN_ENTRIES + 1, 3, 1, 62);
    wait_quiet("ghosts");

    // tracks of four columns hold all entries but one, and an isolated pixel
    // in every column forces a close per column. The finished pixel is the
    // victim and its ghost expires, so every cluster leaves as one record.
    for (int group = 0; group < 4; group++) begin
      for (int t = 0; t < OPEN_ENTRIES - 1; t++) begin
        shape_line(10 + 12 * group, 20 + 3 * t, 13 + 12 * group, 20 + 3 * t);
      end
      for (int c = 10 + 12 * group; c < 14 + 12 * group; c++) begin
        put(c, 300 + 3 * c);
      end
    end
    single_records = 1'b1;
    queue_grid();
    wait_quiet("ghosts");
    single_records = 1'b0;
    if (seen_splits != held_splits) fail("split while the ghost list had room");
    queue_tracks(OPEN_ENTRIES + 2, 3, 6, 10);
    queue_tracks(OPEN_ENTRIES + 4, 2, 4, 30);
    queue_tracks(OPEN_ENTRIES + 12, 3, 6, 20);
    wait_quiet("splits");
    if (seen_splits == held_splits) fail("no split with more clusters than entries and ghosts");

    // stalls on every output
    $display("phase stalls");
    gap_percent = 20;
    record_percent = 30;
    left_percent = 40;
    right_percent = 40;
    for (int i = 0; i < frames_random / 3; i++) begin
      queue_random_frame(1 + rnd(8));
      if (transfers.size() > 2000) wait_quiet("stalls");
    end
    wait_quiet("stalls");
    record_percent = 0;
    left_percent = 0;
    right_percent = 0;
    queue_random_frame(6);
    queue_random_frame(6);
    tick(300);
    record_percent = 50;
    left_percent = 50;
    right_percent = 50;
    wait_quiet("stalled outputs");
    check_counts("stalls");
    gap_percent = 0;
    record_percent = 100;
    left_percent = 100;
    right_percent = 100;

    // frame lead limit: hold the retired count and send empty frames
    $display("phase frame lead limit");
    hold_retired = 1'b1;
    held_serial = next_serial;
    repeat (12) transfers.push_back(1 << 15);
    tick(400);
    if (next_serial - held_serial != 8) begin
      fail($sformatf("lead limit: %0d frames taken past the retired count", next_serial - held_serial));
    end
    if (in_ready) fail("ready high at the frame lead limit");
    hold_retired = 1'b0;
    wait_quiet("frame lead limit");

    // stop, discard, start again with another base
    $display("phase restart");
    stop_block();
    queue_random_frame(3);
    wait_quiet("restart stopped");
    start_block(5);
    for (int i = 0; i < 20; i++) begin
      queue_random_frame(1 + rnd(6));
    end
    wait_quiet("restart");
    check_counts("restart");

    // core reset in mid-traffic, then back to work
    $display("phase reset");
    for (int i = 0; i < 10; i++) begin
      queue_random_frame(4);
    end
    tick(150 + rnd(200));
    apply_reset(16);
    transfers.push_back(1 << 15);
    tick(3);
    if (record_valid || left_run_valid || right_run_valid) fail("output after reset");
    tick(60);
    start_block(9);
    gap_percent = 10;
    record_percent = 60;
    left_percent = 70;
    right_percent = 70;
    toggle_mask = 1'b1;
    for (int i = 0; i < frames_random / 3; i++) begin
      queue_random_frame(1 + rnd(6));
      if (transfers.size() > 2000) wait_quiet("after reset");
    end
    wait_quiet("after reset");
    toggle_mask = 1'b0;
    region_mask <= 1'b0;
    check_counts("after reset");

    $display("FIGURE frames %0d", frames_checked);
    $display("FIGURE hits %0d", hits_checked);
    $display("FIGURE clusters %0d", clusters_checked);
    $display("FIGURE patterns %0d", patterns_checked);
    $display("FIGURE links %0d", links_checked);
    $display("FIGURE runs %0d", runs_checked);
    $display("FIGURE split_frames %0d", split_frames);
    $display("FIGURE splits %0d", seen_splits);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && frames_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  task automatic wait_for_frame_marker();
    Frame f;
    while (input_frame == null) begin
      @(negedge clk);
    end
    f = input_frame;
    f.need_left_marker_early = HAS_LEFT;
  endtask

  // watchdog
  initial begin
    #50ms;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
