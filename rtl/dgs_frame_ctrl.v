// Input register, pass sequencing and fallback causes of the pixel stream.
module dgs_frame_ctrl #(
    parameter TAG_W        = 29,
    parameter CFG_W        = 354,
    parameter STATUS_W     = 49,
    parameter FLUSH_CYCLES = 64
) (
    input  wire                clk,
    input  wire                rst,
    input  wire                rst_n,
    input  wire                scan_en,
    input  wire                scan_in,

    input  wire                pix_in_valid,
    output wire                pix_in_ready,
    input  wire [143:0]        pix_in_data,
    input  wire                pix_in_sof,
    input  wire                pix_in_eol,
    input  wire                pix_in_pass,

    output reg                 q_valid,
    output wire [143:0]        q_data,
    output reg  [TAG_W-1:0]    q_tag,

    input  wire [CFG_W-1:0]    copy_set,
    input  wire                copy_valid,
    output reg  [12:0]         cfg_width,
    output reg  [11:0]         cfg_height,
    output reg  [15:0]         cfg_gain_short,
    output reg  [15:0]         cfg_gain_long,
    output reg  [11:0]         cfg_clip_level,
    output reg  [11:0]         cfg_dark_level,
    output reg  [7:0]          cfg_weight_clip,
    output reg  [7:0]          cfg_weight_dark,
    output reg  [255:0]        cfg_thresholds,

    output reg                 frame_start,
    output reg                 closing_start,
    input  wire                closing_done,
    input  wire                cause_labels,
    input  wire                cause_engine,
    input  wire [11:0]         numbers,
    input  wire [19:0]         regions,
    input  wire [7:0]          peak_live,

    output reg                 two_prime,
    input  wire                two_primed,
    input  wire                apply_space,
    input  wire                apply_empty,

    output reg                 en_one,
    output reg                 en_two,
    output reg                 en_frame,

    output reg                 status_send,
    output wire [STATUS_W-1:0] status_word,
    input  wire                status_busy
);

    localparam [3:0] IDLE   = 4'd0;
    localparam [3:0] ONE    = 4'd1;
    localparam [3:0] CLOSE  = 4'd2;
    localparam [3:0] PRIME  = 4'd3;
    localparam [3:0] WAIT   = 4'd4;
    localparam [3:0] TWO    = 4'd5;
    localparam [3:0] DRAIN  = 4'd6;
    localparam [3:0] FLUSH  = 4'd7;
    localparam [3:0] FINISH = 4'd8;

    reg  [3:0]   state;
    reg  [6:0]   wait_count;                    // cycles in the current state, saturating

    // INPUT REGISTER
    reg          ready_copy;                    // internal copy of pix_in_ready
    reg  [143:0] in_data;
    reg          in_sof;
    reg          in_eol;
    reg          in_pass;
    reg          held;                          // in_* holds a sof quad not yet taken

    wire accept = pix_in_valid & ready_copy;

    always @(posedge clk) begin
        if (ready_copy) begin
            in_data <= pix_in_data;
            in_sof  <= pix_in_sof;
            in_eol  <= pix_in_eol;
            in_pass <= pix_in_pass;
        end
    end

    assign q_data = in_data;

    // POSITION
    reg  [10:0]  x;
    reg  [10:0]  y;
    reg          x_last;                        // x is Wq-1
    reg          y_last;                        // y is Hq-1
    reg  [10:0]  wq_minus2;
    reg  [10:0]  hq_minus2;

    // FRAME FLAGS
    reg          row_length_error;
    reg          early_end;
    reg          no_config;
    reg          no_pass_one;
    reg          sideband_error;
    reg          pass_one_ran;

    wire [2:0]   unit_causes = {cause_engine, 1'b0, cause_labels} & {3{pass_one_ran}};
    wire         falls_back  = |unit_causes | row_length_error | no_config | no_pass_one;
    wire         copy_ok     = copy_valid & copy_set[CFG_W-1];

    // SEQUENCING
    reg  [3:0]   next_state;
    reg          take_quad;
    reg          quad_first;
    reg          quad_pass2;
    reg          use_held;
    reg          hold;
    reg          release_held;
    reg          start_one;
    reg          start_bare_two;
    reg          end_early;
    reg          drop;
    reg          send;

    wire         cur_sof = use_held ? in_sof : pix_in_sof;
    wire         cur_eol = use_held ? in_eol : pix_in_eol;
    wire         at_x_last = x_last & ~quad_first;
    wire         row_end   = cur_eol | at_x_last;
    wire         row_error = cur_eol ^ at_x_last;
    wire         quad_last = row_end & y_last & ~quad_first;

    always @(*) begin
        next_state     = state;
        take_quad      = 1'b0;
        quad_first     = 1'b0;
        quad_pass2     = 1'b0;
        use_held       = 1'b0;
        hold           = 1'b0;
        release_held   = 1'b0;
        start_one      = 1'b0;
        start_bare_two = 1'b0;
        end_early      = 1'b0;
        drop           = 1'b0;
        send           = 1'b0;
        case (state)
            IDLE: begin
                if (accept) begin
                    if (pix_in_sof && !pix_in_pass) begin
                        take_quad  = 1'b1;
                        quad_first = 1'b1;
                        start_one  = 1'b1;
                        next_state = ONE;
                    end else if (pix_in_sof) begin
                        hold           = 1'b1;
                        start_bare_two = 1'b1;
                        next_state     = PRIME;
                    end else begin
                        drop = 1'b1;
                    end
                end
            end
            ONE: begin
                if (accept) begin
                    if (pix_in_sof) begin
                        hold       = 1'b1;
                        end_early  = 1'b1;
                        next_state = FLUSH;
                    end else begin
                        take_quad = 1'b1;
                        if (quad_last)
                            next_state = CLOSE;
                    end
                end
            end
            CLOSE: begin
                if (closing_done)
                    next_state = PRIME;
            end
            PRIME: begin
                if (wait_count >= 7'd3 && two_primed) begin
                    if (held) begin
                        use_held     = 1'b1;
                        release_held = 1'b1;
                        take_quad    = 1'b1;
                        quad_first   = 1'b1;
                        quad_pass2   = 1'b1;
                        next_state   = TWO;
                    end else begin
                        next_state = WAIT;
                    end
                end
            end
            WAIT: begin
                if (accept) begin
                    if (pix_in_sof && pix_in_pass) begin
                        take_quad  = 1'b1;
                        quad_first = 1'b1;
                        quad_pass2 = 1'b1;
                        next_state = TWO;
                    end else if (pix_in_sof) begin
                        hold       = 1'b1;
                        end_early  = 1'b1;
                        next_state = DRAIN;
                    end else begin
                        drop = 1'b1;
                    end
                end
            end
            TWO: begin
                if (accept) begin
                    if (pix_in_sof) begin
                        hold       = 1'b1;
                        end_early  = 1'b1;
                        next_state = DRAIN;
                    end else begin
                        take_quad  = 1'b1;
                        quad_pass2 = 1'b1;
                        if (quad_last)
                            next_state = DRAIN;
                    end
                end
            end
            DRAIN: begin
                if (wait_count >= 7'd4 && apply_empty)
                    next_state = FINISH;
            end
            FLUSH: begin
                if (wait_count >= FLUSH_CYCLES - 1)
                    next_state = FINISH;
            end
            FINISH: begin
                if (!status_busy) begin
                    send       = 1'b1;
                    next_state = IDLE;
                    if (held) begin
                        use_held = 1'b1;
                        if (!in_pass) begin
                            release_held = 1'b1;
                            take_quad    = 1'b1;
                            quad_first   = 1'b1;
                            start_one    = 1'b1;
                            next_state   = ONE;
                        end else begin
                            start_bare_two = 1'b1;
                            next_state     = PRIME;
                        end
                    end
                end
            end
            default: begin
                next_state = IDLE;
            end
        endcase
    end

    wire ready_next = ~rst & (next_state == IDLE || next_state == ONE || next_state == WAIT ||
                              (next_state == TWO && apply_space));

    dgs_port_flop u_ready (
        .clk     (clk),
        .rst_n   (rst_n),
        .d       (ready_next),
        .scan_in (scan_in),
        .scan_en (scan_en),
        .q       (pix_in_ready)
    );

    always @(posedge clk) begin
        if (rst) begin
            state      <= IDLE;
            wait_count <= 7'd0;
            ready_copy <= 1'b0;
            held       <= 1'b0;
        end else begin
            state      <= next_state;
            ready_copy <= ready_next;
            if (next_state != state)
                wait_count <= 7'd0;
            else if (wait_count != 7'h7f)
                wait_count <= wait_count + 7'd1;
            if (hold)
                held <= 1'b1;
            else if (release_held)
                held <= 1'b0;
        end
    end

    // QUAD TO NORMALIZE
    wire [10:0] x_base = quad_first ? 11'd0 : x;
    wire [10:0] y_base = quad_first ? 11'd0 : y;
    wire        fallback_bit = quad_pass2 & (falls_back | row_error);

    always @(posedge clk) begin
        if (rst) begin
            q_valid <= 1'b0;
            q_tag   <= {TAG_W{1'b0}};
        end else begin
            q_valid <= take_quad;
            if (take_quad)
                q_tag <= {quad_pass2, quad_first, quad_last, row_end, cur_sof, cur_eol, fallback_bit, y_base, x_base};
        end
    end

    // The first quad of a pass never closes its row by count and never sits in the last row,
    // because Wq is at least 256 and Hq at least 32, so both flags start at 0.
    always @(posedge clk) begin
        if (rst) begin
            x      <= 11'd0;
            y      <= 11'd0;
            x_last <= 1'b0;
            y_last <= 1'b0;
        end else if (take_quad) begin
            if (row_end) begin
                x      <= 11'd0;
                y      <= y_base + 11'd1;
                x_last <= 1'b0;
                y_last <= ~quad_first & (y == hq_minus2);
            end else begin
                x      <= x_base + 11'd1;
                y      <= y_base;
                x_last <= ~quad_first & (x == wq_minus2);
                y_last <= ~quad_first & y_last;
            end
        end
    end

    // FRAME EVENTS
    always @(posedge clk) begin
        if (rst) begin
            frame_start   <= 1'b0;
            closing_start <= 1'b0;
            two_prime     <= 1'b0;
        end else begin
            frame_start   <= start_one | start_bare_two;
            closing_start <= take_quad & quad_last & ~quad_pass2;
            two_prime     <= (next_state == PRIME) && (state != PRIME);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            row_length_error <= 1'b0;
            early_end        <= 1'b0;
            no_config        <= 1'b0;
            no_pass_one      <= 1'b0;
            sideband_error   <= 1'b0;
            pass_one_ran     <= 1'b0;
        end else begin
            row_length_error <= (row_length_error & ~send) | (take_quad & row_error);
            early_end        <= (early_end & ~send) | end_early;
            no_config        <= (no_config & ~send) | (start_one & ~copy_ok);
            no_pass_one      <= (no_pass_one & ~send) | start_bare_two;
            sideband_error   <= (sideband_error & ~send) | drop;
            pass_one_ran     <= (pass_one_ran & ~send) | start_one;
        end
    end

    // STATUS
    reg [STATUS_W-1:0] status_hold;
    wire [6:0] causes = {no_pass_one, no_config, early_end, row_length_error, unit_causes};

    always @(posedge clk) begin
        if (rst) begin
            status_send <= 1'b0;
            status_hold <= {STATUS_W{1'b0}};
        end else begin
            status_send <= send;
            if (send)
                status_hold <= {pass_one_ran ? regions : 20'd0, pass_one_ran ? peak_live : 8'd0,
                                pass_one_ran ? numbers : 12'd0, sideband_error, |causes, causes};
        end
    end

    assign status_word = status_hold;

    // ACTIVE SET
    // Between frames the active set follows the received copy, so it already holds the right
    // values at the edge that takes the first quad. A missing or out-of-range set is replaced
    // by the reset values.
    wire track = (state == IDLE) || (state == FINISH);

    // No reset of their own: a reset holds the state idle and the copy invalid, so from its second
    // edge on they take the reset values.
    always @(posedge clk) begin
        if (track) begin
            if (copy_ok) begin
                cfg_width  <= copy_set[12:0];
                cfg_height <= copy_set[24:13];
                wq_minus2  <= copy_set[11:1] - 11'd2;
                hq_minus2  <= copy_set[24:14] - 11'd2;
            end else begin
                cfg_width  <= 13'd4096;
                cfg_height <= 12'd3072;
                wq_minus2  <= 11'd2046;
                hq_minus2  <= 11'd1534;
            end
            if (copy_ok) begin
                cfg_gain_short  <= copy_set[40:25];
                cfg_gain_long   <= copy_set[56:41];
                cfg_clip_level  <= copy_set[68:57];
                cfg_dark_level  <= copy_set[80:69];
                cfg_weight_clip <= copy_set[88:81];
                cfg_weight_dark <= copy_set[96:89];
                cfg_thresholds  <= copy_set[352:97];
            end else begin
                cfg_gain_short  <= 16'd16384;
                cfg_gain_long   <= 16'd256;
                cfg_clip_level  <= 12'd4000;
                cfg_dark_level  <= 12'd64;
                cfg_weight_clip <= 8'h10;
                cfg_weight_dark <= 8'h08;
                cfg_thresholds  <= {16{16'd256}};
            end
        end
    end

    // CLOCK ENABLES
    // Held on during reset so that every gated flop sees the reset. The pass-one clock also runs
    // while the status is sent and at the start of a pass two without pass one, so the pass-one
    // units stop together with region_close and take every frame_start.
    always @(posedge clk) begin
        if (rst) begin
            en_one   <= 1'b1;
            en_two   <= 1'b1;
            en_frame <= 1'b1;
        end else begin
            en_one   <= next_state == ONE || next_state == CLOSE || next_state == FLUSH || next_state == FINISH ||
                        start_bare_two;
            en_two   <= next_state == PRIME || next_state == WAIT || next_state == TWO || next_state == DRAIN;
            en_frame <= next_state != IDLE;
        end
    end

endmodule
