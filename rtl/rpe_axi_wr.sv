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
  output logic             rsp_err
);

  localparam int OPEN = 64;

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

  assign fifo_rd_en = ~write_skid_valid & ~rx_rst_h & (write_pending != 4'd0 || (head_first && !address_skid_valid && slot_free));
  assign burst_start = fifo_rd_en & fifo_rd_valid & (write_pending == 4'd0);
  assign burst_continue = ~write_skid_valid & (write_pending != 4'd0) & (rx_rst_h | fifo_rd_valid);
  assign beat_push = burst_start | burst_continue;
  assign beat_last = burst_start ? head_len == 4'd0 : write_pending == 4'd1;

  // while rx_clk logic is in reset the open burst is finished from here with strobes low
  always_ff @(posedge host_clk_i) begin
    if (host_rst) begin
      write_pending <= '0;
    end else if (burst_start) begin
      write_pending <= head_len;
    end else if (burst_continue) begin
      write_pending <= write_pending - 4'd1;
    end
  end

  // write data with skid
  logic [255:0] skid_data;
  logic [31:0]  skid_strb;
  logic         skid_last;
  logic [255:0] push_data;
  logic [31:0]  push_strb;
  logic         write_take;

  assign push_data = rx_rst_h ? '0 : head_data;
  assign push_strb = rx_rst_h ? '0 : head_strb;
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
    end else if (beat_push) begin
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
      bready <= 1'b0;
    end else begin
      awsize <= 3'd5;
      awburst <= 2'd1;
      awcache <= 4'b0011;
      awprot <= 3'b010;
      bready <= 1'b1;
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
    if (!address_take && burst_start) begin
      address_skid_addr <= head_addr;
      address_skid_len <= head_len;
      address_skid_id <= head_id;
    end
  end

  // open bursts, in issue order around a ring
  logic [OPEN-1:0]  open_valid;
  logic [OPEN-1:0]  open_stale;
  logic [5:0]       open_id [OPEN];
  logic [CTX_W-1:0] open_ctx [OPEN];
  logic [5:0]       tail;
  logic [OPEN-1:0]  tail_onward;
  logic [OPEN-1:0]  open_clear;
  logic [OPEN-1:0]  open_valid_next;
  logic [5:0]       tail_next;

  assign tail_next = tail + 6'(burst_start);
  assign open_valid_next = (open_valid & ~open_clear) | ({{(OPEN-1){1'b0}}, burst_start} << tail);

  always_ff @(posedge host_clk_i) begin
    if (host_rst) begin
      open_valid <= '0;
      open_stale <= '0;
      tail <= '0;
      tail_onward <= '1;
      slot_free <= 1'b1;
    end else begin
      open_valid <= open_valid_next;
      tail <= tail_next;
      slot_free <= ~open_valid_next[tail_next];
      if (burst_start) begin
        tail_onward <= (tail == 6'd63) ? '1 : tail_onward << 1;
      end
      for (int slot = 0; slot < OPEN; slot++) begin
        if (rx_rst_h) begin
          open_stale[slot] <= 1'b1;
        end else if (burst_start && tail == 6'(slot)) begin
          open_stale[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge host_clk_i) begin
    if (burst_start) begin
      open_id[tail] <= head_id;
      open_ctx[tail] <= head_ctx;
    end
  end

  // write responses
  logic             response_valid;
  logic [5:0]       response_id;
  logic             response_err;
  logic [OPEN-1:0]  response_match;
  logic [OPEN-1:0]  match_onward;
  logic [OPEN-1:0]  match_search;
  logic             match_seen;
  logic [OPEN-1:0]  chosen;
  logic             chosen_valid;
  logic             chosen_err;
  logic [CTX_W-1:0] chosen_ctx;
  logic             chosen_stale;

  always_ff @(posedge host_clk_i) begin
    if (host_rst) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= bvalid & bready;
    end
    response_id <= bid;
    response_err <= bresp != 2'b00;
  end

  // the oldest open burst of an id is its first match counting from the tail
  always_comb begin
    for (int slot = 0; slot < OPEN; slot++) begin
      response_match[slot] = response_valid && open_valid[slot] && open_id[slot] == response_id;
    end
    match_onward = response_match & tail_onward;
    match_search = (match_onward != '0) ? match_onward : response_match;
    match_seen = 1'b0;
    for (int slot = 0; slot < OPEN; slot++) begin
      open_clear[slot] = match_search[slot] & ~match_seen;
      match_seen = match_seen | match_search[slot];
    end
  end

  always_ff @(posedge host_clk_i) begin
    if (host_rst) begin
      chosen_valid <= 1'b0;
    end else begin
      chosen_valid <= response_match != '0;
    end
    chosen <= open_clear;
    chosen_err <= response_err;
  end

  always_comb begin
    chosen_ctx = '0;
    chosen_stale = 1'b0;
    for (int slot = 0; slot < OPEN; slot++) begin
      chosen_ctx = chosen_ctx | (open_ctx[slot] & {CTX_W{chosen[slot]}});
      chosen_stale = chosen_stale | (open_stale[slot] & chosen[slot]);
    end
  end

  // checks start at the first reset, since a random start state holds no real transfer
  bit checks_armed = 1'b0;

  always_ff @(posedge host_clk_i) begin
    if (host_rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge host_clk_i) begin
    if (!host_rst && checks_armed) begin
      assert (!(response_valid && response_match == '0))
        else $error("write response with no open burst of its id");
      assert (!(fifo_rd_valid && write_pending == 4'd0 && !head_first && !rx_rst_h))
        else $error("crossing fifo head is not the first beat of a burst");
    end
  end

  // response crossing to rx
  rpe_rsp_fifo #(.WIDTH(CTX_W + 1)) u_rsp_fifo (
    .wclk     (host_clk_i),
    .wrst     (host_rst | rx_rst_h),
    .wr_en    (chosen_valid & ~chosen_stale),
    .wr_data  ({chosen_err, chosen_ctx}),
    .rclk     (rx_clk_i),
    .rrst     (rx_rst | host_rst_r),
    .rd_valid (rsp_valid),
    .rd_data  ({rsp_err, rsp_ctx})
  );

endmodule
