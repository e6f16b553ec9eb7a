// Deghosting region selector of the HDR merge, top level.
module aegaeon_dgs #(
    parameter LABELS = 128
) (
    input  wire         clk_pix,
    input  wire         clk_ring,
    input  wire         rst_pix_n,
    input  wire         rst_ring_n,

    input  wire         pix_in_valid,
    output wire         pix_in_ready,
    input  wire [143:0] pix_in_data,
    input  wire         pix_in_sof,
    input  wire         pix_in_eol,
    input  wire         pix_in_pass,

    output wire         hdr_out_valid,
    input  wire         hdr_out_ready,
    output wire [79:0]  hdr_out_data,
    output wire         hdr_out_sof,
    output wire         hdr_out_eol,

    input  wire         ring_in_valid,
    input  wire         ring_in_sop,
    input  wire [31:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire         ring_out_sop,
    output wire [31:0]  ring_out_data,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    localparam TAG_W    = 29;
    localparam CFG_W    = 354;
    localparam STATUS_W = 49;

    // RESETS
    wire rst_pix_n_sync;
    wire rst_ring_n_sync;

    dgs_reset_sync u_reset_sync_pix (
        .clk         (clk_pix),
        .rst_n_async (rst_pix_n),
        .test_mode   (test_mode),
        .rst_n_sync  (rst_pix_n_sync)
    );

    dgs_reset_sync u_reset_sync_ring (
        .clk         (clk_ring),
        .rst_n_async (rst_ring_n),
        .test_mode   (test_mode),
        .rst_n_sync  (rst_ring_n_sync)
    );

    wire rst_pix  = ~rst_pix_n_sync;
    wire rst_ring = ~rst_ring_n_sync;

    // One registered copy of the pixel reset keeps the fanout off the synchronizer; every unit takes it
    reg rst_frame;

    always @(posedge clk_pix) begin
        rst_frame <= rst_pix;
    end

    // CLOCK GATES
    wire en_one;
    wire en_two;
    wire en_frame;
    wire gclk_one;
    wire gclk_two;
    wire gclk_frame;

    dgs_clock_gate u_gate_one (
        .clk         (clk_pix),
        .enable      (en_one),
        .test_enable (scan_en),
        .gclk        (gclk_one)
    );

    dgs_clock_gate u_gate_two (
        .clk         (clk_pix),
        .enable      (en_two),
        .test_enable (scan_en),
        .gclk        (gclk_two)
    );

    dgs_clock_gate u_gate_frame (
        .clk         (clk_pix),
        .enable      (en_frame),
        .test_enable (scan_en),
        .gclk        (gclk_frame)
    );

    // FRAME CONTROL
    wire               q_valid;
    wire [143:0]       q_data;
    wire [TAG_W-1:0]   q_tag;
    wire [CFG_W-1:0]   copy_set;
    wire               copy_valid;
    wire [12:0]        cfg_width;
    wire [11:0]        cfg_height;
    wire [15:0]        cfg_gain_short;
    wire [15:0]        cfg_gain_long;
    wire [11:0]        cfg_clip_level;
    wire [11:0]        cfg_dark_level;
    wire [7:0]         cfg_weight_clip;
    wire [7:0]         cfg_weight_dark;
    wire [255:0]       cfg_thresholds;
    wire               frame_start;
    wire               closing_start;
    wire               closing_done;
    wire               cause_labels;
    wire               cause_engine;
    wire [11:0]        numbers;
    wire [19:0]        regions;
    wire [7:0]         peak_live;
    wire               two_prime;
    wire               two_primed;
    wire               apply_space;
    wire               apply_empty;
    wire               status_send;
    wire [STATUS_W-1:0] status_word;
    wire               status_busy;

    dgs_frame_ctrl #(
        .TAG_W    (TAG_W),
        .CFG_W    (CFG_W),
        .STATUS_W (STATUS_W)
    ) u_frame_ctrl (
        .clk             (clk_pix),
        .rst             (rst_pix),
        .rst_n           (rst_pix_n_sync),
        .scan_en         (scan_en),
        .scan_in         (scan_in[0]),
        .pix_in_valid    (pix_in_valid),
        .pix_in_ready    (pix_in_ready),
        .pix_in_data     (pix_in_data),
        .pix_in_sof      (pix_in_sof),
        .pix_in_eol      (pix_in_eol),
        .pix_in_pass     (pix_in_pass),
        .q_valid         (q_valid),
        .q_data          (q_data),
        .q_tag           (q_tag),
        .copy_set        (copy_set),
        .copy_valid      (copy_valid),
        .cfg_width       (cfg_width),
        .cfg_height      (cfg_height),
        .cfg_gain_short  (cfg_gain_short),
        .cfg_gain_long   (cfg_gain_long),
        .cfg_clip_level  (cfg_clip_level),
        .cfg_dark_level  (cfg_dark_level),
        .cfg_weight_clip (cfg_weight_clip),
        .cfg_weight_dark (cfg_weight_dark),
        .cfg_thresholds  (cfg_thresholds),
        .frame_start     (frame_start),
        .closing_start   (closing_start),
        .closing_done    (closing_done),
        .cause_labels    (cause_labels),
        .cause_engine    (cause_engine),
        .numbers         (numbers),
        .regions         (regions),
        .peak_live       (peak_live),
        .two_prime       (two_prime),
        .two_primed      (two_primed),
        .apply_space     (apply_space),
        .apply_empty     (apply_empty),
        .en_one          (en_one),
        .en_two          (en_two),
        .en_frame        (en_frame),
        .status_send     (status_send),
        .status_word     (status_word),
        .status_busy     (status_busy)
    );

    // NORMALIZE AND MASK
    wire             n_valid;
    wire [79:0]      n_s;
    wire [13:0]      n_medium_sum;
    wire [79:0]      n_l;
    wire [143:0]     n_raw;
    wire [TAG_W-1:0] n_tag;

    dgs_normalize #(.TAG_W(TAG_W)) u_normalize (
        .clk            (gclk_frame),
        .rst            (rst_frame),
        .cfg_gain_short (cfg_gain_short),
        .cfg_gain_long  (cfg_gain_long),
        .q_valid        (q_valid),
        .q_data         (q_data),
        .q_tag          (q_tag),
        .n_valid        (n_valid),
        .n_s            (n_s),
        .n_medium_sum   (n_medium_sum),
        .n_l            (n_l),
        .n_raw          (n_raw),
        .n_tag          (n_tag)
    );

    wire             k_valid;
    wire             k_flag;
    wire [2:0]       k_clip;
    wire [2:0]       k_dark;
    wire [TAG_W-1:0] k_tag;

    dgs_mask #(.TAG_W(TAG_W)) u_mask (
        .clk            (gclk_one),
        .rst            (rst_frame),
        .cfg_clip_level (cfg_clip_level),
        .cfg_dark_level (cfg_dark_level),
        .cfg_threshold  (cfg_thresholds),
        .n_valid        (n_valid),
        .n_s            (n_s),
        .n_l            (n_l),
        .n_raw          (n_raw),
        .n_medium_sum   (n_medium_sum),
        .n_tag          (n_tag),
        .k_valid        (k_valid),
        .k_flag         (k_flag),
        .k_clip         (k_clip),
        .k_dark         (k_dark),
        .k_tag          (k_tag)
    );

    // PASS ONE BACK END
    wire         l_valid;
    wire         l_flag;
    wire [7:0]   l_label;
    wire         l_new;
    wire [2:0]   l_clip;
    wire [2:0]   l_dark;
    wire [10:0]  l_x;
    wire [10:0]  l_y;
    wire         l_row_end;
    wire         l_last;
    wire         mg_valid;
    wire [7:0]   mg_loser;
    wire [7:0]   mg_survivor;
    wire         rq_valid;
    wire         rq_taken;
    wire         cl_valid;
    wire [7:0]   cl_label;
    wire         cl_ready;
    wire         rm_valid;
    wire         rm_late;
    wire         fe_valid;

    dgs_labeler #(
        .LABELS (LABELS),
        .TAG_W  (TAG_W)
    ) u_labeler (
        .clk          (gclk_one),
        .rst          (rst_frame),
        .frame_start  (frame_start),
        .k_valid      (k_valid),
        .k_flag       (k_flag),
        .k_clip       (k_clip),
        .k_dark       (k_dark),
        .k_tag        (k_tag),
        .l_valid      (l_valid),
        .l_flag       (l_flag),
        .l_label      (l_label),
        .l_new        (l_new),
        .l_clip       (l_clip),
        .l_dark       (l_dark),
        .l_x          (l_x),
        .l_y          (l_y),
        .l_row_end    (l_row_end),
        .l_last       (l_last),
        .mg_valid     (mg_valid),
        .mg_loser     (mg_loser),
        .mg_survivor  (mg_survivor),
        .rq_valid     (rq_valid),
        .cl_valid     (cl_valid),
        .cl_label     (cl_label),
        .cl_ready     (cl_ready),
        .rm_valid     (rm_valid),
        .rm_late      (rm_late),
        .fe_valid     (fe_valid),
        .cause_labels (cause_labels),
        .regions      (regions),
        .peak_live    (peak_live)
    );

    wire         op_valid;
    wire         op_close;
    wire [7:0]   op_a;
    wire [7:0]   op_b;
    wire         op_ready;
    wire         res_valid;
    wire [118:0] res_fields;
    wire         accum_idle;

    dgs_region_accum #(.LABELS(LABELS)) u_region_accum (
        .clk         (gclk_one),
        .rst         (rst_frame),
        .frame_start (frame_start),
        .l_valid     (l_valid),
        .l_label     (l_label),
        .l_new       (l_new),
        .l_clip      (l_clip),
        .l_dark      (l_dark),
        .l_row_end   (l_row_end),
        .mg_valid    (mg_valid),
        .mg_loser    (mg_loser),
        .mg_survivor (mg_survivor),
        .op_valid    (op_valid),
        .op_close    (op_close),
        .op_a        (op_a),
        .op_b        (op_b),
        .op_ready    (op_ready),
        .res_valid   (res_valid),
        .res_fields  (res_fields),
        .idle        (accum_idle)
    );

    wire         an_valid;
    wire [11:0]  an_cnum;
    wire [5:0]   an_tx;
    wire         an_parity;
    wire         an_space;
    wire         tiles_done;
    wire         ct_req;
    wire [11:0]  ct_cnum;
    wire [1:0]   ct_src;

    dgs_region_close #(.LABELS(LABELS)) u_region_close (
        .clk             (gclk_frame),
        .rst             (rst_frame),
        .frame_start     (frame_start),
        .mg_valid        (mg_valid),
        .mg_loser        (mg_loser),
        .mg_survivor     (mg_survivor),
        .rq_valid        (rq_valid),
        .rq_label        (l_label),
        .rq_tx           (l_x[10:5]),
        .rq_parity       (l_y[5]),
        .rq_taken        (rq_taken),
        .cl_valid        (cl_valid),
        .cl_label        (cl_label),
        .cl_ready        (cl_ready),
        .rm_valid        (rm_valid),
        .rm_late         (rm_late),
        .fe_valid        (fe_valid),
        .l_valid         (l_valid),
        .l_new           (l_new),
        .l_label         (l_label),
        .cfg_clip_weight (cfg_weight_clip),
        .cfg_dark_weight (cfg_weight_dark),
        .op_valid        (op_valid),
        .op_close        (op_close),
        .op_a            (op_a),
        .op_b            (op_b),
        .op_ready        (op_ready),
        .res_valid       (res_valid),
        .res_fields      (res_fields),
        .accum_idle      (accum_idle),
        .an_valid        (an_valid),
        .an_cnum         (an_cnum),
        .an_tx           (an_tx),
        .an_parity       (an_parity),
        .an_space        (an_space),
        .ct_req          (ct_req),
        .ct_cnum         (ct_cnum),
        .ct_src          (ct_src),
        .closing_start   (closing_start),
        .tiles_done      (tiles_done),
        .closing_done    (closing_done),
        .cause_engine    (cause_engine),
        .created         (numbers)
    );

    // TILE MAP AND APPLY
    wire         tq_valid;
    wire [5:0]   tq_tx;
    wire [5:0]   tq_ty;
    wire         tr_valid;
    wire [3:0]   tr_v;
    wire [1:0]   tr_src;

    dgs_tile_map u_tile_map (
        .clk        (gclk_frame),
        .rst        (rst_frame),
        .frame_start(frame_start),
        .cfg_height (cfg_height),
        .l_valid    (l_valid),
        .l_flag     (l_flag),
        .l_label    (l_label),
        .l_x        (l_x),
        .l_y        (l_y),
        .l_row_end  (l_row_end),
        .rq_taken   (rq_taken),
        .rq_parity  (l_y[5]),
        .an_valid   (an_valid),
        .an_cnum    (an_cnum),
        .an_tx      (an_tx),
        .an_parity  (an_parity),
        .an_space   (an_space),
        .tiles_done (tiles_done),
        .tq_valid   (tq_valid),
        .tq_tx      (tq_tx),
        .tq_ty      (tq_ty),
        .tr_valid   (tr_valid),
        .tr_v       (tr_v),
        .tr_src     (tr_src),
        .ct_req     (ct_req),
        .ct_cnum    (ct_cnum),
        .ct_src     (ct_src)
    );

    dgs_apply #(.TAG_W(TAG_W)) u_apply (
        .clk            (gclk_two),
        .clk_free       (clk_pix),
        .rst            (rst_frame),
        .rst_n          (rst_pix_n_sync),
        .scan_en        (scan_en),
        .scan_in        (scan_in[1]),
        .start          (two_prime),
        .cfg_width      (cfg_width),
        .cfg_height     (cfg_height),
        .cfg_clip_level (cfg_clip_level),
        .q_valid        (q_valid),
        .q_pass2        (q_tag[TAG_W-1]),
        .n_valid        (n_valid),
        .n_s            (n_s),
        .n_l            (n_l),
        .n_raw          (n_raw),
        .n_tag          (n_tag),
        .tq_valid       (tq_valid),
        .tq_tx          (tq_tx),
        .tq_ty          (tq_ty),
        .tr_valid       (tr_valid),
        .tr_v           (tr_v),
        .tr_src         (tr_src),
        .primed         (two_primed),
        .empty          (apply_empty),
        .space          (apply_space),
        .hdr_out_valid  (hdr_out_valid),
        .hdr_out_ready  (hdr_out_ready),
        .hdr_out_data   (hdr_out_data),
        .hdr_out_sof    (hdr_out_sof),
        .hdr_out_eol    (hdr_out_eol)
    );

    // REGISTER RING AND CROSSINGS
    wire [CFG_W-1:0] committed_set;
    wire             committed;
    wire             commit_pulse;
    wire             config_busy;
    wire             status_valid;
    wire [STATUS_W-1:0] status_ring;

    dgs_ring_node #(
        .CFG_W    (CFG_W),
        .STATUS_W (STATUS_W)
    ) u_ring_node (
        .clk            (clk_ring),
        .rst            (rst_ring),
        .rst_n          (rst_ring_n_sync),
        .scan_en        (scan_en),
        .scan_in        (scan_in[15]),
        .ring_in_valid  (ring_in_valid),
        .ring_in_sop    (ring_in_sop),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_sop   (ring_out_sop),
        .ring_out_data  (ring_out_data),
        .committed_set  (committed_set),
        .committed      (committed),
        .commit_pulse   (commit_pulse),
        .config_busy    (config_busy),
        .status_valid   (status_valid),
        .status_word    (status_ring)
    );

    dgs_config_cdc #(.WIDTH(CFG_W)) u_config_cdc (
        .ring_clk       (clk_ring),
        .ring_rst       (rst_ring),
        .ring_set       (committed_set),
        .ring_committed (committed),
        .ring_commit    (commit_pulse),
        .ring_busy      (config_busy),
        .pix_clk        (clk_pix),
        .pix_rst        (rst_pix),
        .pix_set        (copy_set),
        .pix_valid      (copy_valid)
    );

    dgs_status_cdc #(.WIDTH(STATUS_W)) u_status_cdc (
        .pix_clk     (clk_pix),
        .pix_rst     (rst_pix),
        .pix_send    (status_send),
        .pix_status  (status_word),
        .pix_busy    (status_busy),
        .ring_clk    (clk_ring),
        .ring_rst    (rst_ring),
        .ring_valid  (status_valid),
        .ring_status (status_ring)
    );

    // Chains are connected at scan insertion
    assign scan_out = 16'd0;

endmodule
