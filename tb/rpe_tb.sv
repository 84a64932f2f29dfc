module rpe_tb;
  import rpe_tb_pkg::*;

  logic rx_clk = 1'b0;
  logic host_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rx_rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic [255:0] s_axis_tdata;
  logic [31:0] s_axis_tkeep;
  logic s_axis_tlast;
  logic [63:0] s_axis_tuser;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [127:0] xlt_req_data;
  logic xlt_req_valid;
  logic xlt_req_ready;
  logic [127:0] xlt_rsp_data;
  logic xlt_rsp_valid;
  logic xlt_rsp_ready;
  logic [63:0] cpl_data;
  logic cpl_valid;
  logic cpl_ready;
  logic [5:0] m_axi_awid;
  logic [63:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic [3:0] m_axi_awcache;
  logic [2:0] m_axi_awprot;
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic [31:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [5:0] m_axi_bid;
  logic [1:0] m_axi_bresp;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic csr_req;
  logic csr_we;
  logic [31:0] csr_addr;
  logic [31:0] csr_wdata;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic test_mode = 1'b0;
  logic test_se = 1'b0;
  logic [89:0] test_si = '0;
  logic [89:0] test_so;
  logic test_trig_rx = 1'b0;
  logic test_trig_host = 1'b0;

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
    .test_mode     (test_mode),
    .test_se       (test_se),
    .test_si       (test_si),
    .test_so       (test_so),
    .test_trig_rx  (test_trig_rx),
    .test_trig_host(test_trig_host)
  );

  rpe_tb_stream u_stream (
    .clk       (rx_clk),
    .rst_n     (rx_rst_n),
    .host_rst_n(host_rst_n),
    .tdata     (s_axis_tdata),
    .tkeep     (s_axis_tkeep),
    .tlast     (s_axis_tlast),
    .tuser     (s_axis_tuser),
    .tvalid    (s_axis_tvalid),
    .tready    (s_axis_tready)
  );

  rpe_tb_agent u_agent (
    .clk      (rx_clk),
    .rst_n    (rx_rst_n),
    .reg_rst_n(reg_rst_n),
    .req_data (xlt_req_data),
    .req_valid(xlt_req_valid),
    .req_ready(xlt_req_ready),
    .rsp_data (xlt_rsp_data),
    .rsp_valid(xlt_rsp_valid),
    .rsp_ready(xlt_rsp_ready)
  );

  rpe_tb_cpl u_cpl (
    .clk  (rx_clk),
    .data (cpl_data),
    .valid(cpl_valid),
    .ready(cpl_ready)
  );

  rpe_tb_host u_host (
    .clk    (host_clk),
    .rst_n  (host_rst_n),
    .awid   (m_axi_awid),
    .awaddr (m_axi_awaddr),
    .awlen  (m_axi_awlen),
    .awsize (m_axi_awsize),
    .awburst(m_axi_awburst),
    .awcache(m_axi_awcache),
    .awprot (m_axi_awprot),
    .awvalid(m_axi_awvalid),
    .awready(m_axi_awready),
    .wdata  (m_axi_wdata),
    .wstrb  (m_axi_wstrb),
    .wlast  (m_axi_wlast),
    .wvalid (m_axi_wvalid),
    .wready (m_axi_wready),
    .bid    (m_axi_bid),
    .bresp  (m_axi_bresp),
    .bvalid (m_axi_bvalid),
    .bready (m_axi_bready)
  );

  rpe_tb_csr u_csr (
    .clk  (reg_clk),
    .rst_n(reg_rst_n),
    .req  (csr_req),
    .we   (csr_we),
    .addr (csr_addr),
    .wdata(csr_wdata),
    .ack  (csr_ack),
    .rdata(csr_rdata)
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

  rpe_tb_meet u_meet (
    .rx_clk       (rx_clk),
    .host_clk     (host_clk),
    .rx_rst_n     (rx_rst_n),
    .host_rst_n   (host_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axi_awid   (m_axi_awid),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_bid    (m_axi_bid),
    .m_axi_bvalid (m_axi_bvalid),
    .m_axi_bready (m_axi_bready)
  );

  // clocks, with host_clk started off the rx_clk edges
  initial begin
    if (!$value$plusargs("period_ns=%f", rx_period_ns)) begin
      rx_period_ns = 0.678;
    end
    forever begin
      #(rx_period_ns / 2.0) rx_clk = ~rx_clk;
    end
  end

  initial begin
    #0.111;
    forever begin
      #(host_period_ns / 2.0) host_clk = ~host_clk;
    end
  end

  initial begin
    #1.3;
    forever begin
      #5.0 reg_clk = ~reg_clk;
    end
  end

  // the rise time is set before the edge, for the shift check below
  realtime scan_rise = 0;

  initial begin
    forever begin
      #5.0;
      if (!scan_clk) begin
        scan_rise = $realtime;
      end
      scan_clk = ~scan_clk;
    end
  end

  always @(posedge rx_clk) begin
    rx_cycle++;
  end

  // write channel moves in capture
  logic [65:0] write_seen = '0;

  always @(posedge host_clk) begin
    if (scan_active && {m_axi_wvalid, m_axi_wlast, m_axi_wdata[63:0]} != write_seen) begin
      host_changes++;
    end
    write_seen <= {m_axi_wvalid, m_axi_wlast, m_axi_wdata[63:0]};
  end

  // host outputs in shift and after it
  // in shift only scan_clk may clock the host domain, and after it nothing may until test_mode falls
  bit shifting = 0;
  bit holding = 0;
  realtime shift_moved = -1;
  realtime held_moved = -1;

  always @(m_axi_awid or m_axi_awaddr or m_axi_awlen or m_axi_awvalid or m_axi_wdata or m_axi_wstrb
           or m_axi_wlast or m_axi_wvalid or m_axi_bready) begin
    if (shifting && $realtime != scan_rise && shift_moved < 0) begin
      shift_moved = $realtime;
    end
    if (holding && held_moved < 0) begin
      held_moved = $realtime;
    end
  end

  logic [255:0] program_words [PROGRAM_WORDS];
  logic [255:0] completion_words [FRAMES];
  logic [255:0] memory_words [SEGMENTS];
  string test_name;
  string cases = "tests/cases";
  int frame_total = 0;
  int last_command = -1;
  int pc = 0;
  realtime limit_ns = 0;

  function automatic void load();
    string path;
    logic [255:0] word;
    int fid;
    for (int i = 0; i < PROGRAM_WORDS; i++) begin
      program_words[i] = '0;
    end
    for (int i = 0; i < FRAMES; i++) begin
      completion_words[i] = '0;
      frame_segment_first[i] = 0;
      frame_segment_count[i] = 0;
      accepted[i] = 0;
      completed[i] = 0;
      may_drop[i] = 0;
      may_abort[i] = 0;
      acknowledged_time[i] = 0;
      burst_seen[i] = 0;
      expect_mask[i] = '0;
      expect_flags[i] = '0;
    end
    for (int i = 0; i < SEGMENTS; i++) begin
      memory_words[i] = '0;
    end
    for (int k = 0; k < 32; k++) begin
      knob[k] = 0;
    end
    knob[KNOB_AWREADY] = 100;
    knob[KNOB_WREADY] = 100;
    knob[KNOB_CPL_READY] = 100;
    knob[KNOB_REQ_READY] = 100;
    knob[KNOB_AGENT_MIN] = 10;
    knob[KNOB_AGENT_MAX] = 40;
    knob[KNOB_DUP_CHECK] = 1;

    path = {cases, "/", test_name, "_prog.hex"};
    $readmemh(path, program_words);
    path = {cases, "/", test_name, "_cpl.hex"};
    $readmemh(path, completion_words);
    path = {cases, "/", test_name, "_mem.hex"};
    $readmemh(path, memory_words);

    foreach (program_words[i]) begin
      word = program_words[i];
      if (field_op(word) == OP_LIMIT) begin
        limit_ns = 1000.0 * real'(field_b(word));
      end
      if (field_op(word) == OP_FRAME) begin
        fid = field_a(word);
        frame_rkey[fid] = field_b(word);
        frame_va[fid] = field_c(word);
        frame_pause_beat[fid] = int'(field_d(word)[63:48]);
        frame_pause_length[fid] = int'(field_d(word)[47:32]);
        frame_gap[fid] = int'(field_d(word)[31:16]);
        frame_b_delay[fid] = int'(field_d(word)[15:0]);
        frame_qp[fid] = field_e(word);
        frame_pd[fid] = field_f(word);
        frame_opcode[fid] = field_g(word)[20:13];
        frame_length[fid] = field_g(word)[12:0];
        frame_total++;
      end
    end
    if (frame_total == 0) begin
      fail($sformatf("no frames in the program of test %s", test_name));
    end

    foreach (completion_words[i]) begin
      word = completion_words[i];
      if (field_op(word) == 1) begin
        fid = field_a(word);
        expect_mask[fid] = field_b(word)[7:0];
        expect_flags[fid] = field_f(word)[7:0];
        if (field_e(word) != frame_qp[fid] || field_g(word)[12:0] != frame_length[fid]) begin
          fail($sformatf("expected completion of frame %0d disagrees with its program", fid));
        end
      end
    end

    foreach (memory_words[i]) begin
      word = memory_words[i];
      if (field_op(word) == SEG_FRAME || field_op(word) == SEG_IMAGE) begin
        int s = segment_count;
        segment_kind[s] = field_op(word);
        segment_fid[s] = field_a(word);
        segment_length[s] = int'(field_b(word));
        segment_pa[s] = field_c(word);
        segment_offset[s] = int'(field_d(word));
        segment_certain[s] = field_f(word)[0];
        segment_count++;
        if (segment_kind[s] == SEG_FRAME) begin
          if (frame_segment_count[segment_fid[s]] == 0) begin
            frame_segment_first[segment_fid[s]] = s;
          end
          frame_segment_count[segment_fid[s]]++;
        end
        for (longint unsigned line = segment_pa[s] >> 5;
             line <= (segment_pa[s] + longint'(segment_length[s]) - 1) >> 5; line++) begin
          own_line(line, segment_fid[s]);
        end
      end
      if (field_op(word) == SEG_REST) begin
        if (rest_count == RESTS) begin
          fail("too many cut frame segments");
        end else begin
          rest_fid[rest_count] = field_a(word);
          rest_length[rest_count] = int'(field_b(word));
          rest_pa[rest_count] = field_c(word);
          rest_offset[rest_count] = int'(field_d(word));
          rest_count++;
        end
      end
    end
  endfunction

  // a cut frame with no write before the host reset may have been parked whole for want of a context,
  // and then it replays after the reset, writes every page and ends OK
  function automatic void parked_whole(int fid);
    $display("frame %0d has written nothing at the host reset and may replay whole", fid);
    expect_mask[fid] = expect_mask[fid] | 8'(1 << ST_OK);
    for (int r = 0; r < rest_count; r++) begin
      if (rest_fid[r] == fid) begin
        int s = segment_count;
        segment_kind[s] = SEG_IMAGE;
        segment_fid[s] = fid;
        segment_length[s] = rest_length[r];
        segment_pa[s] = rest_pa[r];
        segment_offset[s] = rest_offset[r];
        segment_certain[s] = 0;
        segment_count++;
        for (longint unsigned line = rest_pa[r] >> 5; line <= (rest_pa[r] + longint'(rest_length[r]) - 1) >> 5;
             line++) begin
          own_line(line, fid);
        end
      end
    end
  endfunction

  // resets
  task automatic apply_reset(int rx_ps, int host_ps, int reg_ps);
    if (scan_shifted && (rx_ps == 0 || host_ps == 0 || reg_ps == 0)) begin
      fail("a shift must be followed by a reset of every domain");
    end
    if (rx_ps != 0) begin
      rx_rst_n = 1'b0;
      foreach (pending_frames[i]) begin
        may_drop[pending_frames[i]] = 1;
      end
    end
    if (host_ps != 0) begin
      host_rst_n = 1'b0;
      host_reset_active = 1;
      foreach (pending_frames[i]) begin
        if ((expect_flags[pending_frames[i]] & FLAG_CUT) != 0) begin
          if (burst_seen[pending_frames[i]]) begin
            $display("frame %0d is cut by the host reset", pending_frames[i]);
          end else begin
            parked_whole(pending_frames[i]);
          end
        end
      end
      foreach (pending_frames[i]) begin
        if (!acknowledged_before(pending_frames[i], $realtime - 30.0)) begin
          may_abort[pending_frames[i]] = 1;
        end
      end
    end
    if (reg_ps != 0) begin
      reg_rst_n = 1'b0;
    end
    scan_active = 0;
    fork
      begin
        if (rx_ps != 0) begin
          #(rx_ps / 1000.0);
          rx_rst_n = 1'b1;
        end
      end
      begin
        if (host_ps != 0) begin
          #(host_ps / 1000.0);
          host_rst_n = 1'b1;
          host_reset_active = 0;
        end
      end
      begin
        if (reg_ps != 0) begin
          #(reg_ps / 1000.0);
          reg_rst_n = 1'b1;
        end
      end
    join
    scan_shifted = 0;
  endtask

  // register port
  task automatic register_wait();
    while (!u_csr.idle()) begin
      @(posedge rx_clk);
    end
  endtask

  task automatic register_read(logic [31:0] address, output logic [31:0] value);
    logic [255:0] word;
    word = '0;
    word[255:248] = 8'(OP_READ_QUEUED);
    word[231:200] = address;
    void'(u_csr.submit(word));
    register_wait();
    value = u_csr.last_read;
  endtask

  function automatic bit frames_settled();
    foreach (pending_frames[i]) begin
      if (!may_drop[pending_frames[i]]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void report_open();
    int shown = 0;
    foreach (pending_frames[i]) begin
      if (shown < 8 && !may_drop[pending_frames[i]]) begin
        $display("  frame %0d of queue pair %h accepted at %0.3f ns has no completion", pending_frames[i],
                 frame_qp[pending_frames[i]], header_time[pending_frames[i]]);
        shown++;
      end
    end
    $display("  program word %0d, operation %0d, register driver idle %0d", pc, field_op(program_words[pc]),
             u_csr.idle());
    $display("  stream busy %0d, open bursts %0d, open translation requests %0d", u_stream.busy(),
             u_host.open_bursts(), u_agent.outstanding());
  endfunction

  task automatic drain();
    forever begin
      @(posedge rx_clk);
      if (!u_stream.busy() && frames_settled() && u_host.idle()) begin
        break;
      end
      if ($realtime - last_activity > 30000.0) begin
        fail("no progress for 30 us while frames are open");
        report_open();
        break;
      end
    end
    repeat (20) @(posedge rx_clk);
  endtask

  // figures
  function automatic void payload_figure(string name, bit steady);
    longint first;
    longint last;
    longint start;
    longint stop;
    longint bytes;
    real bits;
    int count;
    count = u_host.measured_cycle.size();
    if (count < 2) begin
      fail($sformatf("no writes measured for %s", name));
      return;
    end
    first = u_host.measured_cycle[0];
    last = u_host.measured_cycle[count - 1];
    start = steady ? first + 256 : first;
    stop = steady ? last - 256 : last + 1;
    if (steady && stop - start < 2000) begin
      fail($sformatf("steady window of %0d host_clk cycles is shorter than 2000", stop - start));
      return;
    end
    bytes = 0;
    foreach (u_host.measured_cycle[i]) begin
      if (u_host.measured_cycle[i] >= start && u_host.measured_cycle[i] < stop) begin
        bytes += u_host.measured_bytes[i];
      end
    end
    bits = 8.0 * bytes / real'(stop - start);
    $display("steady window %0d host_clk cycles, %0d payload bytes", stop - start, bytes);
    $display("FIGURE %s %0.1f", name, bits);
  endfunction

  function automatic void frame_figure(string name);
    int count;
    int trim;
    real cycles;
    count = u_stream.measured.size();
    if (count < 20) begin
      fail($sformatf("too few frames measured for %s", name));
      return;
    end
    trim = count / 10;
    cycles = real'(u_stream.measured[count - 1 - trim] - u_stream.measured[trim]) / real'(count - 1 - 2 * trim);
    $display("%0d frames in the window, %0d of %0d timed responses past due when their data arrived",
             count - 1 - 2 * trim, u_host.late_responses, u_host.timed_responses);
    $display("FIGURE %s %0.3f", name, cycles);
  endfunction

  task automatic status_wait(int field, bit before_sent, int timeout, int value);
    longint start;
    logic [31:0] status;
    bit busy;
    int observed;
    start = rx_cycle;
    forever begin
      busy = u_stream.busy();
      register_read(32'h008, status);
      observed = field == 1 ? int'(status[15:8]) : int'(status[7:0]);
      if (observed == value) begin
        break;
      end
      if (before_sent && !busy) begin
        fail($sformatf("status field %0d still %0d when the traffic ended", field, observed));
        break;
      end
      if (rx_cycle - start > longint'(timeout)) begin
        fail($sformatf("status field %0d still %0d after %0d cycles", field, observed, timeout));
        break;
      end
    end
  endtask

  function automatic void set_knob(int which, logic [31:0] value);
    knob[which] = int'(value);
    if (which == KNOB_MEASURE && value != 0) begin
      u_stream.clear_measure();
      u_host.clear_measure();
    end
    if (which == KNOB_SLOT_HOLD) begin
      slot_fid = 0;
    end
  endfunction

  // the frame before the lookup slot read the old key entry and the one after it the removed entry,
  // which shows that the slot was the key command's
  function automatic void check_slot();
    if (slot_fid == 0) begin
      fail("no lookup slot was seen between two frames while the response hold was set");
    end else if (!completed[slot_fid] || completion_status[slot_fid] != ST_OK
                 || !completed[slot_fid + 1] || completion_status[slot_fid + 1] != ST_KEY_MISS) begin
      fail($sformatf("frames %0d and %0d around the lookup slot ended with status %0d and %0d, not OK and KEY_MISS",
                     slot_fid, slot_fid + 1, completion_status[slot_fid], completion_status[slot_fid + 1]));
    end
  endfunction

  // the page's first answer came before the last command was requested, and the page was asked for
  // again after it, so the command met an answer already taken
  function automatic void check_kept(logic [23:0] pd, logic [63:0] va);
    logic [75:0] page;
    page = {pd, va[63:12]};
    if (!u_agent.answered_first.exists(page) || u_agent.answered_first[page] >= u_csr.command_requested) begin
      fail($sformatf("page %h of domain %h was not answered before the command at %0.3f ns", va, pd,
                     u_csr.command_requested));
    end else if (u_agent.asked_last[page] <= u_csr.command_requested) begin
      fail($sformatf("page %h of domain %h, answered before the command at %0.3f ns, was not asked for again",
                     va, pd, u_csr.command_requested));
    end else begin
      $display("page %h of domain %h answered at %0.3f ns, command requested at %0.3f ns, asked again at %0.3f ns",
               va, pd, u_agent.answered_first[page], u_csr.command_requested, u_agent.asked_last[page]);
    end
  endfunction

  function automatic void check_command(int checks);
    $display("command requested at %0.3f ns, acknowledged at %0.3f ns%s", u_csr.command_requested,
             u_csr.command_acknowledged, u_csr.command_in_host_reset ? " in a host reset" : "");
    if ((checks & COMMAND_FRAMES_ENDED) != 0 && u_csr.command_unended.size() != 0) begin
      fail($sformatf("command acknowledged at %0.3f ns before frame %0d, accepted before its request, ended",
                     u_csr.command_acknowledged, u_csr.command_unended[0]));
    end
    if ((checks & COMMAND_IN_HOST_RESET) != 0 && !u_csr.command_in_host_reset) begin
      fail($sformatf("command acknowledged at %0.3f ns, after host_rst_n rose", u_csr.command_acknowledged));
    end
  endfunction

  // test_mode changes only while every clock is low
  task automatic clocks_low();
    @(negedge scan_clk);
    wait (!reg_clk);
    wait (!rx_clk && !host_clk);
  endtask

  // host capture triggers, then a shift
  // the capture comes first because a shift keeps the functional state only where the flops are not stitched
  // into chains, and the ready signals drop before test_mode rises so that no handshake is lost
  task automatic capture(int triggers);
    scan_active = 1;
    clocks_low();
    test_mode = 1'b1;
    #30.0;
    scan_ready = 1;
    #10.0;
    host_changes = 0;
    #10.0;
    if (host_changes != 0) begin
      fail($sformatf("the write channel moved %0d times in capture before any trigger", host_changes));
    end
    for (int trigger = 0; trigger < triggers; trigger++) begin
      host_changes = 0;
      test_trig_host = 1'b1;
      #40.0;
      test_trig_host = 1'b0;
      #20.0;
      if (host_changes != 2) begin
        fail($sformatf("capture trigger %0d moved the write channel %0d times, expected 2", trigger, host_changes));
      end
    end

    // ten scan_clk edges with a trigger rising in the shift, which must start nothing
    clocks_low();
    scan_shifted = 1;
    shift_moved = -1;
    held_moved = -1;
    shifting = 1;
    test_se = 1'b1;
    #30.0;
    test_trig_host = 1'b1;
    #70.0;
    test_se = 1'b0;
    shifting = 0;
    holding = 1;
    #30.0;
    test_trig_host = 1'b0;
    #30.0;
    clocks_low();
    holding = 0;
    if (shift_moved >= 0) begin
      fail($sformatf("the host outputs changed at %0.3f ns in shift, off the scan_clk edges", shift_moved));
    end
    if (held_moved >= 0) begin
      fail($sformatf("the host outputs changed at %0.3f ns after the shift with no capture trigger", held_moved));
    end
    scan_ready = 0;
    test_mode = 1'b0;
    #30.0;
  endtask

  task automatic interpret();
    logic [255:0] word;
    logic [31:0] status;
    pc = 0;
    forever begin
      word = program_words[pc];
      case (field_op(word))
        OP_END: begin
          break;
        end
        OP_LIMIT: begin
        end
        OP_FRAME: begin
          u_stream.push(field_a(word));
        end
        OP_KEY, OP_INV, OP_CSR_READ, OP_CSR_WRITE: begin
          last_command = u_csr.submit(word);
          register_wait();
        end
        OP_KEY_QUEUED, OP_INV_QUEUED, OP_READ_QUEUED: begin
          last_command = u_csr.submit(word);
        end
        OP_PAGE: begin
          u_agent.map(field_e(word), field_c(word), field_d(word), (field_a(word) & 1) != 0, (field_a(word) & 2) != 0,
                      int'(field_b(word)));
        end
        OP_REVOKE: begin
          if (revoke_count == REVOKES) begin
            fail("too many revoked ranges");
          end
          revoke_low[revoke_count] = field_c(word);
          revoke_high[revoke_count] = field_d(word);
          revoke_armed[revoke_count] = 1;
          revoke_active[revoke_count] = 0;
          revoke_command[revoke_count] = last_command;
          revoke_count++;
        end
        OP_UNREVOKE: begin
          revoke_count = 0;
        end
        OP_KNOB: begin
          set_knob(field_a(word), field_b(word));
        end
        OP_DELAY: begin
          #(real'(field_b(word)) / 1000.0);
        end
        OP_WAIT_SENT: begin
          while (u_stream.busy()) begin
            @(posedge rx_clk);
          end
        end
        OP_WAIT_CSR: begin
          register_wait();
        end
        OP_DRAIN: begin
          drain();
        end
        OP_WAIT_HEADER: begin
          while (!accepted[field_a(word)] && !may_drop[field_a(word)]) begin
            @(posedge rx_clk);
          end
        end
        OP_RESET: begin
          if (pc != 0) begin
            apply_reset(int'(field_b(word)), int'(field_c(word)), int'(field_d(word)));
          end
        end
        OP_CAPTURE: begin
          capture(field_a(word));
        end
        OP_ERROR_PAGE: begin
          u_host.add_error_page(field_c(word));
        end
        OP_FIGURE: begin
          case (field_a(word))
            FIGURE_PAYLOAD: payload_figure("host_payload_bits_per_cycle", 1);
            FIGURE_REPLAY: payload_figure("replay_host_payload_bits_per_cycle", 0);
            FIGURE_FRAME_RATE: frame_figure("rx_cycles_per_frame");
            FIGURE_MISALIGNED: frame_figure("small_misaligned_rx_cycles_per_frame");
            default: fail("unknown figure");
          endcase
        end
        OP_STATUS_WAIT: begin
          status_wait(field_a(word) & 16'h7FFF, (field_a(word) & 16'h8000) != 0, int'(field_b(word)),
                      int'(field_c(word)));
        end
        OP_CHECK_SLOT: begin
          check_slot();
        end
        OP_CHECK_OPEN: begin
          $display("%0d translation requests open at %0.3f ns, %0s offered at the port", u_agent.outstanding(),
                   $realtime, xlt_req_valid ? "one" : "none");
          if (u_agent.outstanding() < int'(field_a(word))) begin
            fail($sformatf("%0d translation requests are open, the case needs %0d", u_agent.outstanding(),
                           field_a(word)));
          end
          if (field_b(word) != 0 && !xlt_req_valid) begin
            fail("no translation request is offered at the port, the case needs one");
          end
        end
        OP_CHECK_REUSED: begin
          $display("%0d requests took the forgotten tags", u_agent.reused);
          if (u_agent.reused < int'(field_a(word))) begin
            fail($sformatf("%0d requests took the tags forgotten at the last rx and reg reset, the case needs %0d",
                           u_agent.reused, field_a(word)));
          end
        end
        OP_CHECK_KEPT: begin
          check_kept(field_e(word), field_c(word));
        end
        OP_CHECK_COMMAND: begin
          check_command(int'(field_a(word)));
        end
        OP_WAIT_COMMAND: begin
          while (u_csr.command_raised != last_command) begin
            @(posedge rx_clk);
          end
        end
        OP_CHECK_STRAY: begin
          register_read(32'h008, status);
          if (int'(status[23:16]) != (u_agent.stray_since_reset > 255 ? 255 : u_agent.stray_since_reset)) begin
            fail($sformatf("STATUS counts %0d stray responses, the agent gave %0d since the last rx reset (%0d in all)",
                           status[23:16], u_agent.stray_since_reset, u_agent.stray_count));
          end
          if (u_agent.stray_since_reset < int'(field_a(word))) begin
            fail($sformatf("the agent gave %0d stray responses since the last rx reset, the case needs %0d",
                           u_agent.stray_since_reset, field_a(word)));
          end
        end
        default: begin
          fail($sformatf("unknown operation %0d at program word %0d", field_op(word), pc));
        end
      endcase
      pc++;
    end
  endtask

  // final host image
  function automatic void check_memory();
    int line_head [longint unsigned];
    int link_segment [$];
    int link_next [$];
    logic [31:0] required [longint unsigned];
    int required_fid [longint unsigned];
    int reported;
    reported = 0;
    for (int s = 0; s < segment_count; s++) begin
      if (segment_kind[s] != SEG_IMAGE) begin
        continue;
      end
      for (longint unsigned line = segment_pa[s] >> 5;
           line <= (segment_pa[s] + longint'(segment_length[s]) - 1) >> 5; line++) begin
        link_segment.push_back(s);
        link_next.push_back(line_head.exists(line) ? line_head[line] : -1);
        line_head[line] = link_segment.size() - 1;
        if (segment_certain[s] && !may_drop[segment_fid[s]] && !may_abort[segment_fid[s]]) begin
          if (!required.exists(line)) begin
            required[line] = '0;
          end
          required_fid[line] = segment_fid[s];
          for (int lane = 0; lane < 32; lane++) begin
            longint unsigned address = (line << 5) + longint'(lane);
            if (address >= segment_pa[s] && address < segment_pa[s] + longint'(segment_length[s])) begin
              required[line][lane] = 1'b1;
            end
          end
        end
      end
    end

    foreach (memory_written[line]) begin
      for (int lane = 0; lane < 32; lane++) begin
        if (memory_written[line][lane]) begin
          longint unsigned address = (line << 5) + longint'(lane);
          logic [7:0] value = memory_data[line][lane*8 +: 8];
          bit matched = 0;
          int link = line_head.exists(line) ? line_head[line] : -1;
          while (link >= 0 && !matched) begin
            int s = link_segment[link];
            if (address >= segment_pa[s] && address < segment_pa[s] + longint'(segment_length[s])
                && payload_byte(segment_fid[s], segment_offset[s] + int'(address - segment_pa[s])) == value) begin
              matched = 1;
            end
            link = link_next[link];
          end
          if (!matched && reported < 10) begin
            fail($sformatf("host byte %h holds %h, which no frame may write there", address, value));
            reported++;
          end
        end
      end
    end

    foreach (required[line]) begin
      logic [31:0] missing;
      missing = required[line] & ~(memory_written.exists(line) ? memory_written[line] : 32'h0);
      if (missing != 0 && reported < 20) begin
        fail($sformatf("host line %h misses bytes %b of frame %0d", line << 5, missing, required_fid[line]));
        reported++;
      end
    end
  endfunction

  function automatic void check_frames();
    int reported = 0;
    for (int fid = 1; fid < FRAMES; fid++) begin
      if (expect_mask[fid] != 0 && !completed[fid] && !may_drop[fid] && reported < 10) begin
        fail($sformatf("frame %0d of queue pair %h never completed", fid, frame_qp[fid]));
        reported++;
      end
    end
  endfunction

  initial begin
    logic [31:0] value;
    int rx_ps;
    int host_ps;
    int reg_ps;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    // another case folder, such as that of a patched copy
    void'($value$plusargs("cases=%s", cases));
    load();
    fork
      begin
        #(limit_ns == 0 ? 100000.0 : limit_ns);
        fail($sformatf("watchdog: test %s ran past %0.0f ns", test_name, limit_ns));
        report_open();
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // power-on reset, at the program's lengths when it gives them
    rx_ps = 100000;
    host_ps = 100000;
    reg_ps = 100000;
    if (field_op(program_words[0]) == OP_RESET) begin
      rx_ps = int'(field_b(program_words[0]));
      host_ps = int'(field_c(program_words[0]));
      reg_ps = int'(field_d(program_words[0]));
    end
    // the three resets end in the order of their lengths; a fork here breaks the coverage build of
    // the sign-off's simulator once this block is split
    begin
      real ends [3];
      real waited;
      bit  ended [3];
      ends = '{rx_ps / 1000.0, host_ps / 1000.0, reg_ps / 1000.0};
      ended = '{1'b0, 1'b0, 1'b0};
      waited = 0.0;
      repeat (3) begin
        int next;
        next = -1;
        for (int index = 0; index < 3; index++) begin
          if (!ended[index] && (next < 0 || ends[index] < ends[next]))
            next = index;
        end
        #(ends[next] - waited);
        waited = ends[next];
        ended[next] = 1'b1;
        case (next)
          0: rx_rst_n = 1'b1;
          1: host_rst_n = 1'b1;
          default: reg_rst_n = 1'b1;
        endcase
      end
    end
    #50.0;
    reset_done = 1;


    register_read(32'h000, value);
    if (value != 32'h52504503) begin
      fail($sformatf("ID reads %h", value));
    end
    register_read(32'h004, value);
    contexts = int'(value[7:0]);
    if (contexts < 8 || contexts > 40) begin
      fail($sformatf("CONFIG gives %0d contexts", contexts));
      contexts = 32;
    end
    $display("test %s, rx_clk %0.3f ns, %0d contexts, %0d frames", test_name, rx_period_ns, contexts,
             frame_total);

    interpret();
    drain();
    register_wait();
    register_read(32'h008, value);
    if ((value & 32'h0100FFFF) != 0) begin
      fail($sformatf("STATUS reads %h when idle", value));
    end
    check_frames();
    check_memory();

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks", failures);
    end
    $finish;
  end

endmodule
