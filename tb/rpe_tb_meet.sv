module rpe_tb_meet
  import rpe_tb_pkg::*;
(
  input logic       rx_clk,
  input logic       host_clk,
  input logic       rx_rst_n,
  input logic       host_rst_n,
  input logic       s_axis_tvalid,
  input logic       s_axis_tready,
  input logic [5:0] m_axi_awid,
  input logic       m_axi_awvalid,
  input logic       m_axi_awready,
  input logic [5:0] m_axi_bid,
  input logic       m_axi_bvalid,
  input logic       m_axi_bready
);

  // open bursts per ID, the oldest of them issued before the last rx reset
  int open [64];
  int old [64];
  int old_total = 0;

  initial begin
    for (int id = 0; id < 64; id++) begin
      open[id] = 0;
      old[id] = 0;
    end
  end

  // the slave forgets its bursts at a host reset and in scan modes, and so does this count
  always @(posedge host_clk) begin
    if (!host_rst_n || scan_active || !reset_done) begin
      for (int id = 0; id < 64; id++) begin
        open[id] = 0;
        old[id] = 0;
      end
      old_total = 0;
    end else begin
      if (m_axi_bvalid && m_axi_bready) begin
        if (open[m_axi_bid] > 0) begin
          open[m_axi_bid]--;
        end
        if (old[m_axi_bid] > 0) begin
          old[m_axi_bid]--;
          old_total--;
        end
      end
      if (m_axi_awvalid && m_axi_awready) begin
        open[m_axi_awid]++;
      end
      if (!rx_rst_n) begin
        for (int id = 0; id < 64; id++) begin
          old_total += open[id] - old[id];
          old[id] = open[id];
        end
      end
    end
  end

  // after an rx reset no beat is taken while a burst issued before it is open
  always @(posedge rx_clk) begin
    if (rx_rst_n && s_axis_tvalid && s_axis_tready && old_total != 0) begin
      fail($sformatf("beat taken after the rx reset while %0d bursts issued before it have no response", old_total));
    end
  end

endmodule
