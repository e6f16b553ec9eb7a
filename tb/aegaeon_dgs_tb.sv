`timescale 1ns/1ps

module aegaeon_dgs_tb;

  // CASE STORAGE
  localparam int MAX_QUADS  = 1 << 20;
  localparam int MAX_FRAMES = 512;

  logic [147:0] in_mem     [MAX_QUADS];   // {1'b0, pass, sof, eol, data}
  logic [83:0]  out_mem    [MAX_QUADS];   // {2'b0, sof, eol, data}
  logic [63:0]  frame_mem  [MAX_FRAMES];  // {input quads, output quads}
  logic [39:0]  regs_mem   [MAX_FRAMES * 32];
  logic [127:0] status_mem [MAX_FRAMES];  // {STATUS & 32'h0003_0000, CAUSES, NUMBERS, REGIONS}
  logic [127:0] mask_mem   [MAX_FRAMES];  // status bits that the frame defines

  int frame_count;
  int in_start  [MAX_FRAMES + 1];
  int out_start [MAX_FRAMES + 1];

  // RUN SETTINGS
  string test_name;
  string case_name;
  int    seed;
  int    reference;        // frame of the case replayed by the reset and ring runs
  int    gap_percent;
  int    stall_percent;
  real   pix_period_ns;

  // REGISTER MAP
  localparam logic [7:0]  REG_ID          = 8'h00;
  localparam logic [7:0]  REG_CONTROL     = 8'h01;
  localparam logic [7:0]  REG_FRAME_WIDTH = 8'h02;
  localparam logic [7:0]  REG_GAIN_SHORT  = 8'h04;
  localparam logic [7:0]  REG_CLIP_LEVEL  = 8'h06;
  localparam logic [7:0]  REG_STATUS      = 8'h20;
  localparam logic [7:0]  REG_CAUSES      = 8'h21;
  localparam logic [7:0]  REG_CAUSE_COUNT = 8'h22;
  localparam logic [7:0]  REG_NUMBERS     = 8'h29;
  localparam logic [7:0]  REG_REGIONS     = 8'h2A;
  localparam logic [31:0] ID_VALUE        = 32'h4447_5311;

  localparam int REPLY_EXECUTED = 1;
  localparam int REPLY_PASSED   = 2;
  localparam int REPLY_DROPPED  = 3;

  localparam int PROBE_QUADS      = 4;   // quads of a frame that is cut short on purpose
  localparam int RING_SYNC_CYCLES = 5;   // ring cycles after rst_ring_n rises by which the node must take words
  localparam int PIX_SYNC_CYCLES  = 4;   // clk_pix edges after rst_pix_n rises by which pix_in_ready must be 1
  localparam int PIX_READY_FIRST  = 3;   // two synchronizer stages, then the ready flop
  localparam int RING_FIRST_PACKETS = 3; // packets sent from the first ring cycle after release, one must run
  localparam int STATUS_RING_CYCLES = 20;  // from the end of a frame to its status in the registers
  localparam int POLL_RING_CYCLES   = 10;  // how late a STATUS poll can see it

  // CLOCKS
  logic clk_pix  = 1'b0;
  logic clk_ring = 1'b0;

  initial begin
    pix_period_ns = 1.156;
    void'($value$plusargs("period_ns=%f", pix_period_ns));
    forever #(pix_period_ns / 2.0) clk_pix = ~clk_pix;
  end

  // The ring clock starts at an odd offset so that its edges rarely meet the pixel clock's.
  initial begin
    #3.3;
    forever #5.0 clk_ring = ~clk_ring;
  end

  longint pix_cycle  = 0;
  longint ring_cycle = 0;

  always @(negedge clk_pix) pix_cycle <= pix_cycle + 1;

  // RESETS
  logic rst_pix_n  = 1'b1;
  logic rst_ring_n = 1'b1;
  bit   monitors_on = 1'b0;   // outputs are judged only once a reset has acted
  // A reset clears the port flops through the synchronizer's asynchronous clear, two nonblocking
  // updates after the assertion, so a check in the assertion's own time step (#0 included) can read
  // them still high. The edge monitors skip that time step, and the fall is judged 1 ps (the
  // precision) later from the time at which each output last fell.
  realtime pix_reset_at  = 0.0;
  realtime ring_reset_at = 0.0;
  realtime ready_fell_at      = 0.0;
  realtime hdr_valid_fell_at  = 0.0;
  realtime ring_valid_fell_at = 0.0;

  always @(negedge pix_in_ready) ready_fell_at = $realtime;
  always @(negedge hdr_out_valid) hdr_valid_fell_at = $realtime;
  always @(negedge ring_out_valid) ring_valid_fell_at = $realtime;

  always @(negedge rst_pix_n) begin
    realtime asserted;
    asserted = $realtime;
    #1ps;
    if (monitors_on && (pix_in_ready || ready_fell_at > asserted))
      fail($sformatf("pix_in_ready must fall as rst_pix_n is asserted at %0.3f ns: now %0b, last fell at %0.3f ns",
                     asserted, pix_in_ready, ready_fell_at));
    if (monitors_on && (hdr_out_valid || hdr_valid_fell_at > asserted))
      fail($sformatf("hdr_out_valid must fall as rst_pix_n is asserted at %0.3f ns: now %0b, last fell at %0.3f ns",
                     asserted, hdr_out_valid, hdr_valid_fell_at));
  end

  always @(negedge rst_ring_n) begin
    realtime asserted;
    asserted = $realtime;
    #1ps;
    if (monitors_on && (ring_out_valid || ring_valid_fell_at > asserted))
      fail($sformatf("ring_out_valid must fall as rst_ring_n is asserted at %0.3f ns: now %0b, last fell at %0.3f ns",
                     asserted, ring_out_valid, ring_valid_fell_at));
  end

  // clk_pix edges since rst_pix_n last rose
  int pix_releases            = 0;
  int pix_edges_after_release = 0;
  int pix_releases_counted    = 0;

  always @(posedge rst_pix_n) pix_releases++;

  always @(posedge clk_pix) begin
    if (pix_releases_counted != pix_releases) begin
      pix_releases_counted    = pix_releases;
      pix_edges_after_release = 1;
    end else if (rst_pix_n) begin
      pix_edges_after_release++;
    end
  end


  // DESIGN
  logic         pix_in_valid = 1'b0;
  logic         pix_in_ready;
  logic [143:0] pix_in_data  = '0;
  logic         pix_in_sof   = 1'b0;
  logic         pix_in_eol   = 1'b0;
  logic         pix_in_pass  = 1'b0;
  logic         hdr_out_valid;
  logic         hdr_out_ready = 1'b0;
  logic [79:0]  hdr_out_data;
  logic         hdr_out_sof;
  logic         hdr_out_eol;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_sop   = 1'b0;
  logic [31:0]  ring_in_data  = '0;
  logic         ring_out_valid;
  logic         ring_out_sop;
  logic [31:0]  ring_out_data;
  logic [15:0]  scan_out;
  logic         test_mode = 1'b0;

  // Test mode bypasses the reset synchronizers, so the limits shrink to the first clock edge.
  int pix_ready_limit  = PIX_SYNC_CYCLES;
  int pix_ready_first  = PIX_READY_FIRST;
  int ring_first_limit = RING_FIRST_PACKETS;

  aegaeon_dgs dut (
    .clk_pix        (clk_pix),
    .clk_ring       (clk_ring),
    .rst_pix_n      (rst_pix_n),
    .rst_ring_n     (rst_ring_n),
    .pix_in_valid   (pix_in_valid),
    .pix_in_ready   (pix_in_ready),
    .pix_in_data    (pix_in_data),
    .pix_in_sof     (pix_in_sof),
    .pix_in_eol     (pix_in_eol),
    .pix_in_pass    (pix_in_pass),
    .hdr_out_valid  (hdr_out_valid),
    .hdr_out_ready  (hdr_out_ready),
    .hdr_out_data   (hdr_out_data),
    .hdr_out_sof    (hdr_out_sof),
    .hdr_out_eol    (hdr_out_eol),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // FAILURES
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL: %0s, pixel cycle %0d, ring cycle %0d, %0t ns: %0s",
             test_name, pix_cycle, ring_cycle, $realtime, message);
    if (error_count >= 10) begin
      $display("BENCH FAIL: %0d failures, run stopped", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0s: %0s", test_name, message);
  endfunction

  // RANDOM NUMBERS
  // Own generators keep a run repeatable whatever the simulator does with $urandom.
  int unsigned random_state [4];

  function automatic int unsigned random_next(int stream);
    int unsigned x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(random_next(stream) % (high - low + 1));
  endfunction

  function automatic bit random_percent(int stream, int percent);
    return (random_next(stream) % 100) < percent;
  endfunction

  localparam int RANDOM_SOURCE   = 0;
  localparam int RANDOM_SINK     = 1;
  localparam int RANDOM_RING     = 2;
  localparam int RANDOM_SEQUENCE = 3;

  // PIXEL SOURCE
  int  source_next   = 0;      // next quad of in_mem to offer
  int  source_stop   = 0;      // quads below this index are offered
  int  source_random = 0;      // random quads still to offer
  bit  source_holding = 0;
  logic [147:0] source_word;
  int  source_request = 0;
  int  source_done    = 0;
  int  request_next, request_stop, request_random;

  longint source_last_accept = 0;
  int     source_offered = -1;     // last quad index offered
  int     boundary_gap   = 0;      // most cycles from a pass-two end to the next sof offered
  int     ready_edge_after_release = 0;
  int     releases_seen = 0;
  int     accepted_total     = 0;
  bit     in_pass_two        = 0;
  int     pass_number        = -1;
  longint pass_first  [int];
  longint pass_last   [int];
  int     pass_quads  [int];
  bit     track_latency = 0;
  longint accept_cycles [$];

  function automatic logic [147:0] random_quad();
    logic [147:0] word;
    for (int i = 0; i < 5; i++)
      word[i*32 +: 28] = 28'(random_next(RANDOM_SOURCE));
    word[143:140] = 4'(random_next(RANDOM_SOURCE));
    word[147]     = 1'b0;
    word[146]     = random_percent(RANDOM_SOURCE, 50);
    word[145]     = random_percent(RANDOM_SOURCE, 2);
    word[144]     = random_percent(RANDOM_SOURCE, 3);
    return word;
  endfunction

  always @(negedge clk_pix) begin
    bit           offer;
    logic [147:0] word;

    if (source_done != source_request) begin
      if (request_next >= 0)
        source_next = request_next;
      source_stop    = request_stop;
      source_random  = request_random;
      source_holding = 0;
      source_done    = source_request;
    end

    offer = 0;
    word  = random_quad();
    if (monitors_on && source_random > 0) begin
      if (!source_holding)
        source_word = word;
      word  = source_word;
      offer = 1;
    end else if (monitors_on && source_next < source_stop) begin
      word  = in_mem[source_next];
      offer = 1;
    end
    if (offer && gap_percent > 0 && rst_pix_n && random_percent(RANDOM_SOURCE, gap_percent))
      offer = 0;
    if (offer && source_random == 0 && source_next != source_offered) begin
      source_offered = source_next;
      if (word[145] && source_next > 0 && in_mem[source_next - 1][146] && pix_cycle - source_last_accept > boundary_gap)
        boundary_gap = int'(pix_cycle - source_last_accept);
    end

    // Idle cycles carry random data so that a quad taken without valid shows.
    pix_in_valid = offer;
    pix_in_pass  = word[146];
    pix_in_sof   = word[145];
    pix_in_eol   = word[144];
    pix_in_data  = word[143:0];

    if (monitors_on && !rst_pix_n && $realtime > pix_reset_at && pix_in_ready)
      fail("pix_in_ready is 1 while rst_pix_n is asserted");

    if (offer && pix_in_ready && rst_pix_n) begin
      source_last_accept = pix_cycle;
      if (releases_seen != pix_releases) begin
        releases_seen = pix_releases;
        ready_edge_after_release = pix_edges_after_release;
      end
      accepted_total++;
      if (source_random > 0) begin
        source_random--;
        source_holding = 0;
      end else begin
        if (word[145]) begin
          in_pass_two = word[146];
          pass_number++;
          pass_first[pass_number] = pix_cycle;
          pass_quads[pass_number] = 0;
        end
        if (pass_number >= 0) begin
          pass_last[pass_number] = pix_cycle;
          pass_quads[pass_number]++;
        end
        if (track_latency && in_pass_two)
          accept_cycles.push_back(pix_cycle);
        source_next++;
      end
    end else if (offer && source_random > 0) begin
      source_holding = 1;
    end
  end

  task automatic source_load(int first, int stop);
    request_next   = first;
    request_stop   = stop;
    request_random = 0;
    source_request++;
    while (source_done != source_request) @(negedge clk_pix);
  endtask

  task automatic source_load_random(int count);
    request_next   = -1;
    request_stop   = 0;
    request_random = count;
    source_request++;
    while (source_done != source_request) @(negedge clk_pix);
  endtask

  // limit: most cycles without an accepted quad
  task automatic source_wait(int limit, string what);
    int cycles = 0;
    int last   = accepted_total;
    while (source_next < source_stop || source_random > 0) begin
      @(negedge clk_pix);
      cycles++;
      if (accepted_total != last) begin
        cycles = 0;
        last   = accepted_total;
      end
      if (cycles > limit) begin
        fail($sformatf("%0s: no quad accepted for %0d cycles, %0d quads still to send (pix_in_ready %0b)",
                       what, limit, source_stop - source_next + source_random, pix_in_ready));
        return;
      end
    end
  endtask

  task automatic source_wait_for(int index, int limit, string what);
    int cycles = 0;
    while (source_next < index) begin
      @(negedge clk_pix);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("%0s: quad %0d not accepted within %0d cycles", what, index, limit));
        return;
      end
    end
  endtask

  // PIXEL SINK
  int  sink_next   = 0;
  int  sink_stop   = 0;
  int  sink_request = 0;
  int  sink_done    = 0;
  int  request_sink_next, request_sink_stop;
  bit  request_sink_ignore;
  bit  sink_ignore = 0;       // outputs of random traffic are taken unchecked
  bit  sink_held = 0;
  logic [81:0] sink_held_word;
  int  taken_total = 0;
  int  max_latency = 0;
  longint sink_last_take = 0;
  longint sink_last_take_ring = 0;

  function automatic int frame_of_output(int index);
    for (int f = 0; f < frame_count; f++)
      if (index < out_start[f + 1])
        return f;
    return frame_count;
  endfunction

  function automatic string quad_text(logic [81:0] word);
    return $sformatf("sof %0b eol %0b Gb %05h B %05h R %05h Gr %05h", word[81], word[80],
                     word[79:60], word[59:40], word[39:20], word[19:0]);
  endfunction

  always @(negedge clk_pix) begin
    logic [81:0] seen;
    logic [81:0] expected;
    bit          take;
    int          latency;

    if (sink_done != sink_request) begin
      sink_next   = request_sink_next;
      sink_stop   = request_sink_stop;
      sink_ignore = request_sink_ignore;
      sink_done   = sink_request;
    end

    seen = {hdr_out_sof, hdr_out_eol, hdr_out_data};
    if (monitors_on && !rst_pix_n) begin
      if (hdr_out_valid && $realtime > pix_reset_at)
        fail("hdr_out_valid is 1 while rst_pix_n is asserted");
      sink_held = 0;
    end else if (sink_held) begin
      if (!hdr_out_valid)
        fail($sformatf("hdr_out_valid fell before output quad %0d was taken", sink_next));
      else if (seen != sink_held_word)
        fail($sformatf("output quad %0d changed while held: was %0s, now %0s", sink_next,
                       quad_text(sink_held_word), quad_text(seen)));
    end

    hdr_out_ready = monitors_on && (stall_percent == 0 || !random_percent(RANDOM_SINK, stall_percent));
    take = monitors_on && rst_pix_n && hdr_out_valid && hdr_out_ready;

    if (take && sink_ignore) begin
      taken_total++;
    end else if (take) begin
      if (sink_next >= sink_stop) begin
        fail($sformatf("unexpected output quad %0s (%0d quads expected so far)", quad_text(seen), sink_stop));
      end else begin
        expected = out_mem[sink_next][81:0];
        if (seen != expected)
          fail($sformatf("output quad %0d (frame %0d, quad %0d of it): expected %0s, seen %0s", sink_next,
                         frame_of_output(sink_next), sink_next - out_start[frame_of_output(sink_next)],
                         quad_text(expected), quad_text(seen)));
      end
      sink_next++;
      taken_total++;
      sink_last_take = pix_cycle;
      sink_last_take_ring = ring_cycle;
      if (track_latency) begin
        if (accept_cycles.size() == 0) begin
          fail("output quad without an accepted pass-two quad");
        end else begin
          latency = int'(pix_cycle - accept_cycles.pop_front());
          if (latency > max_latency)
            max_latency = latency;
        end
      end
    end
    sink_held      = monitors_on && rst_pix_n && hdr_out_valid && !take;
    sink_held_word = seen;
  end

  task automatic sink_load(int first, int stop, bit ignore = 0);
    request_sink_next   = first;
    request_sink_stop   = stop;
    request_sink_ignore = ignore;
    sink_request++;
    while (sink_done != sink_request) @(negedge clk_pix);
  endtask

  // limit: most cycles without an output quad
  task automatic sink_wait(int limit, string what);
    int cycles = 0;
    int last   = sink_next;
    while (sink_next < sink_stop) begin
      @(negedge clk_pix);
      cycles++;
      if (sink_next != last) begin
        cycles = 0;
        last   = sink_next;
      end
      if (cycles > limit) begin
        fail($sformatf("%0s: %0d output quads missing, none for %0d cycles", what, sink_stop - sink_next, limit));
        return;
      end
    end
  endtask

  // REGISTERS AS SOFTWARE SEES THEM
  logic [31:0] model_reg [256];
  bit          model_committed;
  int          ring_resets  = 0;

  function automatic bit is_staging(logic [7:0] address);
    return (address >= 8'h02 && address <= 8'h08) || (address >= 8'h10 && address <= 8'h1F);
  endfunction

  function automatic logic [31:0] staging_mask(logic [7:0] address);
    case (address)
      8'h02:                return 32'h1FFF;
      8'h03, 8'h06, 8'h07:  return 32'h0FFF;
      default:              return is_staging(address) ? 32'hFFFF : 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(logic [7:0] address);
    case (address)
      8'h00:   return ID_VALUE;
      8'h02:   return 32'd4096;
      8'h03:   return 32'd3072;
      8'h04:   return 32'd16384;
      8'h05:   return 32'd256;
      8'h06:   return 32'd4000;
      8'h07:   return 32'd64;
      8'h08:   return 32'h0810;
      default: return (address >= 8'h10 && address <= 8'h1F) ? 32'd256 : 32'd0;
    endcase
  endfunction

  // bits of a read that change with the design's own state
  function automatic logic [31:0] live_bits(logic [7:0] address);
    if (address == REG_CONTROL)                        return 32'h1;
    if (address == REG_STATUS)                         return 32'h0003_FFFF;
    if (address == REG_CAUSES)                         return 32'h7F;
    if (address >= 8'h22 && address <= 8'h28)          return 32'hFFFF;
    if (address == REG_NUMBERS)                        return 32'h00FF_0FFF;
    if (address == REG_REGIONS)                        return 32'h000F_FFFF;
    return 32'h0;
  endfunction

  function automatic logic [31:0] model_read(logic [7:0] address);
    if (address == REG_CONTROL)
      return {30'b0, model_committed, 1'b0};
    if (address == REG_ID || is_staging(address))
      return model_reg[address];
    return 32'h0;
  endfunction

  function automatic void model_write(logic [7:0] address, logic [31:0] data);
    if (is_staging(address))
      model_reg[address] = data & staging_mask(address);
    else if (address == REG_CONTROL && data[0])
      model_committed = 1;
  endfunction

  function automatic void model_reset();
    for (int a = 0; a < 256; a++)
      model_reg[a] = reset_value(8'(a));
    model_committed = 0;
  endfunction

  // RING MASTER, NODE REFERENCE AND DOWNSTREAM NODE
  // Every word leaves ring_out one cycle after it was driven, so each output word is
  // compared with the word driven in the cycle before, transformed as the node must.
  logic [33:0] ring_queue        [$];   // {valid, sop, data}
  int          ring_queue_packet [$];
  int          ring_packets = 0;
  int          ring_executed = 0;

  bit          sent_valid = 0;
  bit          sent_sop   = 0;
  logic [31:0] sent_data  = '0;
  int          sent_packet = 0;
  longint      sent_cycle  = 0;

  bit          node_live    = 0;       // the node is known to be out of reset
  bit          node_synced  = 0;       // the node has taken a sop word since its reset
  bit          node_pending = 0;       // the previous word was this node's header
  bit          node_write   = 0;
  logic [7:0]  node_address = '0;
  int          ring_quiet = 0;         // ring cycles since the reset was released

  bit          down_header = 0;
  longint      down_header_cycle = 0;
  int          down_packets = 0;

  int          reply_state [int];
  logic [31:0] reply_data  [int];
  int          watch_packet = 0;
  longint      watch_cycle  = -1;

  function automatic void reply(int packet, int state, logic [31:0] data);
    if (packet != 0) begin
      reply_state[packet] = state;
      reply_data[packet]  = data;
    end
  endfunction

  always @(negedge clk_ring) begin
    bit          out_valid;
    bit          out_sop;
    logic [31:0] out_data;
    bit          expect_valid;
    logic [31:0] expect_data;
    logic [31:0] ignore;
    bit          judged;
    bit          executed;
    bit          own_header;
    logic [33:0] word;
    int          packet;

    ring_cycle = ring_cycle + 1;
    out_valid  = ring_out_valid;
    out_sop    = ring_out_sop;
    out_data   = ring_out_data;

    if (!monitors_on) begin
      // nothing is judged before the first reset
    end else if (!rst_ring_n) begin
      if (out_valid && $realtime > ring_reset_at)
        fail("ring_out_valid is 1 while rst_ring_n is asserted");
      if (node_live || ring_quiet > 0)
        ring_resets++;
      model_reset();
      node_live    = 0;
      node_synced  = 0;
      node_pending = 0;
      ring_quiet   = 0;
      down_header  = 0;
      if (sent_valid && !sent_sop)
        reply(sent_packet, REPLY_DROPPED, '0);
    end else begin
      if (ring_quiet < 1000)
        ring_quiet++;
      judged = node_live || out_valid || ring_quiet > RING_SYNC_CYCLES;
      if (!judged) begin
        // still inside the node's reset synchronizer, so the word was dropped
        node_pending = 0;
        if (sent_valid && !sent_sop)
          reply(sent_packet, REPLY_DROPPED, '0);
      end else begin
        node_live    = 1;
        expect_valid = sent_valid && (node_synced || sent_sop);
        expect_data  = sent_data;
        ignore       = '0;
        executed     = 0;
        own_header   = 0;
        if (expect_valid) begin
          node_synced = 1;
          if (sent_sop) begin
            if (!sent_data[30]) begin
              if (sent_data[29:22] != 8'd0) begin
                expect_data[29:22] = sent_data[29:22] - 8'd1;
              end else begin
                expect_data[30] = 1'b1;
                own_header      = 1;
                node_write      = sent_data[31];
                node_address    = sent_data[7:0];
              end
            end
          end else if (node_pending) begin
            executed = 1;
            ring_executed++;
            if (node_write) begin
              model_write(node_address, sent_data);
            end else begin
              expect_data = model_read(node_address);
              ignore      = live_bits(node_address);
            end
          end
        end
        node_pending = own_header;

        if (out_valid != expect_valid) begin
          if (expect_valid)
            fail($sformatf("ring word %08h (sop %0b) driven at ring cycle %0d did not leave ring_out a cycle later",
                           sent_data, sent_sop, sent_cycle));
          else if (sent_valid)
            fail($sformatf("ring word %08h (sop 0) after a ring reset and before any sop must be dropped, left as %08h",
                           sent_data, out_data));
          else
            fail($sformatf("ring_out_valid 1 (data %08h) a cycle after a bubble", out_data));
        end else if (out_valid && (out_sop != sent_sop || ((out_data ^ expect_data) & ~ignore) != 0)) begin
          fail($sformatf("ring word %08h (sop %0b) left as %08h (sop %0b), expected %08h%0s", sent_data, sent_sop,
                         out_data, out_sop, expect_data,
                         executed && !node_write ? $sformatf(" for a read of register %02h", node_address) : ""));
        end

        if (sent_valid && !sent_sop)
          reply(sent_packet, executed ? REPLY_EXECUTED : (expect_valid ? REPLY_PASSED : REPLY_DROPPED), out_data);

        // downstream node: decodes a header followed at once by a data word
        if (out_valid && out_sop) begin
          down_header       = 1;
          down_header_cycle = sent_cycle;
        end else if (out_valid) begin
          if (down_header) begin
            down_packets++;
            if (sent_cycle != down_header_cycle + 1)
              fail("downstream node would pair a header with a data word that did not follow it");
          end
          down_header = 0;
        end else begin
          down_header = 0;
        end
      end
    end

    // next word
    if (ring_queue.size() > 0) begin
      word   = ring_queue.pop_front();
      packet = ring_queue_packet.pop_front();
    end else begin
      word   = {1'b0, random_percent(RANDOM_RING, 50), random_next(RANDOM_RING)};
      packet = 0;
    end
    ring_in_valid = word[33];
    ring_in_sop   = word[32];
    ring_in_data  = word[31:0];
    sent_valid    = word[33];
    sent_sop      = word[32];
    sent_data     = word[31:0];
    sent_packet   = packet;
    sent_cycle    = ring_cycle;
    if (packet != 0 && packet == watch_packet && !word[32])
      watch_cycle = ring_cycle;
  end

  function automatic logic [31:0] header(bit write, logic [7:0] address, logic [7:0] hop = 8'd0, bit done = 0,
                                         logic [13:0] reserved = 14'd0);
    return {write, done, hop, reserved, address};
  endfunction

  function automatic int ring_send(logic [31:0] head, logic [31:0] data);
    ring_packets++;
    ring_queue.push_back({2'b11, head});
    ring_queue_packet.push_back(ring_packets);
    ring_queue.push_back({2'b10, data});
    ring_queue_packet.push_back(ring_packets);
    return ring_packets;
  endfunction

  function automatic void ring_word(bit valid, bit sop, logic [31:0] data);
    ring_queue.push_back({valid, sop, data});
    ring_queue_packet.push_back(0);
  endfunction

  task automatic ring_wait(int packet, output int state, output logic [31:0] data);
    int cycles = 0;
    while (!reply_state.exists(packet)) begin
      @(negedge clk_ring);
      cycles++;
      if (cycles > 5000) begin
        fail($sformatf("ring packet %0d never left the ring", packet));
        state = 0;
        data  = '0;
        return;
      end
    end
    state = reply_state[packet];
    data  = reply_data[packet];
    reply_state.delete(packet);
    reply_data.delete(packet);
  endtask

  task automatic ring_idle();
    while (ring_queue.size() > 0) @(negedge clk_ring);
    repeat (2) @(negedge clk_ring);
  endtask

  // Register accesses go through one process per channel, so that the tasks that use them stay small.
  localparam int CHANNELS = 2;
  int          access_request [CHANNELS];
  int          access_done    [CHANNELS];
  bit          access_write   [CHANNELS];
  logic [7:0]  access_address [CHANNELS];
  logic [31:0] access_data    [CHANNELS];
  logic [31:0] access_result  [CHANNELS];
  int          access_state   [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : access
    initial begin
      int packet;
      access_request[c] = 0;
      access_done[c]    = 0;
      forever begin
        while (access_done[c] == access_request[c]) @(negedge clk_ring);
        packet = ring_send(header(access_write[c], access_address[c]), access_data[c]);
        ring_wait(packet, access_state[c], access_result[c]);
        access_done[c] = access_request[c];
      end
    end
  end

  task automatic register_access(int channel, bit write, logic [7:0] address, logic [31:0] data, output int state,
                                 output logic [31:0] result);
    access_write[channel]   = write;
    access_address[channel] = address;
    access_data[channel]    = data;
    access_request[channel]++;
    while (access_done[channel] != access_request[channel]) @(negedge clk_ring);
    state  = access_state[channel];
    result = access_result[channel];
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data, int channel = 0);
    int          state;
    logic [31:0] seen;
    register_access(channel, 1, address, data, state, seen);
    if (state != REPLY_EXECUTED)
      fail($sformatf("write of %08h to register %02h was not executed", data, address));
  endtask

  task automatic reg_read_try(logic [7:0] address, output logic [31:0] data, output bit ok, input int channel = 0);
    int state;
    register_access(channel, 0, address, random_next(RANDOM_RING), state, data);
    ok = state == REPLY_EXECUTED;
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data, input int channel = 0);
    bit ok;
    reg_read_try(address, data, ok, channel);
    if (!ok)
      fail($sformatf("read of register %02h was not executed", address));
  endtask

  task automatic wait_not_busy(string what);
    logic [31:0] control;
    for (int i = 0; i < 300; i++) begin
      reg_read(REG_CONTROL, control);
      if (!control[0])
        return;
    end
    fail($sformatf("%0s: CONTROL busy still 1 after 300 reads", what));
  endtask

  task automatic commit(string what);
    wait_not_busy(what);
    reg_write(REG_CONTROL, 32'h1);
    wait_not_busy(what);
  endtask

  task automatic program_frame(int frame);
    logic [39:0] line;
    for (int i = 0; i < 32; i++) begin
      line = regs_mem[frame * 32 + i];
      if (line[39:32] != 8'hFF)
        reg_write(line[39:32], line[31:0]);
    end
    commit($sformatf("commit for frame %0d", frame));
  endtask

  // staging set of the reference frame: reset values and every write of the case up to it
  logic [31:0] reference_set [256];

  function automatic void build_reference_set();
    logic [39:0] line;
    for (int a = 0; a < 256; a++)
      reference_set[a] = reset_value(8'(a)) & staging_mask(8'(a));
    for (int f = 0; f <= reference; f++)
      for (int i = 0; i < 32; i++) begin
        line = regs_mem[f * 32 + i];
        if (line[39:32] != 8'hFF && is_staging(line[39:32]))
          reference_set[line[39:32]] = line[31:0] & staging_mask(line[39:32]);
      end
  endfunction

  task automatic write_reference_set();
    for (int a = 2; a < 32; a++)
      if (is_staging(8'(a)) && model_reg[a] != reference_set[a])
        reg_write(8'(a), reference_set[a]);
  endtask

  task automatic program_reference();
    write_reference_set();
    commit("commit of the reference set");
  endtask

  // STATUS
  int  cause_total [7];
  bit  cause_total_known = 1;
  int  ring_resets_seen  = 0;
  int  statuses_checked  = 0;
  longint status_seen_ring = 0;

  function automatic void note_ring_reset();
    // counters restart with the ring registers
    if (ring_resets != ring_resets_seen) begin
      ring_resets_seen = ring_resets;
      for (int c = 0; c < 7; c++)
        cause_total[c] = 0;
      cause_total_known = 1;
    end
  endfunction

  task automatic read_frames_ended(output int count, input int channel = 0);
    logic [31:0] status;
    reg_read(REG_STATUS, status, channel);
    count = status[15:0];
  endtask

  task automatic wait_frames_ended(int count, int limit, string what, int channel = 0);
    logic [31:0] status;
    bit          ok;
    int          seen;
    longint      start = ring_cycle;
    forever begin
      reg_read_try(REG_STATUS, status, ok, channel);
      seen = status[15:0];
      if (ok && seen == (count & 16'hFFFF)) begin
        status_seen_ring = ring_cycle;
        return;
      end
      if (ok && 16'(seen - count) < 16'h8000) begin
        fail($sformatf("%0s: STATUS counts %0d frames ended, expected %0d", what, seen, count & 16'hFFFF));
        return;
      end
      if (ring_cycle - start > limit) begin
        fail($sformatf("%0s: STATUS still counts %0d frames ended after %0d ring cycles, expected %0d",
                       what, seen, limit, count & 16'hFFFF));
        return;
      end
    end
  endtask

  task automatic read_status(output logic [31:0] status, output logic [31:0] causes, output logic [31:0] numbers,
                             output logic [31:0] regions, input int channel = 0);
    logic [31:0] again;
    reg_read(REG_STATUS, status, channel);
    reg_read(REG_CAUSES, causes, channel);
    reg_read(REG_NUMBERS, numbers, channel);
    reg_read(REG_REGIONS, regions, channel);
    reg_read(REG_STATUS, again, channel);
    if (again[15:0] != status[15:0])
      fail($sformatf("frame status changed while it was read (%0d then %0d frames ended)", status[15:0], again[15:0]));
  endtask

  function automatic void add_causes(logic [6:0] causes);
    note_ring_reset();
    for (int c = 0; c < 7; c++)
      if (causes[c])
        cause_total[c]++;
  endfunction

  task automatic check_status_exact(int frame, int count, string what, int channel = 0);
    logic [31:0]  status, causes, numbers, regions;
    logic [127:0] seen;
    logic [127:0] expected;
    logic [127:0] mask;
    // Polling can start with the frame's first quad, so the limit grows with the frame.
    wait_frames_ended(count, 20000 + (in_start[frame + 1] - in_start[frame]) / 2, what, channel);
    read_status(status, causes, numbers, regions, channel);
    seen     = {status & 32'h0003_0000, causes, numbers, regions};
    expected = status_mem[frame];
    mask     = mask_mem[frame];
    if (((seen ^ expected) & mask) != '0)
      fail($sformatf("%0s: status of frame %0d: expected STATUS[17:16] %0d CAUSES %02h NUMBERS %08h REGIONS %08h, seen %0d %02h %08h %08h (compared bits %032h)",
                     what, frame, expected[113:112], expected[95:64], expected[63:32], expected[31:0],
                     status[17:16], causes, numbers, regions, mask));
    add_causes(causes[6:0]);
  endtask

  task automatic check_status_causes(int count, logic [6:0] must, logic [6:0] must_not, string what);
    logic [31:0] status, causes, numbers, regions;
    wait_frames_ended(count, 20000, what);
    read_status(status, causes, numbers, regions);
    if ((causes[6:0] & must) != must || (causes[6:0] & must_not) != 0 || status[16] != (causes[6:0] != 0) ||
        causes[31:7] != 0)
      fail($sformatf("%0s: CAUSES %02h (STATUS fallback %0b), expected causes %02h set and %02h clear",
                     what, causes, status[16], must, must_not));
    add_causes(causes[6:0]);
  endtask

  task automatic check_cause_counts(string what);
    logic [31:0] value;
    note_ring_reset();
    if (!cause_total_known)
      return;
    for (int c = 0; c < 7; c++) begin
      reg_read(8'(REG_CAUSE_COUNT + c), value);
      if (value != cause_total[c])
        fail($sformatf("%0s: CAUSE_COUNT%0d reads %0d, %0d frames had that cause", what, c, value, cause_total[c]));
    end
  endtask

  // CASE FILES
  task automatic load_case(string name);
    string directory;
    directory = {"tests/cases/", name, "/"};
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_mem[f] = '1;
      mask_mem[f]  = '0;
    end
    for (int i = 0; i < MAX_FRAMES * 32; i++)
      regs_mem[i] = {8'hFF, 32'h0};
    $readmemh({directory, "frames.hex"}, frame_mem);
    $readmemh({directory, "regs.hex"}, regs_mem);
    $readmemh({directory, "in.hex"}, in_mem);
    $readmemh({directory, "out.hex"}, out_mem);
    $readmemh({directory, "status.hex"}, status_mem);
    $readmemh({directory, "mask.hex"}, mask_mem);
    frame_count  = 0;
    in_start[0]  = 0;
    out_start[0] = 0;
    while (frame_count < MAX_FRAMES && frame_mem[frame_count] != '1) begin
      in_start[frame_count + 1]  = in_start[frame_count] + int'(frame_mem[frame_count][63:32]);
      out_start[frame_count + 1] = out_start[frame_count] + int'(frame_mem[frame_count][31:0]);
      if (in_start[frame_count + 1] > MAX_QUADS || out_start[frame_count + 1] > MAX_QUADS) begin
        fail($sformatf("case %0s holds more than %0d quads", name, MAX_QUADS));
        $finish;
      end
      frame_count++;
    end
    if (frame_count == 0) begin
      fail($sformatf("case %0s has no frames", name));
      $finish;
    end
    // Every frame compares its STATUS bits at least, so a zero mask means a missing or short mask.hex.
    for (int f = 0; f < frame_count; f++)
      if (mask_mem[f] == '0) begin
        fail($sformatf("case %0s: mask.hex has no line for frame %0d", name, f));
        $finish;
      end
    note($sformatf("case %0s: %0d frames, %0d input and %0d output quads", name, frame_count,
                   in_start[frame_count], out_start[frame_count]));
  endtask

  function automatic int first_sof(int frame);
    for (int i = in_start[frame]; i < in_start[frame + 1]; i++)
      if (in_mem[i][145])
        return i;
    return in_start[frame];
  endfunction

  // CASE RUNS
  int frames_programmed = 0;
  int status_base       = 0;

  task automatic wait_until_programmed(int frame);
    longint start = pix_cycle;
    while (frames_programmed <= frame) begin
      @(negedge clk_pix);
      if (pix_cycle - start > 2000000) begin
        fail($sformatf("configuration of frame %0d never completed", frame));
        return;
      end
    end
  endtask

  task automatic wait_until_checked(int frame);
    longint start = pix_cycle;
    while (statuses_checked <= frame) begin
      @(negedge clk_pix);
      if (pix_cycle - start > 200000) begin
        fail($sformatf("status of frame %0d never arrived", frame));
        return;
      end
    end
  endtask

  task automatic run_case();
    int quiet_limit = 40000;
    int hold;
    read_frames_ended(status_base);
    sink_load(0, out_start[frame_count]);
    fork
      begin : configure
        for (int f = 0; f < frame_count; f++) begin
          // the set of frame f-1 is taken at its first quad, so the next set may follow then
          if (f > 0)
            source_wait_for(first_sof(f - 1) + 1 < in_start[f] ? first_sof(f - 1) + 1 : in_start[f],
                            2000000, $sformatf("start of frame %0d", f - 1));
          program_frame(f);
          frames_programmed = f + 1;
        end
      end
      begin : stream
        for (int f = 0; f < frame_count; f++) begin
          wait_until_programmed(f);
          if (f == 0) begin
            source_load(in_start[0], in_start[1]);
          end else begin
            // Frame f cannot end before its last quad, so holding that quad until the status of frame f-1
            // has been read keeps a short frame from overwriting it. Long frames never wait here.
            hold = first_sof(f) + 1 > in_start[f + 1] - 1 ? first_sof(f) + 1 : in_start[f + 1] - 1;
            source_load(-1, hold);
            source_wait(quiet_limit, $sformatf("frame %0d", f));
            wait_until_checked(f - 1);
            source_load(-1, in_start[f + 1]);
          end
        end
        source_wait(quiet_limit, "last frame");
      end
      begin : status
        for (int f = 0; f < frame_count; f++) begin
          check_status_exact(f, status_base + f + 1, $sformatf("frame %0d", f), 1);
          if (sink_next < out_start[f + 1])
            fail($sformatf("frame %0d ended with %0d of its %0d output quads delivered", f,
                           sink_next - out_start[f], out_start[f + 1] - out_start[f]));
          statuses_checked = f + 1;
        end
      end
    join
    sink_wait(quiet_limit, "end of case");
    repeat (200) @(negedge clk_pix);
    check_cause_counts("end of case");
  endtask

  // REFERENCE FRAME REPLAY
  int reference_start, reference_stop;

  task automatic run_reference(bit close_probe, logic [6:0] probe_causes, string what);
    int count;
    read_frames_ended(count);
    sink_load(out_start[reference], out_start[reference + 1]);
    source_load(reference_start, first_sof(reference) + 1);
    source_wait(40000, {what, ": reference sof"});
    if (close_probe) begin
      check_status_causes(count + 1, probe_causes, 7'h0, {what, ": frame cut short by the reference frame"});
      count++;
    end
    source_load(-1, reference_stop);
    source_wait(40000, what);
    sink_wait(40000, what);
    check_status_exact(reference, count + 1, what);
    if (status_seen_ring - sink_last_take_ring > STATUS_RING_CYCLES + POLL_RING_CYCLES)
      fail($sformatf("%0s: STATUS counted the frame %0d ring cycles after its last output quad, %0d allowed", what,
                     status_seen_ring - sink_last_take_ring, STATUS_RING_CYCLES));
  endtask

  // a frame of a few quads, left open until the next sof
  task automatic send_probe(string what);
    source_load(reference_start, reference_start + PROBE_QUADS);
    source_wait(40000, what);
  endtask

  // RESETS
  real reset_asserted_at;
  int  accepted_at_reset;

  task automatic assert_pixel_reset(bit load_probe);
    reset_asserted_at = $realtime;
    pix_reset_at = $realtime;
    rst_pix_n = 1'b0;
    accepted_at_reset = accepted_total;
    // the probe is offered during the reset, so that its first quad meets the first cycle after release
    if (load_probe)
      source_load(reference_start, reference_start + PROBE_QUADS);
    else
      source_load(0, 0);
    sink_load(0, 0);
  endtask

  task automatic release_after(real length_ns, bit pixel, bit ring);
    real remaining = length_ns - ($realtime - reset_asserted_at);
    if (remaining > 0)
      #(remaining);
    if (pixel)
      rst_pix_n = 1'b1;
    if (ring)
      rst_ring_n = 1'b1;
  endtask

  task automatic ring_reset(real length_ns);
    reset_asserted_at = $realtime;
    ring_reset_at = $realtime;
    rst_ring_n = 1'b0;
    release_after(length_ns, 0, 1);
  endtask

  function automatic real random_length();
    return 60.0 + real'(random_range(RANDOM_SEQUENCE, 0, 240));
  endfunction

  task automatic random_phase();
    #(real'(random_range(RANDOM_SEQUENCE, 0, 9999)) / 1000.0);
  endtask

  // the first quad offered after the release must be taken soon and only once
  task automatic check_first_access(string what);
    source_wait_for(reference_start + 1, 200, what);
    note($sformatf("%0s: pix_in_ready rose at clk_pix edge %0d after rst_pix_n", what, ready_edge_after_release));
    if (ready_edge_after_release > pix_ready_limit)
      fail($sformatf("%0s: pix_in_ready rose at clk_pix edge %0d after rst_pix_n, at most %0d allowed", what,
                     ready_edge_after_release, pix_ready_limit));
    if (ready_edge_after_release < pix_ready_first)
      fail($sformatf("%0s: pix_in_ready rose at clk_pix edge %0d after rst_pix_n, at least %0d expected",
                     what, ready_edge_after_release, pix_ready_first));
    source_wait(2000, what);
    if (accepted_total - accepted_at_reset != PROBE_QUADS)
      fail($sformatf("%0s: %0d quads taken for %0d offered", what, accepted_total - accepted_at_reset, PROBE_QUADS));
  endtask

  // packets in the first cycles after the ring reset ends: one of the first three must run
  task automatic ring_first_access(int bubbles, string what);
    int          packet [4];
    int          state;
    logic [31:0] data;
    int          first = 0;
    for (int i = 0; i < bubbles; i++)
      ring_word(0, 0, 32'h0);
    for (int i = 0; i < 4; i++)
      packet[i] = ring_send(header(0, REG_ID), 32'hFFFF_FFFF);
    for (int i = 0; i < 4; i++) begin
      ring_wait(packet[i], state, data);
      if (state == REPLY_EXECUTED && first == 0)
        first = i + 1;
      if (state == REPLY_EXECUTED && data != ID_VALUE)
        fail($sformatf("%0s: ID read %08h", what, data));
      if (state != REPLY_EXECUTED && first != 0)
        fail($sformatf("%0s: packet %0d after a running one was not executed", what, i + 1));
    end
    note($sformatf("%0s: packet %0d of those sent from the first cycle after release ran first", what, first));
    if (first == 0 || first > ring_first_limit)
      fail($sformatf("%0s: no packet ran in the first %0d ring cycles after release", what,
                     2 * ring_first_limit + bubbles));
  endtask

  task automatic check_registers_reset(string what);
    logic [31:0] value;
    for (int a = 0; a < 32; a++) begin
      if (a == 1 || is_staging(8'(a)) || a == 0) begin
        reg_read(8'(a), value);
        if (value != reset_value(8'(a)))
          fail($sformatf("%0s: register %02h reads %08h after the ring reset, reset value %08h", what, a, value,
                         reset_value(8'(a))));
      end
    end
  endtask

  // random register traffic, stopped by ring_traffic_stop
  bit ring_traffic_stop    = 0;
  bit ring_traffic_running = 0;

  task automatic stop_ring_traffic();
    ring_traffic_stop = 1;
    while (ring_traffic_running) @(negedge clk_ring);
    ring_idle();
    ring_traffic_stop = 0;
  endtask

  task automatic ring_random_traffic(int packets, bit staging_writes);
    logic [7:0]  address;
    logic [31:0] data;
    int          state;
    int          packet;
    ring_traffic_running = 1;
    for (int i = 0; i < packets && !ring_traffic_stop; i++) begin
      address = 8'(random_range(RANDOM_RING, 0, 47));
      if (address == REG_CONTROL)
        address = REG_STATUS;
      if (staging_writes && is_staging(address) && random_percent(RANDOM_RING, 40))
        packet = ring_send(header(1, address), random_next(RANDOM_RING));
      else
        packet = ring_send(header(0, address), random_next(RANDOM_RING));
      ring_wait(packet, state, data);
    end
    ring_traffic_running = 0;
  endtask

  // TEST: RESETS
  task automatic pixel_reset_in_frame(int position, real length_ns, string what);
    int count;
    read_frames_ended(count);
    sink_load(out_start[reference], out_start[reference + 1]);
    source_load(reference_start, reference_stop);
    source_wait_for(position, 60000, what);
    random_phase();
    assert_pixel_reset(1);
    release_after(length_ns, 1, 0);
    check_first_access(what);
    repeat (40) @(negedge clk_ring);
    begin
      int now;
      read_frames_ended(now);
      if (now != count)
        fail($sformatf("%0s: the abandoned frame sent a status (%0d frames ended, %0d before)", what, now, count));
    end
    run_reference(1, 7'h30, what);
  endtask

  task automatic test_resets();
    int pass_two_start;
    int count;
    string what;

    // pixel reset in random traffic, at its minimum length
    what = "pixel reset in random traffic";
    sink_load(0, 0, 1);
    fork
      source_load_random(4000);
      ring_random_traffic(60, 1);
    join_none
    repeat (random_range(RANDOM_SEQUENCE, 500, 2500)) @(negedge clk_pix);
    random_phase();
    assert_pixel_reset(1);
    release_after(60.0, 1, 0);
    check_first_access(what);
    stop_ring_traffic();
    repeat (40) @(negedge clk_ring);
    cause_total_known = 0;
    run_reference(1, 7'h30, what);
    write_reference_set();

    // pixel reset in pass one and in pass two of the reference frame
    pixel_reset_in_frame(reference_start + random_range(RANDOM_SEQUENCE, 2, (reference_stop - reference_start) / 2 - 2),
                         60.0, "pixel reset in pass one");
    pixel_reset_in_frame(reference_start + random_range(RANDOM_SEQUENCE, 2, (reference_stop - reference_start) / 2 - 2),
                         random_length(), "pixel reset in pass one, random length");
    stall_percent = 30;
    pass_two_start = reference_start + (reference_stop - reference_start) / 2;
    pixel_reset_in_frame(pass_two_start + random_range(RANDOM_SEQUENCE, 16, (reference_stop - reference_start) / 2 - 16),
                         60.0, "pixel reset in pass two");
    pixel_reset_in_frame(pass_two_start + random_range(RANDOM_SEQUENCE, 1, 12), random_length(),
                         "pixel reset early in pass two, random length");
    stall_percent = 0;

    // ring reset in pass one and in pass two: the stream keeps its set
    for (int round = 0; round < 2; round++) begin
      what = round == 0 ? "ring reset in pass one" : "ring reset in pass two";
      sink_load(out_start[reference], out_start[reference + 1]);
      source_load(reference_start, reference_stop);
      ring_random_traffic(20, 1);
      source_wait_for(round == 0 ? reference_start + 100 : pass_two_start + 50, 60000, what);
      random_phase();
      ring_reset(round == 0 ? 60.0 : random_length());
      ring_first_access(round, what);
      check_registers_reset(what);
      source_wait(40000, what);
      sink_wait(40000, what);
      check_status_exact(reference, 1, what);
      run_reference(0, 7'h0, {what, ", next frame without a commit"});
      check_cause_counts(what);
      program_reference();
    end

    // both resets, together and overlapping, from random traffic
    for (int round = 0; round < 3; round++) begin
      real pixel_length, ring_length, offset;
      what = $sformatf("both resets, round %0d", round);
      pixel_length = round == 0 ? 60.0 : random_length();
      ring_length  = round == 0 ? 60.0 : random_length();
      offset       = round == 0 ? 0.0 : real'(random_range(RANDOM_SEQUENCE, 0, 50));
      sink_load(0, 0, 1);
      fork
        source_load_random(4000);
        ring_random_traffic(40, 1);
      join_none
      repeat (random_range(RANDOM_SEQUENCE, 300, 2000)) @(negedge clk_pix);
      random_phase();
      fork
        begin
          assert_pixel_reset(1);
          release_after(pixel_length, 1, 0);
        end
        begin
          #(offset);
          ring_reset_at = $realtime;
          rst_ring_n = 1'b0;
          ring_traffic_stop = 1;
          #(ring_length);
          rst_ring_n = 1'b1;
          ring_first_access(round % 2, what);
        end
      join
      check_first_access(what);
      stop_ring_traffic();
      repeat (40) @(negedge clk_ring);
      read_frames_ended(count);
      if (count != 0)
        fail($sformatf("%0s: STATUS counts %0d frames after both resets", what, count));
      // no set has been committed since, so a second frame falls back too
      source_load(reference_start, reference_start + PROBE_QUADS);
      source_wait(4000, what);
      check_status_causes(1, 7'h30, 7'h0, {what, ": first frame after both resets"});
      repeat (40) @(negedge clk_ring);
      program_reference();
      run_reference(1, 7'h30, {what, ": frame after the commit"});
      check_cause_counts(what);
    end
  endtask

  // TEST: COMMIT HANDSHAKES
  // commit the reference set again and return the ring cycle of its data word
  task automatic commit_watched(output longint data_cycle);
    int          packet;
    wait_not_busy("commit sweep");
    ring_idle();
    packet = ring_send(header(1, REG_CONTROL), 32'h1);
    watch_packet = packet;
    watch_cycle  = -1;
    while (watch_cycle < 0) @(negedge clk_ring);
    data_cycle = watch_cycle;
  endtask

  task automatic wait_ring_cycle(longint cycle);
    while (ring_cycle < cycle) @(negedge clk_ring);
  endtask

  task automatic test_commit();
    longint      data_cycle;
    logic [31:0] control;
    int          transfer = 0;
    int          count, seen;
    int          sweep;
    string       what;
    int          packet [16];
    int          state;

    // length of a commit transfer, read from back-to-back CONTROL reads
    ring_idle();
    packet[0] = ring_send(header(1, REG_CONTROL), 32'h1);
    for (int i = 1; i < 16; i++)
      packet[i] = ring_send(header(0, REG_CONTROL), 32'h0);
    for (int i = 0; i < 16; i++) begin
      ring_wait(packet[i], state, control);
      if (i > 0 && transfer == 0 && !control[0])
        transfer = 2 * i;
    end
    if (transfer == 0) begin
      fail("a commit kept CONTROL busy for 30 ring cycles");
      transfer = 30;
    end
    note($sformatf("a commit transfer keeps busy for about %0d ring cycles", transfer));
    sweep = transfer + 3;

    // pixel reset in each ring cycle of a commit transfer
    for (int k = 0; k <= sweep; k++) begin
      what = $sformatf("pixel reset %0d ring cycles into a commit", k);
      commit_watched(data_cycle);
      wait_ring_cycle(data_cycle + k);
      random_phase();
      assert_pixel_reset(0);
      release_after(60.0, 1, 0);
      wait_not_busy(what);
      repeat (30) @(negedge clk_ring);
      run_reference(0, 7'h0, what);
    end

    // ring reset in each ring cycle of a commit transfer: the stream keeps its last whole set
    for (int k = 0; k <= sweep; k++) begin
      what = $sformatf("ring reset %0d ring cycles into a commit", k);
      commit_watched(data_cycle);
      wait_ring_cycle(data_cycle + k);
      random_phase();
      ring_reset(60.0);
      repeat (RING_SYNC_CYCLES + 2) @(negedge clk_ring);
      reg_read(REG_CONTROL, control);
      if (control != 0)
        fail($sformatf("%0s: CONTROL reads %08h after the reset", what, control));
      run_reference(0, 7'h0, what);
      program_reference();
    end

    // staging registers written but not committed when the pixel reset comes
    what = "pixel reset with an uncommitted staging set";
    reg_write(REG_GAIN_SHORT, reference_set[REG_GAIN_SHORT] ^ 32'h0155);
    reg_write(REG_CLIP_LEVEL, reference_set[REG_CLIP_LEVEL] ^ 32'h0020);
    reg_write(REG_FRAME_WIDTH, reference_set[REG_FRAME_WIDTH] == 32'd512 ? 32'd1024 : 32'd512);
    random_phase();
    assert_pixel_reset(0);
    release_after(60.0, 1, 0);
    repeat (30) @(negedge clk_ring);
    run_reference(0, 7'h0, what);
    write_reference_set();

    // ring reset in each ring cycle of the transfer that a pixel reset asks for
    for (int k = 0; k <= sweep; k++) begin
      what = $sformatf("ring reset %0d ring cycles after a pixel reset", k);
      random_phase();
      assert_pixel_reset(0);
      release_after(60.0, 1, 0);
      wait_ring_cycle(ring_cycle + k);
      random_phase();
      ring_reset(60.0);
      repeat (RING_SYNC_CYCLES + 2) @(negedge clk_ring);
      program_reference();
      repeat (30) @(negedge clk_ring);
      // a frame of a few quads shows whether the set arrived
      send_probe(what);
      read_frames_ended(count);
      send_probe(what);
      check_status_causes(count + 1, 7'h10, 7'h6F, what);
    end

    // ring reset in each ring cycle of a status transfer
    send_probe("status sweep");
    read_frames_ended(count);
    for (int k = 0; k <= 24; k++) begin
      longint sof_cycle;
      what = $sformatf("ring reset %0d ring cycles after a frame ends", k);
      send_probe(what);                       // its sof ends the open frame
      sof_cycle = ring_cycle;
      wait_ring_cycle(sof_cycle + k);
      random_phase();
      ring_reset(60.0);
      repeat (40) @(negedge clk_ring);
      read_frames_ended(seen);
      if (seen > 1)
        fail($sformatf("%0s: STATUS counts %0d frames after the reset", what, seen));
      if (seen == 1)
        check_status_causes(1, 7'h10, 7'h6F, what);
      send_probe(what);
      check_status_causes(seen + 1, 7'h10, 7'h6F, {what, ": next frame"});
      check_cause_counts(what);
    end

    // pixel reset in each ring cycle of a status transfer
    program_reference();
    for (int k = 0; k <= 24; k++) begin
      longint sof_cycle;
      what = $sformatf("pixel reset %0d ring cycles after a frame ends", k);
      read_frames_ended(count);
      send_probe(what);
      sof_cycle = ring_cycle;
      wait_ring_cycle(sof_cycle + k);
      random_phase();
      assert_pixel_reset(0);
      release_after(60.0, 1, 0);
      repeat (40) @(negedge clk_ring);
      read_frames_ended(seen);
      if (seen != count && seen != count + 1)
        fail($sformatf("%0s: STATUS counts %0d frames, %0d before", what, seen, count));
      if (seen == count + 1)
        check_status_causes(seen, 7'h10, 7'h6F, what);
      send_probe(what);
      send_probe(what);
      check_status_causes(seen + 1, 7'h10, 7'h6F, {what, ": next frame"});
    end
    cause_total_known = 0;
    run_reference(1, 7'h10, "frame after the status sweeps");

    commit_after_pixel_reset();
  endtask

  // Set A, the reference set with another width, is in the pixel domain and set B, the reference set, is staged.
  // A read of CONTROL and a commit in the packet behind it execute k ring cycles after a pixel reset is asserted,
  // from inside the reset to past the re-send of the committed set that the pixel domain asks for.
  task automatic commit_after_pixel_reset();
    logic [31:0] width_a, width_b;
    logic [31:0] control;
    logic [31:0] data;
    int          read_packet, commit_packet;
    int          state;
    int          count;
    int          row_quads;
    string       what;

    width_b   = reference_set[REG_FRAME_WIDTH];
    width_a   = width_b == 32'd4096 ? width_b - 32'd8 : width_b + 32'd8;
    row_quads = int'(width_b) / 2;
    for (int k = 0; k <= 36; k++) begin
      what = $sformatf("commit behind a CONTROL read queued %0d ring cycles after a pixel reset is asserted", k);
      reg_write(REG_FRAME_WIDTH, width_a);
      commit(what);
      reg_write(REG_FRAME_WIDTH, width_b);
      ring_idle();

      random_phase();
      fork
        begin
          assert_pixel_reset(0);
          release_after(60.0, 1, 0);
        end
        begin
          repeat (k) @(negedge clk_ring);
          read_packet   = ring_send(header(0, REG_CONTROL), 32'h0);
          commit_packet = ring_send(header(1, REG_CONTROL), 32'h1);
          ring_wait(read_packet, state, control);
          if (state != REPLY_EXECUTED)
            fail($sformatf("%0s: the CONTROL read was not executed", what));
          ring_wait(commit_packet, state, data);
        end
      join

      // After a read of busy 1 the commit may be ignored, so software commits again. After busy 0 it must
      // take effect.
      if (control[0])
        commit(what);
      else
        wait_not_busy(what);
      repeat (30) @(negedge clk_ring);

      // one row of set B's width, which set A would end with a row length error
      read_frames_ended(count);
      source_load(reference_start, reference_start + row_quads);
      source_wait(40000, what);
      send_probe(what);
      check_status_causes(count + 1, 7'h10, 7'h6F, {what, ": row of the committed width"});
    end
    run_reference(1, 7'h10, "reference frame after the commits behind a pixel reset");
  endtask

  // TEST: RING
  // the ring checker compares every value read with the register model
  task automatic read_all_registers();
    logic [31:0] value;
    for (int a = 0; a < 256; a++)
      reg_read(8'(a), value);
  endtask

  // a crafted data word that would write register 04 if it were taken for a header
  localparam logic [31:0] DECOY = 32'h8000_0004;

  task automatic ring_reset_sweep();
    int          packet [8];
    int          state;
    logic [31:0] data;
    string       what;
    longint      start;

    // reset asserted in each cycle of a packet
    for (int k = 0; k < 6; k++) begin
      what = $sformatf("ring reset asserted %0d cycles into a packet stream", k);
      ring_idle();
      for (int i = 0; i < 8; i++)
        packet[i] = ring_send(header(1, 8'(8'h10 + i)), DECOY);
      start = ring_cycle;
      wait_ring_cycle(start + k);
      random_phase();
      reset_asserted_at = $realtime;
      ring_reset_at = $realtime;
      rst_ring_n = 1'b0;
      release_after(60.0, 0, 1);
      for (int i = 0; i < 8; i++)
        ring_wait(packet[i], state, data);
      ring_first_access(k % 2, what);
      read_all_registers();
    end

    // reset released in each cycle of a packet stream
    for (int k = 0; k < 8; k++) begin
      what = $sformatf("ring reset released %0d cycles into a packet stream", k);
      ring_idle();
      reset_asserted_at = $realtime;
      ring_reset_at = $realtime;
      rst_ring_n = 1'b0;
      repeat (6) @(negedge clk_ring);
      for (int i = 0; i < 8; i++)
        packet[i] = ring_send(header(1, 8'(8'h10 + i)), DECOY);
      start = ring_cycle;
      wait_ring_cycle(start + k);
      #(real'(random_range(RANDOM_SEQUENCE, 100, 9900)) / 1000.0);
      rst_ring_n = 1'b1;
      for (int i = 0; i < 8; i++)
        ring_wait(packet[i], state, data);
      ring_first_access(0, what);
      read_all_registers();
    end
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] data;
    int          packet;
    int          state;
    int          count;
    string       what;

    // every address after reset, then written and read back
    what = "register reset values";
    for (int a = 0; a < 256; a++) begin
      reg_read(8'(a), value);
      if (value != reset_value(8'(a)))
        fail($sformatf("register %02h reads %08h after reset, reset value %08h", a, value, reset_value(8'(a))));
    end
    what = "write and read back every address";
    for (int a = 0; a < 256; a++) begin
      data = random_next(RANDOM_SEQUENCE);
      if (a == REG_CONTROL)
        data[0] = 1'b0;
      reg_write(8'(a), data);
    end
    read_all_registers();
    for (int a = 0; a < 256; a++) begin
      data = 32'hFFFF_FFFF;
      if (a == REG_CONTROL)
        data[0] = 1'b0;
      reg_write(8'(a), data);
    end
    read_all_registers();

    // packets for other nodes, packets already done, reserved bits
    what = "packets of other nodes";
    for (int i = 0; i < 300; i++) begin
      logic [7:0] hop;
      hop = 8'(random_range(RANDOM_SEQUENCE, 1, 255));
      if (i < 2)
        hop = i == 0 ? 8'd1 : 8'd255;
      packet = ring_send(header(random_percent(RANDOM_SEQUENCE, 50), 8'(random_range(RANDOM_SEQUENCE, 0, 47)), hop, 0,
                                14'(random_next(RANDOM_SEQUENCE))), random_next(RANDOM_SEQUENCE));
      ring_wait(packet, state, data);
      if (state != REPLY_PASSED)
        fail($sformatf("%0s: packet with hop count %0d was executed", what, hop));
      packet = ring_send(header(random_percent(RANDOM_SEQUENCE, 50), 8'(random_range(RANDOM_SEQUENCE, 0, 47)), 8'd0, 1,
                                14'(random_next(RANDOM_SEQUENCE))), random_next(RANDOM_SEQUENCE));
      ring_wait(packet, state, data);
      if (state != REPLY_PASSED)
        fail($sformatf("%0s: packet already done was executed", what));
    end
    for (int i = 0; i < 40; i++) begin
      packet = ring_send(header(0, 8'(random_range(RANDOM_SEQUENCE, 0, 47)), 8'd0, 0,
                                14'(random_next(RANDOM_SEQUENCE))), random_next(RANDOM_SEQUENCE));
      ring_wait(packet, state, data);
    end
    read_all_registers();

    // lone headers, data words without a header, bubbles and packets, in random order
    what = "random framing";
    for (int i = 0; i < 3000; i++) begin
      int kind;
      logic [7:0] address;
      kind    = random_range(RANDOM_SEQUENCE, 0, 9);
      address = 8'(random_range(RANDOM_SEQUENCE, 0, 47));
      if (address == REG_CONTROL)
        address = 8'h02;
      case (kind)
        0, 1:    ring_word(1, 1, header(random_percent(RANDOM_SEQUENCE, 50), address));
        2, 3:    ring_word(1, 0, random_percent(RANDOM_SEQUENCE, 50) ? DECOY : random_next(RANDOM_SEQUENCE));
        4:       ring_word(0, random_percent(RANDOM_SEQUENCE, 50), random_next(RANDOM_SEQUENCE));
        default: void'(ring_send(header(random_percent(RANDOM_SEQUENCE, 50), address, 8'd0,
                                        random_percent(RANDOM_SEQUENCE, 10)), random_next(RANDOM_SEQUENCE)));
      endcase
    end
    ring_idle();
    read_all_registers();

    // ring reset asserted and released in each cycle of a packet
    ring_reset_sweep();

    // a staging write and a commit in consecutive packets: the commit takes the written value
    what = "write and commit back to back";
    build_reference_set();
    write_reference_set();
    commit(what);
    reg_write(REG_GAIN_SHORT, reference_set[REG_GAIN_SHORT] ^ 32'h0100);
    ring_idle();
    packet = ring_send(header(1, REG_GAIN_SHORT), reference_set[REG_GAIN_SHORT]);
    void'(ring_send(header(1, REG_CONTROL), 32'h1));
    ring_wait(packet, state, data);
    wait_not_busy(what);
    run_reference(0, 7'h0, what);

    // two commits back to back: no transfer is left half done
    what = "two commits back to back";
    void'(ring_send(header(1, REG_CONTROL), 32'h1));
    packet = ring_send(header(1, REG_CONTROL), 32'h1);
    ring_wait(packet, state, data);
    wait_not_busy(what);
    run_reference(0, 7'h0, what);

    // a width or height out of range or odd makes the committed set invalid
    for (int i = 0; i < 6; i++) begin
      logic [7:0]  address;
      logic [31:0] value;
      address = i < 3 ? REG_FRAME_WIDTH : 8'h03;
      if (i == 0)
        what = "";
      case (i)
        0:       value = 32'd510;
        1:       value = 32'd4098;
        2:       value = 32'd514 + 32'd1;
        3:       value = 32'd62;
        4:       value = 32'd3074;
        default: value = 32'd65;
      endcase
      // each probe frame is closed by the sof of the next one
      read_frames_ended(count);
      write_reference_set();
      reg_write(address, value);
      commit(what);
      repeat (30) @(negedge clk_ring);
      send_probe(what);
      if (i > 0)
        check_status_causes(count + 1, 7'h30, 7'h00, {what, ": frame of the set before"});
      what = $sformatf("commit of register %02h = %0d", address, value);
    end
    program_reference();
    run_reference(1, 7'h30, what);

    // The acknowledgement of a transfer crosses two clk_ring stages, so the packet right behind a
    // commit must still read busy.
    what = "CONTROL read behind a commit";
    wait_not_busy(what);
    packet = ring_send(header(1, REG_CONTROL), 32'h1);
    count  = ring_send(header(0, REG_CONTROL), 32'h0);
    ring_wait(packet, state, data);
    ring_wait(count, state, data);
    if (state != REPLY_EXECUTED || data[1:0] != 2'b11)
      fail($sformatf("%0s: reply %0d, CONTROL %08h, busy and committed expected", what, state, data));
    wait_not_busy(what);

    // a commit while the status of a frame is on its way
    what = "commit during a status transfer";
    read_frames_ended(count);
    sink_load(out_start[reference], out_start[reference + 1]);
    source_load(reference_start, reference_stop);
    source_wait(40000, what);
    while (sink_next < sink_stop) @(negedge clk_pix);
    packet = ring_send(header(1, REG_CONTROL), 32'h1);
    ring_wait(packet, state, data);
    check_status_exact(reference, count + 1, what);
    wait_not_busy(what);
    check_cause_counts(what);
    run_reference(0, 7'h0, what);
  endtask

  // TEST: TEST MODE
  // capture mode with scan_en low: the block runs as in mission mode, without the synchronizer delay
  task automatic test_test_mode();
    int    pass_two_start;
    string what;

    pass_two_start = reference_start + (reference_stop - reference_start) / 2;
    pixel_reset_in_frame(reference_start + random_range(RANDOM_SEQUENCE, 2, (reference_stop - reference_start) / 2 - 2),
                         60.0, "test mode, pixel reset in pass one");
    stall_percent = 30;
    pixel_reset_in_frame(pass_two_start + random_range(RANDOM_SEQUENCE, 16, (reference_stop - reference_start) / 2 - 16),
                         60.0, "test mode, pixel reset in pass two");
    stall_percent = 0;

    for (int round = 0; round < 2; round++) begin
      what = $sformatf("test mode, ring reset %0d", round);
      ring_idle();
      random_phase();
      ring_reset(60.0);
      ring_first_access(round, what);
      check_registers_reset(what);
      run_reference(0, 7'h0, {what, ", next frame without a commit"});
      program_reference();
      run_reference(0, 7'h0, {what, ", next frame after a commit"});
    end
  endtask

  // TESTS
  bit test_started  = 0;
  bit test_finished = 0;

  task automatic wait_for_start();
    while (!test_started) @(negedge clk_ring);
  endtask

  initial begin
    wait_for_start();
    if (test_name == "resets") begin
      program_reference();
      run_reference(0, 7'h0, "reference frame");
      test_resets();
      test_finished = 1;
    end
  end

  initial begin
    wait_for_start();
    if (test_name == "commit") begin
      program_reference();
      run_reference(0, 7'h0, "reference frame");
      test_commit();
      test_finished = 1;
    end
  end

  initial begin
    wait_for_start();
    if (test_name == "testmode") begin
      program_reference();
      run_reference(0, 7'h0, "test mode, reference frame");
      test_test_mode();
      test_finished = 1;
    end
  end

  initial begin
    wait_for_start();
    if (test_name == "ring") begin
      test_ring();
      test_finished = 1;
    end
  end

  initial begin
    wait_for_start();
    if (test_name != "resets" && test_name != "commit" && test_name != "ring" && test_name != "testmode") begin
      run_case();
      test_finished = 1;
    end
  end

  // MAIN
  initial begin
    int     watchdog_us;
    longint cycles_at_start;
    int     lowest;
    real    rate;

    test_name = "none";
    case_name = "";
    seed      = 1;
    reference = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ref=%d", reference));
    for (int i = 0; i < 4; i++)
      random_state[i] = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * (i + 1);

    gap_percent   = 0;
    stall_percent = 0;
    for (int c = 0; c < 7; c++)
      cause_total[c] = 0;
    watchdog_us   = 20000;
    case (test_name)
      "workload": begin case_name = "workload"; track_latency = 1; end
      "shapes":   begin case_name = "shapes";   gap_percent = 5;  stall_percent = 10; end
      "numbers":  begin case_name = "numbers";  stall_percent = 5; end
      "frames":   begin case_name = "frames";   stall_percent = 50; end
      "small":    begin case_name = "small";    gap_percent = 20; stall_percent = 30; end
      "errors":   begin case_name = "errors";   gap_percent = 10; stall_percent = 20; end
      "limits":   begin case_name = "limits";   stall_percent = 10; end
      "tall":     begin case_name = "tall";     stall_percent = 5; end
      "testmode": begin
        case_name        = "small";
        test_mode        = 1'b1;
        pix_ready_limit  = 1;
        pix_ready_first  = 1;
        ring_first_limit = 1;
      end
      "resets", "commit", "ring": case_name = "small";
      default: begin
        fail($sformatf("unknown test '%0s'", test_name));
        $finish;
      end
    endcase
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));

    load_case(case_name);
    if (reference >= frame_count)
      reference = 0;
    reference_start = in_start[reference];
    reference_stop  = in_start[reference + 1];
    build_reference_set();

    fork
      begin
        #(real'(watchdog_us) * 1000.0);
        fail($sformatf("watchdog: run still going after %0d us", watchdog_us));
        $finish;
      end
    join_none

    // both resets at their minimum length
    model_reset();
    #1;
    pix_reset_at  = $realtime;
    ring_reset_at = $realtime;
    rst_pix_n  = 1'b0;
    rst_ring_n = 1'b0;
    monitors_on = 1'b1;
    #60;
    rst_pix_n  = 1'b1;
    rst_ring_n = 1'b1;
    repeat (RING_SYNC_CYCLES + 2) @(negedge clk_ring);
    cycles_at_start = pix_cycle;

    // each test runs in its own process, which keeps the generated code of each small
    test_started = 1;
    while (!test_finished) @(negedge clk_ring);

    if (test_name == "workload") begin
      lowest = 1000000;
      for (int p = 0; p <= pass_number; p++) begin
        rate = 1000.0 * real'(pass_quads[p]) / real'(pass_last[p] - pass_first[p] + 1);
        note($sformatf("pass %0d: %0d quads in %0d cycles", p, pass_quads[p], pass_last[p] - pass_first[p] + 1));
        if (int'($floor(rate)) < lowest)
          lowest = int'($floor(rate));
      end
      $display("FIGURE quads_per_kcycle %0d", lowest);
      $display("FIGURE apply_latency_cycles %0d", max_latency);
      if (lowest < 995)
        fail($sformatf("%0d quads per 1,000 cycles in the slowest pass, 995 required", lowest));
      if (max_latency > 9)
        fail($sformatf("pass-two latency of %0d cycles, at most 9 allowed", max_latency));
      if (accept_cycles.size() != 0)
        fail($sformatf("%0d pass-two quads never came out", accept_cycles.size()));
    end

    // back-to-back frames: the next sof follows the last pass-two quad at once
    if (test_name == "frames" && boundary_gap != 1)
      fail($sformatf("a sof was first offered %0d cycles after the last quad of a pass two, 1 intended", boundary_gap));

    $display("FIGURE cycles %0d", pix_cycle - cycles_at_start);
    note($sformatf("%0d quads in, %0d quads out, %0d ring packets run, %0d decoded downstream, %0d ring resets",
                   accepted_total, taken_total, ring_executed, down_packets, ring_resets));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", error_count);
    $finish;
  end

endmodule
