// Toggle handshake that carries the status of each frame from the pixel domain to the ring domain.
module dgs_status_cdc #(
    parameter WIDTH = 49
) (
    input  wire             pix_clk,
    input  wire             pix_rst,
    input  wire             pix_send,
    input  wire [WIDTH-1:0] pix_status,
    output wire             pix_busy,

    input  wire             ring_clk,
    input  wire             ring_rst,
    output reg              ring_valid,
    output reg  [WIDTH-1:0] ring_status
);

    // PIXEL SIDE
    reg             pix_alive;
    reg             pix_toggle;
    reg [WIDTH-1:0] pix_word;
    wire [1:0]      pix_seen;

    reg             ring_alive;
    reg             ring_ack;

    dgs_sync #(.WIDTH(2)) u_sync_pix (
        .clk (pix_clk),
        .rst (pix_rst),
        .d   ({ring_alive, ring_ack}),
        .q   (pix_seen)
    );

    wire ring_up = pix_seen[1];
    assign pix_busy = ring_up & (pix_toggle ^ pix_seen[0]);

    // A status sent while the ring domain is in reset is dropped
    always @(posedge pix_clk) begin
        if (pix_rst) begin
            pix_alive  <= 1'b0;
            pix_toggle <= 1'b0;
        end else begin
            pix_alive <= 1'b1;
            if (!ring_up)
                pix_toggle <= 1'b0;
            else if (pix_send && !pix_busy)
                pix_toggle <= ~pix_toggle;
        end
    end

    always @(posedge pix_clk) begin
        if (pix_rst)
            pix_word <= {WIDTH{1'b0}};
        else if (pix_send && !pix_busy && ring_up)
            pix_word <= pix_status;
    end

    // RING SIDE
    wire [1:0] ring_seen;
    reg        pending;
    reg  [1:0] settle;

    dgs_sync #(.WIDTH(2)) u_sync_ring (
        .clk (ring_clk),
        .rst (ring_rst),
        .d   ({pix_alive, pix_toggle}),
        .q   (ring_seen)
    );

    wire pix_up  = ring_seen[1];
    wire capture = pix_up & ~pending & (ring_seen[0] ^ ring_ack);

    // A pixel reset can change the word just before the capture. The captured word is held for
    // three ring cycles, until pix_up shows the pixel domain as it was at the capture, and is
    // dropped if the pixel domain was reset by then.
    always @(posedge ring_clk) begin
        if (ring_rst) begin
            ring_alive <= 1'b0;
            ring_ack   <= 1'b0;
            pending    <= 1'b0;
            settle     <= 2'd0;
            ring_valid <= 1'b0;
        end else begin
            ring_alive <= 1'b1;
            ring_valid <= 1'b0;
            if (!pix_up) begin
                ring_ack <= 1'b0;
                pending  <= 1'b0;
            end else if (capture) begin
                ring_ack <= ~ring_ack;
                pending  <= 1'b1;
                settle   <= 2'd0;
            end else if (pending) begin
                settle <= settle + 2'd1;
                if (settle == 2'd2) begin
                    pending    <= 1'b0;
                    ring_valid <= 1'b1;
                end
            end
        end
    end

    always @(posedge ring_clk) begin
        if (ring_rst)
            ring_status <= {WIDTH{1'b0}};
        else if (capture)
            ring_status <= pix_word;
    end

endmodule
