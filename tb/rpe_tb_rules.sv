module rpe_tb_rules
  import rpe_tb_pkg::*;
(
  input logic         rx_clk,
  input logic         host_clk,
  input logic         reg_clk,
  input logic         rx_rst_n,
  input logic         host_rst_n,
  input logic         reg_rst_n,
  input logic         s_axis_tready,
  input logic [127:0] xlt_req_data,
  input logic         xlt_req_valid,
  input logic         xlt_req_ready,
  input logic         xlt_rsp_ready,
  input logic [63:0]  cpl_data,
  input logic         cpl_valid,
  input logic         cpl_ready,
  input logic [5:0]   m_axi_awid,
  input logic [63:0]  m_axi_awaddr,
  input logic [7:0]   m_axi_awlen,
  input logic         m_axi_awvalid,
  input logic [31:0]  m_axi_wstrb,
  input logic         m_axi_wlast,
  input logic         m_axi_wvalid,
  input logic         m_axi_bready,
  input logic         csr_req,
  input logic         csr_ack,
  input logic [31:0]  csr_rdata
);

  // clock edges seen while each reset pin is low
  int rx_low = 0;
  int host_low = 0;
  int reg_low = 0;
  bit rx_deep = 0;
  bit request_before = 0;
  bit ack_before = 0;
  bit held = 0;

  always @(posedge rx_clk) begin
    rx_low <= rx_rst_n ? 0 : rx_low + 1;
    rx_deep <= !rx_rst_n && rx_low >= 4;
    if (!rx_rst_n && rx_low >= 7) begin
      if (s_axis_tready) begin
        fail("s_axis_tready high while rx_clk logic is in reset");
      end
      if (xlt_rsp_ready) begin
        fail("xlt_rsp_ready high while rx_clk logic is in reset");
      end
      if (cpl_valid) begin
        fail("cpl_valid high while rx_clk logic is in reset");
      end
    end
  end

  always @(posedge host_clk) begin
    host_low <= host_rst_n ? 0 : host_low + 1;
    if (!host_rst_n && host_low >= 7 && (m_axi_awvalid || m_axi_wvalid || m_axi_bready)) begin
      fail("AXI outputs not low while host_clk logic is in reset");
    end
  end

  always @(posedge reg_clk) begin
    reg_low <= reg_rst_n ? 0 : reg_low + 1;
    if (!reg_rst_n && reg_low >= 7 && csr_ack) begin
      fail("csr_ack high while reg_clk logic is in reset");
    end

    // a request raised while rx_clk logic is in reset waits for the reset to end
    if (csr_req && !request_before && rx_deep) begin
      held = 1;
    end
    if (rx_rst_n) begin
      held = 0;
    end
    if (csr_ack && !ack_before && held) begin
      fail("register request acknowledged while rx_clk logic is in reset");
    end
    request_before <= csr_req;
    ack_before <= csr_ack;
  end

  // handshakes hold their data
  assert property (@(posedge rx_clk) disable iff (!rx_rst_n || !reset_done || scan_active || scan_shifted)
                   xlt_req_valid && !xlt_req_ready |=> xlt_req_valid && $stable(xlt_req_data))
    else fail("translation request changed before it was accepted");

  assert property (@(posedge rx_clk) disable iff (!rx_rst_n || !reset_done || scan_active || scan_shifted)
                   cpl_valid && !cpl_ready |=> cpl_valid && $stable(cpl_data))
    else fail("completion changed before it was accepted");

  // no unknown control outputs once reset has acted, and not from a shift until the next reset
  assert property (@(posedge rx_clk) disable iff (!reset_done || scan_shifted)
                   !$isunknown({s_axis_tready, xlt_req_valid, xlt_rsp_ready, cpl_valid}))
    else fail("unknown rx_clk control output");

  assert property (@(posedge rx_clk) disable iff (!reset_done || scan_shifted)
                   xlt_req_valid |-> !$isunknown(xlt_req_data))
    else fail("unknown translation request data");

  assert property (@(posedge rx_clk) disable iff (!reset_done || scan_shifted)
                   cpl_valid |-> !$isunknown(cpl_data))
    else fail("unknown completion data");

  assert property (@(posedge host_clk) disable iff (!reset_done || scan_shifted)
                   !$isunknown({m_axi_awvalid, m_axi_wvalid, m_axi_bready}))
    else fail("unknown host_clk control output");

  assert property (@(posedge host_clk) disable iff (!reset_done || scan_shifted)
                   m_axi_awvalid |-> !$isunknown({m_axi_awid, m_axi_awaddr, m_axi_awlen}))
    else fail("unknown write address");

  assert property (@(posedge host_clk) disable iff (!reset_done || scan_shifted)
                   m_axi_wvalid |-> !$isunknown({m_axi_wstrb, m_axi_wlast}))
    else fail("unknown write strobes");

  assert property (@(posedge reg_clk) disable iff (!reset_done || scan_shifted)
                   !$isunknown(csr_ack) && (!csr_ack || !$isunknown(csr_rdata)))
    else fail("unknown register port output");

endmodule
