// Resets and link-up

module spine_reset #(
    parameter TILES = 8
) (
    input  wire       core_clk,
    input  wire       apb_clk,
    input  wire       rst_n,
    input  wire       apb_rst_n,
    input  wire       pll_lock,
    input  wire       scan_mode,
    input  wire [7:0] tile_rst_done,
    input  wire       copy_needed,
    output reg        reset_early,
    output reg        reset_delayed,
    output reg        reset_spine,
    output wire       apb_reset,
    output reg        link_early,
    output reg        link_foot
);

    localparam [7:0] BUILT = 8'hff >> (8 - TILES);

    wire       core_reset_synced;
    reg        reset_request;
    reg        reset_stretch;
    wire       lock_synced;
    reg  [7:0] rst_done_foot;
    reg  [7:0] rst_done_seen_low;
    wire [7:0] tile_ready;
    wire       tiles_ready;

    // synchronize both reset ports and the PLL lock
    reset_sync u_core_reset_sync (
        .clk        (core_clk),
        .reset_n_in (rst_n),
        .scan_mode  (scan_mode),
        .reset_out  (core_reset_synced)
    );

    reset_sync u_apb_reset_sync (
        .clk        (apb_clk),
        .reset_n_in (apb_rst_n),
        .scan_mode  (scan_mode),
        .reset_out  (apb_reset)
    );

    synchronizer u_lock_sync (
        .clk      (core_clk),
        .data_in  (pll_lock),
        .data_out (lock_synced)
    );

    // pipeline the core reset
    // The link-up registers and the power manager take reset_early. The spine logic takes
    // reset_spine two cycles later, so that a transfer accepted while a link-up was still high
    // is captured by logic that is not yet in reset.
    // A reset request of one cycle is stretched to two, so that the spine and every
    // tile, whose resets arrive one edge apart, are in reset together.
    always @(posedge core_clk) begin
        reset_request <= core_reset_synced | ~(lock_synced | scan_mode);
        reset_stretch <= reset_request;
        reset_early <= reset_request | reset_stretch;
        reset_delayed <= reset_early;
        reset_spine <= reset_delayed;
    end

    // track each tile leaving reset
    // A tile counts as ready only once its rst_done has been seen low since the spine reset,
    // so that a value left over from before the reset is never taken.
    always @(posedge core_clk) begin
        rst_done_foot <= tile_rst_done;
    end

    always @(posedge core_clk) begin
        if (reset_spine) begin
            rst_done_seen_low <= 8'd0;
        end else begin
            rst_done_seen_low <= rst_done_seen_low | ~rst_done_foot;
        end
    end

    assign tile_ready = (rst_done_seen_low & rst_done_foot) | ~BUILT;
    assign tiles_ready = &tile_ready;

    // raise the links once the tiles and descriptors are ready
    always @(posedge core_clk) begin
        if (reset_early) begin
            link_early <= 1'b0;
            link_foot <= 1'b0;
        end else begin
            link_early <= ~reset_spine & tiles_ready & ~copy_needed;
            link_foot <= link_early;
        end
    end

endmodule
