module rpe_ingress
  import rpe_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                host_rst_r,
  input  logic                old_open,

  input  logic [BEAT_W-1:0]   s_axis_tdata,
  input  logic [KEEP_W-1:0]   s_axis_tkeep,
  input  logic                s_axis_tlast,
  input  logic [55:0]         s_axis_tuser,
  input  logic                s_axis_tvalid,
  output logic                s_axis_tready,

  output logic                line_in_valid,
  output logic [BEAT_W-1:0]   line_in_data,
  output logic [KEEP_W-1:0]   line_in_keep,
  output logic                line_in_last,
  output logic                line_in_head,
  output logic                line_in_replay,

  output logic                look_valid,
  output logic                look_replay,
  output logic [VA_W-1:0]     look_va,
  output logic [31:0]         look_rkey,
  output logic [LEN_W-1:0]    look_length,
  output logic [QP_W-1:0]     look_qp,
  output logic [PD_W-1:0]     look_pd,
  output logic [OPC_W-1:0]    look_opcode,
  output logic [LEN_W-1:0]    look_rest_length,
  output logic [11:0]         look_rest_offset,

  input  logic                walk_busy,
  input  logic                fill_pending,
  input  logic                key_pending,
  input  logic                inv_need,
  input  logic                inv_busy,
  output logic                slot_fill,
  output logic                slot_key,
  output logic                slot_inv,

  input  logic                replay_valid,
  input  logic                replay_hold,
  input  logic [BEAT_W-1:0]   replay_head_data,
  input  logic [55:0]         replay_head_user,
  input  logic [7:0]          replay_beats,
  output logic                replay_grant,
  output logic                replay_pull,
  input  logic                replay_beat_valid,
  input  logic [BEAT_W-1:0]   replay_beat_data,
  input  logic [KEEP_W-1:0]   replay_beat_keep,
  input  logic                replay_beat_last,

  input  logic [1:0]          wr_credit,
  input  logic [5:0]          credit_unused,

  input  logic                dec_return,
  input  logic [3:0]          dec_return_blocks,
  input  logic [4:0]          park_return_blocks,
  input  logic [1:0]          park_return_records,

  output logic                host_hold
);

  localparam int CREDITS = 32;
  localparam int BLOCKS = 64;
  localparam int RECORDS = 256;

  // a header is admitted against the largest frame (4,096 bytes, 9 blocks),
  // because s_axis_tready is registered and the length is seen only with the
  // header. The excess is returned once the header sits in I0.
  localparam logic [6:0] MAX_FRAME_BLOCKS = 7'd9;

  logic                in_frame;
  logic                replay_active;
  logic [7:0]          replay_to_pull;
  logic [5:0]          credits;
  logic [6:0]          blocks_free;
  logic [8:0]          records_free;
  logic [4:0]          hold_count;

  // a header that may not fit the parking buffer is taken into a holding
  // register, sized exactly there and sent on when its blocks are free.
  logic                capture;
  logic                held;
  logic                held_grant;
  logic [108:0]        held_data;
  logic [55:0]         held_user;
  logic                held_last;
  logic [3:0]          held_blocks;
  logic                line_in_exact;

  logic                port_accept;
  logic                port_capture;
  logic                pull;
  logic                replay_active_next;

  assign port_accept = s_axis_tvalid && s_axis_tready;
  assign port_capture = port_accept && capture;

  function automatic logic [3:0] frame_blocks(input logic [LEN_W-1:0] length);
    return 4'((9'(8'((length + 13'd31) >> 5)) + 9'd16) >> 4);
  endfunction

  function automatic logic frame_cross(input logic [11:0] offset, input logic [LEN_W-1:0] length);
    return {1'b0, offset} + length > 13'd4096;
  endfunction

  // header at I0
  logic head_at_i0;

  assign head_at_i0 = line_in_valid && line_in_head;

  // a header's unused credit and parking blocks come back one cycle after I0.
  // They are sized from an own copy of the header fields, because the I0 data
  // register drives the whole pipeline.
  logic [11:0]      line_in_offset;
  logic [LEN_W-1:0] line_in_length;
  logic             refund_credit;
  logic [6:0]       refund_blocks;

  always_ff @(posedge clk) begin
    if (rst) begin
      refund_credit <= 1'b0;
      refund_blocks <= '0;
    end else begin
      refund_credit <= head_at_i0 && !frame_cross(line_in_offset, line_in_length);
      refund_blocks <= head_at_i0 && !line_in_replay && !line_in_exact ? MAX_FRAME_BLOCKS - 7'(frame_blocks(line_in_length)) : 7'd0;
    end
  end

  // returns from placement and parking are taken a cycle late. Credits
  // returned while the credits are held full are dropped, as before.
  logic [5:0] unused_seen;
  logic [4:0] blocks_seen;
  logic [1:0] records_seen;

  always_ff @(posedge clk) begin
    if (rst || host_hold)
      unused_seen <= '0;
    else
      unused_seen <= credit_unused;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      blocks_seen <= '0;
      records_seen <= '0;
    end else begin
      blocks_seen <= park_return_blocks;
      records_seen <= park_return_records;
    end
  end

  // counts without the port beat
  logic [5:0] credits_base;
  logic [6:0] blocks_base;
  logic [8:0] records_base;

  always_comb begin
    credits_base = credits + 6'(wr_credit) + 6'(unused_seen) + 6'(refund_credit);
    if (replay_grant || held_grant)
      credits_base = credits_base - 6'd2;
    if (pull)
      credits_base = credits_base - 6'd1;
  end

  always_comb begin
    blocks_base = blocks_free + 7'(blocks_seen);
    if (dec_return)
      blocks_base = blocks_base + 7'(dec_return_blocks);
    blocks_base = blocks_base + refund_blocks;
    if (held_grant)
      blocks_base = blocks_base - 7'(held_blocks);
    records_base = records_free + 9'(records_seen);
    if (dec_return)
      records_base = records_base + 9'd1;
    if (held_grant)
      records_base = records_base - 9'd1;
  end

  // replay beats are pulled from the parking buffer one credit at a time
  assign pull = replay_active && replay_to_pull != '0 && !replay_grant && credits != '0;
  assign replay_pull = pull;

  always_comb begin
    replay_active_next = replay_active;
    if (replay_grant)
      replay_active_next = replay_beats != '0;
    else if (replay_beat_valid && replay_beat_last)
      replay_active_next = 1'b0;
  end

  // The next state is formed twice, for a port beat and for none, and
  // s_axis_tvalid picks one at the registers, because it arrives late in the
  // cycle.
  logic [1:0] in_frame_next;
  logic [5:0] credits_next [2];
  logic [6:0] blocks_next [2];
  logic [8:0] records_next [2];
  logic [1:0] ready_next;
  logic [1:0] capture_next;
  logic [1:0] fill_next;
  logic [1:0] key_next;
  logic [1:0] inv_next;
  logic [1:0] replay_next;
  logic [1:0] held_next;

  always_comb begin
    for (int valid = 0; valid < 2; valid++) begin
      logic accept;
      logic head;
      logic boundary;
      logic admit_any;
      logic admit_ok;
      logic admit_held;

      accept = valid == 1 && s_axis_tready;
      head = accept && !in_frame && !capture;

      in_frame_next[valid] = in_frame;
      if (head)
        in_frame_next[valid] = !s_axis_tlast;
      else if (held_grant)
        in_frame_next[valid] = !held_last;
      else if (accept && s_axis_tlast && !capture)
        in_frame_next[valid] = 1'b0;

      credits_next[valid] = credits_base;
      blocks_next[valid] = blocks_base;
      records_next[valid] = records_base;
      if (head) begin
        credits_next[valid] = credits_base - 6'd2;
        blocks_next[valid] = blocks_base - MAX_FRAME_BLOCKS;
        records_next[valid] = records_base - 9'd1;
      end else if (accept && !capture) begin
        credits_next[valid] = credits_base - 6'd1;
      end

      boundary = !in_frame_next[valid] && !replay_active_next
                 && !(head || held_grant || replay_grant || slot_fill || slot_key || slot_inv);
      admit_any = !host_hold && !host_rst_r && !old_open && credits_next[valid] >= 6'd2 && records_next[valid] != '0;
      admit_ok = admit_any && blocks_next[valid] >= MAX_FRAME_BLOCKS;
      admit_held = admit_any && blocks_next[valid] >= 7'(held_blocks);

      ready_next[valid] = 1'b0;
      capture_next[valid] = 1'b0;
      fill_next[valid] = 1'b0;
      key_next[valid] = 1'b0;
      inv_next[valid] = 1'b0;
      replay_next[valid] = 1'b0;
      held_next[valid] = 1'b0;
      if (in_frame_next[valid]) begin
        ready_next[valid] = host_hold || credits_next[valid] != '0;
      end else if (boundary && !walk_busy) begin
        if (fill_pending && !inv_busy)
          fill_next[valid] = 1'b1;
        else if (key_pending)
          key_next[valid] = 1'b1;
        else if (inv_need)
          inv_next[valid] = 1'b1;
        else if (replay_valid && !host_hold && credits_next[valid] >= 6'd2)
          replay_next[valid] = 1'b1;
        else if (held && !held_grant && !replay_hold && admit_held)
          held_next[valid] = 1'b1;
        else if (!held && !(accept && capture) && !replay_hold && admit_ok)
          ready_next[valid] = 1'b1;
        else if (!held && !(accept && capture) && !replay_hold && admit_any && blocks_next[valid] != '0) begin
          ready_next[valid] = 1'b1;
          capture_next[valid] = 1'b1;
        end
      end
    end
  end

  // next cycle's owner of I0
  // the reset also clears tready directly, since its register falls only at the second edge of a reset
  logic port_ready;

  assign s_axis_tready = port_ready && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_ready <= 1'b0;
      slot_fill <= 1'b0;
      slot_key <= 1'b0;
      slot_inv <= 1'b0;
      replay_grant <= 1'b0;
      held_grant <= 1'b0;
      capture <= 1'b0;
    end else begin
      port_ready <= ready_next[s_axis_tvalid];
      slot_fill <= fill_next[s_axis_tvalid];
      slot_key <= key_next[s_axis_tvalid];
      slot_inv <= inv_next[s_axis_tvalid];
      replay_grant <= replay_next[s_axis_tvalid];
      held_grant <= held_next[s_axis_tvalid];
      capture <= capture_next[s_axis_tvalid];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      held <= 1'b0;
    else if (port_capture)
      held <= 1'b1;
    else if (held_grant)
      held <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (s_axis_tready && capture) begin
      held_data <= s_axis_tdata[108:0];
      held_user <= s_axis_tuser;
      held_last <= s_axis_tlast;
      held_blocks <= frame_blocks(s_axis_tdata[108:96]);
    end
  end

  // frame and replay state
  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      replay_active <= 1'b0;
      replay_to_pull <= '0;
    end else begin
      in_frame <= in_frame_next[s_axis_tvalid];
      replay_active <= replay_active_next;
      if (replay_grant)
        replay_to_pull <= replay_beats;
      else if (pull)
        replay_to_pull <= replay_to_pull - 8'd1;
    end
  end

  // credits are held full while the host side is in reset and for a while
  // after it, because the crossing FIFO was emptied without reads and every
  // frame in flight then is aborted and writes nothing.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_count <= '0;
    end else if (host_rst_r || (host_hold && (in_frame || replay_active))) begin
      hold_count <= '1;
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 5'd1;
    end
  end

  assign host_hold = host_rst_r || hold_count != '0;

  always_ff @(posedge clk) begin
    if (rst || host_hold)
      credits <= 6'(CREDITS);
    else
      credits <= credits_next[s_axis_tvalid];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      blocks_free <= 7'(BLOCKS);
      records_free <= 9'(RECORDS);
    end else begin
      blocks_free <= blocks_next[s_axis_tvalid];
      records_free <= records_next[s_axis_tvalid];
    end
  end

  // I0 register
  logic [55:0] head_user;

  always_ff @(posedge clk) begin
    if (rst)
      line_in_valid <= 1'b0;
    else
      line_in_valid <= (port_accept && !capture) || held_grant || replay_grant || replay_beat_valid;
  end

  // The port beat is loaded whenever s_axis_tready is high, without
  // s_axis_tvalid, to keep the late input off the enables of the wide
  // register. A cycle without a beat leaves an invalid line entry.
  always_ff @(posedge clk) begin
    if (held_grant) begin
      line_in_data <= {147'd0, held_data};
      line_in_keep <= '1;
      line_in_last <= held_last;
      line_in_head <= 1'b1;
      line_in_replay <= 1'b0;
      line_in_exact <= 1'b1;
      line_in_offset <= held_data[11:0];
      line_in_length <= held_data[108:96];
    end else if (replay_grant) begin
      line_in_data <= replay_head_data;
      line_in_keep <= '1;
      line_in_last <= replay_beats == '0;
      line_in_head <= 1'b1;
      line_in_replay <= 1'b1;
      line_in_offset <= replay_head_data[11:0];
      line_in_length <= replay_head_data[108:96];
    end else if (replay_beat_valid) begin
      line_in_data <= replay_beat_data;
      line_in_keep <= replay_beat_keep;
      line_in_last <= replay_beat_last;
      line_in_head <= 1'b0;
      line_in_replay <= 1'b1;
    end else if (s_axis_tready && !capture) begin
      line_in_data <= s_axis_tdata;
      line_in_keep <= s_axis_tkeep;
      line_in_last <= s_axis_tlast;
      line_in_head <= !in_frame;
      line_in_replay <= 1'b0;
      line_in_exact <= 1'b0;
      line_in_offset <= s_axis_tdata[11:0];
      line_in_length <= s_axis_tdata[108:96];
    end
  end

  always_ff @(posedge clk) begin
    if (held_grant)
      head_user <= held_user;
    else if (replay_grant)
      head_user <= replay_head_user[55:0];
    else if (s_axis_tready && !in_frame && !capture)
      head_user <= s_axis_tuser;
  end

  // header decode
  assign look_valid = head_at_i0;
  assign look_replay = line_in_replay;
  assign look_va = line_in_data[63:0];
  assign look_rkey = line_in_data[95:64];
  assign look_length = line_in_data[108:96];
  assign look_rest_length = line_in_data[121:109];
  assign look_rest_offset = line_in_data[133:122];
  assign look_qp = head_user[23:0];
  assign look_pd = head_user[47:24];
  assign look_opcode = head_user[55:48];

endmodule
