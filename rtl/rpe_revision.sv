module rpe_revision #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] value
);

  // one tie cell a bit, so that a metal-only change can give the block a new revision
  for (genvar index = 0; index < 8; index++) begin : g_bit
    if (VALUE[index]) begin : g_high
      TIEHIx1_ASAP7_75t_R u_tie (
        .H (value[index])
      );
    end else begin : g_low
      TIELOx1_ASAP7_75t_R u_tie (
        .L (value[index])
      );
    end
  end

endmodule
