module rpe_csr_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import rpe_pkg::*;

  localparam int REG_HALF = 5000;
  localparam int RX_HALF = 339;

  localparam logic [31:0] ID = 32'h000;
  localparam logic [31:0] CONFIG = 32'h004;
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
  logic [7:0]  stat_ctx_busy = '0;
  logic [7:0]  stat_parked = '0;
  logic [7:0]  stat_stray = '0;
  logic        stat_inv_busy = 1'b0;

  int          errors = 0;
  int          commands = 0;
  int          dones = 0;
  int          cut = 0;
  time         rx_rst_rise = 0;
  int          done_delay = 4;
  bit          rx_busy = 1'b0;
  logic [268:0] held_fields;
  logic [268:0] last_fields;
  logic [1:0]  last_kind;

  rpe_csr #(
    .CONTEXTS    (32),
    .SCAN_CHAINS (64)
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
    .stat_ctx_busy (stat_ctx_busy),
    .stat_parked   (stat_parked),
    .stat_stray    (stat_stray),
    .stat_inv_busy (stat_inv_busy)
  );

  // clocks and resets
  always #(REG_HALF) reg_clk = ~reg_clk;

  initial begin
    #777;
    forever #(RX_HALF) rx_clk = ~rx_clk;
  end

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

  // rx side stub
  wire [268:0] fields = {key_rkey, key_base, key_len, key_pd, key_rights, key_way, key_valid,
                         inv_kind, inv_vpn, inv_pd};

  always @(posedge rx_clk) begin
    int wait_cycles;
    cmd_done <= 1'b0;
    if (rx_rst) begin
      if (rx_busy) begin
        cut++;
      end
      rx_busy <= 1'b0;
      if (cmd_valid) begin
        $display("miss: cmd_valid in rx reset at %0t", $time);
        errors++;
      end
    end else if (cmd_valid) begin
      if (rx_busy) begin
        $display("miss: second command before done at %0t", $time);
        errors++;
      end
      if (cmd_kind != CMD_KEY && cmd_kind != CMD_INV) begin
        $display("miss: command kind %0d at %0t", cmd_kind, $time);
        errors++;
      end
      commands++;
      rx_busy <= 1'b1;
      held_fields <= fields;
      last_fields <= fields;
      last_kind <= cmd_kind;
      wait_cycles = done_delay;
    end else if (rx_busy) begin
      if (fields != held_fields) begin
        $display("miss: fields moved before done at %0t", $time);
        errors++;
      end
      if (wait_cycles == 0) begin
        cmd_done <= 1'b1;
        rx_busy <= 1'b0;
        dones++;
      end else begin
        wait_cycles--;
      end
    end
  end

  // no acknowledge rises in a reset, once the reset has had time to cross
  always @(posedge rx_rst) rx_rst_rise = $time;

  always @(posedge csr_ack) begin
    if (reg_rst || (rx_rst && $time - rx_rst_rise > 3 * 2 * REG_HALF)) begin
      $display("miss: csr_ack rose in reset at %0t", $time);
      errors++;
    end
  end

  task automatic fail(input string what);
    $display("miss: %s at %0t", what, $time);
    errors++;
  endtask

  // one four-phase access; acked stays low when no acknowledge came within limit cycles
  task automatic access(input bit we, input logic [31:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output bit acked, input int limit = 400);
    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_we = we;
    csr_addr = addr;
    csr_wdata = data;
    acked = 1'b0;
    rdata = '0;
    for (int i = 0; i < limit; i++) begin
      @(negedge reg_clk);
      if (csr_ack) begin
        acked = 1'b1;
        rdata = csr_rdata;
        break;
      end
    end
    csr_req = 1'b0;
    if (acked) begin
      for (int i = 0; i < 20 && csr_ack; i++) begin
        @(negedge reg_clk);
      end
      if (csr_ack) fail("csr_ack stuck");
    end
  endtask

  task automatic write(input logic [31:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit acked;
    access(1'b1, addr, data, rdata, acked);
    if (!acked) fail($sformatf("no ack for write of %h", addr));
  endtask

  task automatic check_read(input logic [31:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    bit acked;
    access(1'b0, addr, '0, rdata, acked);
    if (!acked) begin
      fail($sformatf("no ack for read of %h", addr));
    end else if (rdata != expected) begin
      fail($sformatf("read %h gave %h, expected %h", addr, rdata, expected));
    end
  endtask

  task automatic command(input logic [31:0] addr, input logic [31:0] data, input int expected_commands);
    int issued;
    issued = commands;
    write(addr, data);
    if (commands - issued != expected_commands) begin
      fail($sformatf("%0d commands for a write of %h", commands - issued, addr));
    end
    if (dones + cut != commands) fail("acknowledge before cmd_done");
  endtask

  task automatic release_resets();
    #3000;
    rx_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait (!reg_rst && !rx_rst);
  endtask

  initial begin
    logic [31:0] rdata;
    bit acked;
    int issued;

    // a request held through power-up reset is served once the reset ends
    #1000;
    csr_req = 1'b1;
    csr_addr = ID;
    #60000;
    if (csr_ack) fail("request acknowledged during reset");
    release_resets();
    repeat (20) @(negedge reg_clk);
    if (!csr_ack) fail("request held through reset was not served");
    if (csr_ack && csr_rdata != 32'h5250_4503) fail("request held through reset read the wrong value");
    csr_req = 1'b0;
    repeat (4) @(negedge reg_clk);

    // read-only registers and decode
    check_read(ID, 32'h5250_4503);
    check_read(CONFIG, 32'h0000_4020);
    check_read(32'h0000_1003, 32'h5250_4503);
    check_read(32'h0000_000c, 32'h0);
    check_read(32'h0000_0040, 32'h0);
    write(ID, 32'hffff_ffff);
    check_read(ID, 32'h5250_4503);
    write(32'h0000_0044, 32'hffff_ffff);

    // register file
    write(KEY_RKEY, 32'h1234_5678);
    write(KEY_BASE_LO, 32'h8000_1000);
    write(KEY_BASE_HI, 32'h0000_00ab);
    write(KEY_LEN_LO, 32'h0010_0000);
    write(KEY_LEN_HI, 32'h0000_0001);
    write(KEY_ATTR, 32'hffff_ffff);
    write(INV_VA_LO, 32'hffff_ffff);
    write(INV_VA_HI, 32'hdead_beef);
    write(INV_PD, 32'hffff_ffff);
    check_read(KEY_RKEY, 32'h1234_5678);
    check_read(KEY_BASE_LO, 32'h8000_1000);
    check_read(KEY_BASE_HI, 32'h0000_00ab);
    check_read(KEY_LEN_LO, 32'h0010_0000);
    check_read(KEY_LEN_HI, 32'h0000_0001);
    check_read(KEY_ATTR, 32'hbfff_ffff);
    check_read(INV_VA_LO, 32'hffff_f000);
    check_read(INV_VA_HI, 32'hdead_beef);
    check_read(INV_PD, 32'h00ff_ffff);
    check_read(KEY_CMD, 32'h0);
    check_read(INV_CMD, 32'h0);

    // key command
    write(KEY_ATTR, 32'h9255_4321);
    command(KEY_CMD, 32'h0, 1);
    if (last_kind != CMD_KEY) fail("key command kind");
    if (last_fields[268:78] != {32'h1234_5678, 64'h0000_00ab_8000_1000, 64'h0000_0001_0010_0000,
                                24'h55_4321, 4'h2, 2'h1, 1'b1}) fail("key command fields");

    // invalidations
    write(INV_VA_LO, 32'h0004_5fff);
    write(INV_PD, 32'h0000_0777);
    for (int kind = 1; kind < 4; kind++) begin
      command(INV_CMD, kind, 1);
      if (last_kind != CMD_INV) fail("invalidation kind");
      if (last_fields[77:0] != {2'(kind), 32'hdead_beef, 20'h00045, 24'h00_0777}) fail("invalidation fields");
    end
    command(INV_CMD, 32'h4, 0);

    // a slow drain holds the acknowledge
    done_delay = 300;
    command(KEY_CMD, 32'h0, 1);
    done_delay = 4;

    // status
    stat_ctx_busy = 8'h1f;
    stat_parked = 8'hc3;
    stat_stray = 8'h5a;
    stat_inv_busy = 1'b1;
    check_read(STATUS, 32'h015a_c31f);
    stat_inv_busy = 1'b0;
    stat_stray = 8'h01;
    check_read(STATUS, 32'h0001_c31f);

    // rx reset alone in the middle of a command: the command runs again after it
    done_delay = 200;
    issued = commands;
    fork
      access(1'b1, KEY_CMD, '0, rdata, acked, 3000);
      begin
        wait (rx_busy);
        #20000;
        rx_rst_n = 1'b0;
        #60000;
        rx_rst_n = 1'b1;
      end
    join
    if (!acked) fail("no ack for a command across an rx reset");
    if (commands - issued != 2) fail($sformatf("%0d commands across an rx reset", commands - issued));
    done_delay = 4;

    // an access waits while the rx side is in reset and is served in the first cycles after it
    rx_rst_n = 1'b0;
    fork
      begin
        wait (rx_rst);
        access(1'b0, ID, '0, rdata, acked, 3000);
      end
      begin
        wait (rx_rst);
        #60000;
        rx_rst_n = 1'b1;
      end
    join
    if (!acked || rdata != 32'h5250_4503) fail("read across an rx reset");
    rx_rst_n = 1'b0;
    wait (rx_rst);
    #40000;
    rx_rst_n = 1'b1;
    wait (!rx_rst);
    check_read(ID, 32'h5250_4503);

    // reg reset alone in the middle of a command: the command still ends, and the request
    // still high after the reset is served again
    done_delay = 200;
    issued = commands;
    fork
      access(1'b1, KEY_CMD, '0, rdata, acked, 600);
      begin
        wait (rx_busy);
        #5000;
        reg_rst_n = 1'b0;
        #40000;
        reg_rst_n = 1'b1;
      end
    join
    if (!acked) fail("request held across a reg reset was not served after it");
    if (commands - issued != 2 || dones + cut != commands) fail("command cut by a reg reset");
    done_delay = 4;
    check_read(KEY_RKEY, 32'h0);
    check_read(KEY_ATTR, 32'h0);

    // a command right after a reg reset waits for the one still running on the rx side
    done_delay = 2000;
    fork
      access(1'b1, KEY_CMD, '0, rdata, acked, 40);
      begin
        wait (rx_busy);
        #5000;
        reg_rst_n = 1'b0;
        #40000;
        reg_rst_n = 1'b1;
      end
    join
    if (acked) fail("request across a reg reset was acknowledged");
    wait (!reg_rst);
    if (!rx_busy) fail("rx command ended before the next request");
    command(KEY_CMD, 32'h0, 1);
    done_delay = 4;

    // access in the first cycle after a reg reset
    reg_rst_n = 1'b0;
    wait (reg_rst);
    #40000;
    reg_rst_n = 1'b1;
    wait (!reg_rst);
    check_read(ID, 32'h5250_4503);
    write(KEY_RKEY, 32'h0000_0042);
    command(KEY_CMD, 32'h1, 1);
    if (last_fields[268:237] != 32'h0000_0042) fail("key after reg reset");

    // both resets together, then a command
    reg_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    #60000;
    release_resets();
    command(INV_CMD, 32'h3, 1);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d misses", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
