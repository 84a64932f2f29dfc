module rpe #(
  parameter int CONTEXTS = 32,
  parameter int SCAN_CHAINS = 64
) (
  // clocks and resets
  input  logic                   rx_clk,
  input  logic                   host_clk,
  input  logic                   reg_clk,
  input  logic                   scan_clk,
  input  logic                   rx_rst_n,
  input  logic                   host_rst_n,
  input  logic                   reg_rst_n,

  // ingress stream
  input  logic [255:0]           s_axis_tdata,
  input  logic [31:0]            s_axis_tkeep,
  input  logic                   s_axis_tlast,
  input  logic [63:0]            s_axis_tuser,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,

  // translation agent
  output logic [127:0]           xlt_req_data,
  output logic                   xlt_req_valid,
  input  logic                   xlt_req_ready,
  input  logic [127:0]           xlt_rsp_data,
  input  logic                   xlt_rsp_valid,
  output logic                   xlt_rsp_ready,

  // completions
  output logic [63:0]            cpl_data,
  output logic                   cpl_valid,
  input  logic                   cpl_ready,

  // host write master
  output logic [5:0]             m_axi_awid,
  output logic [63:0]            m_axi_awaddr,
  output logic [7:0]             m_axi_awlen,
  output logic [2:0]             m_axi_awsize,
  output logic [1:0]             m_axi_awburst,
  output logic [3:0]             m_axi_awcache,
  output logic [2:0]             m_axi_awprot,
  output logic                   m_axi_awvalid,
  input  logic                   m_axi_awready,
  output logic [255:0]           m_axi_wdata,
  output logic [31:0]            m_axi_wstrb,
  output logic                   m_axi_wlast,
  output logic                   m_axi_wvalid,
  input  logic                   m_axi_wready,
  input  logic [5:0]             m_axi_bid,
  input  logic [1:0]             m_axi_bresp,
  input  logic                   m_axi_bvalid,
  output logic                   m_axi_bready,

  // register port
  input  logic                   csr_req,
  input  logic                   csr_we,
  input  logic [31:0]            csr_addr,
  input  logic [31:0]            csr_wdata,
  output logic                   csr_ack,
  output logic [31:0]            csr_rdata,

  // scan and clock control
  input  logic                   test_mode,
  input  logic                   test_se,
  input  logic [SCAN_CHAINS-1:0] test_si,
  output logic [SCAN_CHAINS-1:0] test_so,
  input  logic                   test_trig_rx,
  input  logic                   test_trig_host
);

endmodule
