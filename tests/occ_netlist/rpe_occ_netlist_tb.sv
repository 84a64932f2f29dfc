module rpe_occ_netlist_tb;

  timeunit 1ps;
  timeprecision 100fs;

  localparam real RX_HALF = 339.0;
  localparam real HOST_HALF = 416.5;
  localparam real SCAN_HALF = 5000.0;
  localparam int  TRIGGERS = 12;

  logic rx_clk = 1'b0;
  logic host_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic test_se = 1'b0;
  logic trig_rx = 1'b0;
  logic trig_host = 1'b0;
  logic rx_rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [31:0] phase_seed = 32'h2545F491;

  rpe dut (
    .rx_clk         (rx_clk),
    .host_clk       (host_clk),
    .reg_clk        (reg_clk),
    .scan_clk       (scan_clk),
    .rx_rst_n       (rx_rst_n),
    .host_rst_n     (host_rst_n),
    .reg_rst_n      (reg_rst_n),
    .s_axis_tdata   ('0),
    .s_axis_tkeep   ('0),
    .s_axis_tlast   (1'b0),
    .s_axis_tuser   ('0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .xlt_req_data   (),
    .xlt_req_valid  (),
    .xlt_req_ready  (1'b0),
    .xlt_rsp_data   ('0),
    .xlt_rsp_valid  (1'b0),
    .xlt_rsp_ready  (),
    .cpl_data       (),
    .cpl_valid      (),
    .cpl_ready      (1'b0),
    .m_axi_awid     (),
    .m_axi_awaddr   (),
    .m_axi_awlen    (),
    .m_axi_awsize   (),
    .m_axi_awburst  (),
    .m_axi_awcache  (),
    .m_axi_awprot   (),
    .m_axi_awvalid  (),
    .m_axi_awready  (1'b0),
    .m_axi_wdata    (),
    .m_axi_wstrb    (),
    .m_axi_wlast    (),
    .m_axi_wvalid   (),
    .m_axi_wready   (1'b0),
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
    .test_mode      (test_mode),
    .test_se        (test_se),
    .test_si        ('0),
    .test_so        (),
    .test_trig_rx   (trig_rx),
    .test_trig_host (trig_host)
  );

  // controller outputs in the netlist
  rpe_occ_watch #(.NAME("rx"), .PLL_HALF(RX_HALF), .SCAN_HALF(SCAN_HALF)) u_watch_rx (
    .pll_clk  (rx_clk),
    .scan_clk (scan_clk),
    .clk_out  (dut.\u_occ_rx.u_leg_or .Y)
  );

  rpe_occ_watch #(.NAME("host"), .PLL_HALF(HOST_HALF), .SCAN_HALF(SCAN_HALF)) u_watch_host (
    .pll_clk  (host_clk),
    .scan_clk (scan_clk),
    .clk_out  (dut.\u_occ_host.u_leg_or .Y)
  );

  // clocks
  always #(RX_HALF) rx_clk = ~rx_clk;

  initial begin
    #111;
    forever #(HOST_HALF) host_clk = ~host_clk;
  end

  initial begin
    #1300;
    forever #(SCAN_HALF) reg_clk = ~reg_clk;
  end

  initial begin
    #1234;
    forever #(SCAN_HALF) scan_clk = ~scan_clk;
  end

  // repeatable phases of the mode changes and triggers
  function automatic int draw(int low, int high);
    phase_seed = phase_seed ^ (phase_seed << 13);
    phase_seed = phase_seed ^ (phase_seed >> 17);
    phase_seed = phase_seed ^ (phase_seed << 5);
    return low + int'(phase_seed % 32'(high - low + 1));
  endfunction

  task automatic at_scan_low();
    @(negedge scan_clk);
    #(draw(200, 3500));
  endtask

  task automatic both_func(int cycles);
    fork
      u_watch_rx.expect_func(cycles);
      u_watch_host.expect_func(cycles);
    join
  endtask

  // triggers toggle at random while the chains shift
  task automatic both_shift(int cycles);
    fork
      u_watch_rx.expect_shift(cycles);
      u_watch_host.expect_shift(cycles);
      repeat (cycles) begin
        @(negedge scan_clk);
        #(draw(100, 4000));
        trig_rx = ~trig_rx;
        #(draw(0, 800));
        trig_host = ~trig_host;
      end
    join
  endtask

  task automatic both_triggers(int count);
    repeat (count) begin
      u_watch_rx.trigger_start();
      u_watch_host.trigger_start();
      fork
        begin
          #(draw(0, 678));
          trig_rx = 1'b1;
        end
        begin
          #(draw(0, 833));
          trig_host = 1'b1;
        end
      join
      #20000;
      u_watch_rx.trigger_high(1'b1);
      u_watch_host.trigger_high(1'b1);
      trig_rx = 1'b0;
      trig_host = 1'b0;
      #(draw(5000, 15000));
      u_watch_rx.trigger_done();
      u_watch_host.trigger_done();
    end
  endtask

  initial begin
    bit pass_rx;
    bit pass_host;

    // the rest of the block sits in reset, and the controllers have no reset
    #20000;
    u_watch_rx.started = 1'b1;
    u_watch_host.started = 1'b1;

    // functional
    both_func(40);

    // functional to shift
    at_scan_low();
    test_mode = 1'b1;
    test_se = 1'b1;
    @(negedge scan_clk);
    both_shift(6);

    // shift to capture, then triggers
    trig_rx = 1'b0;
    trig_host = 1'b0;
    at_scan_low();
    test_se = 1'b0;
    #12000;
    both_triggers(TRIGGERS);

    // a trigger raised in shift and held across the fall of test_se starts nothing
    at_scan_low();
    test_se = 1'b1;
    @(negedge scan_clk);
    both_shift(4);
    trig_rx = 1'b1;
    trig_host = 1'b1;
    u_watch_rx.trigger_start();
    u_watch_host.trigger_start();
    at_scan_low();
    test_se = 1'b0;
    u_watch_rx.scan_mark();
    u_watch_host.scan_mark();
    #30000;
    u_watch_rx.trigger_high(1'b0);
    u_watch_host.trigger_high(1'b0);
    trig_rx = 1'b0;
    trig_host = 1'b0;
    #12000;
    u_watch_rx.trigger_done();
    u_watch_host.trigger_done();
    both_triggers(TRIGGERS / 2);

    // capture to shift and back to functional
    at_scan_low();
    test_se = 1'b1;
    @(negedge scan_clk);
    both_shift(5);
    at_scan_low();
    test_mode = 1'b0;
    test_se = 1'b0;
    #2000;
    both_func(40);

    pass_rx = u_watch_rx.report();
    pass_host = u_watch_host.report();
    if (pass_rx && pass_host) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
