`timescale 1ns / 1ps

module tb_top;
  import rpe_pkg::*;

  localparam int CHAINS = 64;
  localparam logic [51:0] PAGE_OFFSET = 52'h100;

  logic rx_clk = 1'b0;
  logic host_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rx_rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic [255:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic [63:0]  s_axis_tuser = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;

  logic [127:0] xlt_req_data;
  logic         xlt_req_valid;
  logic         xlt_req_ready = 1'b1;
  logic [127:0] xlt_rsp_data = '0;
  logic         xlt_rsp_valid = 1'b0;
  logic         xlt_rsp_ready;

  logic [63:0]  cpl_data;
  logic         cpl_valid;
  logic         cpl_ready = 1'b1;

  logic [5:0]   m_axi_awid;
  logic [63:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_awvalid;
  logic         m_axi_awready = 1'b1;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready = 1'b1;
  logic [5:0]   m_axi_bid = '0;
  logic [1:0]   m_axi_bresp = '0;
  logic         m_axi_bvalid = 1'b0;
  logic         m_axi_bready;

  logic         csr_req = 1'b0;
  logic         csr_we = 1'b0;
  logic [31:0]  csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic         csr_ack;
  logic [31:0]  csr_rdata;

  logic              test_mode = 1'b0;
  logic              test_se = 1'b0;
  logic [CHAINS-1:0] test_si = '0;
  logic [CHAINS-1:0] test_so;
  logic              test_trig_rx = 1'b0;
  logic              test_trig_host = 1'b0;

  rpe #(.CONTEXTS(32), .SCAN_CHAINS(CHAINS)) dut (.*);

  always #0.339 rx_clk = !rx_clk;
  always #0.4165 host_clk = !host_clk;
  always #5 reg_clk = !reg_clk;
  always #5 scan_clk = !scan_clk;

  int errors = 0;
  int checks = 0;

  // outputs are watched only once every reset has been applied, because flops
  // start from random values until the reset synchronizers have asserted
  bit started = 1'b0;

  // host memory and write checks
  logic [7:0] memory [logic [63:0]];
  int         writes_done = 0;

  typedef struct {
    logic [5:0]  id;
    logic [63:0] addr;
    int          beats;
  } burst_t;

  burst_t aw_queue[$];
  logic [5:0] b_queue[$];

  int w_beat = 0;

  // Every input is driven and every handshake sampled on the falling edge,
  // because the block's clocks reach its flops through the clock controllers
  // a few delta cycles after the port edge.
  always @(negedge host_clk) begin
    if (started && m_axi_awvalid && m_axi_awready) begin
      burst_t burst;
      burst.id = m_axi_awid;
      burst.addr = m_axi_awaddr;
      burst.beats = int'(m_axi_awlen) + 1;
      aw_queue.push_back(burst);
    end
    if (started && m_axi_wvalid && m_axi_wready) begin
      if (aw_queue.size() == 0) begin
        errors++;
        $display("FAIL write data before its address");
      end else begin
        for (int lane = 0; lane < 32; lane++) begin
          if (m_axi_wstrb[lane])
            memory[aw_queue[0].addr + 64'(w_beat * 32 + lane)] = m_axi_wdata[lane*8 +: 8];
        end
        w_beat++;
        if (m_axi_wlast) begin
          if (w_beat != aw_queue[0].beats) begin
            errors++;
            $display("FAIL burst length %0d, awlen gave %0d", w_beat, aw_queue[0].beats);
          end
          b_queue.push_back(aw_queue[0].id);
          void'(aw_queue.pop_front());
          w_beat = 0;
          writes_done++;
        end
      end
    end
  end

  logic b_hold = 1'b0;

  bit b_fire = 1'b0;

  always @(negedge host_clk) begin
    if (!host_rst_n) begin
      b_queue.delete();
      aw_queue.delete();
      w_beat = 0;
      m_axi_bvalid = 1'b0;
      b_fire = 1'b0;
    end else begin
      if (b_fire)
        m_axi_bvalid = 1'b0;
      if (!m_axi_bvalid && b_queue.size() != 0 && !b_hold) begin
        m_axi_bid = b_queue.pop_front();
        m_axi_bresp = 2'b00;
        m_axi_bvalid = 1'b1;
      end
      b_fire = m_axi_bvalid && m_axi_bready;
    end
  end

  // translation agent: the mapping is read when a request is taken and
  // answered in order after a delay, unless held
  int          page_version [logic [51:0]];
  bit          fail_page [logic [51:0]];
  bit          large_region [logic [42:0]];
  logic [127:0] agent_queue[$];
  longint      agent_due[$];
  longint      rx_cycle = 0;
  int          requests = 0;
  int          agent_delay = 20;
  logic        agent_hold = 1'b0;
  logic [7:0]  request_tags[$];
  logic [51:0] request_pages[$];

  function automatic logic [51:0] page_ppn(input logic [51:0] vpn);
    int version;
    version = page_version.exists(vpn) ? page_version[vpn] : 0;
    return vpn + PAGE_OFFSET + 52'(version) * 52'h10000;
  endfunction

  bit rsp_fire = 1'b0;

  always @(posedge rx_clk)
    rx_cycle++;

  always @(negedge rx_clk) begin
    if (started && xlt_req_valid && xlt_req_ready) begin
      logic [127:0] response;
      logic [51:0]  vpn;
      vpn = xlt_req_data[63:12];
      response = '0;
      response[61:54] = xlt_req_data[119:112];
      if (fail_page.exists(vpn)) begin
        response[53] = 1'b1;
      end else if (large_region.exists(vpn[51:9])) begin
        response[52] = 1'b1;
        response[51:0] = {vpn[51:9] + 43'h400, 9'd0};
      end else begin
        response[51:0] = page_ppn(vpn);
      end
      agent_queue.push_back(response);
      agent_due.push_back(rx_cycle + longint'(agent_delay));
      request_tags.push_back(xlt_req_data[119:112]);
      request_pages.push_back(vpn);
      requests++;
    end
    if (rsp_fire)
      xlt_rsp_valid = 1'b0;
    if (!xlt_rsp_valid && agent_queue.size() != 0 && !agent_hold && agent_due[0] <= rx_cycle) begin
      xlt_rsp_data = agent_queue.pop_front();
      void'(agent_due.pop_front());
      xlt_rsp_valid = 1'b1;
    end
    rsp_fire = xlt_rsp_valid && xlt_rsp_ready;
  end

  // completions
  logic [63:0] completions[$];

  always @(negedge rx_clk) begin
    if (started && cpl_valid && cpl_ready)
      completions.push_back(cpl_data);
  end

  // register port
  task automatic csr_write(input logic [31:0] addr, input logic [31:0] data);
    @(negedge reg_clk);
    csr_addr = addr;
    csr_wdata = data;
    csr_we = 1'b1;
    csr_req = 1'b1;
    @(negedge reg_clk);
    while (!csr_ack)
      @(negedge reg_clk);
    csr_req = 1'b0;
    @(negedge reg_clk);
    while (csr_ack)
      @(negedge reg_clk);
  endtask

  task automatic csr_read(input logic [31:0] addr, output logic [31:0] data);
    @(negedge reg_clk);
    csr_addr = addr;
    csr_we = 1'b0;
    csr_req = 1'b1;
    @(negedge reg_clk);
    while (!csr_ack)
      @(negedge reg_clk);
    data = csr_rdata;
    csr_req = 1'b0;
    @(negedge reg_clk);
    while (csr_ack)
      @(negedge reg_clk);
  endtask

  task automatic invalidate(input logic [1:0] kind, input logic [63:0] va, input logic [23:0] pd);
    csr_write(32'h030, va[31:0]);
    csr_write(32'h034, va[63:32]);
    csr_write(32'h038, {8'd0, pd});
    csr_write(32'h03C, {30'd0, kind});
  endtask

  task automatic remove_key(input logic [31:0] rkey, input logic [1:0] way);
    csr_write(32'h010, rkey);
    csr_write(32'h024, {1'b0, 1'b0, way, 4'b0001, 24'd0});
    csr_write(32'h028, 32'h1);
  endtask

  task automatic write_key(input logic [31:0] rkey, input logic [63:0] base, input logic [63:0] len,
                           input logic [23:0] pd, input logic [1:0] way);
    csr_write(32'h010, rkey);
    csr_write(32'h014, base[31:0]);
    csr_write(32'h018, base[63:32]);
    csr_write(32'h01C, len[31:0]);
    csr_write(32'h020, len[63:32]);
    csr_write(32'h024, {1'b1, 1'b0, way, 4'b0001, pd});
    csr_write(32'h028, 32'h1);
  endtask

  // stream
  function automatic logic [7:0] payload_byte(input int frame, input int offset);
    return 8'(frame * 37 + offset * 3 + 1);
  endfunction

  task automatic send_beat(input logic [255:0] data, input logic [31:0] keep, input logic last,
                           input logic [63:0] user);
    bit taken;
    s_axis_tdata = data;
    s_axis_tkeep = keep;
    s_axis_tlast = last;
    s_axis_tuser = user;
    s_axis_tvalid = 1'b1;
    do begin
      taken = s_axis_tready;
      @(negedge rx_clk);
    end while (!taken);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic send_frame(input int frame, input logic [23:0] qp, input logic [23:0] pd,
                            input logic [31:0] rkey, input logic [63:0] va, input int length);
    logic [255:0] header;
    logic [63:0]  user;
    int           beats;
    header = '0;
    header[63:0] = va;
    header[95:64] = rkey;
    header[108:96] = 13'(length);
    user = {8'd0, 8'(frame), pd, qp};
    beats = (length + 31) / 32;
    @(negedge rx_clk);
    send_beat(header, '1, beats == 0, user);
    for (int beat = 0; beat < beats; beat++) begin
      logic [255:0] data;
      logic [31:0]  keep;
      data = '0;
      keep = '0;
      for (int lane = 0; lane < 32; lane++) begin
        if (beat * 32 + lane < length) begin
          data[lane*8 +: 8] = payload_byte(frame, beat * 32 + lane);
          keep[lane] = 1'b1;
        end
      end
      send_beat(data, keep, beat == beats - 1, user);
    end
  endtask

  // frames queued beat by beat and sent without gaps
  typedef struct {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
    logic [63:0]  user;
  } beat_t;

  beat_t beat_queue[$];

  task automatic queue_frame(input int frame, input logic [23:0] qp, input logic [23:0] pd,
                             input logic [31:0] rkey, input logic [63:0] va, input int length);
    beat_t beat;
    int    beats;
    beats = (length + 31) / 32;
    beat.data = '0;
    beat.data[63:0] = va;
    beat.data[95:64] = rkey;
    beat.data[108:96] = 13'(length);
    beat.keep = '1;
    beat.last = beats == 0;
    beat.user = {8'd0, 8'(frame), pd, qp};
    beat_queue.push_back(beat);
    for (int index = 0; index < beats; index++) begin
      beat.data = '0;
      beat.keep = '0;
      for (int lane = 0; lane < 32; lane++) begin
        if (index * 32 + lane < length) begin
          beat.data[lane*8 +: 8] = payload_byte(frame, index * 32 + lane);
          beat.keep[lane] = 1'b1;
        end
      end
      beat.last = index == beats - 1;
      beat_queue.push_back(beat);
    end
  endtask

  task automatic send_queue();
    @(negedge rx_clk);
    while (beat_queue.size() != 0) begin
      bit taken;
      s_axis_tdata = beat_queue[0].data;
      s_axis_tkeep = beat_queue[0].keep;
      s_axis_tlast = beat_queue[0].last;
      s_axis_tuser = beat_queue[0].user;
      s_axis_tvalid = 1'b1;
      taken = s_axis_tready;
      @(negedge rx_clk);
      if (taken)
        void'(beat_queue.pop_front());
    end
    s_axis_tvalid = 1'b0;
  endtask

  function automatic logic [63:0] translate(input logic [63:0] va);
    if (large_region.exists(va[63:21]))
      return {va[63:21] + 43'h400, va[20:0]};
    return {page_ppn(va[63:12]), va[11:0]};
  endfunction

  // bytes written in a physical range
  function automatic int written(input logic [63:0] pa, input int length);
    int count;
    count = 0;
    for (int offset = 0; offset < length; offset++) begin
      if (memory.exists(pa + 64'(offset)))
        count++;
    end
    return count;
  endfunction

  // edges from the capture of a live header at I0 to its first crossing FIFO
  // write, counting the capture as edge 1
  longint rx_cycles = 0;
  longint head_cycle = 0;
  bit     latency_armed = 1'b0;
  bit     latency_head = 1'b0;
  int     latency_edges = 0;

  always @(posedge rx_clk) begin
    rx_cycles <= rx_cycles + 1;
    if (latency_armed && !latency_head && dut.u_ingress.line_in_valid && dut.u_ingress.line_in_head
        && !dut.u_ingress.line_in_replay) begin
      latency_head <= 1'b1;
      head_cycle <= rx_cycles;
    end
    if (latency_armed && latency_head && dut.fifo_wr_en) begin
      latency_armed <= 1'b0;
      latency_edges <= int'(rx_cycles - head_cycle) + 2;
    end
  end

  task automatic check(input string name, input bit condition);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %s", name);
    end
  endtask

  function automatic int asked_for(input logic [51:0] vpn);
    int count;
    count = 0;
    foreach (request_pages[index]) begin
      if (request_pages[index] == vpn)
        count++;
    end
    return count;
  endfunction

  // completions whose order between queue pairs is free
  task automatic expect_unordered(input string name, input int count, input int first_frame,
                                  input logic [3:0] status);
    int wait_cycles;
    int found;
    wait_cycles = 0;
    while (completions.size() < count && wait_cycles < 20000) begin
      @(posedge rx_clk);
      wait_cycles++;
    end
    found = 0;
    for (int frame = first_frame; frame < first_frame + count; frame++) begin
      foreach (completions[index]) begin
        if (completions[index][31:24] == 8'(frame) && completions[index][35:32] == status)
          found++;
      end
    end
    if (found != count || completions.size() != count)
      foreach (completions[index])
        $display("  completion %h", completions[index]);
    check(name, found == count && completions.size() == count);
    completions.delete();
  endtask

  task automatic wait_ready();
    while (!s_axis_tready)
      @(posedge rx_clk);
  endtask

  task automatic check_memory(input string name, input int frame, input logic [63:0] va, input int length);
    int bad;
    bad = 0;
    for (int offset = 0; offset < length; offset++) begin
      logic [63:0] pa;
      pa = translate(va + 64'(offset));
      if (!memory.exists(pa) || memory[pa] !== payload_byte(frame, offset))
        bad++;
    end
    checks++;
    if (bad != 0) begin
      errors++;
      $display("FAIL %s: %0d of %0d bytes wrong", name, bad, length);
    end
  endtask

  task automatic check_completion(input string name, input logic [23:0] qp, input int frame,
                                  input logic [3:0] status, input int length);
    int wait_cycles;
    wait_cycles = 0;
    while (completions.size() == 0 && wait_cycles < 5000) begin
      @(posedge rx_clk);
      wait_cycles++;
    end
    checks++;
    if (completions.size() == 0) begin
      errors++;
      $display("FAIL %s: no completion", name);
    end else begin
      logic [63:0] record;
      record = completions.pop_front();
      if (record[23:0] !== qp || record[31:24] !== 8'(frame) || record[35:32] !== status
          || record[48:36] !== 13'(length)) begin
        errors++;
        $display("FAIL %s: completion %h", name, record);
      end
    end
  endtask


  initial begin
    repeat (5) @(posedge reg_clk);
    started = 1'b1;
    rx_rst_n = 1'b1;
    host_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (2) @(posedge reg_clk);

    write_key(32'h0000_1203, 64'h0000_7000_0000, 64'h10_0000, 24'd5, 2'd0);
    repeat (20) @(posedge rx_clk);

    // miss, park whole, request, fill, replay, place
    send_frame(1, 24'h000011, 24'd5, 32'h0000_1203, 64'h0000_7000_0040, 256);
    check_completion("miss and replay", 24'h000011, 1, ST_OK, 256);
    check_memory("miss and replay data", 1, 64'h0000_7000_0040, 256);

    // hit on the filled page, with the latency to the first FIFO write
    latency_head = 1'b0;
    latency_armed = 1'b1;
    send_frame(2, 24'h000011, 24'd5, 32'h0000_1203, 64'h0000_7000_0400, 100);
    check_completion("hit", 24'h000011, 2, ST_OK, 100);
    $display("first FIFO write at edge %0d after the header", latency_edges);
    check("first FIFO write within 11 edges", latency_edges >= 2 && latency_edges <= 11);
    check_memory("hit data", 2, 64'h0000_7000_0400, 100);

    // key miss writes nothing
    send_frame(3, 24'h000012, 24'd5, 32'h0000_5555, 64'h0000_7000_0800, 64);
    check_completion("key miss", 24'h000012, 3, ST_KEY_MISS, 64);

    // bounds error
    send_frame(4, 24'h000012, 24'd5, 32'h0000_1203, 64'h0000_700F_FFF0, 64);
    check_completion("bounds", 24'h000012, 4, ST_BOUNDS_ERR, 64);

    // header-only frame
    send_frame(5, 24'h000013, 24'd5, 32'h0000_1203, 64'h0000_7000_0000, 0);
    check_completion("zero length", 24'h000013, 5, ST_OK, 0);

    // crossing into a missing page: first part placed, remainder parked and replayed
    send_frame(6, 24'h000014, 24'd5, 32'h0000_1203, 64'h0000_7000_0F10, 1000);
    check_completion("split", 24'h000014, 6, ST_OK, 1000);
    check_memory("split data", 6, 64'h0000_7000_0F10, 1000);

    // full page, back to back with a small frame of the same queue pair
    send_frame(7, 24'h000015, 24'd5, 32'h0000_1203, 64'h0000_7000_2000, 4096);
    send_frame(8, 24'h000015, 24'd5, 32'h0000_1203, 64'h0000_7000_1000, 40);
    check_completion("4 KB", 24'h000015, 7, ST_OK, 4096);
    check_completion("after 4 KB", 24'h000015, 8, ST_OK, 40);
    check_memory("4 KB data", 7, 64'h0000_7000_2000, 4096);
    check_memory("after 4 KB data", 8, 64'h0000_7000_1000, 40);

    // agent failure completes the frame as XLT_FAIL and writes nothing
    fail_page[52'h70010] = 1'b1;
    send_frame(9, 24'h000016, 24'd5, 32'h0000_1203, 64'h0000_7001_0000, 128);
    check_completion("agent fail", 24'h000016, 9, ST_XLT_FAIL, 128);
    check("agent fail writes nothing", written(translate(64'h0000_7001_0000), 128) == 0);

    // a queue pair waiting for the agent does not hold back another one
    agent_delay = 300;
    send_frame(10, 24'h000020, 24'd5, 32'h0000_1203, 64'h0000_7002_0000, 64);
    send_frame(11, 24'h000020, 24'd5, 32'h0000_1203, 64'h0000_7000_0100, 64);
    send_frame(12, 24'h000021, 24'd5, 32'h0000_1203, 64'h0000_7000_0200, 64);
    send_frame(13, 24'h020000, 24'd5, 32'h0000_1203, 64'h0000_7000_0300, 64);
    check_completion("other queue pair first", 24'h000021, 12, ST_OK, 64);
    check_completion("order 1", 24'h000020, 10, ST_OK, 64);
    check_completion("order 2", 24'h000020, 11, ST_OK, 64);
    check_completion("filter collision", 24'h020000, 13, ST_OK, 64);
    check_memory("order 1 data", 10, 64'h0000_7002_0000, 64);
    check_memory("order 2 data", 11, 64'h0000_7000_0100, 64);
    check_memory("other queue pair data", 12, 64'h0000_7000_0200, 64);
    check_memory("filter collision data", 13, 64'h0000_7000_0300, 64);
    agent_delay = 20;

    // 2 MB page: one request serves later frames in the same region
    large_region[43'h200] = 1'b1;
    write_key(32'h0000_2204, 64'h0000_4000_0000, 64'h40_0000, 24'd5, 2'd1);
    send_frame(14, 24'h000022, 24'd5, 32'h0000_2204, 64'h0000_4000_3000, 512);
    check_completion("2 MB miss", 24'h000022, 14, ST_OK, 512);
    check_memory("2 MB miss data", 14, 64'h0000_4000_3000, 512);
    begin
      int asked;
      asked = requests;
      send_frame(15, 24'h000022, 24'd5, 32'h0000_2204, 64'h0000_4010_0F00, 512);
      check_completion("2 MB hit crossing", 24'h000022, 15, ST_OK, 512);
      check_memory("2 MB hit data", 15, 64'h0000_4010_0F00, 512);
      check("2 MB hit asks nothing", requests == asked);
    end

    // key removal against a parked frame: acknowledged, then checked again at replay
    agent_hold = 1'b1;
    write_key(32'h0000_3305, 64'h0000_7000_0000, 64'h10_0000, 24'd5, 2'd0);
    send_frame(16, 24'h000023, 24'd5, 32'h0000_3305, 64'h0000_7003_0000, 64);
    repeat (50) @(posedge rx_clk);
    begin
      bit key_done;
      key_done = 1'b0;
      fork
        begin
          remove_key(32'h0000_3305, 2'd0);
          key_done = 1'b1;
        end
      join_none
      repeat (300) @(posedge rx_clk);
      check("key removal waits for the open request", !key_done);
      agent_hold = 1'b0;
      while (!key_done)
        @(posedge rx_clk);
    end
    check_completion("key replay", 24'h000023, 16, ST_KEY_MISS, 64);
    check("key replay writes nothing", written(translate(64'h0000_7003_0000), 64) == 0);

    // invalidation against an answer in flight: the old mapping is not used
    begin
      bit inv_done;
      int asked;
      logic [63:0] old_pa;
      inv_done = 1'b0;
      agent_hold = 1'b1;
      asked = requests;
      old_pa = translate(64'h0000_7004_0000);
      send_frame(17, 24'h000024, 24'd5, 32'h0000_1203, 64'h0000_7004_0000, 64);
      while (requests == asked)
        @(posedge rx_clk);
      page_version[52'h70040] = 1;
      fork
        begin
          invalidate(INV_PAGE, 64'h0000_7004_0000, 24'd5);
          inv_done = 1'b1;
        end
      join_none
      repeat (300) @(posedge rx_clk);
      check("invalidation waits for the open request", !inv_done);
      agent_hold = 1'b0;
      while (!inv_done)
        @(posedge rx_clk);
      check_completion("stale answer", 24'h000024, 17, ST_OK, 64);
      check_memory("stale answer data", 17, 64'h0000_7004_0000, 64);
      check("old mapping unused", written(old_pa, 64) == 0);
      check("page asked again", requests == asked + 2);
    end

    // invalidation of a cached page
    begin
      int asked;
      page_version[52'h70000] = 2;
      invalidate(INV_PAGE, 64'h0000_7000_0000, 24'd5);
      asked = requests;
      send_frame(18, 24'h000025, 24'd5, 32'h0000_1203, 64'h0000_7000_0200, 64);
      check_completion("after invalidation", 24'h000025, 18, ST_OK, 64);
      check_memory("after invalidation data", 18, 64'h0000_7000_0200, 64);
      check("invalidated page asked again", requests == asked + 1);
    end

    // five heads on one four-way set, all answers before the first replay (R6)
    begin
      int asked;
      write_key(32'h0000_4406, 64'h0000_8000_0000, 64'h1000_0000, 24'd5, 2'd2);
      agent_hold = 1'b1;
      asked = requests;
      for (int head = 0; head < 5; head++)
        send_frame(100 + head, 24'h000030 + 24'(head), 24'd5, 32'h0000_4406,
                   64'h0000_8000_0000 + 64'(head) * 64'h20_0000, 64);
      while (requests < asked + 5)
        @(posedge rx_clk);
      agent_hold = 1'b0;
      expect_unordered("kept copies", 5, 100, ST_OK);
      for (int head = 0; head < 5; head++)
        check_memory("kept copy data", 100 + head, 64'h0000_8000_0000 + 64'(head) * 64'h20_0000, 64);
      check("one request a head", requests == asked + 5);
    end

    // a replay splits, and its first page is evicted before the remainder replays
    begin
      int asked;
      asked = requests;
      send_frame(105, 24'h000035, 24'd5, 32'h0000_4406, 64'h0000_8100_0F00, 512);
      while (requests < asked + 2)
        @(posedge rx_clk);
      agent_hold = 1'b1;
      for (int mate = 1; mate < 5; mate++)
        send_frame(105 + mate, 24'h000036 + 24'(mate), 24'd5, 32'h0000_4406,
                   64'h0000_8100_0000 + 64'(mate) * 64'h20_0000, 64);
      while (requests < asked + 6)
        @(posedge rx_clk);
      agent_hold = 1'b0;
      expect_unordered("replay split", 5, 105, ST_OK);
      check_memory("replay split data", 105, 64'h0000_8100_0F00, 512);
      check("first page asked once", asked_for(52'h81000) == 1);
    end

    // key removal waits for the write responses of a placed frame
    begin
      bit key_done;
      key_done = 1'b0;
      write_key(32'h0000_5507, 64'h0000_7000_0000, 64'h10_0000, 24'd5, 2'd3);
      b_hold = 1'b1;
      send_frame(110, 24'h000037, 24'd5, 32'h0000_5507, 64'h0000_7002_0100, 64);
      repeat (50) @(posedge rx_clk);
      fork
        begin
          remove_key(32'h0000_5507, 2'd3);
          key_done = 1'b1;
        end
      join_none
      repeat (400) @(posedge rx_clk);
      check("key removal waits for responses", !key_done);
      b_hold = 1'b0;
      while (!key_done)
        @(posedge rx_clk);
      check_completion("key drain", 24'h000037, 110, ST_OK, 64);
    end

    // every context busy: later frames park whole and replay when one frees
    b_hold = 1'b1;
    for (int frame = 0; frame < 34; frame++)
      send_frame(120 + frame, 24'h000040 + 24'(frame), 24'd5, 32'h0000_1203,
                 64'h0000_7002_0000 + 64'(frame) * 64, 32);
    repeat (200) @(posedge rx_clk);
    begin
      logic [31:0] status;
      csr_read(32'h008, status);
      check("all contexts busy", status[7:0] == 8'd32);
      check("two frames parked for a context", status[15:8] == 8'd2);
    end
    b_hold = 1'b0;
    expect_unordered("contexts exhausted", 34, 120, ST_OK);
    check_memory("contexts exhausted data", 153, 64'h0000_7002_0000 + 64'(33) * 64, 32);

    // host reset with a split frame: first page written, remainder dropped
    send_frame(19, 24'h000026, 24'd5, 32'h0000_1203, 64'h0000_7006_0000, 32);
    check_completion("warm page", 24'h000026, 19, ST_OK, 32);
    b_hold = 1'b1;
    agent_hold = 1'b1;
    send_frame(20, 24'h000026, 24'd5, 32'h0000_1203, 64'h0000_7006_0F00, 512);
    repeat (100) @(posedge rx_clk);
    host_rst_n = 1'b0;
    #10;
    host_rst_n = 1'b1;
    b_hold = 1'b0;
    repeat (200) @(posedge rx_clk);
    agent_hold = 1'b0;
    check_completion("host reset split", 24'h000026, 20, ST_ABORTED, 512);
    check("remainder dropped", written(translate(64'h0000_7006_1000), 256) == 0);
    repeat (100) @(posedge rx_clk);
    send_frame(21, 24'h000026, 24'd5, 32'h0000_1203, 64'h0000_7006_0400, 64);
    check_completion("after host reset", 24'h000026, 21, ST_OK, 64);
    check_memory("after host reset data", 21, 64'h0000_7006_0400, 64);

    // rx reset with a request out: its tag is not reused until the old answer
    begin
      logic [7:0]  old_tag;
      logic [31:0] status;
      int asked;
      bit key_done;
      agent_hold = 1'b1;
      asked = requests;
      send_frame(22, 24'h000027, 24'd5, 32'h0000_1203, 64'h0000_7007_0000, 64);
      while (requests == asked)
        @(posedge rx_clk);
      old_tag = request_tags[$];
      rx_rst_n = 1'b0;
      #50;
      rx_rst_n = 1'b1;
      repeat (10) @(posedge rx_clk);
      completions.delete();
      wait_ready();
      // the key takes effect at once, but its acknowledgement waits for the
      // request that was open before the reset
      key_done = 1'b0;
      fork
        begin
          write_key(32'h0000_1203, 64'h0000_7000_0000, 64'h10_0000, 24'd5, 2'd0);
          key_done = 1'b1;
        end
      join_none
      while (dut.u_ctx_file.cmd_state != 3'd4)
        @(posedge rx_clk);
      asked = requests;
      send_frame(23, 24'h000027, 24'd5, 32'h0000_1203, 64'h0000_7008_0000, 64);
      while (requests == asked)
        @(posedge rx_clk);
      check("old tag not reused", request_tags[$] != old_tag);
      check("key waits for the old request", !key_done);
      agent_hold = 1'b0;
      check_completion("after rx reset", 24'h000027, 23, ST_OK, 64);
      check_memory("after rx reset data", 23, 64'h0000_7008_0000, 64);
      while (!key_done)
        @(posedge rx_clk);
      csr_read(32'h008, status);
      check("stray response counted", status[23:16] == 8'd1);
    end

    // parking buffer nearly full: a small header is sized exactly and admitted
    begin
      logic [31:0] status;
      agent_hold = 1'b1;
      for (int frame = 0; frame < 7; frame++)
        send_frame(60 + frame, 24'h000029, 24'd5, 32'h0000_1203, 64'h0000_7009_0000 + 64'(frame) * 64'h1000, 4096);
      send_frame(67, 24'h000029, 24'd5, 32'h0000_1203, 64'h0000_7008_0100, 64);
      repeat (100) @(posedge rx_clk);
      csr_read(32'h008, status);
      check("eight frames parked", status[15:8] == 8'd8);
      agent_hold = 1'b0;
      for (int frame = 0; frame < 8; frame++)
        check_completion("nearly full", 24'h000029, 60 + frame, ST_OK, frame < 7 ? 4096 : 64);
      check_memory("nearly full last data", 67, 64'h0000_7008_0100, 64);
    end

    // completion port held off while frames finish
    @(posedge rx_clk);
    #0.1;
    cpl_ready = 1'b0;
    for (int frame = 0; frame < 10; frame++)
      send_frame(70 + frame, 24'h00002A + 24'(frame % 3), 24'd5, 32'h0000_1203,
                 64'h0000_7008_0200 + 64'(frame) * 64, 64);
    repeat (300) @(posedge rx_clk);
    check("completions held", completions.size() == 0);
    // changed just after the rising edge, so the falling-edge sampler sees it settled
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(posedge rx_clk);
      #0.1;
      cpl_ready = cycle % 3 != 0;
    end
    cpl_ready = 1'b1;
    expect_unordered("completion back-pressure", 10, 70, ST_OK);

    // small aligned frames of eight queue pairs, back to back
    begin
      longint start;
      longint finish;
      for (int frame = 0; frame < 200; frame++)
        queue_frame(frame % 50 + 200, 24'h000050 + 24'(frame % 8), 24'd5, 32'h0000_2204,
                    64'h0000_4000_0000 + 64'(frame % 8) * 64'h4_0000 + 64'(frame / 8) * 32, 32);
      start = rx_cycle;
      send_queue();
      finish = rx_cycle;
      $display("frame rate: 200 frames of 32 bytes in %0d rx_clk cycles at the port", finish - start);
      repeat (500) @(posedge rx_clk);
      check("small frames complete", completions.size() == 200);
      completions.delete();
    end

    // sustained aligned 4 KB frames on a warm 2 MB page
    begin
      longint start;
      longint finish;
      int frames;
      frames = 24;
      write_key(32'h0000_2204, 64'h0000_4000_0000, 64'h40_0000, 24'd5, 2'd1);
      send_frame(24, 24'h000028, 24'd5, 32'h0000_2204, 64'h0000_4000_0000, 64);
      check_completion("warm 2 MB page", 24'h000028, 24, ST_OK, 64);
      start = rx_cycle;
      fork
        for (int frame = 0; frame < frames; frame++)
          send_frame(25 + frame, 24'h000028, 24'd5, 32'h0000_2204, 64'h0000_4002_0000 + 64'(frame) * 64'h1000, 4096);
      join_none
      for (int frame = 0; frame < frames; frame++)
        check_completion("stream", 24'h000028, 25 + frame, ST_OK, 4096);
      finish = rx_cycle;
      check_memory("stream last data", 25 + frames - 1, 64'h0000_4002_0000 + 64'(frames - 1) * 64'h1000, 4096);
      $display("stream: %0d frames of 4 KB in %0d rx_clk cycles, %0.1f payload bits per host_clk cycle",
               frames, finish - start, real'(frames) * 32768.0 / (real'(finish - start) * 0.678 / 0.833));
    end

    repeat (200) @(posedge rx_clk);
    $display("idle: credits %0d blocks %0d records %0d", dut.u_ingress.credits, dut.u_ingress.blocks_free, dut.u_ingress.records_free);
    check("credits all back", dut.u_ingress.credits == 6'd32);
    check("parking blocks all back", dut.u_ingress.blocks_free == 7'd64);
    check("fault records all back", dut.u_ingress.records_free == 9'd256);
    checks++;
    if (completions.size() != 0) begin
      errors++;
      $display("FAIL extra completions");
    end
    $display("requests %0d, bursts %0d", requests, writes_done);
    $display("%0d checks, %0d failed", checks, errors);
    if (errors != 0)
      $fatal(1, "top test failed");
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL timeout");
    $fatal(1, "timeout");
  end

endmodule
