module rpe_rsp_fifo #(
  parameter int WIDTH = 6,
  parameter int PARTS = 1
) (
  input  logic                   wclk,
  input  logic                   wrst,
  input  logic                   wr_en,
  input  logic                   wr_err,
  input  logic [PARTS-1:0]       wr_keep,
  input  logic [PARTS*WIDTH-1:0] wr_data,

  input  logic                   rclk,
  input  logic                   rrst,
  output logic                   rd_valid,
  output logic                   rd_err,
  output logic [WIDTH-1:0]       rd_data
);

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] value;
    value[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // write side
  logic [PARTS*WIDTH-1:0] slots [8];
  logic [PARTS-1:0]       slot_keep [8];
  logic [7:0]             slot_err;
  logic [3:0]             write_ptr;
  logic [3:0]             write_gray;
  logic [3:0]             read_gray;
  logic [3:0]             read_gray_wside;
  logic [3:0]             read_seen;
  logic                   full;

  rpe_sync #(.WIDTH(4)) u_read_sync (
    .clk (wclk),
    .d   (read_gray),
    .q   (read_gray_wside)
  );

  assign read_seen = from_gray(read_gray_wside);
  assign full = (write_ptr - read_seen) == 4'd8;

  always_ff @(posedge wclk) begin
    if (wrst) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (wr_en && !full) begin
      write_ptr <= write_ptr + 4'd1;
      write_gray <= to_gray(write_ptr + 4'd1);
    end
  end

  always_ff @(posedge wclk) begin
    if (wr_en && !full) begin
      slots[write_ptr[2:0]] <= wr_data;
      slot_keep[write_ptr[2:0]] <= wr_keep;
      slot_err[write_ptr[2:0]] <= wr_err;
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
      assert (!(wr_en && full))
        else $error("write response lost on a full response fifo");
    end
  end

  // read side, one entry a cycle; the parts of an entry are joined here and an entry without keep is dropped
  logic [3:0]       read_ptr;
  logic [3:0]       write_gray_rside;
  logic             filled;
  logic [WIDTH-1:0] read_joined;

  rpe_sync #(.WIDTH(4)) u_write_sync (
    .clk (rclk),
    .d   (write_gray),
    .q   (write_gray_rside)
  );

  assign filled = from_gray(write_gray_rside) != read_ptr;

  always_comb begin
    read_joined = '0;
    for (int part = 0; part < PARTS; part++) begin
      read_joined = read_joined | slots[read_ptr[2:0]][part*WIDTH +: WIDTH];
    end
  end

  always_ff @(posedge rclk) begin
    if (rrst) begin
      read_ptr <= '0;
      read_gray <= '0;
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= filled && slot_keep[read_ptr[2:0]] != '0;
      if (filled) begin
        read_ptr <= read_ptr + 4'd1;
        read_gray <= to_gray(read_ptr + 4'd1);
      end
    end
  end

  always_ff @(posedge rclk) begin
    if (filled) begin
      rd_data <= read_joined;
      rd_err <= slot_err[read_ptr[2:0]];
    end
  end

endmodule
