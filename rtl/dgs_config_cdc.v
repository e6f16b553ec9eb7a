// Toggle handshake that carries the committed set from the ring domain to the pixel domain.
module dgs_config_cdc #(
    parameter WIDTH = 354
) (
    input  wire             ring_clk,
    input  wire             ring_rst,
    input  wire [WIDTH-1:0] ring_set,
    input  wire             ring_committed,
    input  wire             ring_commit,
    output wire             ring_busy,

    input  wire             pix_clk,
    input  wire             pix_rst,
    output reg  [WIDTH-1:0] pix_set,
    output reg              pix_valid
);

    // RING SIDE
    // A transfer carries its own copy of the committed set, taken when the transfer starts and held
    // until the next one starts, so a commit can change the committed set while a transfer is in
    // flight. A commit made while the re-send after a pixel reset is in flight waits for it and
    // then starts its own transfer. Busy shows only commits: it is 1 from a commit until the pixel
    // domain acknowledges the transfer that carries it, so a commit after a read of busy 0 is never
    // lost to the re-send.
    reg             ring_alive;
    reg             ring_toggle;
    reg             ask_served;                 // the pixel side has had a set since it last came out of reset
    reg             commit_waits;               // a commit waits for the transfer in flight
    reg             carries_commit;             // the transfer in flight carries a commit
    reg [WIDTH-1:0] ring_xfer;                  // the set in transfer
    wire [1:0]      ring_seen;

    reg        pix_alive;
    reg        pix_ack;

    dgs_sync #(.WIDTH(2)) u_sync_ring (
        .clk (ring_clk),
        .rst (ring_rst),
        .d   ({pix_alive, pix_ack}),
        .q   (ring_seen)
    );

    wire pix_up    = ring_seen[1];
    wire ack_seen  = ring_seen[0];
    wire in_flight = ring_toggle ^ ack_seen;
    wire wanted    = ring_commit | commit_waits;
    assign ring_busy = pix_up & (wanted | (in_flight & carries_commit));
    wire start     = pix_up & ~in_flight & ring_committed & (wanted | ~ask_served);

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            ring_alive     <= 1'b0;
            ring_toggle    <= 1'b0;
            ask_served     <= 1'b0;
            commit_waits   <= 1'b0;
            carries_commit <= 1'b0;
        end else begin
            ring_alive <= 1'b1;
            if (!pix_up) begin
                // the pixel side asks for the committed set, the latest commit included, once it is up
                ring_toggle    <= 1'b0;
                ask_served     <= 1'b0;
                commit_waits   <= 1'b0;
                carries_commit <= 1'b0;
            end else if (start) begin
                ring_toggle    <= ~ring_toggle;
                ask_served     <= 1'b1;
                commit_waits   <= 1'b0;
                carries_commit <= wanted;
            end else if (ring_commit) begin
                commit_waits   <= 1'b1;
            end
        end
    end

    // Loaded only at a start, so it needs no reset: the pixel side takes it only after a start.
    always @(posedge ring_clk) begin
        if (start)
            ring_xfer <= ring_set;
    end

    // PIXEL SIDE
    wire [1:0] pix_seen;
    reg        toggle_mid;
    reg        toggle_late;

    dgs_sync #(.WIDTH(2)) u_sync_pix (
        .clk (pix_clk),
        .rst (pix_rst),
        .d   ({ring_alive, ring_toggle}),
        .q   (pix_seen)
    );

    wire ring_up = pix_seen[1];

    // The toggle is used two cycles late. A ring reset clears the toggle and ring_alive on one edge,
    // so by then ring_up has fallen and a toggle made by the reset is never taken for a transfer.
    // The set in transfer is stable then, because the ring domain loads it only at the next start,
    // after this transfer's acknowledge.
    wire capture = ring_up & (toggle_late ^ pix_ack);

    always @(posedge pix_clk) begin
        if (pix_rst) begin
            pix_alive   <= 1'b0;
            pix_ack     <= 1'b0;
            toggle_mid  <= 1'b0;
            toggle_late <= 1'b0;
            pix_valid   <= 1'b0;
        end else begin
            pix_alive   <= 1'b1;
            toggle_mid  <= pix_seen[0];
            toggle_late <= toggle_mid;
            if (!ring_up)
                pix_ack <= 1'b0;
            else if (capture)
                pix_ack <= ~pix_ack;
            if (capture)
                pix_valid <= 1'b1;
        end
    end

    // The copy is read only while pix_valid is set, so it needs no reset
    always @(posedge pix_clk) begin
        if (capture)
            pix_set <= ring_xfer;
    end

endmodule
