// Builds the tile map from the labeled stream in pass one and serves tile entries in pass two.
module dgs_tile_map (
    input  wire        clk,
    input  wire        rst,
    input  wire        frame_start,
    input  wire [11:0] cfg_height,

    // labeled stream
    input  wire        l_valid,
    input  wire        l_flag,
    input  wire [7:0]  l_label,
    input  wire [10:0] l_x,
    input  wire [10:0] l_y,
    input  wire        l_row_end,

    // numbers of the tiles' first regions
    input  wire        rq_taken,
    input  wire        rq_parity,
    input  wire        an_valid,
    input  wire [11:0] an_cnum,
    input  wire [5:0]  an_tx,
    input  wire        an_parity,
    output reg         an_space,
    output reg         tiles_done,

    // pass-two tile requests
    input  wire        tq_valid,
    input  wire [5:0]  tq_tx,
    input  wire [5:0]  tq_ty,
    output reg         tr_valid,
    output reg  [3:0]  tr_v,
    output reg  [1:0]  tr_src,

    // source of a creation number
    output reg         ct_req,
    output reg  [11:0] ct_cnum,
    input  wire [1:0]  ct_src
);

    wire [10:0] last_y;

    assign last_y = cfg_height[11:1] - 1'b1;

    wire clear = rst | frame_start;

    // STREAM INPUT
    reg        in_valid;
    reg        in_flag;
    reg        in_labeled;
    reg [10:0] in_x;
    reg [10:0] in_y;
    reg        in_row_end;

    always @(posedge clk) begin
        if (rst)
            in_valid <= 1'b0;
        else
            in_valid <= l_valid;
    end

    always @(posedge clk) begin
        in_flag <= l_flag;
        in_labeled <= (l_label != 8'd0);
        in_x <= l_x;
        in_y <= l_y;
        in_row_end <= l_row_end;
    end

    // SEGMENT SUM
    // A segment is one quad row of one tile, from x = 32 tx to the tile's last column or the row end.
    reg  [5:0]  segment_count;
    reg         segment_found;
    wire        segment_start;
    wire        segment_end;
    wire [5:0]  count_next;
    wire        found_next;

    assign segment_start = (in_x[4:0] == 5'd0);
    assign segment_end = (in_x[4:0] == 5'd31) || in_row_end;
    assign count_next = (segment_start ? 6'd0 : segment_count) + in_flag;
    assign found_next = (segment_found && !segment_start) || in_labeled;

    always @(posedge clk) begin
        if (in_valid) begin
            segment_count <= count_next;
            segment_found <= found_next;
        end
    end

    // COLUMN STATE UPDATE
    // tmap3 words {0, ty[0], tx} hold each tile column's running state for two tile rows: bits 10:0
    // count, bit 11 found (a labeled quad). The first quad row of a tile row starts from zero
    // without a read.
    reg        event_valid [1:3];
    reg [5:0]  event_count [1:3];
    reg        event_found [1:3];
    reg [5:0]  event_tx [1:3];
    reg [5:0]  event_ty [1:3];
    reg        event_first_row [1:3];
    reg        event_last_row [1:3];
    reg        event_frame_end [1:3];
    reg        event_row_end [1:3];

    always @(posedge clk) begin
        if (rst) begin
            event_valid[1] <= 1'b0;
            event_valid[2] <= 1'b0;
            event_valid[3] <= 1'b0;
        end else begin
            event_valid[1] <= in_valid && segment_end;
            event_valid[2] <= event_valid[1];
            event_valid[3] <= event_valid[2];
        end
    end

    always @(posedge clk) begin
        event_count[1] <= count_next;
        event_found[1] <= found_next;
        event_tx[1] <= in_x[10:5];
        event_ty[1] <= in_y[10:5];
        event_first_row[1] <= (in_y[4:0] == 5'd0);
        event_last_row[1] <= (in_y[4:0] == 5'd31) || (in_y == last_y);
        event_frame_end[1] <= (in_y == last_y);
        event_row_end[1] <= in_row_end;
        event_count[2] <= event_count[1];
        event_found[2] <= event_found[1];
        event_tx[2] <= event_tx[1];
        event_ty[2] <= event_ty[1];
        event_first_row[2] <= event_first_row[1];
        event_last_row[2] <= event_last_row[1];
        event_frame_end[2] <= event_frame_end[1];
        event_row_end[2] <= event_row_end[1];
        event_count[3] <= event_count[2];
        event_found[3] <= event_found[2];
        event_tx[3] <= event_tx[2];
        event_ty[3] <= event_ty[2];
        event_first_row[3] <= event_first_row[2];
        event_last_row[3] <= event_last_row[2];
        event_frame_end[3] <= event_frame_end[2];
        event_row_end[3] <= event_row_end[2];
    end

    wire        state_read;
    reg  [63:0] state_word;
    wire [10:0] old_count;
    wire        old_found;
    wire [10:0] new_count;
    wire        new_found;
    wire [63:0] state_rdata;

    assign state_read = event_valid[1] && !event_first_row[1];

    always @(posedge clk) begin
        state_word <= state_rdata;
    end

    assign old_count = event_first_row[3] ? 11'd0 : state_word[10:0];
    assign old_found = !event_first_row[3] && state_word[11];
    assign new_count = old_count + event_count[3];
    assign new_found = old_found || event_found[3];

    // A write waits while the port reads for a later segment. Two segment ends three cycles apart
    // meet here, which only the last, short segment of a row can cause.
    reg        state_write;
    reg [6:0]  state_write_column;
    reg [11:0] state_write_data;
    wire       state_write_issue;

    assign state_write_issue = state_write && !state_read;

    always @(posedge clk) begin
        if (rst)
            state_write <= 1'b0;
        else if (event_valid[3])
            state_write <= 1'b1;
        else if (state_write_issue)
            state_write <= 1'b0;
    end

    always @(posedge clk) begin
        if (event_valid[3]) begin
            state_write_column <= {event_ty[3][0], event_tx[3]};
            state_write_data <= {new_found, new_count};
        end
    end

    // NUMBER ANSWERS
    // Each tile's number has a word of its own, {1, ty[0], tx}, written by its answer alone, so no
    // segment write can clear it. Answers wait here while the port serves the segments.
    reg  [18:0] answer_mem [0:7];
    reg  [3:0]  answer_write;
    reg  [3:0]  answer_read;
    wire [3:0]  answer_count = answer_write - answer_read;
    wire        answer_any = (answer_write != answer_read);
    wire [18:0] answer_head = answer_mem[answer_read[2:0]];
    wire        answer_issue = answer_any && !state_read && !state_write;
    reg  [6:0]  outstanding [0:1];           // requests taken and not yet written, per tile row parity

    always @(posedge clk) begin
        if (an_valid)
            answer_mem[answer_write[2:0]] <= {an_parity, an_tx, an_cnum};
        if (clear) begin
            answer_write <= 4'd0;
            answer_read <= 4'd0;
            an_space <= 1'b1;
        end else begin
            if (an_valid)
                answer_write <= answer_write + 4'd1;
            if (answer_issue)
                answer_read <= answer_read + 4'd1;
            an_space <= (answer_count < 4'd4);
        end
    end

    integer side;
    always @(posedge clk) begin
        for (side = 0; side < 2; side = side + 1)
            if (clear)
                outstanding[side] <= 7'd0;
            else
                outstanding[side] <= outstanding[side] + {6'd0, rq_taken && (rq_parity == side[0])}
                                     - {6'd0, answer_issue && (answer_head[18] == side[0])};
    end

    // FINAL ENTRIES
    // A tile row's final entries are written once its last segment has been stored and every number
    // request it made has been answered. Each tile takes a read of its state word and of its number
    // word, and four tiles share a word of the final map. The last tile row is written while the
    // frame closes.
    localparam [2:0] F_IDLE   = 3'd0;
    localparam [2:0] F_STATE  = 3'd1;
    localparam [2:0] F_LATCH  = 3'd2;
    localparam [2:0] F_NUMBER = 3'd3;
    localparam [2:0] F_ENTRY  = 3'd4;

    reg  [1:0]  row_ready;                   // a finished tile row waits, per parity
    reg  [5:0]  row_ty [0:1];
    reg  [5:0]  row_last_tx [0:1];
    reg  [1:0]  row_frame_end;

    reg  [2:0]  final_state;
    reg         final_parity;
    reg  [5:0]  final_ty;
    reg  [5:0]  final_tx;
    reg  [5:0]  final_last_tx;
    reg         final_frame_end;
    reg  [11:0] final_tile_state;            // {found, count}
    wire        final_port = !state_read && !state_write && !answer_any;
    wire        final_read = final_port && ((final_state == F_STATE) || (final_state == F_NUMBER));
    wire [1:0]  final_go;

    assign final_go[0] = row_ready[0] && (outstanding[0] == 7'd0);
    assign final_go[1] = row_ready[1] && (outstanding[1] == 7'd0);

    wire        finish_row = event_valid[3] && event_last_row[3] && event_row_end[3];
    wire        final_next = (final_state == F_ENTRY);
    wire        final_end = final_next && (final_tx == final_last_tx);

    integer row;
    always @(posedge clk) begin
        for (row = 0; row < 2; row = row + 1) begin
            if (clear)
                row_ready[row] <= 1'b0;
            else if (finish_row && (event_ty[3][0] == row[0]))
                row_ready[row] <= 1'b1;
            else if ((final_state == F_IDLE) && final_go[row] && (row[0] == !final_go[0]))
                row_ready[row] <= 1'b0;
            if (finish_row && (event_ty[3][0] == row[0])) begin
                row_ty[row] <= event_ty[3];
                row_last_tx[row] <= event_tx[3];
                row_frame_end[row] <= event_frame_end[3];
            end
        end
    end

    always @(posedge clk) begin
        if (clear) begin
            final_state <= F_IDLE;
            tiles_done <= 1'b0;
        end else begin
            case (final_state)
                F_IDLE: begin
                    if (final_go != 2'd0) begin
                        final_parity <= !final_go[0];
                        final_ty <= row_ty[!final_go[0]];
                        final_last_tx <= row_last_tx[!final_go[0]];
                        final_frame_end <= row_frame_end[!final_go[0]];
                        final_tx <= 6'd0;
                        final_state <= F_STATE;
                    end
                end
                F_STATE: begin
                    if (final_read)
                        final_state <= F_LATCH;
                end
                F_LATCH: begin
                    final_state <= F_NUMBER;
                end
                F_NUMBER: begin
                    if (final_read)
                        final_state <= F_ENTRY;
                end
                F_ENTRY: begin
                    final_tx <= final_tx + 6'd1;
                    if (final_end) begin
                        final_state <= F_IDLE;
                        if (final_frame_end)
                            tiles_done <= 1'b1;
                    end else begin
                        final_state <= F_STATE;
                    end
                end
                default: final_state <= F_IDLE;
            endcase
        end
        if (final_state == F_LATCH)
            final_tile_state <= state_rdata[11:0];
    end

    reg  [7:0]  tmap3_addr;
    reg  [63:0] tmap3_wdata;

    always @(*) begin
        if (state_read) begin
            tmap3_addr = {1'b0, event_ty[1][0], event_tx[1]};
            tmap3_wdata = 64'd0;
        end else if (state_write) begin
            tmap3_addr = {1'b0, state_write_column};
            tmap3_wdata = {52'd0, state_write_data};
        end else if (answer_any) begin
            tmap3_addr = {1'b1, answer_head[18:12]};
            tmap3_wdata = {52'd0, answer_head[11:0]};
        end else begin
            tmap3_addr = {final_state == F_NUMBER, final_parity, final_tx};
            tmap3_wdata = 64'd0;
        end
    end

    dgs_sram_256x64 tmap3 (
        .clk(clk),
        .ce(state_read || state_write_issue || answer_issue || final_read),
        .we(!state_read && (state_write || answer_any)),
        .addr(tmap3_addr),
        .wdata(tmap3_wdata),
        .rdata(state_rdata)
    );

    wire [10:0] final_count;
    wire [3:0]  coverage_raw;
    wire [3:0]  coverage;
    wire [15:0] final_entry;
    reg  [15:0] gathered [0:2];
    wire        word_done;
    wire [1:0]  slot;

    // min(15, (count + 63) >> 6) for counts up to 1,024
    assign final_count = final_tile_state[10:0];
    assign coverage_raw = final_count[9:6] + (|final_count[5:0]);
    assign coverage = (final_count[10] || (final_count[9:6] == 4'd15 && |final_count[5:0])) ? 4'd15 : coverage_raw;
    assign final_entry = {coverage, final_tile_state[11] ? state_rdata[11:0] : 12'd0};
    assign slot = final_tx[1:0];
    assign word_done = (slot == 2'd3) || final_end;

    always @(posedge clk) begin
        if (final_next) begin
            if (slot == 2'd0)
                gathered[0] <= final_entry;
            if (slot == 2'd1)
                gathered[1] <= final_entry;
            if (slot == 2'd2)
                gathered[2] <= final_entry;
        end
    end

    reg        final_write;
    reg [1:0]  final_bank;
    reg [7:0]  final_addr;
    reg [63:0] final_word;

    always @(posedge clk) begin
        if (rst)
            final_write <= 1'b0;
        else
            final_write <= final_next && word_done;
    end

    always @(posedge clk) begin
        final_bank <= final_ty[5:4];
        final_addr <= {final_ty[3:0], final_tx[5:2]};
        final_word[15:0] <= (slot == 2'd0) ? final_entry : gathered[0];
        final_word[31:16] <= (slot == 2'd1) ? final_entry : ((slot > 2'd1) ? gathered[1] : 16'd0);
        final_word[47:32] <= (slot == 2'd2) ? final_entry : ((slot > 2'd2) ? gathered[2] : 16'd0);
        final_word[63:48] <= (slot == 2'd3) ? final_entry : 16'd0;
    end

    // TILE REQUESTS
    // Tile row ty is in bank ty >> 4 at word {ty[3:0], tx[5:2]}, entry tx[1:0].
    reg        request_valid [1:4];
    reg [5:0]  request_tx [1:3];
    reg [1:0]  request_bank [1:2];
    reg [63:0] request_word;
    reg [3:0]  request_v;
    reg [11:0] request_cnum;

    always @(posedge clk) begin
        if (rst) begin
            request_valid[1] <= 1'b0;
            request_valid[2] <= 1'b0;
            request_valid[3] <= 1'b0;
            request_valid[4] <= 1'b0;
        end else begin
            request_valid[1] <= tq_valid;
            request_valid[2] <= request_valid[1];
            request_valid[3] <= request_valid[2];
            request_valid[4] <= request_valid[3];
        end
    end

    reg [5:0] request_ty;

    always @(posedge clk) begin
        request_tx[1] <= tq_tx;
        request_ty <= tq_ty;
        request_tx[2] <= request_tx[1];
        request_tx[3] <= request_tx[2];
        request_bank[1] <= tq_ty[5:4];
        request_bank[2] <= request_bank[1];
    end

    wire [63:0] bank_rdata [0:2];

    genvar i;

    generate
        for (i = 0; i < 3; i = i + 1) begin : gen_bank
            wire bank_write;
            wire bank_read;

            assign bank_write = final_write && (final_bank == i);
            assign bank_read = request_valid[1] && (request_bank[1] == i);

            dgs_sram_256x64 tmap (
                .clk(clk),
                .ce(bank_write || bank_read),
                .we(bank_write),
                .addr(bank_write ? final_addr : {request_ty[3:0], request_tx[1][5:2]}),
                .wdata(final_word),
                .rdata(bank_rdata[i])
            );
        end
    endgenerate

    always @(posedge clk) begin
        case (request_bank[2])
            2'd0: request_word <= bank_rdata[0];
            2'd1: request_word <= bank_rdata[1];
            default: request_word <= bank_rdata[2];
        endcase
    end

    // Creation numbers beyond the table only come from a map that no pass one wrote
    always @(posedge clk) begin
        {request_v, request_cnum} <= request_word[16*request_tx[3][1:0] +: 16];
    end

    always @(posedge clk) begin
        if (rst)
            ct_req <= 1'b0;
        else
            ct_req <= request_valid[4] && (request_v != 4'd0) && (request_cnum[11:10] != 2'b11);
    end

    // ct_src answers two cycles after ct_req, so the entry waits three stages
    reg       answer_valid [1:3];
    reg [3:0] answer_v [1:3];
    reg       answer_asked [1:3];

    always @(posedge clk) begin
        ct_cnum <= request_cnum;
    end

    always @(posedge clk) begin
        if (rst) begin
            answer_valid[1] <= 1'b0;
            answer_valid[2] <= 1'b0;
            answer_valid[3] <= 1'b0;
            tr_valid <= 1'b0;
        end else begin
            answer_valid[1] <= request_valid[4];
            answer_valid[2] <= answer_valid[1];
            answer_valid[3] <= answer_valid[2];
            tr_valid <= answer_valid[3];
        end
    end

    always @(posedge clk) begin
        answer_v[1] <= request_v;
        answer_asked[1] <= (request_v != 4'd0) && (request_cnum[11:10] != 2'b11);
        answer_v[2] <= answer_v[1];
        answer_asked[2] <= answer_asked[1];
        answer_v[3] <= answer_v[2];
        answer_asked[3] <= answer_asked[2];
        tr_v <= answer_v[3];
        tr_src <= answer_asked[3] ? ct_src : 2'd0;
    end

endmodule
