module rpe_cpl
  import rpe_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              push_valid,
  input  logic [QP_W-1:0]   push_qp,
  input  logic [OPC_W-1:0]  push_opcode,
  input  logic [3:0]        push_status,
  input  logic [LEN_W-1:0]  push_length,
  output logic              push_room,

  output logic [63:0]       cpl_data,
  output logic              cpl_valid,
  input  logic              cpl_ready
);

  localparam int DEPTH = 4;
  localparam int RECORD_W = QP_W + OPC_W + 4 + LEN_W;

  logic [RECORD_W-1:0] queue [DEPTH];
  logic [1:0]          head;
  logic [1:0]          tail;
  logic [2:0]          count;
  logic                push_take;
  logic                pop;

  // room is offered for the next push beside the one arriving now, which the
  // context file decided a cycle earlier
  assign push_take = push_valid && count < 3'(DEPTH);
  assign push_room = count + 3'(push_valid) < 3'(DEPTH);

  always_ff @(posedge clk) begin
    if (push_take)
      queue[tail] <= {push_length, push_status, push_opcode, push_qp};
  end

  // the output register is loaded from the queue whenever it is empty or
  // taken, and both counts are formed ahead of cpl_ready, which arrives late
  logic       load;
  logic [2:0] count_kept;
  logic [2:0] count_popped;

  assign load = count != '0 && (!cpl_valid || cpl_ready);
  assign pop = load;
  assign count_kept = count + 3'(push_take);
  assign count_popped = count_kept - 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push_take)
        tail <= tail + 2'd1;
      if (pop)
        head <= head + 2'd1;
      count <= pop ? count_popped : count_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      cpl_valid <= 1'b0;
    else if (load)
      cpl_valid <= 1'b1;
    else if (cpl_ready)
      cpl_valid <= 1'b0;
  end

  // the output register also loads while the queue is empty, since
  // cpl_valid then falls or stays low
  always_ff @(posedge clk) begin
    if (!cpl_valid || cpl_ready)
      cpl_data <= {15'd0, queue[head]};
  end

endmodule
