module rpe_occ_sdf_watch #(
  parameter string NAME = "rx out",
  parameter real   PLL_HALF = 339.0,
  parameter real   SCAN_HALF = 5000.0,
  parameter real   DISTORTION = 17.0
) (
  input logic pll_clk,
  input logic scan_clk,
  input logic clk
);

  timeunit 1ps;
  timeprecision 100fs;

  // a phase that differs from the steady phase at this point by more than this is a runt
  localparam real TOLERANCE = 1.0;
  localparam int  CALIBRATION = 8;

  bit      started = 1'b0;
  bit      calibrated = 1'b0;
  bit      shift_watch = 1'b0;
  string   label = "start";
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
  int      shift_pll_pulses = 0;
  realtime last_rise = 0;
  realtime last_fall = 0;
  realtime last_pll_edge = 0;
  realtime pll_rises [$];
  realtime trigger_time = 0;

  // steady phases and latency, taken in func
  real     steady_high = 0.0;
  real     steady_low = 0.0;
  real     steady_latency = 0.0;
  real     scan_high = 0.0;
  real     highs [$];
  real     lows [$];
  real     latencies [$];

  // shortest phases by leg switch
  real     shortest_high [string];
  real     shortest_low [string];
  int      phases [string];
  int      label_pulses [string];
  string   labels [$];
  real     first_pulse_min = 1.0e9;
  real     first_pulse_max = 0.0;

  always @(posedge pll_clk) begin
    pll_edges++;
    last_pll_edge = $realtime;
  end
  always @(posedge scan_clk) scan_edges++;

  function automatic bit near(real value, real target, real tolerance);
    return value > target - tolerance && value < target + tolerance;
  endfunction

  function automatic void keep(string which, real value);
    if (!shortest_high.exists(label)) begin
      shortest_high[label] = 1.0e9;
      shortest_low[label] = 1.0e9;
      phases[label] = 0;
      label_pulses[label] = 0;
      labels.push_back(label);
    end
    phases[label]++;
    if (which == "high" && value < shortest_high[label]) shortest_high[label] = value;
    if (which == "low" && value < shortest_low[label]) shortest_low[label] = value;
  endfunction

  function automatic void runt(string which, real value);
    runts++;
    if (runts <= 20) $display("%s: runt %s phase %0.1f ps at %0.1f ps in %s", NAME, which, value, $realtime, label);
  endfunction

  always @(clk) begin
    if (started && $isunknown(clk)) begin
      unknown++;
      if (unknown <= 5) $display("%s: unknown at %0.1f ps", NAME, $realtime);
    end
  end

  // low phases
  always @(posedge clk) begin
    real low;
    low = $realtime - last_fall;
    if (started) begin
      if (!calibrated) begin
        lows.push_back(low);
        latencies.push_back($realtime - last_pll_edge);
      end else begin
        keep("low", low);
        if (low < steady_low - TOLERANCE) runt("low", low);
      end
    end
    last_rise = $realtime;
  end

  // high phases, each from the pll or from scan_clk
  always @(negedge clk) begin
    real high;
    high = $realtime - last_rise;
    if (started) begin
      if (!calibrated) begin
        highs.push_back(high);
      end else begin
        keep("high", high);
        if (near(high, steady_high, TOLERANCE)) begin
          pll_pulses++;
          pll_rises.push_back(last_rise);
          last_pll_rise = last_rise;
          label_pulses[label]++;
          if (shift_watch) begin
            shift_pll_pulses++;
            miss("pll pulse while test_se is high");
          end
        end else if (scan_high == 0.0 && near(high, SCAN_HALF, DISTORTION)) begin
          scan_high = high;
          scan_pulses++;
        end else if (scan_high != 0.0 && near(high, scan_high, TOLERANCE)) begin
          scan_pulses++;
        end else begin
          runt("high", high);
        end
      end
    end
    last_fall = $realtime;
  end

  function automatic void miss(string what);
    misses++;
    if (misses <= 20) $display("%s: miss: %s at %0.1f ps in %s", NAME, what, $realtime, label);
  endfunction

  // steady phases in func; they must agree, and stay within the duty distortion allowed
  task automatic calibrate();
    real spread;
    highs.delete();
    lows.delete();
    latencies.delete();
    repeat (CALIBRATION + 2) @(negedge pll_clk);
    if (highs.size() < CALIBRATION || lows.size() < CALIBRATION) begin
      miss($sformatf("%0d high and %0d low phases in %0d func cycles", highs.size(), lows.size(), CALIBRATION + 2));
      return;
    end
    // the first phases can still come from the start out of X
    highs = highs[highs.size() - CALIBRATION:$];
    lows = lows[lows.size() - CALIBRATION:$];
    latencies = latencies[latencies.size() - CALIBRATION:$];
    steady_high = highs[$];
    steady_low = lows[$];
    steady_latency = latencies[$];
    spread = 0.0;
    foreach (highs[i]) spread = spread > (highs[i] - steady_high) ? spread : highs[i] - steady_high;
    foreach (highs[i]) spread = spread > (steady_high - highs[i]) ? spread : steady_high - highs[i];
    foreach (lows[i]) spread = spread > (lows[i] - steady_low) ? spread : lows[i] - steady_low;
    foreach (lows[i]) spread = spread > (steady_low - lows[i]) ? spread : steady_low - lows[i];
    if (spread > TOLERANCE) miss($sformatf("steady phases spread by %0.1f ps", spread));
    if (!near(steady_high, PLL_HALF, DISTORTION) || !near(steady_low, PLL_HALF, DISTORTION)) begin
      miss($sformatf("steady phases %0.1f and %0.1f ps against %0.1f ps", steady_high, steady_low, PLL_HALF));
    end
    calibrated = 1'b1;
    $display("%s: steady high %0.1f ps, low %0.1f ps, latency from the pll pin %0.1f ps", NAME, steady_high,
             steady_low, steady_latency);
  endtask

  function automatic string cycles(real value);
    return value > 1.0e8 || value == 0.0 ? "none" : $sformatf("%0.1f", value);
  endfunction

  function automatic string shown(real value);
    return value > 1.0e8 ? "none" : $sformatf("%0.1f ps", value);
  endfunction

  // from func to shift the pll leg stops once test_mode has reached its gate; a pulse that rose at the gate
  // before that passes whole, and none may follow
  realtime switch_time = 0;
  realtime last_pll_rise = 0;
  int      boundary_pulses = 0;

  function automatic void switch_start();
    switch_time = $realtime;
  endfunction

  function automatic void switch_stop(realtime enable_fall);
    int count;
    count = 0;
    foreach (pll_rises[i]) begin
      if (pll_rises[i] > switch_time) count++;
    end
    if (count > boundary_pulses) boundary_pulses = count;
    if (enable_fall < switch_time) begin
      miss("the pll gate's enable did not fall after test_mode rose");
    end else if (last_pll_rise > enable_fall + steady_latency) begin
      miss($sformatf("pll pulse %0.1f ps after the gate's enable fell", last_pll_rise - enable_fall));
    end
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
    @(negedge scan_clk);
    #1;
    scan_start = scan_edges;
    pulse_start = scan_pulses;
    repeat (cycles) @(negedge scan_clk);
    #1;
    shift_pulses += scan_pulses - pulse_start;
    if (scan_pulses - pulse_start != scan_edges - scan_start) begin
      miss($sformatf("%0d scan pulses for %0d scan edges in shift", scan_pulses - pulse_start, scan_edges - scan_start));
    end
  endtask

  // two back-to-back full pll pulses for each capture trigger
  int scan_before;
  int rises_high;

  function automatic void trigger_start();
    pll_rises.delete();
    scan_before = scan_pulses;
    trigger_time = $realtime;
  endfunction

  function automatic void trigger_high();
    real delay;
    rises_high = pll_rises.size();
    triggers++;
    capture_pulses += pll_rises.size();
    if (pll_rises.size() != 2) begin
      miss($sformatf("%0d pll pulses for a trigger", pll_rises.size()));
    end else begin
      if (!near(pll_rises[1] - pll_rises[0], steady_high + steady_low, TOLERANCE)) miss("pll pulses not back to back");
      delay = (pll_rises[0] - trigger_time) / (2.0 * PLL_HALF);
      if (delay < first_pulse_min) first_pulse_min = delay;
      if (delay > first_pulse_max) first_pulse_max = delay;
    end
  endfunction

  function automatic void trigger_done();
    if (pll_rises.size() != rises_high) miss("pll pulse after a trigger fell");
    if (scan_pulses != scan_before) miss("scan pulse in capture");
  endfunction

  function automatic bit report(string corner);
    bit pass;
    real high;
    real low;
    high = 1.0e9;
    low = 1.0e9;
    foreach (labels[i]) begin
      if (phases[labels[i]] == 0) continue;
      $display("PHASE %s %s %s: shortest high %s, shortest low %s, %0d phases, %0d pll pulses", corner, NAME, labels[i],
               shown(shortest_high[labels[i]]), shown(shortest_low[labels[i]]), phases[labels[i]],
               label_pulses[labels[i]]);
      if (shortest_high[labels[i]] < high) high = shortest_high[labels[i]];
      if (shortest_low[labels[i]] < low) low = shortest_low[labels[i]];
    end
    pass = calibrated && misses == 0 && runts == 0 && unknown == 0 && triggers > 0 && func_pulses > 0 &&
           shift_pulses > 0;
    $display("OCC %s %s: triggers %0d, capture pulses %0d, first pulse %s to %s cycles after the trigger, func pulses %0d, shift pulses %0d, pll pulses in shift %0d, at most %0d pll pulses after test_mode rose in func, steady high %0.1f ps, steady low %0.1f ps, latency %0.1f ps, shortest high %0.1f ps, shortest low %0.1f ps, runts %0d, unknown %0d, misses %0d: %s",
             corner, NAME, triggers, capture_pulses, cycles(first_pulse_min), cycles(first_pulse_max), func_pulses, shift_pulses,
             shift_pll_pulses, boundary_pulses, steady_high, steady_low, steady_latency, high, low, runts, unknown,
             misses, pass ? "PASS" : "FAIL");
    return pass;
  endfunction

endmodule
