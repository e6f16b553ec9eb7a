`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS     = 16;
  localparam int MAX_CYCLES = 16384;
  localparam int MARGIN     = 128;  // cycles of each segment beyond the longest chain
  localparam int RESET_CYCLES = 8;  // 80 ns, above the 60 ns minimum of both resets

  // EXPECTED CHAINS
  // One line per chain: chain, length from the chain report, 1 if the traced
  // path inverts an odd number of times.
  int    length   [CHAINS];
  bit    inverted [CHAINS];
  bit    listed   [CHAINS];
  int    longest;
  string expect_file;

  initial begin
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    int fields;

    if (!$value$plusargs("expect=%s", expect_file)) begin
      $display("SCAN ERROR no +expect file given");
      $fatal(1);
    end
    file = $fopen(expect_file, "r");
    if (file == 0) begin
      $display("SCAN ERROR cannot open %s", expect_file);
      $fatal(1);
    end
    longest = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d\n", chain, chain_length, chain_inverted);
      if (fields != 3 || chain < 0 || chain >= CHAINS || chain_length < 1) begin
        $display("SCAN ERROR unreadable line in %s", expect_file);
        $fatal(1);
      end
      length[chain]   = chain_length;
      inverted[chain] = chain_inverted[0];
      listed[chain]   = 1'b1;
      if (chain_length > longest)
        longest = chain_length;
    end
    $fclose(file);
    for (int k = 0; k < CHAINS; k++) begin
      if (!listed[k]) begin
        $display("SCAN ERROR chain %0d missing from %s", k, expect_file);
        $fatal(1);
      end
    end
  end

  // CLOCKS
  // Both clocks shift at 10 ns and are driven in phase.
  logic clk_pix  = 1'b0;
  logic clk_ring = 1'b0;

  always #5 begin
    clk_pix  = ~clk_pix;
    clk_ring = ~clk_ring;
  end

  // DEVICE UNDER TEST
  logic        rst_pix_n  = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        test_mode  = 1'b1;
  logic        scan_en    = 1'b0;
  logic [15:0] scan_in    = '0;
  wire  [15:0] scan_out;

  wire         pix_in_ready;
  wire         hdr_out_valid;
  wire  [79:0] hdr_out_data;
  wire         hdr_out_sof;
  wire         hdr_out_eol;
  wire         ring_out_valid;
  wire         ring_out_sop;
  wire  [31:0] ring_out_data;

  aegaeon_dgs dut (
    .clk_pix        (clk_pix),
    .clk_ring       (clk_ring),
    .rst_pix_n      (rst_pix_n),
    .rst_ring_n     (rst_ring_n),
    .pix_in_valid   (1'b0),
    .pix_in_ready   (pix_in_ready),
    .pix_in_data    (144'd0),
    .pix_in_sof     (1'b0),
    .pix_in_eol     (1'b0),
    .pix_in_pass    (1'b0),
    .hdr_out_valid  (hdr_out_valid),
    .hdr_out_ready  (1'b1),
    .hdr_out_data   (hdr_out_data),
    .hdr_out_sof    (hdr_out_sof),
    .hdr_out_eol    (hdr_out_eol),
    .ring_in_valid  (1'b0),
    .ring_in_sop    (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // SHIFT RECORD
  // sent[k][t] is the value driven in shift cycle t, seen[k][t] the value
  // sampled from scan_out before the edge that ends cycle t.
  logic        sent [CHAINS][MAX_CYCLES];
  logic        seen [CHAINS][MAX_CYCLES];
  logic [31:0] lfsr [CHAINS];

  int segment_cycles;
  int total_cycles;

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // Random pattern, 0-run, 1-run, then random bits again that push the
  // 1-run out.
  function automatic logic stimulus(int chain, int cycle);
    case (cycle / segment_cycles)
      1:       return 1'b0;
      2:       return 1'b1;
      default: return lfsr[chain][31];
    endcase
  endfunction

  function automatic string sense(bit invert);
    return invert ? "inverted" : "true";
  endfunction

  // Cycles of [from, to) in which seen differs from sent delayed by delay
  // cycles, an unknown output counting as a difference.
  function automatic int mismatches(int chain, int delay, bit invert, int from, int to);
    int count = 0;
    for (int t = from; t < to; t++) begin
      if (seen[chain][t] !== (sent[chain][t - delay] ^ invert))
        count++;
    end
    return count;
  endfunction

  function automatic bit aligned(int chain, int delay, bit invert);
    for (int t = delay; t < total_cycles; t++) begin
      if (seen[chain][t] !== (sent[chain][t - delay] ^ invert))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // TEST SEQUENCE
  initial begin
    int failures;
    int measured;
    bit measured_inverted;
    int delay;
    int first;
    int pattern_errors;
    int zero_errors;
    int one_errors;
    bit pass;
    string measured_text;
    string measured_sense;

    #1;
    segment_cycles = longest + MARGIN;
    total_cycles   = 4 * segment_cycles;
    if (total_cycles > MAX_CYCLES) begin
      $display("SCAN ERROR %0d shift cycles exceed the record of %0d", total_cycles, MAX_CYCLES);
      $fatal(1);
    end
    for (int k = 0; k < CHAINS; k++)
      lfsr[k] = 32'h9E37_79B9 ^ (32'h0101_0101 * (k + 1));

    // Resets asserted in test mode, then released before the shift because
    // test mode hands the reset pins straight to the port flops' asynchronous
    // resets, which would hold three chain stages at 0.
    repeat (RESET_CYCLES) @(negedge clk_pix);
    rst_pix_n  = 1'b1;
    rst_ring_n = 1'b1;
    repeat (2) @(negedge clk_pix);
    scan_en = 1'b1;
    @(negedge clk_pix);
    $display("SCAN shift of %0d cycles: %0d random, %0d zeros, %0d ones, %0d random; longest chain %0d",
             total_cycles, segment_cycles, segment_cycles, segment_cycles, segment_cycles, longest);

    // Shift
    for (int t = 0; t < total_cycles; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        seen[k][t] = scan_out[k];
        sent[k][t] = stimulus(k, t);
        scan_in[k] = sent[k][t];
        lfsr[k]    = lfsr_step(lfsr[k]);
      end
      @(negedge clk_pix);
    end

    // Check
    // The measured length is the shortest delay at which the whole record
    // matches in one polarity, which takes in every bit of the first random
    // segment for any delay up to two segments.
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      measured = -1;
      measured_inverted = 1'b0;
      for (delay = 1; delay <= 2 * segment_cycles && measured < 0; delay++) begin
        if (aligned(k, delay, 1'b0)) begin
          measured = delay;
          measured_inverted = 1'b0;
        end else if (aligned(k, delay, 1'b1)) begin
          measured = delay;
          measured_inverted = 1'b1;
        end
      end

      first = length[k];
      pattern_errors = mismatches(k, first, inverted[k], first, first + segment_cycles)
                     + mismatches(k, first, inverted[k], first + 3 * segment_cycles, total_cycles);
      zero_errors    = mismatches(k, first, inverted[k], first + segment_cycles, first + 2 * segment_cycles);
      one_errors     = mismatches(k, first, inverted[k], first + 2 * segment_cycles, first + 3 * segment_cycles);
      pass = pattern_errors == 0 && zero_errors == 0 && one_errors == 0;
      if (!pass)
        failures++;

      if (measured < 0) begin
        measured_text = "none";
        measured_sense = "none";
      end else begin
        measured_text = $sformatf("%0d", measured);
        measured_sense = sense(measured_inverted);
      end
      $display("SCAN chain %0d reported %0d measured %s polarity %s measured %s errors %0d %0d %0d %s",
               k, length[k], measured_text, sense(inverted[k]), measured_sense,
               pattern_errors, zero_errors, one_errors, pass ? "PASS" : "FAIL");
    end

    if (failures == 0)
      $display("SCAN PASS %0d chains", CHAINS);
    else
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

  // Watchdog
  initial begin
    #1ms;
    $display("SCAN ERROR time-out");
    $fatal(1);
  end

endmodule
