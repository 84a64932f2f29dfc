module rpe_decide
  import rpe_pkg::*;
#(
  parameter int CONTEXTS = 32,
  localparam int CTX_W = $clog2(CONTEXTS)
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                host_hold,

  input  logic                look_valid,
  input  logic                look_replay,
  input  logic [VA_W-1:0]     look_va,
  input  logic [LEN_W-1:0]    look_length,
  input  logic [QP_W-1:0]     look_qp,
  input  logic [PD_W-1:0]     look_pd,
  input  logic [OPC_W-1:0]    look_opcode,
  input  logic [LEN_W-1:0]    look_rest_length,
  input  logic [11:0]         look_rest_offset,

  output logic                zero_length,
  input  logic [3:0]          check_status,
  input  logic                first_hit,
  input  logic [PPN_W-1:0]    first_ppn,
  input  logic                next_hit,
  input  logic [PPN_W-1:0]    next_ppn,

  input  logic                replay_rest,
  input  logic [CTX_W-1:0]    replay_ctx,
  input  logic                kept_valid,
  input  logic                kept_fail,
  input  logic [PPN_W-1:0]    kept_vpn,
  input  logic [PPN_W-1:0]    kept_ppn,
  input  logic                kept_size,

  input  logic                free_valid,
  input  logic [CTX_W-1:0]    free_ctx,
  input  logic [CONTEXTS-1:0] ctx_aborted,
  output logic [QP_W-1:0]     link_qp,

  output logic                alloc_valid,
  output logic [CTX_W-1:0]    alloc_ctx,
  output logic [QP_W-1:0]     alloc_qp,
  output logic [OPC_W-1:0]    alloc_opcode,
  output logic [LEN_W-1:0]    alloc_length,
  output logic [3:0]          alloc_status,
  output logic                alloc_pass,
  output logic                alloc_writes,
  output logic                alloc_rest,

  output logic                rest_valid,
  output logic [CTX_W-1:0]    rest_ctx,
  output logic                rest_pass,
  output logic [3:0]          rest_status,

  output logic                dec_valid,
  output logic [1:0]          dec_action,
  output logic [CTX_W-1:0]    dec_ctx,
  output logic [63:0]         dec_pa,
  output logic [PPN_W-1:0]    dec_ppn_next,
  output logic [12:0]         dec_split,
  output logic [12:0]         dec_skip,
  output logic [LEN_W-1:0]    dec_length,
  output logic [5:0]          dec_awid,

  output logic                park_valid,
  output logic [HASH_W-1:0]   park_list,
  output logic                park_rest,
  output logic                park_waits,
  output logic [PPN_W-1:0]    park_vpn,
  output logic [PD_W-1:0]     park_pd,
  output logic [QP_W-1:0]     park_qp,
  output logic [OPC_W-1:0]    park_opcode,
  output logic [CTX_W-1:0]    park_ctx,
  output logic [12:0]         park_split,
  output logic [3:0]          park_blocks,

  output logic                out_valid,
  output logic [1:0]          out_kind,
  output logic [PPN_W-1:0]    out_vpn,
  output logic [CTX_W-1:0]    out_ctx,

  input  logic                list_free_valid,
  input  logic [HASH_W-1:0]   list_free,

  output logic                dec_return,
  output logic [3:0]          dec_return_blocks
);

  // replay outcomes
  localparam logic [1:0] OUT_DONE = 2'd0;
  localparam logic [1:0] OUT_KEEP = 2'd1;
  localparam logic [1:0] OUT_REWAIT = 2'd2;
  localparam logic [1:0] OUT_CONVERT = 2'd3;

  // header pipeline from I1 to D2
  localparam int STAGES = 5;

  logic [STAGES-1:0]  stage_valid;
  logic [STAGES-1:0]  stage_replay;
  logic [STAGES-1:0]  stage_kept_first;
  logic [STAGES-1:1]  stage_kept_next;
  logic [PPN_W-1:0]   stage_vpn [STAGES];
  logic [8:0]         stage_next_low [1:STAGES-1];
  logic [11:0]        stage_offset [STAGES];
  logic [LEN_W-1:0]   stage_length [STAGES];
  logic [LEN_W-1:0]   stage_rest_length [STAGES];
  logic [11:0]        head_rest_offset;
  logic [STAGES-1:1]  stage_cross;
  logic [12:0]        stage_split [1:STAGES-1];
  logic [12:0]        stage_rest_split [1:STAGES-1];
  logic [3:0]         stage_blocks [1:STAGES-1];
  logic [QP_W-1:0]    stage_qp [STAGES];
  logic [PD_W-1:0]    stage_pd [STAGES];
  logic [OPC_W-1:0]   stage_opcode [STAGES];

  // the kept copy serves a page when it names it, or holds it as a 2 MB page
  function automatic logic kept_covers(input logic [PPN_W-1:0] vpn);
    if (kept_size)
      return vpn[51:9] == kept_vpn[51:9];
    else
      return vpn == kept_vpn;
  endfunction

  logic [PPN_W-1:0] stage_vpn_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], look_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (look_valid) begin
      stage_replay[0] <= look_replay;
      stage_kept_first[0] <= look_replay && kept_valid && kept_covers(look_va[63:12]);
      stage_vpn[0] <= look_va[63:12];
      stage_vpn_next <= look_va[63:12] + PPN_W'(1);
      stage_offset[0] <= look_va[11:0];
      stage_length[0] <= look_length;
      stage_rest_length[0] <= look_rest_length;
      head_rest_offset <= look_rest_offset;
      stage_qp[0] <= look_qp;
      stage_pd[0] <= look_pd;
      stage_opcode[0] <= look_opcode;
    end
    if (stage_valid[0]) begin
      stage_kept_next[1] <= stage_replay[0] && kept_valid && kept_covers(stage_vpn_next);
      stage_next_low[1] <= stage_vpn_next[8:0];
      stage_cross[1] <= {1'b0, stage_offset[0]} + stage_length[0] > 13'd4096;
      stage_split[1] <= 13'd4096 - {1'b0, stage_offset[0]};
      stage_rest_split[1] <= 13'd4096 - {1'b0, head_rest_offset};
      stage_blocks[1] <= 4'((9'(8'((stage_length[0] + 13'd31) >> 5)) + 9'd16) >> 4);
    end
    for (int stage = 2; stage < STAGES; stage++) begin
      if (stage_valid[stage-1]) begin
        stage_kept_next[stage] <= stage_kept_next[stage-1];
        stage_next_low[stage] <= stage_next_low[stage-1];
        stage_cross[stage] <= stage_cross[stage-1];
        stage_split[stage] <= stage_split[stage-1];
        stage_rest_split[stage] <= stage_rest_split[stage-1];
        stage_blocks[stage] <= stage_blocks[stage-1];
      end
    end
    for (int stage = 1; stage < STAGES; stage++) begin
      if (stage_valid[stage-1]) begin
        stage_replay[stage] <= stage_replay[stage-1];
        stage_kept_first[stage] <= stage_kept_first[stage-1];
        stage_vpn[stage] <= stage_vpn[stage-1];
        stage_offset[stage] <= stage_offset[stage-1];
        stage_length[stage] <= stage_length[stage-1];
        stage_rest_length[stage] <= stage_rest_length[stage-1];
        stage_qp[stage] <= stage_qp[stage-1];
        stage_pd[stage] <= stage_pd[stage-1];
        stage_opcode[stage] <= stage_opcode[stage-1];
      end
    end
  end

  // parked-queue-pair filter, read at D2 and written at D3. The count is
  // raised a cycle after D3, so a record parked at the last edge is matched
  // beside the counts.
  logic [8:0]        filter_count [64];
  logic              filter_busy;
  logic              filter_park;
  logic [HASH_W-1:0] filter_park_list;
  logic [HASH_W-1:0] filter_read_list;

  assign link_qp = stage_qp[STAGES-2];
  assign filter_read_list = qp_hash(stage_qp[STAGES-2]);

  always_ff @(posedge clk) begin
    if (stage_valid[STAGES-2])
      filter_busy <= filter_count[filter_read_list] != '0 || (filter_park && filter_park_list == filter_read_list);
  end

  // the abort of a remainder's context is sampled a cycle ahead of D2. The
  // context is fixed for the whole replay, and an abort raised later is seen
  // through host_hold, which stays high past it.
  logic replay_aborted;

  always_ff @(posedge clk) begin
    if (stage_valid[STAGES-2])
      replay_aborted <= ctx_aborted[replay_ctx];
  end

  // D2 fields
  logic              d2_valid;
  logic              d2_replay;
  logic              d2_cross;
  logic [PPN_W-1:0]  d2_vpn;
  logic [PPN_W-1:0]  d2_vpn_next;
  logic [11:0]       d2_offset;
  logic [LEN_W-1:0]  d2_length;
  logic [QP_W-1:0]   d2_qp;

  assign d2_valid = stage_valid[STAGES-1];
  assign d2_replay = stage_replay[STAGES-1];
  assign d2_vpn = stage_vpn[STAGES-1];
  assign d2_offset = stage_offset[STAGES-1];
  assign d2_length = stage_length[STAGES-1];
  assign d2_qp = stage_qp[STAGES-1];
  assign d2_cross = stage_cross[STAGES-1];
  assign d2_vpn_next = d2_vpn + PPN_W'(1);

  // release 1.3: a frame of length zero is neither checked nor translated, so the key check reads OK
  // and the first page a hit for it as D1 passes them to D2
  assign zero_length = stage_valid[STAGES-2] && stage_length[STAGES-2] == '0;

  // page translations, the cache ahead of the kept copy
  logic              key_ok;
  logic              first_ok;
  logic              first_fail;
  logic              next_ok;
  logic              next_fail;
  logic [PPN_W-1:0]  first_page;
  logic [PPN_W-1:0]  next_page;
  logic [PPN_W-1:0]  kept_first_page;
  logic [PPN_W-1:0]  kept_next_page;
  logic              use_kept_first;
  logic              use_kept_next;

  assign key_ok = check_status == ST_OK;
  assign use_kept_first = !first_hit && stage_kept_first[STAGES-1];
  assign use_kept_next = !next_hit && stage_kept_next[STAGES-1];
  assign kept_first_page = kept_size ? {kept_ppn[51:9], d2_vpn[8:0]} : kept_ppn;
  assign kept_next_page = kept_size ? {kept_ppn[51:9], stage_next_low[STAGES-1]} : kept_ppn;
  assign first_ok = first_hit || (use_kept_first && !kept_fail);
  assign first_fail = use_kept_first && kept_fail;
  assign next_ok = !d2_cross || next_hit || (use_kept_next && !kept_fail);
  assign next_fail = d2_cross && use_kept_next && kept_fail;
  assign first_page = first_hit ? first_ppn : kept_first_page;
  assign next_page = next_hit ? next_ppn : kept_next_page;

  // frame sizes
  logic [3:0]  frame_blocks;
  logic [12:0] split;
  logic [12:0] rest_split;

  assign frame_blocks = stage_blocks[STAGES-1];
  assign split = stage_split[STAGES-1];
  assign rest_split = stage_rest_split[STAGES-1];

  // D3 decision
  logic [1:0]        action;
  logic              take;
  logic [3:0]        status;
  logic              pass;
  logic              writes;
  logic              rest_new;
  logic              park_new;
  logic              park_rest_new;
  logic              park_waits_new;
  logic [PPN_W-1:0]  park_vpn_new;
  logic              give_back;
  logic              outcome;
  logic [1:0]        outcome_kind;
  logic              rest_event;
  logic              rest_pass_new;
  logic [3:0]        rest_status_new;
  logic [63:0]       pa;
  logic [12:0]       skip;
  logic [12:0]       split_out;
  logic [LEN_W-1:0]  length_out;

  always_comb begin
    action = ACT_PARK_ALL;
    take = 1'b0;
    status = ST_OK;
    pass = 1'b0;
    writes = 1'b0;
    rest_new = 1'b0;
    park_new = 1'b0;
    park_rest_new = 1'b0;
    park_waits_new = 1'b0;
    park_vpn_new = d2_vpn;
    give_back = 1'b0;
    outcome = 1'b0;
    outcome_kind = OUT_KEEP;
    rest_event = 1'b0;
    rest_pass_new = 1'b0;
    rest_status_new = ST_OK;
    pa = {first_page, d2_offset};
    skip = '0;
    split_out = split;
    length_out = d2_length;

    if (!d2_replay) begin
      if (filter_busy || !free_valid) begin
        park_new = 1'b1;
      end else if (host_hold) begin
        action = ACT_DROP;
        take = 1'b1;
        status = ST_ABORTED;
        pass = 1'b1;
        give_back = 1'b1;
      end else if (!key_ok) begin
        action = ACT_DROP;
        take = 1'b1;
        status = check_status;
        pass = 1'b1;
        give_back = 1'b1;
      end else if (!first_ok) begin
        park_new = 1'b1;
        park_waits_new = 1'b1;
      end else if (!next_ok) begin
        action = ACT_PARK_REST;
        take = 1'b1;
        pass = 1'b1;
        writes = 1'b1;
        rest_new = 1'b1;
        park_new = 1'b1;
        park_rest_new = 1'b1;
        park_waits_new = 1'b1;
        park_vpn_new = d2_vpn_next;
      end else begin
        action = ACT_PLACE;
        take = 1'b1;
        pass = 1'b1;
        writes = 1'b1;
        give_back = 1'b1;
      end
    end else if (replay_rest) begin
      // a remainder replays with its next page as the header's first page
      outcome = 1'b1;
      pa = {first_page, 12'd0};
      skip = rest_split;
      length_out = stage_rest_length[STAGES-1];
      split_out = stage_rest_length[STAGES-1];
      if (host_hold || replay_aborted) begin
        outcome_kind = OUT_DONE;
        rest_event = 1'b1;
        rest_status_new = ST_ABORTED;
      end else if (first_fail) begin
        outcome_kind = OUT_DONE;
        rest_event = 1'b1;
        rest_status_new = ST_XLT_FAIL;
      end else if (!first_ok) begin
        outcome_kind = OUT_REWAIT;
      end else begin
        action = ACT_PLACE;
        outcome_kind = OUT_DONE;
        rest_event = 1'b1;
        rest_pass_new = 1'b1;
      end
    end else begin
      outcome = 1'b1;
      if (!free_valid || host_hold) begin
        outcome_kind = OUT_KEEP;
      end else if (!key_ok) begin
        action = ACT_DROP;
        take = 1'b1;
        status = check_status;
        pass = 1'b1;
        outcome_kind = OUT_DONE;
      end else if (first_fail || (first_ok && next_fail)) begin
        action = ACT_DROP;
        take = 1'b1;
        status = ST_XLT_FAIL;
        pass = 1'b1;
        outcome_kind = OUT_DONE;
      end else if (!first_ok) begin
        outcome_kind = OUT_REWAIT;
      end else if (!next_ok) begin
        action = ACT_PARK_REST;
        take = 1'b1;
        pass = 1'b1;
        writes = 1'b1;
        rest_new = 1'b1;
        outcome_kind = OUT_CONVERT;
        park_vpn_new = d2_vpn_next;
      end else begin
        action = ACT_PLACE;
        take = 1'b1;
        pass = 1'b1;
        writes = 1'b1;
        outcome_kind = OUT_DONE;
      end
    end
  end

  // context events take effect at the D3 edge
  assign alloc_valid = d2_valid && take;
  assign alloc_ctx = free_ctx;
  assign alloc_qp = d2_qp;
  assign alloc_opcode = stage_opcode[STAGES-1];
  assign alloc_length = d2_length;
  assign alloc_status = status;
  assign alloc_pass = pass;
  assign alloc_writes = writes;
  assign alloc_rest = rest_new;

  assign rest_valid = d2_valid && rest_event;
  assign rest_ctx = replay_ctx;
  assign rest_pass = rest_pass_new;
  assign rest_status = rest_status_new;

  // parking record of a live frame
  assign park_valid = d2_valid && !d2_replay && park_new;
  assign park_list = qp_hash(d2_qp);
  assign park_rest = park_rest_new;
  assign park_waits = park_waits_new;
  assign park_vpn = park_vpn_new;
  assign park_pd = stage_pd[STAGES-1];
  assign park_qp = d2_qp;
  assign park_opcode = stage_opcode[STAGES-1];
  assign park_ctx = free_ctx;
  assign park_split = split;
  assign park_blocks = frame_blocks;

  // filter counts
  always_ff @(posedge clk) begin
    if (rst)
      filter_park <= 1'b0;
    else
      filter_park <= park_valid;
    filter_park_list <= park_list;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int list = 0; list < 64; list++)
        filter_count[list] <= '0;
    end else begin
      for (int list = 0; list < 64; list++) begin
        if (filter_park && filter_park_list == 6'(list) && !(list_free_valid && list_free == 6'(list)))
          filter_count[list] <= filter_count[list] + 9'd1;
        else if (list_free_valid && list_free == 6'(list) && !(filter_park && filter_park_list == 6'(list)))
          filter_count[list] <= filter_count[list] - 9'd1;
      end
    end
  end

  // D3 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
      out_valid <= 1'b0;
      dec_return <= 1'b0;
    end else begin
      dec_valid <= d2_valid;
      out_valid <= d2_valid && outcome;
      dec_return <= d2_valid && give_back;
    end
  end

  always_ff @(posedge clk) begin
    if (d2_valid) begin
      dec_action <= action;
      dec_ctx <= (d2_replay && replay_rest) ? replay_ctx : free_ctx;
      dec_pa <= pa;
      dec_ppn_next <= next_page;
      dec_split <= split_out;
      dec_skip <= skip;
      dec_length <= length_out;
      dec_awid <= qp_hash(d2_qp);
      out_kind <= outcome_kind;
      out_vpn <= park_vpn_new;
      out_ctx <= free_ctx;
      dec_return_blocks <= frame_blocks;
    end
  end

endmodule
