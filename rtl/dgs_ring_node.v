// Register ring node with the block's register file.
module dgs_ring_node #(
    parameter CFG_W    = 354,
    parameter STATUS_W = 49
) (
    input  wire                clk,
    input  wire                rst,
    input  wire                rst_n,
    input  wire                scan_en,
    input  wire                scan_in,

    input  wire                ring_in_valid,
    input  wire                ring_in_sop,
    input  wire [31:0]         ring_in_data,
    output wire                ring_out_valid,
    output reg                 ring_out_sop,
    output reg  [31:0]         ring_out_data,

    output reg  [CFG_W-1:0]    committed_set,
    output reg                 committed,
    output reg                 commit_pulse,
    input  wire                config_busy,

    input  wire                status_valid,
    input  wire [STATUS_W-1:0] status_word
);

    localparam [31:0] ID_VALUE = 32'h4447_5311;

    // STAGING SET
    reg  [12:0]  width;
    reg  [11:0]  height;
    reg  [15:0]  gain_short;
    reg  [15:0]  gain_long;
    reg  [11:0]  clip_level;
    reg  [11:0]  dark_level;
    reg  [15:0]  score_weights;
    reg  [255:0] thresholds;

    // STATUS REGISTERS
    reg  [15:0]  frames_ended;
    reg          last_fell_back;
    reg          last_sideband_error;
    reg  [6:0]   last_causes;
    reg  [111:0] cause_counts;                  // seven 16-bit counters
    reg  [11:0]  last_numbers;
    reg  [7:0]   last_peak_live;
    reg  [19:0]  last_regions;

    // INPUT WORD
    wire        in_write = ring_in_data[31];
    wire        in_done  = ring_in_data[30];
    wire [7:0]  in_hops  = ring_in_data[29:22];
    wire [7:0]  in_addr  = ring_in_data[7:0];

    reg         framed;                         // a sop has been seen since reset
    reg         pending;                        // last word was a header for this node
    reg         pending_write;
    reg  [7:0]  pending_addr;

    wire        take      = ring_in_valid & (framed | ring_in_sop);
    wire        header    = take & ring_in_sop;
    wire        for_us    = header & ~in_done & (in_hops == 8'd0);
    wire        execute   = take & ~ring_in_sop & pending;
    wire        do_write  = execute & pending_write;
    wire        do_read   = execute & ~pending_write;

    // READ MULTIPLEXER
    reg  [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        case (pending_addr)
            8'h00: read_value = ID_VALUE;
            8'h01: read_value = {30'd0, committed, config_busy};
            8'h02: read_value = {19'd0, width};
            8'h03: read_value = {20'd0, height};
            8'h04: read_value = {16'd0, gain_short};
            8'h05: read_value = {16'd0, gain_long};
            8'h06: read_value = {20'd0, clip_level};
            8'h07: read_value = {20'd0, dark_level};
            8'h08: read_value = {16'd0, score_weights};
            8'h20: read_value = {14'd0, last_sideband_error, last_fell_back, frames_ended};
            8'h21: read_value = {25'd0, last_causes};
            8'h22: read_value = {16'd0, cause_counts[15:0]};
            8'h23: read_value = {16'd0, cause_counts[31:16]};
            8'h24: read_value = {16'd0, cause_counts[47:32]};
            8'h25: read_value = {16'd0, cause_counts[63:48]};
            8'h26: read_value = {16'd0, cause_counts[79:64]};
            8'h27: read_value = {16'd0, cause_counts[95:80]};
            8'h28: read_value = {16'd0, cause_counts[111:96]};
            8'h29: read_value = {8'd0, last_peak_live, 4'd0, last_numbers};
            8'h2A: read_value = {12'd0, last_regions};
            default: begin
                if (pending_addr[7:4] == 4'h1)
                    read_value = {16'd0, thresholds[16*pending_addr[3:0] +: 16]};
            end
        endcase
    end

    // OUTPUT WORD
    reg [31:0] out_data;

    always @(*) begin
        out_data = ring_in_data;
        if (header && !in_done) begin
            if (in_hops != 8'd0)
                out_data[29:22] = in_hops - 8'd1;
            else
                out_data[30] = 1'b1;
        end
        if (do_read)
            out_data = read_value;
    end

    dgs_port_flop u_out_valid (
        .clk     (clk),
        .rst_n   (rst_n),
        .d       (take & ~rst),
        .scan_in (scan_in),
        .scan_en (scan_en),
        .q       (ring_out_valid)
    );

    always @(posedge clk) begin
        if (rst) begin
            ring_out_sop  <= 1'b0;
            ring_out_data <= 32'd0;
            framed        <= 1'b0;
            pending       <= 1'b0;
            pending_write <= 1'b0;
            pending_addr  <= 8'd0;
        end else begin
            ring_out_sop  <= header;
            ring_out_data <= out_data;
            if (header)
                framed <= 1'b1;
            pending <= for_us;
            if (for_us) begin
                pending_write <= in_write;
                pending_addr  <= in_addr;
            end
        end
    end

    // WRITES AND COMMIT
    // Thresholds are written through constant part-selects. A part-select with a register offset on
    // the left-hand side is written out by Yosys as a negative-offset select, which Verilator misreads.
    wire commit = do_write && pending_addr == 8'h01 && ring_in_data[0] && !config_busy;

    integer slot;
    always @(posedge clk) begin
        if (rst) begin
            width         <= 13'd4096;
            height        <= 12'd3072;
            gain_short    <= 16'd16384;
            gain_long     <= 16'd256;
            clip_level    <= 12'd4000;
            dark_level    <= 12'd64;
            score_weights <= 16'h0810;
            thresholds    <= {16{16'd256}};
        end else if (do_write) begin
            case (pending_addr)
                8'h02: width         <= ring_in_data[12:0];
                8'h03: height        <= ring_in_data[11:0];
                8'h04: gain_short    <= ring_in_data[15:0];
                8'h05: gain_long     <= ring_in_data[15:0];
                8'h06: clip_level    <= ring_in_data[11:0];
                8'h07: dark_level    <= ring_in_data[11:0];
                8'h08: score_weights <= ring_in_data[15:0];
                default: begin
                    for (slot = 0; slot < 16; slot = slot + 1)
                        if (pending_addr == {4'h1, slot[3:0]})
                            thresholds[16*slot +: 16] <= ring_in_data[15:0];
                end
            endcase
        end
    end

    // Frame sizes outside the specified range make the set invalid in the pixel domain
    wire width_ok  = !width[0] && width >= 13'd512 && width <= 13'd4096;
    wire height_ok = !height[0] && height >= 12'd64 && height <= 12'd3072;

    always @(posedge clk) begin
        if (rst) begin
            committed     <= 1'b0;
            commit_pulse  <= 1'b0;
        end else begin
            commit_pulse <= commit;
            if (commit)
                committed <= 1'b1;
        end
    end

    // No transfer starts before the first commit, so the set itself needs no reset
    always @(posedge clk) begin
        if (commit)
            committed_set <= {width_ok & height_ok, thresholds, score_weights, dark_level, clip_level,
                              gain_long, gain_short, height, width};
    end

    // STATUS UPDATE
    wire [6:0]  status_causes   = status_word[6:0];
    wire        status_fell     = status_word[7];
    wire        status_sideband = status_word[8];
    wire [11:0] status_numbers  = status_word[20:9];
    wire [7:0]  status_peak     = status_word[28:21];
    wire [19:0] status_regions  = status_word[48:29];

    integer c;

    always @(posedge clk) begin
        if (rst) begin
            frames_ended        <= 16'd0;
            last_fell_back      <= 1'b0;
            last_sideband_error <= 1'b0;
            last_causes         <= 7'd0;
            cause_counts        <= 112'd0;
            last_numbers        <= 12'd0;
            last_peak_live      <= 8'd0;
            last_regions        <= 20'd0;
        end else if (status_valid) begin
            frames_ended        <= frames_ended + 16'd1;
            last_fell_back      <= status_fell;
            last_sideband_error <= status_sideband;
            last_causes         <= status_causes;
            last_numbers        <= status_numbers;
            last_peak_live      <= status_peak;
            last_regions        <= status_regions;
            for (c = 0; c < 7; c = c + 1) begin
                if (status_causes[c] && cause_counts[16*c +: 16] != 16'hffff)
                    cause_counts[16*c +: 16] <= cause_counts[16*c +: 16] + 16'd1;
            end
        end
    end

endmodule
