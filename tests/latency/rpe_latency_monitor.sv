module rpe_latency_monitor
  import rpe_pkg::*;
#(
  parameter int LIMIT = 12
) (
  input logic         rx_clk,
  input logic         rx_rst_n,
  input logic         host_clk,
  input logic         m_axi_awvalid,
  input logic         m_axi_awready,
  input logic [255:0] s_axis_tdata,
  input logic [31:0]  s_axis_tkeep,
  input logic         s_axis_tlast,
  input logic         s_axis_tvalid,
  input logic         s_axis_tready,
  input logic         look_valid,
  input logic         look_replay,
  input logic         dec_valid,
  input logic [1:0]   dec_action,
  input logic         fifo_wr_en,
  input logic [367:0] fifo_wr_data
);

  localparam int ENTRY_STRB = 256;
  localparam int ENTRY_ADDR = 290;
  localparam int ENTRY_FIRST = 288;
  localparam int MAX_LATENCY = 256;

  typedef enum {
    WAITING,
    MEASURED,
    PORT_WAIT,
    PARKED,
    NO_WRITE
  } frame_class_t;

  typedef struct {
    longint       header_cycle;
    logic [63:0]  va;
    logic [12:0]  length;
    bit           payload_seen;
    bit           payload_next;
    logic [255:0] first_data;
    logic [31:0]  first_strb;
    bit           decided;
    logic [1:0]   action;
    bit           written;
    longint       write_cycle;
    realtime      header_time;
    int           burst;
  } frame_t;

  frame_t frames [$];
  int     undecided [$];
  int     unwritten [$];
  bit     lookups [$];

  longint cycle = 0;
  bit     in_frame = 0;
  int     current = -1;
  int     errors = 0;

  // bursts in crossing fifo order, and the time at which each one's awvalid rose
  int      bursts_written = 0;
  realtime address_valid [$];
  realtime host_edge = 0;
  realtime valid_since = 0;
  bit      address_seen = 0;
  bit      address_taken = 0;

  always @(posedge host_clk) begin
    if (m_axi_awvalid && (!address_seen || address_taken)) begin
      valid_since = host_edge;
    end
    if (m_axi_awvalid && m_axi_awready) begin
      address_valid.push_back(valid_since);
    end
    address_seen = m_axi_awvalid;
    address_taken = m_axi_awvalid && m_axi_awready;
    host_edge = $realtime;
  end

  function automatic void error(string message);
    errors++;
    if (errors <= 20) begin
      $display("LATENCY ERROR at rx cycle %0d: %s", cycle, message);
    end
  endfunction

  // expected first host beat
  // payload bytes that wrap below the lane of va[4:0] belong to the next beat
  function automatic void expect_first(int index, logic [255:0] data, logic [31:0] keep);
    logic [4:0]   shift;
    logic [255:0] rotated;
    logic [31:0]  strobes;
    shift = frames[index].va[4:0];
    rotated = '0;
    strobes = '0;
    for (int lane = 0; lane < 32; lane++) begin
      if (keep[lane] && lane + int'(shift) < 32) begin
        rotated[(lane + shift)*8 +: 8] = data[lane*8 +: 8];
        strobes[lane + shift] = 1'b1;
      end
    end
    frames[index].first_data = rotated;
    frames[index].first_strb = strobes;
  endfunction

  function automatic bit entry_matches(int index, logic [367:0] entry);
    logic [255:0] mask;
    for (int lane = 0; lane < 32; lane++) begin
      mask[lane*8 +: 8] = {8{frames[index].first_strb[lane]}};
    end
    return entry[ENTRY_STRB +: 32] == frames[index].first_strb
        && (entry[255:0] & mask) == frames[index].first_data
        && entry[ENTRY_ADDR +: 7] == frames[index].va[11:5];
  endfunction

  function automatic frame_class_t classify(int index);
    if (!frames[index].decided) begin
      return WAITING;
    end
    if (frames[index].length == 0 || frames[index].action == ACT_DROP) begin
      return NO_WRITE;
    end
    if (frames[index].action == ACT_PARK_ALL) begin
      return PARKED;
    end
    if (!frames[index].payload_next) begin
      return PORT_WAIT;
    end
    return MEASURED;
  endfunction

  always @(posedge rx_clk) begin
    int index;
    cycle++;
    if (!rx_rst_n) begin
      frames.delete();
      undecided.delete();
      unwritten.delete();
      lookups.delete();
      in_frame = 0;
      current = -1;
    end else begin

      // beats at the port
      if (s_axis_tvalid && s_axis_tready) begin
        if (!in_frame) begin
          frame_t frame;
          frame.header_cycle = cycle;
          frame.header_time = $realtime;
          frame.va = s_axis_tdata[63:0];
          frame.length = s_axis_tdata[108:96];
          frame.payload_seen = 0;
          frame.payload_next = 0;
          frame.decided = 0;
          frame.written = 0;
          frames.push_back(frame);
          current = frames.size() - 1;
          undecided.push_back(current);
          in_frame = !s_axis_tlast;
        end else begin
          if (!frames[current].payload_seen) begin
            frames[current].payload_seen = 1;
            frames[current].payload_next = cycle == frames[current].header_cycle + 1;
            expect_first(current, s_axis_tdata, s_axis_tkeep);
            unwritten.push_back(current);
          end
          in_frame = !s_axis_tlast;
        end
      end

      // lookups and decisions keep their order, live headers keep the order of the port
      if (look_valid) begin
        lookups.push_back(look_replay);
      end
      if (dec_valid) begin
        if (lookups.size() == 0) begin
          error("decision without a lookup");
        end else if (!lookups.pop_front()) begin
          if (undecided.size() == 0) begin
            error("live decision without a header at the port");
          end else begin
            index = undecided.pop_front();
            frames[index].decided = 1;
            frames[index].action = dec_action;
          end
        end
      end

      // writes into the crossing fifo
      if (fifo_wr_en) begin
        bursts_written += int'(fifo_wr_data[ENTRY_FIRST]);
        foreach (unwritten[position]) begin
          index = unwritten[position];
          if (entry_matches(index, fifo_wr_data)) begin
            frames[index].written = 1;
            frames[index].write_cycle = cycle;
            frames[index].burst = bursts_written - 1;
            unwritten.delete(position);
            break;
          end
        end
      end
    end
  end

  // latency counts the header's cycle as the first, so a write at the edge after the header is two cycles
  function automatic int latency(int index);
    longint cycles;
    cycles = frames[index].write_cycle - frames[index].header_cycle + 1;
    return cycles > MAX_LATENCY ? MAX_LATENCY : int'(cycles);
  endfunction

  function automatic string spread_line(string title, int spread [int]);
    string line;
    line = title;
    foreach (spread[cycles]) begin
      line = {line, $sformatf(" %0d%s:%0d", cycles, cycles == MAX_LATENCY ? "+" : "", spread[cycles])};
    end
    return line;
  endfunction

  final begin
    int counts [frame_class_t];
    int measured_spread [int];
    int waited_spread [int];
    int parked_spread [int];
    int measured;
    int minimum;
    int maximum;
    int over;

    measured = 0;
    minimum = MAX_LATENCY;
    maximum = 0;
    over = 0;
    counts[WAITING] = 0;
    counts[MEASURED] = 0;
    counts[PORT_WAIT] = 0;
    counts[PARKED] = 0;
    counts[NO_WRITE] = 0;

    foreach (frames[index]) begin
      frame_class_t kind;
      int cycles;
      kind = classify(index);
      counts[kind]++;
      cycles = frames[index].written ? latency(index) : 0;
      if (kind == MEASURED && !frames[index].written) begin
        error($sformatf("frame with header at rx cycle %0d (va %h) was placed but never written",
                        frames[index].header_cycle, frames[index].va));
      end else if (kind == MEASURED) begin
        measured++;
        measured_spread[cycles] = measured_spread.exists(cycles) ? measured_spread[cycles] + 1 : 1;
        minimum = cycles < minimum ? cycles : minimum;
        maximum = cycles > maximum ? cycles : maximum;
        if (cycles > LIMIT) begin
          over++;
          if (over <= 10) begin
            $display("LATENCY over %0d: %0d cycles, header at rx cycle %0d, va %h", LIMIT, cycles,
                     frames[index].header_cycle, frames[index].va);
          end
        end
      end else if (kind == PORT_WAIT && frames[index].written) begin
        waited_spread[cycles] = waited_spread.exists(cycles) ? waited_spread[cycles] + 1 : 1;
      end else if (kind == PARKED && frames[index].written) begin
        parked_spread[cycles] = parked_spread.exists(cycles) ? parked_spread[cycles] + 1 : 1;
      end
    end

    $display("LATENCY frames %0d: measured %0d, waited at the port %0d, parked %0d, no write %0d, undecided %0d",
             frames.size(), counts[MEASURED], counts[PORT_WAIT], counts[PARKED], counts[NO_WRITE],
             counts[WAITING]);
    if (measured > 0) begin
      $display("LATENCY count %0d min %0d max %0d limit %0d", measured, minimum, maximum, LIMIT);
      $display("%s", spread_line("LATENCY distribution", measured_spread));
    end
    if (waited_spread.num() > 0) begin
      $display("%s", spread_line("LATENCY left out, waited at the port:", waited_spread));
    end
    if (parked_spread.num() > 0) begin
      $display("%s", spread_line("LATENCY left out, parked:", parked_spread));
    end

    // port latency of measured frames of one host beat, header handshake to awvalid
    begin
      int      port_count;
      realtime port_worst;
      port_count = 0;
      port_worst = 0;
      foreach (frames[index]) begin
        if (classify(index) == MEASURED && frames[index].written
            && int'(frames[index].va[4:0]) + int'(frames[index].length) <= 32
            && frames[index].burst < address_valid.size()) begin
          realtime port_latency;
          port_latency = address_valid[frames[index].burst] - frames[index].header_time;
          port_count++;
          port_worst = port_latency > port_worst ? port_latency : port_worst;
        end
      end
      if (port_count > 0) begin
        $display("LATENCY port one-beat frames %0d worst %.3f ns to awvalid", port_count, port_worst);
      end
    end

    if (counts[WAITING] != 0) begin
      error($sformatf("%0d headers at the port never reached a decision", counts[WAITING]));
    end

    if (measured == 0) begin
      $display("LATENCY FAIL: no frame measured");
    end else if (over > 0) begin
      $display("LATENCY FAIL: %0d of %0d frames over %0d cycles", over, measured, LIMIT);
    end else if (errors > 0) begin
      $display("LATENCY FAIL: %0d errors", errors);
    end else begin
      $display("LATENCY PASS");
    end
  end

endmodule

bind rpe_tb rpe_latency_monitor u_latency (
  .rx_clk        (rx_clk),
  .rx_rst_n      (rx_rst_n),
  .host_clk      (host_clk),
  .m_axi_awvalid (m_axi_awvalid),
  .m_axi_awready (m_axi_awready),
  .s_axis_tdata  (s_axis_tdata),
  .s_axis_tkeep  (s_axis_tkeep),
  .s_axis_tlast  (s_axis_tlast),
  .s_axis_tvalid (s_axis_tvalid),
  .s_axis_tready (s_axis_tready),
  .look_valid    (dut.look_valid),
  .look_replay   (dut.look_replay),
  .dec_valid     (dut.dec_valid),
  .dec_action    (dut.dec_action),
  .fifo_wr_en    (dut.u_cdc_fifo.wr_en),
  .fifo_wr_data  (dut.u_cdc_fifo.wr_data)
);
