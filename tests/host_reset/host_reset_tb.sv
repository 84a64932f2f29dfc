module host_reset_tb;

  localparam real RX_PERIOD = 0.678;
  localparam real HOST_PERIOD = 0.833;

  localparam logic [31:0] KEY_RKEY = 32'h010;
  localparam logic [31:0] KEY_BASE_LO = 32'h014;
  localparam logic [31:0] KEY_BASE_HI = 32'h018;
  localparam logic [31:0] KEY_LEN_LO = 32'h01C;
  localparam logic [31:0] KEY_LEN_HI = 32'h020;
  localparam logic [31:0] KEY_ATTR = 32'h024;
  localparam logic [31:0] KEY_CMD = 32'h028;

  localparam int ST_OK = 0;
  localparam int ST_KEY_MISS = 1;
  localparam int ST_ABORTED = 7;

  // key and pages
  localparam logic [31:0] RKEY = 32'h0000_1205;
  localparam logic [31:0] OTHER_RKEY = 32'h0000_3316;
  localparam logic [23:0] DOMAIN = 24'h00ABCD;
  localparam logic [63:0] REGION = 64'h0000_2000_0000_0000;
  localparam logic [63:0] OTHER_REGION = 64'h0000_3000_0000_0000;
  localparam logic [63:0] REGION_LENGTH = 64'h0010_0000;
  localparam logic [63:0] PHYSICAL_OFFSET = 64'h0000_0100_0000_0000;

  // bounds, in cycles of the clock named
  localparam int WLAST_BOUND = 64;
  localparam int RESPONSE_BOUND = 32;
  localparam int INGRESS_BOUND = 1000;
  localparam int FRAME_BOUND = 2000;
  localparam int COMMAND_BOUND = 1500;
  localparam int HELD_COMMAND_BOUND = 3000;

  // sweeps: burst lengths, and host reset moments in rx_clk cycles after frame A's header and after the
  // next-to-last beat of frame B
  localparam int FLUSH_BEATS [5] = '{3, 4, 5, 2, 16};
  localparam int AFTER_A_FIRST = 16;
  localparam int AFTER_A_LAST = 60;
  localparam int AFTER_B_LAST = 30;

  logic rx_clk = 1'b0;
  logic host_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rx_rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic [255:0] s_axis_tdata = '0;
  logic [31:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic [63:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [127:0] xlt_req_data;
  logic xlt_req_valid;
  logic xlt_req_ready = 1'b1;
  logic [127:0] xlt_rsp_data = '0;
  logic xlt_rsp_valid = 1'b0;
  logic xlt_rsp_ready;
  logic [63:0] cpl_data;
  logic cpl_valid;
  logic cpl_ready = 1'b1;
  logic [5:0] m_axi_awid;
  logic [63:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic [3:0] m_axi_awcache;
  logic [2:0] m_axi_awprot;
  logic m_axi_awvalid;
  logic m_axi_awready = 1'b0;
  logic [255:0] m_axi_wdata;
  logic [31:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_wvalid;
  logic m_axi_wready = 1'b0;
  logic [5:0] m_axi_bid = '0;
  logic [1:0] m_axi_bresp = '0;
  logic m_axi_bvalid = 1'b0;
  logic m_axi_bready;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [31:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic [89:0] test_so;

  rpe dut (
    .rx_clk        (rx_clk),
    .host_clk      (host_clk),
    .reg_clk       (reg_clk),
    .scan_clk      (scan_clk),
    .rx_rst_n      (rx_rst_n),
    .host_rst_n    (host_rst_n),
    .reg_rst_n     (reg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .xlt_req_data  (xlt_req_data),
    .xlt_req_valid (xlt_req_valid),
    .xlt_req_ready (xlt_req_ready),
    .xlt_rsp_data  (xlt_rsp_data),
    .xlt_rsp_valid (xlt_rsp_valid),
    .xlt_rsp_ready (xlt_rsp_ready),
    .cpl_data      (cpl_data),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .csr_req       (csr_req),
    .csr_we        (csr_we),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .test_mode     (1'b0),
    .test_se       (1'b0),
    .test_si       (90'd0),
    .test_so       (test_so),
    .test_trig_rx  (1'b0),
    .test_trig_host(1'b0)
  );

  // clocks, host_clk and reg_clk started off the rx_clk edges
  always #(RX_PERIOD / 2.0) rx_clk = ~rx_clk;

  initial begin
    #0.111;
    forever #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
  end

  initial begin
    #1.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  always #5.0 scan_clk = ~scan_clk;

  longint rx_cycle = 0;
  longint host_cycle = 0;

  always @(posedge rx_clk) rx_cycle++;
  always @(posedge host_clk) host_cycle++;

  // results
  string case_name = "";
  int failures = 0;
  int case_failures = 0;
  string failed_cases [$];

  function automatic void fail(string message);
    failures++;
    case_failures++;
    if (failures <= 60) begin
      $display("BENCH FAIL at %0.3f ns: %s: %s", $realtime, case_name, message);
    end
  endfunction

  function automatic logic [7:0] payload_byte(int fid, int index);
    logic [31:0] x;
    x = 32'(fid) * 32'h9E3779B1 + 32'(index) * 32'h85EBCA77 + 32'h165667B1;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    return x[31:24] ^ x[7:0];
  endfunction

  function automatic logic [63:0] physical(logic [63:0] va);
    return va + PHYSICAL_OFFSET;
  endfunction

  function automatic string status_name(int status);
    case (status)
      -1: return "open";
      0: return "OK";
      1: return "KEY_MISS";
      2: return "PD_ERR";
      3: return "RIGHTS_ERR";
      4: return "BOUNDS_ERR";
      5: return "XLT_FAIL";
      6: return "HOST_ERR";
      7: return "ABORTED";
      default: return $sformatf("status %0d", status);
    endcase
  endfunction

  // frames
  int frame_count = 0;
  logic [23:0] frame_qp [int];
  logic [63:0] frame_va [int];
  logic [31:0] frame_rkey [int];
  int frame_length [int];
  int frame_beats_taken [int];
  realtime frame_header_time [int];
  int frame_status [int];
  realtime frame_end_time [int];
  int open_frames [logic [23:0]][$];

  // bytes that a frame may place, and bytes placed, by physical address
  logic [7:0] expected_byte [longint unsigned];
  logic [7:0] memory_byte [longint unsigned];

  function automatic int new_frame(logic [23:0] qp, logic [63:0] va, int length, logic [31:0] rkey = RKEY);
    int fid = ++frame_count;
    frame_qp[fid] = qp;
    frame_va[fid] = va;
    frame_rkey[fid] = rkey;
    frame_length[fid] = length;
    frame_beats_taken[fid] = 0;
    frame_header_time[fid] = -1;
    frame_status[fid] = -1;
    frame_end_time[fid] = -1;
    for (int i = 0; i < length; i++) begin
      expected_byte[physical(va + 64'(i))] = payload_byte(fid, i);
    end
    return fid;
  endfunction

  function automatic string frame_state(int fid);
    if (frame_header_time[fid] < 0) begin
      return "not accepted";
    end
    if (frame_status[fid] < 0) begin
      return $sformatf("open, %0d of %0d beats taken", frame_beats_taken[fid], 1 + (frame_length[fid] + 31) / 32);
    end
    return $sformatf("ended %s at %0.3f ns", status_name(frame_status[fid]), frame_end_time[fid]);
  endfunction

  // ingress stream, paced by the share of cycles with tvalid high
  task automatic send_frame(int fid, int percent, longint header_deadline, output bit sent);
    int beats = 1 + (frame_length[fid] + 31) / 32;
    int credit = 0;
    sent = 0;
    for (int beat = 0; beat < beats; beat++) begin
      logic [255:0] data = '0;
      logic [31:0] keep = '0;
      if (percent < 100) begin
        do begin
          @(posedge rx_clk);
          credit += percent;
        end while (credit < 100);
        credit -= 100;
      end
      if (beat == 0) begin
        data[63:0] = frame_va[fid];
        data[95:64] = frame_rkey[fid];
        data[108:96] = 13'(frame_length[fid]);
        keep = '1;
      end else begin
        for (int lane = 0; lane < 32; lane++) begin
          int index = 32 * (beat - 1) + lane;
          if (index < frame_length[fid]) begin
            data[lane*8 +: 8] = payload_byte(fid, index);
            keep[lane] = 1'b1;
          end
        end
      end
      s_axis_tdata <= data;
      s_axis_tkeep <= keep;
      s_axis_tlast <= beat == beats - 1;
      s_axis_tuser <= {8'h00, 8'h2A, DOMAIN, frame_qp[fid]};
      s_axis_tvalid <= 1'b1;
      forever begin
        @(posedge rx_clk);
        if (s_axis_tready) begin
          break;
        end
        if (beat == 0 && rx_cycle > header_deadline) begin
          s_axis_tvalid <= 1'b0;
          return;
        end
      end
      if (beat == 0) begin
        frame_header_time[fid] = $realtime;
        open_frames[frame_qp[fid]].push_back(fid);
      end
      frame_beats_taken[fid]++;
      s_axis_tvalid <= 1'b0;
    end
    sent = 1;
  endtask

  // completions, none for a frame in flight at an rx reset
  always @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      open_frames.delete();
    end else if (cpl_valid && cpl_ready) begin
      logic [23:0] qp;
      int fid;
      qp = cpl_data[23:0];
      if (!open_frames.exists(qp) || open_frames[qp].size() == 0) begin
        fail($sformatf("completion %h of queue pair %h, which has no frame open", cpl_data, qp));
      end else begin
        fid = open_frames[qp].pop_front();
        frame_status[fid] = int'(cpl_data[35:32]);
        frame_end_time[fid] = $realtime;
        if (int'(cpl_data[48:36]) != frame_length[fid]) begin
          fail($sformatf("completion of frame %0d gives length %0d, the frame has %0d", fid, cpl_data[48:36],
                         frame_length[fid]));
        end
      end
    end
  end

  task automatic wait_end(int fid, int bound);
    longint deadline = rx_cycle + bound;
    while (frame_status[fid] < 0 && rx_cycle < deadline) begin
      @(posedge rx_clk);
    end
  endtask

  // translation agent, answering at once and forgetting its requests at an rx and reg reset together
  logic [127:0] answers [$];

  always @(posedge rx_clk) begin
    bit taken;
    logic [127:0] answer;
    taken = xlt_rsp_valid && xlt_rsp_ready;
    if (xlt_req_valid && xlt_req_ready) begin
      answer = '0;
      answer[51:0] = xlt_req_data[63:12] + 52'(PHYSICAL_OFFSET >> 12);
      answer[61:54] = xlt_req_data[119:112];
      answers.push_back(answer);
    end
    if (!rx_rst_n && !reg_rst_n) begin
      answers.delete();
      xlt_rsp_valid <= 1'b0;
    end else if (taken || !xlt_rsp_valid) begin
      if (answers.size() != 0) begin
        xlt_rsp_data <= answers.pop_front();
        xlt_rsp_valid <= 1'b1;
      end else begin
        xlt_rsp_valid <= 1'b0;
      end
    end
  end

  // host slave, reset with host_rst_n
  bit hold_address = 0;
  bit hold_data = 0;

  typedef struct {
    logic [63:0] address;
    int beats;
    logic [5:0] id;
    int taken;
    int quiet;
  } burst_t;

  burst_t bursts [$];
  int burst_first = 0;
  logic [5:0] response_ids [$];
  longint response_due [$];
  int addresses_taken = 0;
  int bursts_ended = 0;
  int responses_taken = 0;
  bit write_stalled = 0;
  logic [288:0] write_held;
  bit fell_reported = 0;

  always @(posedge host_clk) begin
    if (!host_rst_n) begin
      bursts.delete();
      burst_first = 0;
      addresses_taken = 0;
      bursts_ended = 0;
      responses_taken = 0;
      response_ids.delete();
      response_due.delete();
      write_stalled = 0;
      fell_reported = 0;
      m_axi_awready <= 1'b0;
      m_axi_wready <= 1'b0;
      m_axi_bvalid <= 1'b0;
    end else begin
      bit open_burst;
      int beat;
      logic [63:0] line;
      longint unsigned address;
      logic [7:0] value;
      open_burst = burst_first < bursts.size() && bursts[burst_first].taken != 0;

      // write data held until taken, and never withdrawn inside a burst
      if (write_stalled && (!m_axi_wvalid || {m_axi_wdata, m_axi_wstrb, m_axi_wlast} != write_held)) begin
        fail("write beat changed or withdrawn before wready took it");
      end
      if (open_burst && !m_axi_wvalid && !fell_reported) begin
        fell_reported = 1;
        fail($sformatf("wvalid fell inside the burst at %h after beat %0d of %0d", bursts[burst_first].address,
                       bursts[burst_first].taken, bursts[burst_first].beats));
      end
      write_stalled = m_axi_wvalid && !m_axi_wready;
      write_held = {m_axi_wdata, m_axi_wstrb, m_axi_wlast};

      if (m_axi_awvalid && m_axi_awready) begin
        burst_t burst;
        burst.address = m_axi_awaddr;
        burst.beats = int'(m_axi_awlen) + 1;
        burst.id = m_axi_awid;
        burst.taken = 0;
        burst.quiet = 0;
        bursts.push_back(burst);
        addresses_taken++;
      end

      if (m_axi_wvalid && m_axi_wready) begin
        if (burst_first >= bursts.size()) begin
          fail("write beat taken before the address of its burst");
        end else begin
          beat = bursts[burst_first].taken;
          line = bursts[burst_first].address + 64'(32 * beat);
          if (m_axi_wstrb == '0) begin
            bursts[burst_first].quiet++;
          end
          for (int lane = 0; lane < 32; lane++) begin
            if (m_axi_wstrb[lane]) begin
              address = line + 64'(lane);
              value = m_axi_wdata[lane*8 +: 8];
              if (!expected_byte.exists(address) || expected_byte[address] != value) begin
                fail($sformatf("byte %h written with %h, which no frame places there", address, value));
              end
              memory_byte[address] = value;
            end
          end
          bursts[burst_first].taken++;
          if (m_axi_wlast != (bursts[burst_first].taken == bursts[burst_first].beats)) begin
            fail($sformatf("wlast %0d on beat %0d of the %0d-beat burst at %h", m_axi_wlast,
                           bursts[burst_first].taken, bursts[burst_first].beats, bursts[burst_first].address));
          end
          if (m_axi_wlast) begin
            if (bursts[burst_first].quiet != 0) begin
              $display("%0.3f ns: burst at %h of %0d beats ended with %0d beats of strobes low", $realtime,
                       bursts[burst_first].address, bursts[burst_first].beats, bursts[burst_first].quiet);
            end
            response_ids.push_back(bursts[burst_first].id);
            response_due.push_back(host_cycle + 2);
            burst_first++;
            bursts_ended++;
            fell_reported = 0;
          end
        end
      end

      if (m_axi_bvalid && m_axi_bready) begin
        responses_taken++;
      end
      if (!m_axi_bvalid || m_axi_bready) begin
        if (response_ids.size() != 0 && response_due[0] <= host_cycle) begin
          m_axi_bid <= response_ids.pop_front();
          void'(response_due.pop_front());
          m_axi_bresp <= 2'b00;
          m_axi_bvalid <= 1'b1;
        end else begin
          m_axi_bvalid <= 1'b0;
        end
      end

      m_axi_awready <= !hold_address;
      m_axi_wready <= !hold_data;
    end
  end

  // register port, four-phase, dropping the request after the bound
  realtime request_time;
  realtime ack_time;

  task automatic register_write(logic [31:0] address, logic [31:0] data, int bound, output bit acked);
    longint deadline;
    acked = 0;
    @(posedge reg_clk);
    while (csr_ack) begin
      @(posedge reg_clk);
    end
    csr_req <= 1'b1;
    csr_we <= 1'b1;
    csr_addr <= address;
    csr_wdata <= data;
    request_time = $realtime;
    deadline = rx_cycle + bound;
    forever begin
      @(posedge reg_clk);
      if (csr_ack) begin
        acked = 1;
        ack_time = $realtime;
        break;
      end
      if (rx_cycle > deadline) begin
        break;
      end
    end
    csr_req <= 1'b0;
    if (acked) begin
      while (csr_ack) begin
        @(posedge reg_clk);
      end
    end
  endtask

  task automatic write_key(logic [31:0] rkey, logic [63:0] base, logic [1:0] way, bit command, output bit acked);
    bit done;
    register_write(KEY_RKEY, rkey, COMMAND_BOUND, done);
    register_write(KEY_BASE_LO, base[31:0], COMMAND_BOUND, done);
    register_write(KEY_BASE_HI, base[63:32], COMMAND_BOUND, done);
    register_write(KEY_LEN_LO, REGION_LENGTH[31:0], COMMAND_BOUND, done);
    register_write(KEY_LEN_HI, REGION_LENGTH[63:32], COMMAND_BOUND, done);
    register_write(KEY_ATTR, {1'b1, 1'b0, way, 4'b0001, DOMAIN}, COMMAND_BOUND, acked);
    if (command) begin
      register_write(KEY_CMD, 32'h1, COMMAND_BOUND, acked);
    end
  endtask

  task automatic wait_rx(int cycles);
    repeat (cycles) @(posedge rx_clk);
  endtask

  // every domain reset together, as at power-on, then the cache walk
  task automatic power_up();
    rx_rst_n = 1'b0;
    host_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    csr_req <= 1'b0;
    s_axis_tvalid <= 1'b0;
    hold_address = 0;
    hold_data = 0;
    #100.0;
    expected_byte.delete();
    memory_byte.delete();
    rx_rst_n = 1'b1;
    host_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_rx(400);
  endtask

  // a frame that must end OK with every byte in place
  task automatic frame_ok(int fid, int percent);
    bit sent;
    send_frame(fid, percent, rx_cycle + INGRESS_BOUND, sent);
    if (!sent) begin
      fail($sformatf("header of frame %0d not taken within %0d rx_clk cycles", fid, INGRESS_BOUND));
      return;
    end
    wait_end(fid, FRAME_BOUND);
    if (frame_status[fid] != ST_OK) begin
      fail($sformatf("frame %0d of queue pair %h %s, expected OK", fid, frame_qp[fid], frame_state(fid)));
      return;
    end
    for (int i = 0; i < frame_length[fid]; i++) begin
      longint unsigned address = physical(frame_va[fid] + 64'(i));
      if (!memory_byte.exists(address) || memory_byte[address] != payload_byte(fid, i)) begin
        fail($sformatf("frame %0d ended OK but byte %0d at %h was not written", fid, i, address));
        return;
      end
    end
  endtask

  task automatic start_case(string name);
    case_name = name;
    case_failures = 0;
    $display("%0.3f ns: case %s", $realtime, name);
  endtask

  task automatic end_case();
    if (case_failures == 0) begin
      $display("%0.3f ns: case %s passed", $realtime, case_name);
    end else begin
      failed_cases.push_back(case_name);
    end
  endtask

  // rx reset while the slave holds wready low inside one burst
  task automatic flush_burst(int beats, bit address_held);
    logic [63:0] page = REGION + 64'h3000;
    longint deadline;
    realtime released;
    int first_burst;
    int fid;
    bit acked;
    bit sent;

    start_case($sformatf("flush_burst %0d beats, %s", beats, address_held ? "awready and wready low" : "wready low"));
    power_up();
    write_key(RKEY, REGION, 2'd0, 1, acked);
    if (!acked) begin
      fail("KEY_CMD of the setup not acknowledged");
      end_case();
      return;
    end
    fid = new_frame(24'h000023, page + 64'hC00, 32);
    frame_ok(fid, 100);
    if (case_failures != 0) begin
      end_case();
      return;
    end

    // one burst held at the slave
    hold_data = 1;
    hold_address = address_held;
    first_burst = addresses_taken;
    fid = new_frame(24'h000023, page + 64'd16, 32 * beats - 16);
    send_frame(fid, 100, rx_cycle + INGRESS_BOUND, sent);
    deadline = rx_cycle + INGRESS_BOUND;
    while ((address_held ? !m_axi_awvalid : addresses_taken == first_burst) && rx_cycle < deadline) begin
      @(posedge rx_clk);
    end
    if (!sent || (address_held ? !m_axi_awvalid : addresses_taken == first_burst)) begin
      fail($sformatf("the %0d-beat burst was not offered (frame %s)", beats, frame_state(fid)));
      end_case();
      return;
    end

    wait_rx(200);
    rx_rst_n = 1'b0;
    #40.0;
    rx_rst_n = 1'b1;
    released = $realtime;
    wait_rx(50);
    hold_data = 0;
    hold_address = 0;

    // the burst ends with wlast and is answered
    repeat (WLAST_BOUND) begin
      @(posedge host_clk);
      if (bursts_ended > first_burst) begin
        break;
      end
    end
    if (bursts_ended <= first_burst) begin
      fail($sformatf("no wlast within %0d host_clk cycles of wready rising, %0d of %0d beats taken", WLAST_BOUND,
                     burst_first < bursts.size() ? bursts[burst_first].taken : 0, beats));
      end_case();
      return;
    end
    repeat (RESPONSE_BOUND) begin
      @(posedge host_clk);
      if (responses_taken > first_burst) begin
        break;
      end
    end
    if (responses_taken <= first_burst) begin
      fail($sformatf("write response not taken within %0d host_clk cycles of wlast", RESPONSE_BOUND));
      end_case();
      return;
    end

    // the ingress opens after the walk, which has emptied the key cache
    fid = new_frame(24'h000024, page + 64'h800, 64);
    send_frame(fid, 100, rx_cycle + INGRESS_BOUND, sent);
    if (!sent) begin
      fail($sformatf("header not taken within %0d rx_clk cycles, %0.0f ns after the rx reset", INGRESS_BOUND,
                     $realtime - released));
      end_case();
      return;
    end
    wait_end(fid, FRAME_BOUND);
    if (frame_status[fid] != ST_KEY_MISS) begin
      fail($sformatf("frame %0d after the rx reset %s, expected KEY_MISS", fid, frame_state(fid)));
    end

    register_write(KEY_CMD, 32'h1, COMMAND_BOUND, acked);
    if (!acked) begin
      fail($sformatf("KEY_CMD after the rx reset not acknowledged within %0d rx_clk cycles", COMMAND_BOUND));
      end_case();
      return;
    end
    fid = new_frame(24'h000023, page + 64'h400 + 64'd16, 32 * beats - 16);
    frame_ok(fid, 100);
    end_case();
  endtask

  // host reset held while a split frame's remainder waits behind a slow frame
`ifdef REPLAY_PROBE
  string probe_step = "";
  string step_names [8] = '{"idle", "record", "header", "header wait", "header data", "offer", "stream", "?"};
  int step_points [string];
  int step_failures [string];

  always @(posedge rx_clk) begin
    if (dut.host_rst_r && probe_step == "") begin
      probe_step = step_names[dut.u_miss.replay_state];
    end
  end
`endif

  task automatic abort_remainder(bit after_b, int offset);
    logic [63:0] page = REGION + 64'h4000;
    logic [63:0] slow_page = REGION + 64'h8000;
    longint deadline;
    realtime fell;
    bit b_whole;
    bit acked;
    bit done;
    int a_fid;
    int b_fid;
    int fid;
    int accepted_before [$];
    process sender;

    start_case($sformatf("abort_remainder, host reset %0d cycles after %s", offset, after_b ? "the next-to-last beat of B" : "the header of A"));
    power_up();
    write_key(RKEY, REGION, 2'd0, 1, acked);
    if (!acked) begin
      fail("KEY_CMD of the setup not acknowledged");
      end_case();
      return;
    end
    fid = new_frame(24'h000041, page + 64'h100, 32);
    frame_ok(fid, 100);
    fid = new_frame(24'h000052, slow_page + 64'h100, 32);
    frame_ok(fid, 100);
    write_key(OTHER_RKEY, OTHER_REGION, 2'd1, 0, acked);
    if (case_failures != 0) begin
      end_case();
      return;
    end

    a_fid = new_frame(24'h000041, page + 64'd4096 - 64'd96, 600);
    b_fid = new_frame(24'h000052, slow_page, 4096);
    fork
      begin
        bit sent;
        sender = process::self();
        send_frame(a_fid, 100, rx_cycle + 100000, sent);
        send_frame(b_fid, 15, rx_cycle + 100000, sent);
      end
    join_none
    #0;

`ifdef REPLAY_PROBE
    probe_step = "";
`endif
    if (after_b) begin
      while (frame_beats_taken[b_fid] < 128) begin
        @(posedge rx_clk);
      end
    end else begin
      while (frame_header_time[a_fid] < 0) begin
        @(posedge rx_clk);
      end
    end
    wait_rx(offset);
    host_rst_n = 1'b0;
    fell = $realtime;
    b_whole = frame_beats_taken[b_fid] == 129;

    wait_rx(300);
    foreach (frame_header_time[f]) begin
      if (frame_header_time[f] >= 0 && frame_status[f] < 0) begin
        accepted_before.push_back(f);
      end
    end
    register_write(KEY_CMD, 32'h1, HELD_COMMAND_BOUND, acked);
    if (!acked) begin
      fail($sformatf("KEY_CMD not acknowledged within %0d rx_clk cycles while host_rst_n is low; frame A %s, frame B %s",
                     HELD_COMMAND_BOUND, frame_state(a_fid), frame_state(b_fid)));
    end else begin
      $display("%0.3f ns: KEY_CMD requested at %0.3f ns, acknowledged %0.0f rx_clk cycles later", $realtime,
               request_time, (ack_time - request_time) / RX_PERIOD);
      foreach (accepted_before[i]) begin
        int f = accepted_before[i];
        if (frame_status[f] < 0 || frame_end_time[f] > ack_time) begin
          fail($sformatf("KEY_CMD acknowledged at %0.3f ns before frame %0d, accepted before its request, ended (%s)",
                         ack_time, f, frame_state(f)));
        end
      end
      if (frame_status[a_fid] != ST_ABORTED && !(b_whole && frame_status[a_fid] == ST_OK)) begin
        fail($sformatf("frame A %s, expected ABORTED%s", frame_state(a_fid), b_whole ? " or OK" : ""));
      end
    end

    // everything ends after the host reset
    host_rst_n = 1'b1;
    deadline = rx_cycle + 3 * FRAME_BOUND;
    while ((frame_status[a_fid] < 0 || frame_status[b_fid] < 0) && rx_cycle < deadline) begin
      @(posedge rx_clk);
    end
    if (frame_status[a_fid] < 0 || frame_status[b_fid] < 0) begin
      fail($sformatf("frames not ended after the host reset: A %s, B %s", frame_state(a_fid), frame_state(b_fid)));
    end
    if (sender.status() != process::FINISHED) begin
      sender.kill();
    end
    $display("%0.3f ns: host reset %0.3f ns, A %s, B %s", $realtime, fell, frame_state(a_fid), frame_state(b_fid));
`ifdef REPLAY_PROBE
    $display("host reset seen with the replay in step %s", probe_step);
    step_points[probe_step] = step_points.exists(probe_step) ? step_points[probe_step] + 1 : 1;
    step_failures[probe_step] = (step_failures.exists(probe_step) ? step_failures[probe_step] : 0)
                                + int'(case_failures != 0);
`endif
    end_case();
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "flush_burst";
    end
    fork
      begin
        #2000000.0;
        $display("BENCH FAIL: watchdog at %0.0f ns in case %s", $realtime, case_name);
        $finish;
      end
    join_none

    case (test)
      "flush_burst": begin
        foreach (FLUSH_BEATS[i]) begin
          flush_burst(FLUSH_BEATS[i], 0);
        end
        foreach (FLUSH_BEATS[i]) begin
          flush_burst(FLUSH_BEATS[i], 1);
        end
      end
      "abort_remainder": begin
        for (int offset = AFTER_A_FIRST; offset <= AFTER_A_LAST; offset++) begin
          abort_remainder(0, offset);
        end
        for (int offset = 0; offset <= AFTER_B_LAST; offset++) begin
          abort_remainder(1, offset);
        end
      end
      default: begin
        case_name = test;
        fail("unknown test");
      end
    endcase

`ifdef REPLAY_PROBE
    foreach (step_points[step]) begin
      $display("replay step %s: %0d points, %0d failed", step, step_points[step], step_failures[step]);
    end
`endif
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks in %0d cases:", failures, failed_cases.size());
      foreach (failed_cases[i]) begin
        $display("  %s", failed_cases[i]);
      end
      $fatal(1);
    end
    $finish;
  end

endmodule
