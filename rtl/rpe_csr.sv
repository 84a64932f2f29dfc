module rpe_csr
  import rpe_pkg::*;
#(
  parameter int CONTEXTS = 32,
  parameter int SCAN_CHAINS = 64
) (
  input  logic        reg_clk_i,
  input  logic        reg_rst,
  input  logic        rx_clk_i,
  input  logic        rx_rst,

  // register port
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [31:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // commands on the rx side
  output logic        cmd_valid,
  output logic [1:0]  cmd_kind,
  output logic [31:0] key_rkey,
  output logic [63:0] key_base,
  output logic [63:0] key_len,
  output logic [23:0] key_pd,
  output logic [3:0]  key_rights,
  output logic [1:0]  key_way,
  output logic        key_valid,
  output logic [1:0]  inv_kind,
  output logic [51:0] inv_vpn,
  output logic [23:0] inv_pd,
  input  logic        cmd_done,

  // status on the rx side
  input  logic [7:0]  stat_ctx_busy,
  input  logic [7:0]  stat_parked,
  input  logic [7:0]  stat_stray,
  input  logic        stat_inv_busy
);

  localparam logic [23:0] ID_DESIGN = 24'h52_5045;
  localparam logic [7:0]  ID_REVISION = 8'h03;

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONFIG = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_KEY_RKEY = 10'h004;
  localparam logic [9:0] ADDR_KEY_BASE_LO = 10'h005;
  localparam logic [9:0] ADDR_KEY_BASE_HI = 10'h006;
  localparam logic [9:0] ADDR_KEY_LEN_LO = 10'h007;
  localparam logic [9:0] ADDR_KEY_LEN_HI = 10'h008;
  localparam logic [9:0] ADDR_KEY_ATTR = 10'h009;
  localparam logic [9:0] ADDR_KEY_CMD = 10'h00a;
  localparam logic [9:0] ADDR_INV_VA_LO = 10'h00c;
  localparam logic [9:0] ADDR_INV_VA_HI = 10'h00d;
  localparam logic [9:0] ADDR_INV_PD = 10'h00e;
  localparam logic [9:0] ADDR_INV_CMD = 10'h00f;

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_CROSS,
    PORT_RELEASE,
    PORT_FINISH,
    PORT_ACK
  } port_state_t;

  typedef enum logic [1:0] {
    RX_IDLE,
    RX_DECODE,
    RX_WAIT,
    RX_ACK
  } rx_state_t;

  port_state_t port_state;
  rx_state_t   rx_state;

  logic [9:0]  word;
  logic [31:0] read_value;
  logic        port_ready;
  logic        cross_start;

  logic [31:0] key_rkey_reg;
  logic [63:0] key_base_reg;
  logic [63:0] key_len_reg;
  logic [23:0] key_pd_reg;
  logic [3:0]  key_rights_reg;
  logic [1:0]  key_way_reg;
  logic        key_valid_reg;
  logic [51:0] inv_vpn_reg;
  logic [23:0] inv_pd_reg;
  logic [1:0]  inv_kind_reg;
  logic [31:0] read_data;

  logic        xfer_req;
  logic [1:0]  xfer_kind;
  logic        xfer_ack;
  logic        xfer_busy;
  logic        req_sync;
  logic        fields_held;
  logic [1:0]  kind_held;
  logic        ack_sync;
  logic        busy_sync;
  logic        rx_rst_reg;
  logic [24:0] status_hold;
  logic [7:0]  revision;

  // the revision byte of ID comes from tie cells that metal alone can change
  rpe_revision #(.VALUE(ID_REVISION)) u_revision (
    .value (revision)
  );

  // address decode
  assign word = csr_addr[11:2];

  always_comb begin
    case (word)
      ADDR_ID:          read_value = {ID_DESIGN, revision};
      ADDR_CONFIG:      read_value = {16'h0, 8'(SCAN_CHAINS), 8'(CONTEXTS)};
      ADDR_KEY_RKEY:    read_value = key_rkey_reg;
      ADDR_KEY_BASE_LO: read_value = key_base_reg[31:0];
      ADDR_KEY_BASE_HI: read_value = key_base_reg[63:32];
      ADDR_KEY_LEN_LO:  read_value = key_len_reg[31:0];
      ADDR_KEY_LEN_HI:  read_value = key_len_reg[63:32];
      ADDR_KEY_ATTR:    read_value = {key_valid_reg, 1'b0, key_way_reg, key_rights_reg, key_pd_reg};
      ADDR_INV_VA_LO:   read_value = {inv_vpn_reg[19:0], 12'h0};
      ADDR_INV_VA_HI:   read_value = inv_vpn_reg[51:20];
      ADDR_INV_PD:      read_value = {8'h0, inv_pd_reg};
      default:          read_value = 32'h0;
    endcase
  end

  assign cross_start = csr_we ? (word == ADDR_KEY_CMD) || (word == ADDR_INV_CMD && csr_wdata[1:0] != 2'd0)
                              : (word == ADDR_STATUS);

  // a request waits while the rx side is in reset or still ends an earlier command
  assign port_ready = csr_req && !rx_rst_reg && !ack_sync && !busy_sync;

  // register file
  always_ff @(posedge reg_clk_i) begin
    if (reg_rst) begin
      key_rkey_reg <= '0;
      key_base_reg <= '0;
      key_len_reg <= '0;
      key_pd_reg <= '0;
      key_rights_reg <= '0;
      key_way_reg <= '0;
      key_valid_reg <= 1'b0;
      inv_vpn_reg <= '0;
      inv_pd_reg <= '0;
      inv_kind_reg <= '0;
    end else if (port_state == PORT_IDLE && port_ready && csr_we) begin
      case (word)
        ADDR_KEY_RKEY:    key_rkey_reg <= csr_wdata;
        ADDR_KEY_BASE_LO: key_base_reg[31:0] <= csr_wdata;
        ADDR_KEY_BASE_HI: key_base_reg[63:32] <= csr_wdata;
        ADDR_KEY_LEN_LO:  key_len_reg[31:0] <= csr_wdata;
        ADDR_KEY_LEN_HI:  key_len_reg[63:32] <= csr_wdata;
        ADDR_KEY_ATTR: begin
          key_pd_reg <= csr_wdata[23:0];
          key_rights_reg <= csr_wdata[27:24];
          key_way_reg <= csr_wdata[29:28];
          key_valid_reg <= csr_wdata[31];
        end
        ADDR_INV_VA_LO:   inv_vpn_reg[19:0] <= csr_wdata[31:12];
        ADDR_INV_VA_HI:   inv_vpn_reg[51:20] <= csr_wdata;
        ADDR_INV_PD:      inv_pd_reg <= csr_wdata[23:0];
        ADDR_INV_CMD:     inv_kind_reg <= csr_wdata[1:0];
        default: ;
      endcase
    end
  end

  // port handshake
  // a request that is still high when the reset ends is served as a new one
  always_ff @(posedge reg_clk_i) begin
    if (reg_rst) begin
      port_state <= PORT_IDLE;
      xfer_req <= 1'b0;
      xfer_kind <= CMD_KEY;
      read_data <= '0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (port_ready && cross_start) begin
            xfer_req <= 1'b1;
            if (!csr_we) begin
              xfer_kind <= CMD_STATUS;
            end else if (word == ADDR_KEY_CMD) begin
              xfer_kind <= CMD_KEY;
            end else begin
              xfer_kind <= CMD_INV;
            end
            read_data <= '0;
            port_state <= PORT_CROSS;
          end else if (port_ready) begin
            read_data <= csr_we ? 32'h0 : read_value;
            port_state <= PORT_ACK;
          end
        end
        PORT_CROSS: begin
          if (ack_sync) begin
            xfer_req <= 1'b0;
            if (xfer_kind == CMD_STATUS) begin
              read_data <= {7'h0, status_hold};
            end
            port_state <= PORT_RELEASE;
          end
        end
        PORT_RELEASE: begin
          if (!ack_sync) begin
            port_state <= PORT_FINISH;
          end
        end
        // an rx reset also drops the acknowledge, so look once more before answering
        PORT_FINISH: begin
          if (!rx_rst_reg) begin
            port_state <= PORT_ACK;
          end
        end
        PORT_ACK: begin
          if (!csr_req) begin
            port_state <= PORT_IDLE;
          end
        end
        default: port_state <= PORT_IDLE;
      endcase
    end
  end

  assign csr_ack = port_state == PORT_ACK;
  assign csr_rdata = read_data;

  // rx side state into the reg domain
  rpe_sync u_ack_sync (
    .clk (reg_clk_i),
    .d   (xfer_ack),
    .q   (ack_sync)
  );

  rpe_sync u_busy_sync (
    .clk (reg_clk_i),
    .d   (xfer_busy),
    .q   (busy_sync)
  );

  rpe_sync u_rx_rst_sync (
    .clk (reg_clk_i),
    .d   (rx_rst),
    .q   (rx_rst_reg)
  );

  // request into the rx domain
  rpe_sync u_req_sync (
    .clk (rx_clk_i),
    .d   (xfer_req),
    .q   (req_sync)
  );

  // command capture
  // the fields are taken once, at the first edge that sees the request, and
  // kept until the request falls. An rx reset holds rx_state idle, and a reg
  // reset clears the reg side while req_sync still shows the request, so a
  // capture at every idle edge could take cleared fields.
  always_ff @(posedge rx_clk_i) begin
    if (rx_state == RX_IDLE && req_sync && !fields_held) begin
      key_rkey <= key_rkey_reg;
      key_base <= key_base_reg;
      key_len <= key_len_reg;
      key_pd <= key_pd_reg;
      key_rights <= key_rights_reg;
      key_way <= key_way_reg;
      key_valid <= key_valid_reg;
      inv_kind <= inv_kind_reg;
      inv_vpn <= inv_vpn_reg;
      inv_pd <= inv_pd_reg;
      kind_held <= xfer_kind;
    end
  end

  // no rx reset here, so that a command captured before or during one keeps its values
  always_ff @(posedge rx_clk_i) begin
    fields_held <= req_sync && (fields_held || rx_state == RX_IDLE);
  end

  always_ff @(posedge rx_clk_i) begin
    if (rx_state == RX_DECODE && cmd_kind == CMD_STATUS) begin
      status_hold <= {stat_inv_busy, stat_stray, stat_parked, stat_ctx_busy};
    end
  end

  // command handshake
  always_ff @(posedge rx_clk_i) begin
    if (rx_rst) begin
      rx_state <= RX_IDLE;
      cmd_kind <= CMD_KEY;
      cmd_valid <= 1'b0;
      xfer_ack <= 1'b0;
      xfer_busy <= 1'b0;
    end else begin
      cmd_valid <= 1'b0;
      case (rx_state)
        RX_IDLE: begin
          if (req_sync && fields_held) begin
            cmd_kind <= kind_held;
            xfer_busy <= 1'b1;
            rx_state <= RX_DECODE;
          end
        end
        RX_DECODE: begin
          if (cmd_kind == CMD_STATUS) begin
            xfer_ack <= 1'b1;
            rx_state <= RX_ACK;
          end else begin
            cmd_valid <= 1'b1;
            rx_state <= RX_WAIT;
          end
        end
        RX_WAIT: begin
          if (cmd_done) begin
            xfer_ack <= 1'b1;
            rx_state <= RX_ACK;
          end
        end
        RX_ACK: begin
          if (!req_sync) begin
            xfer_ack <= 1'b0;
            xfer_busy <= 1'b0;
            rx_state <= RX_IDLE;
          end
        end
        default: rx_state <= RX_IDLE;
      endcase
    end
  end

endmodule
