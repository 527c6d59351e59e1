// Sleep handshake of tile 0

module sleep_handshake (
    input  wire       scan_en,
    input  wire       reset_early,
    input  wire       reset_delayed,
    input  wire       reset_spine,
    input  wire       link_early,
    input  wire [7:0] route_tile,
    input  wire [7:0] read_tile,
    input  wire [7:0] core_rd_valid,
    input  wire [7:0] core_rel_valid,
    input  wire       cg_auto_sleep,
    input  wire [7:0] cg_force_awake,
    input  wire [7:1] other_idle,
    input  wire       other_busy,
    input  wire       core_rd_ready,
    input  wire       core_rel_ready
);

    reg        clk = 1'b0;
    reg  [2:0] steps = 3'd0;
    wire [7:0] tile_pm_sleep;
    wire [7:0] tile_clk;
    wire [3:0] tile_ing_valid;
    wire [3:0] tile_egr_valid;
    wire [3:0] tile_rst;
    wire [3:0] tile_link_up;
    wire       tile_reset;
    wire       line_valid;
    wire       egress_valid;
    wire       sleep_request;
    wire       pm_idle;

    // toggle the core clock
    always @($global_clock)
        clk <= !clk;

    spine_power #(
        .TILES (8)
    ) u_power (
        .clk            (clk),
        .reset          (reset_early),
        .scan_en        (scan_en),
        .link_early     (link_early),
        .read_tile      (read_tile),
        .route_tile     (route_tile),
        .core_rd_valid  (core_rd_valid),
        .core_rel_valid (core_rel_valid),
        .cg_auto_sleep  (cg_auto_sleep),
        .cg_force_awake (cg_force_awake),
        .tile_pm_idle   ({other_idle, pm_idle}),
        .tile_pm_sleep  (tile_pm_sleep),
        .tile_clk       (tile_clk)
    );

    spine_branch u_branch (
        .clk               (clk),
        .reset_early       (reset_early),
        .reset_delayed     (reset_delayed),
        .reset_spine       (reset_spine),
        .link_early        (link_early),
        .ing_tile          (route_tile[3:0]),
        .ing_stash         (1'b0),
        .ing_handle        (32'd0),
        .ing_data          (512'd0),
        .read_tile         (read_tile[3:0]),
        .read_array        (1'b0),
        .read_index        (8'd0),
        .lane1_grant       (4'd0),
        .tile_ing_valid    (tile_ing_valid),
        .tile_ing_stash    (),
        .tile_ing_handle   (),
        .tile_ing_data     (),
        .tile_egr_valid    (tile_egr_valid),
        .tile_egr_array    (),
        .tile_egr_index    (),
        .tile_lane1_ready  (),
        .tile_rst          (tile_rst),
        .tile_link_up      (tile_link_up),
        .tile_rsp_valid    (4'd0),
        .tile_rsp_data     (2048'd0),
        .tile_lane0_valid  (4'd0),
        .tile_lane0_handle (128'd0),
        .tile_lane1_valid  (4'd0),
        .tile_lane1_handle (128'd0),
        .tile_rst_done     (4'd0),
        .tile_rel_ignored  (4'd0),
        .rsp_valid         (),
        .rsp_data          (),
        .lane0_valid       (),
        .lane0_handle      (),
        .lane1_valid       (),
        .lane1_handle      (),
        .lane1_pending     (),
        .rst_done          (),
        .rel_ignored       ()
    );

    tile_input_register u_input_register (
        .clk           (tile_clk[0]),
        .rst           (tile_rst[0]),
        .ing_valid     (tile_ing_valid[0]),
        .ing_stash     (1'b0),
        .ing_handle    (32'd0),
        .ing_data      (512'd0),
        .egr_req_valid (tile_egr_valid[0]),
        .egr_req_array (1'b0),
        .egr_req_index (8'd0),
        .tile_reset    (tile_reset),
        .line_valid    (line_valid),
        .line_stash    (),
        .line_handle   (),
        .line_data     (),
        .egress_valid  (egress_valid),
        .egress_array  (),
        .egress_index  ()
    );

    sleep_control u_sleep_control (
        .clk            (tile_clk[0]),
        .rst            (tile_rst[0]),
        .tile_reset     (tile_reset),
        .pm_sleep       (tile_pm_sleep[0]),
        .link_up        (tile_link_up[0]),
        .tile_busy      (line_valid | egress_valid | other_busy),
        .core_rd_ready  (core_rd_ready),
        .core_rel_ready (core_rel_ready),
        .pm_idle        (pm_idle),
        .rst_done       (),
        .core_up        (),
        .sleep_request  (sleep_request)
    );

    // start with every reset asserted
    always @(posedge clk)
        if (steps != 3'd7)
            steps <= steps + 3'd1;

    always @*
        if (steps < 3'd4)
            assume (reset_early && reset_delayed && reset_spine);

    // Mutant 13 changes pm_idle only where the tile holds a request in its
    // input register with pm_sleep and sleep_request high, out of reset.
    always @*
        if (steps == 3'd7)
            assert (!(tile_pm_sleep[0] && sleep_request && !tile_reset && (line_valid || egress_valid)));

endmodule
