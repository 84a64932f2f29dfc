module rpe_cdc_fifo (
  input  logic         wclk,
  input  logic         wrst,
  input  logic         wr_en,
  input  logic [367:0] wr_data,
  output logic [1:0]   wr_credit,

  input  logic         rclk,
  input  logic         rrst,
  input  logic         rd_en,
  output logic [367:0] rd_data,
  output logic         rd_valid
);

  localparam int ENTRY_FIRST = 288;
  localparam int ENTRY_LAST = 289;

  function automatic logic [5:0] to_gray(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] from_gray(input logic [5:0] gray);
    logic [5:0] value;
    value[5] = gray[5];
    for (int i = 4; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // write pointer and closed bursts
  logic [5:0] write_ptr;
  logic [5:0] write_gray;
  logic [5:0] burst_count;
  logic [5:0] burst_gray_early;
  logic [5:0] burst_gray;
  logic [5:0] write_ptr_next;

  assign write_ptr_next = write_ptr + 6'(wr_en);

  // the burst count reaches the read side two write cycles after the pointer that covers its last beat, so a burst that reads as closed is always readable whole
  always_ff @(posedge wclk) begin
    if (wrst) begin
      write_ptr <= '0;
      write_gray <= '0;
      burst_count <= '0;
      burst_gray_early <= '0;
      burst_gray <= '0;
    end else begin
      write_ptr <= write_ptr_next;
      write_gray <= to_gray(write_ptr_next);
      if (wr_en && wr_data[ENTRY_LAST]) begin
        burst_count <= burst_count + 6'd1;
      end
      burst_gray_early <= to_gray(burst_count);
      burst_gray <= burst_gray_early;
    end
  end

  // credits from the read pointer
  logic [5:0] read_gray;
  logic [5:0] read_gray_wside;
  logic [5:0] read_seen_next;
  logic [5:0] read_seen;

  rpe_sync #(.WIDTH(6)) u_read_sync (
    .clk (wclk),
    .d   (read_gray),
    .q   (read_gray_wside)
  );

  assign read_seen_next = from_gray(read_gray_wside);

  always_ff @(posedge wclk) begin
    read_seen <= read_seen_next;
    if (wrst) begin
      wr_credit <= '0;
    end else begin
      wr_credit <= 2'(read_seen_next - read_seen);
    end
  end

  // checks start at the first reset, since a random start state holds no real transfer
  bit checks_armed = 1'b0;

  always_ff @(posedge wclk) begin
    if (wrst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge wclk) begin
    if (!wrst && checks_armed) begin
      assert (!(wr_en && (write_ptr - read_seen_next) == 6'd32))
        else $error("write into a full crossing fifo");
    end
  end

  // storage
  logic       read_issue;
  logic [5:0] read_ptr;
  logic [367:0] ram_data;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    rpe_rf_32x46 u_rf (
      .wclk  (wclk),
      .wen   (wr_en),
      .waddr (write_ptr[4:0]),
      .wdata (wr_data[bank*46 +: 46]),
      .wmask ({46{1'b1}}),
      .rclk  (rclk),
      .ren   (read_issue),
      .raddr (read_ptr[4:0]),
      .rdata (ram_data[bank*46 +: 46])
    );
  end

  // read side pointers
  logic [5:0] write_gray_rside;
  logic [5:0] burst_gray_rside;
  logic [5:0] write_seen;
  logic [5:0] burst_seen;

  rpe_sync #(.WIDTH(6)) u_write_sync (
    .clk (rclk),
    .d   (write_gray),
    .q   (write_gray_rside)
  );

  rpe_sync #(.WIDTH(6)) u_burst_sync (
    .clk (rclk),
    .d   (burst_gray),
    .q   (burst_gray_rside)
  );

  assign write_seen = from_gray(write_gray_rside);
  assign burst_seen = from_gray(burst_gray_rside);

  // head, spare and the read in flight
  logic         head_valid;
  logic [367:0] head_data;
  logic         spare_valid;
  logic [367:0] spare_data;
  logic         ram_valid;
  logic         head_pop;
  logic         head_keep;
  logic [1:0]   held_after;
  logic [5:0]   burst_released;
  logic [5:0]   burst_released_next;
  logic         burst_closed;

  assign rd_valid = head_valid & (~head_data[ENTRY_FIRST] | burst_closed);
  assign rd_data = head_data;
  assign head_pop = rd_en & rd_valid;
  assign head_keep = head_valid & ~head_pop;
  assign held_after = 2'(head_valid) + 2'(spare_valid) + 2'(ram_valid) - 2'(head_pop);
  assign read_issue = write_seen != read_ptr && held_after <= 2'd1;
  assign burst_released_next = burst_released + 6'(head_pop & head_data[ENTRY_FIRST]);

  always_ff @(posedge rclk) begin
    if (rrst) begin
      read_ptr <= '0;
      read_gray <= '0;
      ram_valid <= 1'b0;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      burst_released <= '0;
      burst_closed <= 1'b0;
    end else begin
      read_ptr <= read_ptr + 6'(read_issue);
      read_gray <= to_gray(read_ptr + 6'(read_issue));
      ram_valid <= read_issue;
      burst_released <= burst_released_next;
      burst_closed <= burst_seen != burst_released_next;
      if (head_keep) begin
        spare_valid <= spare_valid | ram_valid;
      end else begin
        head_valid <= spare_valid | ram_valid;
        spare_valid <= spare_valid & ram_valid;
      end
    end
  end

  always_ff @(posedge rclk) begin
    if (head_keep) begin
      if (!spare_valid) begin
        spare_data <= ram_data;
      end
    end else begin
      head_data <= spare_valid ? spare_data : ram_data;
      if (spare_valid) begin
        spare_data <= ram_data;
      end
    end
  end

endmodule
