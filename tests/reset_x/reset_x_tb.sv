`timescale 1ps/1ps

module reset_x_tb;

  // the clocks run from X for 20 ns before the resets fall, off every clock edge; rx_rst_n and
  // reg_rst_n are then held for four reg_clk periods and host_rst_n for 4 ns, the shortest lengths allowed
  localparam time ASSERT = 20_123;
  localparam time HOST_LENGTH = 4_000;
  localparam time RX_REG_LENGTH = 40_000;

  logic rx_clk = 1'b0;
  logic host_clk = 1'b0;
  logic reg_clk = 1'b0;

  logic rx_rst_n = 1'b1;
  logic host_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  wire s_axis_tready;
  wire xlt_req_valid;
  wire xlt_rsp_ready;
  wire cpl_valid;
  wire m_axi_awvalid;
  wire m_axi_wvalid;
  wire m_axi_bready;
  wire csr_ack;

  always #339 rx_clk = ~rx_clk;

  always begin
    #417 host_clk = 1'b1;
    #416 host_clk = 1'b0;
  end

  always #5000 reg_clk = ~reg_clk;

  // inputs idle: no valid, every ready high, scan_clk quiet
  rpe dut (
    .rx_clk         (rx_clk),
    .host_clk       (host_clk),
    .reg_clk        (reg_clk),
    .scan_clk       (1'b0),
    .rx_rst_n       (rx_rst_n),
    .host_rst_n     (host_rst_n),
    .reg_rst_n      (reg_rst_n),
    .s_axis_tdata   ('0),
    .s_axis_tkeep   ('0),
    .s_axis_tlast   (1'b0),
    .s_axis_tuser   ('0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .xlt_req_data   (),
    .xlt_req_valid  (xlt_req_valid),
    .xlt_req_ready  (1'b1),
    .xlt_rsp_data   ('0),
    .xlt_rsp_valid  (1'b0),
    .xlt_rsp_ready  (xlt_rsp_ready),
    .cpl_data       (),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (1'b1),
    .m_axi_awid     (),
    .m_axi_awaddr   (),
    .m_axi_awlen    (),
    .m_axi_awsize   (),
    .m_axi_awburst  (),
    .m_axi_awcache  (),
    .m_axi_awprot   (),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (1'b1),
    .m_axi_wdata    (),
    .m_axi_wstrb    (),
    .m_axi_wlast    (),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (1'b1),
    .m_axi_bid      ('0),
    .m_axi_bresp    ('0),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (m_axi_bready),
    .csr_req        (1'b0),
    .csr_we         (1'b0),
    .csr_addr       ('0),
    .csr_wdata      ('0),
    .csr_ack        (csr_ack),
    .csr_rdata      (),
    .test_mode      (1'b0),
    .test_se        (1'b0),
    .test_si        ('0),
    .test_so        (),
    .test_trig_rx   (1'b0),
    .test_trig_host (1'b0)
  );

  // samples
  // every edge of each domain's clock, with the values settled after it
  int samples;

  always @(posedge rx_clk or negedge rx_clk) begin
    if (samples != 0) begin
      $fstrobe(samples, "%0t rx %b %b %b %b %b", $time, rx_clk, s_axis_tready, xlt_req_valid, xlt_rsp_ready,
               cpl_valid);
    end
  end

  always @(posedge host_clk or negedge host_clk) begin
    if (samples != 0) begin
      $fstrobe(samples, "%0t host %b %b %b %b", $time, host_clk, m_axi_awvalid, m_axi_wvalid, m_axi_bready);
    end
  end

  always @(posedge reg_clk or negedge reg_clk) begin
    if (samples != 0) begin
      $fstrobe(samples, "%0t reg %b %b", $time, reg_clk, csr_ack);
    end
  end

  // reset sequence
  // the three resets fall together, each rises after its own minimum length
  initial begin
    string sample_file;
    longint window;

    if (!$value$plusargs("samples=%s", sample_file)) begin
      $display("RESET_X FAIL missing +samples");
      $finish;
    end
    if (!$value$plusargs("window=%d", window)) begin
      window = 4_000_000;
    end
    samples = $fopen(sample_file, "w");
    if (samples == 0) begin
      $display("RESET_X FAIL cannot write %s", sample_file);
      $finish;
    end
    $fdisplay(samples, "# assert %0t host %0t rx %0t reg %0t", ASSERT, ASSERT + HOST_LENGTH,
              ASSERT + RX_REG_LENGTH, ASSERT + RX_REG_LENGTH);

    #(ASSERT);
    rx_rst_n = 1'b0;
    host_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(HOST_LENGTH);
    host_rst_n = 1'b1;
    #(RX_REG_LENGTH - HOST_LENGTH);
    rx_rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // one step more, so that the strobes of the last edge land before the file closes
    #(window);
    #1;
    $fdisplay(samples, "# end %0t", $time);
    $fclose(samples);
    $display("RESET_X DONE %0t", $time);
    $finish;
  end

endmodule
