module rpe #(
  parameter int CONTEXTS = 16,
  parameter int SCAN_CHAINS = 90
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

  localparam int CTX_W = $clog2(CONTEXTS);

  // clocks
  logic rx_clk_i;
  logic host_clk_i;
  logic reg_clk_i;

  rpe_occ u_occ_rx (
    .pll_clk   (rx_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .test_se   (test_se),
    .trig      (test_trig_rx),
    .clk_out   (rx_clk_i)
  );

  rpe_occ u_occ_host (
    .pll_clk   (host_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .test_se   (test_se),
    .trig      (test_trig_host),
    .clk_out   (host_clk_i)
  );

  rpe_clock_mux u_reg_mux (
    .clk0    (reg_clk),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (reg_clk_i)
  );

  // resets, each in its own domain and in the domains it crosses into
  logic rx_rst;
  logic host_rst;
  logic reg_rst;
  logic rx_rst_h;
  logic host_rst_r;
  logic reg_rst_r;

  rpe_reset_sync u_rx_rst_sync (
    .clk    (rx_clk_i),
    .arst_n (rx_rst_n),
    .rst    (rx_rst)
  );

  rpe_reset_sync u_host_rst_sync (
    .clk    (host_clk_i),
    .arst_n (host_rst_n),
    .rst    (host_rst)
  );

  rpe_reset_sync u_reg_rst_sync (
    .clk    (reg_clk_i),
    .arst_n (reg_rst_n),
    .rst    (reg_rst)
  );

  rpe_reset_sync u_rx_rst_host_sync (
    .clk    (host_clk_i),
    .arst_n (rx_rst_n),
    .rst    (rx_rst_h)
  );

  rpe_reset_sync u_host_rst_rx_sync (
    .clk    (rx_clk_i),
    .arst_n (host_rst_n),
    .rst    (host_rst_r)
  );

  rpe_reset_sync u_reg_rst_rx_sync (
    .clk    (rx_clk_i),
    .arst_n (reg_rst_n),
    .rst    (reg_rst_r)
  );

  // register port
  logic        cmd_valid;
  logic [1:0]  cmd_kind;
  logic [31:0] key_rkey;
  logic [63:0] key_base;
  logic [63:0] key_len;
  logic [23:0] key_pd;
  logic [3:0]  key_rights;
  logic [1:0]  key_way;
  logic        key_valid;
  logic [1:0]  inv_kind;
  logic [51:0] inv_vpn;
  logic [23:0] inv_pd;
  logic        cmd_done;
  logic [7:0]  stat_ctx_busy;
  logic [7:0]  stat_parked;
  logic [7:0]  stat_stray;
  logic        stat_inv_busy;

  rpe_csr #(
    .CONTEXTS    (CONTEXTS),
    .SCAN_CHAINS (SCAN_CHAINS)
  ) u_csr (
    .reg_clk_i     (reg_clk_i),
    .reg_rst       (reg_rst),
    .rx_clk_i      (rx_clk_i),
    .rx_rst        (rx_rst),
    .csr_req       (csr_req),
    .csr_we        (csr_we),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .cmd_valid     (cmd_valid),
    .cmd_kind      (cmd_kind),
    .key_rkey      (key_rkey),
    .key_base      (key_base),
    .key_len       (key_len),
    .key_pd        (key_pd),
    .key_rights    (key_rights),
    .key_way       (key_way),
    .key_valid     (key_valid),
    .inv_kind      (inv_kind),
    .inv_vpn       (inv_vpn),
    .inv_pd        (inv_pd),
    .cmd_done      (cmd_done),
    .stat_ctx_busy (stat_ctx_busy),
    .stat_parked   (stat_parked),
    .stat_stray    (stat_stray),
    .stat_inv_busy (stat_inv_busy)
  );

  // ingress and lookup
  logic                line_in_valid;
  logic [255:0]        line_in_data;
  logic [31:0]         line_in_keep;
  logic                line_in_last;
  logic                line_in_head;
  logic                line_in_replay;
  logic                look_valid;
  logic                look_replay;
  logic [63:0]         look_va;
  logic [31:0]         look_rkey;
  logic [12:0]         look_length;
  logic [23:0]         look_qp;
  logic [23:0]         look_pd;
  logic [7:0]          look_opcode;
  logic [12:0]         look_rest_length;
  logic [11:0]         look_rest_offset;
  logic                key_walk_busy;
  logic                xlate_walk_busy;
  logic                fill_pending;
  logic                key_pending;
  logic                inv_need;
  logic                inv_busy;
  logic                slot_fill;
  logic                slot_key;
  logic                slot_inv;
  logic                replay_valid;
  logic                replay_hold;
  logic [255:0]        replay_head_data;
  logic [55:0]         replay_head_user;
  logic [7:0]          replay_beats;
  logic                replay_grant;
  logic                replay_pull;
  logic                replay_beat_valid;
  logic [255:0]        replay_beat_data;
  logic [31:0]         replay_beat_keep;
  logic                replay_beat_last;
  logic [1:0]          wr_credit;
  logic [5:0]          credit_unused;
  logic                dec_return;
  logic [3:0]          dec_return_blocks;
  logic [4:0]          park_return_blocks;
  logic [1:0]          park_return_records;
  logic                host_hold;
  logic                old_open;

  rpe_ingress u_ingress (
    .clk                 (rx_clk_i),
    .rst                 (rx_rst),
    .host_rst_r          (host_rst_r),
    .old_open            (old_open),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tkeep        (s_axis_tkeep),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tuser        (s_axis_tuser[55:0]),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .line_in_valid       (line_in_valid),
    .line_in_data        (line_in_data),
    .line_in_keep        (line_in_keep),
    .line_in_last        (line_in_last),
    .line_in_head        (line_in_head),
    .line_in_replay      (line_in_replay),
    .look_valid          (look_valid),
    .look_replay         (look_replay),
    .look_va             (look_va),
    .look_rkey           (look_rkey),
    .look_length         (look_length),
    .look_qp             (look_qp),
    .look_pd             (look_pd),
    .look_opcode         (look_opcode),
    .look_rest_length    (look_rest_length),
    .look_rest_offset    (look_rest_offset),
    .walk_busy           (key_walk_busy || xlate_walk_busy),
    .fill_pending        (fill_pending),
    .key_pending         (key_pending),
    .inv_need            (inv_need),
    .inv_busy            (inv_busy),
    .slot_fill           (slot_fill),
    .slot_key            (slot_key),
    .slot_inv            (slot_inv),
    .replay_valid           (replay_valid),
    .replay_hold            (replay_hold),
    .replay_head_data       (replay_head_data),
    .replay_head_user       (replay_head_user),
    .replay_beats           (replay_beats),
    .replay_grant           (replay_grant),
    .replay_pull            (replay_pull),
    .replay_beat_valid      (replay_beat_valid),
    .replay_beat_data       (replay_beat_data),
    .replay_beat_keep       (replay_beat_keep),
    .replay_beat_last       (replay_beat_last),
    .wr_credit           (wr_credit),
    .credit_unused       (credit_unused),
    .dec_return          (dec_return),
    .dec_return_blocks   (dec_return_blocks),
    .park_return_blocks  (park_return_blocks),
    .park_return_records (park_return_records),
    .host_hold           (host_hold)
  );

  logic [3:0]  check_status;
  logic        zero_length;

  rpe_key_check u_key_check (
    .clk          (rx_clk_i),
    .rst          (rx_rst),
    .look_valid   (look_valid),
    .look_rkey    (look_rkey),
    .look_va      (look_va),
    .look_length  (look_length),
    .look_pd      (look_pd),
    .key_write    (slot_key),
    .key_rkey     (key_rkey),
    .key_base     (key_base),
    .key_len      (key_len),
    .key_pd       (key_pd),
    .key_rights   (key_rights),
    .key_way      (key_way),
    .key_valid    (key_valid),
    .zero_length  (zero_length),
    .check_status (check_status),
    .walk_busy    (key_walk_busy)
  );

  logic [51:0] fill_vpn;
  logic [23:0] fill_pd;
  logic [51:0] fill_ppn;
  logic        fill_size;
  logic        inv_start;
  logic        first_hit;
  logic [51:0] first_ppn;
  logic        next_hit;
  logic [51:0] next_ppn;

  rpe_xlate u_xlate (
    .clk        (rx_clk_i),
    .rst        (rx_rst),
    .look_valid (look_valid),
    .look_vpn   (look_va[63:12]),
    .look_pd    (look_pd),
    .fill_valid (slot_fill),
    .fill_vpn   (fill_vpn),
    .fill_pd    (fill_pd),
    .fill_ppn   (fill_ppn),
    .fill_size  (fill_size),
    .inv_start  (inv_start),
    .inv_kind   (inv_kind),
    .inv_vpn    (inv_vpn),
    .inv_pd     (inv_pd),
    .inv_step   (slot_inv),
    .inv_need   (inv_need),
    .inv_busy   (inv_busy),
    .zero_length (zero_length),
    .first_hit  (first_hit),
    .first_ppn  (first_ppn),
    .next_hit   (next_hit),
    .next_ppn   (next_ppn),
    .walk_busy  (xlate_walk_busy)
  );

  // decision
  logic                replay_rest;
  logic [CTX_W-1:0]    replay_ctx;
  logic                kept_valid;
  logic                kept_fail;
  logic [51:0]         kept_vpn;
  logic [51:0]         kept_ppn;
  logic                kept_size;
  logic                free_valid;
  logic [CTX_W-1:0]    free_ctx;
  logic [CONTEXTS-1:0] ctx_aborted;
  logic [23:0]         link_qp;
  logic                alloc_valid;
  logic [CTX_W-1:0]    alloc_ctx;
  logic [23:0]         alloc_qp;
  logic [7:0]          alloc_opcode;
  logic [12:0]         alloc_length;
  logic [3:0]          alloc_status;
  logic                alloc_pass;
  logic                alloc_writes;
  logic                alloc_rest;
  logic                rest_valid;
  logic [CTX_W-1:0]    rest_ctx;
  logic                rest_pass;
  logic [3:0]          rest_status;
  logic                dec_valid;
  logic [1:0]          dec_action;
  logic [CTX_W-1:0]    dec_ctx;
  logic [63:0]         dec_pa;
  logic [51:0]         dec_ppn_next;
  logic [12:0]         dec_split;
  logic [12:0]         dec_skip;
  logic [12:0]         dec_length;
  logic [5:0]          dec_awid;
  logic                park_valid;
  logic [5:0]          park_list;
  logic                park_rest;
  logic                park_waits;
  logic [51:0]         park_vpn;
  logic [23:0]         park_pd;
  logic [23:0]         park_qp;
  logic [7:0]          park_opcode;
  logic [CTX_W-1:0]    park_ctx;
  logic [12:0]         park_split;
  logic [3:0]          park_blocks;
  logic                out_valid;
  logic [1:0]          out_kind;
  logic [51:0]         out_vpn;
  logic [CTX_W-1:0]    out_ctx;
  logic                list_free_valid;
  logic [5:0]          list_free;

  rpe_decide #(.CONTEXTS(CONTEXTS)) u_decide (
    .clk               (rx_clk_i),
    .rst               (rx_rst),
    .host_hold         (host_hold),
    .look_valid        (look_valid),
    .look_replay       (look_replay),
    .look_va           (look_va),
    .look_length       (look_length),
    .look_qp           (look_qp),
    .look_pd           (look_pd),
    .look_opcode       (look_opcode),
    .look_rest_length  (look_rest_length),
    .look_rest_offset  (look_rest_offset),
    .zero_length       (zero_length),
    .check_status      (check_status),
    .first_hit         (first_hit),
    .first_ppn         (first_ppn),
    .next_hit          (next_hit),
    .next_ppn          (next_ppn),
    .replay_rest          (replay_rest),
    .replay_ctx           (replay_ctx),
    .kept_valid        (kept_valid),
    .kept_fail         (kept_fail),
    .kept_vpn          (kept_vpn),
    .kept_ppn          (kept_ppn),
    .kept_size         (kept_size),
    .free_valid        (free_valid),
    .free_ctx          (free_ctx),
    .ctx_aborted       (ctx_aborted),
    .link_qp           (link_qp),
    .alloc_valid       (alloc_valid),
    .alloc_ctx         (alloc_ctx),
    .alloc_qp          (alloc_qp),
    .alloc_opcode      (alloc_opcode),
    .alloc_length      (alloc_length),
    .alloc_status      (alloc_status),
    .alloc_pass        (alloc_pass),
    .alloc_writes      (alloc_writes),
    .alloc_rest        (alloc_rest),
    .rest_valid        (rest_valid),
    .rest_ctx          (rest_ctx),
    .rest_pass         (rest_pass),
    .rest_status       (rest_status),
    .dec_valid         (dec_valid),
    .dec_action        (dec_action),
    .dec_ctx           (dec_ctx),
    .dec_pa            (dec_pa),
    .dec_ppn_next      (dec_ppn_next),
    .dec_split         (dec_split),
    .dec_skip          (dec_skip),
    .dec_length        (dec_length),
    .dec_awid          (dec_awid),
    .park_valid        (park_valid),
    .park_list         (park_list),
    .park_rest         (park_rest),
    .park_waits        (park_waits),
    .park_vpn          (park_vpn),
    .park_pd           (park_pd),
    .park_qp           (park_qp),
    .park_opcode       (park_opcode),
    .park_ctx          (park_ctx),
    .park_split        (park_split),
    .park_blocks       (park_blocks),
    .out_valid         (out_valid),
    .out_kind          (out_kind),
    .out_vpn           (out_vpn),
    .out_ctx           (out_ctx),
    .list_free_valid   (list_free_valid),
    .list_free         (list_free),
    .dec_return        (dec_return),
    .dec_return_blocks (dec_return_blocks)
  );

  // contexts and completions
  logic                burst_valid;
  logic [CTX_W-1:0]    burst_ctx;
  logic                placed_valid;
  logic [CTX_W-1:0]    placed_ctx;
  logic                rsp_valid;
  logic [CTX_W-1:0]    rsp_ctx;
  logic                rsp_err;
  logic                rest_gone_valid;
  logic [CTX_W-1:0]    rest_gone_ctx;
  logic                cpl_push;
  logic [23:0]         cpl_qp;
  logic [7:0]          cpl_opcode;
  logic [3:0]          cpl_status;
  logic [12:0]         cpl_length;
  logic                cpl_room;
  logic                request_mark;
  logic                request_drained;

  rpe_ctx_file #(.CONTEXTS(CONTEXTS)) u_ctx_file (
    .clk             (rx_clk_i),
    .rst             (rx_rst),
    .host_hold       (host_hold),
    .link_qp         (link_qp),
    .alloc_valid     (alloc_valid),
    .alloc_ctx       (alloc_ctx),
    .alloc_qp        (alloc_qp),
    .alloc_opcode    (alloc_opcode),
    .alloc_length    (alloc_length),
    .alloc_status    (alloc_status),
    .alloc_pass      (alloc_pass),
    .alloc_writes    (alloc_writes),
    .alloc_rest      (alloc_rest),
    .rest_valid      (rest_valid),
    .rest_ctx        (rest_ctx),
    .rest_pass       (rest_pass),
    .rest_status     (rest_status),
    .free_valid      (free_valid),
    .free_ctx        (free_ctx),
    .ctx_aborted     (ctx_aborted),
    .burst_valid     (burst_valid),
    .burst_ctx       (burst_ctx),
    .placed_valid    (placed_valid),
    .placed_ctx      (placed_ctx),
    .rsp_valid       (rsp_valid),
    .rsp_ctx         (rsp_ctx),
    .rsp_err         (rsp_err),
    .rest_gone_valid (rest_gone_valid),
    .rest_gone_ctx   (rest_gone_ctx),
    .cpl_push        (cpl_push),
    .cpl_qp          (cpl_qp),
    .cpl_opcode      (cpl_opcode),
    .cpl_status      (cpl_status),
    .cpl_length      (cpl_length),
    .cpl_room        (cpl_room),
    .cmd_valid       (cmd_valid),
    .cmd_kind        (cmd_kind),
    .cmd_done        (cmd_done),
    .key_pending     (key_pending),
    .slot_key        (slot_key),
    .inv_start       (inv_start),
    .inv_busy        (inv_busy),
    .request_mark        (request_mark),
    .request_drained     (request_drained),
    .old_open        (old_open),
    .stat_ctx_busy   (stat_ctx_busy),
    .stat_inv_busy   (stat_inv_busy)
  );

  rpe_cpl u_cpl (
    .clk         (rx_clk_i),
    .rst         (rx_rst),
    .push_valid  (cpl_push),
    .push_qp     (cpl_qp),
    .push_opcode (cpl_opcode),
    .push_status (cpl_status),
    .push_length (cpl_length),
    .push_room   (cpl_room),
    .cpl_data    (cpl_data),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready)
  );

  // placement
  logic                line_out_valid;
  logic [255:0]        line_out_data;
  logic                line_out_last;
  logic                line_out_head;
  logic                line_out_replay;
  logic [1:0]          line_out_action;
  logic [12:0]         line_out_offset;
  logic                fifo_wr_en;
  logic [367:0]        fifo_wr_data;

  rpe_place #(.CONTEXTS(CONTEXTS)) u_place (
    .clk             (rx_clk_i),
    .rst             (rx_rst),
    .test_se         (test_se),
    .line_in_valid   (line_in_valid),
    .line_in_data    (line_in_data),
    .line_in_keep    (line_in_keep),
    .line_in_last    (line_in_last),
    .line_in_head    (line_in_head),
    .line_in_replay  (line_in_replay),
    .dec_valid       (dec_valid),
    .dec_action      (dec_action),
    .dec_ctx         (dec_ctx),
    .dec_pa          (dec_pa),
    .dec_ppn_next    (dec_ppn_next),
    .dec_split       (dec_split),
    .dec_skip        (dec_skip),
    .dec_length      (dec_length),
    .dec_awid        (dec_awid),
    .line_out_valid  (line_out_valid),
    .line_out_data   (line_out_data),
    .line_out_last   (line_out_last),
    .line_out_head   (line_out_head),
    .line_out_replay (line_out_replay),
    .line_out_action (line_out_action),
    .line_out_ctx    (),
    .line_out_offset (line_out_offset),
    .burst_valid     (burst_valid),
    .burst_ctx       (burst_ctx),
    .placed_valid    (placed_valid),
    .placed_ctx      (placed_ctx),
    .ctx_aborted     (ctx_aborted),
    .credit_unused   (credit_unused),
    .fifo_wr_en      (fifo_wr_en),
    .fifo_wr_data    (fifo_wr_data)
  );

  // miss handling
  rpe_miss #(.CONTEXTS(CONTEXTS)) u_miss (
    .clk                 (rx_clk_i),
    .rst                 (rx_rst),
    .reg_rst_r           (reg_rst_r),
    .host_rst_r          (host_rst_r),
    .line_out_valid      (line_out_valid),
    .line_out_data       (line_out_data),
    .line_out_last       (line_out_last),
    .line_out_head       (line_out_head),
    .line_out_replay     (line_out_replay),
    .line_out_action     (line_out_action),
    .line_out_offset     (line_out_offset),
    .park_valid          (park_valid),
    .park_list           (park_list),
    .park_rest           (park_rest),
    .park_waits          (park_waits),
    .park_vpn            (park_vpn),
    .park_pd             (park_pd),
    .park_qp             (park_qp),
    .park_opcode         (park_opcode),
    .park_ctx            (park_ctx),
    .park_split          (park_split),
    .park_blocks         (park_blocks),
    .out_valid           (out_valid),
    .out_kind            (out_kind),
    .out_vpn             (out_vpn),
    .out_ctx             (out_ctx),
    .replay_valid           (replay_valid),
    .replay_hold            (replay_hold),
    .replay_head_data       (replay_head_data),
    .replay_head_user       (replay_head_user),
    .replay_beats           (replay_beats),
    .replay_grant           (replay_grant),
    .replay_pull            (replay_pull),
    .replay_beat_valid      (replay_beat_valid),
    .replay_beat_data       (replay_beat_data),
    .replay_beat_keep       (replay_beat_keep),
    .replay_beat_last       (replay_beat_last),
    .replay_rest            (replay_rest),
    .replay_ctx             (replay_ctx),
    .kept_valid          (kept_valid),
    .kept_fail           (kept_fail),
    .kept_vpn            (kept_vpn),
    .kept_ppn            (kept_ppn),
    .kept_size           (kept_size),
    .free_valid          (free_valid),
    .ctx_aborted         (ctx_aborted),
    .rest_gone_valid     (rest_gone_valid),
    .rest_gone_ctx       (rest_gone_ctx),
    .list_free_valid     (list_free_valid),
    .list_free           (list_free),
    .park_return_blocks  (park_return_blocks),
    .park_return_records (park_return_records),
    .xlt_req_data        (xlt_req_data),
    .xlt_req_valid       (xlt_req_valid),
    .xlt_req_ready       (xlt_req_ready),
    .xlt_rsp_data        (xlt_rsp_data[61:0]),
    .xlt_rsp_valid       (xlt_rsp_valid),
    .xlt_rsp_ready       (xlt_rsp_ready),
    .fill_pending        (fill_pending),
    .slot_fill           (slot_fill),
    .fill_vpn            (fill_vpn),
    .fill_pd             (fill_pd),
    .fill_ppn            (fill_ppn),
    .fill_size           (fill_size),
    .inv_start           (inv_start),
    .inv_kind            (inv_kind),
    .inv_region          (inv_vpn[51:9]),
    .inv_pd              (inv_pd),
    .request_mark            (request_mark),
    .request_drained         (request_drained),
    .stat_parked         (stat_parked),
    .stat_stray          (stat_stray)
  );

  // crossing to the host clock
  logic         fifo_rd_en;
  logic [367:0] fifo_rd_data;
  logic         fifo_rd_valid;

  rpe_cdc_fifo u_cdc_fifo (
    .wclk      (rx_clk_i),
    .wrst      (rx_rst || host_rst_r),
    .wr_en     (fifo_wr_en),
    .wr_data   (fifo_wr_data),
    .wr_credit (wr_credit),
    .rclk      (host_clk_i),
    .rrst      (host_rst || rx_rst_h),
    .rd_en     (fifo_rd_en),
    .rd_data   (fifo_rd_data),
    .rd_valid  (fifo_rd_valid)
  );

  rpe_axi_wr #(.CONTEXTS(CONTEXTS)) u_axi_wr (
    .host_clk_i    (host_clk_i),
    .host_rst      (host_rst),
    .rx_rst_h      (rx_rst_h),
    .rx_clk_i      (rx_clk_i),
    .rx_rst        (rx_rst),
    .host_rst_r    (host_rst_r),
    .fifo_rd_en    (fifo_rd_en),
    .fifo_rd_data  (fifo_rd_data),
    .fifo_rd_valid (fifo_rd_valid),
    .awid          (m_axi_awid),
    .awaddr        (m_axi_awaddr),
    .awlen         (m_axi_awlen),
    .awsize        (m_axi_awsize),
    .awburst       (m_axi_awburst),
    .awcache       (m_axi_awcache),
    .awprot        (m_axi_awprot),
    .awvalid       (m_axi_awvalid),
    .awready       (m_axi_awready),
    .wdata         (m_axi_wdata),
    .wstrb         (m_axi_wstrb),
    .wlast         (m_axi_wlast),
    .wvalid        (m_axi_wvalid),
    .wready        (m_axi_wready),
    .bid           (m_axi_bid),
    .bresp         (m_axi_bresp),
    .bvalid        (m_axi_bvalid),
    .bready        (m_axi_bready),
    .rsp_valid     (rsp_valid),
    .rsp_ctx       (rsp_ctx),
    .rsp_err       (rsp_err),
    .old_open      (old_open)
  );

  // scan outputs stay low until the chains are stitched in the layout
  assign test_so = '0;

endmodule
