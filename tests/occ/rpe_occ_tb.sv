module rpe_occ_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int PLL_HALF = 339;
  localparam int SCAN_HALF = 5000;
  localparam int TRIGGERS = 12;

  logic pll_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic test_se = 1'b0;
  logic trig = 1'b0;
  logic clk_out;

  int errors = 0;
  int pll_edges = 0;
  int scan_edges = 0;
  int pll_pulses = 0;
  int scan_pulses = 0;
  bit started = 1'b0;
  time last_rise = 0;
  time last_fall = 0;
  time pll_rises [$];

  rpe_occ dut (
    .pll_clk   (pll_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .test_se   (test_se),
    .trig      (trig),
    .clk_out   (clk_out)
  );

  // clocks
  always #(PLL_HALF) pll_clk = ~pll_clk;

  initial begin
    #1234;
    forever #(SCAN_HALF) scan_clk = ~scan_clk;
  end

  always @(posedge pll_clk) pll_edges++;
  always @(posedge scan_clk) scan_edges++;

  // pulse widths at the output
  always @(posedge clk_out) begin
    if (started && $time - last_fall < PLL_HALF) begin
      $display("low time %0t ps at %0t", $time - last_fall, $time);
      errors++;
    end
    last_rise = $time;
  end

  always @(negedge clk_out) begin
    if (started) begin
      if ($time - last_rise == PLL_HALF) begin
        pll_pulses++;
        pll_rises.push_back(last_rise);
      end else if ($time - last_rise == SCAN_HALF) begin
        scan_pulses++;
      end else begin
        $display("high time %0t ps at %0t", $time - last_rise, $time);
        errors++;
      end
    end
    last_fall = $time;
  end

  task automatic fail(input string what);
    $display("miss: %s at %0t", what, $time);
    errors++;
  endtask

  // mode changes come while scan_clk is low, at a random pll phase
  task automatic at_scan_low();
    @(negedge scan_clk);
    #($urandom_range(200, 3500));
  endtask

  task automatic check_func(input int cycles);
    int pll_start;
    int pulse_start;
    int scan_start;
    @(negedge pll_clk);
    #1;
    pll_start = pll_edges;
    pulse_start = pll_pulses;
    scan_start = scan_pulses;
    repeat (cycles) @(negedge pll_clk);
    #1;
    if (pll_pulses - pulse_start != pll_edges - pll_start) fail("func pll pulses");
    if (scan_pulses != scan_start) fail("func scan pulses");
  endtask

  task automatic check_shift(input int cycles);
    int scan_start;
    int pulse_start;
    int pll_start;
    @(negedge scan_clk);
    #1;
    scan_start = scan_edges;
    pulse_start = scan_pulses;
    pll_start = pll_pulses;
    repeat (cycles) begin
      @(negedge scan_clk);
      #($urandom_range(100, 4000));
      trig = ~trig;
    end
    @(negedge scan_clk);
    #1;
    if (scan_pulses - pulse_start != scan_edges - scan_start) fail("shift scan pulses");
    if (pll_pulses != pll_start) fail("pll pulse in shift");
  endtask

  task automatic capture_trigger();
    int scan_start;
    pll_rises.delete();
    scan_start = scan_pulses;
    #($urandom_range(0, 2 * PLL_HALF));
    trig = 1'b1;
    #20000;
    if (pll_rises.size() != 2) begin
      fail($sformatf("%0d pll pulses for a trigger", pll_rises.size()));
    end else if (pll_rises[1] - pll_rises[0] != 2 * PLL_HALF) begin
      fail("pll pulses not back to back");
    end
    trig = 1'b0;
    #($urandom_range(5000, 15000));
    if (pll_rises.size() != 2) fail("pll pulse after a trigger fell");
    if (scan_pulses != scan_start) fail("scan pulse in capture");
  endtask

  initial begin
    #5000;
    started = 1'b1;

    // functional
    check_func(40);

    // functional to shift
    at_scan_low();
    test_mode = 1'b1;
    test_se = 1'b1;
    @(negedge scan_clk);
    check_shift(6);

    // shift to capture, then triggers
    trig = 1'b0;
    at_scan_low();
    test_se = 1'b0;
    #12000;
    repeat (TRIGGERS) capture_trigger();

    // a trigger raised in shift and held across the fall of test_se starts nothing
    at_scan_low();
    test_se = 1'b1;
    @(negedge scan_clk);
    check_shift(4);
    trig = 1'b1;
    pll_rises.delete();
    at_scan_low();
    test_se = 1'b0;
    #30000;
    if (pll_rises.size() != 0) fail("pulse from a trigger raised in shift");
    trig = 1'b0;
    #12000;
    repeat (TRIGGERS / 2) capture_trigger();

    // capture to shift and back to functional
    at_scan_low();
    test_se = 1'b1;
    @(negedge scan_clk);
    check_shift(5);
    at_scan_low();
    test_mode = 1'b0;
    test_se = 1'b0;
    #2000;
    check_func(40);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d misses", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
