`include "rpe_occ_sdf_nets.svh"

module rpe_occ_sdf_tb;

  timeunit 1ps;
  timeprecision 100fs;

  localparam real RX_HALF = 339.0;
  localparam real HOST_HALF = 416.5;
  localparam real SCAN_HALF = 5000.0;
  localparam int  STEPS = 8;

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
  string corner = "SS";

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

  // controller outputs and a late leaf of each tree
  rpe_occ_sdf_watch #(.NAME("rx out"), .PLL_HALF(RX_HALF), .SCAN_HALF(SCAN_HALF), .DISTORTION(0.05 * RX_HALF)) u_rx_out (
    .pll_clk  (rx_clk),
    .scan_clk (scan_clk),
    .clk      (dut.\u_occ_rx.u_leg_or .Y)
  );

  rpe_occ_sdf_watch #(.NAME("rx leaf"), .PLL_HALF(RX_HALF), .SCAN_HALF(SCAN_HALF), .DISTORTION(0.05 * RX_HALF)) u_rx_leaf (
    .pll_clk  (rx_clk),
    .scan_clk (scan_clk),
    .clk      (dut.\u_place.line_valid[5]$_SDFF_PP0_ .CLK)
  );

  rpe_occ_sdf_watch #(.NAME("host out"), .PLL_HALF(HOST_HALF), .SCAN_HALF(SCAN_HALF), .DISTORTION(0.05 * HOST_HALF)) u_host_out (
    .pll_clk  (host_clk),
    .scan_clk (scan_clk),
    .clk      (dut.\u_occ_host.u_leg_or .Y)
  );

  rpe_occ_sdf_watch #(.NAME("host leaf"), .PLL_HALF(HOST_HALF), .SCAN_HALF(SCAN_HALF), .DISTORTION(0.05 * HOST_HALF)) u_host_leaf (
    .pll_clk  (host_clk),
    .scan_clk (scan_clk),
    .clk      (dut.\u_cdc_fifo.spare_data[307]$_DFFE_PP_ .CLK)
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

  function automatic int draw(int low, int high);
    phase_seed = phase_seed ^ (phase_seed << 13);
    phase_seed = phase_seed ^ (phase_seed >> 17);
    phase_seed = phase_seed ^ (phase_seed << 5);
    return low + int'(phase_seed % 32'(high - low + 1));
  endfunction

  function automatic void mark(string label);
    u_rx_out.label = label;
    u_rx_leaf.label = label;
    u_host_out.label = label;
    u_host_leaf.label = label;
  endfunction

  function automatic void shift_watch(bit on);
    u_rx_out.shift_watch = on;
    u_rx_leaf.shift_watch = on;
    u_host_out.shift_watch = on;
    u_host_leaf.shift_watch = on;
  endfunction

  // a leg switch comes while scan_clk is low, at a given step of one pll period
  task automatic switch_at(bit host, int step, string label);
    @(negedge scan_clk);
    #500;
    if (host) begin
      @(posedge host_clk);
      #(step * 2.0 * HOST_HALF / STEPS);
    end else begin
      @(posedge rx_clk);
      #(step * 2.0 * RX_HALF / STEPS);
    end
    mark(label);
    $display("SWITCH %0.1f %s", $realtime, label);
  endtask

  task automatic both_func(int cycles);
    fork
      u_rx_out.expect_func(cycles);
      u_rx_leaf.expect_func(cycles);
      u_host_out.expect_func(cycles);
      u_host_leaf.expect_func(cycles);
    join
  endtask

  // the triggers toggle while the chains shift and must start nothing
  task automatic both_shift(int cycles);
    @(negedge scan_clk);
    #1000;
    mark("shift");
    shift_watch(1'b1);
    fork
      u_rx_out.expect_shift(cycles);
      u_rx_leaf.expect_shift(cycles);
      u_host_out.expect_shift(cycles);
      u_host_leaf.expect_shift(cycles);
      repeat (cycles) begin
        @(negedge scan_clk);
        #(draw(100, 4000));
        trig_rx = ~trig_rx;
        #(draw(0, 800));
        trig_host = ~trig_host;
      end
    join
    trig_rx = 1'b0;
    trig_host = 1'b0;
  endtask

  // each trigger rises at its step of its own pll period
  task automatic both_trigger(int step);
    mark($sformatf("trigger %0d/%0d", step, STEPS));
    fork
      begin
        @(posedge rx_clk);
        #(step * 2.0 * RX_HALF / STEPS);
        trig_rx = 1'b1;
        u_rx_out.trigger_start();
        u_rx_leaf.trigger_start();
      end
      begin
        @(posedge host_clk);
        #(step * 2.0 * HOST_HALF / STEPS);
        trig_host = 1'b1;
        u_host_out.trigger_start();
        u_host_leaf.trigger_start();
      end
    join
    #20000;
    u_rx_out.trigger_high();
    u_rx_leaf.trigger_high();
    u_host_out.trigger_high();
    u_host_leaf.trigger_high();
    trig_rx = 1'b0;
    trig_host = 1'b0;
    #8000;
    u_rx_out.trigger_done();
    u_rx_leaf.trigger_done();
    u_host_out.trigger_done();
    u_host_leaf.trigger_done();
  endtask

  // func to shift, with the fall of each pll gate's enable taken at the gate
  realtime rx_enable_fall = 0;
  realtime host_enable_fall = 0;

  always @(negedge `RX_PLL_ENABLE) rx_enable_fall = $realtime;
  always @(negedge `HOST_PLL_ENABLE) host_enable_fall = $realtime;

  task automatic func_to_shift(bit host, int step, int cycles);
    switch_at(host, step, "func>shift");
    u_rx_out.switch_start();
    u_rx_leaf.switch_start();
    u_host_out.switch_start();
    u_host_leaf.switch_start();
    u_rx_out.pll_rises.delete();
    u_rx_leaf.pll_rises.delete();
    u_host_out.pll_rises.delete();
    u_host_leaf.pll_rises.delete();
    test_mode = 1'b1;
    test_se = 1'b1;
    #8000;
    u_rx_out.switch_stop(rx_enable_fall);
    u_rx_leaf.switch_stop(rx_enable_fall);
    u_host_out.switch_stop(host_enable_fall);
    u_host_leaf.switch_stop(host_enable_fall);
    both_shift(cycles);
  endtask

  // every leg switch once at each step of the rx period, then of the host period
  task automatic round(bit host, int step);
    func_to_shift(host, step, 3);

    switch_at(host, step, "shift>capture");
    shift_watch(1'b0);
    test_se = 1'b0;
    #12000;
    for (int trigger = 0; trigger < STEPS; trigger++) begin
      both_trigger((trigger + step) % STEPS);
    end

    switch_at(host, step, "capture>shift");
    shift_watch(1'b1);
    test_se = 1'b1;
    both_shift(2);

    switch_at(host, step, "shift>func");
    shift_watch(1'b0);
    test_mode = 1'b0;
    test_se = 1'b0;
    repeat (3) @(negedge rx_clk);
    mark("func");
    both_func(8);

    func_to_shift(host, step, 2);

    switch_at(host, step, "shift>capture");
    shift_watch(1'b0);
    test_se = 1'b0;
    #12000;
    both_trigger(step);

    switch_at(host, step, "capture>func");
    test_mode = 1'b0;
    repeat (3) @(negedge rx_clk);
    mark("func");
    both_func(8);
  endtask

  initial begin
    bit pass;

    void'($value$plusargs("corner=%s", corner));

    // the rest of the block sits in reset, and the controllers have no reset
    #20000;
    u_rx_out.started = 1'b1;
    u_rx_leaf.started = 1'b1;
    u_host_out.started = 1'b1;
    u_host_leaf.started = 1'b1;
    mark("func");
    fork
      u_rx_out.calibrate();
      u_rx_leaf.calibrate();
      u_host_out.calibrate();
      u_host_leaf.calibrate();
    join
    mark("func");
    both_func(8);

    for (int host = 0; host < 2; host++) begin
      for (int step = 0; step < STEPS; step++) begin
        round(host[0], step);
      end
    end

    pass = u_rx_out.report(corner);
    pass = u_rx_leaf.report(corner) && pass;
    pass = u_host_out.report(corner) && pass;
    pass = u_host_leaf.report(corner) && pass;
    if (pass) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
