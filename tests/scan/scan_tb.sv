`timescale 1ps/1ps

module scan_tb #(
  parameter int CHAINS = 90,
  parameter int CYCLES = 600
);

  logic rx_clk = 1'b0;
  logic host_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;

  logic [CHAINS-1:0] test_si = '0;
  wire  [CHAINS-1:0] test_so;

  logic [CHAINS-1:0] pattern [CYCLES];

  // the fast clocks run so that a pulse leaking through a controller's PLL leg shows up as a
  // misaligned chain
  always #339 rx_clk = ~rx_clk;

  always begin
    #417 host_clk = 1'b1;
    #416 host_clk = 1'b0;
  end

  always #5000 reg_clk = ~reg_clk;

  // every reset is synchronous, so shift ignores them
  rpe dut (
    .rx_clk         (rx_clk),
    .host_clk       (host_clk),
    .reg_clk        (reg_clk),
    .scan_clk       (scan_clk),
    .rx_rst_n       (1'b1),
    .host_rst_n     (1'b1),
    .reg_rst_n      (1'b1),
    .s_axis_tdata   ('0),
    .s_axis_tkeep   ('0),
    .s_axis_tlast   (1'b0),
    .s_axis_tuser   ('0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .xlt_req_data   (),
    .xlt_req_valid  (),
    .xlt_req_ready  (1'b1),
    .xlt_rsp_data   ('0),
    .xlt_rsp_valid  (1'b0),
    .xlt_rsp_ready  (),
    .cpl_data       (),
    .cpl_valid      (),
    .cpl_ready      (1'b1),
    .m_axi_awid     (),
    .m_axi_awaddr   (),
    .m_axi_awlen    (),
    .m_axi_awsize   (),
    .m_axi_awburst  (),
    .m_axi_awcache  (),
    .m_axi_awprot   (),
    .m_axi_awvalid  (),
    .m_axi_awready  (1'b1),
    .m_axi_wdata    (),
    .m_axi_wstrb    (),
    .m_axi_wlast    (),
    .m_axi_wvalid   (),
    .m_axi_wready   (1'b1),
    .m_axi_bid      ('0),
    .m_axi_bresp    ('0),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (),
    .csr_req        (1'b0),
    .csr_we         (1'b0),
    .csr_addr       ('0),
    .csr_wdata      ('0),
    .csr_ack        (),
    .csr_rdata      (),
    .test_mode      (1'b1),
    .test_se        (1'b1),
    .test_si        (test_si),
    .test_so        (test_so),
    .test_trig_rx   (1'b0),
    .test_trig_host (1'b0)
  );

  // shift
  // scan inputs change and scan outputs are sampled at the falling edge of scan_clk, half a period
  // away from the capturing edge
  initial begin
    string pattern_file;
    string dump_file;
    int dump;

    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("dump=%s", dump_file)) begin
      $display("SCAN FAIL missing +pattern or +dump");
      $finish;
    end
    $readmemh(pattern_file, pattern);
    dump = $fopen(dump_file, "w");
    if (dump == 0) begin
      $display("SCAN FAIL cannot write %s", dump_file);
      $finish;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #5000 scan_clk = 1'b1;
      #5000 scan_clk = 1'b0;
      $fdisplay(dump, "%b", test_so);
      test_si = pattern[cycle];
    end

    $fclose(dump);
    $display("SCAN DONE cycles %0d chains %0d", CYCLES, CHAINS);
    $finish;
  end

endmodule
