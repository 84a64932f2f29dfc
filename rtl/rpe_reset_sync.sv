module rpe_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic arst_n,
  output logic rst
);

  logic [STAGES-1:0] stage;

  // the raw reset enters only the first stage, so assertion also takes STAGES edges
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], arst_n};
  end

  assign rst = ~stage[STAGES-1];

endmodule
