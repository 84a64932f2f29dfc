module rpe_occ_watch #(
  parameter string NAME = "rx",
  parameter real   PLL_HALF = 339.0,
  parameter real   SCAN_HALF = 5000.0
) (
  input logic pll_clk,
  input logic scan_clk,
  input logic clk_out
);

  timeunit 1ps;
  timeprecision 100fs;

  localparam real TOLERANCE = 0.05;

  bit      started = 1'b0;
  int      pll_edges = 0;
  int      scan_edges = 0;
  int      pll_pulses = 0;
  int      scan_pulses = 0;
  int      runts = 0;
  int      unknown = 0;
  int      misses = 0;
  int      triggers = 0;
  int      capture_pulses = 0;
  int      func_pulses = 0;
  int      shift_pulses = 0;
  realtime last_rise = 0;
  realtime last_fall = 0;
  realtime pll_rises [$];

  always @(posedge pll_clk) pll_edges++;
  always @(posedge scan_clk) scan_edges++;

  function automatic bit near(realtime value, real target);
    return value > target - TOLERANCE && value < target + TOLERANCE;
  endfunction

  // every high and low time at the controller output
  always @(clk_out) begin
    if (started && $isunknown(clk_out)) begin
      unknown++;
      if (unknown <= 5) $display("%s: output unknown at %0t", NAME, $realtime);
    end
  end

  always @(posedge clk_out) begin
    if (started && $realtime - last_fall < PLL_HALF - TOLERANCE) begin
      runts++;
      $display("%s: runt low time %0.1f ps at %0.1f ps", NAME, $realtime - last_fall, $realtime);
    end
    last_rise = $realtime;
  end

  always @(negedge clk_out) begin
    if (started) begin
      if (near($realtime - last_rise, PLL_HALF)) begin
        pll_pulses++;
        pll_rises.push_back(last_rise);
      end else if (near($realtime - last_rise, SCAN_HALF)) begin
        scan_pulses++;
      end else begin
        runts++;
        $display("%s: runt high time %0.1f ps at %0.1f ps", NAME, $realtime - last_rise, $realtime);
      end
    end
    last_fall = $realtime;
  end

  function automatic void miss(string what);
    misses++;
    $display("%s: miss: %s at %0.1f ps", NAME, what, $realtime);
  endfunction

  // one pulse for every pll edge in func
  task automatic expect_func(int cycles);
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
    func_pulses += pll_pulses - pulse_start;
    if (pll_pulses - pulse_start != pll_edges - pll_start) begin
      miss($sformatf("%0d pll pulses for %0d pll edges in func", pll_pulses - pulse_start, pll_edges - pll_start));
    end
    if (scan_pulses != scan_start) miss("scan pulse in func");
  endtask

  // one pulse for every scan edge in shift, none from the pll
  task automatic expect_shift(int cycles);
    int scan_start;
    int pulse_start;
    int pll_start;
    @(negedge scan_clk);
    #1;
    scan_start = scan_edges;
    pulse_start = scan_pulses;
    pll_start = pll_pulses;
    repeat (cycles) @(negedge scan_clk);
    #1;
    shift_pulses += scan_pulses - pulse_start;
    if (scan_pulses - pulse_start != scan_edges - scan_start) begin
      miss($sformatf("%0d scan pulses for %0d scan edges in shift", scan_pulses - pulse_start, scan_edges - scan_start));
    end
    if (pll_pulses != pll_start) miss("pll pulse in shift");
  endtask

  // two back-to-back full pll pulses for each capture trigger
  int scan_before;
  int rises_high;

  function automatic void trigger_start();
    pll_rises.delete();
    scan_before = scan_pulses;
  endfunction

  function automatic void scan_mark();
    scan_before = scan_pulses;
  endfunction

  function automatic void trigger_high(bit counted);
    rises_high = pll_rises.size();
    if (counted) begin
      triggers++;
      capture_pulses += pll_rises.size();
      if (pll_rises.size() != 2) begin
        miss($sformatf("%0d pll pulses for a trigger", pll_rises.size()));
      end else if (!near(pll_rises[1] - pll_rises[0], 2.0 * PLL_HALF)) begin
        miss("pll pulses not back to back");
      end
    end else if (pll_rises.size() != 0) begin
      miss($sformatf("%0d pll pulses from a trigger raised in shift", pll_rises.size()));
    end
  endfunction

  function automatic void trigger_done();
    if (pll_rises.size() != rises_high) miss("pll pulse after a trigger fell");
    if (scan_pulses != scan_before) miss("scan pulse in capture");
  endfunction

  function automatic bit report();
    bit pass;
    pass = misses == 0 && runts == 0 && unknown == 0 && triggers > 0 && func_pulses > 0 && shift_pulses > 0;
    $display("OCC %s: triggers %0d, capture pulses %0d, func pulses %0d, shift pulses %0d, runts %0d, unknown %0d, misses %0d: %s",
             NAME, triggers, capture_pulses, func_pulses, shift_pulses, runts, unknown, misses, pass ? "PASS" : "FAIL");
    return pass;
  endfunction

endmodule
