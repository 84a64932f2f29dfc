module rpe_tb_csr
  import rpe_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        req,
  output logic        we,
  output logic [31:0] addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata
);

  logic [255:0] commands [$];
  int numbers [$];
  int issued = 0;
  bit running = 0;
  logic [31:0] last_read = '0;
  bit last_done = 0;
  logic [31:0] seed = 32'h0C58_0001;

  // the last key or invalidation command: when it was requested and acknowledged, and the frames
  // accepted before its request that had not completed at its acknowledge
  realtime command_requested = 0;
  realtime command_acknowledged = 0;
  bit command_in_host_reset = 0;
  int command_unended [$];
  int command_raised = -1;
  int command_raising = -1;
  realtime ack_time = 0;
  bit ack_in_host_reset = 0;

  initial begin
    req = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
  end

  function automatic int submit(logic [255:0] word);
    commands.push_back(word);
    numbers.push_back(issued);
    issued++;
    return issued - 1;
  endfunction

  function automatic bit idle();
    return commands.size() == 0 && !running;
  endfunction

  // four-phase access, dropped by a reset of the register port
  task automatic access(input bit write, input logic [31:0] address, input logic [31:0] data,
                        output logic [31:0] value, output bit done);
    value = '0;
    done = 0;
    @(posedge clk);
    while (!rst_n || ack) begin
      @(posedge clk);
    end
    req <= 1'b1;
    we <= write;
    addr <= address;
    wdata <= write ? data : 32'(next_random(seed));
    if (command_raising >= 0) begin
      command_requested = $realtime;
      command_raised = command_raising;
      command_raising = -1;
    end
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        req <= 1'b0;
        return;
      end
      if (ack) begin
        value = rdata;
        ack_time = $realtime;
        ack_in_host_reset = host_reset_active;
        note_activity();
        break;
      end
    end

    // slow request release
    repeat (next_random(seed) % 3) begin
      @(posedge clk);
    end
    req <= 1'b0;
    forever begin
      @(posedge clk);
      we <= 1'(next_random(seed));
      addr <= 32'(next_random(seed));
      wdata <= 32'(next_random(seed));
      if (!ack || !rst_n) begin
        break;
      end
    end
    done = 1;
  endtask

  task automatic write_register(input logic [31:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit done;
    access(1'b1, address, data, value, done);
  endtask

  // a key or invalidation command is acknowledged only after the drain rule holds
  task automatic command(input logic [31:0] address, input logic [31:0] data, input int number);
    int bursts [$];
    longint requests [$];
    int earlier [$];
    logic [31:0] value;
    bit done;
    foreach (burst_pending[s]) begin
      bursts.push_back(s);
    end
    foreach (request_pending[r]) begin
      requests.push_back(r);
    end
    foreach (pending_frames[i]) begin
      earlier.push_back(pending_frames[i]);
    end
    command_raising = number;
    access(1'b1, address, data, value, done);
    command_acknowledged = ack_time;
    command_in_host_reset = ack_in_host_reset;
    command_unended.delete();
    foreach (earlier[i]) begin
      if (!may_drop[earlier[i]] && (!completed[earlier[i]] || completion_time[earlier[i]] > ack_time)) begin
        command_unended.push_back(earlier[i]);
      end
    end
    foreach (bursts[i]) begin
      if (burst_pending.exists(bursts[i])) begin
        fail($sformatf("command at %h acknowledged while burst %0d issued before it waits for its response",
                       address, bursts[i]));
      end
    end
    foreach (requests[i]) begin
      if (request_pending.exists(requests[i])) begin
        fail($sformatf("command at %h acknowledged while translation request %0d (domain %h, page %h) is unanswered",
                       address, requests[i], request_pending[requests[i]][75:52],
                       {request_pending[requests[i]][51:0], 12'h000}));
      end
    end
    activate_revokes(number);
  endtask

  task automatic execute(logic [255:0] word, int number);
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] mask;
    bit done;
    logic [15:0] attributes;
    case (field_op(word))
      OP_KEY, OP_KEY_QUEUED: begin
        attributes = 16'(field_a(word));
        write_register(32'h010, field_b(word));
        write_register(32'h014, field_c(word)[31:0]);
        write_register(32'h018, field_c(word)[63:32]);
        write_register(32'h01C, field_d(word)[31:0]);
        write_register(32'h020, field_d(word)[63:32]);
        write_register(32'h024, {attributes[15], 1'b0, attributes[9:8], attributes[3:0], field_e(word)});
        command(32'h028, 32'h1, number);
      end
      OP_INV, OP_INV_QUEUED: begin
        write_register(32'h030, field_c(word)[31:0]);
        write_register(32'h034, field_c(word)[63:32]);
        write_register(32'h038, {8'h00, field_e(word)});
        command(32'h03C, 32'(field_a(word) & 3), number);
      end
      OP_CSR_WRITE: begin
        write_register(field_b(word), field_c(word)[31:0]);
      end
      OP_CSR_READ, OP_READ_QUEUED: begin
        access(1'b0, field_b(word), '0, value, done);
        last_read = value;
        last_done = done;
        expected = field_c(word)[31:0];
        mask = field_d(word)[31:0];
        if (done && field_op(word) == OP_CSR_READ && (value & mask) != (expected & mask)) begin
          fail($sformatf("register %h reads %h, expected %h under mask %h", field_b(word), value, expected, mask));
        end
      end
      default: begin
        fail($sformatf("register driver got operation %0d", field_op(word)));
      end
    endcase
  endtask

  initial begin
    forever begin
      wait (commands.size() != 0);
      running = 1;
      execute(commands[0], numbers[0]);
      void'(commands.pop_front());
      void'(numbers.pop_front());
      running = 0;
    end
  end

endmodule
