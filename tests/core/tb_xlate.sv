`timescale 1ns / 1ps

module tb_xlate;
  import rpe_pkg::*;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        look_valid = 1'b0;
  logic [51:0] look_vpn = '0;
  logic [23:0] look_pd = '0;
  logic        fill_valid = 1'b0;
  logic [51:0] fill_vpn = '0;
  logic [23:0] fill_pd = '0;
  logic [51:0] fill_ppn = '0;
  logic        fill_size = 1'b0;
  logic        inv_start = 1'b0;
  logic [1:0]  inv_kind = '0;
  logic [51:0] inv_vpn = '0;
  logic [23:0] inv_pd = '0;
  logic        inv_step = 1'b0;
  logic        zero_length = 1'b0;
  logic        inv_need;
  logic        inv_busy;
  logic        first_hit;
  logic [51:0] first_ppn;
  logic        next_hit;
  logic [51:0] next_ppn;
  logic        walk_busy;
  int          errors = 0;
  int          checks = 0;

  rpe_xlate dut (.*);

  always #0.339 clk = !clk;

  // the response is held a cycle before its fill slot, and the next header
  // reaches I0 three cycles after the slot, as in the block
  task automatic fill(input logic [63:0] va, input logic [23:0] pd, input logic [63:0] pa, input logic size);
    @(negedge clk);
    fill_vpn = va[63:12];
    fill_pd = pd;
    fill_ppn = pa[63:12];
    fill_size = size;
    @(negedge clk);
    fill_valid = 1'b1;
    @(negedge clk);
    fill_valid = 1'b0;
    @(negedge clk);
  endtask

  // a fill slot given in the cycle after a header's I0, while its 2 MB sets are read
  task automatic look_then_fill(input string name, input logic [63:0] va, input logic [23:0] pd,
                                input logic [63:0] exp_first_pa, input logic [63:0] fill_va,
                                input logic [63:0] fill_pa);
    @(negedge clk);
    fill_vpn = fill_va[63:12];
    fill_pd = pd;
    fill_ppn = fill_pa[63:12];
    fill_size = 1'b0;
    look_valid = 1'b1;
    look_vpn = va[63:12];
    look_pd = pd;
    @(negedge clk);
    look_valid = 1'b0;
    fill_valid = 1'b1;
    @(negedge clk);
    fill_valid = 1'b0;
    repeat (3) @(negedge clk);
    checks++;
    if (first_hit !== 1'b1 || first_ppn !== exp_first_pa[63:12]) begin
      errors++;
      $display("FAIL %s: first %0d %h", name, first_hit, first_ppn);
    end
  endtask

  task automatic invalidate(input logic [1:0] kind, input logic [63:0] va, input logic [23:0] pd);
    @(negedge clk);
    inv_start = 1'b1;
    inv_kind = kind;
    inv_vpn = va[63:12];
    inv_pd = pd;
    @(negedge clk);
    inv_start = 1'b0;
    while (inv_need) begin
      inv_step = 1'b1;
      @(negedge clk);
      inv_step = 1'b0;
      @(negedge clk);
    end
    while (inv_busy)
      @(negedge clk);
  endtask

  // a lookup owns two cycles, as in a frame slot
  task automatic look(input string name, input logic [63:0] va, input logic [23:0] pd,
                      input logic exp_first, input logic [63:0] exp_first_pa,
                      input logic exp_next, input logic [63:0] exp_next_pa);
    @(negedge clk);
    look_valid = 1'b1;
    look_vpn = va[63:12];
    look_pd = pd;
    @(negedge clk);
    look_valid = 1'b0;
    repeat (4) @(negedge clk);
    checks++;
    if (first_hit !== exp_first || (exp_first && first_ppn !== exp_first_pa[63:12])
        || next_hit !== exp_next || (exp_next && next_ppn !== exp_next_pa[63:12])) begin
      errors++;
      $display("FAIL %s: first %0d %h next %0d %h", name, first_hit, first_ppn, next_hit, next_ppn);
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst = 1'b0;
    wait (!walk_busy);

    look("empty", 64'h0000_1234_5000, 24'd1, 1'b0, 0, 1'b0, 0);

    // 4 KB pages N (even) and N+1
    fill(64'h0000_1234_4000, 24'd1, 64'h0000_00AB_C000, 1'b0);
    look("4k first only", 64'h0000_1234_4800, 24'd1, 1'b1, 64'hABC000, 1'b0, 0);
    fill(64'h0000_1234_5000, 24'd1, 64'h0000_00DE_F000, 1'b0);
    look("4k both", 64'h0000_1234_4F00, 24'd1, 1'b1, 64'hABC000, 1'b1, 64'hDEF000);
    look("4k odd first", 64'h0000_1234_5000, 24'd1, 1'b1, 64'hDEF000, 1'b0, 0);
    look("other pd", 64'h0000_1234_4000, 24'd2, 1'b0, 0, 1'b0, 0);

    // odd page whose next page is in the next set of bank 0
    fill(64'h0000_1234_7000, 24'd1, 64'h0000_0011_1000, 1'b0);
    fill(64'h0000_1234_8000, 24'd1, 64'h0000_0022_2000, 1'b0);
    look("4k set carry", 64'h0000_1234_7FE0, 24'd1, 1'b1, 64'h111000, 1'b1, 64'h222000);

    // 2 MB page holding both pages
    fill(64'h0000_4060_0000, 24'd3, 64'h0000_8000_0000, 1'b1);
    look("2m both", 64'h0000_4061_2FF0, 24'd3, 1'b1, 64'h8001_2000, 1'b1, 64'h8001_3000);

    // 4 KB wins over 2 MB for the same page
    fill(64'h0000_4061_3000, 24'd3, 64'h0000_0777_7000, 1'b0);
    look("4k over 2m", 64'h0000_4061_2FF0, 24'd3, 1'b1, 64'h8001_2000, 1'b1, 64'h777_7000);

    // crossing from a 4 KB page into the next 2 MB page
    fill(64'h0000_405F_F000, 24'd3, 64'h0000_0999_9000, 1'b0);
    look("4k into 2m", 64'h0000_405F_FF00, 24'd3, 1'b1, 64'h999_9000, 1'b1, 64'h8000_0000);

    // a fill beside the 2 MB read of the header before it
    look_then_fill("2m beside fill", 64'h0000_4061_2FF0, 24'd3, 64'h8001_2000, 64'h0000_7000_3000, 64'h0AAA_A000);
    look("fill beside 2m", 64'h0000_7000_3000, 24'd3, 1'b1, 64'h0AAA_A000, 1'b0, 0);

    // crossing from a 2 MB page into the next, missing 2 MB page
    look("2m into miss", 64'h0000_407F_FF00, 24'd3, 1'b1, 64'h801F_F000, 1'b0, 0);

    // five fills to one set: four ways, then round-robin replaces way 0
    fill(64'h1000_0000_0000, 24'd5, 64'h1000, 1'b0);
    fill(64'h2000_0000_0000, 24'd5, 64'h2000, 1'b0);
    fill(64'h3000_0000_0000, 24'd5, 64'h3000, 1'b0);
    fill(64'h4000_0000_0000, 24'd5, 64'h4000, 1'b0);
    look("way 3", 64'h4000_0000_0000, 24'd5, 1'b1, 64'h4000, 1'b0, 0);
    fill(64'h5000_0000_0000, 24'd5, 64'h5000, 1'b0);
    look("evicted way 0", 64'h1000_0000_0000, 24'd5, 1'b0, 0, 1'b0, 0);
    look("new in way 0", 64'h5000_0000_0000, 24'd5, 1'b1, 64'h5000, 1'b0, 0);
    look("way 1 kept", 64'h2000_0000_0000, 24'd5, 1'b1, 64'h2000, 1'b0, 0);

    // invalidation by page removes the 4 KB entry and the 2 MB entry holding it
    invalidate(INV_PAGE, 64'h0000_4061_3000, 24'd3);
    look("page invalidated", 64'h0000_4061_2FF0, 24'd3, 1'b0, 0, 1'b0, 0);
    look("other pd kept", 64'h0000_1234_4F00, 24'd1, 1'b1, 64'hABC000, 1'b1, 64'hDEF000);
    look("other 4k kept", 64'h0000_405F_FF00, 24'd3, 1'b1, 64'h999_9000, 1'b0, 0);

    // invalidation by protection domain
    invalidate(INV_PD, 64'h0, 24'd5);
    look("pd invalidated", 64'h2000_0000_0000, 24'd5, 1'b0, 0, 1'b0, 0);
    look("pd 1 kept", 64'h0000_1234_7FE0, 24'd1, 1'b1, 64'h111000, 1'b1, 64'h222000);

    // a free way is reused after the invalidation
    fill(64'h6000_0000_0000, 24'd5, 64'h6000, 1'b0);
    look("refill", 64'h6000_0000_0000, 24'd5, 1'b1, 64'h6000, 1'b0, 0);

    // invalidation of all entries
    invalidate(INV_ALL, 64'h0, 24'd0);
    look("all invalidated", 64'h0000_1234_4F00, 24'd1, 1'b0, 0, 1'b0, 0);
    look("all invalidated 2", 64'h6000_0000_0000, 24'd5, 1'b0, 0, 1'b0, 0);

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0)
      $fatal(1, "translation test failed");
    $finish;
  end

endmodule
