package rpe_pkg;

  // frame attributes
  localparam int QP_W = 24;
  localparam int PD_W = 24;
  localparam int OPC_W = 8;
  localparam int LEN_W = 13;
  localparam int VA_W = 64;
  localparam int PPN_W = 52;
  localparam int HASH_W = 6;

  // stream and host beats
  localparam int BEAT_W = 256;
  localparam int KEEP_W = 32;
  localparam int MAX_BEATS = 128;

  // completion status
  localparam logic [3:0] ST_OK = 4'd0;
  localparam logic [3:0] ST_KEY_MISS = 4'd1;
  localparam logic [3:0] ST_PD_ERR = 4'd2;
  localparam logic [3:0] ST_RIGHTS_ERR = 4'd3;
  localparam logic [3:0] ST_BOUNDS_ERR = 4'd4;
  localparam logic [3:0] ST_XLT_FAIL = 4'd5;
  localparam logic [3:0] ST_HOST_ERR = 4'd6;
  localparam logic [3:0] ST_ABORTED = 4'd7;

  // register port commands passed to the rx_clk side
  localparam logic [1:0] CMD_KEY = 2'd0;
  localparam logic [1:0] CMD_INV = 2'd1;
  localparam logic [1:0] CMD_STATUS = 2'd2;

  // invalidation kinds
  localparam logic [1:0] INV_PAGE = 2'd1;
  localparam logic [1:0] INV_PD = 2'd2;
  localparam logic [1:0] INV_ALL = 2'd3;

  // decision actions at D3
  localparam logic [1:0] ACT_PLACE = 2'd0;
  localparam logic [1:0] ACT_PARK_ALL = 2'd1;
  localparam logic [1:0] ACT_PARK_REST = 2'd2;
  localparam logic [1:0] ACT_DROP = 2'd3;

  function automatic logic [HASH_W-1:0] qp_hash(input logic [QP_W-1:0] qp);
    return qp[5:0] ^ qp[11:6] ^ qp[17:12] ^ qp[23:18];
  endfunction

endpackage
