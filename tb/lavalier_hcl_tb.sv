module lavalier_hcl_tb;

  localparam int REGIONS = 8;
  localparam int HIT_WORDS = 32768;
  localparam int EXPECT_WORDS = 32768;
  localparam int MAX_FRAMES = 256;
  localparam int MAX_STROBES = 2048;
  localparam int MAX_EPOCHS = 64;
  localparam int IDLE_CYCLES = 32;
  localparam int SIDE_WORDS = 128 + 4 + 3;
  localparam int IDLE_WINDOW = 33;
  localparam int BUFFER_RECORDS = 256;
  localparam real LINK_HALF = 5.0;
  localparam real APB_HALF = 25.0;

  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_MASK = 12'h004;
  localparam logic [11:0] ADDRESS_TAG = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_SNAPSHOT = 12'h010;
  localparam logic [11:0] ADDRESS_REGIONS = 12'h100;
  localparam logic [11:0] ADDRESS_LINK_FRAMES = 12'h200;
  localparam logic [11:0] ADDRESS_LINK_RECORDS = 12'h204;
  localparam logic [11:0] ADDRESS_LINK_JOINS = 12'h208;
  localparam int HISTORY = 2048;
  localparam int SNAPSHOT_BUSY_MIN = 6;
  localparam int SNAPSHOT_BUSY_MAX = 8;
  localparam int CONTROL_BUSY_MIN = 7;
  localparam int CONTROL_BUSY_MAX = 9;

  string       test_name;
  int unsigned random_state;
  real         core_half;
  real         deadline_ns;

  // clocks
  // A stopped fast clock stays low after a whole low phase and restarts with
  // a whole high phase, so that no pulse is cut short.
  logic clk_core = 1'b0;
  logic clk_link = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  bit   core_stop = 1'b0;
  bit   link_stop = 1'b0;

  initial begin
    real period;
    period = 12.0;
    void'($value$plusargs("period_ns=%f", period));
    core_half = period / 2.0;
    #3.0;
    forever begin
      clk_core = 1'b1;
      #(core_half);
      clk_core = 1'b0;
      #(core_half);
      wait (!core_stop);
    end
  end

  initial begin
    #1.1;
    forever begin
      clk_link = 1'b1;
      #(LINK_HALF);
      clk_link = 1'b0;
      #(LINK_HALF);
      wait (!link_stop);
    end
  end

  initial begin
    #2.3;
    forever begin
      pclk = 1'b1;
      #(APB_HALF);
      pclk = 1'b0;
      #(APB_HALF);
    end
  end

  // scan_clk runs at its own period; it reaches no flip-flop in func mode
  initial begin
    #4.7;
    forever begin
      scan_clk = 1'b1;
      #(APB_HALF);
      scan_clk = 1'b0;
      #(APB_HALF);
    end
  end

  // design
  logic [8:0]  region_row [REGIONS];
  logic [5:0]  region_column [REGIONS];
  logic        region_frame_end [REGIONS];
  logic        region_valid [REGIONS];
  logic        region_ready [REGIONS];
  logic        frame_strobe;
  logic [15:0] link_data;
  logic        link_valid;
  logic        rst_link_n;
  logic        presetn;
  logic [11:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        rst_core_n;
  logic        scan_en;
  logic        test_mode;
  logic        capture_domain;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  lavalier_hcl dut (
    .region0_row       (region_row[0]),
    .region0_column    (region_column[0]),
    .region0_frame_end (region_frame_end[0]),
    .region0_valid     (region_valid[0]),
    .region0_ready     (region_ready[0]),
    .region1_row       (region_row[1]),
    .region1_column    (region_column[1]),
    .region1_frame_end (region_frame_end[1]),
    .region1_valid     (region_valid[1]),
    .region1_ready     (region_ready[1]),
    .region2_row       (region_row[2]),
    .region2_column    (region_column[2]),
    .region2_frame_end (region_frame_end[2]),
    .region2_valid     (region_valid[2]),
    .region2_ready     (region_ready[2]),
    .region3_row       (region_row[3]),
    .region3_column    (region_column[3]),
    .region3_frame_end (region_frame_end[3]),
    .region3_valid     (region_valid[3]),
    .region3_ready     (region_ready[3]),
    .region4_row       (region_row[4]),
    .region4_column    (region_column[4]),
    .region4_frame_end (region_frame_end[4]),
    .region4_valid     (region_valid[4]),
    .region4_ready     (region_ready[4]),
    .region5_row       (region_row[5]),
    .region5_column    (region_column[5]),
    .region5_frame_end (region_frame_end[5]),
    .region5_valid     (region_valid[5]),
    .region5_ready     (region_ready[5]),
    .region6_row       (region_row[6]),
    .region6_column    (region_column[6]),
    .region6_frame_end (region_frame_end[6]),
    .region6_valid     (region_valid[6]),
    .region6_ready     (region_ready[6]),
    .region7_row       (region_row[7]),
    .region7_column    (region_column[7]),
    .region7_frame_end (region_frame_end[7]),
    .region7_valid     (region_valid[7]),
    .region7_ready     (region_ready[7]),
    .frame_strobe      (frame_strobe),
    .clk_core          (clk_core),
    .link_data         (link_data),
    .link_valid        (link_valid),
    .clk_link          (clk_link),
    .rst_link_n        (rst_link_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .paddr             (paddr),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .rst_core_n        (rst_core_n),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .capture_domain    (capture_domain),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // failure and watchdog
  bit failed;
  bit trace;

  function automatic void fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL %s: %s at %t", test_name, message, $realtime);
    end
    failed = 1'b1;
    $finish;
  endfunction

  initial begin
    $timeformat(-9, 1, " ns", 0);
    deadline_ns = 1.0e6;
    forever begin
      #1000;
      if ($realtime > deadline_ns) begin
        logic [7:0] stalled;
        for (int k = 0; k < REGIONS; k++) begin
          stalled[k] = offer[k] && !ready_seen[k];
        end
        fail($sformatf("watchdog: %0d strobes, next file frame %0d, %0d frames checked, ports %02h stalled", strobes,
                       next_file_frame, frames_checked, stalled));
      end
    end
  end

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % limit);
  endfunction

  // domain resets as the two-stage synchronizers see them
  logic [1:0] core_sync;
  logic [1:0] link_sync;
  logic [1:0] apb_sync;
  int         core_reset_cycles;
  int         link_reset_cycles;
  int         apb_reset_cycles;
  logic       core_in_reset;
  logic       link_in_reset;
  logic       apb_in_reset;

  always @(posedge clk_core) core_sync <= {core_sync[0], rst_core_n};
  always @(posedge clk_link) link_sync <= {link_sync[0], rst_link_n};
  always @(posedge pclk) apb_sync <= {apb_sync[0], presetn};

  assign core_in_reset = !core_sync[1];
  assign link_in_reset = !link_sync[1];
  assign apb_in_reset = !apb_sync[1];

  // case data
  logic [31:0] hit_memory [HIT_WORDS];
  logic [63:0] expect_memory [EXPECT_WORDS];
  int          file_frames;
  int          region_frame_start [REGIONS][MAX_FRAMES];

  task automatic load_case(input string name);
    int position;
    string hit_path;
    string expect_path;
    hit_path = {"tests/cases/", name, ".hits"};
    expect_path = {"tests/cases/", name, ".expect"};
    for (int i = 0; i < HIT_WORDS; i++) begin
      hit_memory[i] = 32'hFFFF_FFFF;
    end
    for (int i = 0; i < EXPECT_WORDS; i++) begin
      expect_memory[i] = 64'd0;
    end
    $readmemh(hit_path, hit_memory);
    $readmemh(expect_path, expect_memory);
    file_frames = int'(hit_memory[REGIONS + 1]);
    if (file_frames <= 0 || file_frames > MAX_FRAMES || expect_memory[0] != 64'(file_frames)) begin
      fail({"case files ", name, " missing or inconsistent"});
    end
    for (int k = 0; k < REGIONS; k++) begin
      int frame;
      frame = 0;
      position = int'(hit_memory[k]);
      region_frame_start[k][0] = position;
      while (position < int'(hit_memory[k + 1])) begin
        if (hit_memory[position][31]) begin
          frame++;
          if (frame < MAX_FRAMES) begin
            region_frame_start[k][frame] = position + 1;
          end
        end
        position++;
      end
      if (frame != file_frames) begin
        fail($sformatf("region %0d of case %s has %0d frames", k, name, frame));
      end
    end
  endtask

  function automatic logic [7:0] file_mask(input int frame);
    return expect_memory[1 + frame][47:40];
  endfunction

  // strip model: region ports and frame strobe
  int   core_cycle;
  int   strobes;
  int   strobe_source [MAX_STROBES];
  int   strobe_cycle [MAX_STROBES];
  bit   auto_file;
  int   next_file_frame;
  int   last_file_frame;
  bit   auto_junk;
  bit   strip_random;
  bit   strobe_together;
  int   strobe_spacing;
  int   strobe_request;
  int   junk_length [REGIONS];
  int   frames_started [REGIONS];
  bit   in_frame [REGIONS];
  int   frame_source [REGIONS];
  int   word_pointer [REGIONS];
  bit   has_pending [REGIONS];
  logic [31:0] pending_word [REGIONS];
  int   junk_left [REGIONS];
  int   junk_column [REGIONS];
  int   gap_left [REGIONS];
  bit   offer [REGIONS];
  logic [31:0] offer_word [REGIONS];
  bit   ready_seen [REGIONS];
  bit   reset_seen;
  bit   accepted_since_reset [REGIONS];
  bit   last_was_end [REGIONS];
  int   low_cycles [REGIONS];
  int   first_offer [REGIONS][MAX_STROBES];
  int   first_accept [REGIONS][MAX_STROBES];
  int   end_accept [REGIONS][MAX_STROBES];
  int   accepted_in_frame [REGIONS];
  bit   strobe_dead [MAX_STROBES];
  bit   strobe_idle [MAX_STROBES];
  int   strobe_low [MAX_STROBES];
  int   planned_cycle;
  int   planned_after_end;
  int   planned_source;
  int   junk_first_gap;
  int   owed_low [REGIONS];
  int   frame_stalls [REGIONS][MAX_STROBES];
  logic [7:0] strobe_mask [MAX_STROBES];
  logic [7:0] bench_mask;
  int   count_hits [REGIONS];
  int   count_discards [REGIONS];
  int   running_begun [REGIONS];
  int   column_last_accept [REGIONS];
  int   running_ended [REGIONS];
  int   count_stalls [REGIONS];
  int   long_stall_at [REGIONS][MAX_STROBES];   // transfers of the frame before its longest stall
  int   long_stall [REGIONS][MAX_STROBES];
  int   stall_length [REGIONS];
  int   stall_start [REGIONS];
  int   hit_stalls [REGIONS][MAX_STROBES];   // of hits in local columns 20 to 63
  int   core_history [REGIONS][3][HISTORY];
  logic [31:0] close_word;
  int   close_events;

  // a frame end last, then low valid and no strobe for the given cycles
  function automatic bit region_idle(input int k, input int low);
    return accepted_since_reset[k] && last_was_end[k] && !offer[k] && !in_frame[k] && low_cycles[k] >= low
           && (strobes == 0 || core_cycle - strobe_cycle[strobes - 1] >= low);
  endfunction

  function automatic bit all_idle(input int low);
    for (int k = 0; k < REGIONS; k++) begin
      if (!region_idle(k, low)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Frame lead limit against the link. The packer writes a record only while
  // fewer than 256 wait in the buffer, so when a region begins frame n, the
  // end-of-frame record of frame n - 8 lies within the first 256 records after
  // those that the link had sent by then. The record that is on the link and
  // the crossing of the read pointer give 2 records of slack.
  int   records_seen;
  int   retired_index [int];
  int   lead_key [$];
  int   lead_bound [$];
  string lead_text [$];
  int   lead_waits;

  function automatic int frame_key(input int generation, input int frame);
    return generation * 65536 + frame;
  endfunction

  function automatic void lead_check(input int k, input int frame);
    int key;
    key = frame_key(reset_epoch.size(), frame);
    if (!retired_index.exists(key)) begin
      lead_key.push_back(key);
      lead_bound.push_back(records_seen + BUFFER_RECORDS + 2);
      lead_text.push_back($sformatf("region %0d took the first transfer of a frame in core cycle %0d with %0d frames begun since the core reset",
                                    k, core_cycle, frame + 8));
    end
  endfunction

  function automatic void note_retired(input int key, input int index);
    retired_index[key] = index;
    for (int i = lead_key.size() - 1; i >= 0; i--) begin
      if (lead_key[i] == key) begin
        if (index >= lead_bound[i]) begin
          fail($sformatf("%s while frame %0d was not retired: its end-of-frame record is link record %0d, and at most %0d records can have been written by then",
                         lead_text[i], key % 65536, index, lead_bound[i]));
        end
        lead_key.delete(i);
        lead_bound.delete(i);
        lead_text.delete(i);
        lead_waits++;
      end
    end
  endfunction

  function automatic bit region_wants_frame(input int k);
    return !in_frame[k] && frames_started[k] == strobes;
  endfunction

  // A port is idle at a strobe when its last transfer was a frame end and
  // valid was low in each of the 33 cycles before, with no strobe among them.
  // Called in the strobe's own cycle, when low_cycles counts up to the cycle before.
  function automatic bit strobe_finds_idle();
    if (strobes > 0 && core_cycle - strobe_cycle[strobes - 1] <= IDLE_WINDOW) begin
      return 1'b0;
    end
    for (int k = 0; k < REGIONS; k++) begin
      if (!accepted_since_reset[k] || !last_was_end[k] || low_cycles[k] < IDLE_WINDOW) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic issue_strobe(input int source);
    strobe_idle[strobes] = strobe_finds_idle();
    strobe_low[strobes] = low_cycles[0];
    for (int k = 1; k < REGIONS; k++) begin
      if (low_cycles[k] < strobe_low[strobes]) begin
        strobe_low[strobes] = low_cycles[k];
      end
    end
    strobe_source[strobes] = source;
    strobe_cycle[strobes] = core_cycle;
    strobe_dead[strobes] = 1'b0;
    strobe_mask[strobes] = bench_mask;
    strobes++;
    frame_strobe = 1'b1;
  endtask

  task automatic load_next_word(input int k);
    if (frame_source[k] >= 0) begin
      pending_word[k] = hit_memory[word_pointer[k]];
      word_pointer[k]++;
      gap_left[k] = int'(pending_word[k][30:20]);
    end else if (junk_left[k] > 0 && junk_column[k] < 63) begin
      // one hit per column keeps the scan order of the strip
      junk_column[k] = junk_column[k] + 1 + random_below(4);
      if (junk_column[k] > 63) begin
        junk_column[k] = 63;
      end
      pending_word[k] = {1'b0, 11'd0, 5'd0, 9'(random_below(512)), 6'(junk_column[k])};
      junk_left[k]--;
      gap_left[k] = random_below(4);
    end else begin
      pending_word[k] = {1'b1, 11'd0, 20'd0};
      gap_left[k] = random_below(4);
    end
    has_pending[k] = 1'b1;
  endtask

  task automatic accept_transfer(input int k);
    int strobe;
    bit hit;
    strobe = frames_started[k] - 1;
    hit = !offer_word[k][31];
    accepted_since_reset[k] = 1'b1;
    last_was_end[k] = !hit;
    if (accepted_in_frame[k] == 0) begin
      first_accept[k][strobe] = core_cycle;
    end
    accepted_in_frame[k]++;
    if (accepted_in_frame[k] == 1 && running_begun[k] >= 8) begin
      lead_check(k, running_begun[k] - 8);
    end
    if (hit && offer_word[k][5:0] == 6'd63 && column_last_accept[k] < 0) begin
      column_last_accept[k] = core_cycle;
    end
    if (k == 0 && offer_word[k] == close_word && frame_source[k] >= 0 && !strobe_dead[strobe]) begin
      close_events++;
    end
    // frame ends are never discards
    if (frame_source[k] < 0 || strobe_dead[strobe]) begin
      if (hit) begin
        count_discards[k]++;
      end
    end else if (!strobe_mask[strobe][k]) begin
      if (hit) begin
        count_hits[k]++;
      end
    end else if (hit) begin
      count_discards[k]++;
    end

    // frame lead limit, with R bounded by the frames that every region has ended
    if (frame_source[k] >= 0 && !strobe_dead[strobe]) begin
      if (accepted_in_frame[k] == 1) begin
        int retired_bound;
        retired_bound = running_ended[0];
        for (int j = 1; j < REGIONS; j++) begin
          if (running_ended[j] < retired_bound) begin
            retired_bound = running_ended[j];
          end
        end
        if (running_begun[k] >= retired_bound + 8) begin
          fail($sformatf("region %0d began its frame %0d while at most %0d frames were retired", k, running_begun[k],
                         retired_bound));
        end
        running_begun[k]++;
      end
      if (!hit) begin
        running_ended[k]++;
      end
    end
    offer[k] = 1'b0;
    if (hit) begin
      load_next_word(k);
    end else begin
      in_frame[k] = 1'b0;
      end_accept[k][strobe] = core_cycle;
    end
  endtask

  // the bench drives and samples at the falling edge, away from the design's
  // rising edge and its derived clocks
  always @(negedge clk_core) begin
    bit wanted;
    core_cycle++;
    frame_strobe = 1'b0;
    if (strip_random) begin
      frame_strobe = random_next() % 8 == 0;
      for (int k = 0; k < REGIONS; k++) begin
        region_valid[k] = random_next() % 2 == 0;
        region_frame_end[k] = random_next() % 4 == 0;
        region_row[k] = 9'(random_next());
        region_column[k] = 6'(random_next());
        offer[k] = 1'b0;
        ready_seen[k] = 1'b0;
      end
    end else begin

    if (core_in_reset) begin
      core_reset_cycles++;
    end else begin
      core_reset_cycles = 0;
    end

    // a stall counts only in a cycle that the core spent out of reset
    for (int k = 0; k < REGIONS; k++) begin
      if (offer[k] && ready_seen[k]) begin
        accept_transfer(k);
        stall_length[k] = 0;
      end else if (offer[k] && !reset_seen) begin
        if (stall_length[k] == 0) begin
          stall_start[k] = accepted_in_frame[k];
        end
        stall_length[k]++;
        if (stall_length[k] > long_stall[k][frames_started[k] - 1]) begin
          long_stall[k][frames_started[k] - 1] = stall_length[k];
          long_stall_at[k][frames_started[k] - 1] = stall_start[k];
        end
        count_stalls[k]++;
        frame_stalls[k][frames_started[k] - 1]++;
        if (!offer_word[k][31] && offer_word[k][5:0] >= 6'd20) begin
          hit_stalls[k][frames_started[k] - 1]++;
        end
      end
      ready_seen[k] = region_ready[k];
      if (core_reset_cycles >= 2 && region_ready[k]) begin
        fail($sformatf("region %0d ready while the core is in reset", k));
      end
    end
    reset_seen = core_in_reset;

    // strobes
    wanted = strobe_together;
    for (int k = 0; k < REGIONS; k++) begin
      if (strobe_together) begin
        wanted &= region_wants_frame(k);
      end else begin
        wanted |= region_wants_frame(k);
      end
    end
    if (planned_after_end >= 0 && all_done() && core_cycle == last_frame_end() + planned_after_end) begin
      issue_strobe(planned_source);
      planned_after_end = -1;
    end else if (planned_cycle == core_cycle) begin
      issue_strobe(planned_source);
      planned_cycle = -1;
    end else if (strobes == 0 || core_cycle - strobe_cycle[strobes - 1] >= strobe_spacing) begin
      if (strobe_request != -2) begin
        issue_strobe(strobe_request);
        strobe_request = -2;
      end else if (auto_file && wanted && next_file_frame <= last_file_frame) begin
        issue_strobe(next_file_frame);
        next_file_frame++;
      end else if (auto_junk && wanted) begin
        issue_strobe(-1);
      end
    end

    // offers
    for (int k = 0; k < REGIONS; k++) begin
      if (!in_frame[k] && frames_started[k] < strobes && core_cycle > strobe_cycle[frames_started[k]]) begin
        frame_source[k] = strobe_source[frames_started[k]];
        frames_started[k]++;
        in_frame[k] = 1'b1;
        accepted_in_frame[k] = 0;
        if (frame_source[k] >= 0) begin
          word_pointer[k] = region_frame_start[k][frame_source[k]];
        end else begin
          junk_left[k] = junk_length[k] >= 0 ? junk_length[k] : random_below(6);
          junk_column[k] = -1;
        end
        load_next_word(k);
        if (frame_source[k] < 0 && junk_first_gap >= 0) begin
          gap_left[k] = junk_first_gap;
        end
      end
      if (has_pending[k] && !offer[k]) begin
        if (gap_left[k] > 0) begin
          gap_left[k]--;
        end else begin
          offer[k] = 1'b1;
          offer_word[k] = pending_word[k];
          has_pending[k] = 1'b0;
          if (accepted_in_frame[k] == 0 && first_offer[k][frames_started[k] - 1] < 0) begin
            first_offer[k][frames_started[k] - 1] = core_cycle;
          end
        end
      end
      if (offer[k]) begin
        low_cycles[k] = 0;
      end else begin
        low_cycles[k]++;
      end

      // the strip owes a frame from the cycle after its strobe or its last transfer
      if (in_frame[k] && !offer[k]) begin
        owed_low[k]++;
        if (owed_low[k] > IDLE_CYCLES) begin
          fail($sformatf("region %0d left valid low for %0d cycles while it owed a strobed frame", k, owed_low[k]));
        end
      end else begin
        owed_low[k] = 0;
      end
      region_valid[k] = offer[k];
      region_frame_end[k] = offer[k] ? offer_word[k][31] : 1'b0;
      region_row[k] = offer[k] ? offer_word[k][14:6] : 9'd0;
      region_column[k] = offer[k] ? offer_word[k][5:0] : 6'd0;
    end

    // running counts, for the snapshot instants
    for (int k = 0; k < REGIONS; k++) begin
      core_history[k][0][core_cycle % HISTORY] = count_hits[k];
      core_history[k][1][core_cycle % HISTORY] = count_stalls[k];
      core_history[k][2][core_cycle % HISTORY] = count_discards[k];
    end
    end
  end

  task automatic strip_reset_notice();
    for (int k = 0; k < REGIONS; k++) begin
      accepted_since_reset[k] = 1'b0;
      count_hits[k] = 0;
      count_discards[k] = 0;
      count_stalls[k] = 0;
      stall_length[k] = 0;
      running_begun[k] = 0;
      running_ended[k] = 0;
    end
    for (int s = 0; s < strobes; s++) begin
      strobe_dead[s] = 1'b1;
    end
  endtask

  function automatic bit counter_register(input logic [11:0] address);
    return (address[11:8] == 4'h1 && address[4:0] <= 5'h10 && address[1:0] == 2'd0)
           || address == ADDRESS_LINK_FRAMES || address == ADDRESS_LINK_RECORDS || address == ADDRESS_LINK_JOINS;
  endfunction

  // a SNAPSHOT write opens a snapshot, and busy low in STATUS, a completed
  // counter read or a pclk reset shows it closed
  bit snapshot_open;

  // apb master, driven at the falling edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output int waits);
    @(negedge pclk);
    apb_setup(write, address, data);
    apb_complete(address, read_data, error, waits);
  endtask

  task automatic apb_setup(input bit write, input logic [11:0] address, input logic [31:0] data);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
  endtask

  // access phase from the next falling edge; returns at the falling edge
  // after the transfer, with psel low
  task automatic apb_complete(input logic [11:0] address, output logic [31:0] read_data, output bit error,
                              output int waits);
    bit write;
    write = pwrite;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    forever begin
      #(APB_HALF - 1.0);
      if (pready) begin
        break;
      end
      waits++;
      if (waits > 400) begin
        fail($sformatf("apb access to %03h never completed", address));
      end
      @(negedge pclk);
    end
    read_data = prdata;
    error = pslverr;
    if (write && address == ADDRESS_SNAPSHOT && !error) begin
      snapshot_open = 1'b1;
    end
    if (!write && ((address == ADDRESS_STATUS && !read_data[2]) || (counter_register(address) && !error))) begin
      snapshot_open = 1'b0;
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    int unused_waits;
    apb_access(1'b1, address, data, unused, error, unused_waits);
    if (error) begin
      fail($sformatf("write to %03h gave pslverr", address));
    end
  endtask

  // only a counter read during a snapshot may wait
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    bit may_wait;
    may_wait = snapshot_open && counter_register(address);
    apb_access(1'b0, address, 32'd0, data, error, waits);
    if (error) begin
      fail($sformatf("read of %03h gave pslverr", address));
    end
    if (waits != 0 && !may_wait) begin
      fail($sformatf("read of %03h took %0d wait states", address, waits));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    apb_read(address, value);
    if (value != expected) begin
      fail($sformatf("%s: %03h reads %08h, expected %08h", what, address, value, expected));
    end
  endtask

  // an access that starts as presetn rises waits for the domain to leave reset
  task automatic first_access_after_reset(output logic [31:0] value);
    bit error;
    int waits;
    apb_access(1'b0, ADDRESS_CTRL, 32'd0, value, error, waits);
    if (error || waits > 3) begin
      fail($sformatf("first access after a pclk reset: pslverr %0d, %0d wait states", error, waits));
    end
  endtask

  task automatic wait_control_idle();
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      apb_read(ADDRESS_STATUS, status);
      if (!status[1]) begin
        return;
      end
    end
    fail("CONTROL_BUSY stays high");
  endtask

  task automatic wait_snapshot_idle();
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      apb_read(ADDRESS_STATUS, status);
      if (!status[2]) begin
        return;
      end
    end
    fail("SNAPSHOT_BUSY stays high");
  endtask

  task automatic configure(input logic [7:0] mask, input logic [3:0] tag, input bit enable);
    apb_write(ADDRESS_MASK, {24'd0, mask});
    apb_write(ADDRESS_TAG, {28'd0, tag});
    apb_write(ADDRESS_CTRL, {31'd0, enable});
    wait_control_idle();
    bench_mask = mask;
  endtask

  // records from the link, epochs and frame checks
  logic        reader_listen;
  logic        reader_record;
  logic [63:0] reader_data;
  logic        reader_commit;
  logic        reader_drop;
  int          frames_full;
  int          frames_idle;
  int          frames_dropped;

  hcl_tb_link_reader u_reader (
    .clk              (clk_link),
    .listen           (reader_listen),
    .link_in_reset    (link_in_reset),
    .link_data        (link_data),
    .link_valid       (link_valid),
    .record_strobe    (reader_record),
    .record_data      (reader_data),
    .frame_commit     (reader_commit),
    .frame_drop       (reader_drop),
    .frames_full      (frames_full),
    .frames_idle      (frames_idle),
    .frames_dropped   (frames_dropped)
  );

  int          epoch_count;
  int          epoch_head;
  int          epoch_tag [MAX_EPOCHS];
  int          epoch_base [MAX_EPOCHS];
  int          epoch_strobe [MAX_EPOCHS];
  int          epoch_frames [MAX_EPOCHS];
  int          epoch_next [MAX_EPOCHS];
  bit          epoch_dead [MAX_EPOCHS];
  int          epoch_generation [MAX_EPOCHS];
  int          epoch_serial [MAX_EPOCHS];
  logic [63:0] staged [$];
  int          staged_cycle [$];
  int          staged_index [$];
  bit          first_of_frame;
  bit          dedup_armed;
  logic [63:0] dedup_record;
  logic [63:0] pending [$];
  int          pending_cycle [$];
  int          frames_checked;
  int          records_received;
  int          patterns_by_region [REGIONS];
  int          frame_clusters [MAX_FRAMES];
  int          frame_patterns [MAX_FRAMES];
  int          frame_links [MAX_FRAMES];
  int          frame_arrival [MAX_FRAMES];
  int          frame_extra [MAX_FRAMES];
  bit          frame_mask_free [MAX_FRAMES];
  logic [7:0]  frame_mask_a [MAX_FRAMES];
  logic [7:0]  frame_mask_b [MAX_FRAMES];
  int          stitch_count [2][REGIONS];
  int          stitch_first [2][REGIONS];
  int          stitch_last [2][REGIONS];
  int          orphans;
  int          reset_epoch [$];
  int          restarts_seen;
  int          restart_floor;
  int          uf_parent [$];

  function automatic int open_epoch(input int tag, input int base, input int strobe);
    epoch_tag[epoch_count] = tag;
    epoch_base[epoch_count] = base;
    epoch_strobe[epoch_count] = strobe;
    epoch_frames[epoch_count] = -1;
    epoch_next[epoch_count] = 0;
    epoch_dead[epoch_count] = 1'b0;

    // frames since the core reset, which the lead limit counts
    epoch_generation[epoch_count] = reset_epoch.size();
    epoch_serial[epoch_count] = 0;
    if (epoch_count > 0 && epoch_generation[epoch_count - 1] == epoch_generation[epoch_count]) begin
      epoch_serial[epoch_count] = epoch_serial[epoch_count - 1] + epoch_limit(epoch_count - 1);
    end
    epoch_count++;
    return epoch_count - 1;
  endfunction

  function automatic int epoch_strobed(input int e);
    int count;
    count = 0;
    for (int s = epoch_strobe[e]; s < strobes; s++) begin
      if (strobe_source[s] == epoch_base[e] + count) begin
        count++;
      end else begin
        break;
      end
    end
    return count;
  endfunction

  function automatic int epoch_limit(input int e);
    return epoch_frames[e] >= 0 ? epoch_frames[e] : epoch_strobed(e);
  endfunction

  function automatic int uf_find(input int i);
    int node;
    node = i;
    while (uf_parent[node] != node && !failed) begin
      uf_parent[node] = uf_parent[uf_parent[node]];
      node = uf_parent[node];
    end
    return node;
  endfunction

  function automatic int pixel_of(input int column, input int row);
    return column * 512 + row;
  endfunction

  // decodes a pattern record into pixel keys, or returns an error text
  function automatic string decode_pattern(input logic [63:0] record, output int pixels [$]);
    int column;
    int row;
    int width;
    int offset;
    int base;
    logic [7:0] bitmap;
    pixels.delete();
    column = int'(record[57:49]);
    row = int'(record[48:40]);
    width = int'(record[39:38]) + 1;
    offset = int'(record[37:35]);
    base = row - offset;
    if (record[34:32] != 3'd0) begin
      return "spare bits set";
    end
    if (base < 0) begin
      return "row offset above row 0";
    end
    if (column % 64 + width > 64) begin
      return "record crosses its region";
    end
    bitmap = record[31:24];
    if (!bitmap[offset] || (bitmap & ((8'd1 << offset) - 8'd1)) != 8'd0) begin
      return "anchor is not the first pixel of its column";
    end
    for (int j = 0; j < 4; j++) begin
      bitmap = record[31 - 8 * j -: 8];
      if (j >= width && bitmap != 8'd0) begin
        return "bitmap beyond the width";
      end
      if (j == width - 1 && bitmap == 8'd0) begin
        return "empty last bitmap";
      end
      for (int i = 0; i < 8; i++) begin
        if (bitmap[i]) begin
          if (base + i > 511) begin
            return "pixel beyond row 511";
          end
          pixels.push_back(pixel_of(column + j, base + i));
        end
      end
    end
    return "";
  endfunction

  function automatic string describe(input logic [63:0] record);
    return $sformatf("%016h", record);
  endfunction

  // a record of a frame that never ends: whole, and part of its own frame
  function automatic void check_orphan(input logic [63:0] record);
    int tag;
    int frame;
    int pixels [$];
    string problem;
    tag = int'(record[61:58]);
    frame = -1;
    for (int e = 0; e < epoch_count; e++) begin
      if (epoch_dead[e]) begin
        for (int n = epoch_next[e]; n < epoch_limit(e); n++) begin
          if ((epoch_tag[e] + n) % 16 == tag) begin
            frame = epoch_base[e] + n;
          end
        end
      end
    end
    if (frame < 0) begin
      fail($sformatf("record %s belongs to no frame", describe(record)));
    end
    orphans++;
    if (record[63:62] == 2'b00) begin
      problem = decode_pattern(record, pixels);
      if (problem != "") begin
        fail($sformatf("orphan record %s: %s", describe(record), problem));
      end
      foreach (pixels[i]) begin
        if (expected_key(frame, pixels[i]) < 0) begin
          fail($sformatf("orphan record %s holds a pixel that frame %0d lacks", describe(record), frame));
        end
      end
    end else if (record[63:62] == 2'b01) begin
      int first;
      int second;
      first = int'({record[57:49], record[48:40]});
      second = int'({record[39:31], record[30:22]});
      if (expected_key(frame, first) < 0 || expected_key(frame, first) != expected_key(frame, second)) begin
        fail($sformatf("orphan link record %s joins pixels of different clusters", describe(record)));
      end
    end
  endfunction

  function automatic int expected_key(input int frame, input int pixel);
    logic [63:0] descriptor;
    int low;
    int high;
    descriptor = expect_memory[1 + frame];
    low = int'(descriptor[39:20]);
    high = low + int'(descriptor[19:0]) - 1;
    while (low <= high) begin
      int middle;
      int key;
      middle = (low + high) / 2;
      key = int'(expect_memory[middle][35:18]);
      if (key == pixel) begin
        return int'(expect_memory[middle][17:0]);
      end else if (key < pixel) begin
        low = middle + 1;
      end else begin
        high = middle - 1;
      end
    end
    return -1;
  endfunction

  function automatic void check_frame(input int e, input int n, input int arrival);
    int frame;
    int tag;
    logic [63:0] descriptor;
    int owner [int];
    int anchors [int];
    int root_min [int];
    int root_key [int];
    int key_owner [int];
    int roots [int];
    int keys [int];
    int patterns;
    int links;
    int expected_pixels;
    logic [7:0] mask;
    logic [7:0] present;
    bit split_allowed;
    logic [63:0] own [$];
    int own_cycle [$];
    int pixels [$];
    string problem;

    frame = epoch_base[e] + n;
    tag = (epoch_tag[e] + n) % 16;
    descriptor = expect_memory[1 + frame];
    split_allowed = descriptor[48];
    mask = descriptor[47:40];

    foreach (pending[i]) begin
      if (int'(pending[i][61:58]) != tag) begin
        fail($sformatf("record %s ahead of the end of frame %0d (tag %0d)", describe(pending[i]), frame, tag));
      end
      own.push_back(pending[i]);
      own_cycle.push_back(pending_cycle[i]);
    end
    pending.delete();
    pending_cycle.delete();

    // pattern records
    uf_parent.delete();
    patterns = 0;
    present = 8'd0;
    foreach (own[i]) begin
      if (own[i][63:62] == 2'b00) begin
        int anchor;
        problem = decode_pattern(own[i], pixels);
        if (problem != "") begin
          fail($sformatf("frame %0d: pattern record %s: %s", frame, describe(own[i]), problem));
        end
        anchor = int'(own[i][57:40]);
        if (anchors.exists(anchor)) begin
          fail($sformatf("frame %0d: two records with anchor %0d,%0d", frame, anchor / 512, anchor % 512));
        end
        anchors[anchor] = patterns;
        uf_parent.push_back(patterns);
        foreach (pixels[j]) begin
          if (owner.exists(pixels[j])) begin
            fail($sformatf("frame %0d: pixel %0d,%0d in two records", frame, pixels[j] / 512, pixels[j] % 512));
          end
          owner[pixels[j]] = patterns;
        end
        present[own[i][57:55]] = 1'b1;
        if (e >= reset_epoch[reset_epoch.size() - 1]) begin
          patterns_by_region[own[i][57:55]]++;
        end
        patterns++;
      end
    end

    // link records
    links = 0;
    foreach (own[i]) begin
      if (own[i][63:62] == 2'b01) begin
        int first;
        int second;
        int region_first;
        int region_second;
        if (own[i][21:0] != 22'd0) begin
          fail($sformatf("frame %0d: link record %s has spare bits set", frame, describe(own[i])));
        end
        first = int'(own[i][57:40]);
        second = int'(own[i][39:22]);
        if (!anchors.exists(first) || !anchors.exists(second)) begin
          fail($sformatf("frame %0d: link record %s names a record that the frame lacks", frame, describe(own[i])));
        end
        uf_parent[uf_find(anchors[first])] = uf_find(anchors[second]);
        region_first = first / (512 * 64);
        region_second = second / (512 * 64);
        if (region_first != region_second && frame < 2) begin
          int boundary;
          boundary = region_first < region_second ? region_first : region_second;
          stitch_count[frame][boundary]++;
          if (stitch_first[frame][boundary] < 0 || own_cycle[i] < stitch_first[frame][boundary]) begin
            stitch_first[frame][boundary] = own_cycle[i];
          end
          if (own_cycle[i] > stitch_last[frame][boundary]) begin
            stitch_last[frame][boundary] = own_cycle[i];
          end
        end
        links++;
      end
    end

    // the mask that the block applied, where the bench allows a choice
    if (frame_mask_free[frame]) begin
      mask = ~present;
      if (mask != frame_mask_a[frame] && mask != frame_mask_b[frame]) begin
        fail($sformatf("frame %0d: regions %02h were masked, expected %02h or %02h", frame, mask,
                       frame_mask_a[frame], frame_mask_b[frame]));
      end
    end

    // every expected pixel, in its cluster
    expected_pixels = 0;
    for (int i = int'(descriptor[39:20]); i < int'(descriptor[39:20]) + int'(descriptor[19:0]); i++) begin
      int pixel;
      int key;
      int root;
      pixel = int'(expect_memory[i][35:18]);
      key = int'(expect_memory[i][17:0]);
      if (frame_mask_free[frame] && mask[pixel / (512 * 64)]) begin
        continue;
      end
      expected_pixels++;
      if (!owner.exists(pixel)) begin
        fail($sformatf("frame %0d: pixel %0d,%0d missing", frame, pixel / 512, pixel % 512));
      end
      root = uf_find(owner[pixel]);
      if (!root_min.exists(root) || pixel < root_min[root]) begin
        root_min[root] = pixel;
      end
      if (!root_key.exists(root)) begin
        root_key[root] = key;
      end else if (root_key[root] != key) begin
        fail($sformatf("frame %0d: pixel %0d,%0d joined to a cluster it does not touch", frame,
                       pixel / 512, pixel % 512));
      end
      keys[key] = 1;
      if (expect_memory[i][56]) begin
        if (!key_owner.exists(key)) begin
          key_owner[key] = owner[pixel];
        end else if (key_owner[key] != owner[pixel]) begin
          fail($sformatf("frame %0d: cluster at %0d,%0d left as more than one record", frame, key / 512, key % 512));
        end
      end
    end
    if (owner.num() != expected_pixels) begin
      fail($sformatf("frame %0d: %0d pixels received, %0d expected", frame, owner.num(), expected_pixels));
    end
    foreach (root_min[root]) begin
      roots[root] = 1;
      if (!split_allowed && root_min[root] != root_key[root]) begin
        fail($sformatf("frame %0d: cluster at %0d,%0d split", frame, root_key[root] / 512, root_key[root] % 512));
      end
    end

    frame_clusters[n] = roots.num();
    frame_patterns[n] = patterns;
    frame_links[n] = links;
    frame_arrival[n] = arrival;
    frame_extra[frame] = roots.num() - keys.num();
    frames_checked++;
  endfunction

  // the end-of-frame record names the next frame of the oldest open epoch
  function automatic void end_of_frame(input logic [63:0] record, input int arrival, input int index);
    int tag;
    tag = int'(record[61:58]);
    if (record[57:0] != 58'd0) begin
      fail($sformatf("end-of-frame record %s has spare bits set", describe(record)));
    end
    forever begin
      int e;
      int n;
      if (epoch_head >= epoch_count) begin
        fail($sformatf("end-of-frame record with tag %0d and no frame outstanding", tag));
        return;
      end
      e = epoch_head;
      n = epoch_next[e];
      if (n >= epoch_limit(e) && epoch_frames[e] >= 0) begin
        epoch_head++;
        continue;
      end
      if (restarts_seen < reset_epoch.size() && e >= reset_epoch[restarts_seen]) begin
        fail($sformatf("end-of-frame record with tag %0d ahead of the restart record of a core reset", tag));
        return;
      end
      if (n >= epoch_limit(e) || tag != (epoch_tag[e] + n) % 16) begin
        fail($sformatf("end-of-frame tag %0d, expected %0d", tag, (epoch_tag[e] + n) % 16));
        return;
      end
      check_frame(e, n, arrival);
      note_retired(frame_key(epoch_generation[e], epoch_serial[e] + n), index);
      epoch_next[e]++;
      return;
    end
  endfunction

  // the records that no end-of-frame record has claimed belong to frames that
  // the core reset cut, and are discarded
  function automatic void restart_record(input logic [63:0] record);
    int boundary;
    if (record != {2'b10, 4'd0, 1'b1, 57'd0}) begin
      fail($sformatf("restart record %s has other bits set", describe(record)));
    end
    if (restarts_seen < restart_floor) begin
      restarts_seen = restart_floor;
    end
    if (restarts_seen >= reset_epoch.size()) begin
      fail("restart record without a core reset");
      return;
    end
    boundary = reset_epoch[restarts_seen];
    restarts_seen++;
    foreach (pending[i]) begin
      check_orphan(pending[i]);
    end
    pending.delete();
    pending_cycle.delete();
    for (int e = epoch_head; e < boundary; e++) begin
      epoch_next[e] = epoch_limit(e);
    end
    if (epoch_head < boundary) begin
      epoch_head = boundary;
    end
  endfunction

  function automatic void deliver(input logic [63:0] record, input int arrival, input int index);
    if (trace) begin
      $display("record %016h kind %0d tag %0d %0d,%0d at cycle %0d", record, record[63:62], record[61:58],
               record[57:49], record[48:40], arrival);
    end
    records_received++;
    case (record[63:62])
      2'b00, 2'b01: begin
        pending.push_back(record);
        pending_cycle.push_back(arrival);
      end
      2'b10: begin
        if (record[57]) begin
          restart_record(record);
        end else begin
          end_of_frame(record, arrival, index);
        end
      end
      default: fail($sformatf("record %s of the reserved kind", describe(record)));
    endcase
  endfunction

  int link_committed_frames;
  int link_committed_records;
  int link_committed_joins;

  // records and frames as they are sent, whether a later link reset drops
  // their frame or not
  int link_cycle;
  int link_sent [3];
  int link_history [3][HISTORY];

  always @(posedge clk_link) begin
    link_cycle++;
    if (link_in_reset) begin
      link_sent[0] = 0;
      link_sent[1] = 0;
      link_sent[2] = 0;
    end
    if (reader_commit) begin
      link_sent[0]++;
    end
    if (reader_record) begin
      link_sent[1]++;
      if (reader_data[63:62] == 2'b01) begin
        link_sent[2]++;
      end
    end
    for (int j = 0; j < 3; j++) begin
      link_history[j][link_cycle % HISTORY] = link_sent[j];
    end
  end

  always @(posedge clk_link) begin
    if (link_in_reset) begin
      link_committed_frames = 0;
      link_committed_records = 0;
      link_committed_joins = 0;
    end
    if (reader_record) begin
      if (first_of_frame && dedup_armed && reader_data == dedup_record) begin
        dedup_armed = 1'b0;
      end else begin
        staged.push_back(reader_data);
        staged_cycle.push_back(core_cycle);
        staged_index.push_back(records_seen);
        records_seen++;
      end
      dedup_armed = 1'b0;
      first_of_frame = 1'b0;
    end
    if (reader_commit) begin
      link_committed_frames++;
      foreach (staged[i]) begin
        link_committed_records++;
        if (staged[i][63:62] == 2'b01) begin
          link_committed_joins++;
        end
        deliver(staged[i], staged_cycle[i], staged_index[i]);
      end
      staged.delete();
      staged_cycle.delete();
      staged_index.delete();
      first_of_frame = 1'b1;
    end
    if (reader_drop) begin
      // records that the reset cut off leave again in the next frame
      foreach (staged[i]) begin
        deliver(staged[i], staged_cycle[i], staged_index[i]);
      end
      if (staged.size() > 0) begin
        dedup_armed = 1'b1;
        dedup_record = staged[staged.size() - 1];
      end
      staged.delete();
      staged_cycle.delete();
      staged_index.delete();
      first_of_frame = 1'b1;
    end
  end

  always @(negedge clk_link) begin
    if (link_in_reset) begin
      link_reset_cycles++;
    end else begin
      link_reset_cycles = 0;
    end
    if (link_reset_cycles >= 2 && link_valid) begin
      fail("link_valid high while the link is in reset");
    end
  end

  always @(negedge pclk) begin
    if (apb_in_reset) begin
      apb_reset_cycles++;
    end else begin
      apb_reset_cycles = 0;
    end
    if (apb_reset_cycles >= 2 && pready) begin
      fail("pready high while the apb domain is in reset");
    end
  end

  // sequences shared by the runs
  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_idle(input int low);
    while (!all_idle(low)) begin
      @(negedge clk_core);
    end
  endtask

  task automatic request_strobe(input int source);
    while (strobe_request != -2) begin
      @(negedge clk_core);
    end
    strobe_request = source;
    while (strobe_request != -2) begin
      @(negedge clk_core);
    end
  endtask

  // every port must end a frame after a core reset before the block can start
  task automatic start_epoch(input int tag, input int first_frame, output int e);
    bit fresh;
    auto_junk = 1'b0;
    auto_file = 1'b0;
    if (first_frame >= file_frames) begin
      fail("the case has too few frames for this run");
    end
    forever begin
      while (!all_done()) begin
        @(negedge clk_core);
      end
      fresh = 1'b0;
      for (int k = 0; k < REGIONS; k++) begin
        fresh |= !accepted_since_reset[k];
      end
      if (!fresh) begin
        break;
      end
      request_strobe(-1);
    end
    wait_idle(IDLE_WINDOW + 7);
    e = open_epoch(tag, first_frame, strobes);
    request_strobe(first_frame);
    if (!strobe_idle[epoch_strobe[e]]) begin
      fail("test timing: the start strobe found a port busy");
    end
    next_file_frame = first_frame + 1;
    auto_file = 1'b1;
  endtask

  // with ENABLE cleared, a strobe that finds every port idle stops the block
  task automatic stop_epoch(input int e);
    while (!all_done()) begin
      @(negedge clk_core);
    end
    wait_idle(IDLE_WINDOW + 7);
    epoch_frames[e] = epoch_strobed(e);
    request_strobe(-1);
    if (!strobe_idle[strobes - 1]) begin
      fail("test timing: the stop strobe found a port busy");
    end
  endtask

  function automatic bit all_done();
    for (int k = 0; k < REGIONS; k++) begin
      if (in_frame[k] || frames_started[k] < strobes) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_checked(input int e, input int frames);
    while (epoch_next[e] < frames) begin
      @(negedge clk_core);
    end
  endtask

  // the link has sent everything: no frame open and nothing for a while
  task automatic wait_link_quiet();
    int quiet;
    quiet = 0;
    while (quiet < 200) begin
      @(negedge clk_link);
      if (link_valid || staged.size() != 0) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  // frames that no end-of-frame record has closed are lost at a core reset
  function automatic void kill_epochs();
    for (int e = 0; e < epoch_count; e++) begin
      if (epoch_frames[e] < 0) begin
        epoch_frames[e] = epoch_strobed(e);
      end
      if (epoch_next[e] < epoch_frames[e]) begin
        epoch_dead[e] = 1'b1;
      end
    end
    auto_file = 1'b0;
  endfunction

  // every core reset owes a restart record, which ends the epochs before it
  function automatic void note_core_reset();
    kill_epochs();
    reset_epoch.push_back(epoch_count);
    for (int k = 0; k < REGIONS; k++) begin
      patterns_by_region[k] = 0;
    end
  endfunction

  task automatic core_reset(input int cycles, input bit at_edge);
    if (at_edge) begin
      @(posedge clk_core);
    end
    rst_core_n = 1'b0;
    note_core_reset();
    #(cycles * 2.0 * core_half);
    rst_core_n = 1'b1;
    strip_reset_notice();
  endtask

  task automatic link_reset(input int cycles, input bit at_edge);
    if (at_edge) begin
      @(posedge clk_link);
    end
    rst_link_n = 1'b0;
    #(cycles * 2.0 * LINK_HALF);
    rst_link_n = 1'b1;
  endtask

  task automatic apb_reset(input int cycles);
    presetn = 1'b0;
    snapshot_open = 1'b0;
    #(cycles * 2.0 * APB_HALF);
    presetn = 1'b1;
  endtask

  // core and link together clear both fifo pointers, so the buffer is lost
  task automatic joint_reset(input bit with_apb, input bit at_edge);
    real length;
    length = 16 * 2.0 * core_half;
    if (with_apb && 4 * 2.0 * APB_HALF > length) begin
      length = 4 * 2.0 * APB_HALF;
    end
    if (at_edge) begin
      @(posedge clk_core);
    end
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    if (with_apb) begin
      presetn = 1'b0;
      snapshot_open = 1'b0;
    end
    note_core_reset();
    #(length);

    // the cleared fifo lost the restart records of earlier resets that it still held
    restart_floor = reset_epoch.size() - 1;
    dedup_armed = 1'b0;
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    presetn = 1'b1;
    strip_reset_notice();
    link_committed_frames = 0;
    link_committed_records = 0;
    link_committed_joins = 0;
  endtask

  // the tag of frame 0 after a restart differs from every unretired tag
  function automatic int next_tag(input int e);
    return (epoch_tag[e] + epoch_limit(e)) % 16;
  endfunction

  // all three resets together first, with every clock running
  task automatic power_up(input int extra, input bit keep_link);
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    presetn = 1'b0;
    snapshot_open = 1'b0;
    note_core_reset();
    #205;
    reader_listen = 1'b1;
    restart_floor = reset_epoch.size() - 1;
    repeat (extra) @(posedge clk_core);
    rst_core_n = 1'b1;
    rst_link_n = !keep_link;
    presetn = 1'b1;
    strip_reset_notice();
    wait_core(4);
    while (apb_in_reset) begin
      @(negedge pclk);
    end
  endtask

  // counters against the bench's own counts since the last resets
  task automatic check_counters();
    logic [31:0] value;
    apb_write(ADDRESS_SNAPSHOT, 32'd1);
    wait_snapshot_idle();
    for (int k = 0; k < REGIONS; k++) begin
      logic [11:0] base;
      base = ADDRESS_REGIONS + 12'(32 * k);
      apb_read(base, value);
      if (value != 32'(count_hits[k])) begin
        fail($sformatf("REGION_HITS %0d reads %0d, expected %0d", k, value, count_hits[k]));
      end
      apb_read(base + 12'h4, value);
      if (value != 32'(patterns_by_region[k])) begin
        fail($sformatf("REGION_CLUSTERS %0d reads %0d, expected %0d", k, value, patterns_by_region[k]));
      end
      apb_read(base + 12'h8, value);
      if (value != 32'(count_stalls[k])) begin
        fail($sformatf("REGION_STALLS %0d reads %0d, expected %0d", k, value, count_stalls[k]));
      end
      apb_read(base + 12'hC, value);
      if (value != 32'(count_discards[k])) begin
        fail($sformatf("REGION_DISCARDS %0d reads %0d, expected %0d", k, value, count_discards[k]));
      end
    end
    apb_read(ADDRESS_LINK_FRAMES, value);
    if (value != 32'(link_committed_frames)) begin
      fail($sformatf("LINK_FRAMES reads %0d, expected %0d", value, link_committed_frames));
    end
    apb_read(ADDRESS_LINK_RECORDS, value);
    if (value != 32'(link_committed_records)) begin
      fail($sformatf("LINK_RECORDS reads %0d, expected %0d", value, link_committed_records));
    end
    apb_read(ADDRESS_LINK_JOINS, value);
    if (value != 32'(link_committed_joins)) begin
      fail($sformatf("LINK_JOINS reads %0d, expected %0d", value, link_committed_joins));
    end
  endtask

  // no more strobes; every frame sent, then the counters
  task automatic drain_and_check_counters(input int e);
    auto_file = 1'b0;
    auto_junk = 1'b0;
    while (!all_done()) begin
      @(negedge clk_core);
    end
    wait_checked(e, epoch_limit(e));
    wait_link_quiet();
    check_counters();
  endtask

  task automatic finish_run();
    auto_file = 1'b0;
    auto_junk = 1'b0;
    while (!all_done()) begin
      @(negedge clk_core);
    end
    wait_link_quiet();
    if (pending.size() != 0) begin
      fail($sformatf("%0d records after the last end-of-frame record, the first %s", pending.size(),
                     describe(pending[0])));
    end
    if (restarts_seen < restart_floor) begin
      restarts_seen = restart_floor;
    end
    if (restarts_seen != reset_epoch.size()) begin
      fail($sformatf("%0d core resets and %0d restart records", reset_epoch.size(), restarts_seen));
    end
    for (int e = 0; e < epoch_count; e++) begin
      if (!epoch_dead[e] && epoch_next[e] < epoch_limit(e)) begin
        fail($sformatf("epoch %0d: %0d of %0d frames arrived", e, epoch_next[e], epoch_limit(e)));
      end
    end
    $display("%s: %0d frames checked, %0d records, %0d link frames closed by count, %0d on idle time, %0d dropped, %0d records discarded at restarts",
             test_name, frames_checked, records_received, frames_full, frames_idle, frames_dropped, orphans);
    $display("BENCH PASS");
    $finish;
  endtask

  // sustained workload: every port offered one hit per cycle
  task automatic run_workload();
    int e;
    int clusters;
    int links;
    int records;
    int span;
    deadline_ns = 500000;
    load_case("workload");
    power_up(2, 1'b0);
    configure(file_mask(0), 4'd5, 1'b1);
    last_file_frame = file_frames - 1;
    start_epoch(5, 0, e);
    wait_checked(e, file_frames);

    // steady window from the end of frame 1 to the end of the last frame
    clusters = 0;
    links = 0;
    records = 0;
    for (int n = 2; n < file_frames; n++) begin
      clusters += frame_clusters[n];
      links += frame_links[n];
      records += frame_patterns[n] + frame_links[n] + 1;
    end
    span = frame_arrival[file_frames - 1] - frame_arrival[1];
    $display("FIGURE clusters_per_kcycle %.1f", 1000.0 * clusters / span);
    $display("workload: %0d clusters in %0d core cycles, link records %.1f%% of %0d records", clusters, span,
             100.0 * links / records, records);
    if (100 * links >= 18 * records) begin
      fail("link records are 18% or more of the records");
    end
    wait_link_quiet();
    check_counters();
  endtask

  // more open clusters than entries, the ghost list and its overflow
  task automatic run_dense();
    int e;
    logic [31:0] status;
    logic [31:0] splits [REGIONS];
    deadline_ns = 200000;
    load_case("dense");
    power_up(2, 1'b0);
    configure(8'd0, 4'd3, 1'b1);

    // frame 0 fills every region's entries and ghost list exactly: no split
    last_file_frame = 0;
    start_epoch(3, 0, e);
    wait_checked(e, 1);
    apb_write(ADDRESS_SNAPSHOT, 32'd1);
    wait_snapshot_idle();
    for (int k = 0; k < REGIONS; k++) begin
      apb_read(ADDRESS_REGIONS + 12'(32 * k) + 12'h10, splits[k]);
      if (splits[k] != 0) begin
        fail($sformatf("region %0d counts %0d splits with twelve clusters open", k, splits[k]));
      end
    end
    last_file_frame = file_frames - 1;
    wait_checked(e, file_frames);
    wait_link_quiet();

    apb_write(ADDRESS_SNAPSHOT, 32'd1);
    wait_snapshot_idle();
    apb_read(ADDRESS_STATUS, status);
    for (int k = 0; k < REGIONS; k++) begin
      apb_read(ADDRESS_REGIONS + 12'(32 * k) + 12'h10, splits[k]);
      if (status[8 + k] != (splits[k] != 0)) begin
        fail($sformatf("STATUS.SPLIT bit %0d disagrees with REGION_SPLITS %0d", k, splits[k]));
      end
    end
    $display("dense: overflow frame left %0d extra clusters, REGION_SPLITS %0d %0d %0d %0d %0d %0d %0d %0d",
             frame_extra[1], splits[0], splits[1], splits[2], splits[3], splits[4], splits[5], splits[6], splits[7]);
    if (frame_extra[1] <= 0 || splits[5] == 0) begin
      fail("the ghost list overflow left no split cluster or no count");
    end
    foreach (splits[k]) begin
      if (k != 5 && k != 6 && splits[k] != 0) begin
        fail($sformatf("region %0d counts splits while its ghost list sufficed", k));
      end
    end
    check_counters();
  endtask

  // The open-cluster table as the limit of a port: with n clusters open at
  // once in one region the port takes a hit every cycle while n is at most
  // OPEN_ENTRIES, and stalls for the forced closes beyond that. Clusters in
  // column 20 of frames 0 to 15 (n = 1 to 16), single hits but for a last run
  // of five hits that backs up to the port, must arrive exactly; two-column clusters in frames 16 to 31 (n = 1 to 16) may split
  // once the ghost list overflows, and each piece must lie within one
  // cluster. Three spacer hits in columns 2 to 10 come first, 32 cycles
  // apart, so the previous frame's end has left the loop, and only the stalls
  // of hits from column 20 on are counted.
  task automatic run_table();
    int e;
    int open_entries;
    int n;
    int stalls;
    int first_split;
    string line;
    deadline_ns = 300000;
    open_entries = 8;
    void'($value$plusargs("open_entries=%d", open_entries));
    load_case("table");
    power_up(2, 1'b0);
    configure(file_mask(0), 4'd6, 1'b1);
    last_file_frame = file_frames - 1;
    start_epoch(6, 0, e);
    wait_checked(e, file_frames);
    first_split = -1;
    for (int f = 0; f < file_frames; f++) begin
      n = f < 16 ? f + 1 : f - 15;
      stalls = hit_stalls[3][epoch_strobe[e] + f];
      if (f == 0 || f == 16) begin
        line = f == 0 ? "table: clusters in one column open at once, region 3 stall cycles:"
                      : "table: two-column clusters open at once, region 3 stall cycles (extra pieces):";
      end
      line = {line, $sformatf(" %0d:%0d", n, stalls)};
      if (f >= 16) begin
        line = {line, $sformatf("(%0d)", frame_extra[f])};
        if (frame_extra[f] != 0 && first_split < 0) begin
          first_split = n;
        end
      end
      if (f == 15 || f == file_frames - 1) begin
        $display("%s", line);
      end
      if (n <= open_entries && stalls != 0) begin
        fail($sformatf("frame %0d: region 3 stalled %0d cycles with %0d clusters open and %0d entries", f, stalls,
                       n, open_entries));
      end
      if (n > open_entries && stalls == 0) begin
        fail($sformatf("frame %0d: no stall with %0d clusters open and %0d entries", f, n, open_entries));
      end
      if (n <= open_entries && frame_extra[f] != 0) begin
        fail($sformatf("frame %0d: a cluster split with %0d clusters open and %0d entries", f, n, open_entries));
      end
    end
    $display("table: the port stalls from %0d clusters open at once; two-column clusters split from %0d",
             open_entries + 1, first_split);
    drain_and_check_counters(e);
  endtask

  // joins of every shape, one-record vertical clusters, a masked region
  task automatic run_shapes();
    int e;
    deadline_ns = 300000;
    load_case("shapes");
    power_up(2, 1'b0);
    configure(file_mask(0), 4'd0, 1'b1);
    last_file_frame = file_frames - 1;
    start_epoch(0, 0, e);
    wait_checked(e, file_frames);
    wait_link_quiet();
    check_counters();
  endtask

  // start at the first strobe with every port idle, lead limit, restarts
  task automatic run_start();
    int e;
    int first;
    int reached;
    int tag;
    logic [31:0] status;
    deadline_ns = 500000;
    load_case("start");
    power_up(2, 1'b0);
    apb_write(ADDRESS_TAG, 32'd9);
    wait_control_idle();

    // regions drift into different frames while the block is stopped
    auto_junk = 1'b1;
    wait_core(300);
    apb_write(ADDRESS_CTRL, 32'd1);
    wait_control_idle();
    wait_core(300);
    auto_junk = 1'b0;
    apb_read(ADDRESS_STATUS, status);
    if (status[0]) begin
      fail("started at a strobe while some port was busy");
    end

    // a strobe 20 cycles after one port's frame end is no start
    while (!all_done()) begin
      @(negedge clk_core);
    end
    if (all_idle(IDLE_WINDOW - 5)) begin
      fail("test timing: every port idle at the end of the discarded frames");
    end
    for (int k = 0; k < REGIONS; k++) begin
      junk_length[k] = k == 2 ? 40 : 0;
    end
    request_strobe(-1);
    while (!all_started(strobes - 1)) begin
      @(negedge clk_core);
    end
    for (int k = 0; k < REGIONS; k++) begin
      junk_length[k] = -1;
    end
    while (!(region_wants_frame(2) && low_cycles[2] >= 20)) begin
      @(negedge clk_core);
    end
    for (int k = 0; k < REGIONS; k++) begin
      if (k != 2 && !region_idle(k, IDLE_WINDOW + 3)) begin
        fail("test timing: a port was still busy");
      end
    end
    request_strobe(-1);
    wait_core(24);
    apb_read(ADDRESS_STATUS, status);
    if (status[0]) begin
      fail("started while a port had been low for only 20 cycles");
    end

    // frame 0: region 6 is slow and the others stop at the lead limit
    last_file_frame = 12;
    start_epoch(9, 0, e);
    first = epoch_strobe[e];
    wait_core(24);
    apb_read(ADDRESS_STATUS, status);
    if (!status[0]) begin
      fail("STATUS.RUNNING low after the start");
    end
    while (end_accept[6][first] < 0) begin
      @(negedge clk_core);
    end
    reached = 0;
    for (int k = 0; k < REGIONS; k++) begin
      for (int n = 1; n <= 8; n++) begin
        if (k != 6 && first_accept[k][first + n] >= 0 && n > reached) begin
          reached = n;
        end
      end
      if (k != 6 && first_accept[k][first + 8] >= 0) begin
        fail($sformatf("region %0d began frame 8 before frame 0 was retired", k));
      end
    end
    $display("start: the other regions reached frame %0d while region 6 was in frame 0", reached);
    if (reached != 7) begin
      fail("the lead limit held the regions before frame 7");
    end

    // a core reset while region 3 is in mid-frame and the others are between frames
    while (!(end_accept[0][first + 12] >= 0 && end_accept[1][first + 12] >= 0 && end_accept[2][first + 12] >= 0
             && end_accept[4][first + 12] >= 0 && end_accept[5][first + 12] >= 0 && end_accept[6][first + 12] >= 0
             && end_accept[7][first + 12] >= 0)) begin
      @(negedge clk_core);
    end
    if (end_accept[3][first + 12] >= 0 || accepted_in_frame[3] == 0) begin
      fail($sformatf("test timing: region 3 was not in mid-frame (%0d frames begun, %0d transfers)",
                     frames_started[3] - first, accepted_in_frame[3]));
    end
    tag = next_tag(e);
    apb_write(ADDRESS_TAG, 32'(tag));
    wait_control_idle();
    if (end_accept[3][first + 12] >= 0) begin
      fail("test timing: region 3 ended its frame too early");
    end
    core_reset(16, 1'b1);
    request_strobe(-1);
    for (int k = 0; k < REGIONS; k++) begin
      while (k != 3 && !region_idle(k, IDLE_WINDOW + 7)) begin
        @(negedge clk_core);
      end
    end
    if (frames_started[3] != strobes - 1 || !in_frame[3]) begin
      fail("test timing: region 3 left its frame before the others were idle");
    end
    request_strobe(-1);
    wait_core(24);
    apb_read(ADDRESS_STATUS, status);
    if (status[0]) begin
      fail("started while region 3 was still in the frame that the reset cut");
    end
    last_file_frame = 16;
    start_epoch(tag, 13, e);
    wait_checked(e, 4);

    // clearing ENABLE stops the block at an idle strobe
    apb_write(ADDRESS_CTRL, 32'd0);
    wait_control_idle();
    stop_epoch(e);
    wait_core(24);
    apb_read(ADDRESS_STATUS, status);
    if (status[0]) begin
      fail("STATUS.RUNNING high after the stop");
    end
    while (!all_done()) begin
      @(negedge clk_core);
    end
    request_strobe(-1);
    apb_write(ADDRESS_TAG, 32'd2);
    apb_write(ADDRESS_CTRL, 32'd1);
    wait_control_idle();
    last_file_frame = 20;
    start_epoch(2, 17, e);
    wait_checked(e, 4);
    drain_and_check_counters(e);
    stop_block(e);
    owed_frame_sweep();
  endtask

  // output buffer full under a held link reset, link frames by count and idle time
  task automatic run_frames();
    int e;
    int first;
    deadline_ns = 400000;
    load_case("frames");
    power_up(2, 1'b1);
    configure(8'd0, 4'd4, 1'b1);
    last_file_frame = 17;
    start_epoch(4, 0, e);
    first = epoch_strobe[e];

    // frame 0 alone overfills the buffer, so no frame retires and R stays 0
    wait_core(4000);
    for (int k = 0; k < REGIONS; k++) begin
      if (first_accept[k][first + 8] >= 0) begin
        fail($sformatf("region %0d began frame 8 while frame 0 was not retired", k));
      end
    end
    $display("frames: with the link in reset the regions reached frame %0d", epoch_strobed(e) - 1);
    rst_link_n = 1'b1;
    wait_checked(e, 17);
    while (next_file_frame <= 17) begin
      @(negedge clk_core);
    end
    strobe_spacing = 400;
    last_file_frame = 20;
    wait_checked(e, 21);
    strobe_spacing = 2;
    last_file_frame = file_frames - 1;
    wait_checked(e, file_frames);
    wait_link_quiet();
    if (frames_full == 0 || frames_idle == 0) begin
      fail($sformatf("link frames: %0d closed by count, %0d on idle time", frames_full, frames_idle));
    end
    check_counters();
    stop_block(e);
    restart_with_full_skid();
    restart_at_lead_limit();
  endtask

  // one slow region: the other boundaries' joins leave before it finishes
  task automatic run_slow();
    int e;
    int first;
    int finish;
    deadline_ns = 300000;
    load_case("slow");
    power_up(2, 1'b0);
    configure(8'd0, 4'd6, 1'b1);
    last_file_frame = file_frames - 1;
    start_epoch(6, 0, e);
    first = epoch_strobe[e];
    wait_checked(e, file_frames);
    finish = end_accept[2][first];
    for (int b = 0; b < REGIONS - 1; b++) begin
      $display("slow: boundary %0d: %0d joins in frame 0, the last at cycle %0d; region 2 ended at cycle %0d",
               b, stitch_count[0][b], stitch_last[0][b], finish);
      if (b != 1 && b != 2 && b != 5 && (stitch_count[0][b] == 0 || stitch_last[0][b] >= finish)) begin
        fail($sformatf("boundary %0d joins waited for the slow region", b));
      end
    end

    // boundary 5 ends an empty frame 0 and has joins in frame 1 while boundary 2
    // waits; the frame check holds them behind frame 0's end-of-frame record
    $display("slow: boundary 5: %0d joins in frame 1 from cycle %0d; regions 5 and 6 ended frame 1 at cycles %0d, %0d",
             stitch_count[1][5], stitch_first[1][5], end_accept[5][first + 1], end_accept[6][first + 1]);
    if (stitch_count[0][5] != 0 || stitch_count[1][5] == 0) begin
      fail("test timing: boundary 5 was not empty in frame 0 and busy in frame 1");
    end
    if (end_accept[5][first + 1] >= finish || end_accept[6][first + 1] >= finish) begin
      fail("test timing: regions 5 and 6 did not finish frame 1 while region 2 was in frame 0");
    end
    wait_link_quiet();
    check_counters();
  endtask

  // a boundary column with more runs than its side holds
  task automatic run_full();
    int e;
    deadline_ns = 300000;
    load_case("full");
    power_up(2, 1'b0);
    configure(8'd0, 4'd7, 1'b1);
    last_file_frame = file_frames - 1;
    start_epoch(7, 0, e);
    wait_checked(e, file_frames);
    $display("full: stall cycles of region 3 %0d, region 6 %0d", count_stalls[3], count_stalls[6]);
    if (count_stalls[3] < 100 || count_stalls[6] < 100) begin
      fail("the full side did not stall its region");
    end

    // the boundaries that no slow region holds send their joins meanwhile
    for (int b = 0; b < REGIONS - 1; b++) begin
      $display("full: boundary %0d: %0d joins in frame 0, the last at cycle %0d; region 2 reached column 63 at cycle %0d",
               b, stitch_count[0][b], stitch_last[0][b], column_last_accept[2]);
      if ((b == 0 || b == 1 || b == 4) && (stitch_count[0][b] == 0 || stitch_last[0][b] >= column_last_accept[2])) begin
        fail($sformatf("boundary %0d joins waited for region 2's column 63", b));
      end
    end
    // a side holds 128 words in the sram, 4 in its write buffer and 3 in
    // the builder's run queue, so a port with one-hit runs in column 0 takes
    // that many before the side holds it
    $display("full: transfers before the longest stall: region 3 %0d in frame 0 (%0d cycles), region 7 %0d in frame %0d (%0d cycles)",
             long_stall_at[3][epoch_strobe[e]], long_stall[3][epoch_strobe[e]],
             long_stall_at[7][epoch_strobe[e] + file_frames - 1], file_frames - 1,
             long_stall[7][epoch_strobe[e] + file_frames - 1]);
    if (long_stall_at[3][epoch_strobe[e]] < SIDE_WORDS || long_stall_at[7][epoch_strobe[e] + file_frames - 1] < SIDE_WORDS) begin
      fail($sformatf("a port stalled before its side held %0d runs", SIDE_WORDS));
    end
    wait_link_quiet();
    check_counters();
    stop_block(e);
    boundary_column_runs();
  endtask

  task automatic restart(inout int e);
    int tag;
    tag = next_tag(e);
    apb_write(ADDRESS_TAG, 32'(tag));
    apb_write(ADDRESS_CTRL, 32'd1);
    wait_control_idle();
    start_epoch(tag, next_file_frame, e);
    wait_checked(e, 1);
  endtask

  task automatic wait_close();
    int events;
    events = close_events;
    while (close_events == events) begin
      @(negedge clk_core);
    end
  endtask

  task automatic wait_record_word();
    @(posedge clk_link);
    while (!reader_record) begin
      @(posedge clk_link);
    end
  endtask

  // resets in each cycle of a record's write, its pointer crossing and its send
  task automatic run_fifo_reset();
    int e;
    deadline_ns = 900000;
    load_case("fifo_reset");
    close_word = {1'b0, 11'd0, 5'd0, 9'd200, 6'd7};
    strobe_spacing = 150;
    power_up(2, 1'b0);
    configure(8'd0, 4'd1, 1'b1);
    last_file_frame = file_frames - 1;
    start_epoch(1, 0, e);
    wait_checked(e, 1);

    for (int i = 0; i < 10; i++) begin
      wait_close();
      wait_core(i);
      core_reset(16, i % 2 == 1);
      restart(e);
    end
    for (int i = 0; i < 12; i++) begin
      wait_close();
      repeat (i) @(negedge clk_link);
      link_reset(16, i % 2 == 1);
      wait_checked(e, epoch_next[e] + 1);
    end
    for (int i = 0; i < 8; i++) begin
      wait_record_word();
      wait_core(i);
      core_reset(16, i % 2 == 1);
      restart(e);
    end
    for (int i = 0; i < 6; i++) begin
      wait_record_word();
      repeat (i) @(negedge clk_link);
      link_reset(16, i % 2 == 1);
      wait_checked(e, epoch_next[e] + 1);
    end
    for (int i = 0; i < 4; i++) begin
      wait_close();
      wait_core(i);
      joint_reset(1'b0, i % 2 == 1);
      restart(e);
    end
    wait_checked(e, epoch_next[e] + 2);
    drain_and_check_counters(e);
  endtask

  // A SNAPSHOT write, then a counter read whose setup phase begins offset pclk
  // cycles after the write's access phase. busy is the length of
  // SNAPSHOT_BUSY in pclk cycles from the start of that access phase, or 0
  // where the read found it low already.
  task automatic snapshot_then_read(input int offset, input logic [11:0] address, output logic [31:0] value,
                                    output int busy);
    logic [31:0] unused;
    bit error;
    int waits;
    @(negedge pclk);
    apb_setup(1'b1, ADDRESS_SNAPSHOT, 32'd1);
    apb_complete(ADDRESS_SNAPSHOT, unused, error, waits);
    if (error || waits != 0) begin
      fail($sformatf("SNAPSHOT write outside a snapshot: pslverr %0d, %0d wait states", error, waits));
    end
    repeat (offset) @(negedge pclk);
    apb_setup(1'b0, address, 32'd0);
    apb_complete(address, value, error, waits);
    if (error) begin
      fail($sformatf("read of %03h after a SNAPSHOT write gave pslverr", address));
    end
    if (waits == 0 && offset + 1 < SNAPSHOT_BUSY_MIN) begin
      fail($sformatf("read of %03h %0d pclk cycles after a SNAPSHOT write took no wait state", address, offset));
    end
    busy = waits > 0 ? offset + waits + 1 : 0;
    if (waits > 0 && (busy < SNAPSHOT_BUSY_MIN || busy > SNAPSHOT_BUSY_MAX)) begin
      fail($sformatf("SNAPSHOT_BUSY high for %0d pclk cycles", busy));
    end
  endtask

  // The first core cycle of the window whose running counts all equal the
  // snapshot, or -1. Hits and discards are summed, because the frames of the
  // pclk reset sweep leave the bench a choice of two masks.
  function automatic int core_instant(input int from, input int to, input logic [31:0] values [REGIONS][3]);
    for (int t = from; t <= to; t++) begin
      bit match;
      match = 1'b1;
      for (int k = 0; k < REGIONS; k++) begin
        match &= values[k][0] + values[k][2] == 32'(core_history[k][0][t % HISTORY] + core_history[k][2][t % HISTORY]);
        match &= values[k][1] == 32'(core_history[k][1][t % HISTORY]);
      end
      if (match) begin
        return t;
      end
    end
    return -1;
  endfunction

  function automatic int link_instant(input int from, input int to, input logic [31:0] values [3], input bit [2:0] used);
    for (int t = from; t <= to; t++) begin
      bit match;
      match = 1'b1;
      for (int j = 0; j < 3; j++) begin
        match &= !used[j] || values[j] == 32'(link_history[j][t % HISTORY]);
      end
      if (match) begin
        return t;
      end
    end
    return -1;
  endfunction

  function automatic int core_total(input int k, input int t);
    return core_history[k][0][t % HISTORY] + core_history[k][1][t % HISTORY] + core_history[k][2][t % HISTORY];
  endfunction

  // Under traffic every region's hits, stalls and discards must equal the
  // bench's counts at one single core edge of the handshake, and the link
  // counters its counts at one link edge. A read of a counter of each domain
  // in each pclk cycle after the write waits and returns the new value.
  task automatic snapshot_instants();
    for (int offset = 0; offset < 8; offset++) begin
      int core_from;
      int core_to;
      int link_from;
      int link_to;
      int busy;
      int core_at;
      int link_at;
      int changed;
      logic [31:0] early;
      logic [31:0] later;
      logic [31:0] region_value [REGIONS][3];
      logic [31:0] link_value [3];

      core_from = core_cycle;
      link_from = link_cycle;
      snapshot_then_read(offset, ADDRESS_REGIONS + 12'(32 * offset), early, busy);
      core_to = core_cycle;
      link_to = link_cycle;
      for (int k = 0; k < REGIONS; k++) begin
        apb_read(ADDRESS_REGIONS + 12'(32 * k), region_value[k][0]);
        apb_read(ADDRESS_REGIONS + 12'(32 * k) + 12'h8, region_value[k][1]);
        apb_read(ADDRESS_REGIONS + 12'(32 * k) + 12'hC, region_value[k][2]);
      end
      for (int j = 0; j < 3; j++) begin
        apb_read(ADDRESS_LINK_FRAMES + 12'(4 * j), link_value[j]);
      end
      if (early != region_value[offset][0]) begin
        fail($sformatf("REGION_HITS %0d read %0d pclk cycles after a SNAPSHOT write gave %0d, the snapshot holds %0d",
                       offset, offset, early, region_value[offset][0]));
      end
      core_at = core_instant(core_from, core_to, region_value);
      if (core_at < 0) begin
        fail($sformatf("the region snapshots of the SNAPSHOT write at core cycle %0d match no single core edge up to cycle %0d",
                       core_from, core_to));
      end
      link_at = link_instant(link_from, link_to, link_value, 3'b111);
      if (link_at < 0) begin
        fail($sformatf("the link snapshots of the SNAPSHOT write at link cycle %0d match no single link edge", link_from));
      end
      changed = 0;
      for (int k = 0; k < REGIONS; k++) begin
        changed += core_total(k, core_from) != core_total(k, core_to);
      end
      if (changed < 6) begin
        fail($sformatf("test timing: only %0d regions counted during the snapshot handshake", changed));
      end

      link_from = link_cycle;
      snapshot_then_read(offset, ADDRESS_LINK_RECORDS, early, busy);
      link_to = link_cycle;
      apb_read(ADDRESS_LINK_RECORDS, later);
      link_value[1] = later;
      if (early != later) begin
        fail($sformatf("LINK_RECORDS read %0d pclk cycles after a SNAPSHOT write gave %0d, the snapshot holds %0d",
                       offset, early, later));
      end
      if (link_instant(link_from, link_to, link_value, 3'b010) < 0) begin
        fail($sformatf("LINK_RECORDS %0d of the SNAPSHOT write at link cycle %0d matches no link edge", later, link_from));
      end
    end
  endtask

  // every counter read in a long core reset, and from the first pclk cycle
  // after the pin rises
  task automatic counters_in_core_reset();
    logic [31:0] link_held [3];
    for (int j = 0; j < 3; j++) begin
      apb_read(ADDRESS_LINK_FRAMES + 12'(4 * j), link_held[j]);
    end
    rst_core_n = 1'b0;
    note_core_reset();
    while (!core_in_reset) begin
      @(negedge clk_core);
    end
    @(negedge pclk);
    for (int k = 0; k < REGIONS; k++) begin
      for (int j = 0; j < 5; j++) begin
        expect_read(ADDRESS_REGIONS + 12'(32 * k + 4 * j), 32'd0, "region counter in a core reset");
      end
    end
    for (int j = 0; j < 3; j++) begin
      expect_read(ADDRESS_LINK_FRAMES + 12'(4 * j), link_held[j], "link counter in a core reset");
    end
    @(posedge pclk);
    #1;
    rst_core_n = 1'b1;
    strip_reset_notice();
    expect_read(ADDRESS_REGIONS + 12'h0F0, 32'd0, "first access after a core reset");
    for (int k = 0; k < REGIONS; k++) begin
      for (int j = 0; j < 5; j++) begin
        expect_read(ADDRESS_REGIONS + 12'(32 * k + 4 * j), 32'd0, "region counter after a core reset");
      end
    end
  endtask

  task automatic counters_in_link_reset();
    logic [31:0] region_held [REGIONS][5];
    for (int k = 0; k < REGIONS; k++) begin
      for (int j = 0; j < 5; j++) begin
        apb_read(ADDRESS_REGIONS + 12'(32 * k + 4 * j), region_held[k][j]);
      end
    end
    rst_link_n = 1'b0;
    while (!link_in_reset) begin
      @(negedge clk_link);
    end
    @(negedge pclk);
    for (int j = 0; j < 3; j++) begin
      expect_read(ADDRESS_LINK_FRAMES + 12'(4 * j), 32'd0, "link counter in a link reset");
    end
    for (int k = 0; k < REGIONS; k++) begin
      for (int j = 0; j < 5; j++) begin
        expect_read(ADDRESS_REGIONS + 12'(32 * k + 4 * j), region_held[k][j], "region counter in a link reset");
      end
    end
    @(posedge pclk);
    #1;
    rst_link_n = 1'b1;
    expect_read(ADDRESS_LINK_JOINS, 32'd0, "first access after a link reset");
    expect_read(ADDRESS_LINK_FRAMES, 32'd0, "link counter after a link reset");
    expect_read(ADDRESS_LINK_RECORDS, 32'd0, "link counter after a link reset");
  endtask

  // a fast clock stopped outside reset, with the block quiet
  task automatic stopped_clock(input bit core);
    logic [11:0] address [6];
    logic [31:0] held [6];
    logic [31:0] value;
    logic [31:0] status;
    bit error;
    int waits;
    real stopped_at;
    string name;
    name = core ? "clk_core" : "clk_link";
    address[0] = core ? ADDRESS_REGIONS + 12'h0E0 : ADDRESS_LINK_RECORDS;
    address[1] = ADDRESS_REGIONS + 12'h004;
    address[2] = ADDRESS_REGIONS + 12'h0EC;
    address[3] = ADDRESS_LINK_FRAMES;
    address[4] = ADDRESS_LINK_RECORDS;
    address[5] = ADDRESS_LINK_JOINS;
    apb_write(ADDRESS_SNAPSHOT, 32'd1);
    wait_snapshot_idle();
    foreach (address[i]) begin
      apb_read(address[i], held[i]);
    end

    if (core) begin
      core_stop = 1'b1;
    end else begin
      link_stop = 1'b1;
    end
    stopped_at = $realtime;
    foreach (address[i]) begin
      expect_read(address[i], held[i], {"counter read while ", name, " is stopped"});
    end

    // a snapshot stays pending until the clock runs again
    apb_write(ADDRESS_SNAPSHOT, 32'd1);
    for (int i = 0; i < 8; i++) begin
      apb_read(ADDRESS_STATUS, status);
      if (!status[2]) begin
        fail({"SNAPSHOT_BUSY low while ", name, " is stopped"});
      end
    end
    fork
      apb_access(1'b0, address[0], 32'd0, value, error, waits);
      begin
        while ($realtime - stopped_at < 100 * 2.0 * APB_HALF) begin
          @(negedge pclk);
        end
        core_stop = 1'b0;
        link_stop = 1'b0;
      end
    join
    if (error || waits < 40 || value != held[0]) begin
      fail($sformatf("counter read while %s was stopped: pslverr %0d, %0d wait states, %08h, expected %08h", name,
                     error, waits, value, held[0]));
    end
    wait_snapshot_idle();
    foreach (address[i]) begin
      expect_read(address[i], held[i], {"counter read after ", name, " ran again"});
    end
  endtask

  // A reset pin falls so that its domain enters reset in each cycle of its
  // clock from before a counter read's setup phase to after it. Every bit
  // must read its old value or 0, and the read must not wait.
  task automatic reset_sweep_read(input bit core, input int step, input logic [11:0] address, input logic [31:0] old);
    logic [31:0] value;
    bit error;
    int waits;
    bit reset_at_setup;
    bit reset_at_load;
    real period;
    period = core ? 2.0 * core_half : 2.0 * LINK_HALF;
    @(posedge pclk);
    #1;

    // the read's prdata edge comes 99 ns on, and the pin falls 7 periods
    // ahead of it and then one period later at each step
    fork
      begin
        @(negedge pclk);
        apb_access(1'b0, address, 32'd0, value, error, waits);
      end
      begin
        #(99.0 - 7.0 * period + step * period);
        if (core) begin
          rst_core_n = 1'b0;
          note_core_reset();
          #(16 * period);
          rst_core_n = 1'b1;
          strip_reset_notice();
        end else begin
          rst_link_n = 1'b0;
          #(16 * period);
          rst_link_n = 1'b1;
        end
      end
      begin
        #48.5;
        reset_at_setup = core ? core_in_reset : link_in_reset;
        #50;
        reset_at_load = core ? core_in_reset : link_in_reset;
      end
    join
    if (error || waits != 0 || (value & ~old) != 32'd0 || (reset_at_setup && value != 32'd0) || (!reset_at_load && value != old)) begin
      fail($sformatf("%s reset at step %0d of a read of %03h: pslverr %0d, %0d wait states, %08h where %08h was held",
                     core ? "core" : "link", step, address, error, waits, value, old));
    end
  endtask

  // the block stops at the first strobe, and every frame after it is discarded
  task automatic core_reset_sweep(input int e);
    apb_write(ADDRESS_CTRL, 32'd0);
    wait_control_idle();
    for (int k = 0; k < REGIONS; k++) begin
      junk_length[k] = 30;
    end
    for (int step = 0; step < 9; step++) begin
      logic [31:0] old;
      if (step == 0) begin
        stop_epoch(e);
      end else begin
        request_strobe(-1);
      end
      while (!all_done()) begin
        @(negedge clk_core);
      end
      wait_core(4);
      apb_write(ADDRESS_SNAPSHOT, 32'd1);
      wait_snapshot_idle();
      apb_read(ADDRESS_REGIONS + 12'h0EC, old);
      if (old == 32'd0) begin
        fail("test timing: region 7 discarded nothing before the core reset");
      end
      reset_sweep_read(1'b1, step, ADDRESS_REGIONS + 12'h0EC, old);
      while (core_in_reset || restarts_seen < reset_epoch.size()) begin
        @(negedge clk_core);
      end
    end
    for (int k = 0; k < REGIONS; k++) begin
      junk_length[k] = -1;
    end
  endtask

  task automatic link_reset_sweep();
    for (int step = 0; step < 10; step++) begin
      logic [31:0] old;
      while (link_in_reset || link_sent[1] < 8) begin
        @(negedge clk_link);
      end
      apb_write(ADDRESS_SNAPSHOT, 32'd1);
      wait_snapshot_idle();
      apb_read(ADDRESS_LINK_RECORDS, old);
      if (old == 32'd0) begin
        fail("test timing: no record sent before the link reset");
      end
      reset_sweep_read(1'b0, step, ADDRESS_LINK_RECORDS, old);
    end
  endtask

  // register map, wait states, pclk reset in each cycle of a control handshake
  task automatic run_apb();
    int e;
    int first;
    logic [31:0] value;
    logic [31:0] base_values [REGIONS][4];
    int base_hits [REGIONS];
    int base_discards [REGIONS];
    int base_stalls [REGIONS];
    int base_patterns [REGIONS];
    logic [31:0] base_link [3];
    int base_frames;
    int base_records;
    int base_joins;
    bit error;
    int waits;
    logic [7:0] current;
    logic [7:0] next;
    logic [11:0] unlisted [6];
    deadline_ns = 900000;
    load_case("apb");
    power_up(2, 1'b0);

    // reset values
    wait_control_idle();
    foreach (unlisted[i]) begin
      unlisted[i] = 12'h000;
    end
    for (int address = 0; address < 'h20C; address += 4) begin
      bit listed;
      listed = address <= 'h010 || (address >= 'h100 && address < 'h200 && address % 32 <= 'h10)
               || address >= 'h200;
      if (address == 'h010) begin
        listed = 1'b0;
      end
      apb_access(1'b0, 12'(address), 32'd0, value, error, waits);
      if (waits != 0) begin
        fail($sformatf("read of %03h waited", address));
      end
      if (error == listed || value != 32'd0) begin
        fail($sformatf("address %03h after reset reads %08h, pslverr %0d", address, value, error));
      end
    end
    unlisted[0] = 12'h014;
    unlisted[1] = 12'h006;
    unlisted[2] = 12'h114;
    unlisted[3] = 12'h1FC;
    unlisted[4] = 12'h20C;
    unlisted[5] = 12'hFFC;
    foreach (unlisted[i]) begin
      apb_access(1'b1, unlisted[i], 32'hFFFF_FFFF, value, error, waits);
      if (!error) begin
        fail($sformatf("write to unlisted %03h completed without pslverr", unlisted[i]));
      end
      apb_access(1'b0, unlisted[i], 32'd0, value, error, waits);
      if (!error || value != 32'd0) begin
        fail($sformatf("read of unlisted %03h gave %08h, pslverr %0d", unlisted[i], value, error));
      end
    end
    apb_read(ADDRESS_CTRL, value);
    apb_read(ADDRESS_MASK, value);
    if (value != 32'd0) begin
      fail("a write to an unlisted address changed REGION_MASK");
    end
    for (int i = 0; i < 4; i++) begin
      logic [11:0] address;
      address = i == 0 ? ADDRESS_STATUS : i == 1 ? ADDRESS_REGIONS : i == 2 ? ADDRESS_REGIONS + 12'hF0 : ADDRESS_LINK_JOINS;
      apb_access(1'b1, address, 32'hFFFF_FFFF, value, error, waits);
      if (!error) begin
        fail($sformatf("write to read-only %03h completed without pslverr", address));
      end
      apb_read(address, value);
      if (value != 32'd0) begin
        fail($sformatf("write to read-only %03h changed it", address));
      end
    end

    // read back, busy flags and wait states
    apb_write(ADDRESS_MASK, 32'hFFFF_FF5A);
    apb_access(1'b1, ADDRESS_TAG, 32'hFFFF_FFF3, value, error, waits);
    if (waits == 0 || error) begin
      fail("control write during a control handshake took no wait state");
    end
    if (waits + 2 < CONTROL_BUSY_MIN || waits + 2 > CONTROL_BUSY_MAX) begin
      fail($sformatf("CONTROL_BUSY high for %0d pclk cycles", waits + 2));
    end
    apb_read(ADDRESS_STATUS, value);
    if (!value[1]) begin
      fail("CONTROL_BUSY low during a handshake");
    end
    apb_access(1'b1, ADDRESS_SNAPSHOT, 32'd0, value, error, waits);
    if (waits != 0 || error) begin
      fail("SNAPSHOT write waited for a control handshake");
    end
    apb_access(1'b1, ADDRESS_SNAPSHOT, 32'd0, value, error, waits);
    if (waits == 0 || error) begin
      fail("SNAPSHOT write during a snapshot took no wait state");
    end
    if (waits + 2 < SNAPSHOT_BUSY_MIN || waits + 2 > SNAPSHOT_BUSY_MAX) begin
      fail($sformatf("SNAPSHOT_BUSY high for %0d pclk cycles", waits + 2));
    end
    apb_read(ADDRESS_STATUS, value);
    if (!value[2]) begin
      fail("SNAPSHOT_BUSY low during a snapshot");
    end
    apb_read(ADDRESS_MASK, value);
    if (value != 32'h0000_005A) begin
      fail($sformatf("REGION_MASK reads %08h", value));
    end
    apb_read(ADDRESS_TAG, value);
    if (value != 32'h0000_0003) begin
      fail($sformatf("FRAME_TAG reads %08h", value));
    end
    wait_control_idle();
    wait_snapshot_idle();

    // running with region 5 masked
    current = 8'h20;
    for (int g = 0; g < MAX_FRAMES; g++) begin
      frame_mask_free[g] = 1'b1;
      frame_mask_a[g] = current;
      frame_mask_b[g] = current;
    end
    configure(current, 4'd7, 1'b1);
    last_file_frame = file_frames - 1;
    strobe_together = 1'b1;
    start_epoch(7, 0, e);

    // pclk reset at each half cycle after a mask write
    for (int i = 0; i < 16; i++) begin
      int s;
      int frame;
      next = current == 8'h20 ? 8'h04 : 8'h20;

      // act at the start of a new frame, which every region begins together
      s = strobes;
      while (strobes == s) begin
        @(negedge clk_core);
      end
      while (!all_started(s)) begin
        @(negedge clk_core);
      end
      if (strobe_source[s] < 0 || strobe_source[s] + 2 >= file_frames) begin
        fail("test timing: no file frame for the pclk reset");
      end
      // the core takes the values within 2 pclk cycles of the write, so a
      // later pclk reset cannot keep the old mask
      frame = strobe_source[s];
      frame_mask_a[frame + 1] = i >= 4 ? next : current;
      frame_mask_b[frame + 1] = next;
      for (int g = frame + 2; g < MAX_FRAMES; g++) begin
        frame_mask_a[g] = next;
        frame_mask_b[g] = next;
      end
      apb_write(ADDRESS_MASK, {24'd0, next});
      #(i * APB_HALF);
      apb_reset(4);
      first_access_after_reset(value);
      if (value != 32'd0) begin
        fail("CTRL not at its reset value after a pclk reset");
      end
      apb_read(ADDRESS_MASK, value);
      if (value != 32'd0) begin
        fail("REGION_MASK not at its reset value after a pclk reset");
      end
      apb_read(ADDRESS_STATUS, value);
      if (!value[0]) begin
        fail("STATUS.RUNNING low after a pclk reset");
      end
      if (!none_ended(s)) begin
        fail("test timing: a region ended its frame during the pclk reset");
      end

      // restore the registers between this frame's ends and the next frame's
      while (!all_ended(s)) begin
        @(negedge clk_core);
      end
      // the mask goes first: ENABLE 0 meanwhile is harmless, as no strobe finds every port idle
      apb_write(ADDRESS_MASK, {24'd0, next});
      wait_control_idle();
      if (!none_ended(s + 1)) begin
        fail("test timing: a region ended the next frame during the restore");
      end
      apb_write(ADDRESS_CTRL, 32'd1);
      apb_write(ADDRESS_TAG, 32'd7);
      current = next;
      bench_mask = current;
    end

    // counters over frames with a known mask, from snapshot to snapshot
    auto_file = 1'b0;
    while (!all_done()) begin
      @(negedge clk_core);
    end
    wait_checked(e, next_file_frame - epoch_base[e]);
    wait_link_quiet();
    apb_write(ADDRESS_SNAPSHOT, 32'd1);
    wait_snapshot_idle();
    for (int k = 0; k < REGIONS; k++) begin
      for (int j = 0; j < 4; j++) begin
        apb_read(ADDRESS_REGIONS + 12'(32 * k + 4 * j), base_values[k][j]);
      end
      base_hits[k] = count_hits[k];
      base_discards[k] = count_discards[k];
      base_stalls[k] = count_stalls[k];
      base_patterns[k] = patterns_by_region[k];
    end
    apb_read(ADDRESS_LINK_FRAMES, base_link[0]);
    apb_read(ADDRESS_LINK_RECORDS, base_link[1]);
    apb_read(ADDRESS_LINK_JOINS, base_link[2]);
    base_frames = link_committed_frames;
    base_records = link_committed_records;
    base_joins = link_committed_joins;

    first = next_file_frame;
    last_file_frame = first + 3;
    auto_file = 1'b1;
    while (next_file_frame <= last_file_frame) begin
      @(negedge clk_core);
    end
    wait_checked(e, last_file_frame + 1 - epoch_base[e]);
    while (!all_done()) begin
      @(negedge clk_core);
    end
    wait_link_quiet();
    apb_write(ADDRESS_SNAPSHOT, 32'd1);
    wait_snapshot_idle();
    for (int k = 0; k < REGIONS; k++) begin
      int change [4];
      int discards;
      for (int j = 0; j < 4; j++) begin
        apb_read(ADDRESS_REGIONS + 12'(32 * k + 4 * j), value);
        change[j] = int'(value - base_values[k][j]);
      end
      discards = count_discards[k] - base_discards[k];
      if (change[0] != count_hits[k] - base_hits[k] || change[1] != patterns_by_region[k] - base_patterns[k]
          || change[2] != count_stalls[k] - base_stalls[k]
          || change[3] != discards) begin
        fail($sformatf("region %0d counters moved by %0d %0d %0d %0d, expected %0d %0d %0d %0d", k, change[0],
                       change[1], change[2], change[3], count_hits[k] - base_hits[k],
                       patterns_by_region[k] - base_patterns[k], count_stalls[k] - base_stalls[k], discards));
      end
    end
    apb_read(ADDRESS_LINK_FRAMES, value);
    if (int'(value - base_link[0]) != link_committed_frames - base_frames) begin
      fail("LINK_FRAMES moved by the wrong count");
    end
    apb_read(ADDRESS_LINK_RECORDS, value);
    if (int'(value - base_link[1]) != link_committed_records - base_records) begin
      fail("LINK_RECORDS moved by the wrong count");
    end
    apb_read(ADDRESS_LINK_JOINS, value);
    if (int'(value - base_link[2]) != link_committed_joins - base_joins) begin
      fail("LINK_JOINS moved by the wrong count");
    end
    apb_read(ADDRESS_LINK_RECORDS, base_link[1]);
    wait_core(200);
    apb_read(ADDRESS_LINK_RECORDS, value);
    if (value != base_link[1]) begin
      fail("a snapshot register changed between snapshots");
    end

    // snapshots under traffic in the case's last ten frames, which offer a
    // hit in every cycle, the last three kept for the restarts
    if (next_file_frame + 10 > file_frames) begin
      fail("test timing: too few frames left for the snapshots under traffic");
    end
    last_file_frame = file_frames - 4;
    auto_file = 1'b1;
    while (next_file_frame <= file_frames - 10) begin
      @(negedge clk_core);
    end
    snapshot_instants();
    auto_file = 1'b0;
    while (!all_done()) begin
      @(negedge clk_core);
    end
    wait_checked(e, next_file_frame - epoch_base[e]);
    wait_link_quiet();

    // counters in and after a long reset of each fast domain
    counters_in_core_reset();
    last_file_frame = file_frames - 3;
    restart(e);
    drain_and_check_counters(e);
    counters_in_link_reset();

    // stopped clocks
    stopped_clock(1'b0);
    stopped_clock(1'b1);

    // a reset that enters in each cycle of a counter read, link first under traffic
    last_file_frame = file_frames - 1;
    auto_file = 1'b1;
    link_reset_sweep();
    drain_and_check_counters(e);
    core_reset_sweep(e);
  endtask

  function automatic bit all_started(input int s);
    for (int k = 0; k < REGIONS; k++) begin
      if (frames_started[k] < s + 1 || (frames_started[k] == s + 1 && accepted_in_frame[k] == 0)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit none_ended(input int s);
    for (int k = 0; k < REGIONS; k++) begin
      if (end_accept[k][s] >= 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit all_ended(input int s);
    for (int k = 0; k < REGIONS; k++) begin
      if (end_accept[k][s] < 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // inputs toggle at random with every reset released
  task automatic random_start();
    strip_random = 1'b1;
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    presetn = 1'b1;
    repeat (150) begin
      @(negedge clk_core);
      psel = random_next() % 2 == 0;
      penable = random_next() % 2 == 0;
      pwrite = random_next() % 2 == 0;
      paddr = 12'(random_next());
      pwdata = random_next();
    end
    strip_random = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  // in test mode the reset pin acts directly and the core's clock passes its
  // controller only for a capture, so a core that leaves reset there without
  // one must keep every register, ready included, as the reset left it.
  task automatic test_mode_reset();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    note_core_reset();
    wait_core(16);
    @(negedge scan_clk);
    test_mode = 1'b1;
    wait_core(4);
    @(negedge scan_clk);
    rst_core_n = 1'b1;
    strip_reset_notice();
    repeat (12) begin
      @(negedge clk_core);
      for (int k = 0; k < REGIONS; k++) begin
        if (region_ready[k]) begin
          fail($sformatf("region %0d ready after a core reset in test mode without a capture", k));
        end
      end
    end

    // back to func mode through a reset of the usual length
    @(negedge scan_clk);
    rst_core_n = 1'b0;
    @(negedge scan_clk);
    test_mode = 1'b0;
    wait_core(16);
    rst_core_n = 1'b1;
    strip_reset_notice();
  endtask

  // each reset alone in mid-traffic, and at its minimum length
  task automatic run_resets();
    int e;
    int order [7];
    int first_tag;
    logic [31:0] value;
    deadline_ns = 900000;
    load_case("resets");
    strobe_spacing = 300;
    random_start();

    // power-up: all three together for the longest minimum length
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    presetn = 1'b0;
    snapshot_open = 1'b0;
    note_core_reset();
    #(4 * 2.0 * APB_HALF);
    reader_listen = 1'b1;
    restart_floor = reset_epoch.size() - 1;
    for (int i = 0; i < 3; i++) begin
      int which;
      which = random_below(3);
      #(random_below(40));
      if (which == 0) rst_core_n = 1'b1;
      if (which == 1) rst_link_n = 1'b1;
      if (which == 2) presetn = 1'b1;
    end
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    presetn = 1'b1;
    strip_reset_notice();
    while (apb_in_reset) begin
      @(negedge pclk);
    end
    first_tag = random_below(16);
    configure(8'd0, 4'(first_tag), 1'b1);
    last_file_frame = file_frames - 1;
    start_epoch(first_tag, 0, e);
    wait_checked(e, 2);

    for (int i = 0; i < 7; i++) begin
      order[i] = i;
    end
    for (int i = 6; i > 0; i--) begin
      int j;
      int swap;
      j = random_below(i + 1);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end

    foreach (order[step]) begin
      $display("resets: step %0d at %t", order[step], $realtime);
      case (order[step])
        0: begin
          // core reset alone, entering reset at the edge after regions 0 and 6
          // accept a hit, so their counters' event registers are caught full
          forever begin
            @(negedge clk_core);
            #1;
            if (offer[0] && region_ready[0] && !offer_word[0][31] && offer[6] && region_ready[6] && !offer_word[6][31]) begin
              break;
            end
          end
          // a region counter read in the reset, and one as the first access after it
          fork
            core_reset(16, 1'b0);
            begin
              while (!core_in_reset) begin
                @(negedge clk_core);
              end
              expect_read(ADDRESS_REGIONS + 12'h0C0, 32'd0, "region counter in a core reset");
            end
          join
          expect_read(ADDRESS_REGIONS + 12'h004, 32'd0, "first access after a core reset");
          while (core_in_reset) begin
            @(negedge clk_core);
          end
          repeat (3) @(negedge clk_core);
          if (!region_ready[0]) begin
            fail("region 0 not ready three cycles after the core reset ended");
          end
          restart(e);
        end
        1: begin
          // link reset alone in mid-frame; the framer sends again at once
          while (!link_valid) begin
            @(negedge clk_link);
          end
          repeat (random_below(20)) @(negedge clk_link);
          fork
            link_reset(16, random_below(2) == 1);
            begin
              while (!link_in_reset) begin
                @(negedge clk_link);
              end
              expect_read(ADDRESS_LINK_RECORDS, 32'd0, "link counter in a link reset");
            end
          join
          expect_read(ADDRESS_LINK_FRAMES, 32'd0, "first access after a link reset");
          while (link_in_reset) begin
            @(negedge clk_link);
          end
          wait_checked(e, epoch_next[e] + 2);
        end
        2: begin
          // pclk reset alone; the first access starts as presetn rises
          apb_reset(4);
          first_access_after_reset(value);
          if (value != 32'd0) begin
            fail("CTRL not at its reset value after a pclk reset");
          end
          apb_read(ADDRESS_STATUS, value);
          if (!value[0]) begin
            fail("the block stopped at a pclk reset");
          end
          apb_write(ADDRESS_CTRL, 32'd1);
          wait_control_idle();
          wait_checked(e, epoch_next[e] + 2);
        end
        3: begin
          joint_reset(1'b0, random_below(2) == 1);
          restart(e);
        end
        4: begin
          joint_reset(1'b1, random_below(2) == 1);
          restart(e);
        end
        5: begin
          // core reset in each cycle of a control and a snapshot handshake
          for (int i = 0; i < 8; i++) begin
            int tag;
            tag = next_tag(e);
            apb_write(ADDRESS_TAG, 32'(tag));
            apb_write(ADDRESS_SNAPSHOT, 32'd1);
            wait_core(i);
            #(random_below(12));
            core_reset(16, random_below(2) == 1);
            wait_snapshot_idle();
            wait_control_idle();
            start_epoch(tag, next_file_frame, e);
            wait_checked(e, 1);
          end
        end
        6: begin
          // link reset in each cycle of a snapshot handshake, pclk reset in one
          for (int i = 0; i < 8; i++) begin
            apb_write(ADDRESS_SNAPSHOT, 32'd1);
            repeat (i) @(negedge clk_link);
            link_reset(16, random_below(2) == 1);
            wait_snapshot_idle();
          end
          for (int i = 0; i < 4; i++) begin
            apb_write(ADDRESS_SNAPSHOT, 32'd1);
            #(i * APB_HALF);
            apb_reset(4);
            while (apb_in_reset) begin
              @(negedge pclk);
            end
            wait_snapshot_idle();
          end
          apb_write(ADDRESS_SNAPSHOT, 32'd1);
          wait_snapshot_idle();
          apb_write(ADDRESS_CTRL, 32'd1);
          wait_control_idle();
          wait_checked(e, epoch_next[e] + 1);
        end
        default: begin
        end
      endcase
    end
    wait_checked(e, epoch_next[e] + 2);
    drain_and_check_counters(e);
    test_mode_reset();
  endtask


  // the cycle in which the last port ended the last strobed frame
  function automatic int last_frame_end();
    int last;
    last = 0;
    for (int k = 0; k < REGIONS; k++) begin
      if (end_accept[k][strobes - 1] > last) begin
        last = end_accept[k][strobes - 1];
      end
    end
    return last;
  endfunction

  task automatic strobe_in_cycle(input int source, input int cycle);
    if (cycle <= core_cycle + 1) begin
      fail($sformatf("test timing: strobe planned for cycle %0d in cycle %0d", cycle, core_cycle));
    end
    planned_source = source;
    planned_cycle = cycle;
    while (planned_cycle >= 0) begin
      @(negedge clk_core);
    end
  endtask

  task automatic strobe_after_end(input int source, input int cycles);
    if (all_done() && core_cycle >= last_frame_end() + cycles) begin
      fail($sformatf("test timing: strobe planned %0d cycles after the last frame end in cycle %0d", cycles,
                     core_cycle));
    end
    planned_source = source;
    planned_after_end = cycles;
    while (planned_after_end >= 0) begin
      @(negedge clk_core);
    end
  endtask

  // Every port ends the last strobed frame by cycle e. Strobe S1 comes in
  // cycle e + 33 - gap, the strip leaves valid low for gap cycles and offers
  // the first transfer of S1 in the cycle of strobe S2. By then each port has
  // been low for 34 cycles since its frame end, but it owes S1, and S1 lies
  // within the 33 cycles before S2, so neither strobe finds a port idle.
  task automatic owed_strobes(input int first_source, input int second_source, input int gap);
    int first;
    if (first_source < 0) begin
      junk_first_gap = gap;
    end
    strobe_after_end(first_source, IDLE_WINDOW - gap);
    first = strobes - 1;
    strobe_in_cycle(second_source, strobe_cycle[first] + gap + 1);
    junk_first_gap = -1;
    wait_core(2);
    for (int k = 0; k < REGIONS; k++) begin
      if (first_offer[k][first] != strobe_cycle[first + 1]) begin
        fail($sformatf("test timing: region %0d offered the owed frame in cycle %0d, strobe S2 came in cycle %0d", k,
                       first_offer[k][first], strobe_cycle[first + 1]));
      end
    end
    if (strobe_idle[first] || strobe_idle[first + 1] || strobe_low[first + 1] <= IDLE_CYCLES) begin
      fail($sformatf("test timing: strobes of an owed frame after a gap of %0d, ports low for %0d cycles at S2", gap,
                     strobe_low[first + 1]));
    end
  endtask

  // Start and stop at strobes that come while every port owes a frame. For
  // each gap the block is stopped with ENABLE set at S1 and S2, starts at a
  // later idle strobe, and is then running with ENABLE cleared at the next S1
  // and S2 and stops at a later idle strobe. The block is stopped before and
  // after.
  task automatic owed_frame_sweep();
    int gaps [7];
    int e;
    int tag;
    int frame;
    logic [31:0] status;
    deadline_ns = $realtime + 200000;
    gaps = '{4, 8, 16, 24, 30, 31, 32};
    load_case("idle");
    tag = 12;
    configure(8'd0, 4'(tag), 1'b0);
    for (int k = 0; k < REGIONS; k++) begin
      junk_length[k] = 3;
    end
    request_strobe(-1);
    frame = 0;
    foreach (gaps[i]) begin
      int settled;
      fork
        begin
          apb_write(ADDRESS_CTRL, 32'd1);
          wait_control_idle();
          settled = core_cycle;
        end
        owed_strobes(-1, -1, gaps[i]);
      join
      if (settled >= strobe_cycle[strobes - 1]) begin
        fail("test timing: ENABLE reached the core after strobe S2");
      end
      wait_core(24);
      apb_read(ADDRESS_STATUS, status);
      if (status[0]) begin
        fail($sformatf("started at strobe S2 while every port owed S1, first gap %0d cycles", gaps[i]));
      end
      last_file_frame = frame;
      start_epoch(tag, frame, e);

      fork
        begin
          tag = (tag + 3) % 16;
          apb_write(ADDRESS_CTRL, 32'd0);
          wait_control_idle();
          settled = core_cycle;
          apb_write(ADDRESS_TAG, 32'(tag));
          wait_control_idle();
        end
        owed_strobes(frame + 1, frame + 2, gaps[i]);
      join
      if (settled >= strobe_cycle[strobes - 1]) begin
        fail("test timing: ENABLE reached the core after strobe S2");
      end
      wait_core(24);
      apb_read(ADDRESS_STATUS, status);
      if (!status[0]) begin
        fail($sformatf("stopped at strobe S2 while every port owed S1, first gap %0d cycles", gaps[i]));
      end
      next_file_frame = frame + 3;
      stop_epoch(e);
      frame += 3;
    end
    wait_checked(e, 3);
    while (!all_done()) begin
      @(negedge clk_core);
    end
    for (int k = 0; k < REGIONS; k++) begin
      junk_length[k] = -1;
    end
    wait_link_quiet();
    check_counters();
  endtask

  task automatic stop_block(input int e);
    apb_write(ADDRESS_CTRL, 32'd0);
    wait_control_idle();
    stop_epoch(e);
  endtask

  // the cycles for which each port held its stop frame's first transfer
  function automatic string stop_waits(input int stop, output int shortest);
    string line;
    line = "";
    shortest = -1;
    for (int k = 0; k < REGIONS; k++) begin
      int waited;
      waited = first_accept[k][stop] - 1 - first_offer[k][stop];
      line = {line, $sformatf(" %0d", waited)};
      if (shortest < 0 || waited < shortest) begin
        shortest = waited;
      end
    end
    return line;
  endfunction

  // A restart while every builder still holds the last hit and frame end of
  // the last run in its skid buffer. Frames 0 to 7 hold more records than
  // the link carries meanwhile, so the builders wait on the packer when the
  // ports take frame 8. The block is stopped before and after.
  task automatic restart_with_full_skid();
    int e;
    int first;
    int stop;
    int shortest;
    string line;
    deadline_ns = $realtime + 200000;
    load_case("skid");
    configure(8'd0, 4'd3, 1'b1);
    strobe_spacing = 50;
    last_file_frame = 8;
    start_epoch(3, 0, e);
    first = epoch_strobe[e];
    apb_write(ADDRESS_TAG, 32'd12);
    apb_write(ADDRESS_CTRL, 32'd0);
    wait_control_idle();

    while (!all_ended(first + 8)) begin
      @(negedge clk_core);
    end
    for (int n = first + 1; n <= first + 8; n++) begin
      if (strobe_idle[n]) begin
        fail($sformatf("test timing: strobe %0d found every port idle", n));
      end
    end
    for (int k = 0; k < REGIONS; k++) begin
      junk_length[k] = 0;
    end
    stop_epoch(e);
    stop = strobes - 1;
    apb_write(ADDRESS_CTRL, 32'd1);
    wait_control_idle();
    last_file_frame = file_frames - 1;
    start_epoch(12, 9, e);
    wait_checked(e, file_frames - 9);

    // Each port held its stop frame until its skid buffer had room. Had it
    // taken it at once, the start would have come about 40 cycles after it.
    line = stop_waits(stop, shortest);
    $display("%s: at the restart with a full skid buffer each port held its stop frame for%s cycles", test_name, line);
    if (shortest < 2 * IDLE_WINDOW) begin
      fail("test timing: a skid buffer had room soon after the stop");
    end
    strobe_spacing = 2;
    drain_and_check_counters(e);
    stop_block(e);
  endtask

  // A restart while frame 0 is not retired and every region has begun frame
  // 7. Frame 0 has about 7,000 records, and seven empty frames follow. The
  // block is stopped before and after.
  task automatic restart_at_lead_limit();
    int e;
    int key;
    int first;
    int stop;
    int seen;
    int index;
    int shortest;
    string line;
    deadline_ns = $realtime + 600000;
    load_case("lead");
    configure(8'd0, 4'd8, 1'b1);
    strobe_together = 1'b1;
    strobe_spacing = 3;
    last_file_frame = 7;
    start_epoch(8, 0, e);
    first = epoch_strobe[e];
    key = frame_key(epoch_generation[e], epoch_serial[e]);
    apb_write(ADDRESS_TAG, 32'd0);
    apb_write(ADDRESS_CTRL, 32'd0);
    wait_control_idle();

    while (!all_ended(first + 7)) begin
      @(negedge clk_core);
    end
    for (int k = 0; k < REGIONS; k++) begin
      junk_length[k] = 0;
    end
    stop_epoch(e);
    stop = strobes - 1;
    seen = records_seen;
    apb_write(ADDRESS_CTRL, 32'd1);
    wait_control_idle();
    strobe_together = 1'b0;
    strobe_spacing = 2;
    last_file_frame = file_frames - 1;
    start_epoch(0, 8, e);
    wait_checked(e, file_frames - 8);

    // frame 0 could not have retired by the stop
    index = retired_index[key];
    line = stop_waits(stop, shortest);
    $display("%s: at the restart at the lead limit the large frame's end-of-frame record is link record %0d, %0d had been sent at the stop, and each port held its stop frame for%s cycles",
             test_name, index, seen, line);
    if (index < seen + BUFFER_RECORDS + 2) begin
      fail("test timing: the large frame may have retired before the stop");
    end
    if (lead_waits == 0) begin
      fail("the lead limit was never checked against an end-of-frame record still to come");
    end
    for (int k = 0; k < REGIONS; k++) begin
      junk_length[k] = -1;
    end
    drain_and_check_counters(e);
    stop_block(e);
  endtask

  // vertical runs with a transfer offered in every cycle, from a stopped block
  task automatic boundary_column_runs();
    int e;
    int first;
    int stalls;
    string line;
    deadline_ns = $realtime + 200000;
    load_case("columns");
    configure(8'd0, 4'd11, 1'b1);
    strobe_spacing = 400;
    last_file_frame = file_frames - 1;
    start_epoch(11, 0, e);
    first = epoch_strobe[e];
    wait_checked(e, file_frames);
    stalls = 0;
    line = {test_name, ": stall cycles of the column runs by frame and region:"};
    for (int f = 0; f < file_frames; f++) begin
      line = {line, " "};
      for (int k = 0; k < REGIONS; k++) begin
        line = {line, $sformatf("%0s%0d", k == 0 ? "" : ",", frame_stalls[k][first + f])};
        stalls += frame_stalls[k][first + f];
      end
    end
    $display("%s", line);
    if (stalls != 0) begin
      fail($sformatf("%0d stall cycles while the port was offered a transfer in every cycle", stalls));
    end
    strobe_spacing = 2;
    drain_and_check_counters(e);
  endtask


  // every variable of the bench is set here, because gate-level runs fill
  // uninitialised ones at random
  function automatic void bench_clear();
    core_cycle = 0;
    strobes = 0;
    auto_file = 1'b0;
    auto_junk = 1'b0;
    strip_random = 1'b0;
    strobe_together = 1'b0;
    next_file_frame = 0;
    close_events = 0;
    snapshot_open = 1'b0;
    link_cycle = 0;
    for (int j = 0; j < 3; j++) begin
      link_sent[j] = 0;
      for (int i = 0; i < HISTORY; i++) begin
        link_history[j][i] = 0;
      end
    end
    core_reset_cycles = 0;
    reset_seen = 1'b1;
    link_reset_cycles = 0;
    apb_reset_cycles = 0;
    epoch_count = 0;
    epoch_head = 0;
    first_of_frame = 1'b1;
    dedup_armed = 1'b0;
    dedup_record = 64'd0;
    pending.delete();
    pending_cycle.delete();
    staged.delete();
    staged_cycle.delete();
    staged_index.delete();
    records_seen = 0;
    retired_index.delete();
    lead_key.delete();
    lead_bound.delete();
    lead_text.delete();
    lead_waits = 0;
    planned_cycle = -1;
    planned_after_end = -1;
    planned_source = -1;
    junk_first_gap = -1;
    frames_checked = 0;
    records_received = 0;
    orphans = 0;
    reset_epoch.delete();
    restarts_seen = 0;
    restart_floor = 0;
    reader_listen = 1'b0;
    link_committed_frames = 0;
    link_committed_records = 0;
    link_committed_joins = 0;
    for (int k = 0; k < REGIONS; k++) begin
      frames_started[k] = 0;
      in_frame[k] = 1'b0;
      frame_source[k] = -1;
      word_pointer[k] = 0;
      has_pending[k] = 1'b0;
      pending_word[k] = 32'd0;
      junk_left[k] = 0;
      junk_column[k] = 0;
      gap_left[k] = 0;
      offer[k] = 1'b0;
      offer_word[k] = 32'd0;
      ready_seen[k] = 1'b0;
      accepted_since_reset[k] = 1'b0;
      last_was_end[k] = 1'b0;
      low_cycles[k] = 0;
      owed_low[k] = 0;
      accepted_in_frame[k] = 0;
      count_hits[k] = 0;
      count_discards[k] = 0;
      count_stalls[k] = 0;
      stall_length[k] = 0;
      running_begun[k] = 0;
      running_ended[k] = 0;
      patterns_by_region[k] = 0;
      for (int j = 0; j < 3; j++) begin
        for (int i = 0; i < HISTORY; i++) begin
          core_history[k][j][i] = 0;
        end
      end
      for (int f = 0; f < 2; f++) begin
        stitch_count[f][k] = 0;
        stitch_first[f][k] = -1;
        stitch_last[f][k] = 0;
      end
      column_last_accept[k] = -1;
      junk_length[k] = -1;
      region_valid[k] = 1'b0;
      region_frame_end[k] = 1'b0;
      region_row[k] = 9'd0;
      region_column[k] = 6'd0;
      for (int n = 0; n < MAX_STROBES; n++) begin
        first_offer[k][n] = -1;
        first_accept[k][n] = -1;
        end_accept[k][n] = -1;
        hit_stalls[k][n] = 0;
        frame_stalls[k][n] = 0;
        long_stall_at[k][n] = -1;
        long_stall[k][n] = 0;
      end
    end
    for (int n = 0; n < MAX_STROBES; n++) begin
      strobe_source[n] = -1;
      strobe_cycle[n] = 0;
      strobe_dead[n] = 1'b0;
      strobe_idle[n] = 1'b0;
      strobe_low[n] = 0;
      strobe_mask[n] = 8'd0;
    end
    for (int n = 0; n < MAX_FRAMES; n++) begin
      frame_clusters[n] = 0;
      frame_patterns[n] = 0;
      frame_links[n] = 0;
      frame_arrival[n] = 0;
      frame_extra[n] = 0;
      frame_mask_free[n] = 1'b0;
      frame_mask_a[n] = 8'd0;
      frame_mask_b[n] = 8'd0;
    end
    for (int e = 0; e < MAX_EPOCHS; e++) begin
      epoch_tag[e] = 0;
      epoch_base[e] = 0;
      epoch_strobe[e] = 0;
      epoch_frames[e] = 0;
      epoch_next[e] = 0;
      epoch_dead[e] = 1'b0;
      epoch_generation[e] = 0;
      epoch_serial[e] = 0;
    end
  endfunction

  initial begin
    int unsigned seed;
    bench_clear();
    failed = 1'b0;
    trace = $test$plusargs("trace");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end

    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'd0;
    pwdata = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    capture_domain = 1'b0;
    scan_in = 8'd0;
    frame_strobe = 1'b0;
    strobe_request = -2;
    strobe_spacing = 2;
    last_file_frame = -1;
    bench_mask = 8'd0;
    close_word = 32'hFFFF_FFFF;

    case (test_name)
      "workload": run_workload();
      "dense": run_dense();
      "shapes": run_shapes();
      "start": run_start();
      "frames": run_frames();
      "slow": run_slow();
      "full": run_full();
      "fifo_reset": run_fifo_reset();
      "apb": run_apb();
      "resets": run_resets();
      "table": run_table();
      default: fail("unknown test");
    endcase
    finish_run();
  end

endmodule
