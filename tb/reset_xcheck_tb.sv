`timescale 1ns/1ps

module reset_xcheck_tb;

  // SETTINGS
  real pix_period_ns;
  real reset_ns;
  int  idle_cycles;
  int  limit_cycles;

  localparam int QUADS_TWO = 8;            // pass-two quads of the burst, from idle
  localparam int QUADS_ONE = 4;            // pass-one quads that end that frame early
  localparam logic [7:0] REG_STATUS = 8'h20;

  initial begin
    pix_period_ns = 1.156;
    reset_ns      = 60.0;
    idle_cycles   = 2600;                  // about 300 clk_ring cycles
    limit_cycles  = 6000;
    void'($value$plusargs("period_ns=%f", pix_period_ns));
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("limit_cycles=%d", limit_cycles));
  end

  // CLOCKS
  logic clk_pix  = 1'b0;
  logic clk_ring = 1'b0;

  initial begin
    #0.001;
    forever #(pix_period_ns / 2.0) clk_pix = ~clk_pix;
  end

  // The ring clock starts at an odd offset so that its edges rarely meet the pixel clock's.
  initial begin
    #3.3;
    forever #5.0 clk_ring = ~clk_ring;
  end

  // PORTS
  logic         rst_pix_n     = 1'b1;
  logic         rst_ring_n    = 1'b1;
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
    .test_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // FAILURES
  int failures = 0;

  initial $timeformat(-9, 3, " ns", 0);

  function automatic void fail(string message);
    failures++;
    $display("XCHECK FAIL: %0t: %0s", $realtime, message);
    if (failures >= 20) begin
      $display("XCHECK FAIL: %0d failures, run stopped", failures);
      $finish;
    end
  endfunction

  // UNKNOWN OUTPUTS
  // Sampled in the middle of each cycle of the output's own clock. Handshake and ring outputs must be known
  // in every cycle once the domain's reset pin has risen. The HDR sideband and data are judged only while
  // hdr_out_valid is 1, because the output register is not reset.
  bit pix_live  = 1'b0;
  bit ring_live = 1'b0;
  int pix_checked  = 0;
  int ring_checked = 0;
  int pix_unknown  = 0;
  int ring_unknown = 0;

  function automatic int judge(string name, logic [79:0] value, int width);
    logic [79:0] mask;
    mask = (80'd1 << width) - 80'd1;
    if ((^(value & mask)) === 1'bx) begin
      if (width == 1)
        fail($sformatf("%0s is %b", name, value[0]));
      else
        fail($sformatf("%0s is %h", name, value & mask));
      return 1;
    end
    return 0;
  endfunction

  always @(negedge clk_pix) begin
    if (pix_live) begin
      pix_checked++;
      pix_unknown += judge("pix_in_ready", pix_in_ready, 1);
      pix_unknown += judge("hdr_out_valid", hdr_out_valid, 1);
      if (hdr_out_valid === 1'b1) begin
        pix_unknown += judge("hdr_out_sof while valid", hdr_out_sof, 1);
        pix_unknown += judge("hdr_out_eol while valid", hdr_out_eol, 1);
        pix_unknown += judge("hdr_out_data while valid", hdr_out_data, 80);
      end
    end
  end

  always @(negedge clk_ring) begin
    if (ring_live) begin
      ring_checked++;
      ring_unknown += judge("ring_out_valid", ring_out_valid, 1);
      ring_unknown += judge("ring_out_sop", ring_out_sop, 1);
      ring_unknown += judge("ring_out_data", ring_out_data, 32);
    end
  end

  // While a reset is asserted the three port-qualifying flops must read 0.
  bit pixel_reset_on = 1'b0;
  bit ring_reset_on  = 1'b0;

  always @(negedge clk_pix) begin
    if (pixel_reset_on && (pix_in_ready !== 1'b0 || hdr_out_valid !== 1'b0))
      fail($sformatf("pix_in_ready %b and hdr_out_valid %b in pixel reset", pix_in_ready, hdr_out_valid));
  end

  always @(negedge clk_ring) begin
    if (ring_reset_on && ring_out_valid !== 1'b0)
      fail($sformatf("ring_out_valid %b in ring reset", ring_out_valid));
  end

  // SINK
  int quads_out = 0;

  always @(posedge clk_pix) begin
    if (pix_live && hdr_out_valid === 1'b1 && hdr_out_ready === 1'b1)
      quads_out++;
  end

  // Three cycles of back-pressure in the middle of the burst
  int sink_cycle = 0;

  always @(negedge clk_pix) begin
    if (quads_out > 0 && sink_cycle < 16)
      sink_cycle++;
    hdr_out_ready <= !(sink_cycle >= 2 && sink_cycle < 5);
  end

  // SOURCE
  int quads_in = 0;

  task automatic send_quad(bit sof, bit pass, int number);
    @(negedge clk_pix);
    pix_in_valid = 1'b1;
    pix_in_sof   = sof;
    pix_in_pass  = pass;
    pix_in_eol   = 1'b0;
    for (int lane = 0; lane < 12; lane++)
      pix_in_data[12*lane +: 12] = 12'(200 + 97 * lane + 13 * number);
    @(posedge clk_pix);
    while (pix_in_ready !== 1'b1)
      @(posedge clk_pix);
    quads_in++;
    @(negedge clk_pix);
    pix_in_valid = 1'b0;
    pix_in_sof   = 1'b0;
    pix_in_pass  = 1'b0;
    pix_in_data  = '0;
  endtask

  // RING
  logic [31:0] status_read;
  bit          status_seen = 1'b0;
  bit          header_seen = 1'b0;

  always @(posedge clk_ring) begin
    if (ring_live && ring_out_valid === 1'b1) begin
      if (ring_out_sop === 1'b1) begin
        header_seen <= ring_out_data[30] === 1'b1 && ring_out_data[7:0] === REG_STATUS;
      end else begin
        if (header_seen) begin
          status_read <= ring_out_data;
          status_seen <= 1'b1;
        end
        header_seen <= 1'b0;
      end
    end
  end

  task automatic ring_read(logic [7:0] address);
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_sop   = 1'b1;
    ring_in_data  = {1'b0, 1'b0, 8'd0, 14'd0, address};
    @(negedge clk_ring);
    ring_in_sop   = 1'b0;
    ring_in_data  = '0;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
  endtask

  // WATCHDOG
  initial begin
    #1;
    repeat (limit_cycles) @(posedge clk_pix);
    fail($sformatf("no end after %0d clk_pix cycles", limit_cycles));
    $display("XCHECK FAIL: time-out");
    $finish;
  end

  // SEQUENCE
  initial begin
    #2.0;
    rst_pix_n      = 1'b0;
    rst_ring_n     = 1'b0;
    #0.1;
    pixel_reset_on = 1'b1;
    ring_reset_on  = 1'b1;
    #(reset_ns - 0.1);
    rst_pix_n      = 1'b1;
    rst_ring_n     = 1'b1;
    pixel_reset_on = 1'b0;
    ring_reset_on  = 1'b0;
    pix_live       = 1'b1;
    ring_live      = 1'b1;
    $display("reset: both resets held %0.1f ns, released at %0.3f ns", reset_ns, $realtime);

    // Idle inputs
    repeat (idle_cycles) @(posedge clk_pix);
    $display("idle: %0d clk_pix cycles, %0d clk_ring cycles, %0d unknown samples",
             pix_checked, ring_checked, pix_unknown + ring_unknown);

    // Burst: pass two without pass one, then pass one, which ends that frame early
    for (int quad = 0; quad < QUADS_TWO; quad++)
      send_quad(quad == 0, 1'b1, quad);
    for (int quad = 0; quad < QUADS_ONE; quad++)
      send_quad(quad == 0, 1'b0, QUADS_TWO + quad);
    repeat (100) @(posedge clk_pix);
    ring_read(REG_STATUS);
    repeat (20) @(posedge clk_ring);

    // Results
    $display("burst: %0d quads in, %0d pass-two quads out", quads_in, quads_out);
    if (quads_out != QUADS_TWO)
      fail($sformatf("%0d pass-two quads out for %0d in", quads_out, QUADS_TWO));
    if (!status_seen)
      fail("no reply to the STATUS read");
    else
      $display("ring: STATUS reads %h", status_read);
    $display("checked: %0d clk_pix cycles, %0d clk_ring cycles, %0d unknown samples",
             pix_checked, ring_checked, pix_unknown + ring_unknown);
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d failures", failures);
    $finish;
  end

endmodule
