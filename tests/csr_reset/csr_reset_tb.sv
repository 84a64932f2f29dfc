module csr_reset_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import rpe_pkg::*;

  localparam longint REG_PERIOD = 10000;
  localparam longint RX_PERIOD = 678;
  localparam longint RX_HALF = 339;

  // sweep of the rx release edge E against the reg reset edge T
  localparam longint SWEEP_FIRST = -3000;
  localparam longint SWEEP_LAST = 3000;
  localparam longint SWEEP_STEP = 100;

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

  // the command as written: domain 0xabcd, remote write, way 1, valid
  localparam logic [31:0] RKEY = 32'hcafe_0001;
  localparam logic [63:0] BASE = 64'h0000_1234_0000_0000;
  localparam logic [63:0] LENGTH = 64'h0000_0000_0000_1000;
  localparam logic [31:0] ATTR = {1'b1, 1'b0, 2'd1, 4'b0001, 24'h00_abcd};
  localparam logic [63:0] INV_VA = 64'h0000_beef_1234_5000;
  localparam logic [23:0] INV_DOMAIN = 24'h00_abcd;

  localparam logic [190:0] KEY_FIELDS = {RKEY, BASE, LENGTH, ATTR[23:0], ATTR[27:24], ATTR[29:28], ATTR[31]};
  localparam logic [77:0]  INV_FIELDS = {INV_PAGE, INV_VA[63:12], INV_DOMAIN};

  logic        reg_clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic        reg_rst;
  logic        rx_rst;

  logic        csr_req = 1'b0;
  logic        csr_we = 1'b0;
  logic [31:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic        csr_ack;
  logic [31:0] csr_rdata;

  logic        cmd_valid;
  logic [1:0]  cmd_kind;
  logic [31:0] key_rkey;
  logic [63:0] key_base;
  logic [63:0] key_len;
  logic [23:0] key_pd;
  logic [3:0]  key_rights;
  logic [1:0]  key_way;
  logic        key_valid;
  logic [1:0]  inv_kind;
  logic [51:0] inv_vpn;
  logic [23:0] inv_pd;
  logic        cmd_done = 1'b0;

  rpe_csr #(
    .CONTEXTS    (16),
    .SCAN_CHAINS (90)
  ) dut (
    .reg_clk_i     (reg_clk),
    .reg_rst       (reg_rst),
    .rx_clk_i      (rx_clk),
    .rx_rst        (rx_rst),
    .csr_req       (csr_req),
    .csr_we        (csr_we),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .cmd_valid     (cmd_valid),
    .cmd_kind      (cmd_kind),
    .key_rkey      (key_rkey),
    .key_base      (key_base),
    .key_len       (key_len),
    .key_pd        (key_pd),
    .key_rights    (key_rights),
    .key_way       (key_way),
    .key_valid     (key_valid),
    .inv_kind      (inv_kind),
    .inv_vpn       (inv_vpn),
    .inv_pd        (inv_pd),
    .cmd_done      (cmd_done),
    .stat_ctx_busy (8'h0),
    .stat_parked   (8'h0),
    .stat_stray    (8'h0),
    .stat_inv_busy (1'b0)
  );

  // the resets pass through the block's own synchronizers, as in rpe
  rpe_reset_sync u_reg_rst_sync (
    .clk    (reg_clk),
    .arst_n (reg_rst_n),
    .rst    (reg_rst)
  );

  rpe_reset_sync u_rx_rst_sync (
    .clk    (rx_clk),
    .arst_n (rx_rst_n),
    .rst    (rx_rst)
  );

  // reg_clk rises at 5 ns and every 10 ns after
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  // rx_clk can be moved once, by a stretched low phase while the rx side is idle, so that one of
  // its rising edges falls at align_target
  longint align_target = -1;

  initial begin
    longint pad;
    #777;
    forever begin
      rx_clk = 1'b1;
      #(RX_HALF);
      rx_clk = 1'b0;
      #(RX_HALF);
      if (align_target >= 0) begin
        pad = (align_target - $time) % RX_PERIOD;
        if (pad < 0)
          pad += RX_PERIOD;
        #(pad);
        align_target = -1;
      end
    end
  end

  int failures = 0;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s", reason);
    failures++;
  endfunction

  // rx side: every command is recorded and ended four cycles later
  int commands = 0;
  logic [1:0] taken_kind;
  logic [190:0] taken_key;
  logic [77:0] taken_inv;
  int done_count = 0;

  always @(posedge rx_clk) begin
    cmd_done <= 1'b0;
    if (done_count > 0) begin
      done_count--;
      if (done_count == 1)
        cmd_done <= 1'b1;
    end
    if (cmd_valid && !rx_rst) begin
      commands++;
      taken_kind = cmd_kind;
      taken_key = {key_rkey, key_base, key_len, key_pd, key_rights, key_way, key_valid};
      taken_inv = {inv_kind, inv_vpn, inv_pd};
      done_count = 5;
    end
  end

  // the edges at which each side last saw its reset end or begin
  longint rx_release_edge = 0;
  longint reg_reset_edge = 0;
  logic rx_rst_seen = 1'b1;
  logic reg_rst_seen = 1'b0;

  always @(posedge rx_clk) begin
    if (rx_rst_seen && !rx_rst)
      rx_release_edge = $time;
    rx_rst_seen = rx_rst;
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_seen && reg_rst)
      reg_reset_edge = $time;
    reg_rst_seen = reg_rst;
  end

  task automatic csr_write(input logic [31:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    csr_we <= 1'b1;
    csr_addr <= address;
    csr_wdata <= data;
    csr_req <= 1'b1;
    do @(posedge reg_clk); while (!csr_ack);
    csr_req <= 1'b0;
    do @(posedge reg_clk); while (csr_ack);
  endtask

  // one point: the command is taken at edge R while the rx side enters reset, the reg reset acts
  // at T = R + 40 ns, and the rx side leaves reset at E = T + offset
  int written_points [2];
  int empty_points [2];

  task automatic sweep_point(input bit invalidate, input longint offset);
    longint request_edge;
    longint reset_edge;
    longint release_edge;
    string name;
    string what;
    bit good;

    name = invalidate ? "INV_CMD" : "KEY_CMD";
    if (invalidate) begin
      csr_write(INV_VA_LO, INV_VA[31:0]);
      csr_write(INV_VA_HI, INV_VA[63:32]);
      csr_write(INV_PD, {8'h0, INV_DOMAIN});
    end else begin
      csr_write(KEY_RKEY, RKEY);
      csr_write(KEY_BASE_LO, BASE[31:0]);
      csr_write(KEY_BASE_HI, BASE[63:32]);
      csr_write(KEY_LEN_LO, LENGTH[31:0]);
      csr_write(KEY_LEN_HI, LENGTH[63:32]);
      csr_write(KEY_ATTR, ATTR);
    end

    @(posedge reg_clk);
    request_edge = $time + 3 * REG_PERIOD;
    reset_edge = request_edge + 4 * REG_PERIOD;
    release_edge = reset_edge + offset;
    align_target = release_edge;
    commands = 0;

    // the request is raised after edge R - 10 ns, so R is the first edge that sees it
    #(request_edge - REG_PERIOD + 1000 - $time);
    csr_we = 1'b1;
    csr_addr = invalidate ? INV_CMD : KEY_CMD;
    csr_wdata = invalidate ? 32'(INV_PAGE) : 32'h1;
    csr_req = 1'b1;

    #(request_edge - 5000 - $time);
    rx_rst_n = 1'b0;

    #(request_edge + 100 - $time);
    if (!dut.xfer_req || !rx_rst)
      fail($sformatf("%s at %0d ps: the request did not pass at %0d ps with the rx side in reset", name, offset, request_edge));

    // the reg reset falls between R and R + 10 ns, so its synchronizer acts at R + 40 ns
    #(request_edge + 5000 - $time);
    reg_rst_n = 1'b0;
    csr_req = 1'b0;

    // the rx synchronizer's first stage takes the release three edges before E
    #(release_edge - 3 * RX_PERIOD - RX_HALF - $time);
    rx_rst_n = 1'b1;

    #(reset_edge + 20000 - $time);
    reg_rst_n = 1'b1;
    #(150000);

    if (reg_reset_edge != reset_edge || rx_release_edge != release_edge)
      fail($sformatf("%s at %0d ps: reg reset acted at %0d ps and rx release at %0d ps, expected %0d and %0d ps",
                     name, offset, reg_reset_edge, rx_release_edge, reset_edge, release_edge));

    good = 1'b1;
    if (commands == 0) begin
      what = "no command";
      empty_points[invalidate]++;
    end else if (invalidate) begin
      what = $sformatf("kind %0d, inv kind %0d vpn %h domain %h", taken_kind, taken_inv[77:76], taken_inv[75:24],
                       taken_inv[23:0]);
      good = commands == 1 && taken_kind == CMD_INV && taken_inv == INV_FIELDS;
    end else begin
      what = $sformatf("kind %0d, rkey %h base %h length %h domain %h rights %h way %0d valid %0d", taken_kind,
                       taken_key[190:159], taken_key[158:95], taken_key[94:31], taken_key[30:7],
                       taken_key[6:3], taken_key[2:1], taken_key[0]);
      good = commands == 1 && taken_kind == CMD_KEY && taken_key == KEY_FIELDS;
    end
    if (commands != 0 && good)
      written_points[invalidate]++;
    if (!good)
      fail($sformatf("%s with E - T = %0d ps: %0d commands, the last %s", name, offset, commands, what));
    else
      $display("%s with E - T = %0d ps: %s", name, offset, commands == 0 ? what : "the command as written");
  endtask

  initial begin
    #(20000);
    reg_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    #(100000);

    for (int kind = 0; kind < 2; kind++) begin
      written_points[kind] = 0;
      empty_points[kind] = 0;
      for (longint offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset += SWEEP_STEP)
        sweep_point(kind == 1, offset);
    end

    // both outcomes must occur, or the sweep missed the window
    for (int kind = 0; kind < 2; kind++) begin
      if (written_points[kind] == 0 || empty_points[kind] == 0)
        fail($sformatf("%s sweep: %0d points with the command and %0d without, both expected",
                       kind ? "INV_CMD" : "KEY_CMD", written_points[kind], empty_points[kind]));
    end

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failed checks", failures);
    $finish;
  end

  initial begin
    #(100_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
