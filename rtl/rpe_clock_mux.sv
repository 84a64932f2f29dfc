module rpe_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic leg0;
  logic leg1;

  // each leg is gated while its own clock is low
  rpe_clock_gate u_gate0 (
    .clk     (clk0),
    .en      (~sel),
    .test_en (1'b0),
    .gclk    (leg0)
  );

  rpe_clock_gate u_gate1 (
    .clk     (clk1),
    .en      (sel),
    .test_en (1'b0),
    .gclk    (leg1)
  );

  OR2x2_ASAP7_75t_R u_or (
    .A (leg0),
    .B (leg1),
    .Y (clk_out)
  );

endmodule
