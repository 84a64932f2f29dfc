module rpe_tb_stream
  import rpe_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         host_rst_n,
  output logic [255:0] tdata,
  output logic [31:0]  tkeep,
  output logic         tlast,
  output logic [63:0]  tuser,
  output logic         tvalid,
  input  logic         tready
);

  int queue [$];
  int current = -1;
  int beat = 0;
  int beats = 0;
  int idle = 0;
  bit paused = 0;
  int host_low = 0;
  bit offered = 0;
  logic [31:0] seed = 32'h1234_5678;
  logic [31:0] junk_seed = 32'h7A11_0E55;

  // header cycles of measured frames
  longint measured [$];

  // a lookup slot between two frames holds the next header for two cycles right after a last beat
  longint cycle = 0;
  int ended_fid = 0;
  longint ended_cycle = 0;
  int header_waits = 0;

  initial begin
    tdata = '0;
    tkeep = '0;
    tlast = 1'b0;
    tuser = '0;
    tvalid = 1'b0;
  end

  function automatic void push(int fid);
    queue.push_back(fid);
  endfunction

  function automatic bit busy();
    return current >= 0 || queue.size() != 0;
  endfunction

  function automatic void clear_measure();
    measured.delete();
  endfunction

  function automatic void present(int fid, int index);
    logic [255:0] data;
    logic [31:0] keep;
    int length;
    int valid_bytes;
    length = int'(frame_length[fid]);
    data = '0;
    keep = '0;
    if (index == 0) begin
      data[63:0] = frame_va[fid];
      data[95:64] = frame_rkey[fid];
      data[108:96] = frame_length[fid];
      keep = '1;
    end else begin
      valid_bytes = length - 32 * (index - 1);
      if (valid_bytes > 32) begin
        valid_bytes = 32;
      end
      for (int j = 0; j < valid_bytes; j++) begin
        data[j*8 +: 8] = payload_byte(fid, 32 * (index - 1) + j);
        keep[j] = 1'b1;
      end
    end
    tdata <= data;
    tkeep <= keep;
    tlast <= (index == beats - 1);
    tuser <= {8'h00, frame_opcode[fid], frame_pd[fid], frame_qp[fid]};
    tvalid <= 1'b1;
    offered = 1;
  endfunction

  // junk while not valid
  function automatic void present_junk();
    logic [255:0] data;
    for (int word = 0; word < 8; word++) begin
      data[word*32 +: 32] = 32'(next_random(junk_seed));
    end
    tdata <= data;
    tkeep <= 32'(next_random(junk_seed));
    tlast <= next_random(junk_seed) % 2 == 1;
    tuser <= {32'(next_random(junk_seed)), 32'(next_random(junk_seed))};
  endfunction

  function automatic void accept_header(int fid);
    accepted[fid] = 1;
    header_time[fid] = $realtime;
    header_cycle[fid] = rx_cycle;
    pending_frames.push_back(fid);
    if (!host_rst_n) begin
      may_abort[fid] = 1;
    end
    if (host_low >= 10) begin
      fail($sformatf("header of frame %0d accepted while host_clk logic is in reset", fid));
    end
    if (!rst_n) begin
      may_drop[fid] = 1;
    end
    if (knob[KNOB_MEASURE] != 0) begin
      measured.push_back(rx_cycle);
    end
  endfunction

  always @(posedge clk) begin
    bit moved;
    offered = 0;
    cycle++;
    host_low <= host_rst_n ? 0 : host_low + 1;
    moved = tvalid && tready;
    if (moved) begin
      note_activity();
      if (beat == 0) begin
        accept_header(current);
        if (knob[KNOB_SLOT_HOLD] != 0 && slot_fid == 0 && header_waits == 2 && cycle == ended_cycle + 3) begin
          slot_fid = ended_fid;
          $display("lookup slot between frames %0d and %0d at %0.3f ns", ended_fid, current, $realtime);
        end
      end
      beat++;
      tvalid <= 1'b0;
      header_waits = 0;
      if (beat == beats) begin
        ended_fid = current;
        ended_cycle = cycle;
        current = -1;
      end
    end else if (tvalid && beat == 0) begin
      header_waits++;
    end

    if (!rst_n) begin
      // the transport side abandons every frame that the block has not taken whole
      if (current >= 0 && beat == 0) begin
        queue.push_front(current);
      end else if (current >= 0) begin
        may_drop[current] = 1;
      end
      foreach (queue[i]) begin
        may_drop[queue[i]] = 1;
      end
      queue.delete();
      current = -1;
      tvalid <= 1'b0;
    end else if (!tvalid || moved) begin
      if (current < 0 && queue.size() != 0) begin
        current = queue.pop_front();
        beat = 0;
        beats = 1 + (int'(frame_length[current]) + 31) / 32;
        idle = frame_gap[current];
        paused = 0;
      end
      if (current >= 0) begin
        if (!paused && beat > 0 && beat == frame_pause_beat[current]) begin
          idle = frame_pause_length[current];
          paused = 1;
        end
        if (idle > 0) begin
          idle--;
        end else if (!percent(seed, knob[KNOB_GAP])) begin
          present(current, beat);
        end
      end
    end
    if (!offered && (moved || !tvalid)) begin
      present_junk();
    end
  end

endmodule
