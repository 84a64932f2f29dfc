module rpe_key_check
  import rpe_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              look_valid,
  input  logic [31:0]       look_rkey,
  input  logic [VA_W-1:0]   look_va,
  input  logic [LEN_W-1:0]  look_length,
  input  logic [PD_W-1:0]   look_pd,

  input  logic              key_write,
  input  logic [31:0]       key_rkey,
  input  logic [63:0]       key_base,
  input  logic [63:0]       key_len,
  input  logic [PD_W-1:0]   key_pd,
  input  logic [3:0]        key_rights,
  input  logic [1:0]        key_way,
  input  logic              key_valid,

  input  logic              zero_length,
  output logic [3:0]        check_status,
  output logic              walk_busy
);

  localparam int WAYS = 4;

  // valid walk after reset
  logic       walk_active;
  logic [6:0] walk_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b1;
      walk_set <= '0;
    end else if (walk_active) begin
      walk_set <= walk_set + 7'd1;
      if (walk_set == 7'd127)
        walk_active <= 1'b0;
    end
  end

  assign walk_busy = walk_active;

  // macro access at I1
  logic [6:0]  ram_addr;
  logic [63:0] tag_wdata;
  logic [63:0] base_wdata;
  logic [63:0] len_wdata;
  logic [63:0] base_rdata [WAYS];
  logic [63:0] len_rdata [WAYS];
  logic [63:0] tag_rdata [WAYS];

  always_comb begin
    if (walk_active)
      ram_addr = walk_set;
    else if (key_write)
      ram_addr = key_rkey[6:0];
    else
      ram_addr = look_rkey[6:0];
  end

  always_comb begin
    tag_wdata = '0;
    base_wdata = '0;
    len_wdata = '0;
    if (!walk_active) begin
      tag_wdata[24:0] = key_rkey[31:7];
      tag_wdata[48:25] = key_pd;
      tag_wdata[52:49] = key_rights;
      tag_wdata[63] = key_valid;
      base_wdata = key_base;
      len_wdata = key_len;
    end
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic ram_we;
    logic ram_ce;

    assign ram_we = walk_active || (key_write && key_way == 2'(way));
    assign ram_ce = ram_we || look_valid;

    rpe_sram_128x64 u_base (
      .clk   (clk),
      .ce    (ram_ce),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (base_wdata),
      .rdata (base_rdata[way])
    );

    rpe_sram_128x64 u_len (
      .clk   (clk),
      .ce    (ram_ce),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (len_wdata),
      .rdata (len_rdata[way])
    );

    rpe_sram_128x64 u_tag (
      .clk   (clk),
      .ce    (ram_ce),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (tag_wdata),
      .rdata (tag_rdata[way])
    );
  end

  // I1 frame fields
  logic              i1_valid;
  logic [24:0]       i1_tag;
  logic [PD_W-1:0]   i1_pd;
  logic [VA_W-1:0]   i1_va;
  logic [LEN_W-1:0]  i1_length;

  always_ff @(posedge clk) begin
    if (rst)
      i1_valid <= 1'b0;
    else
      i1_valid <= look_valid && !walk_active;
  end

  always_ff @(posedge clk) begin
    if (look_valid) begin
      i1_tag <= look_rkey[31:7];
      i1_pd <= look_pd;
      i1_va <= look_va;
      i1_length <= look_length;
    end
  end

  // R1 ways registered beside the macros
  logic              r1_valid;
  logic [63:0]       r1_base [WAYS];
  logic [63:0]       r1_len [WAYS];
  logic [63:0]       r1_tag_word [WAYS];
  logic [24:0]       r1_tag;
  logic [PD_W-1:0]   r1_pd;
  logic [VA_W-1:0]   r1_va;
  logic [LEN_W-1:0]  r1_length;

  always_ff @(posedge clk) begin
    if (rst)
      r1_valid <= 1'b0;
    else
      r1_valid <= i1_valid;
  end

  always_ff @(posedge clk) begin
    if (i1_valid) begin
      for (int way = 0; way < WAYS; way++) begin
        r1_base[way] <= base_rdata[way];
        r1_len[way] <= len_rdata[way];
        r1_tag_word[way] <= tag_rdata[way];
      end
      r1_tag <= i1_tag;
      r1_pd <= i1_pd;
      r1_va <= i1_va;
      r1_length <= i1_length;
    end
  end

  // R2 tag compare and bounds subtraction for every way
  logic              r2_valid;
  logic [WAYS-1:0]   r2_hit;
  logic [WAYS-1:0]   r2_pd_ok;
  logic [WAYS-1:0]   r2_write_ok;
  logic [64:0]       r2_offset [WAYS];
  logic [64:0]       r2_room [WAYS];

  always_ff @(posedge clk) begin
    if (rst)
      r2_valid <= 1'b0;
    else
      r2_valid <= r1_valid;
  end

  always_ff @(posedge clk) begin
    if (r1_valid) begin
      for (int way = 0; way < WAYS; way++) begin
        r2_hit[way] <= r1_tag_word[way][63] && r1_tag_word[way][24:0] == r1_tag;
        r2_pd_ok[way] <= r1_tag_word[way][48:25] == r1_pd;
        r2_write_ok[way] <= r1_tag_word[way][49];
        r2_offset[way] <= {1'b0, r1_va} - {1'b0, r1_base[way]};
        r2_room[way] <= {1'b0, r1_len[way]} - {52'd0, r1_length};
      end
    end
  end

  // D1 bounds compare for every way, lowest hitting way selected
  logic            d1_valid;
  logic [WAYS-1:0] d1_select;
  logic [WAYS-1:0] d1_pd_ok;
  logic [WAYS-1:0] d1_write_ok;
  logic [WAYS-1:0] d1_bounds_ok;
  logic [WAYS-1:0] select;

  always_comb begin
    select = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (r2_hit[way])
        select = WAYS'(1) << way;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      d1_valid <= 1'b0;
    else
      d1_valid <= r2_valid;
  end

  // a borrow out of either subtraction means base > va or length > region length
  always_ff @(posedge clk) begin
    if (r2_valid) begin
      d1_select <= select;
      d1_pd_ok <= r2_pd_ok;
      d1_write_ok <= r2_write_ok;
      for (int way = 0; way < WAYS; way++)
        d1_bounds_ok[way] <= !r2_offset[way][64] && !r2_room[way][64] && r2_offset[way][63:0] <= r2_room[way][63:0];
    end
  end

  // D2 status of the selected way
  logic       select_pd_ok;
  logic       select_write_ok;
  logic       select_bounds_ok;
  logic [3:0] status;

  assign select_pd_ok = |(d1_select & d1_pd_ok);
  assign select_write_ok = |(d1_select & d1_write_ok);
  assign select_bounds_ok = |(d1_select & d1_bounds_ok);

  always_comb begin
    if (d1_select == '0)
      status = ST_KEY_MISS;
    else if (!select_pd_ok)
      status = ST_PD_ERR;
    else if (!select_write_ok)
      status = ST_RIGHTS_ERR;
    else if (!select_bounds_ok)
      status = ST_BOUNDS_ERR;
    else
      status = ST_OK;
  end

  // a zero-length frame at D1 loads OK over reset and hold, as the spare gate at the register's D pin
  // does in the metal change of release 1.3
  always_ff @(posedge clk) begin
    if (rst && !zero_length)
      check_status <= ST_KEY_MISS;
    else if (d1_valid || zero_length)
      check_status <= zero_length ? ST_OK : status;
  end

endmodule
