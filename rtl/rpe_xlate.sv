module rpe_xlate
  import rpe_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              look_valid,
  input  logic [PPN_W-1:0]  look_vpn,
  input  logic [PD_W-1:0]   look_pd,

  input  logic              fill_valid,
  input  logic [PPN_W-1:0]  fill_vpn,
  input  logic [PD_W-1:0]   fill_pd,
  input  logic [PPN_W-1:0]  fill_ppn,
  input  logic              fill_size,

  input  logic              inv_start,
  input  logic [1:0]        inv_kind,
  input  logic [PPN_W-1:0]  inv_vpn,
  input  logic [PD_W-1:0]   inv_pd,
  input  logic              inv_step,
  output logic              inv_need,
  output logic              inv_busy,

  input  logic              zero_length,
  output logic              first_hit,
  output logic [PPN_W-1:0]  first_ppn,
  output logic              next_hit,
  output logic [PPN_W-1:0]  next_ppn,
  output logic              walk_busy
);

  localparam int BANKS = 2;
  localparam int WAYS = 4;

  // read purposes carried beside the macro output
  localparam logic [2:0] RD_NONE = 3'd0;
  localparam logic [2:0] RD_LOOK_4K = 3'd1;
  localparam logic [2:0] RD_LOOK_2M = 3'd2;
  localparam logic [2:0] RD_INV_4K = 3'd3;
  localparam logic [2:0] RD_INV_2M = 3'd4;
  localparam logic [2:0] RD_INV_PD = 3'd5;

  // entry fields
  function automatic logic [127:0] entry_word(input logic size, input logic [PD_W-1:0] pd,
                                              input logic [42:0] vtag, input logic [PPN_W-1:0] ppn);
    logic [127:0] word;
    word = '0;
    word[0] = 1'b1;
    word[1] = size;
    word[25:2] = pd;
    word[68:26] = vtag;
    word[120:69] = ppn;
    return word;
  endfunction

  // valid walk after reset
  logic       walk_active;
  logic [7:0] walk_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b1;
      walk_set <= '0;
    end else if (walk_active) begin
      walk_set <= walk_set + 8'd1;
      if (walk_set == 8'd255)
        walk_active <= 1'b0;
    end
  end

  assign walk_busy = walk_active;

  // a slot given in cycle s uses the macros in s+1 and s+2, as a header
  // granted in s does at I0 and I1
  logic              fill_read;
  logic              fill_write;
  logic              inv_read;
  logic              inv_write;

  logic [1:0]        fill_robin [BANKS];

  // invalidation walk
  logic              inv_active;
  logic [1:0]        inv_mode;
  logic [8:0]        inv_index;
  logic [8:0]        step_index;
  logic [3:0]        inv_drain;

  // lookup I1 and R1 fields
  logic              i1_valid;
  logic [PPN_W-1:0]  i1_vpn;
  logic [PPN_W-1:0]  i1_vpn_next;
  logic [PD_W-1:0]   i1_pd;

  // per-bank macro port
  logic [7:0]        ram_addr [BANKS];
  logic              ram_ce [BANKS];
  logic [WAYS-1:0]   ram_we [BANKS];
  logic [127:0]      ram_wdata;
  logic [127:0]      ram_rdata [BANKS][WAYS];
  logic [2:0]        read_kind;

  // fill target, registered at the fill slot
  logic              fill_bank;
  logic [7:0]        fill_set;
  logic [127:0]      fill_word;
  logic [WAYS-1:0]   fill_valid_ways;
  logic [WAYS-1:0]   fill_ways;
  logic              fill_replace;

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      if (fill_size) begin
        fill_bank <= fill_vpn[9];
        fill_set <= fill_vpn[17:10];
        fill_word <= entry_word(1'b1, fill_pd, {9'd0, fill_vpn[51:18]}, fill_ppn);
      end else begin
        fill_bank <= fill_vpn[0];
        fill_set <= fill_vpn[8:1];
        fill_word <= entry_word(1'b0, fill_pd, fill_vpn[51:9], fill_ppn);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_read <= 1'b0;
      fill_write <= 1'b0;
      inv_read <= 1'b0;
      inv_write <= 1'b0;
    end else begin
      fill_read <= fill_valid && !walk_active;
      fill_write <= fill_read;
      inv_read <= inv_step && !walk_active;
      inv_write <= inv_read;
    end
  end

  // the fill reads its set in the slot's first cycle and writes the first
  // free way in the second, straight from the macro outputs
  always_comb begin
    for (int way = 0; way < WAYS; way++)
      fill_valid_ways[way] = ram_rdata[fill_bank][way][0];
    fill_replace = &fill_valid_ways;
    fill_ways = '0;
    if (fill_replace) begin
      fill_ways = WAYS'(1) << fill_robin[fill_bank];
    end else begin
      for (int way = WAYS - 1; way >= 0; way--) begin
        if (!fill_valid_ways[way])
          fill_ways = WAYS'(1) << way;
      end
    end
  end

  // clears found by the previous walk step, written in this step's second cycle
  logic              clear_pending;
  logic [WAYS-1:0]   clear_ways [BANKS];
  logic [7:0]        clear_set [BANKS];

  // address select: the slot's first cycle reads 4 KB sets, the second 2 MB sets
  always_comb begin
    read_kind = RD_NONE;
    ram_wdata = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      ram_addr[bank] = '0;
      ram_ce[bank] = 1'b0;
      ram_we[bank] = '0;
    end

    if (walk_active) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        ram_addr[bank] = walk_set;
        ram_ce[bank] = 1'b1;
        ram_we[bank] = '1;
      end
    end else if (fill_write) begin
      ram_addr[fill_bank] = fill_set;
      ram_ce[fill_bank] = 1'b1;
      ram_we[fill_bank] = fill_ways;
      ram_wdata = fill_word;
    end else if (fill_read) begin
      ram_addr[fill_bank] = fill_set;
      ram_ce[fill_bank] = 1'b1;
    end else if (inv_write && inv_mode == INV_ALL) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        ram_addr[bank] = step_index[7:0];
        ram_ce[bank] = 1'b1;
        ram_we[bank] = '1;
      end
    end else if (inv_write) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        ram_addr[bank] = clear_set[bank];
        ram_ce[bank] = clear_pending && clear_ways[bank] != '0;
        ram_we[bank] = clear_pending ? clear_ways[bank] : '0;
      end
    end else if (inv_read && inv_mode == INV_PAGE && step_index == 9'd0) begin
      read_kind = RD_INV_4K;
      ram_addr[inv_vpn[0]] = inv_vpn[8:1];
      ram_ce[inv_vpn[0]] = 1'b1;
    end else if (inv_read && inv_mode == INV_PAGE && step_index == 9'd1) begin
      read_kind = RD_INV_2M;
      ram_addr[inv_vpn[9]] = inv_vpn[17:10];
      ram_ce[inv_vpn[9]] = 1'b1;
    end else if (inv_read && inv_mode == INV_PD && !step_index[8]) begin
      read_kind = RD_INV_PD;
      for (int bank = 0; bank < BANKS; bank++) begin
        ram_addr[bank] = step_index[7:0];
        ram_ce[bank] = 1'b1;
      end
    end else if (look_valid) begin
      read_kind = RD_LOOK_4K;
      ram_addr[0] = look_vpn[0] ? look_vpn[8:1] + 8'd1 : look_vpn[8:1];
      ram_addr[1] = look_vpn[8:1];
      ram_ce[0] = 1'b1;
      ram_ce[1] = 1'b1;
    end else if (i1_valid) begin
      read_kind = RD_LOOK_2M;
      for (int bank = 0; bank < BANKS; bank++) begin
        ram_addr[bank] = i1_vpn[9] == 1'(bank) ? i1_vpn[17:10] : i1_vpn_next[17:10];
        ram_ce[bank] = 1'b1;
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar way = 0; way < WAYS; way++) begin : g_way
      rpe_sram_256x128 u_entry (
        .clk   (clk),
        .ce    (ram_ce[bank]),
        .we    (ram_we[bank][way]),
        .addr  (ram_addr[bank]),
        .wdata (ram_wdata),
        .rdata (ram_rdata[bank][way])
      );
    end
  end

  // macro output stage: words registered beside the macros, with the entry
  // kind and the protection domain compared on the way in
  logic [2:0]        read_kind_q;
  logic [7:0]        read_addr_q [BANKS];
  logic [2:0]        word_kind;
  logic [WAYS-1:0]   word_valid [BANKS];
  logic [WAYS-1:0]   word_small [BANKS];
  logic [WAYS-1:0]   word_large [BANKS];
  logic [WAYS-1:0]   word_pd_match [BANKS];
  logic [42:0]       word_vtag [BANKS][WAYS];
  logic [PPN_W-1:0]  word_ppn [BANKS][WAYS];
  logic [PD_W-1:0]   read_pd;
  logic [PD_W-1:0]   r1_pd;

  always_comb begin
    case (read_kind_q)
      RD_LOOK_4K: read_pd = i1_pd;
      RD_LOOK_2M: read_pd = r1_pd;
      default: read_pd = inv_pd;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_kind_q <= RD_NONE;
      word_kind <= RD_NONE;
    end else begin
      read_kind_q <= read_kind;
      word_kind <= read_kind_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (ram_ce[bank])
        read_addr_q[bank] <= ram_addr[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (read_kind_q != RD_NONE) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int way = 0; way < WAYS; way++) begin
          word_valid[bank][way] <= ram_rdata[bank][way][0];
          word_small[bank][way] <= ram_rdata[bank][way][0] && !ram_rdata[bank][way][1];
          word_large[bank][way] <= ram_rdata[bank][way][0] && ram_rdata[bank][way][1]
                                   && ram_rdata[bank][way][68:60] == '0;
          word_pd_match[bank][way] <= ram_rdata[bank][way][25:2] == read_pd;
          word_vtag[bank][way] <= ram_rdata[bank][way][68:26];
          word_ppn[bank][way] <= ram_rdata[bank][way][120:69];
        end
      end
    end
  end

  // lookup pipeline fields
  logic              r1_valid;
  logic [42:0]       r1_tag_4k [BANKS];
  logic [33:0]       r1_tag_2m [BANKS];
  logic              r1_first_bank;
  logic              r1_bank_2m;
  logic              r1_bank_2m_next;
  logic [8:0]        r1_low;
  logic [8:0]        r1_low_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      i1_valid <= 1'b0;
      r1_valid <= 1'b0;
    end else begin
      i1_valid <= look_valid && !walk_active;
      r1_valid <= i1_valid;
    end
  end

  assign i1_vpn_next = i1_vpn + PPN_W'(1);

  // each bank's tags are chosen a stage early. Both 2 MB pages of a frame
  // share one bank only when they are the same page.
  always_ff @(posedge clk) begin
    if (look_valid) begin
      i1_vpn <= look_vpn;
      i1_pd <= look_pd;
    end
    if (i1_valid) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        r1_tag_4k[bank] <= i1_vpn[0] == 1'(bank) ? i1_vpn[51:9] : i1_vpn_next[51:9];
        r1_tag_2m[bank] <= i1_vpn[9] == 1'(bank) ? i1_vpn[51:18] : i1_vpn_next[51:18];
      end
      r1_first_bank <= i1_vpn[0];
      r1_bank_2m <= i1_vpn[9];
      r1_bank_2m_next <= i1_vpn_next[9];
      r1_low <= i1_vpn[8:0];
      r1_low_next <= i1_vpn_next[8:0];
      r1_pd <= i1_pd;
    end
  end

  // R2 4 KB compare
  logic [WAYS-1:0]   hit_4k [BANKS];
  logic              r2_valid;
  logic [WAYS-1:0]   r2_first_4k;
  logic [WAYS-1:0]   r2_next_4k;
  logic [PPN_W-1:0]  r2_first_ppn_4k [WAYS];
  logic [PPN_W-1:0]  r2_next_ppn_4k [WAYS];
  logic [33:0]       r2_tag_2m [BANKS];
  logic              r2_bank_2m;
  logic              r2_bank_2m_next;
  logic [8:0]        r2_low;
  logic [8:0]        r2_low_next;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int way = 0; way < WAYS; way++) begin
        hit_4k[bank][way] = word_small[bank][way] && word_pd_match[bank][way]
                            && word_vtag[bank][way] == r1_tag_4k[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      r2_valid <= 1'b0;
    else
      r2_valid <= r1_valid;
  end

  always_ff @(posedge clk) begin
    if (r1_valid) begin
      r2_first_4k <= hit_4k[r1_first_bank];
      r2_next_4k <= hit_4k[!r1_first_bank];
      for (int way = 0; way < WAYS; way++) begin
        r2_first_ppn_4k[way] <= word_ppn[r1_first_bank][way];
        r2_next_ppn_4k[way] <= word_ppn[!r1_first_bank][way];
      end
      r2_tag_2m <= r1_tag_2m;
      r2_bank_2m <= r1_bank_2m;
      r2_bank_2m_next <= r1_bank_2m_next;
      r2_low <= r1_low;
      r2_low_next <= r1_low_next;
    end
  end

  // D1 2 MB compare per bank, then the bank of each page
  logic [WAYS-1:0]   hit_2m [BANKS];
  logic [42:0]       ppn_2m [BANKS];
  logic [PPN_W-1:0]  first_ppn_4k_sel;
  logic [PPN_W-1:0]  next_ppn_4k_sel;

  function automatic logic [PPN_W-1:0] pick_ppn(input logic [WAYS-1:0] hit, input logic [PPN_W-1:0] ppn [WAYS]);
    logic [PPN_W-1:0] result;
    result = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (hit[way])
        result = ppn[way];
    end
    return result;
  endfunction

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      ppn_2m[bank] = '0;
      for (int way = 0; way < WAYS; way++) begin
        hit_2m[bank][way] = word_large[bank][way] && word_pd_match[bank][way]
                            && word_vtag[bank][way][33:0] == r2_tag_2m[bank];
      end
      for (int way = WAYS - 1; way >= 0; way--) begin
        if (hit_2m[bank][way])
          ppn_2m[bank] = word_ppn[bank][way][51:9];
      end
    end
    first_ppn_4k_sel = pick_ppn(r2_first_4k, r2_first_ppn_4k);
    next_ppn_4k_sel = pick_ppn(r2_next_4k, r2_next_ppn_4k);
  end

  logic              d1_valid;
  logic              d1_first_4k;
  logic              d1_next_4k;
  logic              d1_first_2m;
  logic              d1_next_2m;
  logic [PPN_W-1:0]  d1_first_ppn_4k;
  logic [PPN_W-1:0]  d1_next_ppn_4k;
  logic [42:0]       d1_first_ppn_2m;
  logic [42:0]       d1_next_ppn_2m;
  logic [8:0]        d1_first_low;
  logic [8:0]        d1_next_low;

  always_ff @(posedge clk) begin
    if (rst)
      d1_valid <= 1'b0;
    else
      d1_valid <= r2_valid;
  end

  always_ff @(posedge clk) begin
    if (r2_valid) begin
      d1_first_4k <= |r2_first_4k;
      d1_next_4k <= |r2_next_4k;
      d1_first_2m <= |hit_2m[r2_bank_2m];
      d1_next_2m <= |hit_2m[r2_bank_2m_next];
      d1_first_ppn_4k <= first_ppn_4k_sel;
      d1_next_ppn_4k <= next_ppn_4k_sel;
      d1_first_ppn_2m <= ppn_2m[r2_bank_2m];
      d1_next_ppn_2m <= ppn_2m[r2_bank_2m_next];
      d1_first_low <= r2_low;
      d1_next_low <= r2_low_next;
    end
  end

  // D2 page translation, 4 KB over 2 MB
  // a zero-length frame at D1 reads as a hit on its first page, over reset and hold, as the spare gate
  // at the register's D pin does in the metal change of release 1.3
  always_ff @(posedge clk) begin
    if (rst && !zero_length)
      first_hit <= 1'b0;
    else if (d1_valid || zero_length)
      first_hit <= zero_length || d1_first_4k || d1_first_2m;
  end

  always_ff @(posedge clk) begin
    if (rst)
      next_hit <= 1'b0;
    else if (d1_valid)
      next_hit <= d1_next_4k || d1_next_2m;
  end

  always_ff @(posedge clk) begin
    if (d1_valid) begin
      first_ppn <= d1_first_4k ? d1_first_ppn_4k : {d1_first_ppn_2m, d1_first_low};
      next_ppn <= d1_next_4k ? d1_next_ppn_4k : {d1_next_ppn_2m, d1_next_low};
    end
  end

  // invalidation compares on the macro output stage
  logic [WAYS-1:0] clear_way [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int way = 0; way < WAYS; way++) begin
        clear_way[bank][way] = 1'b0;
        case (word_kind)
          RD_INV_4K:
            clear_way[bank][way] = bank == int'(inv_vpn[0]) && word_small[bank][way]
                                   && word_pd_match[bank][way]
                                   && word_vtag[bank][way] == inv_vpn[51:9];
          RD_INV_2M:
            clear_way[bank][way] = bank == int'(inv_vpn[9]) && word_large[bank][way]
                                   && word_pd_match[bank][way]
                                   && word_vtag[bank][way][33:0] == inv_vpn[51:18];
          RD_INV_PD:
            clear_way[bank][way] = word_valid[bank][way] && word_pd_match[bank][way];
          default:
            clear_way[bank][way] = 1'b0;
        endcase
      end
    end
  end

  // the set address of the compared words is the macro address two cycles back
  logic [7:0] clear_addr [BANKS];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++)
      clear_addr[bank] <= read_addr_q[bank];
  end

  always_ff @(posedge clk) begin
    if (rst || inv_start) begin
      clear_pending <= 1'b0;
    end else if (word_kind == RD_INV_4K || word_kind == RD_INV_2M || word_kind == RD_INV_PD) begin
      clear_pending <= 1'b1;
      clear_ways <= clear_way;
      clear_set <= clear_addr;
    end else if (inv_write) begin
      clear_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_robin[0] <= '0;
      fill_robin[1] <= '0;
    end else if (fill_write && !walk_active && fill_replace) begin
      fill_robin[fill_bank] <= fill_robin[fill_bank] + 2'd1;
    end
  end

  // invalidation walk: each step reads one set in its first cycle and clears
  // the previous step's matches in its second. A page takes three steps, a
  // protection domain 257 and all entries 256, which only write.
  always_ff @(posedge clk) begin
    if (rst) begin
      inv_active <= 1'b0;
      inv_mode <= '0;
      inv_index <= '0;
      inv_drain <= '0;
    end else begin
      if (inv_start && inv_kind != 2'd0) begin
        inv_active <= 1'b1;
        inv_mode <= inv_kind;
        inv_index <= '0;
      end else if (inv_step) begin
        inv_index <= inv_index + 9'd1;
        if ((inv_mode == INV_PAGE && inv_index == 9'd2)
            || (inv_mode == INV_PD && inv_index == 9'd256)
            || (inv_mode == INV_ALL && inv_index == 9'd255))
          inv_active <= 1'b0;
      end
      if (inv_start || inv_active || inv_step || inv_read || inv_write)
        inv_drain <= 4'd4;
      else if (inv_drain != '0)
        inv_drain <= inv_drain - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (inv_step)
      step_index <= inv_index;
  end

  assign inv_need = inv_active;
  assign inv_busy = inv_active || inv_drain != '0;

endmodule
