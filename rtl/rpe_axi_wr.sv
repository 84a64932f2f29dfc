module rpe_axi_wr #(
  parameter int CONTEXTS = 32,
  localparam int CTX_W = $clog2(CONTEXTS)
) (
  input  logic             host_clk_i,
  input  logic             host_rst,
  input  logic             rx_rst_h,
  input  logic             rx_clk_i,
  input  logic             rx_rst,
  input  logic             host_rst_r,

  // crossing fifo read
  output logic             fifo_rd_en,
  input  logic [367:0]     fifo_rd_data,
  input  logic             fifo_rd_valid,

  // write master
  output logic [5:0]       awid,
  output logic [63:0]      awaddr,
  output logic [7:0]       awlen,
  output logic [2:0]       awsize,
  output logic [1:0]       awburst,
  output logic [3:0]       awcache,
  output logic [2:0]       awprot,
  output logic             awvalid,
  input  logic             awready,
  output logic [255:0]     wdata,
  output logic [31:0]      wstrb,
  output logic             wlast,
  output logic             wvalid,
  input  logic             wready,
  input  logic [5:0]       bid,
  input  logic [1:0]       bresp,
  input  logic             bvalid,
  output logic             bready,

  // write responses on rx_clk
  output logic             rsp_valid,
  output logic [CTX_W-1:0] rsp_ctx,
  output logic             rsp_err,

  // bursts issued before the last rx reset still open, on rx_clk
  output logic             old_open
);

  localparam int OPEN = 64;
  localparam int GROUP = 8;
  localparam int GROUPS = OPEN / GROUP;

  // crossing fifo entry
  localparam int ENTRY_STRB = 256;
  localparam int ENTRY_FIRST = 288;
  localparam int ENTRY_ADDR = 290;
  localparam int ENTRY_LEN = 349;
  localparam int ENTRY_ID = 353;
  localparam int ENTRY_CTX = 359;

  logic [255:0]     head_data;
  logic [31:0]      head_strb;
  logic             head_first;
  logic [58:0]      head_addr;
  logic [3:0]       head_len;
  logic [5:0]       head_id;
  logic [CTX_W-1:0] head_ctx;

  assign head_data = fifo_rd_data[255:0];
  assign head_strb = fifo_rd_data[ENTRY_STRB +: 32];
  assign head_first = fifo_rd_data[ENTRY_FIRST];
  assign head_addr = fifo_rd_data[ENTRY_ADDR +: 59];
  assign head_len = fifo_rd_data[ENTRY_LEN +: 4];
  assign head_id = fifo_rd_data[ENTRY_ID +: 6];
  assign head_ctx = fifo_rd_data[ENTRY_CTX +: CTX_W];

  // issue
  logic       write_skid_valid;
  logic       address_skid_valid;
  logic       slot_free;
  logic [3:0] write_pending;
  logic       burst_start;
  logic       burst_continue;
  logic       beat_push;
  logic       beat_last;
  logic       flush_held;
  logic       flush;

  // the open burst is finished from here with strobes low, from an rx reset until its last beat is pushed
  assign flush = rx_rst_h | flush_held;
  assign fifo_rd_en = ~write_skid_valid & ~flush & (write_pending != 4'd0 || (head_first && !address_skid_valid && slot_free));
  assign burst_start = fifo_rd_en & fifo_rd_valid & (write_pending == 4'd0);
  assign burst_continue = ~write_skid_valid & (write_pending != 4'd0) & (flush | fifo_rd_valid);
  assign beat_push = burst_start | burst_continue;
  assign beat_last = burst_start ? head_len == 4'd0 : write_pending == 4'd1;

  always_ff @(posedge host_clk_i) begin
    if (host_rst) begin
      write_pending <= '0;
    end else if (burst_start) begin
      write_pending <= head_len;
    end else if (burst_continue) begin
      write_pending <= write_pending - 4'd1;
    end
  end

  // the flush outlasts the reset while wready holds the burst's beats in the W register and skid
  always_ff @(posedge host_clk_i) begin
    if (host_rst) begin
      flush_held <= 1'b0;
    end else if (rx_rst_h) begin
      flush_held <= 1'b1;
    end else if (write_pending == 4'd0 || (burst_continue && beat_last)) begin
      flush_held <= 1'b0;
    end
  end

  // write data with skid
  logic [255:0] skid_data;
  logic [31:0]  skid_strb;
  logic         skid_last;
  logic [255:0] push_data;
  logic [31:0]  push_strb;
  logic         write_take;

  assign push_data = flush ? '0 : head_data;
  assign push_strb = flush ? '0 : head_strb;
  assign write_take = ~wvalid | wready;

  always_ff @(posedge host_clk_i) begin
    if (host_rst) begin
      wvalid <= 1'b0;
      write_skid_valid <= 1'b0;
    end else if (write_take) begin
      wvalid <= write_skid_valid | beat_push;
      write_skid_valid <= 1'b0;
    end else if (beat_push) begin
      write_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge host_clk_i) begin
    if (write_take) begin
      if (write_skid_valid) begin
        wdata <= skid_data;
        wstrb <= skid_strb;
        wlast <= skid_last;
      end else if (beat_push) begin
        wdata <= push_data;
        wstrb <= push_strb;
        wlast <= beat_last;
      end
    end
  end

  // the skids load whenever they are empty, which keeps the slave's ready off their enables
  always_ff @(posedge host_clk_i) begin
    if (!write_skid_valid) begin
      skid_data <= push_data;
      skid_strb <= push_strb;
      skid_last <= beat_last;
    end
  end

  // address with skid
  logic [58:0] address_skid_addr;
  logic [3:0]  address_skid_len;
  logic [5:0]  address_skid_id;
  logic        address_take;
  logic        response_ready;

  assign address_take = ~awvalid | awready;

  always_ff @(posedge host_clk_i) begin
    if (host_rst) begin
      awvalid <= 1'b0;
      address_skid_valid <= 1'b0;
      awid <= '0;
      awaddr <= '0;
      awlen <= '0;
      awsize <= '0;
      awburst <= '0;
      awcache <= '0;
      awprot <= '0;
      response_ready <= 1'b0;
    end else begin
      awsize <= 3'd5;
      awburst <= 2'd1;
      awcache <= 4'b0011;
      awprot <= 3'b010;
      response_ready <= 1'b1;
      if (address_take) begin
        awvalid <= address_skid_valid | burst_start;
        address_skid_valid <= 1'b0;
        if (address_skid_valid) begin
          awaddr <= {address_skid_addr, 5'd0};
          awlen <= {4'd0, address_skid_len};
          awid <= address_skid_id;
        end else if (burst_start) begin
          awaddr <= {head_addr, 5'd0};
          awlen <= {4'd0, head_len};
          awid <= head_id;
        end
      end else if (burst_start) begin
        address_skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge host_clk_i) begin
    if (!address_skid_valid) begin
      address_skid_addr <= head_addr;
      address_skid_len <= head_len;
      address_skid_id <= head_id;
    end
  end

  // open bursts, chained per id from the oldest to the youngest
  logic [OPEN-1:0]  open_valid;
  logic [OPEN-1:0]  open_stale;
  logic [OPEN-1:0]  open_oldest;
  logic [OPEN-1:0]  open_youngest;
  logic [OPEN-1:0]  open_linked;
  logic [5:0]       open_id [OPEN];
  logic [CTX_W-1:0] open_ctx [OPEN];
  logic [5:0]       open_next [OPEN];
  logic [OPEN-1:0]  open_take;
  logic [OPEN-1:0]  open_clear;
  logic [OPEN-1:0]  same_id_youngest;
  logic [OPEN-1:0]  spare_free;
  logic [5:0]       spare_slot;
  logic             spare_valid;
  logic [5:0]       spare_slot_next;
  logic             spare_valid_next;

  // oldest burst of each id
  // the burst answered at the last edge hands the oldest place of its id to its successor through a bypass, so a response in every cycle finds its burst
  logic [OPEN-1:0]  answered;
  logic [5:0]       successor;
  logic             successor_valid;
  logic [OPEN-1:0]  oldest_now;
  logic             response_take;
  logic [OPEN-1:0]  response_match;
  logic [GROUPS-1:0]       response_keep;
  logic [GROUPS*CTX_W-1:0] response_ctx;

  always_comb begin
    successor = '0;
    successor_valid = 1'b0;
    for (int slot = 0; slot < OPEN; slot++) begin
      successor = successor | (open_next[slot] & {6{answered[slot]}});
      successor_valid = successor_valid | (answered[slot] & open_linked[slot]);
    end
    for (int slot = 0; slot < OPEN; slot++) begin
      oldest_now[slot] = open_oldest[slot] | (successor_valid && successor == 6'(slot));
    end
  end

  assign slot_free = spare_valid;

  always_comb begin
    for (int slot = 0; slot < OPEN; slot++) begin
      open_take[slot] = burst_start && spare_slot == 6'(slot);
      same_id_youngest[slot] = open_valid[slot] && open_youngest[slot] && open_id[slot] == head_id;
    end
  end

  // free slots are searched in the table of the previous edge, with and without the slot on offer, so that
  // the issue decision only picks between the two; a slot freed by a response is offered one cycle later
  logic [OPEN-1:0] other_free;
  logic [5:0]      other_slot;
  logic [5:0]      any_slot;

  assign spare_free = ~open_valid;
  assign other_free = spare_free & ~(OPEN'(1) << spare_slot);

  // the lowest free slot is found in groups of eight, so that the search is no ripple through all
  // 64 slots, and is 0 when none is free
  function automatic logic [2:0] first_of_eight(input logic [6:0] vector);
    logic [2:0] quarter;
    logic [2:0] index;
    index[2] = vector[3:0] == '0;
    quarter = index[2] ? vector[6:4] : vector[2:0];
    index[1] = quarter[1:0] == '0;
    index[0] = index[1] ? !quarter[2] : !quarter[0];
    return index;
  endfunction

  function automatic logic [5:0] first_free(input logic [OPEN-1:0] vector);
    logic [GROUPS-1:0] group_any;
    logic [2:0]        group_first [GROUPS];
    logic [2:0]        group;
    for (int part = 0; part < GROUPS; part++) begin
      group_any[part] = |vector[part*GROUP +: GROUP];
      group_first[part] = first_of_eight(vector[part*GROUP +: GROUP-1]);
    end
    group = first_of_eight(group_any[GROUPS-2:0]);
    return group_any == '0 ? 6'd0 : {group, group_first[group]};
  endfunction

  assign other_slot = first_free(other_free);
  assign any_slot = first_free(spare_free);

  always_comb begin
    if (burst_start) begin
      spare_slot_next = other_slot;
      spare_valid_next = other_free != '0;
    end else if (!spare_valid) begin
      spare_slot_next = any_slot;
      spare_valid_next = spare_free != '0;
    end else begin
      spare_slot_next = spare_slot;
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge host_clk_i) begin
    if (host_rst) begin
      open_valid <= '0;
      open_stale <= '0;
      spare_slot <= '0;
      spare_valid <= 1'b1;
    end else begin
      open_valid <= (open_valid & ~open_clear) | open_take;
      spare_slot <= spare_slot_next;
      spare_valid <= spare_valid_next;
      for (int slot = 0; slot < OPEN; slot++) begin
        if (rx_rst_h) begin
          open_stale[slot] <= 1'b1;
        end else if (open_take[slot]) begin
          open_stale[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge host_clk_i) begin
    for (int slot = 0; slot < OPEN; slot++) begin
      open_oldest[slot] <= open_take[slot] ? same_id_youngest == '0 : oldest_now[slot];
      if (open_take[slot]) begin
        open_youngest[slot] <= 1'b1;
        open_linked[slot] <= 1'b0;
        open_id[slot] <= head_id;
        open_ctx[slot] <= head_ctx;
      end else if (burst_start && same_id_youngest[slot]) begin
        open_youngest[slot] <= 1'b0;
        open_linked[slot] <= 1'b1;
        open_next[slot] <= spare_slot;
      end
    end
  end

  // write responses
  // the response port is registered before the id match, because the inputs arrive late in the cycle;
  // bready stays high, so the register takes a response in every cycle. The reset also clears bready
  // directly, since its register falls only at the second edge of a reset.
  assign bready = response_ready && !host_rst;

  logic       response_valid;
  logic [5:0] response_id;
  logic [1:0] response_code;

  always_ff @(posedge host_clk_i) begin
    if (host_rst)
      response_valid <= 1'b0;
    else
      response_valid <= bvalid & bready;
    response_id <= bid;
    response_code <= bresp;
  end

  assign response_take = response_valid;

  always_comb begin
    response_keep = '0;
    response_ctx = '0;
    for (int slot = 0; slot < OPEN; slot++) begin
      response_match[slot] = open_valid[slot] && oldest_now[slot] && open_id[slot] == response_id;
      response_keep[slot / GROUP] |= response_match[slot] & ~open_stale[slot];
      response_ctx[slot / GROUP * CTX_W +: CTX_W] |= open_ctx[slot] & {CTX_W{response_match[slot]}};
    end
    open_clear = response_match & {OPEN{response_take}};
  end

  always_ff @(posedge host_clk_i) begin
    if (host_rst) begin
      answered <= '0;
    end else begin
      answered <= open_clear;
    end
  end

  // bursts issued before the last rx reset and not yet answered
  logic old_pending;

  always_ff @(posedge host_clk_i) begin
    if (host_rst) begin
      old_pending <= 1'b0;
    end else begin
      old_pending <= rx_rst_h || (open_valid & open_stale) != '0;
    end
  end

  rpe_sync u_old_sync (
    .clk (rx_clk_i),
    .d   (old_pending),
    .q   (old_open)
  );

  // checks start at the first reset, since a random start state holds no real transfer
  bit checks_armed = 1'b0;

  always_ff @(posedge host_clk_i) begin
    if (host_rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge host_clk_i) begin
    if (!host_rst && checks_armed) begin
      assert (!(response_take && response_match == '0))
        else $error("write response with no open burst of its id");
      assert ($onehot0(response_match))
        else $error("write response matches more than one open burst");
      assert (!(fifo_rd_valid && write_pending == 4'd0 && !head_first && !rx_rst_h))
        else $error("crossing fifo head is not the first beat of a burst");
    end
  end

  // response crossing to rx
  // a response is written one edge after its handshake as one partial match for each group of open bursts; the
  // rx side joins the groups in the crossing, which is bounded to one rx_clk period, and drops a response
  // whose burst was stale or unknown
  rpe_rsp_fifo #(.WIDTH(CTX_W), .PARTS(GROUPS)) u_rsp_fifo (
    .wclk     (host_clk_i),
    .wrst     (host_rst | rx_rst_h),
    .wr_en    (response_take),
    .wr_err   (response_code != 2'b00),
    .wr_keep  (response_keep),
    .wr_data  (response_ctx),
    .rclk     (rx_clk_i),
    .rrst     (rx_rst | host_rst_r),
    .rd_valid (rsp_valid),
    .rd_err   (rsp_err),
    .rd_data  (rsp_ctx)
  );

endmodule
