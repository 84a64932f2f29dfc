module drain_cpl_tb;

  import rpe_pkg::*;

  localparam real RX_PERIOD = 0.678;
  localparam real HOST_PERIOD = 0.833;
  localparam real REG_PERIOD = 10.0;

  localparam logic [31:0] STATUS = 32'h008;
  localparam logic [31:0] KEY_RKEY = 32'h010;
  localparam logic [31:0] KEY_BASE_LO = 32'h014;
  localparam logic [31:0] KEY_BASE_HI = 32'h018;
  localparam logic [31:0] KEY_LEN_LO = 32'h01c;
  localparam logic [31:0] KEY_LEN_HI = 32'h020;
  localparam logic [31:0] KEY_ATTR = 32'h024;
  localparam logic [31:0] KEY_CMD = 32'h028;
  localparam logic [31:0] INV_VA_LO = 32'h030;
  localparam logic [31:0] INV_VA_HI = 32'h034;
  localparam logic [31:0] INV_PD = 32'h038;
  localparam logic [31:0] INV_CMD = 32'h03c;

  // the region, its page and the translation of that page
  localparam logic [31:0] RKEY = 32'h0000_5a13;
  localparam logic [23:0] DOMAIN = 24'h00_c0de;
  localparam logic [63:0] REGION_BASE = 64'h0000_7f00_0040_0000;
  localparam logic [63:0] REGION_LENGTH = 64'h0000_0000_0010_0000;
  localparam logic [63:0] PAGE_VA = REGION_BASE + 64'h3000;
  localparam logic [51:0] PAGE_PPN = 52'h0_0000_8123_4;
  localparam logic [7:0]  OPCODE = 8'h0a;

  // the completion queue and the output register hold five completions
  localparam int HELD_COMPLETIONS = 5;

  // bounds from the request of a command to its acknowledgement, in rx_clk cycles
  int key_bound;
  int walk_bound;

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

  logic [89:0]  test_so;

  rpe dut (
    .rx_clk         (rx_clk),
    .host_clk       (host_clk),
    .reg_clk        (reg_clk),
    .scan_clk       (scan_clk),
    .rx_rst_n       (rx_rst_n),
    .host_rst_n     (host_rst_n),
    .reg_rst_n      (reg_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .xlt_req_data   (xlt_req_data),
    .xlt_req_valid  (xlt_req_valid),
    .xlt_req_ready  (xlt_req_ready),
    .xlt_rsp_data   (xlt_rsp_data),
    .xlt_rsp_valid  (xlt_rsp_valid),
    .xlt_rsp_ready  (xlt_rsp_ready),
    .cpl_data       (cpl_data),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awcache  (m_axi_awcache),
    .m_axi_awprot   (m_axi_awprot),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .csr_req        (csr_req),
    .csr_we         (csr_we),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata),
    .test_mode      (1'b0),
    .test_se        (1'b0),
    .test_si        (90'b0),
    .test_so        (test_so),
    .test_trig_rx   (1'b0),
    .test_trig_host (1'b0)
  );

  // clocks, each off the others' edges
  initial forever #(RX_PERIOD / 2.0) rx_clk = ~rx_clk;

  initial begin
    #0.111;
    forever #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
  end

  initial begin
    #1.3;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  int failures = 0;
  longint rx_cycle = 0;

  always @(posedge rx_clk) rx_cycle++;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (%0.3f ns)", reason, $realtime);
    failures++;
  endfunction

  // translation agent, one answer at a time, every page mapped to PAGE_PPN
  logic [7:0] answer_tags [$];
  int requests = 0;

  always @(posedge rx_clk) begin
    if (xlt_req_valid && xlt_req_ready) begin
      if (xlt_req_data[63:12] != PAGE_VA[63:12] || xlt_req_data[87:64] != DOMAIN)
        fail($sformatf("translation request for page %h domain %h", xlt_req_data[63:12], xlt_req_data[87:64]));
      answer_tags.push_back(xlt_req_data[119:112]);
      requests++;
    end
    if (xlt_rsp_valid && xlt_rsp_ready) begin
      xlt_rsp_valid <= 1'b0;
      void'(answer_tags.pop_front());
    end else if (!xlt_rsp_valid && answer_tags.size() != 0) begin
      xlt_rsp_data <= {66'b0, answer_tags[0], 1'b0, 1'b0, PAGE_PPN};
      xlt_rsp_valid <= 1'b1;
    end
  end

  // host slave, in order, every response OKAY
  logic [5:0] burst_ids [$];
  logic [5:0] response_ids [$];
  int write_responses = 0;
  int bursts = 0;

  always @(posedge host_clk) begin
    if (m_axi_awvalid && m_axi_awready) begin
      burst_ids.push_back(m_axi_awid);
      bursts++;
    end
    if (m_axi_wvalid && m_axi_wready && m_axi_wlast) begin
      if (burst_ids.size() == 0)
        fail("write data ahead of its address");
      else
        response_ids.push_back(burst_ids.pop_front());
    end
    if (m_axi_bvalid && m_axi_bready) begin
      m_axi_bvalid <= 1'b0;
      write_responses++;
    end else if (!m_axi_bvalid && response_ids.size() != 0) begin
      m_axi_bid <= response_ids.pop_front();
      m_axi_bresp <= 2'b00;
      m_axi_bvalid <= 1'b1;
    end
  end

  // completions, checked against the frames of each queue pair in order
  logic [23:0] expected_qp [$];
  int completions = 0;

  always @(posedge rx_clk) begin
    if (cpl_valid && cpl_ready) begin
      int index;
      index = -1;
      foreach (expected_qp[i]) begin
        if (index < 0 && expected_qp[i] == cpl_data[23:0])
          index = i;
      end
      if (index < 0)
        fail($sformatf("completion of queue pair %h that has no frame open", cpl_data[23:0]));
      else
        expected_qp.delete(index);
      if (cpl_data[35:32] != ST_OK)
        fail($sformatf("queue pair %h completed with status %0d, expected OK", cpl_data[23:0], cpl_data[35:32]));
      if (cpl_data[31:24] != OPCODE || cpl_data[48:36] != 13'd32 || cpl_data[63:49] != '0)
        fail($sformatf("completion record %h, expected opcode %h and length 32", cpl_data, OPCODE));
      completions++;
    end
  end

  // register port
  task automatic csr_access(input bit write, input logic [31:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    @(posedge reg_clk);
    csr_we <= write;
    csr_addr <= address;
    csr_wdata <= data;
    csr_req <= 1'b1;
    do @(posedge reg_clk); while (!csr_ack);
    value = csr_rdata;
    csr_req <= 1'b0;
    do @(posedge reg_clk); while (csr_ack);
  endtask

  task automatic csr_write(input logic [31:0] address, input logic [31:0] data);
    logic [31:0] unused;
    csr_access(1'b1, address, data, unused);
  endtask

  task automatic write_key(input logic [31:0] rkey, input logic [63:0] base, input logic [63:0] length,
                           input logic [23:0] domain, input logic [1:0] way, input bit valid);
    csr_write(KEY_RKEY, rkey);
    csr_write(KEY_BASE_LO, base[31:0]);
    csr_write(KEY_BASE_HI, base[63:32]);
    csr_write(KEY_LEN_LO, length[31:0]);
    csr_write(KEY_LEN_HI, length[63:32]);
    csr_write(KEY_ATTR, {valid, 1'b0, way, 4'b0001, domain});
    csr_write(KEY_CMD, 32'h1);
  endtask

  // ingress, one frame of 32 bytes at a time
  task automatic send_frame(input logic [23:0] qp, input logic [63:0] va, input int number);
    for (int beat = 0; beat < 2; beat++) begin
      @(posedge rx_clk);
      s_axis_tvalid <= 1'b1;
      s_axis_tuser <= {8'h0, OPCODE, DOMAIN, qp};
      s_axis_tlast <= beat == 1;
      s_axis_tkeep <= '1;
      if (beat == 0)
        s_axis_tdata <= {147'b0, 13'd32, RKEY, va};
      else
        s_axis_tdata <= {8{number[15:0], qp[15:0]}};
      do @(posedge rx_clk); while (!s_axis_tready);
      s_axis_tvalid <= 1'b0;
    end
  endtask

  task automatic wait_rx(input int cycles);
    repeat (cycles) @(posedge rx_clk);
  endtask

  // one case: frames sent and answered with cpl_ready low, then the command, which must be
  // acknowledged within its bound while cpl_ready stays low
  localparam logic [23:0] QUEUE_PAIRS [3] = '{24'h00_0411, 24'h00_0822, 24'h01_0c33};

  task automatic run_case(input string name, input int frames, input logic [31:0] address,
                          input logic [31:0] data, input int bound);
    int responses_before;
    logic [31:0] status;
    longint requested;
    longint acknowledged;
    realtime responses_in;
    bit late;

    // the page is cached again by one frame with the completion port open
    cpl_ready <= 1'b1;
    expected_qp.push_back(QUEUE_PAIRS[0]);
    send_frame(QUEUE_PAIRS[0], PAGE_VA, 0);
    wait (expected_qp.size() == 0);
    wait_rx(20);

    cpl_ready <= 1'b0;
    responses_before = write_responses;
    for (int frame = 0; frame < frames; frame++) begin
      expected_qp.push_back(QUEUE_PAIRS[frame % 3]);
      send_frame(QUEUE_PAIRS[frame % 3], PAGE_VA + 64'(64 * frame), frame + 1);
    end
    fork
      wait (write_responses - responses_before == frames);
      wait_rx(20000);
    join_any
    disable fork;
    responses_in = $realtime;
    if (write_responses - responses_before != frames) begin
      fail($sformatf("%s: %0d of %0d write responses returned", name, write_responses - responses_before, frames));
      return;
    end
    wait_rx(40);

    csr_access(1'b0, STATUS, 32'h0, status);
    if (frames > HELD_COMPLETIONS && status[7:0] != 8'(frames - HELD_COMPLETIONS))
      fail($sformatf("%s: STATUS reads %0d contexts busy, expected %0d", name, status[7:0], frames - HELD_COMPLETIONS));
    if (status[15:8] != 0)
      fail($sformatf("%s: STATUS reads %0d parked records", name, status[15:8]));

    // the command, with the completion port still stalled
    @(posedge reg_clk);
    csr_we <= 1'b1;
    csr_addr <= address;
    csr_wdata <= data;
    csr_req <= 1'b1;
    requested = rx_cycle;
    fork
      wait (csr_ack);
      wait_rx(bound);
    join_any
    disable fork;
    acknowledged = rx_cycle;
    late = !csr_ack;
    if (late)
      fail($sformatf("%s: not acknowledged within %0d rx_clk cycles of its request with cpl_ready low (%0d frames, write responses all in %0.1f ns before the request, STATUS %h)",
                     name, bound, frames, $realtime - bound * RX_PERIOD - responses_in, status));
    if (cpl_ready)
      fail($sformatf("%s: cpl_ready rose before the acknowledgement", name));

    // the port opens and every completion must come out OK
    cpl_ready <= 1'b1;
    if (late) begin
      fork
        wait (csr_ack);
        wait_rx(20000);
      join_any
      disable fork;
      acknowledged = rx_cycle;
      if (!csr_ack)
        fail($sformatf("%s: still not acknowledged after cpl_ready rose", name));
    end
    @(posedge reg_clk);
    csr_req <= 1'b0;
    do @(posedge reg_clk); while (csr_ack);
    fork
      wait (expected_qp.size() == 0);
      wait_rx(5000);
    join_any
    disable fork;
    if (expected_qp.size() != 0)
      fail($sformatf("%s: %0d frames never completed", name, expected_qp.size()));
    $display("case %s: %0d frames, acknowledged %0d rx_clk cycles after the request (bound %0d)%s",
             name, frames, acknowledged - requested, bound, late ? ", after cpl_ready rose" : "");
  endtask

  initial begin
    fork
      begin
        #200000.0;
        fail("watchdog");
        $display("BENCH FAIL %0d failed checks", failures);
        $finish;
      end
    join_none

    // the request reaches the rx side within two reg_clk periods and its acknowledgement returns in
    // eight more (two synchronizers each way and the port's states), which with the key slot and
    // the settling of the command is about 180 rx_clk cycles at most
    key_bound = 300;

    // an invalidation by domain or of every entry also walks the 512 sets of the page cache, one a cycle
    walk_bound = key_bound + 600;

    #100.0;
    reg_rst_n = 1'b1;
    host_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    wait_rx(600);

    write_key(RKEY, REGION_BASE, REGION_LENGTH, DOMAIN, 2'd0, 1'b1);
    csr_write(INV_VA_LO, 32'h5555_5000);
    csr_write(INV_VA_HI, 32'h0000_0011);
    csr_write(INV_PD, 32'h0000_0777);

    // an unused entry of another set, written invalid
    csr_write(KEY_RKEY, 32'h0000_0021);
    csr_write(KEY_ATTR, {1'b0, 1'b0, 2'd2, 4'b0001, 24'h00_0777});

    // four frames leave no completion waiting, so these pass whatever the drain waits for
    run_case("KEY_CMD", 4, KEY_CMD, 32'h1, key_bound);
    run_case("INV_CMD by page", 4, INV_CMD, 32'h1, key_bound);
    run_case("INV_CMD by domain", 4, INV_CMD, 32'h2, walk_bound);
    run_case("INV_CMD of all", 4, INV_CMD, 32'h3, walk_bound);

    run_case("KEY_CMD", 8, KEY_CMD, 32'h1, key_bound);
    run_case("KEY_CMD", 15, KEY_CMD, 32'h1, key_bound);
    run_case("INV_CMD by page", 8, INV_CMD, 32'h1, key_bound);
    run_case("INV_CMD by domain", 8, INV_CMD, 32'h2, walk_bound);
    run_case("INV_CMD of all", 8, INV_CMD, 32'h3, walk_bound);

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failed checks", failures);
    $finish;
  end

endmodule
