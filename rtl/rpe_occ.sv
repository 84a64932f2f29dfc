module rpe_occ (
  input  logic pll_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic test_se,
  input  logic trig,
  output logic clk_out
);

  logic       flop_clk;
  logic       shift_sync;
  logic       trig_sync;
  logic       trig_seen;
  logic [1:0] pulses;
  logic       pll_enable;
  logic       scan_enable;
  logic       pll_leg;
  logic       scan_leg;

  // leg enables
  assign pll_enable = ~test_mode | pulses[0];
  assign scan_enable = test_mode & test_se;

  // own flops
  // they run on scan_clk in shift like every other flop, and on the pll clock otherwise
  rpe_clock_mux u_flop_mux (
    .clk0    (pll_clk),
    .clk1    (scan_clk),
    .sel     (scan_enable),
    .clk_out (flop_clk)
  );

  // shift enable and trigger into the pll domain
  rpe_sync u_shift_sync (
    .clk (flop_clk),
    .d   (test_se),
    .q   (shift_sync)
  );

  rpe_sync u_trig_sync (
    .clk (flop_clk),
    .d   (trig),
    .q   (trig_sync)
  );

  // pulse counter
  // a trigger that rose during shift is absorbed by trig_seen and starts nothing
  always_ff @(posedge flop_clk) begin
    trig_seen <= trig_sync;
    if (shift_sync) begin
      pulses <= 2'b00;
    end else if (trig_sync && !trig_seen) begin
      pulses <= 2'b11;
    end else begin
      pulses <= {1'b0, pulses[1]};
    end
  end

  // legs and merge
  // each gate opens only while its own clock is low, and the two enables are
  // never high together outside a mode change, so the merge makes no runt pulse
  rpe_clock_gate u_pll_gate (
    .clk     (pll_clk),
    .en      (pll_enable),
    .test_en (1'b0),
    .gclk    (pll_leg)
  );

  rpe_clock_gate u_scan_gate (
    .clk     (scan_clk),
    .en      (scan_enable),
    .test_en (1'b0),
    .gclk    (scan_leg)
  );

  OR2x6_ASAP7_75t_R u_leg_or (
    .A (pll_leg),
    .B (scan_leg),
    .Y (clk_out)
  );

endmodule
