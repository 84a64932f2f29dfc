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

  output logic              first_hit,
  output logic [PPN_W-1:0]  first_ppn,
  output logic              next_hit,
  output logic [PPN_W-1:0]  next_ppn,
  output logic              walk_busy
);

  localparam int BANKS = 2;
  localparam int WAYS = 4;
  localparam int SETS = 256;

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

  // entry valid bits are kept in flops beside the macros, so a fill picks its
  // way and an invalidation clears ways without a read-modify-write of the
  // macro. Bit 0 of the macro word is written but never read.
  logic [SETS-1:0] entry_valid [BANKS*WAYS];
  logic [1:0]      fill_robin [BANKS];

  // invalidation walk
  logic              inv_active;
  logic [1:0]        inv_mode;
  logic [6:0]        inv_pair;
  logic              inv_second;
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

  // fill target
  logic              fill_bank;
  logic [7:0]        fill_set;
  logic [42:0]       fill_vtag;
  logic [WAYS-1:0]   fill_free;
  logic [1:0]        fill_way;
  logic              fill_replace;

  always_comb begin
    if (fill_size) begin
      fill_bank = fill_vpn[9];
      fill_set = fill_vpn[17:10];
      fill_vtag = {9'd0, fill_vpn[51:18]};
    end else begin
      fill_bank = fill_vpn[0];
      fill_set = fill_vpn[8:1];
      fill_vtag = fill_vpn[51:9];
    end
  end

  // the way is chosen every cycle from the held response, so the fill slot
  // writes from registers. Fills wait while an invalidation clears ways.
  always_comb begin
    for (int way = 0; way < WAYS; way++)
      fill_free[way] = !entry_valid[{fill_bank, 2'(way)}][fill_set];
  end

  always_ff @(posedge clk) begin
    fill_way <= fill_robin[fill_bank];
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (fill_free[way])
        fill_way <= 2'(way);
    end
    fill_replace <= fill_free == '0;
  end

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
    end else if (fill_valid) begin
      ram_addr[fill_bank] = fill_set;
      ram_ce[fill_bank] = 1'b1;
      ram_we[fill_bank] = WAYS'(1) << fill_way;
      ram_wdata = entry_word(fill_size, fill_pd, fill_vtag, fill_ppn);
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
    end else if (inv_step && inv_mode == INV_PAGE) begin
      read_kind = RD_INV_4K;
      ram_addr[inv_vpn[0]] = inv_vpn[8:1];
      ram_ce[inv_vpn[0]] = 1'b1;
    end else if (inv_step && inv_mode == INV_PD) begin
      read_kind = RD_INV_PD;
      for (int bank = 0; bank < BANKS; bank++) begin
        ram_addr[bank] = {inv_pair, 1'b0};
        ram_ce[bank] = 1'b1;
      end
    end else if (inv_second && inv_mode == INV_PAGE) begin
      read_kind = RD_INV_2M;
      ram_addr[inv_vpn[9]] = inv_vpn[17:10];
      ram_ce[inv_vpn[9]] = 1'b1;
    end else if (inv_second && inv_mode == INV_PD) begin
      read_kind = RD_INV_PD;
      for (int bank = 0; bank < BANKS; bank++) begin
        ram_addr[bank] = {inv_pair, 1'b1};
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

  // macro output stage: words registered beside the macros, valid bits read
  // one cycle after the macro address, so both show the set as it was when
  // the macro was read
  logic [2:0]        read_kind_q;
  logic [7:0]        read_addr_q [BANKS];
  logic [2:0]        word_kind;
  logic [WAYS-1:0]   word_valid [BANKS];
  logic              word_size [BANKS][WAYS];
  logic [PD_W-1:0]   word_pd [BANKS][WAYS];
  logic [42:0]       word_vtag [BANKS][WAYS];
  logic [PPN_W-1:0]  word_ppn [BANKS][WAYS];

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
          word_valid[bank][way] <= entry_valid[{1'(bank), 2'(way)}][read_addr_q[bank]];
          word_size[bank][way] <= ram_rdata[bank][way][1];
          word_pd[bank][way] <= ram_rdata[bank][way][25:2];
          word_vtag[bank][way] <= ram_rdata[bank][way][68:26];
          word_ppn[bank][way] <= ram_rdata[bank][way][120:69];
        end
      end
    end
  end

  // lookup pipeline fields
  logic              r1_valid;
  logic [PPN_W-1:0]  r1_vpn;
  logic [PPN_W-1:0]  r1_vpn_next;
  logic [PD_W-1:0]   r1_pd;

  always_ff @(posedge clk) begin
    if (rst) begin
      i1_valid <= 1'b0;
      r1_valid <= 1'b0;
    end else begin
      i1_valid <= look_valid && !walk_active && !fill_valid;
      r1_valid <= i1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (look_valid) begin
      i1_vpn <= look_vpn;
      i1_vpn_next <= look_vpn + PPN_W'(1);
      i1_pd <= look_pd;
    end
    if (i1_valid) begin
      r1_vpn <= i1_vpn;
      r1_vpn_next <= i1_vpn_next;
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
  logic [33:0]       r2_tag_2m;
  logic [33:0]       r2_tag_2m_next;
  logic              r2_bank_2m;
  logic              r2_bank_2m_next;
  logic [8:0]        r2_low;
  logic [8:0]        r2_low_next;
  logic [PD_W-1:0]   r2_pd;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int way = 0; way < WAYS; way++) begin
        logic [42:0] page_tag;
        page_tag = r1_vpn[0] == 1'(bank) ? r1_vpn[51:9] : r1_vpn_next[51:9];
        hit_4k[bank][way] = word_valid[bank][way] && !word_size[bank][way]
                            && word_pd[bank][way] == r1_pd && word_vtag[bank][way] == page_tag;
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
      r2_first_4k <= hit_4k[r1_vpn[0]];
      r2_next_4k <= hit_4k[!r1_vpn[0]];
      for (int way = 0; way < WAYS; way++) begin
        r2_first_ppn_4k[way] <= word_ppn[r1_vpn[0]][way];
        r2_next_ppn_4k[way] <= word_ppn[!r1_vpn[0]][way];
      end
      r2_tag_2m <= r1_vpn[51:18];
      r2_tag_2m_next <= r1_vpn_next[51:18];
      r2_bank_2m <= r1_vpn[9];
      r2_bank_2m_next <= r1_vpn_next[9];
      r2_low <= r1_vpn[8:0];
      r2_low_next <= r1_vpn_next[8:0];
      r2_pd <= r1_pd;
    end
  end

  // D1 2 MB compare and way select
  logic [WAYS-1:0]   first_2m;
  logic [WAYS-1:0]   next_2m;
  logic [PPN_W-1:0]  first_ppn_4k_sel;
  logic [PPN_W-1:0]  next_ppn_4k_sel;
  logic [42:0]       first_ppn_2m_sel;
  logic [42:0]       next_ppn_2m_sel;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      first_2m[way] = word_valid[r2_bank_2m][way] && word_size[r2_bank_2m][way]
                      && word_pd[r2_bank_2m][way] == r2_pd
                      && word_vtag[r2_bank_2m][way] == {9'd0, r2_tag_2m};
      next_2m[way] = word_valid[r2_bank_2m_next][way] && word_size[r2_bank_2m_next][way]
                     && word_pd[r2_bank_2m_next][way] == r2_pd
                     && word_vtag[r2_bank_2m_next][way] == {9'd0, r2_tag_2m_next};
    end
  end

  function automatic logic [PPN_W-1:0] pick_ppn(input logic [WAYS-1:0] hit, input logic [PPN_W-1:0] ppn [WAYS]);
    logic [PPN_W-1:0] result;
    logic             taken;
    result = '0;
    taken = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      if (hit[way] && !taken) begin
        result = ppn[way];
        taken = 1'b1;
      end
    end
    return result;
  endfunction

  logic [42:0] first_bank_ppn [WAYS];
  logic [42:0] next_bank_ppn [WAYS];

  always_comb begin
    first_ppn_2m_sel = '0;
    next_ppn_2m_sel = '0;
    for (int way = 0; way < WAYS; way++) begin
      first_bank_ppn[way] = word_ppn[r2_bank_2m][way][51:9];
      next_bank_ppn[way] = word_ppn[r2_bank_2m_next][way][51:9];
    end
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (first_2m[way])
        first_ppn_2m_sel = first_bank_ppn[way];
      if (next_2m[way])
        next_ppn_2m_sel = next_bank_ppn[way];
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
      d1_first_2m <= |first_2m;
      d1_next_2m <= |next_2m;
      d1_first_ppn_4k <= first_ppn_4k_sel;
      d1_next_ppn_4k <= next_ppn_4k_sel;
      d1_first_ppn_2m <= first_ppn_2m_sel;
      d1_next_ppn_2m <= next_ppn_2m_sel;
      d1_first_low <= r2_low;
      d1_next_low <= r2_low_next;
    end
  end

  // D2 page translation, 4 KB over 2 MB
  always_ff @(posedge clk) begin
    if (rst) begin
      first_hit <= 1'b0;
      next_hit <= 1'b0;
    end else if (d1_valid) begin
      first_hit <= d1_first_4k || d1_first_2m;
      next_hit <= d1_next_4k || d1_next_2m;
    end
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
            clear_way[bank][way] = bank == int'(inv_vpn[0]) && !word_size[bank][way]
                                   && word_pd[bank][way] == inv_pd
                                   && word_vtag[bank][way] == inv_vpn[51:9];
          RD_INV_2M:
            clear_way[bank][way] = bank == int'(inv_vpn[9]) && word_size[bank][way]
                                   && word_pd[bank][way] == inv_pd
                                   && word_vtag[bank][way] == {9'd0, inv_vpn[51:18]};
          RD_INV_PD:
            clear_way[bank][way] = word_pd[bank][way] == inv_pd;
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

  // valid flops
  always_ff @(posedge clk) begin
    if (rst || (inv_start && inv_kind == INV_ALL)) begin
      for (int entry = 0; entry < BANKS * WAYS; entry++)
        entry_valid[entry] <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int way = 0; way < WAYS; way++) begin
          if (clear_way[bank][way])
            entry_valid[{1'(bank), 2'(way)}][clear_addr[bank]] <= 1'b0;
        end
      end
      if (fill_valid && !walk_active)
        entry_valid[{fill_bank, fill_way}][fill_set] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_robin[0] <= '0;
      fill_robin[1] <= '0;
    end else if (fill_valid && !walk_active && fill_replace) begin
      fill_robin[fill_bank] <= fill_robin[fill_bank] + 2'd1;
    end
  end

  // invalidation sequencing: one lookup slot per page, one per two sets for a
  // protection domain, none for all
  always_ff @(posedge clk) begin
    if (rst) begin
      inv_active <= 1'b0;
      inv_mode <= '0;
      inv_pair <= '0;
      inv_second <= 1'b0;
      inv_drain <= '0;
    end else begin
      inv_second <= inv_step;
      if (inv_start && (inv_kind == INV_PAGE || inv_kind == INV_PD)) begin
        inv_active <= 1'b1;
        inv_mode <= inv_kind;
        inv_pair <= '0;
      end else if (inv_step && (inv_mode == INV_PAGE || inv_pair == 7'd127)) begin
        inv_active <= 1'b0;
      end
      if (inv_second)
        inv_pair <= inv_pair + 7'd1;
      if (inv_start || inv_active || inv_step)
        inv_drain <= 4'd4;
      else if (inv_drain != '0)
        inv_drain <= inv_drain - 4'd1;
    end
  end

  assign inv_need = inv_active;
  assign inv_busy = inv_active || inv_drain != '0;

endmodule
