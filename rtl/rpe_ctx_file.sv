module rpe_ctx_file
  import rpe_pkg::*;
#(
  parameter int CONTEXTS = 32,
  localparam int CTX_W = $clog2(CONTEXTS)
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                host_hold,

  input  logic [QP_W-1:0]     link_qp,
  input  logic                alloc_valid,
  input  logic [CTX_W-1:0]    alloc_ctx,
  input  logic [QP_W-1:0]     alloc_qp,
  input  logic [OPC_W-1:0]    alloc_opcode,
  input  logic [LEN_W-1:0]    alloc_length,
  input  logic [3:0]          alloc_status,
  input  logic                alloc_pass,
  input  logic                alloc_writes,
  input  logic                alloc_rest,
  input  logic                rest_valid,
  input  logic [CTX_W-1:0]    rest_ctx,
  input  logic                rest_pass,
  input  logic [3:0]          rest_status,
  output logic                free_valid,
  output logic [CTX_W-1:0]    free_ctx,
  output logic [CONTEXTS-1:0] ctx_aborted,

  input  logic                burst_valid,
  input  logic [CTX_W-1:0]    burst_ctx,
  input  logic                placed_valid,
  input  logic [CTX_W-1:0]    placed_ctx,
  input  logic                rsp_valid,
  input  logic [CTX_W-1:0]    rsp_ctx,
  input  logic                rsp_err,
  input  logic                rest_gone_valid,
  input  logic [CTX_W-1:0]    rest_gone_ctx,

  output logic                cpl_push,
  output logic [QP_W-1:0]     cpl_qp,
  output logic [OPC_W-1:0]    cpl_opcode,
  output logic [3:0]          cpl_status,
  output logic [LEN_W-1:0]    cpl_length,
  input  logic                cpl_room,

  input  logic                cmd_valid,
  input  logic [1:0]          cmd_kind,
  output logic                cmd_done,
  output logic                key_pending,
  input  logic                slot_key,
  output logic                inv_start,
  input  logic                inv_busy,
  output logic                request_mark,
  input  logic                request_drained,
  input  logic                old_open,

  output logic [7:0]          stat_ctx_busy,
  output logic                stat_inv_busy
);

  // bit 7 of a group is implied when the others are clear
  function automatic logic [2:0] first_of_eight(input logic [6:0] vector);
    logic [2:0] quarter;
    logic [2:0] index;
    index[2] = vector[3:0] == '0;
    quarter = index[2] ? vector[6:4] : vector[2:0];
    index[1] = quarter[1:0] == '0;
    index[0] = index[1] ? !quarter[2] : !quarter[0];
    return index;
  endfunction

  // index of the lowest set bit in groups of eight, so the depth grows with
  // the log of the width
  function automatic logic [6:0] first_set(input logic [63:0] vector);
    logic [7:0] group_any;
    logic [2:0] group_first [8];
    logic [2:0] group;
    for (int part = 0; part < 8; part++) begin
      group_any[part] = |vector[part*8 +: 8];
      group_first[part] = first_of_eight(vector[part*8 +: 7]);
    end
    group = first_of_eight(group_any[6:0]);
    return {|group_any, group, group_first[group]};
  endfunction

  // context state
  logic [CONTEXTS-1:0] busy;
  logic [CONTEXTS-1:0] linked;
  logic [CONTEXTS-1:0] youngest;
  logic [CONTEXTS-1:0] rest;
  logic [CONTEXTS-1:0] writes;
  logic [CONTEXTS-1:0] finished;
  logic [CONTEXTS-1:0] drain;
  logic [CTX_W-1:0]    link [CONTEXTS];
  logic [QP_W-1:0]     qp [CONTEXTS];
  logic [OPC_W-1:0]    opcode [CONTEXTS];
  logic [LEN_W-1:0]    length [CONTEXTS];
  logic [3:0]          status [CONTEXTS];
  logic [1:0]          passes [CONTEXTS];
  logic [5:0]          bursts [CONTEXTS];

  // completion of one done context a cycle: a context waiting only for its
  // last response completes in the cycle that the response arrives
  logic [CONTEXTS-1:0] done;
  logic [CONTEXTS-1:0] done_held;
  logic [CONTEXTS-1:0] last_burst;
  logic [CONTEXTS-1:0] free_now;
  logic                release_valid;
  logic [CTX_W-1:0]    release_ctx;
  logic                release_error;

  always_comb begin
    for (int ctx = 0; ctx < CONTEXTS; ctx++)
      done[ctx] = done_held[ctx] || (rsp_valid && rsp_ctx == CTX_W'(ctx) && last_burst[ctx]);
  end

  // the freed context is one-hot from a prefix of the done vector, beside its index
  logic [6:0]          release_first;
  logic [CONTEXTS-1:0] done_below;

  always_comb begin
    for (int ctx = 0; ctx < CONTEXTS; ctx++)
      done_below[ctx] = |(done & ((CONTEXTS'(1) << ctx) - CONTEXTS'(1)));
  end

  assign release_first = first_set(64'(done));
  assign release_valid = release_first[6] && cpl_room;
  assign release_ctx = CTX_W'(release_first[5:0]);
  assign free_now = cpl_room ? done & ~done_below : '0;

  // the record is read a cycle after the free, before the context can be taken again
  logic             push_held;
  logic [CTX_W-1:0] push_ctx;
  logic             push_error;

  always_ff @(posedge clk) begin
    if (rst)
      push_held <= 1'b0;
    else
      push_held <= release_valid;
    push_ctx <= release_ctx;
    push_error <= release_error;
  end

  assign release_error = rsp_valid && rsp_err && rsp_ctx == release_ctx;
  assign cpl_push = push_held;
  assign cpl_qp = qp[push_ctx];
  assign cpl_opcode = opcode[push_ctx];
  assign cpl_status = push_error && status[push_ctx] == ST_OK ? ST_HOST_ERR : status[push_ctx];
  assign cpl_length = length[push_ctx];

  // link read at D2: the youngest busy context of the queue pair, unless it
  // is freed at the edge that registers the read
  logic [CONTEXTS-1:0] link_read;
  logic [CONTEXTS-1:0] link_hold;
  logic [CONTEXTS-1:0] link_write;
  logic [CTX_W-1:0]    link_index;

  always_comb begin
    for (int ctx = 0; ctx < CONTEXTS; ctx++)
      link_read[ctx] = busy[ctx] && youngest[ctx] && qp[ctx] == link_qp;
  end

  always_ff @(posedge clk) begin
    link_hold <= link_read & ~free_now;
  end

  // the link written at D3 is cleared again when its context frees at that edge
  assign link_write = link_hold & ~free_now;

  // link_hold is one-hot, so its index is an OR per bit
  always_comb begin
    link_index = '0;
    for (int ctx = 0; ctx < CONTEXTS; ctx++)
      link_index = link_index | (CTX_W'(ctx) & {CTX_W{link_hold[ctx]}});
  end

  // free context for the next decision, never one taken at this edge; the
  // one freed at this edge is offered only when no other is free. The choice
  // is made for both outcomes of the decision, which arrives late.
  logic [CONTEXTS-1:0] idle;
  logic [CONTEXTS-1:0] idle_taken;
  logic [6:0]          idle_first;
  logic [6:0]          idle_first_kept;
  logic [6:0]          idle_first_taken;

  always_comb begin
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      idle[ctx] = !busy[ctx];
      idle_taken[ctx] = !busy[ctx] && alloc_ctx != CTX_W'(ctx);
    end
  end

  assign idle_first_kept = first_set(64'(idle));
  assign idle_first_taken = first_set(64'(idle_taken));
  assign idle_first = alloc_valid ? idle_first_taken : idle_first_kept;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
      free_ctx <= '0;
    end else if (idle_first[6]) begin
      free_valid <= 1'b1;
      free_ctx <= CTX_W'(idle_first[5:0]);
    end else begin
      free_valid <= release_valid;
      free_ctx <= release_ctx;
    end
  end

  // abort on a host reset: every frame with data not yet acknowledged
  logic [CONTEXTS-1:0] abort_now;

  always_comb begin
    for (int ctx = 0; ctx < CONTEXTS; ctx++)
      abort_now[ctx] = host_hold && busy[ctx] && writes[ctx]
                       && (bursts[ctx] != '0 || rest[ctx] || passes[ctx] != '0);
  end

  // per context updates
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      linked <= '0;
      youngest <= '0;
      rest <= '0;
      writes <= '0;
      ctx_aborted <= '0;
      done_held <= '0;
      last_burst <= '0;
      finished <= '0;
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        passes[ctx] <= '0;
        bursts[ctx] <= '0;
      end
    end else begin
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        logic [1:0] pass_count;
        logic [5:0] burst_count;
        logic       busy_next;
        logic       linked_next;
        logic       rest_next;
        logic       alloc_here;
        logic       burst_add;
        logic       burst_sub;
        logic       pass_add;
        logic       pass_sub;
        logic       bursts_zero;
        logic       bursts_one;
        logic       passes_zero;
        logic       ready;

        alloc_here = alloc_valid && alloc_ctx == CTX_W'(ctx);
        pass_count = passes[ctx];
        burst_count = bursts[ctx];
        busy_next = busy[ctx];
        linked_next = linked[ctx];
        rest_next = rest[ctx];

        if (free_now[ctx]) begin
          busy_next = 1'b0;
          youngest[ctx] <= 1'b0;
          ctx_aborted[ctx] <= 1'b0;
        end

        if (busy[ctx] && linked[ctx] && release_valid && link[ctx] == release_ctx)
          linked_next = 1'b0;

        if (alloc_valid && link_write[ctx])
          youngest[ctx] <= 1'b0;

        if (burst_valid && burst_ctx == CTX_W'(ctx))
          burst_count = burst_count + 6'd1;
        if (rsp_valid && rsp_ctx == CTX_W'(ctx) && burst_count != '0)
          burst_count = burst_count - 6'd1;
        if (placed_valid && placed_ctx == CTX_W'(ctx) && pass_count != '0)
          pass_count = pass_count - 2'd1;
        if (rest_valid && rest_ctx == CTX_W'(ctx)) begin
          rest_next = 1'b0;
          if (rest_pass)
            pass_count = pass_count + 2'd1;
        end
        if (rest_gone_valid && rest_gone_ctx == CTX_W'(ctx))
          rest_next = 1'b0;
        if (abort_now[ctx]) begin
          burst_count = '0;
          ctx_aborted[ctx] <= 1'b1;
        end

        if (alloc_valid && alloc_ctx == CTX_W'(ctx)) begin
          busy_next = 1'b1;
          youngest[ctx] <= 1'b1;
          linked_next = |link_write;
          rest_next = alloc_rest;
          writes[ctx] <= alloc_writes;
          ctx_aborted[ctx] <= 1'b0;
          pass_count = 2'(alloc_pass);
          burst_count = '0;
        end

        busy[ctx] <= busy_next;
        linked[ctx] <= linked_next;
        rest[ctx] <= rest_next;
        passes[ctx] <= pass_count;
        bursts[ctx] <= burst_count;

        // the counts after this edge are judged from the counts before it,
        // beside the adders, because the events arrive late
        burst_add = burst_valid && burst_ctx == CTX_W'(ctx);
        burst_sub = rsp_valid && rsp_ctx == CTX_W'(ctx);
        pass_sub = placed_valid && placed_ctx == CTX_W'(ctx);
        pass_add = rest_valid && rest_ctx == CTX_W'(ctx) && rest_pass;
        if (burst_add)
          bursts_zero = burst_sub && bursts[ctx] == '0;
        else
          bursts_zero = bursts[ctx] == '0 || (burst_sub && bursts[ctx] == 6'd1);
        if (burst_add)
          bursts_one = burst_sub ? bursts[ctx] == 6'd1 : bursts[ctx] == '0;
        else
          bursts_one = burst_sub ? bursts[ctx] == 6'd2 : bursts[ctx] == 6'd1;
        passes_zero = !pass_add && (passes[ctx] == '0 || (pass_sub && passes[ctx] == 2'd1));
        ready = !free_now[ctx] && busy[ctx] && !linked[ctx] && !alloc_here && passes_zero && !rest_next;

        // a successor unlinked at this edge is seen as done one cycle later
        done_held[ctx] <= ready && (abort_now[ctx] || bursts_zero);
        last_burst[ctx] <= ready && !abort_now[ctx] && bursts_one;

        // every beat placed or dropped and every burst answered, whether or
        // not the completion has room
        finished[ctx] <= !alloc_here && passes_zero && !rest_next && (abort_now[ctx] || bursts_zero);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      if (alloc_valid && alloc_ctx == CTX_W'(ctx)) begin
        link[ctx] <= link_index;
        qp[ctx] <= alloc_qp;
        opcode[ctx] <= alloc_opcode;
        length[ctx] <= alloc_length;
        status[ctx] <= alloc_status;
      end else if (abort_now[ctx]) begin
        status[ctx] <= ST_ABORTED;
      end else if (rest_valid && rest_ctx == CTX_W'(ctx) && rest_status != ST_OK) begin
        status[ctx] <= rest_status;
      end else if (rsp_valid && rsp_ctx == CTX_W'(ctx) && rsp_err && status[ctx] == ST_OK) begin
        status[ctx] <= ST_HOST_ERR;
      end
    end
  end

  // register commands and their drain
  localparam logic [2:0] CMD_IDLE = 3'd0;
  localparam logic [2:0] CMD_KEY_SLOT = 3'd1;
  localparam logic [2:0] CMD_INV_WALK = 3'd2;
  localparam logic [2:0] CMD_SETTLE = 3'd3;
  localparam logic [2:0] CMD_DRAIN = 3'd4;

  logic [2:0] cmd_state;
  logic       cmd_inv;
  logic [2:0] settle;

  // headers whose lookup began before the command took effect reach D3 within
  // six cycles, so the busy contexts are sampled that late to count them too.
  localparam logic [2:0] SETTLE_CYCLES = 3'd6;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_state <= CMD_IDLE;
      cmd_inv <= 1'b0;
      settle <= '0;
      key_pending <= 1'b0;
      inv_start <= 1'b0;
      request_mark <= 1'b0;
      cmd_done <= 1'b0;
      drain <= '0;
    end else begin
      inv_start <= 1'b0;
      request_mark <= 1'b0;
      cmd_done <= 1'b0;
      drain <= drain & ~finished;
      case (cmd_state)
        CMD_IDLE: begin
          if (cmd_valid && cmd_kind == CMD_KEY) begin
            cmd_state <= CMD_KEY_SLOT;
            cmd_inv <= 1'b0;
            key_pending <= 1'b1;
          end else if (cmd_valid && cmd_kind == CMD_INV) begin
            cmd_state <= CMD_INV_WALK;
            cmd_inv <= 1'b1;
            inv_start <= 1'b1;
            request_mark <= 1'b1;
          end
        end
        CMD_KEY_SLOT: begin
          if (slot_key) begin
            key_pending <= 1'b0;
            request_mark <= 1'b1;
            settle <= SETTLE_CYCLES;
            cmd_state <= CMD_SETTLE;
          end
        end
        CMD_INV_WALK: begin
          if (!inv_busy && !inv_start) begin
            settle <= SETTLE_CYCLES;
            cmd_state <= CMD_SETTLE;
          end
        end
        CMD_SETTLE: begin
          settle <= settle - 3'd1;
          if (settle == '0) begin
            drain <= busy & ~free_now;
            cmd_state <= CMD_DRAIN;
          end
        end
        default: begin
          if (drain == '0 && request_drained && !old_open) begin
            cmd_done <= 1'b1;
            cmd_state <= CMD_IDLE;
          end
        end
      endcase
    end
  end

  // status, with the busy count summed in two halves over two cycles
  localparam int HALF = CONTEXTS / 2;

  logic [7:0] busy_low;
  logic [7:0] busy_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_low <= '0;
      busy_high <= '0;
      stat_ctx_busy <= '0;
      stat_inv_busy <= 1'b0;
    end else begin
      busy_low <= 8'($countones(busy[HALF-1:0]));
      busy_high <= 8'($countones(busy[CONTEXTS-1:HALF]));
      stat_ctx_busy <= busy_low + busy_high;
      stat_inv_busy <= cmd_inv && cmd_state != CMD_IDLE;
    end
  end

endmodule
