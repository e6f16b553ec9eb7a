// Streaming labeler of flagged quads with a one-cycle label loop and per-label life state.
module dgs_labeler #(
    parameter LABELS = 256,
    parameter TAG_W  = 29
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             frame_start,

    input  wire             k_valid,
    input  wire             k_flag,
    input  wire [2:0]       k_clip,
    input  wire [2:0]       k_dark,
    input  wire [TAG_W-1:0] k_tag,

    output reg              l_valid,
    output reg              l_flag,
    output reg  [7:0]       l_label,
    output reg              l_new,
    output reg  [2:0]       l_clip,
    output reg  [2:0]       l_dark,
    output reg  [10:0]      l_x,
    output reg  [10:0]      l_y,
    output reg              l_row_end,
    output reg              l_last,

    output reg              mg_valid,
    output reg  [7:0]       mg_loser,
    output reg  [7:0]       mg_survivor,

    output reg              rq_valid,                // number request for l_label, tile l_x >> 5

    output reg              cl_valid,
    output reg  [7:0]       cl_label,
    input  wire             cl_ready,

    output reg              rm_valid,
    output reg              rm_late,
    output reg              fe_valid,

    output reg              cause_labels,
    output reg  [19:0]      regions,
    output reg  [7:0]       peak_live
);

    localparam LIVE_MAX = LABELS - 3;

    wire clear = rst | frame_start;

    // INCOMING QUAD

    wire [10:0] k_x       = k_tag[10:0];
    wire [10:0] k_y       = k_tag[21:11];
    wire        k_row_end = k_tag[25] | k_tag[26];
    wire        k_last    = k_tag[26];
    wire        k_first   = (k_x == 11'd0);

    reg  [11:0]  up_length;                  // quads in the row above the incoming row
    reg          k_parity;                   // parity of the incoming row
    reg  [11:0]  k_next;                     // next incoming position
    reg  [255:0] above;                      // four words of the row above, slot = word & 3
    reg  [127:0] above_head;                 // words 0 and 1 of the incoming row
    reg  [1:0]   head_count;

    wire [11:0] k_up_right_pos = {1'b0, k_x} + 12'd1;
    wire [7:0]  above_lane     = above[{k_up_right_pos[4:0], 3'b000} +: 8];
    wire [7:0]  k_raw_up_right = (k_up_right_pos < up_length) ? (k_first ? above_head[15:8] : above_lane) : 8'd0;
    wire [7:0]  k_raw_up       = (up_length != 12'd0) ? above_head[7:0] : 8'd0;

    // ROW BUFFER PORT

    reg  [8:0]  read_word;                   // next word of the row above to fetch
    reg  [10:0] write_words;                 // words written of the row at the output
    reg         write_parity;
    reg  [63:0] write_buffer;
    reg         return_above;
    reg         return_head;
    reg  [1:0]  return_slot;
    reg         return_index;
    reg         return_parity;

    wire [11:0] up_round   = up_length + 12'd7;
    wire [8:0]  up_words   = up_round[11:3];
    wire [11:0] need_pos   = k_next + 12'd1;
    wire [8:0]  need_word  = need_pos[11:3];
    wire        fetch_above = (read_word < up_words) && (read_word <= need_word + 9'd3);
    wire        fetch_head  = (head_count != 2'd2) && (write_parity == k_parity) &&
                              (write_words > {9'd0, head_count});

    wire        store_word  = l_valid && ((l_x[2:0] == 3'd7) || l_row_end);
    wire        read_above  = !store_word && fetch_above;
    wire        read_head   = !store_word && !fetch_above && fetch_head;

    reg  [63:0] store_data;
    integer     lane;
    always @* begin
        store_data = write_buffer;
        for (lane = 0; lane < 8; lane = lane + 1)
            if (l_x[2:0] == lane[2:0])
                store_data[lane*8 +: 8] = l_label;
    end

    wire        rb_ce    = store_word | read_above | read_head;
    wire [7:0]  rb_addr  = store_word ? l_x[10:3] : (read_above ? read_word[7:0] : {7'd0, head_count[0]});
    wire [63:0] rb_rdata;

    dgs_sram_256x64 u_row_buf (
        .clk   (clk),
        .ce    (rb_ce),
        .we    (store_word),
        .addr  (rb_addr),
        .wdata (store_data),
        .rdata (rb_rdata)
    );

    always @(posedge clk) begin
        if (clear) begin
            up_length    <= 12'd0;
            k_parity     <= 1'b0;
            k_next       <= 12'd0;
            read_word    <= 9'd2;
            head_count   <= 2'd0;
            write_words  <= 11'd0;
            write_parity <= 1'b0;
            return_above <= 1'b0;
            return_head  <= 1'b0;
        end else begin
            return_above  <= read_above;
            return_head   <= read_head;
            return_slot   <= read_word[1:0];
            return_index  <= head_count[0];
            return_parity <= k_parity;

            if (read_above)
                read_word <= read_word + 9'd1;
            if (read_head)
                head_count <= head_count + 2'd1;

            if (k_valid) begin
                if (k_row_end) begin
                    up_length  <= k_up_right_pos;
                    k_parity   <= ~k_parity;
                    k_next     <= 12'd0;
                    read_word  <= 9'd2;
                    head_count <= 2'd0;
                end else begin
                    k_next <= k_up_right_pos;
                end
            end

            if (store_word) begin
                if (l_row_end) begin
                    write_words  <= 11'd0;
                    write_parity <= ~write_parity;
                end else begin
                    write_words <= {3'd0, l_x[10:3]} + 11'd1;
                end
            end
        end
    end

    // Fetched words land in their slot unless the incoming row has moved on since the read.
    // The first quad of a row copies the head words into slots 0 and 1.
    // Slots are written through constant part-selects. A part-select with a register offset on
    // the left-hand side is written out by Yosys as a negative-offset select, which Verilator misreads.
    integer word;
    always @(posedge clk) begin
        if (l_valid)
            write_buffer <= store_data;

        for (word = 0; word < 4; word = word + 1)
            if (return_above && (return_parity == k_parity) && (return_slot == word[1:0]))
                above[word*64 +: 64] <= rb_rdata;
        for (word = 0; word < 2; word = word + 1)
            if (return_head && (return_parity == k_parity) && (return_index == word[0]))
                above_head[word*64 +: 64] <= rb_rdata;
        if (k_valid && k_first)
            above[127:0] <= above_head;
    end

    // TRANSLATION STAGE

    reg         s0_valid;
    reg         s0_flag;
    reg  [2:0]  s0_clip;
    reg  [2:0]  s0_dark;
    reg  [10:0] s0_x;
    reg  [10:0] s0_y;
    reg         s0_row_end;
    reg         s0_last;
    reg         s0_first;
    reg  [7:0]  s0_raw_up;
    reg  [7:0]  s0_raw_up_right;
    reg         s0_tile_row_start;

    always @(posedge clk) begin
        if (clear)
            s0_valid <= 1'b0;
        else
            s0_valid <= k_valid;
        s0_flag           <= k_flag;
        s0_clip           <= k_clip;
        s0_dark           <= k_dark;
        s0_x              <= k_x;
        s0_y              <= k_y;
        s0_row_end        <= k_row_end;
        s0_last           <= k_last;
        s0_first          <= k_first;
        s0_tile_row_start <= k_first & (k_y[4:0] == 5'd0);
        s0_raw_up         <= k_raw_up;
        s0_raw_up_right   <= k_raw_up_right;
    end

    wire [2047:0] root_all;                  // root of every label, label 0 reads 0
    wire [7:0]    root_up_right = root_all[{s0_raw_up_right, 3'b000} +: 8];
    wire [7:0]    root_up       = root_all[{s0_raw_up, 3'b000} +: 8];

    // The root array misses the merge of the cycle before, so apply it here
    wire [7:0] t_up_right = (mg_valid && (root_up_right == mg_loser)) ? mg_survivor : root_up_right;
    wire [7:0] t_up       = (mg_valid && (root_up == mg_loser)) ? mg_survivor : root_up;

    // LABEL LOOP

    reg         s1_valid;
    reg         s1_flag;
    reg  [2:0]  s1_clip;
    reg  [2:0]  s1_dark;
    reg  [10:0] s1_x;
    reg  [10:0] s1_y;
    reg         s1_row_end;
    reg         s1_last;
    reg         s1_first;
    reg  [7:0]  w_up_left;                   // translated neighbours of the loop quad
    reg  [7:0]  w_up;
    reg  [7:0]  w_up_right;
    reg         f_up_left;
    reg         f_up;
    reg         f_up_right;
    reg  [7:0]  left_label;
    reg         left_flag;

    reg  [7:0]  next0;                       // prefetched free labels
    reg  [7:0]  next1;
    reg         next0_valid;
    reg         next1_valid;
    reg  [8:0]  live;
    reg  [8:0]  free_count;                  // labels freed at the next row end
    reg  [8:0]  merge_count;                 // merges in the current row
    reg  [63:0] found;                       // tile columns of this tile row with a labeled quad
    reg         s1_found;                    // found bit of the loop quad's tile

    // Only the merge decided in the previous cycle can still be missing from the window
    wire [7:0] c_up_left  = (mg_valid && (w_up_left == mg_loser)) ? mg_survivor : w_up_left;
    wire [7:0] c_up       = (mg_valid && (w_up == mg_loser)) ? mg_survivor : w_up;
    wire [7:0] c_up_right = (mg_valid && (w_up_right == mg_loser)) ? mg_survivor : w_up_right;

    wire       f_left     = left_flag & ~s1_first;
    wire       side_any   = f_left | f_up_left;
    wire [7:0] side_root  = f_left ? left_label : c_up_left;
    wire       quad       = s1_valid & s1_flag;
    wire       want_new   = ~f_up & ~f_up_right & ~side_any;

    // Labels freed at the row end of the quad at the output are already free for the loop quad
    wire [8:0] live_now   = (l_valid && l_row_end) ? (live - free_count) : live;
    wire       live_ok    = (live_now < LIVE_MAX) && next0_valid;
    wire       alloc_ok   = live_ok && !cause_labels;

    wire       new_taken  = quad & want_new & alloc_ok;
    wire       refused    = quad & want_new & ~alloc_ok;
    wire       merge      = quad & ~f_up & f_up_right & side_any & (side_root != c_up_right);
    wire       request    = quad & ~refused & ~s1_found;

    reg  [7:0] label;
    always @* begin
        if (!quad)
            label = 8'd0;
        else if (f_up)
            label = c_up;
        else if (f_up_right)
            label = c_up_right;
        else if (side_any)
            label = side_root;
        else if (alloc_ok)
            label = next0;
        else
            label = 8'd0;
    end

    always @(posedge clk) begin
        if (clear)
            s1_valid <= 1'b0;
        else
            s1_valid <= s0_valid;
        s1_flag    <= s0_flag;
        s1_clip    <= s0_clip;
        s1_dark    <= s0_dark;
        s1_x       <= s0_x;
        s1_y       <= s0_y;
        s1_row_end <= s0_row_end;
        s1_last    <= s0_last;
        s1_first   <= s0_first;

        if (s0_valid) begin
            if (s0_first) begin
                w_up_left <= 8'd0;
                f_up_left <= 1'b0;
                w_up      <= t_up;
                f_up      <= (s0_raw_up != 8'd0);
            end else begin
                w_up_left <= c_up;
                f_up_left <= f_up;
                w_up      <= c_up_right;
                f_up      <= f_up_right;
            end
            w_up_right <= t_up_right;
            f_up_right <= (s0_raw_up_right != 8'd0);
        end else begin
            w_up_left  <= c_up_left;
            w_up       <= c_up;
            w_up_right <= c_up_right;
        end

        if (s1_valid) begin
            left_label <= label;
            left_flag  <= quad & ~refused;
        end
    end

    // TILE FOUND BITS
    // The loop quad's found bit is read from s0's tile column a cycle early and corrected for a
    // request of the quad now in the loop, so the lookup stays out of the label loop.

    wire [5:0] s0_tile = s0_x[10:5];
    wire [5:0] s1_tile = s1_x[10:5];

    integer column;
    always @(posedge clk) begin
        for (column = 0; column < 64; column = column + 1)
            if (clear || (s0_valid && s0_tile_row_start))
                found[column] <= 1'b0;
            else if (request && (s1_tile == column[5:0]))
                found[column] <= 1'b1;

        if (s0_valid)
            s1_found <= !s0_tile_row_start && (found[s0_tile] || (request && (s1_tile == s0_tile)));
    end

    // OUTPUT STAGE

    always @(posedge clk) begin
        if (clear) begin
            l_valid  <= 1'b0;
            l_new    <= 1'b0;
            mg_valid <= 1'b0;
            rq_valid <= 1'b0;
        end else begin
            l_valid  <= s1_valid;
            l_new    <= new_taken;
            mg_valid <= merge;
            rq_valid <= request;
        end
        l_flag      <= s1_flag;
        l_label     <= label;
        l_clip      <= s1_clip;
        l_dark      <= s1_dark;
        l_x         <= s1_x;
        l_y         <= s1_y;
        l_row_end   <= s1_row_end;
        l_last      <= s1_last;
        mg_loser    <= side_root;
        mg_survivor <= c_up_right;
    end

    // LABEL ALLOCATION

    wire [255:0] free_set;
    wire         free_any;
    wire [7:0]   free_pick;

    dgs_first_one #(.WIDTH(256), .INDEX_W(8)) u_free_pick (
        .bits  (free_set),
        .any   (free_any),
        .index (free_pick)
    );

    wire       keep0_valid = new_taken ? next1_valid : next0_valid;
    wire [7:0] keep0       = new_taken ? next1 : next0;
    wire       keep1_valid = new_taken ? 1'b0 : next1_valid;
    wire       fill0       = free_any & ~keep0_valid;
    wire       fill1       = free_any & keep0_valid & ~keep1_valid;
    wire       take        = fill0 | fill1;

    always @(posedge clk) begin
        if (clear) begin
            next0        <= 8'd1;
            next1        <= 8'd2;
            next0_valid  <= 1'b1;
            next1_valid  <= 1'b1;
            live         <= 9'd0;
            regions      <= 20'd0;
            cause_labels <= 1'b0;
            peak_live    <= 8'd0;
        end else begin
            next0       <= fill0 ? free_pick : keep0;
            next0_valid <= keep0_valid | fill0;
            next1       <= fill1 ? free_pick : next1;
            next1_valid <= keep1_valid | fill1;

            live <= live_now + {8'd0, new_taken};
            if (live[7:0] > peak_live && !live[8])
                peak_live <= live[7:0];
            if (new_taken)
                regions <= regions + 20'd1;
            if (refused)
                cause_labels <= 1'b1;
        end
    end

    // PER-LABEL STATE

    reg          row_update;                 // row end of the quad that left the output last cycle
    reg          row_update_last;
    reg          frame_end_pending;
    wire [255:0] close_pending;
    wire         close_any;
    wire [7:0]   close_pick;

    dgs_first_one #(.WIDTH(256), .INDEX_W(8)) u_close_pick (
        .bits  (close_pending),
        .any   (close_any),
        .index (close_pick)
    );

    // A close never shares a cycle with a merge, a number request, a row marker or the row end update
    wire merge_possible   = quad & ~f_up & f_up_right & side_any;
    wire request_possible = quad & ~s1_found;
    wire emit_close       = close_any & cl_ready & ~merge_possible & ~request_possible & ~(l_valid & l_row_end);

    assign root_all[7:0] = 8'd0;

    genvar i;
    generate
        for (i = 1; i < 256; i = i + 1) begin : slot
            if (i < LABELS) begin : used
                reg [7:0] root;
                reg       is_root;
                reg       seen_this;
                reg       seen_prev;
                reg       retire_next;
                reg       retire;
                reg       free;
                reg       pending;

                wire hit       = (l_label == i);
                wire alloc     = l_new & hit;
                wire seen      = l_valid & hit;
                wire lose      = mg_valid & (mg_loser == i);
                wire relink    = mg_valid & (root == mg_loser);
                wire close_now = row_update & is_root & (row_update_last | (seen_prev & ~seen_this));
                wire taken     = take & (free_pick == i);
                wire sent      = emit_close & (close_pick == i);

                always @(posedge clk) begin
                    if (alloc)
                        root <= i;
                    else if (relink)
                        root <= mg_survivor;
                end

                always @(posedge clk) begin
                    if (clear) begin
                        is_root     <= 1'b0;
                        seen_this   <= 1'b0;
                        seen_prev   <= 1'b0;
                        retire_next <= 1'b0;
                        retire      <= 1'b0;
                        free        <= (i >= 3);
                        pending     <= 1'b0;
                    end else begin
                        is_root     <= alloc | (is_root & ~lose & ~close_now);
                        seen_this   <= seen | (seen_this & ~row_update);
                        seen_prev   <= row_update ? seen_this : seen_prev;
                        retire_next <= lose | (retire_next & ~row_update);
                        retire      <= row_update ? (retire_next | close_now) : retire;
                        free        <= (row_update & retire) | (free & ~taken);
                        pending     <= close_now | (pending & ~sent);
                    end
                end

                assign root_all[i*8 +: 8] = root;

                assign free_set[i]      = free;
                assign close_pending[i] = pending;
            end else begin : unused
                assign root_all[i*8 +: 8] = 8'd0;

                assign free_set[i]      = 1'b0;
                assign close_pending[i] = 1'b0;
            end
        end
    endgenerate

    assign free_set[0]      = 1'b0;
    assign close_pending[0] = 1'b0;

    // ROW END AND CLOSE EVENTS

    always @(posedge clk) begin
        if (clear) begin
            row_update        <= 1'b0;
            row_update_last   <= 1'b0;
            frame_end_pending <= 1'b0;
            cl_valid          <= 1'b0;
            rm_valid          <= 1'b0;
            rm_late           <= 1'b0;
            fe_valid          <= 1'b0;
        end else begin
            row_update      <= l_valid & l_row_end;
            row_update_last <= l_valid & l_last;
            cl_valid        <= emit_close;
            rm_valid        <= l_valid & l_row_end;
            rm_late         <= l_valid & l_row_end & close_any;
            fe_valid        <= frame_end_pending & ~close_any & ~row_update;
            if (row_update && row_update_last)
                frame_end_pending <= 1'b1;
            else if (!close_any)
                frame_end_pending <= 1'b0;
        end
        cl_label <= close_pick;
    end

    // Labels freed at a row end are the merges of the row before and the closes sent since
    always @(posedge clk) begin
        if (clear) begin
            merge_count <= 9'd0;
            free_count  <= 9'd0;
        end else begin
            merge_count <= row_update ? 9'd0 : merge_count + {8'd0, mg_valid};
            free_count  <= row_update ? merge_count : free_count + {8'd0, emit_close};
        end
    end

endmodule
