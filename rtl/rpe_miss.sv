module rpe_miss
  import rpe_pkg::*;
#(
  parameter int CONTEXTS = 32,
  localparam int CTX_W = $clog2(CONTEXTS)
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                reg_rst_r,
  input  logic                host_rst_r,

  input  logic                line_out_valid,
  input  logic [BEAT_W-1:0]   line_out_data,
  input  logic                line_out_last,
  input  logic                line_out_head,
  input  logic                line_out_replay,
  input  logic [1:0]          line_out_action,
  input  logic [12:0]         line_out_offset,

  input  logic                park_valid,
  input  logic [HASH_W-1:0]   park_list,
  input  logic                park_rest,
  input  logic                park_waits,
  input  logic [PPN_W-1:0]    park_vpn,
  input  logic [PD_W-1:0]     park_pd,
  input  logic [QP_W-1:0]     park_qp,
  input  logic [OPC_W-1:0]    park_opcode,
  input  logic [CTX_W-1:0]    park_ctx,
  input  logic [12:0]         park_split,
  input  logic [3:0]          park_blocks,

  input  logic                out_valid,
  input  logic [1:0]          out_kind,
  input  logic [PPN_W-1:0]    out_vpn,
  input  logic [CTX_W-1:0]    out_ctx,

  output logic                replay_valid,
  output logic                replay_hold,
  output logic [BEAT_W-1:0]   replay_head_data,
  output logic [55:0]         replay_head_user,
  output logic [7:0]          replay_beats,
  input  logic                replay_grant,
  input  logic                replay_pull,
  output logic                replay_beat_valid,
  output logic [BEAT_W-1:0]   replay_beat_data,
  output logic [KEEP_W-1:0]   replay_beat_keep,
  output logic                replay_beat_last,

  output logic                replay_rest,
  output logic [CTX_W-1:0]    replay_ctx,
  output logic                kept_valid,
  output logic                kept_fail,
  output logic [PPN_W-1:0]    kept_vpn,
  output logic [PPN_W-1:0]    kept_ppn,
  output logic                kept_size,

  input  logic                free_valid,
  input  logic [CONTEXTS-1:0] ctx_aborted,
  output logic                rest_gone_valid,
  output logic [CTX_W-1:0]    rest_gone_ctx,

  output logic                list_free_valid,
  output logic [HASH_W-1:0]   list_free,
  output logic [4:0]          park_return_blocks,
  output logic [1:0]          park_return_records,

  output logic [127:0]        xlt_req_data,
  output logic                xlt_req_valid,
  input  logic                xlt_req_ready,
  input  logic [61:0]         xlt_rsp_data,
  input  logic                xlt_rsp_valid,
  output logic                xlt_rsp_ready,

  output logic                fill_pending,
  input  logic                slot_fill,
  output logic [PPN_W-1:0]    fill_vpn,
  output logic [PD_W-1:0]     fill_pd,
  output logic [PPN_W-1:0]    fill_ppn,
  output logic                fill_size,

  input  logic                inv_start,
  input  logic [1:0]          inv_kind,
  input  logic [42:0]         inv_region,
  input  logic [PD_W-1:0]     inv_pd,
  input  logic                request_mark,
  output logic                request_drained,

  output logic [7:0]          stat_parked,
  output logic [7:0]          stat_stray
);

  localparam int LISTS = 64;
  localparam int RECORDS = 256;
  localparam int BLOCKS = 64;
  localparam int SLOTS = 8;
  localparam int BANKS = 4;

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

  // replay outcomes from the decision
  localparam logic [1:0] OUT_DONE = 2'd0;
  localparam logic [1:0] OUT_REWAIT = 2'd2;
  localparam logic [1:0] OUT_CONVERT = 2'd3;

  // fields a parked header carries in its reserved bits
  localparam int HEADER_QP = 109;
  localparam int HEADER_PD = 133;
  localparam int HEADER_OPCODE = 157;
  localparam int HEADER_END = 165;

  typedef struct packed {
    logic [2:0]        unused;
    logic [3:0]        blocks;
    logic [QP_W-1:0]   qp;
    logic [PD_W-1:0]   pd;
    logic [PPN_W-1:0]  vpn;
    logic [5:0]        ctx;
    logic [5:0]        last;
    logic [5:0]        first;
    logic              waits;
    logic              converted;
    logic              rest;
  } record_t;

  // request slot states
  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_ASKED = 2'd1;
  localparam logic [1:0] SLOT_ANSWERED = 2'd2;

  // context aborts and invalidations are taken a cycle late. A remainder
  // whose abort is not yet seen replays, and the decision then ends it.
  logic [CONTEXTS-1:0] aborted;
  logic                free_seen;
  logic                inv_seen;
  logic [1:0]          inv_seen_kind;
  logic [42:0]         inv_seen_region;
  logic [PD_W-1:0]     inv_seen_pd;

  always_ff @(posedge clk) begin
    if (rst) begin
      aborted <= '0;
      free_seen <= 1'b0;
      inv_seen <= 1'b0;
    end else begin
      aborted <= ctx_aborted;
      free_seen <= free_valid;
      inv_seen <= inv_start;
    end
    inv_seen_kind <= inv_kind;
    inv_seen_region <= inv_region;
    inv_seen_pd <= inv_pd;
  end

  // parking records are appended one edge after the decision, which is still
  // before the frame's header leaves the delay line
  logic                append_valid;
  logic [HASH_W-1:0]   append_list;
  logic                append_rest;
  logic                append_waits;
  logic [PPN_W-1:0]    append_vpn;
  logic [PD_W-1:0]     append_pd;
  logic [QP_W-1:0]     append_qp;
  logic [OPC_W-1:0]    append_opcode;
  logic [CTX_W-1:0]    append_ctx;
  logic [12:0]         append_split;
  logic [3:0]          append_blocks;

  always_ff @(posedge clk) begin
    if (rst)
      append_valid <= 1'b0;
    else
      append_valid <= park_valid;
  end

  always_ff @(posedge clk) begin
    if (park_valid) begin
      append_list <= park_list;
      append_rest <= park_rest;
      append_waits <= park_waits;
      append_vpn <= park_vpn;
      append_pd <= park_pd;
      append_qp <= park_qp;
      append_opcode <= park_opcode;
      append_ctx <= park_ctx;
      append_split <= park_split;
      append_blocks <= park_blocks;
    end
  end

  // block and record free lists

  logic [5:0]   block_next [BLOCKS];
  logic [5:0]   block_top;
  logic         block_take;
  logic         block_give;
  logic [5:0]   block_give_first;
  logic [5:0]   block_give_last;
  logic         block_link;
  logic [5:0]   block_link_from;
  logic [5:0]   block_link_to;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_top <= '0;
      for (int block = 0; block < BLOCKS; block++)
        block_next[block] <= 6'(block + 1);
    end else begin
      if (block_link)
        block_next[block_link_from] <= block_link_to;
      if (block_give && block_take) begin
        block_next[block_give_last] <= block_next[block_top];
        block_top <= block_give_first;
      end else if (block_give) begin
        block_next[block_give_last] <= block_top;
        block_top <= block_give_first;
      end else if (block_take) begin
        block_top <= block_next[block_top];
      end
    end
  end

  logic [7:0]   record_next [RECORDS];
  logic [7:0]   record_top;
  logic [7:0]   record_second;
  logic [8:0]   records_used;
  logic         record_give;
  logic [7:0]   record_given;
  logic [RECORDS-1:0] record_written;

  // list heads and tails
  logic [LISTS-1:0] list_busy;
  logic [7:0]       list_head [LISTS];
  logic [7:0]       list_tail [LISTS];
  logic [LISTS-1:0] list_seen;
  logic [LISTS-1:0] list_waits;
  logic [LISTS-1:0] list_rest;
  logic [2:0]       list_slot [LISTS];
  logic [5:0]       list_ctx [LISTS];
  logic [LISTS-1:0] list_written;

  // the head record of a list leaves it
  logic             head_leave;
  logic [5:0]       head_leave_list;
  logic [7:0]       head_leave_next;
  logic             head_leave_last;
  logic             list_empties;
  logic             link_write;
  logic [7:0]       append_tail;

  // a list's tail is looked up when the park is announced, and the head
  // that leaves brings its successor and whether it was the tail
  assign list_empties = head_leave && head_leave_last && head_leave_list == append_list;
  assign link_write = append_valid && list_busy[append_list] && !list_empties;

  always_ff @(posedge clk) begin
    if (park_valid)
      append_tail <= append_valid && append_list == park_list ? record_top : list_tail[park_list];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_top <= '0;
      record_second <= 8'd1;
      records_used <= '0;
      list_busy <= '0;
      for (int record = 0; record < RECORDS; record++)
        record_next[record] <= 8'(record + 1);
    end else begin
      records_used <= records_used + 9'(append_valid) - 9'(record_give);

      // append at the tail, unless the list empties at this edge
      if (link_write)
        record_next[append_tail] <= record_top;
      if (append_valid)
        list_tail[append_list] <= record_top;

      if (head_leave) begin
        if (head_leave_last)
          list_busy[head_leave_list] <= 1'b0;
        else
          list_head[head_leave_list] <= head_leave_next;
      end

      if (append_valid && (!list_busy[append_list] || list_empties)) begin
        list_busy[append_list] <= 1'b1;
        list_head[append_list] <= record_top;
      end

      if (record_give && append_valid) begin
        record_next[record_given] <= record_second;
        record_top <= record_given;
      end else if (record_give) begin
        record_next[record_given] <= record_top;
        record_top <= record_given;
        record_second <= record_top;
      end else if (append_valid) begin
        record_top <= record_second;
        record_second <= record_next[record_second];
      end
    end
  end

  // parking buffer: beat i of a block sits in bank i[1:0]

  logic [BANKS-1:0]  bank_ce;
  logic [BANKS-1:0]  bank_we;
  logic [7:0]        bank_addr [BANKS];
  logic [BEAT_W-1:0] bank_wdata;
  logic [BEAT_W-1:0] bank_rdata [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar half = 0; half < 2; half++) begin : g_half
      rpe_sram_256x128 u_beat (
        .clk   (clk),
        .ce    (bank_ce[bank]),
        .we    (bank_we[bank]),
        .addr  (bank_addr[bank]),
        .wdata (bank_wdata[half*128 +: 128]),
        .rdata (bank_rdata[bank][half*128 +: 128])
      );
    end
  end

  // parking writer

  typedef struct packed {
    logic [7:0]        record;
    logic [HASH_W-1:0] list;
    logic              rest;
    logic              waits;
    logic [PPN_W-1:0]  vpn;
    logic [PD_W-1:0]   pd;
    logic [QP_W-1:0]   qp;
    logic [OPC_W-1:0]  opcode;
    logic [5:0]        ctx;
    logic [12:0]       split;
    logic [3:0]        blocks;
  } park_t;

  localparam int PARK_DEPTH = 4;

  park_t       park_queue [PARK_DEPTH];
  logic [1:0]  park_head;
  logic [1:0]  park_tail;
  park_t       writing;
  logic        write_active;
  logic [3:0]  write_index;
  logic [5:0]  write_first;
  logic [5:0]  write_last;
  logic [3:0]  write_used;
  logic        write_start;
  logic        write_beat;
  logic        write_new_block;
  logic [5:0]  write_block;
  logic [3:0]  write_position;
  logic [BEAT_W-1:0] write_data;
  logic        write_end;

  always_ff @(posedge clk) begin
    if (append_valid) begin
      park_queue[park_tail].record <= record_top;
      park_queue[park_tail].list <= append_list;
      park_queue[park_tail].rest <= append_rest;
      park_queue[park_tail].waits <= append_waits;
      park_queue[park_tail].vpn <= append_vpn;
      park_queue[park_tail].pd <= append_pd;
      park_queue[park_tail].qp <= append_qp;
      park_queue[park_tail].opcode <= append_opcode;
      park_queue[park_tail].ctx <= 6'(append_ctx);
      park_queue[park_tail].split <= append_split;
      park_queue[park_tail].blocks <= append_blocks;
    end
  end

  park_t entry;

  assign entry = write_start ? park_queue[park_head] : writing;

  assign write_start = line_out_valid && line_out_head && !line_out_replay
                       && (line_out_action == ACT_PARK_ALL || line_out_action == ACT_PARK_REST);

  // a remainder keeps the header and the beats from the one holding the split
  assign write_beat = write_start
                      || (write_active && line_out_valid && !line_out_head && !line_out_replay
                          && (!writing.rest || {1'b0, line_out_offset} + 14'd32 > {1'b0, writing.split}));
  assign write_new_block = write_start || (write_beat && write_index == '0);
  assign write_block = write_new_block ? block_top : write_last;
  assign write_position = write_start ? 4'd0 : write_index;
  assign write_end = write_start ? line_out_last
                                 : (write_active && line_out_valid && !line_out_replay && line_out_last);

  always_comb begin
    write_data = line_out_data;
    if (write_start) begin
      write_data[BEAT_W-1:109] = '0;
      write_data[HEADER_QP +: QP_W] = entry.qp;
      write_data[HEADER_PD +: PD_W] = entry.pd;
      write_data[HEADER_OPCODE +: OPC_W] = entry.opcode;
    end
  end

  assign block_take = write_new_block && write_beat;
  assign block_link = write_beat && write_new_block && !write_start;
  assign block_link_from = write_last;
  assign block_link_to = block_top;

  // record written once its frame is parked
  logic     record_pending;
  record_t  pending_record;
  logic [7:0] pending_index;
  logic [5:0] pending_list;

  always_ff @(posedge clk) begin
    if (rst) begin
      park_head <= '0;
      park_tail <= '0;
      write_active <= 1'b0;
      write_index <= '0;
    end else begin
      if (append_valid)
        park_tail <= park_tail + 2'd1;
      if (write_start) begin
        park_head <= park_head + 2'd1;
        writing <= park_queue[park_head];
        write_active <= !line_out_last;
      end else if (write_end) begin
        write_active <= 1'b0;
      end
      if (write_beat)
        write_index <= write_position + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_start) begin
      write_first <= block_top;
      write_last <= block_top;
      write_used <= 4'd1;
    end else if (block_link) begin
      write_last <= block_top;
      write_used <= write_used + 4'd1;
    end
  end

  // fault queue macros, one port: rewrites, then record writes, then reads

  logic         queue_ce;
  logic         queue_we;
  logic [7:0]   queue_addr;
  record_t      queue_wdata;
  logic [127:0] queue_rdata;
  record_t      queue_record;

  assign queue_record = queue_rdata;

  rpe_sram_256x64 u_queue_low (
    .clk   (clk),
    .ce    (queue_ce),
    .we    (queue_we),
    .addr  (queue_addr),
    .wdata (queue_wdata[63:0]),
    .rdata (queue_rdata[63:0])
  );

  rpe_sram_256x64 u_queue_high (
    .clk   (clk),
    .ce    (queue_ce),
    .we    (queue_we),
    .addr  (queue_addr),
    .wdata (queue_wdata[127:64]),
    .rdata (queue_rdata[127:64])
  );

  // request slots

  logic [1:0]        slot_state [SLOTS];
  logic [SLOTS-1:0]  slot_sent;
  logic [SLOTS-1:0]  slot_stale;
  logic [SLOTS-1:0]  slot_fail;
  logic [SLOTS-1:0]  slot_size;
  logic [PPN_W-1:0]  slot_vpn [SLOTS];
  logic [PD_W-1:0]   slot_pd [SLOTS];
  logic [QP_W-1:0]   slot_qp [SLOTS];
  logic [PPN_W-1:0]  slot_ppn [SLOTS];
  logic [6:0]        slot_waiters [SLOTS];
  logic [SLOTS-1:0]  outstanding;
  logic [SLOTS-1:0]  drain_mask;
  logic [SLOTS-1:0]  slot_twins [SLOTS];

  // replay scheduler state

  localparam logic [2:0] RP_IDLE = 3'd0;
  localparam logic [2:0] RP_RECORD = 3'd1;
  localparam logic [2:0] RP_HEADER = 3'd2;
  localparam logic [2:0] RP_HEADER_WAIT = 3'd3;
  localparam logic [2:0] RP_HEADER_DATA = 3'd4;
  localparam logic [2:0] RP_OFFER = 3'd5;
  localparam logic [2:0] RP_STREAM = 3'd6;

  logic [2:0]   replay_state;
  logic [5:0]   replay_list;
  logic [7:0]   replay_index;
  logic [2:0]   replay_slot;
  logic         replay_waits;
  record_t      replay_record;
  logic         replay_aborted;
  logic         replay_outcome_seen;
  logic [1:0]   replay_outcome;
  logic [PPN_W-1:0] replay_outcome_vpn;
  logic [5:0]   replay_outcome_ctx;
  logic         drain_valid;
  logic [5:0]   drain_list;

  // reader position
  logic [5:0]   read_block;
  logic [3:0]   read_index;
  logic [7:0]   read_left;
  logic [7:0]   read_skip;
  logic [7:0]   pulls;
  logic [31:0]  last_keep;
  logic         read_issue;
  logic         read_header;
  logic [1:0]   read_bank;
  logic         read_pipe_valid;
  logic         read_pipe_last;
  logic [1:0]   read_pipe_bank;
  logic         read_done;

  // list readiness

  logic [LISTS-1:0] list_ready;
  logic [LISTS-1:0] list_drop;
  logic [LISTS-1:0] list_unseen;
  logic [LISTS-1:0] list_aborted;
  logic [LISTS-1:0] list_answered;

  // a list's abort and answer flags follow its context and slot a cycle
  // late, inside the quiet time of the picks
  always_ff @(posedge clk) begin
    for (int list = 0; list < LISTS; list++) begin
      list_aborted[list] <= aborted[CTX_W'(list_ctx[list])];
      list_answered[list] <= slot_state[list_slot[list]] == SLOT_ANSWERED && !slot_stale[list_slot[list]];
    end
  end

  always_comb begin
    for (int list = 0; list < LISTS; list++) begin
      list_drop[list] = list_busy[list] && list_seen[list] && list_rest[list] && list_aborted[list];
      list_ready[list] = list_busy[list] && list_seen[list] && (!list_waits[list] || list_answered[list])
                         && (list_rest[list] || free_seen) && !host_rst_r;
      list_unseen[list] = list_busy[list] && !list_seen[list] && list_written[list];
    end
  end

  // fault queue port arbitration

  logic        rewrite;
  record_t     rewrite_record;
  logic        examine_start;
  logic        examine_apply;
  logic [5:0]  examine_list;
  logic        replay_read;
  logic        examine_busy;
  logic [2:0]  examine_stage;
  logic [5:0]  examine_pending_list;

  logic [LISTS-1:0] pick_vector;
  logic             pick_valid;
  logic [5:0]       pick_list;
  logic             unseen_valid;
  logic [5:0]       unseen_list;

  always_comb begin
    logic [6:0] pick_first;
    logic [6:0] unseen_first;
    pick_vector = list_ready | list_drop;
    pick_first = first_set(pick_vector);
    pick_valid = pick_first[6];
    pick_list = pick_first[5:0];
    if (drain_valid && pick_vector[drain_list])
      pick_list = drain_list;
    unseen_first = first_set(list_unseen);
    unseen_valid = unseen_first[6];
    unseen_list = unseen_first[5:0];
  end

  // the choice of list is registered. A choice is used only two cycles after
  // the scheduler or the examiner last changed a list, so it is never stale.
  logic       pick_held;
  logic [5:0] pick_held_list;
  logic       unseen_held;
  logic [5:0] unseen_held_list;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_held <= 1'b0;
      unseen_held <= 1'b0;
    end else begin
      pick_held <= pick_valid;
      unseen_held <= unseen_valid;
    end
    pick_held_list <= pick_list;
    unseen_held_list <= unseen_list;
  end

  logic [1:0] replay_quiet;

  always_ff @(posedge clk) begin
    if (rst || replay_state != RP_IDLE || examine_apply)
      replay_quiet <= '0;
    else if (replay_quiet != 2'd2)
      replay_quiet <= replay_quiet + 2'd1;
  end

  assign replay_read = replay_state == RP_IDLE && replay_quiet == 2'd2 && pick_held
                       && !rewrite && !record_pending;
  assign examine_start = !examine_busy && unseen_held && !rewrite && !record_pending && !replay_read
                         && !(replay_state != RP_IDLE && replay_list == unseen_held_list);
  assign examine_list = unseen_held_list;

  always_comb begin
    queue_ce = 1'b0;
    queue_we = 1'b0;
    queue_addr = '0;
    queue_wdata = '0;
    if (rewrite) begin
      queue_ce = 1'b1;
      queue_we = 1'b1;
      queue_addr = replay_index;
      queue_wdata = rewrite_record;
    end else if (record_pending) begin
      queue_ce = 1'b1;
      queue_we = 1'b1;
      queue_addr = pending_index;
      queue_wdata = pending_record;
    end else if (replay_read) begin
      queue_ce = 1'b1;
      queue_addr = list_head[pick_held_list];
    end else if (examine_start) begin
      queue_ce = 1'b1;
      queue_addr = list_head[examine_list];
    end
  end

  // record of a parked frame
  always_ff @(posedge clk) begin
    if (rst) begin
      record_pending <= 1'b0;
    end else if (write_end) begin
      record_pending <= 1'b1;
      pending_index <= entry.record;
      pending_list <= entry.list;
      pending_record <= '0;
      pending_record.blocks <= write_start ? 4'd1 : write_used + 4'(block_link);
      pending_record.qp <= entry.qp;
      pending_record.pd <= entry.pd;
      pending_record.vpn <= entry.vpn;
      pending_record.ctx <= entry.ctx;
      pending_record.first <= write_start ? block_top : write_first;
      pending_record.last <= write_block;
      pending_record.waits <= entry.waits;
      pending_record.converted <= 1'b0;
      pending_record.rest <= entry.rest;
    end else if (!rewrite) begin
      record_pending <= 1'b0;
    end
  end

  logic pending_lands;
  logic [7:0] next_head;

  assign pending_lands = record_pending && !rewrite;
  assign next_head = head_leave_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_written <= '0;
    end else begin
      if (pending_lands)
        record_written[pending_index] <= 1'b1;
      if (record_give)
        record_written[record_given] <= 1'b0;
    end
  end

  // a list's head may be examined once its record is in the macros
  always_ff @(posedge clk) begin
    if (rst) begin
      list_written <= '0;
    end else begin
      if (head_leave)
        list_written[head_leave_list] <= record_written[next_head] || (pending_lands && pending_index == next_head);
      if (append_valid && (!list_busy[append_list] || list_empties))
        list_written[append_list] <= 1'b0;
      if (pending_lands && list_busy[pending_list] && list_head[pending_list] == pending_index
          && !(head_leave && head_leave_list == pending_list))
        list_written[pending_list] <= 1'b1;
    end
  end

  // parking space not used by a parked frame goes back to admission
  logic [3:0] write_unused;

  assign write_unused = entry.blocks - (write_start ? 4'd1 : write_used + 4'(block_link));

  // examination of a new head record

  logic              examine_rest;
  logic              examine_waits;
  logic [5:0]        examine_ctx;
  logic [PPN_W-1:0]  examine_vpn;
  logic [PD_W-1:0]   examine_pd;
  logic [QP_W-1:0]   examine_qp;
  logic    slot_match_valid;
  logic [2:0] slot_match;
  logic    slot_free_valid;
  logic [2:0] slot_free;
  logic    found_match_valid;
  logic [2:0] found_match;
  logic    found_free_valid;
  logic [2:0] found_free;
  logic    match_kept;
  logic [2:0] examine_slot;
  logic    examine_take_slot;
  logic [SLOTS-1:0] examine_same;
  logic [SLOTS-1:0] examine_twins;

  always_ff @(posedge clk) begin
    if (rst) begin
      examine_busy <= 1'b0;
      examine_stage <= '0;
    end else if (examine_start) begin
      examine_busy <= 1'b1;
      examine_stage <= 3'd1;
      examine_pending_list <= examine_list;
    end else if (examine_busy) begin
      examine_stage <= examine_stage + 3'd1;
      if (examine_stage == 3'd4)
        examine_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (examine_busy && examine_stage == 3'd1) begin
      examine_rest <= queue_record.rest;
      examine_waits <= queue_record.waits;
      examine_ctx <= queue_record.ctx;
      examine_vpn <= queue_record.vpn;
      examine_pd <= queue_record.pd;
      examine_qp <= queue_record.qp;
    end
  end

  always_comb begin
    found_match_valid = 1'b0;
    found_match = '0;
    found_free_valid = 1'b0;
    found_free = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      examine_same[slot] = slot_vpn[slot] == examine_vpn && slot_pd[slot] == examine_pd;
      if (slot_state[slot] != SLOT_FREE && !slot_stale[slot] && examine_same[slot]) begin
        found_match_valid = 1'b1;
        found_match = 3'(slot);
      end
      if (slot_state[slot] == SLOT_FREE && !outstanding[slot]) begin
        found_free_valid = 1'b1;
        found_free = 3'(slot);
      end
    end
  end

  // the search is registered. Only the examiner takes slots, so a free slot
  // stays free, and a matching slot is checked again for a release or an
  // invalidation in between.
  always_ff @(posedge clk) begin
    if (examine_busy && examine_stage == 3'd2) begin
      slot_match_valid <= found_match_valid;
      slot_match <= found_match;
      slot_free_valid <= found_free_valid;
      slot_free <= found_free;
      examine_twins <= examine_same;
    end
  end

  assign match_kept = slot_match_valid && slot_state[slot_match] != SLOT_FREE && !slot_stale[slot_match];
  assign examine_slot = match_kept ? slot_match : slot_free;

  // a marked remainder is dropped at the head without asking the agent
  logic examine_marked;

  assign examine_marked = examine_rest && aborted[CTX_W'(examine_ctx)];
  assign examine_apply = examine_busy && examine_stage == 3'd3
                         && (!examine_waits || examine_marked || match_kept || slot_free_valid);
  assign examine_take_slot = examine_apply && examine_waits && !examine_marked && !match_kept;

  // replay scheduler

  logic        outcome_apply;
  logic        replay_drop_now;

  // the record leaves its list once its beats are read and its outcome is known
  assign read_done = read_left == '0 && !read_pipe_valid && !replay_beat_valid;
  assign outcome_apply = replay_state == RP_STREAM && replay_outcome_seen && read_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_state <= RP_IDLE;
      replay_outcome_seen <= 1'b0;
      drain_valid <= 1'b0;
    end else begin
      case (replay_state)
        RP_IDLE: begin
          if (replay_read) begin
            replay_state <= RP_RECORD;
            replay_list <= pick_held_list;
            replay_index <= list_head[pick_held_list];
            replay_slot <= list_slot[pick_held_list];
            replay_waits <= list_waits[pick_held_list];
          end
        end
        RP_RECORD: begin
          replay_record <= queue_record;
          replay_aborted <= aborted[CTX_W'(queue_record.ctx)];
          replay_state <= RP_HEADER;
        end
        RP_HEADER: begin
          if (replay_drop_now)
            replay_state <= RP_IDLE;
          else if (read_issue)
            replay_state <= RP_HEADER_WAIT;
        end
        RP_HEADER_WAIT: begin
          replay_state <= RP_HEADER_DATA;
        end
        RP_HEADER_DATA: begin
          replay_state <= RP_OFFER;
        end
        // no grant comes while the host side is in reset, so the offer is withdrawn and the record
        // stays at its head. A marked remainder is then picked again and dropped, and a whole frame
        // replays after the reset.
        RP_OFFER: begin
          if (replay_grant) begin
            replay_state <= RP_STREAM;
            replay_outcome_seen <= 1'b0;
          end else if (host_rst_r) begin
            replay_state <= RP_IDLE;
          end
        end
        default: begin
          if (outcome_apply)
            replay_state <= RP_IDLE;
        end
      endcase

      if (out_valid && replay_state == RP_STREAM) begin
        replay_outcome_seen <= 1'b1;
      end

      if (outcome_apply && replay_outcome == OUT_DONE) begin
        drain_valid <= 1'b1;
        drain_list <= replay_list;
      end else if (drain_valid && (!list_busy[drain_list] || (list_seen[drain_list] && !list_ready[drain_list]))) begin
        drain_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid) begin
      replay_outcome <= out_kind;
      replay_outcome_vpn <= out_vpn;
      replay_outcome_ctx <= 6'(out_ctx);
    end
  end

  assign replay_drop_now = replay_state == RP_HEADER && replay_record.rest && replay_aborted;

  // header of the replay, offered from registers
  logic [HEADER_END-1:0] header_beat;
  logic [133:0]      head_data;
  logic [7:0]        payload_to_read;
  logic [7:0]        skip_beats;
  logic [31:0]       head_keep;
  logic [133:0]      offer_data;
  logic [55:0]       offer_user;
  logic [7:0]        offer_beats;
  logic [7:0]        offer_skip;

  always_ff @(posedge clk) begin
    if (replay_state == RP_HEADER_WAIT) begin
      header_beat <= bank_rdata[0][HEADER_END-1:0];
    end
  end

  always_comb begin
    logic [VA_W-1:0]  va;
    logic [LEN_W-1:0] length;
    logic [12:0]      split_at;
    logic [7:0]       beats;
    va = header_beat[63:0];
    length = header_beat[108:96];
    split_at = 13'd4096 - {1'b0, va[11:0]};
    beats = 8'((length + 13'd31) >> 5);
    head_data = '0;
    head_data[108:0] = header_beat[108:0];
    payload_to_read = beats;
    skip_beats = '0;
    if (replay_record.rest) begin
      head_data[63:0] = {va[63:12] + PPN_W'(1), 12'd0};
      head_data[108:96] = length - split_at;
      head_data[121:109] = length;
      head_data[133:122] = va[11:0];
      payload_to_read = beats - 8'(split_at >> 5);
      if (replay_record.converted)
        skip_beats = 8'(split_at >> 5);
    end
    head_keep = '1;
    if (length[4:0] != '0)
      head_keep = (32'd1 << length[4:0]) - 32'd1;
  end

  always_ff @(posedge clk) begin
    if (replay_state == RP_HEADER_DATA) begin
      offer_data <= head_data;
      offer_user <= {header_beat[HEADER_OPCODE +: OPC_W], header_beat[HEADER_PD +: PD_W], header_beat[HEADER_QP +: QP_W]};
      offer_beats <= payload_to_read;
      offer_skip <= skip_beats;
      last_keep <= head_keep;
    end
  end

  assign replay_valid = replay_state == RP_OFFER;
  assign replay_head_data = {122'd0, offer_data};
  assign replay_head_user = offer_user;
  assign replay_beats = offer_beats;
  assign replay_rest = replay_record.rest;
  assign replay_ctx = CTX_W'(replay_record.ctx);
  // live headers wait only while a list drains after one of its replays
  assign replay_hold = drain_valid;

  // successor of the replayed record and whether it is its list's tail, as
  // they stand after this edge's append
  always_ff @(posedge clk) begin
    if (link_write && append_tail == replay_index)
      head_leave_next <= record_top;
    else
      head_leave_next <= record_next[replay_index];
    head_leave_last <= !(append_valid && append_list == replay_list) && list_tail[replay_list] == replay_index;
  end

  // kept copy of the head record's slot
  always_ff @(posedge clk) begin
    kept_valid <= replay_state != RP_IDLE && replay_waits
                  && slot_state[replay_slot] == SLOT_ANSWERED && !slot_stale[replay_slot];
    kept_fail <= slot_fail[replay_slot];
    kept_vpn <= slot_vpn[replay_slot];
    kept_ppn <= slot_ppn[replay_slot];
    kept_size <= slot_size[replay_slot];
  end

  // parking buffer reads

  logic [1:0] write_bank;

  assign write_bank = write_position[1:0];
  assign read_header = replay_state == RP_HEADER && !replay_drop_now;
  assign read_bank = read_header ? 2'd0 : read_index[1:0];
  assign read_issue = (read_header || (replay_state == RP_STREAM && read_skip == '0 && read_left != '0 && pulls != '0))
                      && !(write_beat && write_bank == read_bank);

  always_comb begin
    bank_ce = '0;
    bank_we = '0;
    bank_wdata = write_data;
    for (int bank = 0; bank < BANKS; bank++)
      bank_addr[bank] = '0;
    if (write_beat) begin
      bank_ce[write_bank] = 1'b1;
      bank_we[write_bank] = 1'b1;
      bank_addr[write_bank] = {write_block, write_position[3:2]};
    end
    if (read_issue) begin
      bank_ce[read_bank] = 1'b1;
      bank_addr[read_bank] = read_header ? {replay_record.first, 2'd0} : {read_block, read_index[3:2]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pulls <= '0;
      read_left <= '0;
      read_skip <= '0;
      read_pipe_valid <= 1'b0;
      replay_beat_valid <= 1'b0;
    end else begin
      pulls <= pulls + 8'(replay_pull) - 8'(read_issue && !read_header);
      if (replay_state == RP_OFFER && replay_grant) begin
        read_left <= offer_beats;
        read_skip <= offer_skip;
        read_block <= replay_record.first;
        read_index <= 4'd1;
        pulls <= '0;
      end else if (read_skip != '0) begin
        read_skip <= read_skip - 8'd1;
        read_index <= read_index + 4'd1;
        if (read_index == 4'd15)
          read_block <= block_next[read_block];
      end else if (read_issue && !read_header) begin
        read_left <= read_left - 8'd1;
        read_index <= read_index + 4'd1;
        if (read_index == 4'd15)
          read_block <= block_next[read_block];
      end

      read_pipe_valid <= read_issue && !read_header;
      read_pipe_last <= read_left == 8'd1;
      read_pipe_bank <= read_bank;
      replay_beat_valid <= read_pipe_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pipe_valid) begin
      replay_beat_data <= bank_rdata[read_pipe_bank];
      replay_beat_last <= read_pipe_last;
      replay_beat_keep <= read_pipe_last ? last_keep : '1;
    end
  end

  // outcome of a replay and drops of marked remainders

  always_comb begin
    rewrite = 1'b0;
    rewrite_record = replay_record;
    if (outcome_apply && replay_outcome == OUT_REWAIT) begin
      rewrite = 1'b1;
      rewrite_record.waits = 1'b1;
      rewrite_record.vpn = replay_outcome_vpn;
    end else if (outcome_apply && replay_outcome == OUT_CONVERT) begin
      rewrite = 1'b1;
      rewrite_record.rest = 1'b1;
      rewrite_record.converted = 1'b1;
      rewrite_record.waits = 1'b1;
      rewrite_record.vpn = replay_outcome_vpn;
      rewrite_record.ctx = replay_outcome_ctx;
    end
  end

  logic record_done;

  assign record_done = (outcome_apply && replay_outcome == OUT_DONE) || replay_drop_now;
  assign head_leave = record_done;
  assign head_leave_list = replay_list;
  assign record_give = record_done;
  assign record_given = replay_index;
  assign block_give = record_done;
  assign block_give_first = replay_record.first;
  assign block_give_last = replay_record.last;

  assign list_free_valid = record_done;
  assign list_free = replay_list;
  assign rest_gone_valid = replay_drop_now;
  assign rest_gone_ctx = CTX_W'(replay_record.ctx);

  // reservations: the unused part of a parked frame at its end, a record's
  // blocks and the record itself when it leaves. Blocks come back a cycle
  // after the record, which only delays admission.
  logic [3:0] unused_return;
  logic [3:0] record_return;

  always_ff @(posedge clk) begin
    if (rst) begin
      unused_return <= '0;
      record_return <= '0;
      park_return_blocks <= '0;
      park_return_records <= '0;
    end else begin
      unused_return <= write_end ? write_unused : 4'd0;
      record_return <= record_done ? replay_record.blocks : 4'd0;
      park_return_blocks <= 5'(unused_return) + 5'(record_return);
      park_return_records <= 2'(record_done);
    end
  end

  // list examination and replay state
  always_ff @(posedge clk) begin
    if (rst) begin
      list_seen <= '0;
      list_waits <= '0;
      list_rest <= '0;
    end else begin
      if (examine_apply) begin
        list_seen[examine_pending_list] <= 1'b1;
        list_waits[examine_pending_list] <= examine_waits && !examine_marked;
        list_rest[examine_pending_list] <= examine_rest;
        list_ctx[examine_pending_list] <= examine_ctx;
        list_slot[examine_pending_list] <= examine_slot;
      end
      if (record_done || rewrite) begin
        list_seen[replay_list] <= 1'b0;
        list_waits[replay_list] <= 1'b0;
      end
    end
  end

  // request table

  logic        request_load;
  logic [2:0]  request_slot;
  logic        response_take;
  logic [2:0]  response_tag;
  logic        response_known;
  logic        fill_hold;
  logic [2:0]  fill_slot;
  logic [SLOTS-1:0] inv_match;
  logic        leave_waiter;

  assign leave_waiter = (record_done || rewrite) && replay_waits;

  // a slot whose only waiter is in replay is not asked for, because the waiter leaves at the end
  // of the replay and the slot could be freed in the cycle that loads its request. A slot is not
  // asked for either while a twin of the same page has an open request that is not stale, since
  // it takes that answer.
  logic [SLOTS-1:0] slot_leaving;
  logic [SLOTS-1:0] slot_open;
  logic [SLOTS-1:0] twin_open;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_leaving[slot] = replay_state != RP_IDLE && replay_waits && replay_slot == 3'(slot)
                           && slot_waiters[slot] == 7'd1;
      slot_open[slot] = slot_state[slot] == SLOT_ASKED && slot_sent[slot] && !slot_stale[slot];
    end
    for (int slot = 0; slot < SLOTS; slot++)
      twin_open[slot] = |(slot_twins[slot] & slot_open);
  end

  // the slot to ask for is chosen a cycle ahead and checked again when loaded
  logic        request_found;
  logic [2:0]  request_next;

  always_ff @(posedge clk) begin
    request_found <= 1'b0;
    request_next <= '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_state[slot] == SLOT_ASKED && !slot_sent[slot] && !outstanding[slot]
          && !slot_leaving[slot] && !twin_open[slot]) begin
        request_found <= 1'b1;
        request_next <= 3'(slot);
      end
    end
  end

  assign request_slot = request_next;
  assign request_load = request_found && !xlt_req_valid && slot_state[request_slot] == SLOT_ASKED
                        && !slot_sent[request_slot] && !outstanding[request_slot];

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      case (inv_seen_kind)
        INV_ALL: inv_match[slot] = 1'b1;
        INV_PD: inv_match[slot] = slot_pd[slot] == inv_seen_pd;
        INV_PAGE: inv_match[slot] = slot_pd[slot] == inv_seen_pd && slot_vpn[slot][51:9] == inv_seen_region;
        default: inv_match[slot] = 1'b0;
      endcase
    end
  end

  // a response is registered at the port and handled in the next cycle. The data register loads in
  // every cycle and is read only while response_held is set, so the valid input does not reach its
  // 62 enables.
  logic        response_held;
  logic [61:0] response_data;

  always_ff @(posedge clk) begin
    if (rst)
      response_held <= 1'b0;
    else
      response_held <= xlt_rsp_valid && xlt_rsp_ready;
    response_data <= xlt_rsp_data;
  end

  assign xlt_rsp_ready = !rst && !fill_hold && !(response_held && !response_data[53]);
  assign response_take = response_held;
  assign response_tag = response_data[56:54];
  assign response_known = response_data[61:57] == '0 && outstanding[response_tag];

  always_ff @(posedge clk) begin
    if (rst) begin
      xlt_req_valid <= 1'b0;
      fill_hold <= 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_state[slot] <= SLOT_FREE;
        slot_waiters[slot] <= '0;
        slot_twins[slot] <= '0;
      end
      slot_sent <= '0;
      slot_stale <= '0;
    end else begin
      // request port
      if (request_load) begin
        xlt_req_valid <= 1'b1;
        xlt_req_data <= '0;
        xlt_req_data[63:12] <= slot_vpn[request_slot];
        xlt_req_data[87:64] <= slot_pd[request_slot];
        xlt_req_data[111:88] <= slot_qp[request_slot];
        xlt_req_data[119:112] <= 8'(request_slot);
        slot_sent[request_slot] <= 1'b1;
      end else if (xlt_req_valid && xlt_req_ready) begin
        xlt_req_valid <= 1'b0;
      end

      // waiters join at examination and leave with their replay
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic [6:0] waiters;
        waiters = slot_waiters[slot];
        if (examine_apply && examine_waits && !examine_marked && examine_slot == 3'(slot))
          waiters = waiters + 7'd1;
        if (leave_waiter && replay_slot == 3'(slot))
          waiters = waiters - 7'd1;
        slot_waiters[slot] <= waiters;

        // release a kept copy that no head waits for
        if (slot_state[slot] == SLOT_ANSWERED && waiters == '0 && !(fill_hold && fill_slot == 3'(slot)))
          slot_state[slot] <= SLOT_FREE;
        if (slot_state[slot] == SLOT_ASKED && waiters == '0 && !slot_sent[slot])
          slot_state[slot] <= SLOT_FREE;
      end

      if (examine_take_slot) begin
        slot_state[slot_free] <= SLOT_ASKED;
        slot_sent[slot_free] <= 1'b0;
        slot_stale[slot_free] <= 1'b0;
        slot_vpn[slot_free] <= examine_vpn;
        slot_pd[slot_free] <= examine_pd;
        slot_qp[slot_free] <= examine_qp;
        for (int slot = 0; slot < SLOTS; slot++) begin
          slot_twins[slot][slot_free] <= examine_twins[slot] && 3'(slot) != slot_free;
          slot_twins[slot_free][slot] <= examine_twins[slot] && 3'(slot) != slot_free;
        end
      end

      // responses
      if (response_take && response_known && slot_state[response_tag] == SLOT_ASKED) begin
        if (slot_stale[response_tag] || (inv_seen && inv_match[response_tag])) begin
          slot_stale[response_tag] <= 1'b0;
          slot_sent[response_tag] <= 1'b0;
        end else begin
          slot_state[response_tag] <= SLOT_ANSWERED;
          slot_fail[response_tag] <= response_data[53];
          slot_size[response_tag] <= response_data[52];
          slot_ppn[response_tag] <= response_data[51:0];
          if (!response_data[53]) begin
            fill_hold <= 1'b1;
            fill_slot <= response_tag;
          end

          // unsent twins keep a copy too
          for (int slot = 0; slot < SLOTS; slot++) begin
            if (slot_twins[response_tag][slot] && slot_state[slot] == SLOT_ASKED && !slot_sent[slot]) begin
              slot_state[slot] <= SLOT_ANSWERED;
              slot_fail[slot] <= response_data[53];
              slot_size[slot] <= response_data[52];
              slot_ppn[slot] <= response_data[51:0];
            end
          end
        end
      end

      if (slot_fill)
        fill_hold <= 1'b0;

      // an invalidation makes open requests stale and discards kept copies
      if (inv_seen) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (inv_match[slot] && slot_state[slot] == SLOT_ASKED && slot_sent[slot])
            slot_stale[slot] <= 1'b1;
          if (inv_match[slot] && slot_state[slot] == SLOT_ANSWERED) begin
            slot_state[slot] <= SLOT_ASKED;
            slot_sent[slot] <= 1'b0;
          end
        end
        if (fill_hold && inv_match[fill_slot] && !slot_fill)
          fill_hold <= 1'b0;
      end
    end
  end

  // outstanding tags survive an rx_clk reset, because the agent still answers
  // them, and a request taken at the reset's first edge is one of them. They
  // clear only when the register port is reset with it, which is taken as the
  // power-on reset of the block.
  always_ff @(posedge clk) begin
    if (rst && reg_rst_r) begin
      outstanding <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (xlt_req_valid && xlt_req_ready && xlt_req_data[114:112] == 3'(slot))
          outstanding[slot] <= 1'b1;
        else if (response_take && response_known && response_tag == 3'(slot))
          outstanding[slot] <= 1'b0;
      end
    end
  end

  // outstanding changes only at the end of the marking cycle, so a tag taken or answered in it is
  // added or removed here
  logic [SLOTS-1:0] tag_requested;
  logic [SLOTS-1:0] tag_answered;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      tag_requested[slot] = xlt_req_valid && xlt_req_ready && xlt_req_data[114:112] == 3'(slot);
      tag_answered[slot] = response_take && response_data[61:57] == '0 && response_tag == 3'(slot);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_mask <= '0;
    end else if (request_mark) begin
      drain_mask <= (outstanding & ~tag_answered) | tag_requested;
    end else if (response_take && response_known) begin
      drain_mask[response_tag] <= 1'b0;
    end
  end

  assign request_drained = drain_mask == '0;

  // fill from the held response, from registers. No response is taken while
  // a fill waits.
  always_ff @(posedge clk) begin
    if (response_take && !response_data[53] && !fill_hold) begin
      fill_vpn <= slot_vpn[response_tag];
      fill_pd <= slot_pd[response_tag];
      fill_ppn <= response_data[51:0];
      fill_size <= response_data[52];
    end
  end

  assign fill_pending = fill_hold;

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_stray <= '0;
    end else if (response_take && (!response_known || slot_state[response_tag] != SLOT_ASKED)
                 && stat_stray != 8'hFF) begin
      stat_stray <= stat_stray + 8'd1;
    end
  end

  assign stat_parked = records_used > 9'd255 ? 8'hFF : records_used[7:0];

endmodule
