`timescale 1ns/1ps

module large_frame_tb #(
  parameter int LABELS = 128
);

  // RUN SETTINGS
  string  case_dir;
  real    pix_period_ns = 1.156;
  int     report_limit  = 10;    // mismatched quads printed in full
  int     quiet_limit   = 40000; // cycles without an accepted or taken quad

  localparam logic [7:0]  REG_ID      = 8'h00;
  localparam logic [7:0]  REG_CONTROL = 8'h01;
  localparam logic [7:0]  REG_WIDTH   = 8'h02;
  localparam logic [7:0]  REG_STATUS  = 8'h20;
  localparam logic [7:0]  REG_CAUSES  = 8'h21;
  localparam logic [7:0]  REG_NUMBERS = 8'h29;
  localparam logic [7:0]  REG_REGIONS = 8'h2A;
  localparam logic [31:0] ID_VALUE    = 32'h4447_5311;

  // CLOCKS AND RESETS
  logic clk_pix    = 1'b0;
  logic clk_ring   = 1'b0;
  logic rst_pix_n  = 1'b1;
  logic rst_ring_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", pix_period_ns));
    forever #(pix_period_ns / 2.0) clk_pix = ~clk_pix;
  end

  // The ring clock starts at an odd offset so that its edges rarely meet the pixel clock's.
  initial begin
    #3.3;
    forever #5.0 clk_ring = ~clk_ring;
  end

  longint pix_cycle = 0;

  always @(negedge clk_pix) pix_cycle <= pix_cycle + 1;

  // DESIGN
  logic         pix_in_valid  = 1'b0;
  logic         pix_in_ready;
  logic [143:0] pix_in_data   = '0;
  logic         pix_in_sof    = 1'b0;
  logic         pix_in_eol    = 1'b0;
  logic         pix_in_pass   = 1'b0;
  logic         hdr_out_valid;
  logic         hdr_out_ready = 1'b1;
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

  aegaeon_dgs #(
    .LABELS (LABELS)
  ) dut (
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
    .test_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // FAILURES
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("LARGE FAIL: %0s: pixel cycle %0d: %0s", case_dir, pix_cycle, message);
  endfunction

  // CASE FILES
  int in_file, out_file;

  function automatic int open_case_file(string name);
    int handle;
    handle = $fopen({case_dir, "/", name}, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %0s", name));
      $finish;
    end
    return handle;
  endfunction

  // RING
  // A packet goes out as a header and its data word in consecutive cycles. The
  // node returns the header with done set and, one cycle later, the data word.
  task automatic ring_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] result);
    bit header_seen = 0;

    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_sop   = 1'b1;
    ring_in_data  = {write, 1'b0, 8'd0, 14'd0, address};
    @(negedge clk_ring);
    ring_in_sop  = 1'b0;
    ring_in_data = data;
    for (int cycle = 0; cycle < 8; cycle++) begin
      if (ring_out_valid && header_seen && !ring_out_sop) begin
        result = ring_out_data;
        ring_in_valid = 1'b0;
        return;
      end
      header_seen = ring_out_valid && ring_out_sop && ring_out_data[30] && ring_out_data[7:0] == address;
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
    end
    fail($sformatf("ring packet to register %02h was not executed", address));
    result = '0;
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] result;
    ring_access(1'b1, address, data, result);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    ring_access(1'b0, address, 32'h0, data);
  endtask

  task automatic wait_not_busy();
    logic [31:0] control;
    for (int i = 0; i < 300; i++) begin
      reg_read(REG_CONTROL, control);
      if (!control[0])
        return;
    end
    fail("CONTROL busy still 1 after 300 reads");
  endtask

  // regs.hex holds 32 lines a frame, address 0xFF marks an unused line
  int regs_file;
  int frame_width;

  task automatic program_frame();
    logic [39:0] line;
    for (int i = 0; i < 32; i++) begin
      if ($fscanf(regs_file, "%h\n", line) != 1) begin
        fail("regs.hex ends early");
        return;
      end
      if (line[39:32] == REG_WIDTH)
        frame_width = int'(line[12:0]);
      if (line[39:32] != 8'hFF)
        reg_write(line[39:32], line[31:0]);
    end
    wait_not_busy();
    reg_write(REG_CONTROL, 32'h1);
    wait_not_busy();
  endtask

  // PIXEL SOURCE
  // Always valid while the frame has quads left. pix_in_ready comes from a
  // flop, so its value at the negedge decides the next edge's transfer.
  int  source_left   = 0;
  int  source_taken  = 0;
  bit  source_loaded = 0;
  bit  source_accept = 0;
  logic [147:0] source_word;   // {1'b0, pass, sof, eol, data}
  longint pass_start [2];
  longint pass_end   [2];

  always @(negedge clk_pix) begin
    if (source_accept) begin
      if (source_word[145])
        pass_start[source_word[146]] = pix_cycle;
      pass_end[source_word[146]] = pix_cycle;
      source_taken++;
      source_left--;
      source_loaded = 0;
    end
    if (!source_loaded && source_left > 0) begin
      if ($fscanf(in_file, "%h\n", source_word) != 1) begin
        fail("in.hex ends early");
        source_left = 0;
      end else begin
        source_loaded = 1;
      end
    end
    pix_in_valid  = source_loaded;
    pix_in_pass   = source_word[146];
    pix_in_sof    = source_word[145];
    pix_in_eol    = source_word[144];
    pix_in_data   = source_word[143:0];
    source_accept = source_loaded && pix_in_ready && rst_pix_n;
  end

  // PIXEL SINK
  int sink_left  = 0;
  int sink_taken = 0;     // output quads of the current frame
  int mismatches = 0;
  int extra      = 0;
  int tile_errors [int];  // mismatched quads per tile, key ty * 64 + tx

  function automatic string quad_text(logic [81:0] word);
    return $sformatf("sof %0b eol %0b Gb %05h B %05h R %05h Gr %05h", word[81], word[80],
                     word[79:60], word[59:40], word[39:20], word[19:0]);
  endfunction

  always @(negedge clk_pix) begin
    logic [83:0] expected;
    logic [81:0] seen;
    int          column, row;

    if (hdr_out_valid && rst_pix_n) begin
      seen = {hdr_out_sof, hdr_out_eol, hdr_out_data};
      if (sink_left == 0) begin
        extra++;
        if (extra <= report_limit)
          fail($sformatf("output quad beyond the frame's count: %0s", quad_text(seen)));
      end else if ($fscanf(out_file, "%h\n", expected) != 1) begin
        fail("out.hex ends early");
        sink_left = 0;
      end else begin
        if (seen != expected[81:0]) begin
          mismatches++;
          column = sink_taken % (frame_width / 2);
          row    = sink_taken / (frame_width / 2);
          if (tile_errors.exists((row >> 5) * 64 + (column >> 5)))
            tile_errors[(row >> 5) * 64 + (column >> 5)]++;
          else
            tile_errors[(row >> 5) * 64 + (column >> 5)] = 1;
          if (mismatches <= report_limit)
            $display("mismatch at quad %0d (x %0d, y %0d): expected %0s, seen %0s", sink_taken, column, row,
                     quad_text(expected[81:0]), quad_text(seen));
        end
        sink_taken++;
        sink_left--;
      end
    end
  end

  // FRAME RUN
  task automatic wait_stream(string what);
    int     last_in  = source_taken;
    int     last_out = sink_taken;
    int     quiet    = 0;
    while (source_left > 0 || sink_left > 0) begin
      @(negedge clk_pix);
      if (source_taken != last_in || sink_taken != last_out) begin
        last_in  = source_taken;
        last_out = sink_taken;
        quiet    = 0;
      end else if (++quiet > quiet_limit) begin
        fail($sformatf("%0s: nothing moved for %0d cycles, %0d input and %0d output quads left (pix_in_ready %0b)",
                       what, quiet_limit, source_left, sink_left, pix_in_ready));
        return;
      end
    end
  endtask

  task automatic check_status(int frame, int frames_ended, logic [127:0] expected, logic [127:0] mask);
    logic [31:0] status, causes, numbers, regions;
    for (int i = 0; i < 100; i++) begin
      reg_read(REG_STATUS, status);
      if (status[15:0] == 16'(frames_ended))
        break;
    end
    if (status[15:0] != 16'(frames_ended)) begin
      fail($sformatf("frame %0d: STATUS still counts %0d frames ended", frame, status[15:0]));
      return;
    end
    reg_read(REG_CAUSES, causes);
    reg_read(REG_NUMBERS, numbers);
    reg_read(REG_REGIONS, regions);
    $display("frame %0d status: STATUS[17:16] %0d CAUSES %02h NUMBERS %0d, peak labels %0d, REGIONS %0d", frame,
             status[17:16], causes, numbers[11:0], numbers[23:16], regions[19:0]);
    if ((({status & 32'h0003_0000, causes, numbers, regions}) ^ expected) & mask)
      fail($sformatf("frame %0d: expected STATUS[17:16] %0d CAUSES %02h NUMBERS %08h REGIONS %08h, seen %0d %02h %08h %08h",
                     frame, expected[113:112], expected[95:64], expected[63:32], expected[31:0], status[17:16],
                     causes, numbers, regions));
  endtask

  // MAIN
  initial begin
    int           frames_file, status_file, mask_file;
    logic [63:0]  counts;
    logic [127:0] expected_status;
    logic [127:0] status_mask;
    logic [31:0] id;
    longint      frame_start;
    int          frame;
    int          frame_mismatches;

    if (!$value$plusargs("case=%s", case_dir)) begin
      fail("no +case=FOLDER given");
      $finish;
    end
    void'($value$plusargs("report=%d", report_limit));
    frames_file = open_case_file("frames.hex");
    regs_file   = open_case_file("regs.hex");
    status_file = open_case_file("status.hex");
    mask_file   = open_case_file("mask.hex");
    in_file     = open_case_file("in.hex");
    out_file    = open_case_file("out.hex");

    // both resets at their minimum length
    #1;
    rst_pix_n  = 1'b0;
    rst_ring_n = 1'b0;
    #60;
    rst_pix_n  = 1'b1;
    rst_ring_n = 1'b1;
    repeat (8) @(negedge clk_ring);

    reg_read(REG_ID, id);
    if (id != ID_VALUE)
      fail($sformatf("ID reads %08h", id));

    frame = 0;
    while ($fscanf(frames_file, "%h\n", counts) == 1) begin
      program_frame();
      if ($fscanf(status_file, "%h\n", expected_status) != 1)
        fail("status.hex has fewer lines than frames.hex");
      if ($fscanf(mask_file, "%h\n", status_mask) != 1) begin
        fail("mask.hex has fewer lines than frames.hex");
        status_mask = '1;
      end
      frame_mismatches = mismatches;
      sink_taken  = 0;
      frame_start = pix_cycle;
      @(negedge clk_pix);
      sink_left   = int'(counts[31:0]);
      source_left = int'(counts[63:32]);
      wait_stream($sformatf("frame %0d", frame));
      check_status(frame, frame + 1, expected_status, status_mask);
      $display("frame %0d: %0d x %0d pixels, %0d quads in, %0d out, %0d mismatched", frame, frame_width,
               2 * counts[31:0] / (frame_width / 2), counts[63:32], sink_taken, mismatches - frame_mismatches);
      $display("frame %0d: pass one %0d cycles, pass two %0d cycles, %0d cycles from commit to status", frame,
               pass_end[0] - pass_start[0] + 1, pass_end[1] - pass_start[1] + 1, pix_cycle - frame_start);
      frame++;
    end
    if (frame == 0)
      fail("frames.hex holds no frame");

    // nothing may follow the last frame
    repeat (100) @(negedge clk_pix);

    if (mismatches > 0) begin
      fail($sformatf("%0d output quads mismatched", mismatches));
      foreach (tile_errors[key])
        $display("tile (%0d, %0d): %0d mismatched quads", key % 64, key / 64, tile_errors[key]);
    end
    if (extra > 0)
      fail($sformatf("%0d output quads beyond the expected count", extra));

    $display("LARGE SUMMARY %0s: %0d frames, %0d quads in, %0d mismatched quads, %0d cycles", case_dir, frame,
             source_taken, mismatches, pix_cycle);
    if (error_count == 0)
      $display("LARGE PASS %0s", case_dir);
    else
      $fatal(1, "LARGE FAIL %0s: %0d failures", case_dir, error_count);
    $finish;
  end

endmodule
