module rpe_drain_tb;

  localparam real RX_PERIOD = 0.678;
  localparam real HOST_PERIOD = 0.833;
  localparam int FRAMES = 10;
  localparam int REQUESTS = 64;

  // rx_clk cycles allowed from the last answer, write response or reset release to the acknowledgement.
  // The path is the 256-cycle cache walk, the drain test and the register crossing back (three reg_clk
  // edges, about 45 cycles), a few hundred cycles in all, so 2,000 leaves a margin of four.
  localparam int ACK_BOUND = 2000;

  // a sweep point gives up after this many cycles whatever is still open
  localparam int POINT_LIMIT = 40000;

  localparam logic [31:0] KEY_RKEY = 32'h0000_0105;
  localparam logic [31:0] OTHER_RKEY = 32'h0000_0222;
  localparam logic [63:0] REGION_BASE = 64'h0000_0000_1000_0000;
  localparam logic [63:0] REGION_LENGTH = 64'h0000_0000_0010_0000;
  localparam logic [23:0] DOMAIN = 24'h0000AB;
  localparam logic [63:0] PAGE = 64'h0000_0000_1000_3000;
  localparam logic [51:0] PPN_BASE = 52'h00000_0008_0000;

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
  logic xlt_req_ready;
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

  rpe_tb_rules u_rules (
    .rx_clk       (rx_clk),
    .host_clk     (host_clk),
    .reg_clk      (reg_clk),
    .rx_rst_n     (rx_rst_n),
    .host_rst_n   (host_rst_n),
    .reg_rst_n    (reg_rst_n),
    .s_axis_tready(s_axis_tready),
    .xlt_req_data (xlt_req_data),
    .xlt_req_valid(xlt_req_valid),
    .xlt_req_ready(xlt_req_ready),
    .xlt_rsp_ready(xlt_rsp_ready),
    .cpl_data     (cpl_data),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (cpl_ready),
    .m_axi_awid   (m_axi_awid),
    .m_axi_awaddr (m_axi_awaddr),
    .m_axi_awlen  (m_axi_awlen),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_wstrb  (m_axi_wstrb),
    .m_axi_wlast  (m_axi_wlast),
    .m_axi_wvalid (m_axi_wvalid),
    .m_axi_bready (m_axi_bready),
    .csr_req      (csr_req),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata)
  );

  // clocks as in the top-level testbench
  initial forever #(RX_PERIOD / 2.0) rx_clk = ~rx_clk;

  initial begin
    #0.111;
    forever #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
  end

  initial begin
    #1.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  longint rx_cycle = 0;
  always @(posedge rx_clk) rx_cycle++;

  string test_name;
  bit flushing = 0;
  string point_name = "";
  int point_failures = 0;

  function automatic void fail(string message);
    point_failures++;
    rpe_tb_pkg::fail({test_name, " ", point_name, ": ", message});
  endfunction

  function automatic logic [5:0] qp_hash(logic [23:0] qp);
    return qp[5:0] ^ qp[11:6] ^ qp[17:12] ^ qp[23:18];
  endfunction

  function automatic logic [7:0] payload_byte(int fid, int index);
    return 8'(fid * 53 + index * 7 + 1);
  endfunction

  // frames
  logic [23:0] frame_qp [FRAMES];
  logic [23:0] frame_pd [FRAMES];
  logic [63:0] frame_va [FRAMES];
  int frame_length [FRAMES];
  bit frame_used [FRAMES];
  bit frame_ended [FRAMES];
  bit frame_dropped [FRAMES];
  int frame_status [FRAMES];
  int frame_bytes [FRAMES];
  longint frame_ppn [FRAMES];
  int frame_queue [$];

  function automatic void add_frame(int fid, logic [23:0] qp, logic [63:0] va, int length);
    frame_qp[fid] = qp;
    frame_pd[fid] = DOMAIN;
    frame_va[fid] = va;
    frame_length[fid] = length;
    frame_used[fid] = 1;
    frame_queue.push_back(fid);
  endfunction

  function automatic bit frame_waits(logic [51:0] vpn, logic [23:0] pd);
    for (int fid = 0; fid < FRAMES; fid++) begin
      if (frame_used[fid] && !frame_ended[fid] && !frame_dropped[fid] && frame_pd[fid] == pd
          && frame_va[fid][63:12] <= vpn && (frame_va[fid] + 64'(frame_length[fid]) - 1) >> 12 >= 64'(vpn)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // ingress stream
  task automatic send(int fid);
    int beats = 1 + (frame_length[fid] + 31) / 32;
    for (int index = 0; index < beats; index++) begin
      logic [255:0] data = '0;
      logic [31:0] keep = '0;
      if (index == 0) begin
        data[63:0] = frame_va[fid];
        data[95:64] = KEY_RKEY;
        data[108:96] = 13'(frame_length[fid]);
        keep = '1;
      end else begin
        for (int j = 0; j < 32 && 32 * (index - 1) + j < frame_length[fid]; j++) begin
          data[j*8 +: 8] = payload_byte(fid, 32 * (index - 1) + j);
          keep[j] = 1'b1;
        end
      end
      s_axis_tdata <= data;
      s_axis_tkeep <= keep;
      s_axis_tlast <= index == beats - 1;
      s_axis_tuser <= {16'h0000, frame_pd[fid], frame_qp[fid]};
      s_axis_tvalid <= 1'b1;
      do @(posedge rx_clk); while (!s_axis_tready && !flushing);
      if (flushing) break;
    end
    s_axis_tvalid <= 1'b0;
  endtask

  initial begin
    forever begin
      @(posedge rx_clk);
      if (frame_queue.size() != 0) begin
        send(frame_queue[0]);
        void'(frame_queue.pop_front());
      end
    end
  end

  // completions
  always @(posedge rx_clk) begin
    if (rx_rst_n && cpl_valid && cpl_ready) begin
      automatic int fid = -1;
      for (int f = 0; f < FRAMES; f++) begin
        if (frame_used[f] && frame_qp[f] == cpl_data[23:0]) begin
          fid = f;
        end
      end
      if (fid < 0) begin
        fail($sformatf("completion for queue pair %h, which sent no frame", cpl_data[23:0]));
      end else if (frame_ended[fid] || frame_dropped[fid]) begin
        fail($sformatf("second completion, or one after an rx_clk reset, for frame %0d", fid));
      end else begin
        frame_ended[fid] = 1;
        frame_status[fid] = int'(cpl_data[35:32]);
        if (int'(cpl_data[48:36]) != frame_length[fid]) begin
          fail($sformatf("completion of frame %0d gives length %0d", fid, cpl_data[48:36]));
        end
      end
    end
  end

  // translation agent
  logic [51:0] request_vpn [REQUESTS];
  logic [23:0] request_pd [REQUESTS];
  longint request_offered [REQUESTS];
  longint request_answered [REQUESTS];
  bit request_fresh [REQUESTS];
  bit request_open [REQUESTS];
  int request_total = 0;
  int tag_request [8];
  bit offer_seen = 0;
  bit request_hold = 0;
  int requests_to_hold = 0;
  int auto_delay = 20;
  longint last_answer_cycle = 0;

  // a pending invalidation by page makes requests of its 2 MB region stale, or possibly so, until acknowledged
  bit invalidation_open = 0;
  logic [42:0] invalidation_region;
  logic [23:0] invalidation_pd;

  typedef struct {
    int tag;
    longint cycle;
  } answer_t;
  answer_t answer_queue [$];

  assign xlt_req_ready = !request_hold;

  function automatic bit matches_invalidation(int r);
    return invalidation_open && request_pd[r] == invalidation_pd && request_vpn[r][51:9] == invalidation_region;
  endfunction

  function automatic void answer_later(int tag, longint cycle);
    answer_t entry;
    entry.tag = tag;
    entry.cycle = cycle;
    answer_queue.push_back(entry);
  endfunction

  always @(posedge rx_clk) begin
    if (!xlt_req_valid || !rx_rst_n || !rpe_tb_pkg::reset_done) begin
      offer_seen = 0;
    end else if (!offer_seen) begin
      automatic int r = request_total;
      offer_seen = 1;
      request_total++;
      request_vpn[r] = xlt_req_data[63:12];
      request_pd[r] = xlt_req_data[87:64];
      request_offered[r] = rx_cycle;
      request_open[r] = 0;
      request_fresh[r] = !matches_invalidation(r);
      if (!frame_waits(request_vpn[r], request_pd[r])) begin
        fail($sformatf("translation request for page %h, domain %h, which no frame waits for",
                       {xlt_req_data[63:12], 12'h000}, xlt_req_data[87:64]));
      end
      for (int other = 0; other < r; other++) begin
        if (request_open[other] && request_fresh[other] && request_vpn[other] == request_vpn[r]
            && request_pd[other] == request_pd[r]) begin
          fail($sformatf("second request for page %h, domain %h, while request %0d for it, sent at cycle %0d, is open and not stale",
                         {request_vpn[r], 12'h000}, request_pd[r], other, request_offered[other]));
        end
      end
    end
    if (xlt_req_valid && xlt_req_ready && rx_rst_n) begin
      automatic int tag = int'(xlt_req_data[114:112]);
      if (tag_request[tag] >= 0) begin
        fail($sformatf("translation request tag %0d reused while open", tag));
      end
      tag_request[tag] = request_total - 1;
      request_open[request_total - 1] = 1;
      offer_seen = 0;
      if (requests_to_hold > 0) begin
        requests_to_hold--;
      end else begin
        answer_later(tag, rx_cycle + auto_delay);
      end
    end
  end

  // one answer at a time, the first in the queue that is due, held until taken
  function automatic int answer_due();
    foreach (answer_queue[i]) begin
      if (rx_cycle >= answer_queue[i].cycle) return i;
    end
    return -1;
  endfunction

  initial begin
    forever begin
      @(posedge rx_clk);
      if (answer_due() >= 0) begin
        automatic int entry = answer_due();
        automatic int tag = answer_queue[entry].tag;
        automatic int r = tag_request[tag];
        xlt_rsp_data <= {66'd0, 8'(tag), 1'b0, 1'b0, PPN_BASE + 52'(r)};
        xlt_rsp_valid <= 1'b1;
        do @(posedge rx_clk); while (!xlt_rsp_ready && !flushing);
        xlt_rsp_valid <= 1'b0;
        if (flushing) continue;
        request_answered[r] = rx_cycle;
        request_open[r] = 0;
        tag_request[tag] = -1;
        last_answer_cycle = rx_cycle;
        answer_queue.delete(entry);
      end
    end
  end

  // AXI slave, one response per burst in burst order
  typedef struct {
    logic [5:0] id;
    logic [63:0] address;
    int beats;
  } burst_t;
  burst_t bursts [$];
  logic [5:0] response_queue [$];
  int beat = 0;
  bit in_burst = 0;
  longint last_response_cycle = 0;
  int bursts_open = 0;

  function automatic void check_byte(logic [63:0] address, logic [7:0] value);
    longint ppn = longint'(address >> 12);
    int r = int'(ppn - longint'(PPN_BASE));
    logic [63:0] va;
    int fid = -1;
    if (r < 0 || r >= request_total) begin
      fail($sformatf("write to %h, a page that no answer gave", address));
      return;
    end
    va = {request_vpn[r], address[11:0]};
    for (int f = 0; f < FRAMES; f++) begin
      if (frame_used[f] && frame_pd[f] == request_pd[r] && va >= frame_va[f]
          && va < frame_va[f] + 64'(frame_length[f])) begin
        fid = f;
      end
    end
    if (fid < 0) begin
      fail($sformatf("write to %h (virtual %h), which no frame covers", address, va));
    end else begin
      if (value != payload_byte(fid, int'(va - frame_va[fid]))) begin
        fail($sformatf("byte %h of frame %0d written as %h", va, fid, value));
      end
      frame_bytes[fid]++;
      frame_ppn[fid] = ppn;
    end
  endfunction

  always @(posedge host_clk) begin
    if (!host_rst_n) begin
      m_axi_awready <= 1'b0;
      m_axi_wready <= 1'b0;
      m_axi_bvalid <= 1'b0;
      bursts.delete();
      response_queue.delete();
      beat = 0;
      in_burst = 0;
      bursts_open = 0;
    end else begin
      m_axi_awready <= 1'b1;
      m_axi_wready <= 1'b1;

      if (m_axi_awvalid && m_axi_awready) begin
        burst_t entry;
        entry.id = m_axi_awid;
        entry.address = m_axi_awaddr;
        entry.beats = int'(m_axi_awlen) + 1;
        if (m_axi_awlen > 15 || m_axi_awsize != 3'd5 || m_axi_awburst != 2'd1 || m_axi_awcache != 4'b0011
            || m_axi_awprot != 3'b010 || m_axi_awaddr[4:0] != 0) begin
          fail($sformatf("write address %h with awlen %0d, awsize %0d, awburst %0d, awcache %b, awprot %b",
                         m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awcache, m_axi_awprot));
        end
        if (int'(m_axi_awaddr[11:0]) + 32 * entry.beats > 4096) begin
          fail($sformatf("burst at %h of %0d beats crosses a 4 KB boundary", m_axi_awaddr, entry.beats));
        end
        bursts.push_back(entry);
        bursts_open++;
      end

      if (in_burst && !m_axi_wvalid) begin
        fail("wvalid fell inside a burst");
      end
      if (m_axi_wvalid && m_axi_wready) begin
        if (bursts.size() == 0) begin
          fail("write data with no write address before it");
        end else begin
          for (int j = 0; j < 32; j++) begin
            if (m_axi_wstrb[j]) begin
              check_byte(bursts[0].address + 64'(32 * beat + j), m_axi_wdata[j*8 +: 8]);
            end
          end
          if (m_axi_wlast != (beat == bursts[0].beats - 1)) begin
            fail($sformatf("wlast %b on beat %0d of a burst of %0d", m_axi_wlast, beat, bursts[0].beats));
          end
          in_burst = !m_axi_wlast;
          beat = m_axi_wlast ? 0 : beat + 1;
          if (m_axi_wlast) begin
            response_queue.push_back(bursts[0].id);
            void'(bursts.pop_front());
          end
        end
      end

      if (m_axi_bvalid && m_axi_bready) begin
        m_axi_bvalid <= 1'b0;
        bursts_open--;
        last_response_cycle = rx_cycle;
      end else if (!m_axi_bvalid && response_queue.size() != 0) begin
        m_axi_bid <= response_queue.pop_front();
        m_axi_bresp <= 2'b00;
        m_axi_bvalid <= 1'b1;
      end
    end
  end

  // register port
  realtime request_rise = 0;
  longint request_rise_cycle = 0;
  bit reset_drops_request = 1;

  task automatic csr_start(bit write, logic [31:0] address, logic [31:0] data);
    @(posedge reg_clk);
    while (csr_ack) @(posedge reg_clk);
    csr_req <= 1'b1;
    csr_we <= write;
    csr_addr <= address;
    csr_wdata <= data;
    @(posedge rx_clk);
    request_rise = $realtime;
    request_rise_cycle = rx_cycle;
  endtask

  task automatic csr_finish();
    @(posedge reg_clk);
    csr_req <= 1'b0;
    while (csr_ack) @(posedge reg_clk);
  endtask

  // plain register access, bounded in reg_clk cycles
  task automatic csr(bit write, logic [31:0] address, logic [31:0] data, output logic [31:0] value);
    int cycles = 0;
    csr_start(write, address, data);
    value = '0;
    forever begin
      @(posedge reg_clk);
      if (csr_ack) begin
        value = csr_rdata;
        break;
      end
      if (++cycles == 2000) begin
        fail($sformatf("register access to %h not acknowledged within 2000 reg_clk cycles", address));
        break;
      end
    end
    csr_finish();
  endtask

  task automatic csr_write(logic [31:0] address, logic [31:0] data);
    logic [31:0] value;
    csr(1'b1, address, data, value);
  endtask

  always @(negedge reg_rst_n) begin
    if (reset_drops_request) begin
      csr_req <= 1'b0;
    end
  end

  task automatic load_key(logic [31:0] rkey, logic [1:0] way);
    csr_write(32'h010, rkey);
    csr_write(32'h014, REGION_BASE[31:0]);
    csr_write(32'h018, REGION_BASE[63:32]);
    csr_write(32'h01C, REGION_LENGTH[31:0]);
    csr_write(32'h020, REGION_LENGTH[63:32]);
    csr_write(32'h024, {1'b1, 1'b0, way, 4'b0001, 24'(DOMAIN)});
  endtask

  task automatic load_invalidation(logic [63:0] va);
    csr_write(32'h030, {va[31:12], 12'h000});
    csr_write(32'h034, va[63:32]);
    csr_write(32'h038, {8'h00, DOMAIN});
  endtask

  // wait for the acknowledgement of the request raised last; the bound counts from the latest answer,
  // write response or release of a reset, once nothing is open at the agent or the slave
  longint settle_cycle = 0;

  task automatic await_ack(string command, output bit acked);
    longint start = rx_cycle;
    acked = 0;
    forever begin
      @(posedge rx_clk);
      if (csr_ack) begin
        acked = 1;
        return;
      end
      if (answer_queue.size() == 0 && !xlt_req_valid && open_requests() == 0 && bursts_open == 0
          && rx_rst_n && reg_rst_n && host_rst_n) begin
        longint quiet = settle_cycle;
        if (last_answer_cycle > quiet) quiet = last_answer_cycle;
        if (last_response_cycle > quiet) quiet = last_response_cycle;
        if (rx_cycle - quiet > ACK_BOUND) begin
          fail($sformatf("%s requested at %0.3f ns not acknowledged within %0d rx_clk cycles of its last answer (cycle %0d), write response (cycle %0d) and reset release (cycle %0d)",
                         command, request_rise, ACK_BOUND, last_answer_cycle, last_response_cycle, settle_cycle));
          return;
        end
      end
      if (rx_cycle - start > POINT_LIMIT) begin
        fail($sformatf("%s requested at %0.3f ns not acknowledged, and the block did not settle within %0d cycles",
                       command, request_rise, POINT_LIMIT));
        return;
      end
    end
  endtask

  function automatic int open_requests();
    int count = 0;
    for (int tag = 0; tag < 8; tag++) begin
      if (tag_request[tag] >= 0) count++;
    end
    return count;
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge rx_clk);
  endtask

  task automatic wait_requests(int count);
    int cycles = 0;
    while (request_total < count || xlt_req_valid) begin
      @(posedge rx_clk);
      if (++cycles == 5000) begin
        fail($sformatf("%0d translation requests expected, %0d seen", count, request_total));
        return;
      end
    end
  endtask

  task automatic wait_frames();
    int cycles = 0;
    forever begin
      bit all = 1;
      for (int fid = 0; fid < FRAMES; fid++) begin
        if (frame_used[fid] && !frame_ended[fid] && !frame_dropped[fid]) all = 0;
      end
      if (all) return;
      @(posedge rx_clk);
      if (++cycles == 10000) begin
        for (int fid = 0; fid < FRAMES; fid++) begin
          if (frame_used[fid] && !frame_ended[fid] && !frame_dropped[fid]) begin
            fail($sformatf("frame %0d (queue pair %h) did not complete", fid, frame_qp[fid]));
          end
        end
        return;
      end
    end
  endtask

  // clean start: the three resets together, taken by the block as power-on
  task automatic power_up();
    rx_rst_n <= 1'b0;
    host_rst_n <= 1'b0;
    reg_rst_n <= 1'b0;
    xlt_rsp_valid <= 1'b0;
    s_axis_tvalid <= 1'b0;
    flushing = 1;
    #60;
    flushing = 0;
    answer_queue.delete();
    frame_queue.delete();
    for (int tag = 0; tag < 8; tag++) tag_request[tag] = -1;
    for (int fid = 0; fid < FRAMES; fid++) begin
      frame_used[fid] = 0;
      frame_ended[fid] = 0;
      frame_dropped[fid] = 0;
      frame_status[fid] = -1;
      frame_bytes[fid] = 0;
      frame_ppn[fid] = -1;
    end
    request_total = 0;
    offer_seen = 0;
    request_hold <= 1'b0;
    requests_to_hold = 0;
    auto_delay = 20;
    invalidation_open = 0;
    reset_drops_request = 1;
    point_failures = 0;
    rx_rst_n <= 1'b1;
    host_rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    rpe_tb_pkg::reset_done = 1;
    wait_cycles(600);
    settle_cycle = rx_cycle;
    last_answer_cycle = rx_cycle;
    last_response_cycle = rx_cycle;
  endtask

  // frame outcomes and the stray count
  task automatic finish_point(int stray_expected);
    logic [31:0] status;
    wait_frames();
    while (open_requests() != 0 || answer_queue.size() != 0 || xlt_req_valid) @(posedge rx_clk);
    wait_cycles(300);
    for (int fid = 0; fid < FRAMES; fid++) begin
      if (frame_used[fid] && frame_ended[fid]) begin
        if (frame_status[fid] != 0) begin
          fail($sformatf("frame %0d completed with status %0d, expected OK", fid, frame_status[fid]));
        end else if (frame_bytes[fid] != frame_length[fid]) begin
          fail($sformatf("frame %0d completed OK with %0d of its %0d bytes written", fid, frame_bytes[fid],
                         frame_length[fid]));
        end
      end
    end
    csr(1'b0, 32'h008, '0, status);
    if (int'(status[23:16]) != stray_expected) begin
      fail($sformatf("STATUS.stray_rsp reads %0d, expected %0d", status[23:16], stray_expected));
    end
  endtask

  int sweep_first;
  int sweep_last;
  int phases = 1;
  int phase = 0;
  int missed = 0;
  int points = 0;
  string missed_points = "";

  function automatic void close_point(int step);
    points++;
    if (point_failures != 0) begin
      missed++;
      if (missed <= 12) missed_points = {missed_points, $sformatf(" %0d", step)};
    end
  endfunction

  // a command meets the frame's answer in an idle block
  task automatic run_ack_idle(int step);
    bit acked;
    power_up();
    load_key(KEY_RKEY, 2'd0);
    csr_write(32'h028, 32'h1);
    add_frame(0, 24'h000011, PAGE + 64'h40, 32);
    requests_to_hold = 1;
    wait_requests(1);
    wait_cycles(100);
    load_key(OTHER_RKEY, 2'd1);
    repeat (phase) @(posedge reg_clk);
    csr_start(1'b1, 32'h028, 32'h1);
    answer_later(0, request_rise_cycle + step);
    await_ack("KEY_CMD", acked);
    csr_finish();
    if (acked) finish_point(0);
  endtask

  // an invalidation waits for two answers, and an rx_clk reset meets it; the answers are offered in
  // the reset and taken as strays after it
  task automatic run_ack_rx(int step);
    bit acked;
    longint release_cycle;
    power_up();
    load_key(KEY_RKEY, 2'd0);
    csr_write(32'h028, 32'h1);
    add_frame(0, 24'h000011, PAGE + 64'h40, 32);
    add_frame(1, 24'h000022, PAGE + 64'h5000 + 64'h80, 32);
    requests_to_hold = 2;
    wait_requests(2);
    wait_cycles(50);
    load_invalidation(PAGE + 64'h40_0000);
    csr_start(1'b1, 32'h03C, 32'h1);
    wait_cycles(500);
    rx_rst_n <= 1'b0;
    release_cycle = rx_cycle + 60;
    for (int tag = 0; tag < 8; tag++) begin
      if (tag_request[tag] >= 0) answer_later(tag, release_cycle + step);
    end
    wait_cycles(1);
    for (int fid = 0; fid < 2; fid++) frame_dropped[fid] = 1;
    wait_cycles(59);
    rx_rst_n <= 1'b1;
    settle_cycle = rx_cycle;
    await_ack("INV_CMD", acked);
    csr_finish();
    if (acked) finish_point(2);
  endtask

  // a reg_clk reset meets a key command held at the port. The command that passed before the reset
  // ends in it, since the answer that it waits for comes early, and the answer to a later frame meets
  // the command served after the reset.
  function automatic int tag_of_page(logic [63:0] va);
    for (int tag = 0; tag < 8; tag++) begin
      if (tag_request[tag] >= 0 && request_vpn[tag_request[tag]] == va[63:12]) return tag;
    end
    return -1;
  endfunction

  task automatic run_ack_reg(int step);
    bit acked;
    logic [31:0] value;
    int late_tag;
    power_up();
    load_key(KEY_RKEY, 2'd1);
    csr_write(32'h028, 32'h1);
    add_frame(0, 24'h000011, PAGE + 64'h40, 32);
    requests_to_hold = 1;
    wait_requests(1);
    load_key(OTHER_RKEY, 2'd1);
    reset_drops_request = 0;
    csr_start(1'b1, 32'h028, 32'h1);
    answer_later(tag_of_page(PAGE), request_rise_cycle + 30);
    fork
      begin
        #17;
        reg_rst_n <= 1'b0;
        #42;
        reg_rst_n <= 1'b1;
        settle_cycle = rx_cycle;
      end
      begin
        wait_cycles(40);
        requests_to_hold = 1;
        add_frame(1, 24'h000022, PAGE + 64'h6000, 64);
        add_frame(2, 24'h000033, PAGE + 64'h7020, 96);
        late_tag = -1;
        while (late_tag < 0) begin
          @(posedge rx_clk);
          late_tag = tag_of_page(PAGE + 64'h6000);
        end
        answer_later(late_tag, request_rise_cycle + step);
      end
    join
    await_ack("KEY_CMD held through reg_rst_n", acked);
    csr_finish();
    reset_drops_request = 1;
    if (acked) begin
      csr(1'b0, 32'h000, '0, value);
      if (value != 32'h5250_4503) begin
        fail($sformatf("ID reads %h after the command", value));
      end
      finish_point(0);
    end
  endtask

  // an invalidation of the frame's page meets the frame's answer. The agent answers every request
  // once and there is no reset, so any stray response is a request sent from a slot that no record
  // holds.
  task automatic run_stray(int step);
    bit acked;
    power_up();
    load_key(KEY_RKEY, 2'd0);
    csr_write(32'h028, 32'h1);
    add_frame(0, 24'h000011, PAGE + 64'h40, 32);
    requests_to_hold = 1;
    wait_requests(1);
    wait_cycles(50);
    load_invalidation(PAGE);
    invalidation_region = PAGE[63:21];
    invalidation_pd = DOMAIN;
    invalidation_open = 1;
    for (int r = 0; r < request_total; r++) request_fresh[r] = 0;
    repeat (phase) @(posedge reg_clk);
    csr_start(1'b1, 32'h03C, 32'h1);
    answer_later(0, request_rise_cycle + step);
    await_ack("INV_CMD", acked);
    invalidation_open = 0;
    csr_finish();
    if (!acked) return;
    finish_point(0);
  endtask

  // a stale request is answered while a fresh one for the same page is open
  task automatic run_fresh(int step);
    bit acked;
    int stale_tag;
    int fresh_tag;
    power_up();
    load_key(KEY_RKEY, 2'd0);
    csr_write(32'h028, 32'h1);
    @(posedge rx_clk);
    request_hold <= 1'b1;
    requests_to_hold = 2;
    add_frame(0, 24'h000011, PAGE + 64'h40, 32);
    while (!xlt_req_valid) @(posedge rx_clk);
    wait_cycles(20);
    load_invalidation(PAGE);
    invalidation_region = PAGE[63:21];
    invalidation_pd = DOMAIN;
    invalidation_open = 1;
    for (int r = 0; r < request_total; r++) request_fresh[r] = 0;
    csr_start(1'b1, 32'h03C, 32'h1);
    await_ack("INV_CMD", acked);
    csr_finish();
    invalidation_open = 0;
    if (!acked) return;
    @(posedge rx_clk);
    request_hold <= 1'b0;
    wait_requests(1);
    stale_tag = int'(xlt_req_data[114:112]);
    for (int tag = 0; tag < 8; tag++) if (tag_request[tag] == 0) stale_tag = tag;
    add_frame(1, 24'h000022, PAGE + 64'h80, 32);
    wait_requests(2);
    fresh_tag = -1;
    for (int tag = 0; tag < 8; tag++) if (tag_request[tag] == 1) fresh_tag = tag;
    if (fresh_tag < 0) begin
      fail("frame 1 sent no request of its own");
    end else begin
      answer_later(stale_tag, rx_cycle + step);
      answer_later(fresh_tag, rx_cycle + step + 300);
    end
    finish_point(0);
  endtask

  // eight lists wait for one page and share its slot, so a ninth list's page still gets a slot and
  // its request goes out while the first answer is held
  task automatic run_shared(int step);
    int held_tag;
    longint deadline;
    power_up();
    load_key(KEY_RKEY, 2'd0);
    csr_write(32'h028, 32'h1);
    requests_to_hold = 1;
    for (int list = 0; list < 8; list++) begin
      add_frame(list, 24'(list + 1), PAGE + 64'(32 * (list + step % 4)), 32);
    end
    wait_requests(1);
    held_tag = tag_of_page(PAGE);
    wait_cycles(200);
    add_frame(8, 24'h000009, PAGE + 64'h1040, 32);
    deadline = rx_cycle + 1000;
    while (!frame_ended[8] && rx_cycle < deadline) @(posedge rx_clk);
    if (!frame_ended[8]) begin
      fail($sformatf("frame 8 of page %h not completed within 1000 cycles while eight lists wait for page %h",
                     PAGE + 64'h1000, PAGE));
    end
    answer_later(held_tag, rx_cycle + 10);
    finish_point(0);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "ack_idle";
    end
    case (test_name)
      "ack_idle": begin sweep_first = 15; sweep_last = 103; phases = 3; end
      "ack_rx": begin sweep_first = -20; sweep_last = 40; end
      "ack_reg": begin sweep_first = 100; sweep_last = 220; end
      "stray": begin sweep_first = 0; sweep_last = 60; phases = 3; end
      "fresh": begin sweep_first = 0; sweep_last = 30; end
      "shared": begin sweep_first = 0; sweep_last = 3; end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $fatal(1);
      end
    endcase
    void'($value$plusargs("first=%d", sweep_first));
    void'($value$plusargs("last=%d", sweep_last));

    // the command's rx-side edge moves by a cycle with the phase of reg_clk against rx_clk, so each step
    // also runs with the request raised one and two reg_clk cycles later
    for (int step = sweep_first; step <= sweep_last; step++) begin
      for (phase = 0; phase < phases; phase++) begin
        point_name = $sformatf("step %0d phase %0d", step, phase);
        case (test_name)
          "ack_idle": run_ack_idle(step);
          "ack_rx": run_ack_rx(step);
          "ack_reg": run_ack_reg(step);
          "stray": run_stray(step);
          "fresh": run_fresh(step);
          "shared": run_shared(step);
        endcase
        close_point(step);
      end
    end

    $display("test %s: %0d sweep points, %0d missed%s, %0d rx_clk cycles, %0d failures", test_name, points, missed,
             missed == 0 ? "" : {" (steps", missed_points, ")"}, rx_cycle, rpe_tb_pkg::failures);
    if (rpe_tb_pkg::failures != 0) begin
      $display("BENCH FAIL %s: %0d of %0d sweep points missed", test_name, missed, points);
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
