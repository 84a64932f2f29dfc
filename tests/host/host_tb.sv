`timescale 1ps / 1ps

module host_tb;
  import rpe_pkg::*;

  localparam int CONTEXTS = 32;
  localparam int CTX_W = 5;
  localparam int FIFO_DEPTH = 32;

  // clocks and resets
  logic rx_clk = 1'b0;
  logic host_clk = 1'b0;
  logic rx_rst = 1'b1;
  logic host_rst = 1'b1;
  logic [2:0] rx_rst_to_host = '1;
  logic [2:0] host_rst_to_rx = '1;
  logic rx_rst_h;
  logic host_rst_r;

  always #339 rx_clk = ~rx_clk;

  initial begin
    forever begin
      #416 host_clk = 1'b1;
      #417 host_clk = 1'b0;
    end
  end

  always_ff @(posedge host_clk) rx_rst_to_host <= {rx_rst_to_host[1:0], rx_rst};
  always_ff @(posedge rx_clk) host_rst_to_rx <= {host_rst_to_rx[1:0], host_rst};
  assign rx_rst_h = rx_rst_to_host[2];
  assign host_rst_r = host_rst_to_rx[2];

  // units
  logic                line_in_valid = 1'b0;
  logic [255:0]        line_in_data = '0;
  logic [31:0]         line_in_keep = '0;
  logic                line_in_last = 1'b0;
  logic                line_in_head = 1'b0;
  logic                line_in_replay = 1'b0;
  logic                dec_valid = 1'b0;
  logic [1:0]          dec_action = '0;
  logic [CTX_W-1:0]    dec_ctx = '0;
  logic [63:0]         dec_pa = '0;
  logic [51:0]         dec_ppn_next = '0;
  logic [12:0]         dec_split = '0;
  logic [12:0]         dec_skip = '0;
  logic [12:0]         dec_length = '0;
  logic [5:0]          dec_awid = '0;
  logic                line_out_valid;
  logic [255:0]        line_out_data;
  logic                line_out_last;
  logic                line_out_head;
  logic                line_out_replay;
  logic [1:0]          line_out_action;
  logic [CTX_W-1:0]    line_out_ctx;
  logic [12:0]         line_out_offset;
  logic                burst_valid;
  logic [CTX_W-1:0]    burst_ctx;
  logic                placed_valid;
  logic [CTX_W-1:0]    placed_ctx;
  logic [CONTEXTS-1:0] ctx_aborted = '0;
  logic [5:0]          credit_unused;
  logic                fifo_wr_en;
  logic [367:0]        fifo_wr_data;
  logic [1:0]          wr_credit;
  logic                fifo_rd_en;
  logic [367:0]        fifo_rd_data;
  logic                fifo_rd_valid;
  logic [5:0]          awid;
  logic [63:0]         awaddr;
  logic [7:0]          awlen;
  logic [2:0]          awsize;
  logic [1:0]          awburst;
  logic [3:0]          awcache;
  logic [2:0]          awprot;
  logic                awvalid;
  logic                awready = 1'b0;
  logic [255:0]        wdata;
  logic [31:0]         wstrb;
  logic                wlast;
  logic                wvalid;
  logic                wready = 1'b0;
  logic [5:0]          bid = '0;
  logic [1:0]          bresp = '0;
  logic                bvalid = 1'b0;
  logic                bready;
  logic                rsp_valid;
  logic [CTX_W-1:0]    rsp_ctx;
  logic                rsp_err;
  logic                old_open;

  rpe_place #(.CONTEXTS(CONTEXTS)) u_place (
    .clk (rx_clk), .rst (rx_rst), .test_se (1'b0),
    .line_in_valid, .line_in_data, .line_in_keep, .line_in_last, .line_in_head, .line_in_replay,
    .dec_valid, .dec_action, .dec_ctx, .dec_pa, .dec_ppn_next, .dec_split, .dec_skip, .dec_length, .dec_awid,
    .line_out_valid, .line_out_data, .line_out_last, .line_out_head, .line_out_replay,
    .line_out_action, .line_out_ctx, .line_out_offset,
    .burst_valid, .burst_ctx, .placed_valid, .placed_ctx, .ctx_aborted,
    .credit_unused, .fifo_wr_en, .fifo_wr_data
  );

  rpe_cdc_fifo u_cdc_fifo (
    .wclk (rx_clk), .wrst (rx_rst | host_rst_r), .wr_en (fifo_wr_en), .wr_data (fifo_wr_data), .wr_credit,
    .rclk (host_clk), .rrst (host_rst | rx_rst_h), .rd_en (fifo_rd_en), .rd_data (fifo_rd_data), .rd_valid (fifo_rd_valid)
  );

  rpe_axi_wr #(.CONTEXTS(CONTEXTS)) u_axi_wr (
    .host_clk_i (host_clk), .host_rst, .rx_rst_h, .rx_clk_i (rx_clk), .rx_rst, .host_rst_r,
    .fifo_rd_en, .fifo_rd_data, .fifo_rd_valid,
    .awid, .awaddr, .awlen, .awsize, .awburst, .awcache, .awprot, .awvalid, .awready,
    .wdata, .wstrb, .wlast, .wvalid, .wready, .bid, .bresp, .bvalid, .bready,
    .rsp_valid, .rsp_ctx, .rsp_err, .old_open
  );

  // frames
  typedef struct {
    logic [1:0]  action;
    int          ctx;
    logic [63:0] pa;
    logic [51:0] ppn_next;
    int          split;
    int          skip;
    int          length;
    int          awid;
    bit          replay;
    bit          abort;
    bit          probe;
    int          seed;
  } frame_t;

  typedef struct {
    bit           idle;
    logic [255:0] data;
    logic [31:0]  keep;
    bit           last;
    bit           head;
    bit           replay;
    int           credits;
    int           frame;
  } slot_t;

  frame_t   frames[$];
  slot_t    slots[$];
  byte      expected_mem[longint];
  byte      host_mem[longint];
  int       errors = 0;
  int       rx_edge = 0;
  int       credits = FIFO_DEPTH;
  int       bubble_percent = 0;
  int       placed_expected[$];
  int       placed_seen[$];
  int       bursts_per_ctx[CONTEXTS];
  int       errs_expected_per_ctx[CONTEXTS];
  int       rsp_per_ctx[CONTEXTS];
  int       errs_per_ctx[CONTEXTS];
  int       burst_ctx_order[$];
  int       bursts_closed = 0;
  int       aw_presented = 0;
  int       latency_max = 0;
  int       latency_count = 0;
  int       probe_edge[$];
  realtime  answer_time[$];
  realtime  answer_latency_min = 1.0e9;
  realtime  answer_latency_max = 0.0;
  realtime  answer_latency_sum = 0.0;
  int       answer_count = 0;
  bit       answer_hold = 0;

  function automatic byte payload_byte(int seed, int offset);
    return byte'((seed * 131 + offset * 7 + (offset >> 8) * 13) & 8'hff);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors < 20) $display("ERROR %0t: %s", $time, message);
  endfunction

  // build the line slots and the expected image of one frame
  function automatic void add_frame(frame_t f);
    int index;
    int first_beat;
    int beats;
    int part_end;
    slot_t s;
    index = frames.size();
    frames.push_back(f);
    beats = (f.length + 31) / 32;
    first_beat = f.skip / 32;
    s = '{default: 0};
    s.head = 1;
    s.replay = f.replay;
    s.last = beats == first_beat;
    s.credits = 1 + ((!f.replay && (int'(f.pa[11:0]) + f.length > 4096)) ? 1 : 0);
    s.frame = index;
    s.data = {147'd0, 13'(f.length), 32'd0, f.pa};
    slots.push_back(s);
    for (int beat = first_beat; beat < beats; beat++) begin
      s = '{default: 0};
      s.replay = f.replay;
      s.credits = 1;
      s.frame = index;
      s.last = beat == beats - 1;
      for (int lane = 0; lane < 32; lane++) begin
        if (beat * 32 + lane < f.length) begin
          s.keep[lane] = 1'b1;
          s.data[lane*8 +: 8] = payload_byte(f.seed, beat * 32 + lane);
        end
      end
      slots.push_back(s);
    end
    if (beats == first_beat) begin
      s = '{default: 0};
      s.idle = 1;
      slots.push_back(s);
    end
    if (f.action != ACT_PARK_ALL) placed_expected.push_back(f.ctx);
    if (f.abort || !(f.action == ACT_PLACE || f.action == ACT_PARK_REST)) return;
    part_end = (f.split < f.length) ? f.split : f.length;
    for (int offset = f.skip; offset < part_end; offset++) begin
      expected_mem[longint'(f.pa) + offset - f.skip] = payload_byte(f.seed, offset);
    end
    if (f.action == ACT_PLACE && f.split < f.length) begin
      for (int offset = f.split; offset < f.length; offset++) begin
        expected_mem[longint'({f.ppn_next, 12'd0}) + offset - f.split] = payload_byte(f.seed, offset);
      end
    end
  endfunction

  // rx side driver
  typedef struct {
    int     due;
    frame_t frame;
  } pending_t;

  pending_t decisions[$];

  always @(posedge rx_clk) begin
    slot_t s;
    frame_t f;
    rx_edge++;
    if (!rx_rst) credits += int'(wr_credit) + int'(credit_unused);
    dec_valid <= 1'b0;
    if (decisions.size() != 0 && decisions[0].due == rx_edge) begin
      f = decisions.pop_front().frame;
      dec_valid <= 1'b1;
      dec_action <= f.action;
      dec_ctx <= CTX_W'(f.ctx);
      dec_pa <= f.pa;
      dec_ppn_next <= f.ppn_next;
      dec_split <= 13'(f.split);
      dec_skip <= 13'(f.skip);
      dec_length <= 13'(f.length);
      dec_awid <= 6'(f.awid);
    end
    line_in_valid <= 1'b0;
    if (!rx_rst && slots.size() != 0 && $urandom_range(99) >= bubble_percent) begin
      s = slots[0];
      if (s.idle) begin
        void'(slots.pop_front());
      end else if (credits >= s.credits) begin
        void'(slots.pop_front());
        credits -= s.credits;
        line_in_valid <= 1'b1;
        line_in_data <= s.data;
        line_in_keep <= s.keep;
        line_in_last <= s.last;
        line_in_head <= s.head;
        line_in_replay <= s.replay;
        if (s.head) begin
          if ($test$plusargs("trace")) $display("frame %0d: action %0d pa %h length %0d split %0d skip %0d", s.frame, frames[s.frame].action, frames[s.frame].pa, frames[s.frame].length, frames[s.frame].split, frames[s.frame].skip);
          decisions.push_back('{due: rx_edge + 6, frame: frames[s.frame]});
          if (frames[s.frame].probe) probe_edge.push_back(rx_edge);
        end
      end
    end
  end

  // rx side monitors
  int frame_out = -1;
  int offset_expected = 0;
  int monitor_edge = 0;

  always @(posedge rx_clk) begin
    monitor_edge++;
    if (!rx_rst) begin
      if (credits < 0 || credits > FIFO_DEPTH) fail($sformatf("credit count %0d", credits));
      if (fifo_wr_en) begin
        if (fifo_wr_data[288]) begin
          if (!burst_valid) fail("first beat without burst_valid");
          if (probe_edge.size() != 0) begin
            int latency;
            latency = monitor_edge - probe_edge.pop_front();
            latency_count++;
            if (latency > latency_max) latency_max = latency;
            $display("latency: header captured at edge %0d, first fifo write edge %0d later", monitor_edge - latency, latency);
          end
        end
        if (fifo_wr_data[289]) bursts_closed++;
      end
      if (burst_valid) begin
        bursts_per_ctx[burst_ctx]++;
        burst_ctx_order.push_back(int'(burst_ctx));
      end
      if (placed_valid) placed_seen.push_back(int'(placed_ctx));
      if (rsp_valid) begin
        realtime latency;
        if (answer_time.size() == 0) begin
          fail("response on the rx side without a write response");
        end else begin
          latency = ($realtime - 678.0 - answer_time.pop_front()) / 678.0;
          answer_count++;
          answer_latency_sum += latency;
          if (latency < answer_latency_min) answer_latency_min = latency;
          if (latency > answer_latency_max) answer_latency_max = latency;
        end
        rsp_per_ctx[rsp_ctx]++;
        if (rsp_err) errs_per_ctx[rsp_ctx]++;
      end
      if (line_out_valid) begin
        if (line_out_head) begin
          frame_out++;
          if (line_out_action != frames[frame_out].action || int'(line_out_ctx) != frames[frame_out].ctx)
            fail("line_out decision");
          offset_expected = frames[frame_out].skip / 32 * 32;
        end else begin
          if (int'(line_out_offset) != offset_expected) fail($sformatf("line_out_offset %0d, expected %0d", line_out_offset, offset_expected));
          offset_expected += 32;
        end
      end
    end
  end

  // host memory slave
  typedef struct {
    logic [63:0] addr;
    int          beats;
    int          id;
    int          index;
  } burst_t;

  typedef struct {
    int id;
    int err;
    int ready;
    int index;
  } response_t;

  burst_t    address_queue[$];
  response_t responses[$];
  int        beat_in_burst = 0;
  int        aw_index = 0;
  int        host_cycle = 0;
  int        ready_percent = 70;
  int        error_percent = 10;
  bit        awvalid_before = 0;
  bit        w_open = 0;
  bit        w_stalled = 0;
  logic [288:0] w_held;
  int        errs_by_index[int];

  always @(posedge host_clk) begin
    burst_t b;
    host_cycle++;
    if (!host_rst) begin
      if (awvalid && !awvalid_before) begin
        if (bursts_closed <= aw_presented) fail("AW presented before its burst's last beat reached the fifo");
        aw_presented++;
      end
      awvalid_before = awvalid && !awready;
      if (awvalid && awready) begin
        if (awaddr[4:0] != 0) fail("awaddr not 32-byte aligned");
        if (awlen > 15) fail("burst longer than 16 beats");
        if (int'(awaddr[11:0]) + (int'(awlen) + 1) * 32 > 4096) fail("burst crosses 4 KB");
        if (awsize != 3'd5 || awburst != 2'd1 || awcache != 4'b0011 || awprot != 3'b010) fail("AW attributes");
        b.addr = awaddr;
        b.beats = int'(awlen) + 1;
        b.id = int'(awid);
        b.index = aw_index++;
        address_queue.push_back(b);
      end
      if (w_open && !wvalid) fail("wvalid fell inside a burst");
      if (w_stalled && {wdata, wstrb, wlast} != w_held) fail("W changed while stalled");
      w_stalled = wvalid && !wready;
      w_held = {wdata, wstrb, wlast};
      if (wvalid && wready) begin
        b = address_queue[0];
        for (int lane = 0; lane < 32; lane++) begin
          if (wstrb[lane]) host_mem[longint'(b.addr) + beat_in_burst * 32 + lane] = wdata[lane*8 +: 8];
        end
        beat_in_burst++;
        if (wlast != (beat_in_burst == b.beats)) fail("wlast misplaced");
        w_open = !wlast;
        if (beat_in_burst == b.beats) begin
          response_t r;
          void'(address_queue.pop_front());
          beat_in_burst = 0;
          r.id = b.id;
          r.err = ($urandom_range(99) < error_percent) ? 1 : 0;
          r.ready = host_cycle + $urandom_range(40);
          r.index = b.index;
          errs_by_index[b.index] = r.err;
          responses.push_back(r);
        end
      end
      if (bvalid && bready) begin
        answer_time.push_back($realtime);
      end
      if (bvalid) begin
        bvalid <= 1'b0;
      end
      begin
        int pick;
        pick = -1;
        for (int i = 0; i < responses.size() && pick < 0; i++) begin
          bit older;
          older = 0;
          for (int j = 0; j < i; j++) if (responses[j].id == responses[i].id) older = 1;
          if (!older && !answer_hold && responses[i].ready <= host_cycle && $urandom_range(3) == 0) pick = i;
        end
        if (pick >= 0 && bready) begin
          bvalid <= 1'b1;
          bid <= 6'(responses[pick].id);
          bresp <= responses[pick].err ? 2'b10 : 2'b00;
          responses.delete(pick);
        end
      end
    end
    awready <= $urandom_range(99) < ready_percent;
    wready <= address_queue.size() != 0 && $urandom_range(99) < ready_percent;
  end

  // scenarios
  int ctx_next = 0;
  int seed_next = 1;
  longint region_next = 64'h1_0000_0000;

  function automatic frame_t make_frame(logic [1:0] action, int length, int page_offset, bit cross_4k);
    frame_t f;
    f = '{default: 0};
    f.action = action;
    f.ctx = ctx_next;
    ctx_next = (ctx_next + 1) % CONTEXTS;
    f.length = length;
    f.pa = 64'(region_next + page_offset);
    f.ppn_next = 52'((region_next + 64'h10_0000) >> 12);
    region_next += 64'h20_0000;
    if (!cross_4k && page_offset + length > 4096) begin
      f.split = 4096 - page_offset;
    end else begin
      f.split = 8191;
    end
    f.awid = $urandom_range(7);
    f.seed = seed_next++;
    return f;
  endfunction

  task automatic run_until_idle(int limit);
    int start;
    start = rx_edge;
    while (rx_edge - start < limit) begin
      @(posedge rx_clk);
      if (slots.size() == 0 && decisions.size() == 0 && responses.size() == 0 && address_queue.size() == 0
          && credits == FIFO_DEPTH && rx_edge - start > 40) begin
        int total_bursts;
        int total_rsp;
        total_bursts = 0;
        total_rsp = 0;
        for (int c = 0; c < CONTEXTS; c++) begin
          total_bursts += bursts_per_ctx[c];
          total_rsp += rsp_per_ctx[c];
        end
        if (total_bursts == total_rsp) return;
      end
    end
    fail($sformatf("traffic did not drain: %0d slots, %0d decisions, %0d credits, %0d bursts waiting for W, %0d responses waiting",
                   slots.size(), decisions.size(), credits, address_queue.size(), responses.size()));
  endtask

  function automatic void check_all(string name);
    int bad;
    int order_errors;
    bad = 0;
    foreach (expected_mem[address]) begin
      if (!host_mem.exists(address) || host_mem[address] != expected_mem[address]) begin
        if (bad < 4) $display("  %s: byte at %h expected %h, got %s", name, address, expected_mem[address],
                              host_mem.exists(address) ? $sformatf("%h", host_mem[address]) : "nothing");
        bad++;
      end
    end
    foreach (host_mem[address]) begin
      if (!expected_mem.exists(address)) begin
        if (bad < 4) $display("  %s: unexpected byte at %h", name, address);
        bad++;
      end
    end
    if (bad != 0) fail($sformatf("%s: %0d bytes differ in the memory image", name, bad));
    if (placed_seen.size() != placed_expected.size()) fail($sformatf("%s: %0d placed events, expected %0d", name, placed_seen.size(), placed_expected.size()));
    order_errors = 0;
    for (int i = 0; i < placed_seen.size() && i < placed_expected.size(); i++) begin
      if (placed_seen[i] != placed_expected[i]) order_errors++;
    end
    if (order_errors != 0) fail($sformatf("%s: placed contexts out of order", name));
    for (int c = 0; c < CONTEXTS; c++) errs_expected_per_ctx[c] = 0;
    foreach (burst_ctx_order[i]) begin
      if (errs_by_index.exists(i) && errs_by_index[i] != 0) errs_expected_per_ctx[burst_ctx_order[i]]++;
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      if (rsp_per_ctx[c] != bursts_per_ctx[c]) fail($sformatf("%s: context %0d has %0d bursts and %0d responses", name, c, bursts_per_ctx[c], rsp_per_ctx[c]));
      if (errs_per_ctx[c] != errs_expected_per_ctx[c]) fail($sformatf("%s: context %0d has %0d error responses, expected %0d", name, c, errs_per_ctx[c], errs_expected_per_ctx[c]));
    end
    $display("%s: %0d bytes checked, %0d bursts, %0d placed events, errors so far %0d", name, expected_mem.size(), burst_ctx_order.size(), placed_seen.size(), errors);
  endfunction

  initial begin
    frame_t f;
    frame_t rest;
    int frames_random;
    if (!$value$plusargs("frames=%d", frames_random)) frames_random = 300;

    repeat (8) @(posedge host_clk);
    host_rst = 1'b0;
    repeat (4) @(posedge rx_clk);
    rx_rst = 1'b0;
    repeat (10) @(posedge rx_clk);
    if (old_open !== 1'b0) fail("old_open not low after both resets");

    // aligned, then misaligned, each alone for the latency
    f = make_frame(ACT_PLACE, 256, 0, 0);
    f.probe = 1;
    add_frame(f);
    run_until_idle(2000);
    f = make_frame(ACT_PLACE, 100, 7, 0);
    f.probe = 1;
    add_frame(f);
    run_until_idle(2000);
    check_all("aligned and misaligned");

    // page crossing with split, park rest, drop, park all, zero length
    add_frame(make_frame(ACT_PLACE, 1000, 4096 - 200, 0));
    add_frame(make_frame(ACT_PLACE, 700, 4096 - 333, 0));
    add_frame(make_frame(ACT_PLACE, 900, 4096 - 100, 1));
    f = make_frame(ACT_PARK_REST, 1500, 4096 - 517, 0);
    add_frame(f);
    add_frame(make_frame(ACT_DROP, 300, 40, 0));
    add_frame(make_frame(ACT_PARK_ALL, 300, 40, 0));
    add_frame(make_frame(ACT_PLACE, 0, 12, 0));
    add_frame(make_frame(ACT_PLACE, 1, 31, 0));
    run_until_idle(5000);
    check_all("crossing, park and drop");

    // remainder replay of the parked rest into the same context
    rest = f;
    rest.action = ACT_PLACE;
    rest.replay = 1;
    rest.skip = f.split;
    rest.pa = {f.ppn_next, 12'd0};
    rest.split = 8191;
    rest.probe = 1;
    add_frame(rest);
    run_until_idle(5000);
    check_all("remainder replay");

    // aborted context
    f = make_frame(ACT_PLACE, 640, 64, 0);
    f.abort = 1;
    ctx_aborted[f.ctx] = 1'b1;
    add_frame(f);
    run_until_idle(3000);
    ctx_aborted = '0;
    check_all("aborted context");

    // back-to-back 4 KB frames
    add_frame(make_frame(ACT_PLACE, 4096, 0, 0));
    add_frame(make_frame(ACT_PLACE, 4096, 0, 0));
    add_frame(make_frame(ACT_PLACE, 4096, 5, 0));
    add_frame(make_frame(ACT_PLACE, 4096, 2048 + 17, 0));
    add_frame(make_frame(ACT_PLACE, 4096, 96, 1));
    run_until_idle(20000);
    check_all("back-to-back 4 KB");

    // random mix with bubbles and a slow slave
    bubble_percent = 15;
    ready_percent = 50;
    for (int i = 0; i < frames_random; i++) begin
      int kind;
      int length;
      int page_offset;
      logic [1:0] action;
      kind = $urandom_range(99);
      length = ($urandom_range(3) == 0) ? $urandom_range(4096) : $urandom_range(300);
      page_offset = $urandom_range(4095);
      action = (kind < 70) ? ACT_PLACE : (kind < 80) ? ACT_PARK_REST : (kind < 90) ? ACT_DROP : ACT_PARK_ALL;
      f = make_frame(action, length, page_offset, $urandom_range(9) == 0);
      if (action == ACT_PARK_REST && f.split >= f.length) f.action = ACT_PLACE;
      add_frame(f);
      if (f.action == ACT_PARK_REST && $urandom_range(1) == 1) begin
        rest = f;
        rest.action = ACT_PLACE;
        rest.replay = 1;
        rest.skip = f.split;
        rest.pa = {f.ppn_next, 12'd0};
        rest.split = 8191;
        add_frame(rest);
      end
    end
    run_until_idle(400000);
    check_all("random");

    // rx reset with responses held: old_open covers the bursts issued before it, and their responses are dropped
    begin
      int bursts_before;
      int bursts_stale;
      int rsp_before;
      int stale_ctx;
      bit seen_high;
      bubble_percent = 0;
      ready_percent = 100;
      error_percent = 0;
      answer_hold = 1;
      bursts_before = burst_ctx_order.size();
      f = make_frame(ACT_PLACE, 1000, 4096 - 300, 0);
      stale_ctx = f.ctx;
      add_frame(f);
      while (slots.size() != 0 || decisions.size() != 0 || address_queue.size() != 0 || credits != FIFO_DEPTH) @(posedge rx_clk);
      repeat (20) @(posedge rx_clk);
      bursts_stale = burst_ctx_order.size() - bursts_before;
      rsp_before = 0;
      for (int c = 0; c < CONTEXTS; c++) rsp_before += rsp_per_ctx[c];
      if (old_open !== 1'b0) fail("old_open high before the rx reset");
      @(negedge rx_clk);
      rx_rst = 1'b1;
      seen_high = 0;
      repeat (60) begin
        @(posedge rx_clk);
        if (old_open) seen_high = 1;
      end
      @(negedge rx_clk);
      rx_rst = 1'b0;
      if (!seen_high) fail("old_open did not rise during the rx reset");
      repeat (200) begin
        @(posedge rx_clk);
        if (old_open !== 1'b1) fail("old_open fell while responses of old bursts were held");
      end
      answer_hold = 0;
      while (responses.size() != 0) @(posedge rx_clk);
      repeat (12) @(posedge rx_clk);
      if (old_open !== 1'b0) fail("old_open still high after the last old response");
      for (int c = 0; c < CONTEXTS; c++) rsp_before -= rsp_per_ctx[c];
      if (rsp_before != 0) fail($sformatf("%0d responses of bursts issued before the rx reset reached the rx side", -rsp_before));
      bursts_per_ctx[stale_ctx] -= bursts_stale;
      answer_time.delete();
      add_frame(make_frame(ACT_PLACE, 700, 96, 0));
      run_until_idle(5000);
      check_all("rx reset drain");
    end

    $display("write response to rx side: %0d responses, %.2f to %.2f rx_clk cycles from the handshake edge to the edge that raises rsp_valid, mean %.2f",
             answer_count, answer_latency_min, answer_latency_max, answer_latency_sum / answer_count);
    $display("latency: %0d frames measured, worst %0d edges from the I0 capture edge to the fifo write edge", latency_count, latency_max);
    if (latency_max > 11) fail("latency above 11 edges");
    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000000;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
