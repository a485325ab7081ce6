`timescale 1ns/1ps

module apb_regs_tb;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] REGION_MASK = 12'h004;
  localparam logic [11:0] FRAME_TAG = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] SNAPSHOT = 12'h010;

  logic        pclk = 1'b0;
  logic        clk_core = 1'b0;
  logic        clk_link = 1'b0;
  logic        presetn_pin = 1'b0;
  logic        core_reset_pin = 1'b0;
  logic        link_reset_pin = 1'b0;
  logic        presetn;
  logic        presetn_synced;
  bit          direct_reset = 1'b0;
  logic        core_rst_n;
  logic        link_rst_n;

  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        running = 1'b0;
  logic [7:0]  count_hit = '0;
  logic [7:0]  count_cluster = '0;
  logic [7:0]  count_stall = '0;
  logic [7:0]  count_discard = '0;
  logic [7:0]  count_split = '0;
  logic        count_frame = 1'b0;
  logic        count_record = 1'b0;
  logic        count_join = 1'b0;
  logic        enable;
  logic [7:0]  region_mask;
  logic [3:0]  frame_tag;

  logic        control_request;
  logic        transfer_enable;
  logic [7:0]  transfer_mask;
  logic [3:0]  transfer_tag;
  logic        control_acknowledge;
  logic        control_wanted;
  logic        snapshot_request;
  logic        core_acknowledge;
  logic        link_acknowledge;
  logic        core_snapshot;
  logic [7:0]  split_seen;
  logic [5:0]  counter_address;
  logic        region_select;
  logic        link_select;
  logic [8:0][31:0] region_read;
  logic [31:0] link_read_data;

  real         core_half = 6.035;
  real         link_half = 4.965;
  int          failures = 0;
  int          checks = 0;
  bit          core_stop = 1'b0;
  bit          link_stop = 1'b0;

  // a stopped clock stays low after a whole low phase
  always #25 pclk = ~pclk;

  always begin
    #(core_half) clk_core = 1'b1;
    #(core_half) clk_core = 1'b0;
    wait (!core_stop);
  end

  always begin
    #(link_half) clk_link = 1'b1;
    #(link_half) clk_link = 1'b0;
    wait (!link_stop);
  end

  hcl_reset_sync u_apb_reset (.clk(pclk), .reset_pin_n(presetn_pin), .test_mode(1'b0), .reset_n(presetn_synced));

  // a reset that bypasses the synchronizer, as in test mode, can cut a
  // request at any point of a cycle
  assign presetn = direct_reset ? presetn_pin : presetn_synced;
  hcl_reset_sync u_core_reset (.clk(clk_core), .reset_pin_n(core_reset_pin), .test_mode(1'b0), .reset_n(core_rst_n));
  hcl_reset_sync u_link_reset (.clk(clk_link), .reset_pin_n(link_reset_pin), .test_mode(1'b0), .reset_n(link_rst_n));

  hcl_apb_regs dut (
    .pclk                (pclk),
    .presetn             (presetn),
    .paddr               (paddr),
    .psel                (psel),
    .penable             (penable),
    .pwrite              (pwrite),
    .pwdata              (pwdata),
    .prdata              (prdata),
    .pready              (pready),
    .pslverr             (pslverr),
    .control_request     (control_request),
    .control_enable      (transfer_enable),
    .control_mask        (transfer_mask),
    .control_tag         (transfer_tag),
    .control_acknowledge (control_acknowledge),
    .control_wanted      (control_wanted),
    .snapshot_request    (snapshot_request),
    .core_acknowledge    (core_acknowledge),
    .link_acknowledge    (link_acknowledge),
    .running             (running),
    .split_seen          (split_seen),
    .counter_address     (counter_address),
    .region_select       (region_select),
    .link_select         (link_select),
    .region_read_data    (region_read[0]),
    .link_read_data      (link_read_data)
  );

  hcl_core_control u_core_control (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .request              (control_request),
    .request_enable       (transfer_enable),
    .request_mask         (transfer_mask),
    .request_tag          (transfer_tag),
    .acknowledge          (control_acknowledge),
    .wanted               (control_wanted),
    .enable               (enable),
    .region_mask          (region_mask),
    .frame_tag            (frame_tag),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (core_acknowledge),
    .snapshot             (core_snapshot)
  );

  assign region_read[8] = '0;

  for (genvar k = 0; k < 8; k++) begin : g_region
    hcl_region_counters #(
      .REGION (k)
    ) u_counters (
      .clk             (clk_core),
      .rst_n           (core_rst_n),
      .count_hit       (count_hit[k]),
      .count_cluster   (count_cluster[k]),
      .count_stall     (count_stall[k]),
      .count_discard   (count_discard[k]),
      .count_split     (count_split[k]),
      .snapshot        (core_snapshot),
      .split_seen      (split_seen[k]),
      .counter_address (counter_address),
      .region_select   (region_select),
      .read_in         (region_read[k+1]),
      .read_out        (region_read[k])
    );
  end

  hcl_link_counters u_link_counters (
    .clk                  (clk_link),
    .rst_n                (link_rst_n),
    .count_frame          (count_frame),
    .count_record         (count_record),
    .count_join           (count_join),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (link_acknowledge),
    .counter_address      (counter_address[1:0]),
    .link_select          (link_select),
    .read_data            (link_read_data)
  );

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // apb master
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error, output int waits);
    @(posedge pclk);
    #1;
    access_now(write, address, data, read_data, error, waits);
  endtask

  // setup phase in the pclk cycle under way
  task automatic access_now(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output int waits);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1)
        break;
      check(pready === 1'b0, "pready unknown");
      waits++;
      if (waits > 2000) begin
        check(0, $sformatf("access to %h never completes", address));
        break;
      end
    end
    read_data = prdata;
    error = pslverr;
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] unused;
    logic error;
    int waits;
    access(1'b1, address, data, unused, error, waits);
    check(error === expect_error, $sformatf("write %h: pslverr %b", address, error));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    int waits;
    access(1'b0, address, '0, value, error, waits);
    check(error === 1'b0, $sformatf("read %h: pslverr %b", address, error));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read(address, value);
    check(value === expected, $sformatf("read %h: %h, expected %h", address, value, expected));
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_idle();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      read(STATUS, value);
      polls++;
    end while ((value[1] || value[2]) && polls < 200);
    check(polls < 200, "handshakes never go idle");
  endtask

  task automatic wait_snapshot_idle();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      read(STATUS, value);
      polls++;
    end while (value[2] && polls < 200);
    check(polls < 200, "snapshot never goes idle");
  endtask

  // control values seen by the core must be one that the bench allows
  bit          monitor_on = 1'b0;
  logic [12:0] allowed [3];
  logic [12:0] core_value;
  logic [12:0] last_core_value = '0;

  assign core_value = {enable, region_mask, frame_tag};

  always @(negedge clk_core) begin
    if (monitor_on && core_rst_n === 1'b1 && core_value !== last_core_value) begin
      check(core_value === allowed[0] || core_value === allowed[1] || core_value === allowed[2],
            $sformatf("core took control value %h, allowed %h, %h or %h", core_value, allowed[0], allowed[1], allowed[2]));
    end
    if (core_rst_n === 1'b0)
      check(core_value === '0, "core control values not cleared in reset");
    last_core_value <= core_value;
  end

  task automatic allow(input logic [12:0] first, input logic [12:0] second, input logic [12:0] third);
    allowed[0] = first;
    allowed[1] = second;
    allowed[2] = third;
    monitor_on = 1'b1;
  endtask

  function automatic logic [12:0] apb_value();
    return {dut.ctrl_enable, dut.ctrl_mask, dut.ctrl_tag};
  endfunction

  // counter events and their expected counts
  bit          core_events_on = 1'b0;
  bit          link_events_on = 1'b0;
  int unsigned expected_core [8][5];
  int unsigned expected_link [3];
  bit [7:0]    expected_split_seen;

  task automatic clear_core_expected();
    for (int k = 0; k < 8; k++)
      for (int f = 0; f < 5; f++)
        expected_core[k][f] = 0;
    expected_split_seen = '0;
  endtask

  always @(negedge clk_core) begin
    if (core_events_on && core_rst_n === 1'b1) begin
      count_hit = 8'($urandom);
      count_cluster = 8'($urandom);
      count_stall = 8'($urandom);
      count_discard = 8'($urandom);
      count_split = 8'($urandom) & 8'($urandom);
      for (int k = 0; k < 8; k++) begin
        expected_core[k][0] += count_hit[k];
        expected_core[k][1] += count_cluster[k];
        expected_core[k][2] += count_stall[k];
        expected_core[k][3] += count_discard[k];
        if (expected_core[k][4] < 65535)
          expected_core[k][4] += count_split[k];
        if (count_split[k])
          expected_split_seen[k] = 1'b1;
      end
    end else begin
      count_hit = '0;
      count_cluster = '0;
      count_stall = '0;
      count_discard = '0;
      count_split = '0;
    end
  end

  always @(negedge clk_link) begin
    if (link_events_on && link_rst_n === 1'b1) begin
      count_frame = 1'($urandom);
      count_record = 1'($urandom);
      count_join = 1'($urandom);
      expected_link[0] += count_frame;
      expected_link[1] += count_record;
      expected_link[2] += count_join;
    end else begin
      count_frame = 1'b0;
      count_record = 1'b0;
      count_join = 1'b0;
    end
  end

  task automatic run_events(input int core_cycles);
    core_events_on = 1'b1;
    link_events_on = 1'b1;
    repeat (core_cycles) @(posedge clk_core);
    core_events_on = 1'b0;
    link_events_on = 1'b0;
    repeat (4) @(posedge clk_core);
    repeat (4) @(posedge clk_link);
  endtask

  task automatic check_counters();
    for (int k = 0; k < 8; k++) begin
      expect_read(12'h100 + 12'(32 * k), expected_core[k][0]);
      expect_read(12'h104 + 12'(32 * k), expected_core[k][1]);
      expect_read(12'h108 + 12'(32 * k), expected_core[k][2]);
      expect_read(12'h10C + 12'(32 * k), expected_core[k][3]);
      expect_read(12'h110 + 12'(32 * k), expected_core[k][4]);
    end
    expect_read(12'h200, expected_link[0]);
    expect_read(12'h204, expected_link[1]);
    expect_read(12'h208, expected_link[2]);
  endtask

  // pins held low for the minimum lengths of the clocking specification
  task automatic apb_reset();
    @(posedge pclk);
    #3;
    presetn_pin = 1'b0;
    pclk_cycles(4);
    #3;
    presetn_pin = 1'b1;
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk_core);
    #1;
    core_reset_pin = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #1;
    core_reset_pin = 1'b1;
  endtask

  task automatic link_reset(input int cycles);
    @(posedge clk_link);
    #1;
    link_reset_pin = 1'b0;
    repeat (cycles) @(posedge clk_link);
    #1;
    link_reset_pin = 1'b1;
  endtask

  task automatic set_control(input logic [12:0] value);
    write(CTRL, {31'd0, value[12]}, 1'b0);
    write(REGION_MASK, {24'd0, value[11:4]}, 1'b0);
    write(FRAME_TAG, {28'd0, value[3:0]}, 1'b0);
  endtask

  // one write, so one handshake, changing a single register
  task automatic write_one(input int which, input logic [12:0] value);
    case (which % 3)
      0: write(CTRL, {31'd0, value[12]}, 1'b0);
      1: write(REGION_MASK, {24'd0, value[11:4]}, 1'b0);
      default: write(FRAME_TAG, {28'd0, value[3:0]}, 1'b0);
    endcase
  endtask

  function automatic logic [12:0] changed(input int which, input logic [12:0] old_value);
    case (which % 3)
      0: return old_value ^ 13'h1000;
      1: return old_value ^ 13'h0FF0;
      default: return old_value ^ 13'h000F;
    endcase
  endfunction

  // a read that must complete in its first access cycle
  task automatic expect_at_once(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    logic error;
    int waits;
    access(1'b0, address, '0, value, error, waits);
    check(error === 1'b0 && waits == 0 && value === expected,
          $sformatf("%s: %h reads %h with pslverr %b after %0d wait states, expected %h", what, address, value,
                    error, waits, expected));
  endtask

  // a SNAPSHOT write, then a read whose setup phase begins offset pclk
  // cycles after the write's access phase
  task automatic snapshot_then_read(input int offset, input logic [11:0] address, output logic [31:0] value,
                                    output logic error, output int waits);
    logic [31:0] unused;
    int write_waits;
    access(1'b1, SNAPSHOT, '0, unused, error, write_waits);
    check(error === 1'b0 && write_waits == 0, "SNAPSHOT write outside a snapshot");
    repeat (offset) @(posedge pclk);
    if (offset > 0)
      #1;
    access_now(1'b0, address, '0, value, error, waits);
  endtask

  // SNAPSHOT_BUSY lasts 6 to 8 pclk cycles from the write's access phase
  function automatic bit busy_in_range(input int offset, input int waits);
    return waits > 0 ? offset + waits + 1 >= 6 && offset + waits + 1 <= 8 : offset + 1 >= 6;
  endfunction

  // A reset pin falls at a point of a counter read's setup phase, so that its
  // domain enters reset in any cycle of its clock around the prdata edge.
  // Every bit must read its old value or 0, with no wait.
  task automatic reset_during_read(input bit core, input real lead, input logic [11:0] address,
                                   input logic [31:0] old);
    logic [31:0] value;
    logic error;
    int waits;
    logic reset_at_setup;
    logic reset_at_load;
    @(posedge pclk);
    #1;
    fork
      begin
        @(posedge pclk);
        #1;
        access_now(1'b0, address, '0, value, error, waits);
      end
      begin
        #(99.0 - lead);
        if (core) begin
          core_reset_pin = 1'b0;
          #(16 * 2 * core_half);
          core_reset_pin = 1'b1;
        end else begin
          link_reset_pin = 1'b0;
          #(16 * 2 * link_half);
          link_reset_pin = 1'b1;
        end
      end
      begin
        @(posedge pclk);
        reset_at_setup = core ? !core_rst_n : !link_rst_n;
        @(posedge pclk);
        reset_at_load = core ? !core_rst_n : !link_rst_n;
      end
    join
    check(error === 1'b0 && waits == 0 && (value & ~old) === '0 && !(reset_at_setup && value !== 0)
          && !(!reset_at_load && value !== old),
          $sformatf("%s reset pin falling %0.1f ns before a read's prdata edge: %h read, %h held, pslverr %b, %0d waits",
                    core ? "core" : "link", lead, value, old, error, waits));
  endtask

  logic [31:0] value;
  logic        error;
  int          waits;
  logic [31:0] held_hits;
  logic [12:0] old_value;
  logic [12:0] new_value;
  logic [11:0] unlisted [11];

  initial begin
    clear_core_expected();
    expected_link = '{0, 0, 0};

    // power-up: every reset together for the longest minimum length
    #200;
    presetn_pin = 1'b1;
    core_reset_pin = 1'b1;
    link_reset_pin = 1'b1;
    check(pready === 1'b0, "pready high in reset");

    // an access in the first cycle after the apb reset ends
    expect_read(CTRL, 0);
    wait_idle();

    // reset values and decode
    expect_read(REGION_MASK, 0);
    expect_read(FRAME_TAG, 0);
    expect_read(STATUS, 0);
    for (int a = 12'h100; a < 12'h20C; a += 4)
      if (a >= 12'h200 || (a % 32) < 20)
        expect_read(12'(a), 0);
    unlisted = '{12'h014, 12'h0FC, 12'h114, 12'h118, 12'h1FC, 12'h20C, 12'h300, 12'hFFC, 12'h002, 12'h101, 12'h203};
    for (int i = 0; i < 11; i++) begin
      access(1'b0, unlisted[i], '0, value, error, waits);
      check(error === 1'b1 && value === 0 && waits == 0, $sformatf("read of unlisted %h", unlisted[i]));
      access(1'b1, unlisted[i], '1, value, error, waits);
      check(error === 1'b1, $sformatf("write of unlisted %h", unlisted[i]));
    end
    access(1'b0, SNAPSHOT, '0, value, error, waits);
    check(error === 1'b1 && value === 0, "read of SNAPSHOT");
    write(STATUS, '1, 1'b1);
    write(12'h100, '1, 1'b1);
    write(12'h208, '1, 1'b1);
    expect_read(STATUS, 0);
    expect_read(12'h100, 0);
    expect_read(CTRL, 0);

    // control handshake, with writes during the busy handshake
    allow('0, {1'b0, 8'hA5, 4'h0}, {1'b0, 8'hA5, 4'h9});
    write(REGION_MASK, 32'hFFFF_FFA5, 1'b0);
    access(1'b1, FRAME_TAG, 32'h0000_0019, value, error, waits);
    check(waits > 0, "write during a busy control handshake took no wait state");
    access(1'b0, STATUS, '0, value, error, waits);
    check(value[1] === 1'b1 && waits == 0, "CONTROL_BUSY not seen, or a status read waited");
    allow({1'b0, 8'hA5, 4'h0}, {1'b0, 8'hA5, 4'h9}, {1'b1, 8'hA5, 4'h9});
    access(1'b1, CTRL, 32'h0000_0003, value, error, waits);
    check(waits > 0, "second write during a busy control handshake took no wait state");
    expect_read(CTRL, 1);
    expect_read(REGION_MASK, 32'hA5);
    expect_read(FRAME_TAG, 32'h9);
    wait_idle();
    check(core_value === 13'h1A59, $sformatf("core control %h after handshakes", core_value));

    // running status
    running = 1'b1;
    pclk_cycles(4);
    expect_read(STATUS, 1);
    running = 1'b0;
    pclk_cycles(4);

    // counters and snapshots
    run_events(3000);
    expect_read(12'h100, 0);
    write(SNAPSHOT, 0, 1'b0);
    access(1'b0, 12'h1A4, '0, value, error, waits);
    check(waits > 0 && value === expected_core[5][1], $sformatf("counter read during a snapshot: %0d waits, %h", waits, value));
    access(1'b1, SNAPSHOT, '0, value, error, waits);
    check(waits == 0, "snapshot write when idle waited");
    access(1'b1, SNAPSHOT, '0, value, error, waits);
    check(waits > 0, "snapshot write during a busy snapshot took no wait state");
    wait_idle();
    check_counters();
    access(1'b0, STATUS, '0, value, error, waits);
    check(value[15:8] === expected_split_seen, $sformatf("SPLIT %h, expected %h", value[15:8], expected_split_seen));

    // live counters go on, snapshots stay until the next snapshot
    held_hits = expected_core[0][0];
    run_events(500);
    expect_read(12'h100, held_hits);
    write(SNAPSHOT, 0, 1'b0);
    wait_idle();
    check_counters();

    // apb reset in every cycle of a control handshake
    for (int delay = 0; delay < 15; delay++) begin
      monitor_on = 1'b0;
      old_value = 13'(13'h0A3 + delay * 13'h111) | 13'h010;
      set_control(old_value);
      wait_idle();
      check(core_value === old_value, "core control before the apb reset");
      new_value = changed(delay, old_value);
      allow(old_value, new_value, new_value);
      // the master is reset with the block, so its access ends there
      fork
        begin : control_writer
          write_one(delay, new_value);
        end
        begin
          pclk_cycles(2 + delay);
          disable control_writer;
          psel = 1'b0;
          penable = 1'b0;
          apb_reset();
        end
      join
      expect_read(CTRL, 0);
      pclk_cycles(20);
      check(core_value === old_value || core_value === new_value,
            $sformatf("apb reset %0d cycles into a handshake left core control %h", delay, core_value));
      expect_read(REGION_MASK, 0);
      expect_read(FRAME_TAG, 0);
      wait_idle();
    end

    // asynchronous apb reset at every point of a control handshake
    for (int step = 0; step < 60; step++) begin
      monitor_on = 1'b0;
      old_value = 13'(13'h0B7 + step * 13'h0D3) | 13'h040;
      set_control(old_value);
      wait_idle();
      new_value = changed(step, old_value);
      allow(old_value, new_value, new_value);
      fork
        begin : async_writer
          write_one(step, new_value);
        end
        begin
          @(posedge dut.control_pending);
          #(2.5 * step);
          disable async_writer;
          psel = 1'b0;
          penable = 1'b0;
          direct_reset = 1'b1;
          presetn_pin = 1'b0;
          #200;
          presetn_pin = 1'b1;
          pclk_cycles(3);
          direct_reset = 1'b0;
        end
      join
      pclk_cycles(20);
      check(core_value === old_value || core_value === new_value,
            $sformatf("asynchronous apb reset %0.1f ns into a handshake left core control %h", 2.5 * step, core_value));
      wait_idle();
    end

    // core reset in every cycle of a control handshake; the apb side repeats
    for (int delay = 0; delay < 48; delay++) begin
      monitor_on = 1'b0;
      old_value = 13'(13'h055 + delay * 13'h097) | 13'h100;
      set_control(old_value);
      wait_idle();
      new_value = changed(delay, old_value);
      allow('0, old_value, new_value);
      fork
        write_one(delay, new_value);
        begin
          repeat (delay) @(posedge clk_core);
          core_reset(16);
        end
      join
      wait_idle();
      check(core_value === new_value,
            $sformatf("core reset %0d cycles into a handshake: core control %h, expected %h", delay, core_value, new_value));
    end

    // snapshot during a long core reset completes and reads 0
    allow('0, apb_value(), apb_value());
    clear_core_expected();
    expected_link = '{0, 0, 0};
    link_reset(16);
    run_events(800);
    fork
      core_reset(400);
      begin
        repeat (40) @(posedge clk_core);
        write(SNAPSHOT, 0, 1'b0);
        wait_snapshot_idle();
        check(core_rst_n === 1'b0, "snapshot did not finish inside the core reset");
        access(1'b0, STATUS, '0, value, error, waits);
        check(value[15:8] === 8'h00 && value[2:1] === 2'b01, $sformatf("status %h during the core reset", value));
        for (int i = 0; i < 4; i++) begin
          access(1'b1, FRAME_TAG, 32'(i + 5), value, error, waits);
          check(waits < 20, $sformatf("control write during a core reset waited %0d cycles", waits));
        end
        allow('0, apb_value(), apb_value());
        check(core_rst_n === 1'b0, "control writes did not finish inside the core reset");
      end
    join
    clear_core_expected();
    check_counters();
    wait_idle();
    check(core_value === apb_value(), "core control after the long core reset");

    // core and link resets in every cycle of a snapshot handshake
    for (int delay = 0; delay < 40; delay++) begin
      clear_core_expected();
      expected_link = '{0, 0, 0};
      fork
        core_reset(16);
        link_reset(16);
      join
      run_events(100 + delay);
      write(SNAPSHOT, 0, 1'b0);
      wait_idle();
      check_counters();
      run_events(60);
      fork
        write(SNAPSHOT, 0, 1'b0);
        begin
          repeat (delay) @(posedge clk_core);
          if (delay % 2)
            core_reset(16);
          else
            link_reset(16);
        end
      join
      wait_idle();
      for (int k = 0; k < 8; k++) begin
        read(12'h100 + 12'(32 * k), value);
        check(value === 0 || value === expected_core[k][0], $sformatf("hits %0d after a reset in a snapshot: %h", k, value));
      end
      read(12'h204, value);
      check(value === 0 || value === expected_link[1], $sformatf("records after a reset in a snapshot: %h", value));
      check(core_value === apb_value(), "core control after a reset in a snapshot");
    end

    // apb reset in every cycle of a snapshot handshake
    for (int delay = 0; delay < 12; delay++) begin
      allow('0, apb_value(), apb_value());
      clear_core_expected();
      expected_link = '{0, 0, 0};
      fork
        core_reset(16);
        link_reset(16);
      join
      wait_idle();
      run_events(50);
      fork
        begin : snapshot_writer
          write(SNAPSHOT, 0, 1'b0);
        end
        begin
          pclk_cycles(1 + delay);
          disable snapshot_writer;
          psel = 1'b0;
          penable = 1'b0;
          apb_reset();
        end
      join
      expect_read(CTRL, 0);
      wait_idle();
      read(12'h208, value);
      check(value === 0 || value === expected_link[2], $sformatf("joins after an apb reset in a snapshot: %h", value));
      write(SNAPSHOT, 0, 1'b0);
      wait_idle();
      check_counters();
    end

    // a counter read in each pclk cycle after a SNAPSHOT write waits for it
    // and returns the new value
    for (int offset = 0; offset < 8; offset++) begin
      run_events(40 + offset);
      snapshot_then_read(offset, 12'h100 + 12'(32 * offset + 4 * (offset % 5)), value, error, waits);
      check(error === 1'b0 && value === expected_core[offset][offset % 5],
            $sformatf("region counter read %0d cycles after a SNAPSHOT write: %h, expected %h", offset, value,
                      expected_core[offset][offset % 5]));
      check(busy_in_range(offset, waits), $sformatf("region counter read %0d cycles after a SNAPSHOT write waited %0d cycles", offset, waits));
      run_events(30);
      snapshot_then_read(offset, 12'h200 + 12'(4 * (offset % 3)), value, error, waits);
      check(error === 1'b0 && value === expected_link[offset % 3],
            $sformatf("link counter read %0d cycles after a SNAPSHOT write: %h, expected %h", offset, value,
                      expected_link[offset % 3]));
      check(busy_in_range(offset, waits), $sformatf("link counter read %0d cycles after a SNAPSHOT write waited %0d cycles", offset, waits));
    end
    wait_idle();

    // every counter read in a long core reset, then from the first pclk cycle
    // after the pin rises
    run_events(300);
    write(SNAPSHOT, 0, 1'b0);
    wait_idle();
    check_counters();
    fork
      core_reset(600);
      begin
        wait (core_rst_n === 1'b0);
        pclk_cycles(1);
        for (int a = 12'h100; a < 12'h200; a += 4)
          if ((a % 32) < 20)
            expect_at_once(12'(a), 0, "region counter in a core reset");
        for (int j = 0; j < 3; j++)
          expect_at_once(12'h200 + 12'(4 * j), expected_link[j], "link counter in a core reset");
        check(core_rst_n === 1'b0, "the reads did not finish inside the core reset");
      end
    join
    expect_at_once(12'h1F0, 0, "first access after a core reset");
    for (int a = 12'h100; a < 12'h200; a += 4)
      if ((a % 32) < 20)
        expect_at_once(12'(a), 0, "region counter after a core reset");
    clear_core_expected();

    // the same for the link
    run_events(300);
    write(SNAPSHOT, 0, 1'b0);
    wait_idle();
    check_counters();
    fork
      link_reset(700);
      begin
        wait (link_rst_n === 1'b0);
        pclk_cycles(1);
        for (int j = 0; j < 3; j++)
          expect_at_once(12'h200 + 12'(4 * j), 0, "link counter in a link reset");
        for (int k = 0; k < 8; k++)
          for (int j = 0; j < 5; j++)
            expect_at_once(12'h100 + 12'(32 * k + 4 * j), expected_core[k][j], "region counter in a link reset");
        check(link_rst_n === 1'b0, "the reads did not finish inside the link reset");
      end
    join
    expect_at_once(12'h208, 0, "first access after a link reset");
    expect_at_once(12'h200, 0, "link counter after a link reset");
    expect_at_once(12'h204, 0, "link counter after a link reset");
    expected_link = '{0, 0, 0};

    // a read in the first pclk cycle after a reset ends waits while a
    // snapshot is in progress, and then returns the new snapshot
    for (int lead = 0; lead < 4; lead++) begin
      logic [31:0] later;
      for (int domain = 0; domain < 2; domain++) begin
        core_events_on = 1'b1;
        link_events_on = 1'b1;
        fork
          if (domain == 0)
            core_reset(40);
          else
            link_reset(48);
          begin
            #(480.0 - 150.0 - 50.0 * lead);
            write(SNAPSHOT, 0, 1'b0);
          end
        join
        access(1'b0, domain == 0 ? 12'h160 : 12'h204, '0, value, error, waits);
        core_events_on = 1'b0;
        link_events_on = 1'b0;
        wait_idle();
        read(domain == 0 ? 12'h160 : 12'h204, later);
        check(error === 1'b0 && waits > 0 && value === later,
              $sformatf("%s counter read after a reset during a snapshot: %h after %0d waits, the snapshot holds %h",
                        domain == 0 ? "region" : "link", value, waits, later));
      end
    end
    core_reset(16);
    link_reset(16);
    clear_core_expected();
    expected_link = '{0, 0, 0};

    // a core reset pin falling at each point around a counter read, in 2 ns steps
    for (int step = 0; step < 50; step++) begin
      logic [31:0] old;
      run_events(150);
      write(SNAPSHOT, 0, 1'b0);
      wait_idle();
      read(12'h16C, old);
      check(old !== 0, "no discards before the core reset");
      reset_during_read(1'b1, 90.0 - 2.0 * step, 12'h16C, old);
      clear_core_expected();
      wait_idle();
    end

    // and a link reset pin
    for (int step = 0; step < 46; step++) begin
      logic [31:0] old;
      run_events(150);
      write(SNAPSHOT, 0, 1'b0);
      wait_idle();
      read(12'h204, old);
      check(old !== 0, "no records before the link reset");
      reset_during_read(1'b0, 80.0 - 2.0 * step, 12'h204, old);
      expected_link = '{0, 0, 0};
      wait_idle();
    end

    // a stopped fast clock: held values at once, and a snapshot that waits
    // for the clock to run again, with a counter read or a SNAPSHOT write
    for (int round = 0; round < 4; round++) begin
      real stopped_at;
      bit core;
      core = round >= 2;
      run_events(200);
      write(SNAPSHOT, 0, 1'b0);
      wait_idle();
      @(negedge clk_core);
      if (core)
        core_stop = 1'b1;
      else
        link_stop = 1'b1;
      stopped_at = $realtime;
      pclk_cycles(2);
      expect_at_once(12'h100, expected_core[0][0], "region counter with a stopped clock");
      expect_at_once(12'h1F0, expected_core[7][4], "region counter with a stopped clock");
      expect_at_once(12'h204, expected_link[1], "link counter with a stopped clock");
      write(SNAPSHOT, 0, 1'b0);
      for (int i = 0; i < 6; i++) begin
        access(1'b0, STATUS, '0, value, error, waits);
        check(value[2] === 1'b1 && waits == 0, "SNAPSHOT_BUSY low while a fast clock is stopped");
      end
      fork
        if (round % 2 == 0) begin
          access(1'b0, core ? 12'h1E8 : 12'h208, '0, value, error, waits);
          check(error === 1'b0 && waits > 40 && value === (core ? expected_core[7][2] : expected_link[2]),
                $sformatf("counter read while a clock is stopped: %h after %0d waits", value, waits));
        end else begin
          access(1'b1, SNAPSHOT, '0, value, error, waits);
          check(error === 1'b0 && waits > 40, $sformatf("SNAPSHOT write while a clock is stopped: %0d waits", waits));
        end
        begin
          while ($realtime - stopped_at < 5000.0)
            @(posedge pclk);
          link_stop = 1'b0;
          core_stop = 1'b0;
        end
      join
      wait_idle();
      check_counters();
    end

    // split counters saturate
    core_reset(16);
    wait_idle();
    @(negedge clk_core);
    force count_split = 8'h81;
    repeat (65540) @(posedge clk_core);
    release count_split;
    repeat (4) @(posedge clk_core);
    write(SNAPSHOT, 0, 1'b0);
    wait_idle();
    expect_read(12'h110, 32'hFFFF);
    expect_read(12'h1F0, 32'hFFFF);
    expect_read(12'h130, 0);
    expect_read(STATUS, 32'h8100);

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
