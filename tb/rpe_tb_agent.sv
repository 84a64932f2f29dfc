module rpe_tb_agent
  import rpe_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,
  input  logic [127:0] req_data,
  input  logic         req_valid,
  output logic         req_ready,
  output logic [127:0] rsp_data,
  output logic         rsp_valid,
  input  logic         rsp_ready
);

  // page table of the host, by protection domain and page
  logic [63:0] small_pa [logic [75:0]];
  bit small_fail [logic [75:0]];
  int small_latency [logic [75:0]];
  logic [63:0] large_pa [logic [66:0]];
  bit large_fail [logic [66:0]];
  int large_latency [logic [66:0]];

  // one slot for each request tag
  bit open [8];
  bit stale [8];
  logic [127:0] answer [8];
  longint due [8];
  logic [75:0] asked [8];
  longint request_number [8];
  longint requests = 0;
  int current = -1;
  int stray_count = 0;
  int stray_since_reset = 0;
  logic [31:0] seed = 32'hC0FF_EE11;

  // with KNOB_AGENT_FORGET the agent is reset with rx_rst_n and reg_rst_n together and forgets its open
  // requests, and then counts the new requests that take their tags
  bit forgotten [8];
  int reused = 0;

  // the time of the last request for each page and of its first answer taken
  realtime asked_last [logic [75:0]];
  realtime answered_first [logic [75:0]];

  initial begin
    req_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_data = '0;
    for (int t = 0; t < 8; t++) begin
      open[t] = 0;
      stale[t] = 0;
      forgotten[t] = 0;
    end
  end

  function automatic void map(logic [23:0] pd, logic [63:0] va, logic [63:0] pa, bit is_large, bit failed,
                              int latency);
    if (is_large) begin
      large_pa[{pd, va[63:21]}] = pa;
      large_fail[{pd, va[63:21]}] = failed;
      large_latency[{pd, va[63:21]}] = latency;
    end else begin
      small_pa[{pd, va[63:12]}] = pa;
      small_fail[{pd, va[63:12]}] = failed;
      small_latency[{pd, va[63:12]}] = latency;
    end
  endfunction

  function automatic int outstanding();
    int count = 0;
    for (int t = 0; t < 8; t++) begin
      count += int'(open[t]);
    end
    return count;
  endfunction

  function automatic void take_request();
    logic [51:0] vpn;
    logic [23:0] pd;
    logic [23:0] qp;
    int tag;
    logic [63:0] va;
    logic [127:0] response;
    int latency;
    vpn = req_data[63:12];
    pd = req_data[87:64];
    qp = req_data[111:88];
    tag = int'(req_data[119:112]);
    va = {vpn, 12'd0};
    if (req_data[11:0] != 0 || req_data[127:120] != 0) begin
      fail($sformatf("translation request %h has reserved bits set", req_data));
    end
    if (knob[KNOB_FORBID_QP] != 0 && qp == 24'(knob[KNOB_FORBID_QP] - 1)) begin
      fail($sformatf("queue pair %h asked for page %h although its pages hit", qp, va));
    end
    if (tag > 7) begin
      fail($sformatf("translation request tag %0d", tag));
      return;
    end
    if (open[tag]) begin
      fail($sformatf("translation request tag %0d reused while open", tag));
    end
    if (forgotten[tag]) begin
      forgotten[tag] = 0;
      reused++;
    end
    asked_last[{pd, vpn}] = $realtime;
    if (knob[KNOB_DUP_CHECK] != 0) begin
      for (int t = 0; t < 8; t++) begin
        if (open[t] && !stale[t] && t != tag && asked[t] == {pd, vpn}) begin
          fail($sformatf("page %h of domain %h requested twice", va, pd));
        end
      end
    end

    response = '0;
    response[61:54] = 8'(tag);
    latency = 0;
    if (small_pa.exists({pd, vpn})) begin
      response[51:0] = small_pa[{pd, vpn}][63:12];
      response[53] = small_fail[{pd, vpn}];
      latency = small_latency[{pd, vpn}];
    end else if (large_pa.exists({pd, vpn[51:9]})) begin
      response[51:0] = large_pa[{pd, vpn[51:9]}][63:12];
      response[52] = 1'b1;
      response[53] = large_fail[{pd, vpn[51:9]}];
      latency = large_latency[{pd, vpn[51:9]}];
    end else begin
      response[53] = 1'b1;
    end
    if (latency == 0) begin
      latency = between(seed, knob[KNOB_AGENT_MIN], knob[KNOB_AGENT_MAX]);
    end
    open[tag] = 1;
    stale[tag] = 0;
    answer[tag] = response;
    due[tag] = rx_cycle + longint'(latency);
    asked[tag] = {pd, vpn};
    request_number[tag] = requests;
    request_pending[requests] = {pd, vpn};
    requests++;
  endfunction

  always @(posedge clk) begin
    int choice;
    int ready_count;
    if (req_valid && req_ready) begin
      note_activity();
      take_request();
    end

    // the design's rx_clk logic is stopped or shifting in scan modes, so no handshake is taken there
    if (rsp_valid && rsp_ready && !scan_active && !scan_shifted) begin
      note_activity();
      if (stale[current] && rst_n) begin
        stray_count++;
        stray_since_reset++;
      end
      if (!stale[current] && !answered_first.exists(asked[current])) begin
        answered_first[asked[current]] = $realtime;
      end
      open[current] = 0;
      stale[current] = 0;
      request_pending.delete(request_number[current]);
      current = -1;
      rsp_valid <= 1'b0;
    end

    if (!rst_n && !reg_rst_n && knob[KNOB_AGENT_FORGET] != 0) begin
      reused = 0;
      for (int t = 0; t < 8; t++) begin
        if (open[t]) begin
          open[t] = 0;
          forgotten[t] = 1;
          request_pending.delete(request_number[t]);
        end
      end
      if (current >= 0) begin
        current = -1;
        rsp_valid <= 1'b0;
      end
    end

    // requests open at an rx reset are answered the stray delay after it ends, and the STATUS count
    // starts again from zero with the reset
    if (!rst_n) begin
      stray_since_reset = 0;
      for (int t = 0; t < 8; t++) begin
        if (open[t]) begin
          stale[t] = 1;
          due[t] = rx_cycle + longint'(knob[KNOB_STRAY_DELAY]);
        end
      end
    end

    if (current < 0 && !scan_active && !scan_shifted) begin
      ready_count = 0;
      choice = -1;
      for (int t = 0; t < 8; t++) begin
        if (open[t] && due[t] <= rx_cycle) begin
          ready_count++;
          if (next_random(seed) % ready_count == 0) begin
            choice = t;
          end
        end
      end
      if (choice >= 0) begin
        current = choice;
        rsp_data <= answer[choice];
        rsp_valid <= 1'b1;
      end
    end

    // junk while not valid
    if (current < 0) begin
      rsp_data <= {32'(next_random(seed)), 32'(next_random(seed)), 32'(next_random(seed)), 32'(next_random(seed))};
    end

    req_ready <= percent(seed, knob[KNOB_REQ_READY]) && reset_done && !scan_active && !scan_shifted;
  end

endmodule
