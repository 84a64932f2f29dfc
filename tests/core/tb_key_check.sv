`timescale 1ns / 1ps

module tb_key_check;
  import rpe_pkg::*;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        look_valid = 1'b0;
  logic [31:0] look_rkey = '0;
  logic [63:0] look_va = '0;
  logic [12:0] look_length = '0;
  logic [23:0] look_pd = '0;
  logic        key_write = 1'b0;
  logic [31:0] key_rkey = '0;
  logic [63:0] key_base = '0;
  logic [63:0] key_len = '0;
  logic [23:0] key_pd = '0;
  logic [3:0]  key_rights = '0;
  logic [1:0]  key_way = '0;
  logic        key_valid = 1'b0;
  logic        zero_length = 1'b0;
  logic [3:0]  check_status;
  logic        walk_busy;
  int          errors = 0;
  int          checks = 0;

  rpe_key_check dut (.*);

  always #0.339 clk = !clk;

  task automatic write_key(input logic [31:0] rkey, input logic [1:0] way, input logic [63:0] base,
                           input logic [63:0] len, input logic [23:0] pd, input logic [3:0] rights,
                           input logic valid);
    @(negedge clk);
    key_write = 1'b1;
    key_rkey = rkey;
    key_way = way;
    key_base = base;
    key_len = len;
    key_pd = pd;
    key_rights = rights;
    key_valid = valid;
    @(negedge clk);
    key_write = 1'b0;
  endtask

  task automatic check(input string name, input logic [31:0] rkey, input logic [63:0] va,
                       input logic [12:0] length, input logic [23:0] pd, input logic [3:0] expect_status);
    @(negedge clk);
    look_valid = 1'b1;
    look_rkey = rkey;
    look_va = va;
    look_length = length;
    look_pd = pd;
    @(negedge clk);
    look_valid = 1'b0;
    repeat (4) @(negedge clk);
    checks++;
    if (check_status !== expect_status) begin
      errors++;
      $display("FAIL %s: status %0d, expected %0d", name, check_status, expect_status);
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst = 1'b0;
    wait (!walk_busy);

    // region 0x1000_0000 + 0x2000 in pd 7 with remote write
    write_key(32'h0000_0105, 2'd1, 64'h1000_0000, 64'h2000, 24'd7, 4'b0001, 1'b1);
    // same set, other tag, no write right
    write_key(32'h0000_0205, 2'd0, 64'h2000_0000, 64'h1000, 24'd7, 4'b0000, 1'b1);
    // region ending at 2^64
    write_key(32'h0000_0306, 2'd3, 64'hFFFF_FFFF_FFFF_F000, 64'h1000, 24'd9, 4'b0001, 1'b1);
    // region that would wrap past 2^64
    write_key(32'h0000_0407, 2'd2, 64'hFFFF_FFFF_FFFF_FF00, 64'h1000, 24'd9, 4'b0001, 1'b1);
    // removed entry
    write_key(32'h0000_0508, 2'd0, 64'h0, 64'hFFFF_FFFF_FFFF_FFFF, 24'd1, 4'b0001, 1'b0);
    // two ways with one tag: the lowest way wins
    write_key(32'h0000_0609, 2'd3, 64'h0, 64'h100, 24'd2, 4'b0001, 1'b1);
    write_key(32'h0000_0609, 2'd1, 64'h0, 64'h100, 24'd3, 4'b0001, 1'b1);

    check("hit inside", 32'h0000_0105, 64'h1000_0100, 13'd256, 24'd7, ST_OK);
    check("hit exact end", 32'h0000_0105, 64'h1000_1000, 13'd4096, 24'd7, ST_OK);
    check("past end by one", 32'h0000_0105, 64'h1000_1001, 13'd4096, 24'd7, ST_BOUNDS_ERR);
    check("below base", 32'h0000_0105, 64'h0FFF_FFFF, 13'd1, 24'd7, ST_BOUNDS_ERR);
    check("zero length at base", 32'h0000_0105, 64'h1000_0000, 13'd0, 24'd7, ST_OK);
    check("zero length at end", 32'h0000_0105, 64'h1000_2000, 13'd0, 24'd7, ST_OK);
    check("zero length past end", 32'h0000_0105, 64'h1000_2001, 13'd0, 24'd7, ST_BOUNDS_ERR);
    check("zero length below", 32'h0000_0105, 64'h0FFF_FFFF, 13'd0, 24'd7, ST_BOUNDS_ERR);
    check("key miss", 32'h0000_0705, 64'h1000_0000, 13'd32, 24'd7, ST_KEY_MISS);
    check("pd error", 32'h0000_0105, 64'h1000_0000, 13'd32, 24'd8, ST_PD_ERR);
    check("pd before bounds", 32'h0000_0105, 64'h0, 13'd32, 24'd8, ST_PD_ERR);
    check("rights error", 32'h0000_0205, 64'h2000_0000, 13'd32, 24'd7, ST_RIGHTS_ERR);
    check("rights before bounds", 32'h0000_0205, 64'h0, 13'd32, 24'd7, ST_RIGHTS_ERR);
    check("top of space", 32'h0000_0306, 64'hFFFF_FFFF_FFFF_F000, 13'd4096, 24'd9, ST_OK);
    check("top of space zero", 32'h0000_0306, 64'hFFFF_FFFF_FFFF_FFFF, 13'd0, 24'd9, ST_OK);
    check("wrapping region end", 32'h0000_0407, 64'hFFFF_FFFF_FFFF_FFE0, 13'd32, 24'd9, ST_OK);
    check("wrapping region low va", 32'h0000_0407, 64'h0000_0000_0000_0010, 13'd32, 24'd9, ST_BOUNDS_ERR);
    check("removed entry", 32'h0000_0508, 64'h10, 13'd32, 24'd1, ST_KEY_MISS);
    check("lowest way wins", 32'h0000_0609, 64'h10, 13'd32, 24'd3, ST_OK);
    check("length over region", 32'h0000_0609, 64'h0, 13'd257, 24'd3, ST_BOUNDS_ERR);

    // a rewrite between lookups takes effect at the next lookup
    write_key(32'h0000_0105, 2'd1, 64'h1000_0000, 64'h2000, 24'd7, 4'b0001, 1'b0);
    check("after removal", 32'h0000_0105, 64'h1000_0100, 13'd256, 24'd7, ST_KEY_MISS);

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0)
      $fatal(1, "key check test failed");
    $finish;
  end

endmodule
