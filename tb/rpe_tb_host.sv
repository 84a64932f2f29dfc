module rpe_tb_host
  import rpe_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [5:0]   awid,
  input  logic [63:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic         awvalid,
  output logic         awready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [5:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  typedef struct packed {
    logic [5:0] id;
    logic [63:0] address;
    logic [7:0] length;
  } address_t;

  address_t address_queue [$];
  int address_serial [$];
  int serial = 0;

  // write beats of the burst on the W channel
  logic [255:0] beat_data [$];
  logic [31:0] beat_strobes [$];
  int beats_done [$];
  int beats_seen = 0;

  // bursts waiting for their response, in order per ID
  logic [63:0] burst_address [int];
  int burst_beats [int];
  logic [5:0] burst_id [int];
  bit burst_error [int];
  realtime burst_due [int];
  bit burst_open [int];
  logic [255:0] burst_data [longint];
  logic [31:0] burst_strobes [longint];
  int id_queue [64][$];
  int response_serial = -1;

  longint unsigned error_pages [longint unsigned];
  logic [31:0] seed = 32'h0BAD_F00D;

  int stall = 0;
  bit in_burst = 0;
  int bursts_issued = 0;
  int bursts_written = 0;
  int settled_cycles = 0;
  int timed_responses = 0;
  int late_responses = 0;
  bit address_waiting = 0;
  bit data_waiting = 0;
  address_t last_address;
  logic [255:0] last_data;
  logic [31:0] last_strobes;
  logic last_wlast;

  // written beats of the measured window
  longint measured_cycle [$];
  int measured_bytes [$];

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bid = '0;
    bresp = '0;
  end

  function automatic void add_error_page(longint unsigned pa);
    error_pages[pa >> 12] = 1;
  endfunction

  function automatic void clear_measure();
    measured_cycle.delete();
    measured_bytes.delete();
  endfunction

  function automatic int open_bursts();
    return burst_open.num() + address_queue.size();
  endfunction

  function automatic bit idle();
    return open_bursts() == 0 && beat_data.size() == 0 && !bvalid;
  endfunction

  function automatic void check_address(address_t request);
    longint unsigned line;
    int owner;
    if (awsize != 3'd5 || awburst != 2'd1 || awcache != 4'b0011 || awprot != 3'b010) begin
      fail($sformatf("AW constants size %0d burst %0d cache %b prot %b", awsize, awburst, awcache, awprot));
    end
    if (request.length > 8'd15) begin
      fail($sformatf("burst at %h has %0d beats", request.address, request.length + 1));
    end
    if (request.address[4:0] != 5'd0) begin
      fail($sformatf("awaddr %h is not 32-byte aligned", request.address));
    end
    if ({52'd0, request.address[11:0]} + (64'(request.length) + 1) * 32 > 64'd4096) begin
      fail($sformatf("burst at %h of %0d beats crosses 4 KB", request.address, request.length + 1));
    end
    line = request.address >> 5;
    if (!line_owner.exists(line)) begin
      fail($sformatf("burst at %h belongs to no frame", request.address));
    end else begin
      owner = line_frame(line, request.id);
      burst_seen[owner] = 1;
      if (request.id != qp_hash(frame_qp[owner])) begin
        fail($sformatf("awid %0d for frame %0d of queue pair %h", request.id, owner, frame_qp[owner]));
      end
    end
  endfunction

  function automatic realtime response_due(int s);
    longint unsigned line;
    int owner;
    int delay;
    line = burst_address[s] >> 5;
    owner = line_frame(line, burst_id[s]);
    if (owner != 0 && owner == slot_fid && knob[KNOB_SLOT_HOLD] != 0) begin
      return header_time[owner] + knob[KNOB_SLOT_HOLD] * rx_period_ns;
    end
    if (owner != 0 && frame_b_delay[owner] != 0) begin
      return header_time[owner] + frame_b_delay[owner] * rx_period_ns;
    end
    if (owner != 0 && knob[KNOB_B_TIMED] != 0) begin
      delay = (knob[KNOB_B_TIMED] == -1) ? 2 * contexts : knob[KNOB_B_TIMED];
      return header_time[owner] + delay * rx_period_ns;
    end
    return $realtime + between(seed, knob[KNOB_B_MIN], knob[KNOB_B_MAX]) * host_period_ns;
  endfunction

  function automatic void form_burst();
    address_t request;
    int s;
    int count;
    bit error;
    request = address_queue.pop_front();
    s = address_serial.pop_front();
    count = beats_done.pop_front();
    if (count != int'(request.length) + 1) begin
      fail($sformatf("burst at %h has awlen %0d and %0d write beats", request.address, request.length, count));
    end
    error = 0;
    for (int k = 0; k < count; k++) begin
      burst_data[longint'(s) * 16 + k] = beat_data.pop_front();
      burst_strobes[longint'(s) * 16 + k] = beat_strobes.pop_front();
      if (error_pages.exists((request.address + 64'(32 * k)) >> 12)) begin
        error = 1;
      end
    end
    burst_address[s] = request.address;
    burst_beats[s] = count;
    burst_id[s] = request.id;
    burst_error[s] = error;
    burst_open[s] = 1;
    burst_due[s] = response_due(s);
    if (knob[KNOB_B_TIMED] != 0) begin
      timed_responses++;
      if (burst_due[s] < $realtime + host_period_ns) begin
        late_responses++;
      end
    end
    id_queue[request.id].push_back(s);
  endfunction

  // data lands in memory when its response is given
  function automatic void commit(int s);
    longint unsigned line;
    logic [255:0] data;
    logic [31:0] strobes;
    if (!burst_error[s]) begin
      if (line_owner.exists(burst_address[s] >> 5)) begin
        acknowledged_time[line_frame(burst_address[s] >> 5, burst_id[s])] = $realtime;
      end
      for (int k = 0; k < burst_beats[s]; k++) begin
        line = (burst_address[s] >> 5) + longint'(k);
        data = burst_data[longint'(s) * 16 + k];
        strobes = burst_strobes[longint'(s) * 16 + k];
        check_revoked(line, strobes);
        if (!memory_data.exists(line)) begin
          memory_data[line] = '0;
          memory_written[line] = '0;
        end
        for (int j = 0; j < 32; j++) begin
          if (strobes[j]) begin
            memory_data[line][j*8 +: 8] = data[j*8 +: 8];
          end
        end
        memory_written[line] = memory_written[line] | strobes;
      end
    end
    for (int k = 0; k < burst_beats[s]; k++) begin
      burst_data.delete(longint'(s) * 16 + k);
      burst_strobes.delete(longint'(s) * 16 + k);
    end
    burst_open.delete(s);
    burst_pending.delete(s);
    burst_address.delete(s);
    burst_beats.delete(s);
    burst_id.delete(s);
    burst_error.delete(s);
    burst_due.delete(s);
  endfunction

  function automatic void drop_all();
    address_queue.delete();
    address_serial.delete();
    beat_data.delete();
    beat_strobes.delete();
    beats_done.delete();
    beats_seen = 0;
    burst_open.delete();
    burst_pending.delete();
    burst_address.delete();
    burst_beats.delete();
    burst_id.delete();
    burst_error.delete();
    burst_due.delete();
    burst_data.delete();
    burst_strobes.delete();
    for (int i = 0; i < 64; i++) begin
      id_queue[i].delete();
    end
    response_serial = -1;
    in_burst = 0;
    bursts_issued = 0;
    bursts_written = 0;
    address_waiting = 0;
    data_waiting = 0;
  endfunction

  function automatic void choose_response();
    realtime best;
    int pick;
    pick = -1;
    best = 0;
    for (int i = 0; i < 64; i++) begin
      if (id_queue[i].size() != 0) begin
        int s = id_queue[i][0];
        // give it so that the handshake falls on the last edge not after its due time
        if ($realtime + 2 * host_period_ns > burst_due[s] && (pick < 0 || burst_due[s] < best)) begin
          pick = s;
          best = burst_due[s];
        end
      end
    end
    if (pick >= 0) begin
      response_serial = pick;
      bvalid <= 1'b1;
      bid <= burst_id[pick];
      bresp <= burst_error[pick] ? 2'b10 : 2'b00;
    end else begin
      // junk while not valid
      response_serial = -1;
      bvalid <= 1'b0;
      bid <= 6'(next_random(seed));
      bresp <= 2'(next_random(seed));
    end
  endfunction

  always @(posedge clk) begin
    host_cycle++;
    if (scan_active) begin
      // in scan modes the slave takes whatever the capture pulses offer, and the next reset drops it
      bvalid <= 1'b0;
      awready <= scan_ready;
      wready <= scan_ready;
    end else if (!rst_n) begin
      drop_all();
      bvalid <= 1'b0;
      stall = 0;
      settled_cycles = 0;
    end else begin
      settled_cycles++;

      // protocol rules
      if (address_waiting && (!awvalid || {awid, awaddr, awlen} != last_address)) begin
        fail("AW changed before it was accepted");
      end
      if (data_waiting && (!wvalid || wdata != last_data || wstrb != last_strobes || wlast != last_wlast)) begin
        fail("W changed before it was accepted");
      end
      if (in_burst && !wvalid) begin
        fail("wvalid fell inside a burst");
      end
      if (settled_cycles > 60 && bvalid && !bready) begin
        fail("bready low outside reset");
      end
      address_waiting = awvalid && !awready;
      data_waiting = wvalid && !wready;
      last_address = {awid, awaddr, awlen};
      last_data = wdata;
      last_strobes = wstrb;
      last_wlast = wlast;

      // address channel
      if (awvalid && awready) begin
        address_t request;
        request = {awid, awaddr, awlen};
        note_activity();
        check_address(request);
        address_queue.push_back(request);
        address_serial.push_back(serial);
        burst_pending[serial] = 1;
        serial++;
        if (burst_pending.num() > 64) begin
          fail("more than 64 bursts open");
        end
        bursts_issued++;
        if (bursts_issued - bursts_written > 2) begin
          fail("AW is more than one burst ahead of write data");
        end
      end

      // data channel
      if (wvalid && wready) begin
        note_activity();
        beat_data.push_back(wdata);
        beat_strobes.push_back(wstrb);
        beats_seen++;
        in_burst = !wlast;
        if (knob[KNOB_MEASURE] != 0) begin
          measured_cycle.push_back(host_cycle);
          measured_bytes.push_back($countones(wstrb));
        end
        if (wlast) begin
          beats_done.push_back(beats_seen);
          beats_seen = 0;
          bursts_written++;
        end
        if (beats_seen > 16) begin
          fail("more than 16 write beats without wlast");
        end
        if (knob[KNOB_W_STALL] != 0 && in_burst) begin
          stall = knob[KNOB_W_STALL];
          knob[KNOB_W_STALL] = 0;
        end
      end
      while (address_queue.size() != 0 && beats_done.size() != 0) begin
        form_burst();
      end

      // response channel
      if (bvalid && bready && response_serial >= 0) begin
        note_activity();
        void'(id_queue[burst_id[response_serial]].pop_front());
        commit(response_serial);
      end
      if (!bvalid || bready) begin
        choose_response();
      end
    end

    // ready patterns
    if (!scan_active) begin
      if (stall > 0) begin
        stall--;
        wready <= 1'b0;
      end else begin
        wready <= percent(seed, knob[KNOB_WREADY]) && reset_done;
      end
      awready <= percent(seed, knob[KNOB_AWREADY]) && reset_done;
    end
  end

endmodule
