// Merge, number and close engine: operation queue, equivalence table, scores, creation table and link sweep.
module dgs_region_close #(
    parameter LABELS = 256
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         frame_start,

    input  wire         mg_valid,
    input  wire [7:0]   mg_loser,
    input  wire [7:0]   mg_survivor,
    input  wire         rq_valid,
    input  wire [7:0]   rq_label,
    input  wire [5:0]   rq_tx,
    input  wire         rq_parity,
    output wire         rq_taken,
    input  wire         cl_valid,
    input  wire [7:0]   cl_label,
    output reg          cl_ready,
    input  wire         rm_valid,
    input  wire         rm_late,
    input  wire         fe_valid,

    input  wire         l_valid,
    input  wire         l_new,
    input  wire [7:0]   l_label,

    input  wire [7:0]   cfg_clip_weight,
    input  wire [7:0]   cfg_dark_weight,

    output wire         op_valid,
    output wire         op_close,
    output wire [7:0]   op_a,
    output wire [7:0]   op_b,
    input  wire         op_ready,
    input  wire         res_valid,
    input  wire [118:0] res_fields,
    input  wire         accum_idle,

    output reg          an_valid,
    output reg  [11:0]  an_cnum,
    output reg  [5:0]   an_tx,
    output reg          an_parity,
    input  wire         an_space,

    input  wire         ct_req,
    input  wire [11:0]  ct_cnum,
    output reg  [1:0]   ct_src,

    input  wire         closing_start,
    input  wire         tiles_done,
    output reg          closing_done,
    output reg          cause_engine,
    output reg  [11:0]  created
);

    wire clear = rst | frame_start;

    localparam [1:0] K_MERGE   = 2'd0;
    localparam [1:0] K_REQUEST = 2'd1;
    localparam [1:0] K_CLOSE   = 2'd2;

    // Closes enter while fewer than CLOSE_LIMIT entries are in use. The other 16 are kept for
    // merges and number requests, which are never held back.
    localparam [5:0] CLOSE_LIMIT = 6'd16;

    // OPERATION QUEUE
    // Entries are {kind, a, b, row tag}: a merge {loser, survivor}, a number request {label, tile
    // column and tile row parity}, a close {label}. A merge and the request of the same quad enter
    // together, the merge first.

    reg  [18:0] queue [0:31];
    reg  [5:0]  q_write;
    reg  [5:0]  q_accum;                     // next entry for the accumulators
    reg  [5:0]  q_table;                     // next entry for the equivalence table
    reg  [5:0]  q_decided;                   // next entry to leave the equivalence table pipeline
    reg  [5:0]  q_retire;
    reg         row_parity;
    reg  [5:0]  row_work0;                   // unretired entries tagged with each parity
    reg  [5:0]  row_work1;
    reg         frame_end_seen;
    reg         closing_seen;

    wire [5:0]  q_used       = q_write - q_retire;
    wire        q_full       = (q_used == 6'd32);
    wire        push_merge   = mg_valid & ~q_full;
    wire        push_request = rq_valid & (q_used < (push_merge ? 6'd31 : 6'd32));
    wire        push_close   = cl_valid & ~mg_valid & ~rq_valid & ~q_full;
    wire [5:0]  q_second     = q_write + {5'd0, push_merge};
    wire [1:0]  push_now     = {1'b0, push_merge | push_close} + {1'b0, push_request};
    wire [1:0]  push_zero    = push_close ? {1'b0, row_parity} : (row_parity ? 2'd0 : push_now);
    wire [1:0]  push_one     = push_close ? {1'b0, ~row_parity} : (row_parity ? push_now : 2'd0);

    wire        retire     = (q_retire != q_accum) && (q_retire != q_decided);
    wire        retire_tag = queue[q_retire[4:0]][0];

    assign rq_taken = push_request;

    always @(posedge clk) begin
        if (push_merge)
            queue[q_write[4:0]] <= {K_MERGE, mg_loser, mg_survivor, row_parity};
        if (push_close)
            queue[q_write[4:0]] <= {K_CLOSE, cl_label, 8'd0, ~row_parity};
        if (push_request)
            queue[q_second[4:0]] <= {K_REQUEST, rq_label, 1'b0, rq_tx, rq_parity, row_parity};
    end

    always @(posedge clk) begin
        if (clear) begin
            q_write        <= 6'd0;
            q_retire       <= 6'd0;
            row_parity     <= 1'b0;
            row_work0      <= 6'd0;
            row_work1      <= 6'd0;
            frame_end_seen <= 1'b0;
            closing_seen   <= 1'b0;
            cl_ready       <= 1'b1;
        end else begin
            q_write <= q_write + {4'd0, push_now};
            if (retire)
                q_retire <= q_retire + 6'd1;
            row_work0 <= row_work0 + {4'd0, push_zero} - {5'd0, retire & ~retire_tag};
            row_work1 <= row_work1 + {4'd0, push_one} - {5'd0, retire & retire_tag};
            if (rm_valid)
                row_parity <= ~row_parity;
            if (fe_valid)
                frame_end_seen <= 1'b1;
            if (closing_start)
                closing_seen <= 1'b1;
            cl_ready <= (q_used < CLOSE_LIMIT);
        end
    end

    // ACCUMULATOR FEED
    // Merges go to the accumulators as they come. Requests pass by, and a close waits for its
    // equivalence table read, which tells whether the region has a number to be scored for.

    reg  [4:0]  close_credit;                // close results that may be in flight
    reg  [31:0] numbered;                    // close entries whose region has a number
    wire [18:0] accum_entry   = queue[q_accum[4:0]];
    wire        accum_any     = (q_accum != q_write);
    wire [5:0]  accum_depth   = q_accum - q_retire;
    wire [5:0]  decided_depth = q_decided - q_retire;
    wire        accum_decided = (decided_depth > accum_depth);
    wire        accum_close   = (accum_entry[18:17] == K_CLOSE);
    wire        accum_merge   = (accum_entry[18:17] == K_MERGE);
    wire        accum_scored  = accum_close & accum_decided & numbered[q_accum[4:0]];
    wire        accum_pass    = accum_any & ~accum_merge & (~accum_close | (accum_decided & ~numbered[q_accum[4:0]]));

    assign op_valid = accum_any & (accum_merge | (accum_scored & (close_credit != 5'd0)));
    assign op_close = accum_close;
    assign op_a     = accum_entry[16:9];
    assign op_b     = accum_entry[8:1];

    wire        src_pop;

    always @(posedge clk) begin
        if (clear) begin
            q_accum      <= 6'd0;
            close_credit <= 5'd16;
        end else begin
            if ((op_valid && op_ready) || accum_pass)
                q_accum <= q_accum + 6'd1;
            close_credit <= close_credit - {4'd0, op_valid & op_ready & op_close} + {4'd0, src_pop};
        end
    end

    // SCORES

    reg         h_valid;
    reg  [20:0] h_area;
    reg  [20:0] h_clip_low [0:2];            // count times weight bits 3:0
    reg  [20:0] h_clip_high [0:2];           // count times weight bits 7:4
    reg  [20:0] h_dark_low [0:2];
    reg  [20:0] h_dark_high [0:2];
    reg         p_valid;
    reg  [20:0] p_area;
    reg  [24:0] p_clip [0:2];
    reg  [24:0] p_dark [0:2];
    reg         n_valid;
    reg  [20:0] n_area;
    reg  [25:0] n_penalty [0:2];
    reg         s_valid;
    reg  [26:0] s_score [0:2];
    reg         c_valid;
    reg  [1:0]  c_src;

    integer e;
    always @(posedge clk) begin
        if (clear) begin
            h_valid <= 1'b0;
            p_valid <= 1'b0;
            n_valid <= 1'b0;
            s_valid <= 1'b0;
            c_valid <= 1'b0;
        end else begin
            h_valid <= res_valid;
            p_valid <= h_valid;
            n_valid <= p_valid;
            s_valid <= n_valid;
            c_valid <= s_valid;
        end
        h_area <= {res_fields[16:0], 4'd0};
        p_area <= h_area;
        n_area <= p_area;
        for (e = 0; e < 3; e = e + 1) begin
            h_clip_low[e]  <= res_fields[17 + e*17 +: 17] * cfg_clip_weight[3:0];
            h_clip_high[e] <= res_fields[17 + e*17 +: 17] * cfg_clip_weight[7:4];
            h_dark_low[e]  <= res_fields[68 + e*17 +: 17] * cfg_dark_weight[3:0];
            h_dark_high[e] <= res_fields[68 + e*17 +: 17] * cfg_dark_weight[7:4];
            p_clip[e]    <= {4'd0, h_clip_low[e]} + {h_clip_high[e], 4'd0};
            p_dark[e]    <= {4'd0, h_dark_low[e]} + {h_dark_high[e], 4'd0};
            n_penalty[e] <= {1'b0, p_clip[e]} + {1'b0, p_dark[e]};
            s_score[e]   <= {6'd0, n_area} - {1'b0, n_penalty[e]};
        end
    end

    // Scores are signed. Medium wins ties, then short, then long.
    wire signed [26:0] score_short  = s_score[0];
    wire signed [26:0] score_medium = s_score[1];
    wire signed [26:0] score_long   = s_score[2];
    wire               short_over   = (score_short > score_medium);
    wire signed [26:0] score_best   = short_over ? score_short : score_medium;

    always @(posedge clk) begin
        if (score_long > score_best)
            c_src <= 2'd3;
        else if (short_over)
            c_src <= 2'd1;
        else
            c_src <= 2'd2;
    end

    reg  [1:0]  src_mem [0:15];
    reg  [4:0]  src_write;
    reg  [4:0]  src_read;
    wire        src_any = (src_write != src_read);
    wire [1:0]  src_head = src_mem[src_read[3:0]];

    always @(posedge clk) begin
        if (c_valid)
            src_mem[src_write[3:0]] <= c_src;
        if (clear) begin
            src_write <= 5'd0;
            src_read  <= 5'd0;
        end else begin
            if (c_valid)
                src_write <= src_write + 5'd1;
            if (src_pop)
                src_read <= src_read + 5'd1;
        end
    end

    // EQUIVALENCE TABLE
    // Each label's entry holds its region's number in bits 11:0 and a number-valid bit in bit 12.
    // The engine reads the loser and then the survivor of a merge, or the label of a request or
    // a close, and writes a number taken by a survivor or given to a request.

    // A new label's entry reads as empty until the engine writes it: a flop a label marks it fresh
    // in the cycle the label is taken, so a new label costs no table cycle and no read waits.
    localparam LABEL_W = $clog2(LABELS);
    reg  [LABELS-1:0] fresh;

    reg         t_phase;                     // survivor read of a merge is next
    reg         r1_valid;
    reg  [1:0]  r1_kind;                     // 0 merge loser, 1 merge survivor, 2 close, 3 request
    reg  [7:0]  r1_label;
    reg  [6:0]  r1_tile;
    reg  [4:0]  r1_slot;
    reg         r2_valid;
    reg  [1:0]  r2_kind;
    reg  [7:0]  r2_label;
    reg  [12:0] r2_entry;
    reg  [6:0]  r2_tile;
    reg  [4:0]  r2_slot;
    reg  [7:0]  loser_label;
    reg  [12:0] loser_entry;
    reg  [7:0]  hist_label [0:3];            // last four table writes
    reg  [12:0] hist_entry [0:3];
    reg  [3:0]  hist_valid;
    reg         wq_valid;                    // table write register
    reg  [7:0]  wq_label;
    reg  [12:0] wq_entry;

    reg  [24:0] cmd_mem [0:15];              // {close, target, link}
    reg  [4:0]  cmd_write;
    reg  [4:0]  cmd_read;
    wire [4:0]  cmd_count = cmd_write - cmd_read;
    wire        cmd_any   = (cmd_write != cmd_read);

    // Every entry that names a new label entered the queue after the label was taken, so its read
    // sees the fresh flop, or the engine's write to the entry made since, through the history.
    wire [18:0] table_entry = queue[q_table[4:0]];
    wire        table_any   = (q_table != q_write);
    wire        table_merge = (table_entry[18:17] == K_MERGE);
    wire        table_read  = table_any & an_space & (cmd_count < 5'd14);
    // A merge whose loser is the survivor of the merge read just before it needs no loser read:
    // the loser's entry is that merge's result, kept in the loser registers below.
    reg         chain_valid;
    reg  [7:0]  chain_label;
    wire        table_chain = table_merge & ~t_phase & chain_valid & (table_entry[16:9] == chain_label);
    wire        table_phase = t_phase | table_chain;
    wire [7:0]  table_label = (table_merge & table_phase) ? table_entry[8:1] : table_entry[16:9];
    wire        table_step  = ~table_merge | table_phase;

    wire [63:0] eqt_rdata;

    // A write reaches the table one cycle after it is committed. Values read before a recent
    // commit are corrected from the history of the last four. Taking a label drops its writes from
    // the history, which then holds only writes to the label's present region.
    function [12:0] latest;
        input [7:0]  label;
        input [12:0] entry;
        input [31:0] labels;
        input [51:0] entries;
        input [3:0]  valids;
        integer      j;
        begin
            latest = entry;
            for (j = 3; j >= 0; j = j - 1)
                if (valids[j] && (labels[j*8 +: 8] == label))
                    latest = entries[j*13 +: 13];
        end
    endfunction

    wire [31:0] hist_labels  = {hist_label[3], hist_label[2], hist_label[1], hist_label[0]};
    wire [51:0] hist_entries = {hist_entry[3], hist_entry[2], hist_entry[1], hist_entry[0]};
    wire [12:0] r2_stored    = fresh[r2_label[LABEL_W-1:0]] ? 13'd0 : r2_entry;
    wire [12:0] read_now     = latest(r2_label, r2_stored, hist_labels, hist_entries, hist_valid);
    // The loser registers follow every engine write to their label, so they need no correction.
    wire [12:0] loser_now    = loser_entry;

    wire        merge_done   = r2_valid & (r2_kind == 2'd1);
    wire        close_done   = r2_valid & (r2_kind == 2'd2);
    wire        request_done = r2_valid & (r2_kind == 2'd3);
    wire        entry_done   = merge_done | close_done | request_done;

    // The survivor takes the loser's number when it has none or a larger one
    wire        loser_older  = loser_now[12] & (~read_now[12] | (loser_now[11:0] < read_now[11:0]));
    wire        both_numbered = loser_now[12] & read_now[12];
    wire        allocate     = request_done & ~read_now[12];
    wire        eng_write    = (merge_done & loser_older) | allocate;
    wire [12:0] eng_entry    = allocate ? {1'b1, created} : loser_now;

    wire        eqt_commit = eng_write;
    wire [7:0]  eqt_wlabel = r2_label;
    wire [12:0] eqt_wentry = eng_entry;
    wire [63:0] eqt_wmask  = {48'd0, 16'hFFFF} << {wq_label[1:0], 4'd0};

    dgs_rf_64x64 eqt (
        .clk   (clk),
        .ren   (table_read),
        .raddr (table_label[7:2]),
        .rdata (eqt_rdata),
        .wen   (wq_valid),
        .waddr (wq_label[7:2]),
        .wdata ({4{3'd0, wq_entry}}),
        .wmask (eqt_wmask)
    );

    wire [15:0] eqt_lane_r1 = eqt_rdata[{r1_label[1:0], 4'd0} +: 16];

    // Taking a label wins over an engine write to it in the same cycle, which belongs to the
    // label's previous region.
    wire        take_label = l_valid & l_new;

    integer fresh_index;
    always @(posedge clk) begin
        for (fresh_index = 0; fresh_index < LABELS; fresh_index = fresh_index + 1)
            if (clear || (take_label && l_label == fresh_index[7:0]))
                fresh[fresh_index] <= 1'b1;
            else if (eng_write && r2_label == fresh_index[7:0])
                fresh[fresh_index] <= 1'b0;
    end

    // History valid bits after this cycle's commit, without the label taken in this cycle
    wire [3:0]  hist_shifted = eqt_commit ? {hist_valid[2:0], 1'b1} : hist_valid;
    wire [31:0] hist_labels_next = eqt_commit ? {hist_labels[23:0], eqt_wlabel} : hist_labels;
    reg  [3:0]  hist_kept;
    integer hist_index;
    always @(*) begin
        for (hist_index = 0; hist_index < 4; hist_index = hist_index + 1)
            hist_kept[hist_index] = hist_shifted[hist_index] &
                                    ~(take_label && hist_labels_next[hist_index*8 +: 8] == l_label);
    end

    always @(posedge clk) begin
        if (clear) begin
            q_table    <= 6'd0;
            q_decided  <= 6'd0;
            t_phase    <= 1'b0;
            r1_valid   <= 1'b0;
            r2_valid   <= 1'b0;
            hist_valid <= 4'd0;
            wq_valid   <= 1'b0;
            an_valid   <= 1'b0;
            chain_valid <= 1'b0;
        end else begin
            // A label taken again names a new region. It is never taken in the cycle in which a
            // merge naming it as survivor is read: that merge entered the queue before the label's
            // close, and the label is freed only after the close.
            if (table_read && table_merge && table_phase) begin
                chain_label <= table_entry[8:1];
                chain_valid <= 1'b1;
            end else if (take_label && (l_label == chain_label)) begin
                chain_valid <= 1'b0;
            end
            if (table_read) begin
                t_phase <= ~table_step;
                if (table_step)
                    q_table <= q_table + 6'd1;
            end
            if (entry_done)
                q_decided <= q_decided + 6'd1;
            r1_valid <= table_read;
            r2_valid <= r1_valid;
            wq_valid <= eqt_commit;
            hist_valid <= hist_kept;
            an_valid <= request_done;
        end
        r1_kind  <= (table_entry[18:17] == K_CLOSE) ? 2'd2 : ((table_entry[18:17] == K_REQUEST) ? 2'd3 : {1'b0, table_phase});
        r1_label <= table_label;
        r1_tile  <= table_entry[7:1];
        r1_slot  <= q_table[4:0];
        r2_kind  <= r1_kind;
        r2_label <= r1_label;
        r2_entry <= eqt_lane_r1[12:0];
        r2_tile  <= r1_tile;
        r2_slot  <= r1_slot;
        if (r2_valid && (r2_kind == 2'd0)) begin
            loser_label <= r2_label;
            loser_entry <= read_now;
        end else if (merge_done) begin
            loser_label <= r2_label;
            loser_entry <= loser_older ? loser_now : read_now;
        end else if (eng_write && (r2_label == loser_label)) begin
            loser_entry <= eng_entry;
        end
        wq_label <= eqt_wlabel;
        wq_entry <= eqt_wentry;
        if (eqt_commit) begin
            hist_label[0] <= eqt_wlabel;
            hist_entry[0] <= eqt_wentry;
            hist_label[1] <= hist_label[0];
            hist_entry[1] <= hist_entry[0];
            hist_label[2] <= hist_label[1];
            hist_entry[2] <= hist_entry[1];
            hist_label[3] <= hist_label[2];
            hist_entry[3] <= hist_entry[2];
        end
        an_cnum   <= read_now[12] ? read_now[11:0] : created;
        an_tx     <= r2_tile[6:1];
        an_parity <= r2_tile[0];
    end

    integer slot_index;
    always @(posedge clk) begin
        for (slot_index = 0; slot_index < 32; slot_index = slot_index + 1)
            if (close_done && (r2_slot == slot_index[4:0]))
                numbered[slot_index] <= read_now[12];
    end

    // The larger number links to the smaller one, a close carries its region's number
    wire [11:0] link_old   = loser_older ? loser_now[11:0] : read_now[11:0];
    wire [11:0] link_young = loser_older ? read_now[11:0] : loser_now[11:0];
    wire        link_push  = merge_done & both_numbered;
    wire        score_push = close_done & read_now[12];
    wire        cmd_push   = link_push | score_push;

    wire [24:0] cmd_head   = cmd_mem[cmd_read[3:0]];

    always @(posedge clk) begin
        if (cmd_push)
            cmd_mem[cmd_write[3:0]] <= link_push ? {1'b0, link_young, link_old} : {1'b1, read_now[11:0], 12'd0};
    end

    // CREATION TABLE
    // Entry bits: 11:0 link, 12 linked, 13 closed, 15:14 source. An entry update is a read and,
    // in the next cycle, a write of the word with the lane replaced.

    reg  [9:0]  zero_mem [0:1];              // words to clear at their first creation number
    reg  [1:0]  zero_write;
    reg  [1:0]  zero_read;
    wire        zero_any = (zero_write != zero_read);

    reg         rmw_write;
    reg  [11:0] rmw_cnum;
    reg  [15:0] rmw_entry;
    reg         ct_pending;
    reg  [1:0]  ct_lane;

    reg  [2:0]  sweep_state;
    reg  [9:0]  sweep_word;
    reg  [1:0]  sweep_lane;
    reg  [63:0] sweep_data;
    reg         sweep_changed;
    reg  [3:0]  sweep_used;                  // lanes of the word below the creation count
    reg         sweep_wait;                  // a target read returns this cycle
    reg  [1:0]  sweep_wait_lane;
    reg  [1:0]  sweep_wait_target;

    localparam SW_IDLE  = 3'd0;
    localparam SW_READ  = 3'd1;
    localparam SW_LATCH = 3'd2;
    localparam SW_LANE  = 3'd3;
    localparam SW_WRITE = 3'd4;
    localparam SW_DONE  = 3'd5;
    localparam SW_END   = 3'd6;

    wire [63:0] ct_rdata0;
    wire [63:0] ct_rdata1;
    wire [63:0] ct_rdata2;
    reg  [1:0]  last_bank;                   // bank of the read issued last cycle
    wire [63:0] ct_rdata = (last_bank == 2'd0) ? ct_rdata0 : ((last_bank == 2'd1) ? ct_rdata1 : ct_rdata2);

    wire [15:0] lane_entry  = sweep_data[{sweep_lane, 4'd0} +: 16];
    wire [11:0] lane_target = lane_entry[11:0];
    wire        lane_used   = sweep_used[sweep_lane];
    wire        lane_linked = lane_used & lane_entry[12];
    wire        lane_inside = (lane_target[11:2] == sweep_word);
    wire        lane_blocked = sweep_wait & lane_inside & (lane_target[1:0] == sweep_wait_lane);
    wire        lane_fetch  = (sweep_state == SW_LANE) & lane_linked & ~lane_inside;
    wire        lane_step   = (sweep_state == SW_LANE) & ~lane_blocked;

    wire        engine_idle = (q_retire == q_write) && (q_accum == q_write) && (q_table == q_write) &&
                              !t_phase && !r1_valid && !r2_valid && !an_valid && accum_idle && !h_valid && !p_valid && !n_valid && !s_valid &&
                              !c_valid && !src_any && !cmd_any && !rmw_write && !zero_any && !wq_valid;

    wire        cmd_ready   = cmd_any & (~cmd_head[24] | src_any);
    wire        go_write    = rmw_write;
    wire        go_ct       = ~go_write & ct_req;
    wire        go_zero     = ~go_write & ~go_ct & zero_any;
    wire        go_sweep    = ~go_write & ~go_ct & ~go_zero &
                              ((sweep_state == SW_READ) | lane_fetch | ((sweep_state == SW_WRITE) & sweep_changed & ~sweep_wait));
    wire        go_cmd      = ~go_write & ~go_ct & ~go_zero & ~go_sweep & cmd_ready & (sweep_state == SW_IDLE);
    assign src_pop = go_cmd & cmd_head[24];

    reg  [11:0] ct_cnum_sel;
    reg         ct_we;
    reg  [63:0] ct_wdata;
    // Write data is chosen from registers only, since it matters only when a write wins the port.
    // Lanes are written through constant part-selects, as in the link sweep below.
    integer lane;
    always @* begin
        ct_wdata = 64'd0;
        if (rmw_write) begin
            ct_wdata = ct_rdata;
            for (lane = 0; lane < 4; lane = lane + 1)
                if (rmw_cnum[1:0] == lane[1:0])
                    ct_wdata[lane*16 +: 16] = rmw_entry;
        end else if (!zero_any) begin
            ct_wdata = sweep_data;
        end
    end

    always @* begin
        ct_we = 1'b0;
        if (go_write) begin
            ct_cnum_sel = rmw_cnum;
            ct_we       = 1'b1;
        end else if (go_ct) begin
            ct_cnum_sel = ct_cnum;
        end else if (go_zero) begin
            ct_cnum_sel = {zero_mem[zero_read[0]], 2'd0};
            ct_we       = 1'b1;
        end else if (go_sweep) begin
            if (sweep_state == SW_READ) begin
                ct_cnum_sel = {sweep_word, 2'd0};
            end else if (sweep_state == SW_WRITE) begin
                ct_cnum_sel = {sweep_word, 2'd0};
                ct_we       = 1'b1;
            end else begin
                ct_cnum_sel = lane_target;
            end
        end else begin
            ct_cnum_sel = cmd_head[23:12];
        end
    end

    wire       ct_access = go_write | go_ct | go_zero | go_sweep | go_cmd;
    wire [2:0] ct_ce     = {3{ct_access}} & {(ct_cnum_sel[11:10] == 2'd2), (ct_cnum_sel[11:10] == 2'd1),
                                             (ct_cnum_sel[11:10] == 2'd0)};

    dgs_sram_256x64 ctab0 (
        .clk   (clk),
        .ce    (ct_ce[0]),
        .we    (ct_we),
        .addr  (ct_cnum_sel[9:2]),
        .wdata (ct_wdata),
        .rdata (ct_rdata0)
    );

    dgs_sram_256x64 ctab1 (
        .clk   (clk),
        .ce    (ct_ce[1]),
        .we    (ct_we),
        .addr  (ct_cnum_sel[9:2]),
        .wdata (ct_wdata),
        .rdata (ct_rdata1)
    );

    dgs_sram_256x64 ctab2 (
        .clk   (clk),
        .ce    (ct_ce[2]),
        .we    (ct_we),
        .addr  (ct_cnum_sel[9:2]),
        .wdata (ct_wdata),
        .rdata (ct_rdata2)
    );

    wire [15:0] ct_lane_entry = ct_rdata[{ct_lane, 4'd0} +: 16];
    wire [15:0] wait_entry    = ct_rdata[{sweep_wait_target, 4'd0} +: 16];

    always @(posedge clk) begin
        if (allocate && (created[1:0] == 2'd0))
            zero_mem[zero_write[0]] <= created[11:2];
        if (go_cmd) begin
            rmw_cnum  <= cmd_head[23:12];
            rmw_entry <= cmd_head[24] ? {src_head, 2'b10, 12'd0} : {4'b0001, cmd_head[11:0]};
        end
        last_bank  <= ct_cnum_sel[11:10];
        ct_lane    <= ct_cnum[1:0];
        if (ct_pending)
            ct_src <= ct_lane_entry[15:14];
        if (clear) begin
            zero_write <= 2'd0;
            zero_read  <= 2'd0;
            cmd_write  <= 5'd0;
            cmd_read   <= 5'd0;
            rmw_write  <= 1'b0;
            ct_pending <= 1'b0;
            created    <= 12'd0;
        end else begin
            if (allocate && (created[1:0] == 2'd0))
                zero_write <= zero_write + 2'd1;
            if (go_zero)
                zero_read <= zero_read + 2'd1;
            if (cmd_push)
                cmd_write <= cmd_write + 5'd1;
            if (go_cmd)
                cmd_read <= cmd_read + 5'd1;
            rmw_write  <= go_cmd;
            ct_pending <= go_ct;
            if (allocate)
                created <= created + 12'd1;
        end
    end

    // LINK SWEEP
    // Every link points to an older number, so one pass in increasing order resolves the sources.
    // A lane whose target is an earlier lane of the same word takes that lane's resolved source.
    // Source fields are written through constant part-selects. A part-select with a register offset
    // on the left-hand side is written out by Yosys as a negative-offset select, which Verilator misreads.

    integer slot;
    always @(posedge clk) begin
        if (clear) begin
            sweep_state  <= SW_IDLE;
            sweep_wait   <= 1'b0;
            closing_done <= 1'b0;
        end else begin
            closing_done <= 1'b0;
            sweep_wait   <= lane_fetch & ~go_write & ~go_ct & ~go_zero;
            case (sweep_state)
                SW_IDLE: begin
                    sweep_word <= 10'd0;
                    if (closing_seen && frame_end_seen && engine_idle)
                        sweep_state <= (created == 12'd0) ? SW_DONE : SW_READ;
                end
                SW_READ: begin
                    if (go_sweep)
                        sweep_state <= SW_LATCH;
                end
                SW_LATCH: begin
                    sweep_data    <= ct_rdata;
                    sweep_used[0] <= ({sweep_word, 2'd0} < created);
                    sweep_used[1] <= ({sweep_word, 2'd1} < created);
                    sweep_used[2] <= ({sweep_word, 2'd2} < created);
                    sweep_used[3] <= ({sweep_word, 2'd3} < created);
                    sweep_lane    <= 2'd0;
                    sweep_changed <= 1'b0;
                    sweep_state   <= SW_LANE;
                end
                SW_LANE: begin
                    if (lane_step && (!lane_fetch || go_sweep)) begin
                        if (lane_linked) begin
                            sweep_changed <= 1'b1;
                            if (lane_inside)
                                for (slot = 0; slot < 4; slot = slot + 1)
                                    if (sweep_lane == slot[1:0])
                                        sweep_data[slot*16 + 14 +: 2] <= sweep_data[{lane_target[1:0], 4'd14} +: 2];
                        end
                        if (sweep_lane == 2'd3)
                            sweep_state <= SW_WRITE;
                        sweep_lane <= sweep_lane + 2'd1;
                    end
                    sweep_wait_lane   <= sweep_lane;
                    sweep_wait_target <= lane_target[1:0];
                end
                SW_WRITE: begin
                    if (!sweep_wait && (!sweep_changed || go_sweep)) begin
                        if ({sweep_word, 2'd3} >= created - 12'd1) begin
                            sweep_state <= SW_DONE;
                        end else begin
                            sweep_word  <= sweep_word + 10'd1;
                            sweep_state <= SW_READ;
                        end
                    end
                end
                SW_DONE: begin
                    if (!sweep_wait && tiles_done) begin
                        closing_done <= 1'b1;
                        sweep_state  <= SW_END;
                    end
                end
                SW_END: begin
                end
                default: sweep_state <= SW_IDLE;
            endcase
            if (sweep_wait)
                for (slot = 0; slot < 4; slot = slot + 1)
                    if (sweep_wait_lane == slot[1:0])
                        sweep_data[slot*16 + 14 +: 2] <= wait_entry[15:14];
        end
    end

    // ENGINE OVERFLOW

    always @(posedge clk) begin
        if (clear) begin
            cause_engine <= 1'b0;
        end else begin
            if (mg_valid && q_full)
                cause_engine <= 1'b1;
            if (rq_valid && !push_request)
                cause_engine <= 1'b1;
            if (cl_valid && (q_full || mg_valid || rq_valid))
                cause_engine <= 1'b1;
            if (rm_valid && (rm_late || (row_parity ? (row_work0 != 6'd0) : (row_work1 != 6'd0))))
                cause_engine <= 1'b1;
        end
    end

endmodule
