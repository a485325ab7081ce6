`timescale 1ns/1ps

module occ_tb;

  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic capture_select = 1'b1;
  logic clk_out;

  real  clk_half = 6.0;
  bit   clk_on = 1'b1;
  bit   scan_clk_on = 1'b0;
  real  expected_high = 6.0;
  real  minimum_low = 6.0;
  real  rise_time = 0.0;
  real  fall_time = 0.0;
  int   pulses = 0;
  int   failures = 0;
  int   checks = 0;
  bit   watching = 1'b0;

  always begin
    #(clk_half);
    if (clk_on)
      clk = ~clk;
  end

  // scan_clk is pulsed by the tester, 25 ns high in a 50 ns period
  task automatic scan_pulses(input int count);
    repeat (count) begin
      #12.5;
      scan_clk = 1'b1;
      #25;
      scan_clk = 1'b0;
      #12.5;
    end
  endtask

  hcl_occ dut (.*);

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // every high phase has the full width of its source, no low phase is short
  always @(posedge clk_out) begin
    if (watching)
      check($realtime - fall_time > minimum_low - 0.001, $sformatf("low phase of %0.3f ns", $realtime - fall_time));
    rise_time = $realtime;
  end

  always @(negedge clk_out) begin
    if (watching) begin
      check($realtime - rise_time > expected_high - 0.001 && $realtime - rise_time < expected_high + 0.001,
            $sformatf("high phase of %0.3f ns, expected %0.3f", $realtime - rise_time, expected_high));
      pulses++;
    end
    fall_time = $realtime;
  end

  always @(clk_out) begin
    if (watching)
      check(clk_out === 1'b0 || clk_out === 1'b1, "clk_out unknown");
  end

  task automatic functional_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // one capture as the tester rules allow: scan_en falls while scan_clk is
  // low, and scan_clk stays low for 8 functional cycles
  task automatic capture(input real offset, input int expected);
    scan_pulses(3);
    #(offset);
    pulses = 0;
    expected_high = clk_half;
    minimum_low = clk_half;
    scan_en = 1'b0;
    @(posedge clk_out or posedge clk);
    functional_cycles(8);
    check(pulses == expected, $sformatf("capture gave %0d pulses, expected %0d", pulses, expected));
    scan_en = 1'b1;
    expected_high = 25.0;
    minimum_low = 12.5;
  endtask

  task automatic run_modes(input real half);
    clk_half = half;
    functional_cycles(4);

    // func: the free clock, whatever scan_en does
    test_mode = 1'b0;
    expected_high = half;
    minimum_low = half;
    functional_cycles(2);
    watching = 1'b1;
    pulses = 0;
    functional_cycles(50);
    check(pulses == 50, $sformatf("func mode passed %0d of 50 pulses", pulses));
    for (int i = 0; i < 20; i++) begin
      #(1.3 * i);
      scan_en = ~scan_en;
      functional_cycles(3);
    end
    scan_en = 1'b0;
    pulses = 0;
    functional_cycles(50);
    check(pulses == 50, $sformatf("func mode with scan_en toggling passed %0d of 50 pulses", pulses));
    watching = 1'b0;

    // shift: scan_clk only
    @(negedge clk);
    scan_en = 1'b1;
    test_mode = 1'b1;
    functional_cycles(4);
    expected_high = 25.0;
    minimum_low = 12.5;
    fall_time = $realtime;
    watching = 1'b1;
    pulses = 0;
    scan_pulses(40);
    check(pulses == 40, $sformatf("shift mode passed %0d of 40 scan pulses", pulses));

    // capture: two full pulses per fall of scan_en, at every phase
    for (int i = 0; i < 40; i++)
      capture(0.37 * i, 2);

    // capture of the other domain: none
    capture_select = 1'b0;
    for (int i = 0; i < 5; i++)
      capture(1.1 * i, 0);
    capture_select = 1'b1;

    // the gate stays closed until scan_en rises and falls again
    pulses = 0;
    functional_cycles(40);
    check(pulses == 0, "pulses while scan_en stays high");
    capture(2.0, 2);
    scan_pulses(2);
    watching = 1'b0;

    // back to func
    scan_en = 1'b0;
    test_mode = 1'b0;
  endtask

  initial begin
    #100;
    run_modes(6.0);
    run_modes(5.0);
    run_modes(6.173);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
