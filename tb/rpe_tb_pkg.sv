package rpe_tb_pkg;

  localparam int FRAMES = 4096;
  localparam int PROGRAM_WORDS = 8192;
  localparam int SEGMENTS = 16384;
  localparam int REVOKES = 128;
  localparam int RESTS = 64;

  // program operations, numbered as in the case generator
  localparam int OP_END = 0;
  localparam int OP_FRAME = 1;
  localparam int OP_KEY = 2;
  localparam int OP_KEY_QUEUED = 3;
  localparam int OP_PAGE = 4;
  localparam int OP_INV = 5;
  localparam int OP_INV_QUEUED = 6;
  localparam int OP_REVOKE = 7;
  localparam int OP_UNREVOKE = 8;
  localparam int OP_KNOB = 9;
  localparam int OP_DELAY = 10;
  localparam int OP_WAIT_SENT = 11;
  localparam int OP_WAIT_CSR = 12;
  localparam int OP_DRAIN = 13;
  localparam int OP_WAIT_HEADER = 14;
  localparam int OP_RESET = 15;
  localparam int OP_CSR_READ = 16;
  localparam int OP_CSR_WRITE = 17;
  localparam int OP_ERROR_PAGE = 18;
  localparam int OP_FIGURE = 19;
  localparam int OP_STATUS_WAIT = 20;
  localparam int OP_CHECK_STRAY = 21;
  localparam int OP_LIMIT = 22;
  localparam int OP_READ_QUEUED = 23;
  localparam int OP_CAPTURE = 24;
  localparam int OP_CHECK_SLOT = 25;
  localparam int OP_CHECK_OPEN = 26;
  localparam int OP_CHECK_REUSED = 27;
  localparam int OP_CHECK_KEPT = 28;
  localparam int OP_CHECK_COMMAND = 29;
  localparam int OP_WAIT_COMMAND = 30;

  localparam int KNOB_GAP = 1;
  localparam int KNOB_AWREADY = 2;
  localparam int KNOB_WREADY = 3;
  localparam int KNOB_B_MIN = 4;
  localparam int KNOB_B_MAX = 5;
  localparam int KNOB_B_TIMED = 6;
  localparam int KNOB_CPL_READY = 7;
  localparam int KNOB_REQ_READY = 8;
  localparam int KNOB_AGENT_MIN = 9;
  localparam int KNOB_AGENT_MAX = 10;
  localparam int KNOB_W_STALL = 11;
  localparam int KNOB_CPL_STALL = 12;
  localparam int KNOB_MEASURE = 13;
  localparam int KNOB_FORBID_QP = 14;
  localparam int KNOB_DUP_CHECK = 15;
  localparam int KNOB_STRAY_DELAY = 16;
  localparam int KNOB_SLOT_HOLD = 17;
  localparam int KNOB_AGENT_FORGET = 18;

  // checks of the last key or invalidation command
  localparam int COMMAND_FRAMES_ENDED = 1;
  localparam int COMMAND_IN_HOST_RESET = 2;

  localparam int FIGURE_PAYLOAD = 1;
  localparam int FIGURE_FRAME_RATE = 2;
  localparam int FIGURE_MISALIGNED = 3;
  localparam int FIGURE_REPLAY = 4;

  localparam int SEG_FRAME = 1;
  localparam int SEG_IMAGE = 2;
  localparam int SEG_REST = 3;

  localparam int FLAG_SHARED = 2;
  localparam int FLAG_OPTIONAL = 4;
  localparam int FLAG_CUT = 8;
  // the case gives the frame's statuses at a host reset from the reset's timing
  localparam int FLAG_TIMED = 16;

  localparam logic [3:0] ST_OK = 4'd0;
  localparam logic [3:0] ST_KEY_MISS = 4'd1;
  localparam logic [3:0] ST_ABORTED = 4'd7;

  // record fields
  function automatic int unsigned field_op(logic [255:0] word);
    return int'(word[255:248]);
  endfunction

  function automatic int unsigned field_a(logic [255:0] word);
    return int'(word[247:232]);
  endfunction

  function automatic logic [31:0] field_b(logic [255:0] word);
    return word[231:200];
  endfunction

  function automatic logic [63:0] field_c(logic [255:0] word);
    return word[199:136];
  endfunction

  function automatic logic [63:0] field_d(logic [255:0] word);
    return word[135:72];
  endfunction

  function automatic logic [23:0] field_e(logic [255:0] word);
    return word[71:48];
  endfunction

  function automatic logic [23:0] field_f(logic [255:0] word);
    return word[47:24];
  endfunction

  function automatic logic [23:0] field_g(logic [255:0] word);
    return word[23:0];
  endfunction

  // run state
  real rx_period_ns = 0.678;
  real host_period_ns = 0.833;
  longint rx_cycle = 0;
  longint host_cycle = 0;
  int contexts = 32;
  int failures = 0;
  int knob [32];
  realtime last_activity = 0;
  bit reset_done = 0;
  bit host_reset_active = 0;

  // scan modes
  // a shift leaves the chains' contents in every stitched flop, so the outputs mean nothing from the first
  // shift until the reset that follows has ended
  bit scan_active = 0;
  bit scan_ready = 0;
  bit scan_shifted = 0;
  int host_changes = 0;

  // frames from the program and what became of them
  logic [23:0] frame_qp [FRAMES];
  logic [23:0] frame_pd [FRAMES];
  logic [7:0] frame_opcode [FRAMES];
  logic [63:0] frame_va [FRAMES];
  logic [31:0] frame_rkey [FRAMES];
  logic [12:0] frame_length [FRAMES];
  int frame_pause_beat [FRAMES];
  int frame_pause_length [FRAMES];
  int frame_gap [FRAMES];
  int frame_b_delay [FRAMES];
  logic [7:0] expect_mask [FRAMES];
  logic [7:0] expect_flags [FRAMES];
  bit accepted [FRAMES];
  realtime header_time [FRAMES];
  longint header_cycle [FRAMES];
  bit completed [FRAMES];
  logic [3:0] completion_status [FRAMES];
  realtime completion_time [FRAMES];
  bit may_drop [FRAMES];
  bit may_abort [FRAMES];
  realtime acknowledged_time [FRAMES];
  bit burst_seen [FRAMES];
  int pending_frames [$];

  // expected memory
  int segment_count = 0;
  int segment_kind [SEGMENTS];
  int segment_fid [SEGMENTS];
  longint unsigned segment_pa [SEGMENTS];
  int segment_length [SEGMENTS];
  int segment_offset [SEGMENTS];
  bit segment_certain [SEGMENTS];
  int frame_segment_first [FRAMES];
  int frame_segment_count [FRAMES];

  // the rest of a frame that a host reset cuts, written only if the frame was parked whole at the reset
  int rest_count = 0;
  int rest_fid [RESTS];
  longint unsigned rest_pa [RESTS];
  int rest_length [RESTS];
  int rest_offset [RESTS];

  // host memory, one 32-byte line per entry
  logic [255:0] memory_data [longint unsigned];
  logic [31:0] memory_written [longint unsigned];
  int line_owner [longint unsigned];
  // a frame of another queue pair hash that writes the same line, where their order is free
  int line_other [longint unsigned];

  // the frame whose header came last before the first lookup slot seen between two frames while
  // KNOB_SLOT_HOLD is set; its write responses are held for the knob's number of rx_clk cycles
  int slot_fid = 0;

  // bursts and translation requests not yet answered
  bit burst_pending [int];
  logic [75:0] request_pending [longint];

  // revoked physical ranges
  longint unsigned revoke_low [REVOKES];
  longint unsigned revoke_high [REVOKES];
  bit revoke_armed [REVOKES];
  bit revoke_active [REVOKES];
  realtime revoke_since [REVOKES];
  int revoke_command [REVOKES];
  int revoke_count = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    end
    if (failures == 200) begin
      $display("BENCH FAIL too many failures, stopping");
      $finish;
    end
  endfunction

  function automatic logic [5:0] qp_hash(logic [23:0] qp);
    return qp[5:0] ^ qp[11:6] ^ qp[17:12] ^ qp[23:18];
  endfunction

  function automatic void own_line(longint unsigned line, int fid);
    if (line_owner.exists(line) && qp_hash(frame_qp[line_owner[line]]) != qp_hash(frame_qp[fid])) begin
      line_other[line] = line_owner[line];
    end
    line_owner[line] = fid;
  endfunction

  // the frame that a burst of this ID writes on the line
  function automatic int line_frame(longint unsigned line, logic [5:0] id);
    if (line_other.exists(line) && qp_hash(frame_qp[line_other[line]]) == id) begin
      return line_other[line];
    end
    return line_owner.exists(line) ? line_owner[line] : 0;
  endfunction

  // same mixing as the reference model's payload function
  function automatic logic [7:0] payload_byte(int fid, int index);
    logic [31:0] x;
    x = 32'(fid) * 32'h9E3779B1 + 32'(index) * 32'h85EBCA77 + 32'h165667B1;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x[7:0];
  endfunction

  function automatic int unsigned next_random(ref logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return int'(state & 32'h7FFFFFFF);
  endfunction

  function automatic bit percent(ref logic [31:0] state, int chance);
    return (next_random(state) % 100) < chance;
  endfunction

  function automatic int between(ref logic [31:0] state, int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(next_random(state) % (high - low + 1));
  endfunction

  function automatic void note_activity();
    last_activity = $realtime;
  endfunction

  // a frame reported OK has every byte written and acknowledged
  function automatic void check_frame_written(int fid);
    for (int s = frame_segment_first[fid]; s < frame_segment_first[fid] + frame_segment_count[fid]; s++) begin
      for (int i = 0; i < segment_length[s]; i++) begin
        longint unsigned address = segment_pa[s] + longint'(i);
        longint unsigned line = address >> 5;
        int lane = int'(address[4:0]);
        if (!memory_written.exists(line) || !memory_written[line][lane]) begin
          fail($sformatf("frame %0d completed OK before byte %0d at %h was written and acknowledged",
                         fid, segment_offset[s] + i, address));
          return;
        end
        if ((expect_flags[fid] & FLAG_SHARED) == 0
            && memory_data[line][lane*8 +: 8] != payload_byte(fid, segment_offset[s] + i)) begin
          fail($sformatf("frame %0d completed OK but byte %0d at %h holds %h", fid,
                         segment_offset[s] + i, address, memory_data[line][lane*8 +: 8]));
          return;
        end
      end
    end
  endfunction

  // a cut frame that replayed whole after the host reset and ended OK wrote all of its bytes
  function automatic void check_cut_written(int fid);
    for (int s = 0; s < segment_count; s++) begin
      if (segment_kind[s] != SEG_IMAGE || segment_fid[s] != fid) begin
        continue;
      end
      for (int i = 0; i < segment_length[s]; i++) begin
        longint unsigned address = segment_pa[s] + longint'(i);
        longint unsigned line = address >> 5;
        int lane = int'(address[4:0]);
        if (!memory_written.exists(line) || !memory_written[line][lane]
            || memory_data[line][lane*8 +: 8] != payload_byte(fid, segment_offset[s] + i)) begin
          fail($sformatf("frame %0d replayed whole and completed OK without byte %0d at %h", fid,
                         segment_offset[s] + i, address));
          return;
        end
      end
    end
  endfunction

  // a frame whose every byte was answered well before a host reset has no data left to abort, and a
  // timed frame ends as the case gives
  function automatic bit acknowledged_before(int fid, realtime limit);
    if ((expect_flags[fid] & FLAG_TIMED) != 0) begin
      return 1;
    end
    if (expect_mask[fid] != 8'h01 || (expect_flags[fid] & (FLAG_SHARED | FLAG_OPTIONAL)) != 0
        || frame_segment_count[fid] == 0 || acknowledged_time[fid] == 0 || acknowledged_time[fid] > limit) begin
      return 0;
    end
    for (int s = frame_segment_first[fid]; s < frame_segment_first[fid] + frame_segment_count[fid]; s++) begin
      for (int i = 0; i < segment_length[s]; i++) begin
        longint unsigned address = segment_pa[s] + longint'(i);
        if (!memory_written.exists(address >> 5) || !memory_written[address >> 5][address[4:0]]) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  function automatic void check_revoked(longint unsigned line, logic [31:0] strobes);
    longint unsigned address = line << 5;
    if (strobes == 0) begin
      return;
    end
    for (int r = 0; r < revoke_count; r++) begin
      if (revoke_active[r] && address + 32 > revoke_low[r] && address < revoke_high[r]) begin
        fail($sformatf("write to %h lands in memory revoked at %0.3f ns", address, revoke_since[r]));
      end
    end
  endfunction

  function automatic void activate_revokes(int command);
    for (int r = 0; r < revoke_count; r++) begin
      if (revoke_armed[r] && revoke_command[r] == command) begin
        revoke_armed[r] = 0;
        revoke_active[r] = 1;
        revoke_since[r] = $realtime;
      end
    end
  endfunction

endpackage
