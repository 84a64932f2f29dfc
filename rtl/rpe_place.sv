module rpe_place
  import rpe_pkg::*;
#(
  parameter int CONTEXTS = 32,
  localparam int CTX_W = $clog2(CONTEXTS)
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_se,

  // delay line input
  input  logic                line_in_valid,
  input  logic [255:0]        line_in_data,
  input  logic [31:0]         line_in_keep,
  input  logic                line_in_last,
  input  logic                line_in_head,
  input  logic                line_in_replay,

  // decision
  input  logic                dec_valid,
  input  logic [1:0]          dec_action,
  input  logic [CTX_W-1:0]    dec_ctx,
  input  logic [63:0]         dec_pa,
  input  logic [51:0]         dec_ppn_next,
  input  logic [12:0]         dec_split,
  input  logic [12:0]         dec_skip,
  input  logic [12:0]         dec_length,
  input  logic [5:0]          dec_awid,

  // delay line output
  output logic                line_out_valid,
  output logic [255:0]        line_out_data,
  output logic                line_out_last,
  output logic                line_out_head,
  output logic                line_out_replay,
  output logic [1:0]          line_out_action,
  output logic [CTX_W-1:0]    line_out_ctx,
  output logic [12:0]         line_out_offset,

  // context events
  output logic                burst_valid,
  output logic [CTX_W-1:0]    burst_ctx,
  output logic                placed_valid,
  output logic [CTX_W-1:0]    placed_ctx,
  input  logic [CONTEXTS-1:0] ctx_aborted,

  // credits
  output logic [5:0]          credit_unused,

  // crossing fifo write
  output logic                fifo_wr_en,
  output logic [367:0]        fifo_wr_data
);

  localparam int LINE_STAGES = 6;

  // crossing fifo entry
  localparam int ENTRY_STRB = 256;
  localparam int ENTRY_FIRST = 288;
  localparam int ENTRY_LAST = 289;
  localparam int ENTRY_ADDR = 290;
  localparam int ENTRY_LEN = 349;
  localparam int ENTRY_ID = 353;
  localparam int ENTRY_CTX = 359;

  function automatic logic [255:0] byte_mask(input logic [31:0] lanes);
    logic [255:0] mask;
    for (int lane = 0; lane < 32; lane++) begin
      mask[lane*8 +: 8] = {8{lanes[lane]}};
    end
    return mask;
  endfunction

  function automatic logic [255:0] rotate_data(input logic [255:0] data, input logic [4:0] shift);
    logic [255:0] rotated;
    rotated = data;
    for (int level = 0; level < 5; level++) begin
      if (shift[level]) begin
        rotated = (rotated << (8 << level)) | (rotated >> (256 - (8 << level)));
      end
    end
    return rotated;
  endfunction

  function automatic logic [31:0] rotate_keep(input logic [31:0] keep, input logic [4:0] shift);
    logic [31:0] rotated;
    rotated = keep;
    for (int level = 0; level < 5; level++) begin
      if (shift[level]) begin
        rotated = (rotated << (1 << level)) | (rotated >> (32 - (1 << level)));
      end
    end
    return rotated;
  endfunction

  // delay line
  logic [LINE_STAGES-1:0] line_valid;
  logic [255:0]           line_data [LINE_STAGES];
  logic [31:0]            line_keep [LINE_STAGES];
  logic [LINE_STAGES-1:0] line_last;
  logic [LINE_STAGES-1:0] line_head;
  logic [LINE_STAGES-1:0] line_replay;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[LINE_STAGES-2:0], line_in_valid};
    end
  end

  for (genvar stage = 0; stage < LINE_STAGES; stage++) begin : g_line
    logic         enable;
    logic         gated_clk;
    logic [255:0] data_in;
    logic [31:0]  keep_in;
    logic         last_in;
    logic         head_in;
    logic         replay_in;

    if (stage == 0) begin : g_head
      assign enable = line_in_valid;
      assign data_in = line_in_data;
      assign keep_in = line_in_keep;
      assign last_in = line_in_last;
      assign head_in = line_in_head;
      assign replay_in = line_in_replay;
    end else begin : g_body
      assign enable = line_valid[stage-1];
      assign data_in = line_data[stage-1];
      assign keep_in = line_keep[stage-1];
      assign last_in = line_last[stage-1];
      assign head_in = line_head[stage-1];
      assign replay_in = line_replay[stage-1];
    end

    rpe_clock_gate u_gate (
      .clk     (clk),
      .en      (enable),
      .test_en (test_se),
      .gclk    (gated_clk)
    );

    logic [255:0] data_held;
    logic [31:0]  keep_held;
    logic         last_held;
    logic         head_held;
    logic         replay_held;

    always_ff @(posedge gated_clk) begin
      data_held <= data_in;
      keep_held <= keep_in;
      last_held <= last_in;
      head_held <= head_in;
      replay_held <= replay_in;
    end

    assign line_data[stage] = data_held;
    assign line_keep[stage] = keep_held;
    assign line_last[stage] = last_held;
    assign line_head[stage] = head_held;
    assign line_replay[stage] = replay_held;
  end

  // beat leaving the line
  logic         leave_valid;
  logic [255:0] leave_data;
  logic [31:0]  leave_keep;
  logic         leave_last;
  logic         leave_head;
  logic         leave_payload;

  assign leave_valid = line_valid[LINE_STAGES-1];
  assign leave_data = line_data[LINE_STAGES-1];
  assign leave_keep = line_keep[LINE_STAGES-1];
  assign leave_last = line_last[LINE_STAGES-1];
  assign leave_head = leave_valid & line_head[LINE_STAGES-1];
  assign leave_payload = leave_valid & ~line_head[LINE_STAGES-1];

  // frame decision
  logic [1:0]       frame_action;
  logic [CTX_W-1:0] frame_ctx;
  logic [5:0]       frame_awid;
  logic [63:0]      frame_pa;
  logic [51:0]      frame_ppn_next;
  logic [12:0]      frame_split;
  logic [12:0]      frame_skip;
  logic [12:0]      frame_length;
  logic [4:0]       frame_shift;
  logic [31:0]      frame_low_lanes;
  logic [31:0]      frame_skip_lanes;
  logic             frame_cross;
  logic             frame_first_empty;
  logic [5:0]       frame_lane_round;
  logic             frame_gated_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_action <= ACT_DROP;
      frame_ctx <= '0;
    end else if (leave_head) begin
      frame_action <= dec_action;
      frame_ctx <= dec_ctx;
    end
  end

  rpe_clock_gate u_frame_gate (
    .clk     (clk),
    .en      (leave_head),
    .test_en (test_se),
    .gclk    (frame_gated_clk)
  );

  // the byte lane of frame byte dec_skip is dec_pa[4:0], which fixes one shift for the whole frame
  always_ff @(posedge frame_gated_clk) begin
    frame_awid <= dec_awid;
    frame_pa <= dec_pa;
    frame_ppn_next <= dec_ppn_next;
    frame_split <= dec_split;
    frame_skip <= dec_skip;
    frame_length <= dec_length;
    frame_shift <= dec_pa[4:0] - dec_skip[4:0];
    for (int lane = 0; lane < 32; lane++) begin
      frame_low_lanes[lane] <= 5'(lane) < 5'(dec_pa[4:0] - dec_skip[4:0]);
      frame_skip_lanes[lane] <= 5'(lane) < dec_skip[4:0];
    end
    frame_cross <= dec_split < dec_length;
    if (dec_split < dec_length) begin
      frame_first_empty <= dec_split == dec_skip;
    end else begin
      frame_first_empty <= dec_length == dec_skip;
    end
    frame_lane_round <= {1'b0, dec_pa[4:0]} + 6'd31;
  end

  // beats to the parking writer
  logic        first_payload;
  logic [12:0] next_offset;
  logic        out_gated_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_out_valid <= 1'b0;
      first_payload <= 1'b0;
      line_out_offset <= '0;
      next_offset <= '0;
    end else begin
      line_out_valid <= leave_valid;
      if (leave_head) begin
        first_payload <= 1'b1;
        line_out_offset <= '0;
        next_offset <= {dec_skip[12:5], 5'd0};
      end else if (leave_payload) begin
        first_payload <= 1'b0;
        line_out_offset <= next_offset;
        next_offset <= next_offset + 13'd32;
      end
    end
  end

  rpe_clock_gate u_out_gate (
    .clk     (clk),
    .en      (leave_valid),
    .test_en (test_se),
    .gclk    (out_gated_clk)
  );

  always_ff @(posedge out_gated_clk) begin
    line_out_data <= leave_data;
    line_out_last <= leave_last;
    line_out_head <= line_head[LINE_STAGES-1];
    line_out_replay <= line_replay[LINE_STAGES-1];
  end

  assign line_out_action = frame_action;
  assign line_out_ctx = frame_ctx;

  // align
  logic         flush_slot;
  logic [31:0]  payload_keep;
  logic [255:0] rotated_data;
  logic [31:0]  rotated_keep;
  logic [255:0] carry_data;
  logic [31:0]  carry_strb;
  logic [255:0] merged_data;
  logic [31:0]  merged_strb;
  logic         align_enable;
  logic         align_gated_clk;

  assign payload_keep = first_payload ? leave_keep & ~frame_skip_lanes : leave_keep;
  assign rotated_data = rotate_data(leave_data, frame_shift);
  assign rotated_keep = rotate_keep(payload_keep, frame_shift);
  assign merged_data = leave_payload ? (rotated_data & ~byte_mask(frame_low_lanes)) | (carry_data & byte_mask(frame_low_lanes)) : carry_data;
  assign merged_strb = leave_payload ? (rotated_keep & ~frame_low_lanes) | carry_strb : carry_strb;
  assign align_enable = leave_payload | flush_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_slot <= 1'b0;
      carry_strb <= '0;
    end else begin
      flush_slot <= leave_valid & leave_last;
      if (leave_payload) begin
        carry_strb <= rotated_keep & frame_low_lanes;
      end else if (flush_slot) begin
        carry_strb <= '0;
      end
    end
  end

  rpe_clock_gate u_align_gate (
    .clk     (clk),
    .en      (align_enable),
    .test_en (test_se),
    .gclk    (align_gated_clk)
  );

  always_ff @(posedge align_gated_clk) begin
    carry_data <= rotated_data;
  end

  // aligned host beat
  logic         aligned_beat;
  logic         aligned_payload;
  logic         aligned_flush;
  logic         aligned_head;
  logic [255:0] aligned_data;
  logic [31:0]  aligned_strb;

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned_beat <= 1'b0;
      aligned_payload <= 1'b0;
      aligned_flush <= 1'b0;
      aligned_head <= 1'b0;
    end else begin
      aligned_beat <= align_enable & (|merged_strb);
      aligned_payload <= leave_payload;
      aligned_flush <= flush_slot;
      aligned_head <= leave_head;
    end
  end

  always_ff @(posedge align_gated_clk) begin
    aligned_data <= merged_data;
    aligned_strb <= merged_strb;
  end

  // beat counts of both parts
  logic        frame_writes;
  logic [12:0] first_end;
  logic [13:0] frame_reach;
  logic [7:0]  first_beats;
  logic [7:0]  second_beats;
  logic        extra_credit;

  assign frame_writes = frame_action == ACT_PLACE || frame_action == ACT_PARK_REST;
  assign first_end = frame_cross ? frame_split : frame_length;
  assign frame_reach = {2'b0, frame_pa[11:0]} + {1'b0, frame_length} - {1'b0, frame_skip};
  assign first_beats = (frame_writes && !frame_first_empty) ? 8'(({1'b0, first_end} + {8'd0, frame_lane_round} - {1'b0, frame_skip}) >> 5) : 8'd0;
  assign second_beats = (frame_action == ACT_PLACE && frame_cross) ? 8'(({1'b0, frame_length} - {1'b0, frame_split} + 14'd31) >> 5) : 8'd0;
  assign extra_credit = frame_reach > 14'd4096;

  // burst cut
  logic [7:0]       part_beats;
  logic [7:0]       later_beats;
  logic [58:0]      beat_addr;
  logic [51:0]      later_ppn;
  logic [3:0]       burst_left;
  logic [7:0]       credit_balance;
  logic [CTX_W-1:0] write_ctx;
  logic [5:0]       write_awid;
  logic             write_event;

  logic       beat_take;
  logic       write_aborted;
  logic       beat_write;
  logic       writes_done;
  logic       credit_extra;
  logic [7:0] balance_held;
  logic [7:0] balance_up;
  logic [7:0] balance_down;
  logic [7:0] balance_now;
  logic       credit_release;
  logic       burst_first;
  logic [7:0] part_left;
  logic [6:0] boundary_left;
  logic [3:0] burst_length;
  logic [3:0] burst_after;
  logic       burst_last;

  assign beat_take = aligned_beat && part_beats != 8'd0;
  assign beat_write = beat_take & ~write_aborted;
  assign burst_first = burst_left == 4'd0;
  assign part_left = part_beats - 8'd1;
  assign boundary_left = ~beat_addr[6:0];

  always_comb begin
    burst_length = 4'd15;
    if (boundary_left < 7'd15) begin
      burst_length = boundary_left[3:0];
    end
    if (part_left < {4'd0, burst_length}) begin
      burst_length = part_left[3:0];
    end
  end

  assign burst_after = burst_first ? burst_length : burst_left - 4'd1;
  assign burst_last = burst_after == 4'd0;

  // credits go back as soon as the frame can no longer use them, because a parked or dropped frame longer than the fifo would otherwise stall admission
  assign writes_done = part_beats == 8'd0 || (part_beats == 8'd1 && beat_take && later_beats == 8'd0);
  assign credit_release = aligned_flush | writes_done | write_aborted;

  // the page-crossing credit joins the balance one cycle after the header, when the balance is exactly one
  assign balance_held = credit_extra ? 8'd2 : credit_balance;
  assign balance_up = credit_extra ? 8'd3 : credit_balance + 8'd1;
  assign balance_down = credit_extra ? 8'd1 : credit_balance - 8'd1;

  always_comb begin
    balance_now = balance_held;
    if (aligned_payload && !beat_write) begin
      balance_now = balance_up;
    end else if (!aligned_payload && beat_write) begin
      balance_now = balance_down;
    end
  end

  // the abort flag is registered here to keep the context file's wire off the credit logic; the cycle of delay is
  // safe because a context is aborted only while the host reset holds the crossing fifo in reset
  always_ff @(posedge clk) begin
    if (rst) begin
      write_aborted <= 1'b0;
    end else begin
      write_aborted <= ctx_aborted[aligned_head ? frame_ctx : write_ctx];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_extra <= 1'b0;
    end else begin
      credit_extra <= aligned_head & extra_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      part_beats <= '0;
      later_beats <= '0;
      burst_left <= '0;
      credit_balance <= '0;
      write_ctx <= '0;
      write_awid <= '0;
      write_event <= 1'b0;
    end else if (aligned_head) begin
      part_beats <= first_beats;
      later_beats <= second_beats;
      burst_left <= '0;
      credit_balance <= 8'd1;
      write_ctx <= frame_ctx;
      write_awid <= frame_awid;
      write_event <= frame_action != ACT_PARK_ALL;
    end else begin
      credit_balance <= credit_release ? 8'd0 : balance_now;
      if (aligned_flush) begin
        part_beats <= '0;
        later_beats <= '0;
        burst_left <= '0;
        write_event <= 1'b0;
      end else if (beat_take) begin
        if (part_beats == 8'd1) begin
          part_beats <= later_beats;
          later_beats <= '0;
          burst_left <= '0;
        end else begin
          part_beats <= part_left;
          burst_left <= burst_after;
        end
      end
    end
  end

  // a part never crosses a 2 MB page, since the next page starts a new part, so the count stops at address bit 20
  always_ff @(posedge clk) begin
    if (aligned_head) begin
      beat_addr <= frame_pa[63:5];
      later_ppn <= frame_ppn_next;
    end else if (beat_take) begin
      if (part_beats == 8'd1) begin
        beat_addr <= {later_ppn, 7'd0};
      end else begin
        beat_addr[15:0] <= beat_addr[15:0] + 16'd1;
      end
    end
  end

  // fifo entry and events
  logic entry_gated_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_wr_en <= 1'b0;
      burst_valid <= 1'b0;
      placed_valid <= 1'b0;
      credit_unused <= '0;
      burst_ctx <= '0;
      placed_ctx <= '0;
    end else begin
      fifo_wr_en <= beat_write;
      burst_valid <= beat_write & burst_first;
      placed_valid <= aligned_flush & write_event;
      credit_unused <= credit_release ? balance_now[5:0] : 6'd0;
      burst_ctx <= write_ctx;
      placed_ctx <= write_ctx;
    end
  end

  rpe_clock_gate u_entry_gate (
    .clk     (clk),
    .en      (aligned_beat),
    .test_en (test_se),
    .gclk    (entry_gated_clk)
  );

  always_ff @(posedge entry_gated_clk) begin
    fifo_wr_data[255:0] <= aligned_data;
    fifo_wr_data[ENTRY_STRB +: 32] <= aligned_strb;
    fifo_wr_data[ENTRY_FIRST] <= burst_first;
    fifo_wr_data[ENTRY_LAST] <= burst_last;
    fifo_wr_data[ENTRY_ADDR +: 59] <= beat_addr;
    fifo_wr_data[ENTRY_LEN +: 4] <= burst_length;
    fifo_wr_data[ENTRY_ID +: 6] <= write_awid;
    fifo_wr_data[ENTRY_CTX +: 6] <= 6'(write_ctx);
    fifo_wr_data[367:365] <= '0;
  end

  // a decision arrives exactly as its header leaves the line
  // checks start at the first reset, since a random start state holds no real transfer
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      assert (dec_valid == leave_head)
        else $error("decision out of step with the delay line");
      assert (!(beat_take && part_beats != 8'd1 && beat_addr[15:0] == 16'hffff))
        else $error("part runs past a 2 MB page");
      assert (!(aligned_flush && (part_beats != 8'(beat_take) || later_beats != 8'd0)))
        else $error("frame ended with %0d host beats of its parts missing", part_beats + later_beats);
    end
  end

endmodule
