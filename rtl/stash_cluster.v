// Packet stash cluster

module stash_cluster #(
    parameter TILES = 8
) (
    // clocks, resets and test
    input  wire         ref_clk,
    input  wire         rst_n,
    input  wire         test_clk,
    input  wire         scan_mode,
    input  wire         scan_en,
    input  wire [35:0]  scan_in,
    output wire [35:0]  scan_out,
    output wire         fwd_clk_south,
    output wire [7:0]   fwd_clk_core,

    // distributor link
    input  wire         dist_valid,
    input  wire [511:0] dist_data,
    input  wire [31:0]  dist_handle,
    output wire         dist_ready,
    output wire [1:0]   dist_credit_valid,
    output wire [63:0]  dist_credit_handle,

    // egress engine
    output wire         egr_up,
    input  wire         egr_req_valid,
    output wire         egr_req_ready,
    input  wire [2:0]   egr_req_tile,
    input  wire         egr_req_array,
    input  wire [7:0]   egr_req_index,
    output wire         egr_rsp_valid,
    output wire [511:0] egr_rsp_data,

    // APB
    input  wire         apb_clk,
    input  wire         apb_rst_n,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    // core 0 port
    output wire         core0_up,
    output wire         core0_desc_valid,
    input  wire         core0_desc_ready,
    output wire [7:0]   core0_desc_slot,
    output wire [31:0]  core0_desc_handle,
    output wire         core0_fill_valid,
    output wire [7:0]   core0_fill_index,
    output wire [31:0]  core0_fill_handle,
    input  wire         core0_rd_valid,
    output wire         core0_rd_ready,
    input  wire         core0_rd_array,
    input  wire [7:0]   core0_rd_index,
    output wire         core0_rsp_valid,
    input  wire         core0_rsp_ready,
    output wire [511:0] core0_rsp_data,
    input  wire         core0_rel_valid,
    output wire         core0_rel_ready,
    input  wire [7:0]   core0_rel_slot,

    // core 1 port
    output wire         core1_up,
    output wire         core1_desc_valid,
    input  wire         core1_desc_ready,
    output wire [7:0]   core1_desc_slot,
    output wire [31:0]  core1_desc_handle,
    output wire         core1_fill_valid,
    output wire [7:0]   core1_fill_index,
    output wire [31:0]  core1_fill_handle,
    input  wire         core1_rd_valid,
    output wire         core1_rd_ready,
    input  wire         core1_rd_array,
    input  wire [7:0]   core1_rd_index,
    output wire         core1_rsp_valid,
    input  wire         core1_rsp_ready,
    output wire [511:0] core1_rsp_data,
    input  wire         core1_rel_valid,
    output wire         core1_rel_ready,
    input  wire [7:0]   core1_rel_slot,

    // core 2 port
    output wire         core2_up,
    output wire         core2_desc_valid,
    input  wire         core2_desc_ready,
    output wire [7:0]   core2_desc_slot,
    output wire [31:0]  core2_desc_handle,
    output wire         core2_fill_valid,
    output wire [7:0]   core2_fill_index,
    output wire [31:0]  core2_fill_handle,
    input  wire         core2_rd_valid,
    output wire         core2_rd_ready,
    input  wire         core2_rd_array,
    input  wire [7:0]   core2_rd_index,
    output wire         core2_rsp_valid,
    input  wire         core2_rsp_ready,
    output wire [511:0] core2_rsp_data,
    input  wire         core2_rel_valid,
    output wire         core2_rel_ready,
    input  wire [7:0]   core2_rel_slot,

    // core 3 port
    output wire         core3_up,
    output wire         core3_desc_valid,
    input  wire         core3_desc_ready,
    output wire [7:0]   core3_desc_slot,
    output wire [31:0]  core3_desc_handle,
    output wire         core3_fill_valid,
    output wire [7:0]   core3_fill_index,
    output wire [31:0]  core3_fill_handle,
    input  wire         core3_rd_valid,
    output wire         core3_rd_ready,
    input  wire         core3_rd_array,
    input  wire [7:0]   core3_rd_index,
    output wire         core3_rsp_valid,
    input  wire         core3_rsp_ready,
    output wire [511:0] core3_rsp_data,
    input  wire         core3_rel_valid,
    output wire         core3_rel_ready,
    input  wire [7:0]   core3_rel_slot,

    // core 4 port
    output wire         core4_up,
    output wire         core4_desc_valid,
    input  wire         core4_desc_ready,
    output wire [7:0]   core4_desc_slot,
    output wire [31:0]  core4_desc_handle,
    output wire         core4_fill_valid,
    output wire [7:0]   core4_fill_index,
    output wire [31:0]  core4_fill_handle,
    input  wire         core4_rd_valid,
    output wire         core4_rd_ready,
    input  wire         core4_rd_array,
    input  wire [7:0]   core4_rd_index,
    output wire         core4_rsp_valid,
    input  wire         core4_rsp_ready,
    output wire [511:0] core4_rsp_data,
    input  wire         core4_rel_valid,
    output wire         core4_rel_ready,
    input  wire [7:0]   core4_rel_slot,

    // core 5 port
    output wire         core5_up,
    output wire         core5_desc_valid,
    input  wire         core5_desc_ready,
    output wire [7:0]   core5_desc_slot,
    output wire [31:0]  core5_desc_handle,
    output wire         core5_fill_valid,
    output wire [7:0]   core5_fill_index,
    output wire [31:0]  core5_fill_handle,
    input  wire         core5_rd_valid,
    output wire         core5_rd_ready,
    input  wire         core5_rd_array,
    input  wire [7:0]   core5_rd_index,
    output wire         core5_rsp_valid,
    input  wire         core5_rsp_ready,
    output wire [511:0] core5_rsp_data,
    input  wire         core5_rel_valid,
    output wire         core5_rel_ready,
    input  wire [7:0]   core5_rel_slot,

    // core 6 port
    output wire         core6_up,
    output wire         core6_desc_valid,
    input  wire         core6_desc_ready,
    output wire [7:0]   core6_desc_slot,
    output wire [31:0]  core6_desc_handle,
    output wire         core6_fill_valid,
    output wire [7:0]   core6_fill_index,
    output wire [31:0]  core6_fill_handle,
    input  wire         core6_rd_valid,
    output wire         core6_rd_ready,
    input  wire         core6_rd_array,
    input  wire [7:0]   core6_rd_index,
    output wire         core6_rsp_valid,
    input  wire         core6_rsp_ready,
    output wire [511:0] core6_rsp_data,
    input  wire         core6_rel_valid,
    output wire         core6_rel_ready,
    input  wire [7:0]   core6_rel_slot,

    // core 7 port
    output wire         core7_up,
    output wire         core7_desc_valid,
    input  wire         core7_desc_ready,
    output wire [7:0]   core7_desc_slot,
    output wire [31:0]  core7_desc_handle,
    output wire         core7_fill_valid,
    output wire [7:0]   core7_fill_index,
    output wire [31:0]  core7_fill_handle,
    input  wire         core7_rd_valid,
    output wire         core7_rd_ready,
    input  wire         core7_rd_array,
    input  wire [7:0]   core7_rd_index,
    output wire         core7_rsp_valid,
    input  wire         core7_rsp_ready,
    output wire [511:0] core7_rsp_data,
    input  wire         core7_rel_valid,
    output wire         core7_rel_ready,
    input  wire [7:0]   core7_rel_slot
);

    // clocks, resets and link-up
    wire          pll_clk;
    wire          pll_lock;
    wire          core_clk;
    wire          apb_clock;
    wire          reset_early;
    wire          reset_delayed;
    wire          reset_spine;
    wire          apb_reset;
    wire          link_early;
    wire          link_foot;

    // APB controls
    wire          pll_enable;
    wire [3:0]    pll_multiply;
    wire          cg_auto_sleep;
    wire [7:0]    cg_force_awake;

    // descriptor crossing
    wire          request;
    wire          hold_copy;
    wire          hold_write;
    wire [4:0]    hold_target;
    wire [31:0]   hold_match;
    wire [31:0]   hold_mask;
    wire [4:0]    hold_ctrl;
    wire          acknowledge;
    wire          request_seen;
    wire [31:0]   reply_match;
    wire [31:0]   reply_mask;
    wire [4:0]    reply_ctrl;
    wire          copy_needed;
    wire          table_write;
    wire [3:0]    table_index;
    wire [31:0]   table_match;
    wire [31:0]   table_mask;
    wire [4:0]    table_ctrl;
    wire [31:0]   table_match_out;
    wire [31:0]   table_mask_out;
    wire [4:0]    table_ctrl_out;

    // counters
    wire [31:0]   drop_count;
    wire [31:0]   miss_count;
    wire [31:0]   ignored_count;
    wire [31:0]   line_count;

    // ingress at the foot
    wire          line_valid;
    wire [31:0]   line_handle;
    wire [511:0]  line_data;
    wire [7:0]    route_tile;
    wire          route_stash;
    wire [31:0]   route_handle;
    wire [511:0]  route_data;
    wire          drop_valid;

    // egress at the foot
    wire [7:0]    read_tile;
    wire          read_array;
    wire [7:0]    read_index;
    wire          read_missing;

    // branch returns
    wire          south_rsp_valid;
    wire [511:0]  south_rsp_data;
    wire          south_lane0_valid;
    wire [31:0]   south_lane0_handle;
    wire          south_lane1_valid;
    wire [31:0]   south_lane1_handle;
    wire          north_rsp_valid;
    wire [511:0]  north_rsp_data;
    wire          north_lane0_valid;
    wire [31:0]   north_lane0_handle;
    wire          north_lane1_valid;
    wire [31:0]   north_lane1_handle;
    wire [7:0]    lane1_pending;
    wire [7:0]    lane1_grant;
    wire [7:0]    branch_rst_done;
    wire [7:0]    branch_rel_ignored;

    // tile spine edge
    wire [7:0]    tile_clk;
    wire [7:0]    tile_rst;
    wire [7:0]    tile_link_up;
    wire [7:0]    tile_ing_valid;
    wire          south_ing_stash;
    wire [31:0]   south_ing_handle;
    wire [511:0]  south_ing_data;
    wire          north_ing_stash;
    wire [31:0]   north_ing_handle;
    wire [511:0]  north_ing_data;
    wire [7:0]    tile_egr_valid;
    wire          south_egr_array;
    wire [7:0]    south_egr_index;
    wire          north_egr_array;
    wire [7:0]    north_egr_index;
    wire [7:0]    tile_egr_rsp_valid;
    wire [4095:0] tile_egr_rsp_data;
    wire [7:0]    tile_lane0_valid;
    wire [255:0]  tile_lane0_handle;
    wire [7:0]    tile_lane1_valid;
    wire [7:0]    tile_lane1_ready;
    wire [255:0]  tile_lane1_handle;
    wire [7:0]    tile_pm_sleep;
    wire [7:0]    tile_pm_idle;
    wire [7:0]    tile_rst_done;
    wire [7:0]    tile_rel_ignored;

    // core requests seen by the power manager
    wire [7:0]    core_rd_valid;
    wire [7:0]    core_rel_valid;

    // Chains 0 to 31 run through the tiles, four to a tile. The spine's own
    // chains 32 to 35 are stitched after synthesis.
    wire [31:0]   tile_scan_out;

    assign scan_out = {4'd0, tile_scan_out};

    assign core_rd_valid = {core7_rd_valid, core6_rd_valid, core5_rd_valid, core4_rd_valid,
                            core3_rd_valid, core2_rd_valid, core1_rd_valid, core0_rd_valid};
    assign core_rel_valid = {core7_rel_valid, core6_rel_valid, core5_rel_valid, core4_rel_valid,
                             core3_rel_valid, core2_rel_valid, core1_rel_valid, core0_rel_valid};

    // clock roots and forwarded clocks
    spine_clocks u_clocks (
        .pll_clk       (pll_clk),
        .apb_clk       (apb_clk),
        .test_clk      (test_clk),
        .scan_mode     (scan_mode),
        .core_clk      (core_clk),
        .apb_clock     (apb_clock),
        .fwd_clk_south (fwd_clk_south),
        .fwd_clk_core  (fwd_clk_core)
    );

    // cluster PLL
    cluster_pll u_pll (
        .ref_clk  (ref_clk),
        .enable   (pll_enable),
        .multiply (pll_multiply),
        .clk_out  (pll_clk),
        .lock     (pll_lock)
    );

    // resets and link-up
    spine_reset #(
        .TILES (TILES)
    ) u_reset (
        .core_clk      (core_clk),
        .apb_clk       (apb_clock),
        .rst_n         (rst_n),
        .apb_rst_n     (apb_rst_n),
        .pll_lock      (pll_lock),
        .scan_mode     (scan_mode),
        .tile_rst_done (branch_rst_done),
        .copy_needed   (copy_needed),
        .reset_early   (reset_early),
        .reset_delayed (reset_delayed),
        .reset_spine   (reset_spine),
        .apb_reset     (apb_reset),
        .link_early    (link_early),
        .link_foot     (link_foot)
    );

    // APB registers
    spine_apb #(
        .TILES (TILES)
    ) u_apb (
        .clk            (apb_clock),
        .reset          (apb_reset),
        .psel           (apb_psel),
        .penable        (apb_penable),
        .pwrite         (apb_pwrite),
        .paddr          (apb_paddr),
        .pwdata         (apb_pwdata),
        .prdata         (apb_prdata),
        .pready         (apb_pready),
        .pslverr        (apb_pslverr),
        .rst_n          (rst_n),
        .pll_lock       (pll_lock),
        .link_status    (link_foot),
        .copy_needed    (copy_needed),
        .request        (request),
        .hold_copy      (hold_copy),
        .hold_write     (hold_write),
        .hold_target    (hold_target),
        .hold_match     (hold_match),
        .hold_mask      (hold_mask),
        .hold_ctrl      (hold_ctrl),
        .acknowledge    (acknowledge),
        .request_seen   (request_seen),
        .reply_match    (reply_match),
        .reply_mask     (reply_mask),
        .reply_ctrl     (reply_ctrl),
        .pll_enable     (pll_enable),
        .pll_multiply   (pll_multiply),
        .cg_auto_sleep  (cg_auto_sleep),
        .cg_force_awake (cg_force_awake)
    );

    // descriptor crossing, core side
    spine_crossing u_crossing (
        .clk             (core_clk),
        .reset           (reset_spine),
        .request         (request),
        .hold_copy       (hold_copy),
        .hold_write      (hold_write),
        .hold_target     (hold_target),
        .hold_match      (hold_match),
        .hold_mask       (hold_mask),
        .hold_ctrl       (hold_ctrl),
        .acknowledge     (acknowledge),
        .request_seen    (request_seen),
        .reply_match     (reply_match),
        .reply_mask      (reply_mask),
        .reply_ctrl      (reply_ctrl),
        .table_write     (table_write),
        .table_index     (table_index),
        .table_match     (table_match),
        .table_mask      (table_mask),
        .table_ctrl      (table_ctrl),
        .table_match_out (table_match_out),
        .table_mask_out  (table_mask_out),
        .table_ctrl_out  (table_ctrl_out),
        .drop_count      (drop_count),
        .miss_count      (miss_count),
        .ignored_count   (ignored_count),
        .line_count      (line_count),
        .copy_needed     (copy_needed)
    );

    // distributor port
    spine_ingress u_ingress (
        .clk         (core_clk),
        .reset       (reset_spine),
        .link_foot   (link_foot),
        .dist_valid  (dist_valid),
        .dist_data   (dist_data),
        .dist_handle (dist_handle),
        .dist_ready  (dist_ready),
        .line_valid  (line_valid),
        .line_handle (line_handle),
        .line_data   (line_data)
    );

    // translation
    spine_translate #(
        .TILES (TILES)
    ) u_translate (
        .clk             (core_clk),
        .reset           (reset_spine),
        .table_write     (table_write),
        .table_index     (table_index),
        .table_match_in  (table_match),
        .table_mask_in   (table_mask),
        .table_ctrl_in   (table_ctrl),
        .table_match_out (table_match_out),
        .table_mask_out  (table_mask_out),
        .table_ctrl_out  (table_ctrl_out),
        .port_handle     (dist_handle),
        .line_valid      (line_valid),
        .line_handle     (line_handle),
        .line_data       (line_data),
        .route_tile      (route_tile),
        .route_stash     (route_stash),
        .route_handle    (route_handle),
        .route_data      (route_data),
        .drop_valid      (drop_valid)
    );

    // egress engine
    spine_egress #(
        .TILES (TILES)
    ) u_egress (
        .clk             (core_clk),
        .reset           (reset_spine),
        .link_foot       (link_foot),
        .egr_req_valid   (egr_req_valid),
        .egr_req_ready   (egr_req_ready),
        .egr_up          (egr_up),
        .egr_req_tile    (egr_req_tile),
        .egr_req_array   (egr_req_array),
        .egr_req_index   (egr_req_index),
        .egr_rsp_valid   (egr_rsp_valid),
        .egr_rsp_data    (egr_rsp_data),
        .read_tile       (read_tile),
        .read_array      (read_array),
        .read_index      (read_index),
        .read_missing    (read_missing),
        .south_rsp_valid (south_rsp_valid),
        .south_rsp_data  (south_rsp_data),
        .north_rsp_valid (north_rsp_valid),
        .north_rsp_data  (north_rsp_data)
    );

    // completion tracker
    spine_completion #(
        .TILES (TILES)
    ) u_completion (
        .clk                (core_clk),
        .reset              (reset_spine),
        .link_foot          (link_foot),
        .drop_valid         (drop_valid),
        .drop_handle        (route_handle),
        .south_lane0_valid  (south_lane0_valid),
        .south_lane0_handle (south_lane0_handle),
        .north_lane0_valid  (north_lane0_valid),
        .north_lane0_handle (north_lane0_handle),
        .south_lane1_valid  (south_lane1_valid),
        .south_lane1_handle (south_lane1_handle),
        .north_lane1_valid  (north_lane1_valid),
        .north_lane1_handle (north_lane1_handle),
        .lane1_pending      (lane1_pending),
        .lane1_grant        (lane1_grant),
        .dist_credit_valid  (dist_credit_valid),
        .dist_credit_handle (dist_credit_handle)
    );

    // event counters
    spine_counters u_counters (
        .clk             (core_clk),
        .reset           (reset_spine),
        .line_accepted   (line_valid),
        .line_dropped    (drop_valid),
        .read_missing    (read_missing),
        .release_ignored (branch_rel_ignored),
        .drop_count      (drop_count),
        .miss_count      (miss_count),
        .ignored_count   (ignored_count),
        .line_count      (line_count)
    );

    // power manager and root clock gates
    spine_power #(
        .TILES (TILES)
    ) u_power (
        .clk            (core_clk),
        .reset          (reset_early),
        .scan_en        (scan_en),
        .link_early     (link_early),
        .read_tile      (read_tile),
        .route_tile     (route_tile),
        .core_rd_valid  (core_rd_valid),
        .core_rel_valid (core_rel_valid),
        .cg_auto_sleep  (cg_auto_sleep),
        .cg_force_awake (cg_force_awake),
        .tile_pm_idle   (tile_pm_idle),
        .tile_pm_sleep  (tile_pm_sleep),
        .tile_clk       (tile_clk)
    );

    // south branch, rows 0 and 1
    spine_branch u_branch_south (
        .clk               (core_clk),
        .reset_early       (reset_early),
        .reset_delayed     (reset_delayed),
        .reset_spine       (reset_spine),
        .link_early        (link_early),
        .ing_tile          (route_tile[3:0]),
        .ing_stash         (route_stash),
        .ing_handle        (route_handle),
        .ing_data          (route_data),
        .read_tile         (read_tile[3:0]),
        .read_array        (read_array),
        .read_index        (read_index),
        .lane1_grant       (lane1_grant[3:0]),
        .tile_ing_valid    (tile_ing_valid[3:0]),
        .tile_ing_stash    (south_ing_stash),
        .tile_ing_handle   (south_ing_handle),
        .tile_ing_data     (south_ing_data),
        .tile_egr_valid    (tile_egr_valid[3:0]),
        .tile_egr_array    (south_egr_array),
        .tile_egr_index    (south_egr_index),
        .tile_lane1_ready  (tile_lane1_ready[3:0]),
        .tile_rst          (tile_rst[3:0]),
        .tile_link_up      (tile_link_up[3:0]),
        .tile_rsp_valid    (tile_egr_rsp_valid[3:0]),
        .tile_rsp_data     (tile_egr_rsp_data[2047:0]),
        .tile_lane0_valid  (tile_lane0_valid[3:0]),
        .tile_lane0_handle (tile_lane0_handle[127:0]),
        .tile_lane1_valid  (tile_lane1_valid[3:0]),
        .tile_lane1_handle (tile_lane1_handle[127:0]),
        .tile_rst_done     (tile_rst_done[3:0]),
        .tile_rel_ignored  (tile_rel_ignored[3:0]),
        .rsp_valid         (south_rsp_valid),
        .rsp_data          (south_rsp_data),
        .lane0_valid       (south_lane0_valid),
        .lane0_handle      (south_lane0_handle),
        .lane1_valid       (south_lane1_valid),
        .lane1_handle      (south_lane1_handle),
        .lane1_pending     (lane1_pending[3:0]),
        .rst_done          (branch_rst_done[3:0]),
        .rel_ignored       (branch_rel_ignored[3:0])
    );

    // north branch, rows 2 and 3
    if (TILES > 4) begin : g_branch_north
        spine_branch u_branch_north (
            .clk               (core_clk),
            .reset_early       (reset_early),
            .reset_delayed     (reset_delayed),
            .reset_spine       (reset_spine),
            .link_early        (link_early),
            .ing_tile          (route_tile[7:4]),
            .ing_stash         (route_stash),
            .ing_handle        (route_handle),
            .ing_data          (route_data),
            .read_tile         (read_tile[7:4]),
            .read_array        (read_array),
            .read_index        (read_index),
            .lane1_grant       (lane1_grant[7:4]),
            .tile_ing_valid    (tile_ing_valid[7:4]),
            .tile_ing_stash    (north_ing_stash),
            .tile_ing_handle   (north_ing_handle),
            .tile_ing_data     (north_ing_data),
            .tile_egr_valid    (tile_egr_valid[7:4]),
            .tile_egr_array    (north_egr_array),
            .tile_egr_index    (north_egr_index),
            .tile_lane1_ready  (tile_lane1_ready[7:4]),
            .tile_rst          (tile_rst[7:4]),
            .tile_link_up      (tile_link_up[7:4]),
            .tile_rsp_valid    (tile_egr_rsp_valid[7:4]),
            .tile_rsp_data     (tile_egr_rsp_data[4095:2048]),
            .tile_lane0_valid  (tile_lane0_valid[7:4]),
            .tile_lane0_handle (tile_lane0_handle[255:128]),
            .tile_lane1_valid  (tile_lane1_valid[7:4]),
            .tile_lane1_handle (tile_lane1_handle[255:128]),
            .tile_rst_done     (tile_rst_done[7:4]),
            .tile_rel_ignored  (tile_rel_ignored[7:4]),
            .rsp_valid         (north_rsp_valid),
            .rsp_data          (north_rsp_data),
            .lane0_valid       (north_lane0_valid),
            .lane0_handle      (north_lane0_handle),
            .lane1_valid       (north_lane1_valid),
            .lane1_handle      (north_lane1_handle),
            .lane1_pending     (lane1_pending[7:4]),
            .rst_done          (branch_rst_done[7:4]),
            .rel_ignored       (branch_rel_ignored[7:4])
        );
    end else begin : g_no_branch_north
        assign tile_ing_valid[7:4] = 4'd0;
        assign north_ing_stash = 1'b0;
        assign north_ing_handle = 32'd0;
        assign north_ing_data = 512'd0;
        assign tile_egr_valid[7:4] = 4'd0;
        assign north_egr_array = 1'b0;
        assign north_egr_index = 8'd0;
        assign tile_lane1_ready[7:4] = 4'd0;
        assign tile_rst[7:4] = 4'd0;
        assign tile_link_up[7:4] = 4'd0;
        assign north_rsp_valid = 1'b0;
        assign north_rsp_data = 512'd0;
        assign north_lane0_valid = 1'b0;
        assign north_lane0_handle = 32'd0;
        assign north_lane1_valid = 1'b0;
        assign north_lane1_handle = 32'd0;
        assign lane1_pending[7:4] = 4'd0;
        assign branch_rst_done[7:4] = 4'd0;
        assign branch_rel_ignored[7:4] = 4'd0;
    end

    // tile 0
    stash_tile u_tile0 (
        .clk              (tile_clk[0]),
        .rst              (tile_rst[0]),
        .ing_valid        (tile_ing_valid[0]),
        .ing_stash        (south_ing_stash),
        .ing_handle       (south_ing_handle),
        .ing_data         (south_ing_data),
        .egr_req_valid    (tile_egr_valid[0]),
        .egr_req_array    (south_egr_array),
        .egr_req_index    (south_egr_index),
        .egr_rsp_valid    (tile_egr_rsp_valid[0]),
        .egr_rsp_data     (tile_egr_rsp_data[511:0]),
        .cmp_lane0_valid  (tile_lane0_valid[0]),
        .cmp_lane0_handle (tile_lane0_handle[31:0]),
        .cmp_lane1_valid  (tile_lane1_valid[0]),
        .cmp_lane1_ready  (tile_lane1_ready[0]),
        .cmp_lane1_handle (tile_lane1_handle[31:0]),
        .pm_sleep         (tile_pm_sleep[0]),
        .pm_idle          (tile_pm_idle[0]),
        .rst_done         (tile_rst_done[0]),
        .link_up          (tile_link_up[0]),
        .stat_rel_ignored (tile_rel_ignored[0]),
        .core_up          (core0_up),
        .core_desc_valid  (core0_desc_valid),
        .core_desc_ready  (core0_desc_ready),
        .core_desc_slot   (core0_desc_slot),
        .core_desc_handle (core0_desc_handle),
        .core_fill_valid  (core0_fill_valid),
        .core_fill_index  (core0_fill_index),
        .core_fill_handle (core0_fill_handle),
        .core_rd_valid    (core0_rd_valid),
        .core_rd_ready    (core0_rd_ready),
        .core_rd_array    (core0_rd_array),
        .core_rd_index    (core0_rd_index),
        .core_rsp_valid   (core0_rsp_valid),
        .core_rsp_ready   (core0_rsp_ready),
        .core_rsp_data    (core0_rsp_data),
        .core_rel_valid   (core0_rel_valid),
        .core_rel_ready   (core0_rel_ready),
        .core_rel_slot    (core0_rel_slot),
        .scan_en          (scan_en),
        .scan_in          (scan_in[3:0]),
        .scan_out         (tile_scan_out[3:0])
    );

    // tile 1
    stash_tile u_tile1 (
        .clk              (tile_clk[1]),
        .rst              (tile_rst[1]),
        .ing_valid        (tile_ing_valid[1]),
        .ing_stash        (south_ing_stash),
        .ing_handle       (south_ing_handle),
        .ing_data         (south_ing_data),
        .egr_req_valid    (tile_egr_valid[1]),
        .egr_req_array    (south_egr_array),
        .egr_req_index    (south_egr_index),
        .egr_rsp_valid    (tile_egr_rsp_valid[1]),
        .egr_rsp_data     (tile_egr_rsp_data[1023:512]),
        .cmp_lane0_valid  (tile_lane0_valid[1]),
        .cmp_lane0_handle (tile_lane0_handle[63:32]),
        .cmp_lane1_valid  (tile_lane1_valid[1]),
        .cmp_lane1_ready  (tile_lane1_ready[1]),
        .cmp_lane1_handle (tile_lane1_handle[63:32]),
        .pm_sleep         (tile_pm_sleep[1]),
        .pm_idle          (tile_pm_idle[1]),
        .rst_done         (tile_rst_done[1]),
        .link_up          (tile_link_up[1]),
        .stat_rel_ignored (tile_rel_ignored[1]),
        .core_up          (core1_up),
        .core_desc_valid  (core1_desc_valid),
        .core_desc_ready  (core1_desc_ready),
        .core_desc_slot   (core1_desc_slot),
        .core_desc_handle (core1_desc_handle),
        .core_fill_valid  (core1_fill_valid),
        .core_fill_index  (core1_fill_index),
        .core_fill_handle (core1_fill_handle),
        .core_rd_valid    (core1_rd_valid),
        .core_rd_ready    (core1_rd_ready),
        .core_rd_array    (core1_rd_array),
        .core_rd_index    (core1_rd_index),
        .core_rsp_valid   (core1_rsp_valid),
        .core_rsp_ready   (core1_rsp_ready),
        .core_rsp_data    (core1_rsp_data),
        .core_rel_valid   (core1_rel_valid),
        .core_rel_ready   (core1_rel_ready),
        .core_rel_slot    (core1_rel_slot),
        .scan_en          (scan_en),
        .scan_in          (scan_in[7:4]),
        .scan_out         (tile_scan_out[7:4])
    );

    // tile 2
    stash_tile u_tile2 (
        .clk              (tile_clk[2]),
        .rst              (tile_rst[2]),
        .ing_valid        (tile_ing_valid[2]),
        .ing_stash        (south_ing_stash),
        .ing_handle       (south_ing_handle),
        .ing_data         (south_ing_data),
        .egr_req_valid    (tile_egr_valid[2]),
        .egr_req_array    (south_egr_array),
        .egr_req_index    (south_egr_index),
        .egr_rsp_valid    (tile_egr_rsp_valid[2]),
        .egr_rsp_data     (tile_egr_rsp_data[1535:1024]),
        .cmp_lane0_valid  (tile_lane0_valid[2]),
        .cmp_lane0_handle (tile_lane0_handle[95:64]),
        .cmp_lane1_valid  (tile_lane1_valid[2]),
        .cmp_lane1_ready  (tile_lane1_ready[2]),
        .cmp_lane1_handle (tile_lane1_handle[95:64]),
        .pm_sleep         (tile_pm_sleep[2]),
        .pm_idle          (tile_pm_idle[2]),
        .rst_done         (tile_rst_done[2]),
        .link_up          (tile_link_up[2]),
        .stat_rel_ignored (tile_rel_ignored[2]),
        .core_up          (core2_up),
        .core_desc_valid  (core2_desc_valid),
        .core_desc_ready  (core2_desc_ready),
        .core_desc_slot   (core2_desc_slot),
        .core_desc_handle (core2_desc_handle),
        .core_fill_valid  (core2_fill_valid),
        .core_fill_index  (core2_fill_index),
        .core_fill_handle (core2_fill_handle),
        .core_rd_valid    (core2_rd_valid),
        .core_rd_ready    (core2_rd_ready),
        .core_rd_array    (core2_rd_array),
        .core_rd_index    (core2_rd_index),
        .core_rsp_valid   (core2_rsp_valid),
        .core_rsp_ready   (core2_rsp_ready),
        .core_rsp_data    (core2_rsp_data),
        .core_rel_valid   (core2_rel_valid),
        .core_rel_ready   (core2_rel_ready),
        .core_rel_slot    (core2_rel_slot),
        .scan_en          (scan_en),
        .scan_in          (scan_in[11:8]),
        .scan_out         (tile_scan_out[11:8])
    );

    // tile 3
    stash_tile u_tile3 (
        .clk              (tile_clk[3]),
        .rst              (tile_rst[3]),
        .ing_valid        (tile_ing_valid[3]),
        .ing_stash        (south_ing_stash),
        .ing_handle       (south_ing_handle),
        .ing_data         (south_ing_data),
        .egr_req_valid    (tile_egr_valid[3]),
        .egr_req_array    (south_egr_array),
        .egr_req_index    (south_egr_index),
        .egr_rsp_valid    (tile_egr_rsp_valid[3]),
        .egr_rsp_data     (tile_egr_rsp_data[2047:1536]),
        .cmp_lane0_valid  (tile_lane0_valid[3]),
        .cmp_lane0_handle (tile_lane0_handle[127:96]),
        .cmp_lane1_valid  (tile_lane1_valid[3]),
        .cmp_lane1_ready  (tile_lane1_ready[3]),
        .cmp_lane1_handle (tile_lane1_handle[127:96]),
        .pm_sleep         (tile_pm_sleep[3]),
        .pm_idle          (tile_pm_idle[3]),
        .rst_done         (tile_rst_done[3]),
        .link_up          (tile_link_up[3]),
        .stat_rel_ignored (tile_rel_ignored[3]),
        .core_up          (core3_up),
        .core_desc_valid  (core3_desc_valid),
        .core_desc_ready  (core3_desc_ready),
        .core_desc_slot   (core3_desc_slot),
        .core_desc_handle (core3_desc_handle),
        .core_fill_valid  (core3_fill_valid),
        .core_fill_index  (core3_fill_index),
        .core_fill_handle (core3_fill_handle),
        .core_rd_valid    (core3_rd_valid),
        .core_rd_ready    (core3_rd_ready),
        .core_rd_array    (core3_rd_array),
        .core_rd_index    (core3_rd_index),
        .core_rsp_valid   (core3_rsp_valid),
        .core_rsp_ready   (core3_rsp_ready),
        .core_rsp_data    (core3_rsp_data),
        .core_rel_valid   (core3_rel_valid),
        .core_rel_ready   (core3_rel_ready),
        .core_rel_slot    (core3_rel_slot),
        .scan_en          (scan_en),
        .scan_in          (scan_in[15:12]),
        .scan_out         (tile_scan_out[15:12])
    );

    // tile 4, built when TILES is above 4
    if (TILES > 4) begin : g_tile4
        stash_tile u_tile4 (
            .clk              (tile_clk[4]),
            .rst              (tile_rst[4]),
            .ing_valid        (tile_ing_valid[4]),
            .ing_stash        (north_ing_stash),
            .ing_handle       (north_ing_handle),
            .ing_data         (north_ing_data),
            .egr_req_valid    (tile_egr_valid[4]),
            .egr_req_array    (north_egr_array),
            .egr_req_index    (north_egr_index),
            .egr_rsp_valid    (tile_egr_rsp_valid[4]),
            .egr_rsp_data     (tile_egr_rsp_data[2559:2048]),
            .cmp_lane0_valid  (tile_lane0_valid[4]),
            .cmp_lane0_handle (tile_lane0_handle[159:128]),
            .cmp_lane1_valid  (tile_lane1_valid[4]),
            .cmp_lane1_ready  (tile_lane1_ready[4]),
            .cmp_lane1_handle (tile_lane1_handle[159:128]),
            .pm_sleep         (tile_pm_sleep[4]),
            .pm_idle          (tile_pm_idle[4]),
            .rst_done         (tile_rst_done[4]),
            .link_up          (tile_link_up[4]),
            .stat_rel_ignored (tile_rel_ignored[4]),
            .core_up          (core4_up),
            .core_desc_valid  (core4_desc_valid),
            .core_desc_ready  (core4_desc_ready),
            .core_desc_slot   (core4_desc_slot),
            .core_desc_handle (core4_desc_handle),
            .core_fill_valid  (core4_fill_valid),
            .core_fill_index  (core4_fill_index),
            .core_fill_handle (core4_fill_handle),
            .core_rd_valid    (core4_rd_valid),
            .core_rd_ready    (core4_rd_ready),
            .core_rd_array    (core4_rd_array),
            .core_rd_index    (core4_rd_index),
            .core_rsp_valid   (core4_rsp_valid),
            .core_rsp_ready   (core4_rsp_ready),
            .core_rsp_data    (core4_rsp_data),
            .core_rel_valid   (core4_rel_valid),
            .core_rel_ready   (core4_rel_ready),
            .core_rel_slot    (core4_rel_slot),
            .scan_en          (scan_en),
            .scan_in          (scan_in[19:16]),
            .scan_out         (tile_scan_out[19:16])
        );
    end else begin : g_idle4
        assign tile_egr_rsp_valid[4] = 1'b0;
        assign tile_scan_out[19:16] = 4'd0;
        assign tile_egr_rsp_data[2559:2048] = 512'd0;
        assign tile_lane0_valid[4] = 1'b0;
        assign tile_lane0_handle[159:128] = 32'd0;
        assign tile_lane1_valid[4] = 1'b0;
        assign tile_lane1_handle[159:128] = 32'd0;
        assign tile_pm_idle[4] = 1'b0;
        assign tile_rst_done[4] = 1'b0;
        assign tile_rel_ignored[4] = 1'b0;
        assign core4_up = 1'b0;
        assign core4_desc_valid = 1'b0;
        assign core4_desc_slot = 8'd0;
        assign core4_desc_handle = 32'd0;
        assign core4_fill_valid = 1'b0;
        assign core4_fill_index = 8'd0;
        assign core4_fill_handle = 32'd0;
        assign core4_rd_ready = 1'b0;
        assign core4_rsp_valid = 1'b0;
        assign core4_rsp_data = 512'd0;
        assign core4_rel_ready = 1'b0;
    end

    // tile 5, built when TILES is above 5
    if (TILES > 5) begin : g_tile5
        stash_tile u_tile5 (
            .clk              (tile_clk[5]),
            .rst              (tile_rst[5]),
            .ing_valid        (tile_ing_valid[5]),
            .ing_stash        (north_ing_stash),
            .ing_handle       (north_ing_handle),
            .ing_data         (north_ing_data),
            .egr_req_valid    (tile_egr_valid[5]),
            .egr_req_array    (north_egr_array),
            .egr_req_index    (north_egr_index),
            .egr_rsp_valid    (tile_egr_rsp_valid[5]),
            .egr_rsp_data     (tile_egr_rsp_data[3071:2560]),
            .cmp_lane0_valid  (tile_lane0_valid[5]),
            .cmp_lane0_handle (tile_lane0_handle[191:160]),
            .cmp_lane1_valid  (tile_lane1_valid[5]),
            .cmp_lane1_ready  (tile_lane1_ready[5]),
            .cmp_lane1_handle (tile_lane1_handle[191:160]),
            .pm_sleep         (tile_pm_sleep[5]),
            .pm_idle          (tile_pm_idle[5]),
            .rst_done         (tile_rst_done[5]),
            .link_up          (tile_link_up[5]),
            .stat_rel_ignored (tile_rel_ignored[5]),
            .core_up          (core5_up),
            .core_desc_valid  (core5_desc_valid),
            .core_desc_ready  (core5_desc_ready),
            .core_desc_slot   (core5_desc_slot),
            .core_desc_handle (core5_desc_handle),
            .core_fill_valid  (core5_fill_valid),
            .core_fill_index  (core5_fill_index),
            .core_fill_handle (core5_fill_handle),
            .core_rd_valid    (core5_rd_valid),
            .core_rd_ready    (core5_rd_ready),
            .core_rd_array    (core5_rd_array),
            .core_rd_index    (core5_rd_index),
            .core_rsp_valid   (core5_rsp_valid),
            .core_rsp_ready   (core5_rsp_ready),
            .core_rsp_data    (core5_rsp_data),
            .core_rel_valid   (core5_rel_valid),
            .core_rel_ready   (core5_rel_ready),
            .core_rel_slot    (core5_rel_slot),
            .scan_en          (scan_en),
            .scan_in          (scan_in[23:20]),
            .scan_out         (tile_scan_out[23:20])
        );
    end else begin : g_idle5
        assign tile_egr_rsp_valid[5] = 1'b0;
        assign tile_scan_out[23:20] = 4'd0;
        assign tile_egr_rsp_data[3071:2560] = 512'd0;
        assign tile_lane0_valid[5] = 1'b0;
        assign tile_lane0_handle[191:160] = 32'd0;
        assign tile_lane1_valid[5] = 1'b0;
        assign tile_lane1_handle[191:160] = 32'd0;
        assign tile_pm_idle[5] = 1'b0;
        assign tile_rst_done[5] = 1'b0;
        assign tile_rel_ignored[5] = 1'b0;
        assign core5_up = 1'b0;
        assign core5_desc_valid = 1'b0;
        assign core5_desc_slot = 8'd0;
        assign core5_desc_handle = 32'd0;
        assign core5_fill_valid = 1'b0;
        assign core5_fill_index = 8'd0;
        assign core5_fill_handle = 32'd0;
        assign core5_rd_ready = 1'b0;
        assign core5_rsp_valid = 1'b0;
        assign core5_rsp_data = 512'd0;
        assign core5_rel_ready = 1'b0;
    end

    // tile 6, built when TILES is above 6
    if (TILES > 6) begin : g_tile6
        stash_tile u_tile6 (
            .clk              (tile_clk[6]),
            .rst              (tile_rst[6]),
            .ing_valid        (tile_ing_valid[6]),
            .ing_stash        (north_ing_stash),
            .ing_handle       (north_ing_handle),
            .ing_data         (north_ing_data),
            .egr_req_valid    (tile_egr_valid[6]),
            .egr_req_array    (north_egr_array),
            .egr_req_index    (north_egr_index),
            .egr_rsp_valid    (tile_egr_rsp_valid[6]),
            .egr_rsp_data     (tile_egr_rsp_data[3583:3072]),
            .cmp_lane0_valid  (tile_lane0_valid[6]),
            .cmp_lane0_handle (tile_lane0_handle[223:192]),
            .cmp_lane1_valid  (tile_lane1_valid[6]),
            .cmp_lane1_ready  (tile_lane1_ready[6]),
            .cmp_lane1_handle (tile_lane1_handle[223:192]),
            .pm_sleep         (tile_pm_sleep[6]),
            .pm_idle          (tile_pm_idle[6]),
            .rst_done         (tile_rst_done[6]),
            .link_up          (tile_link_up[6]),
            .stat_rel_ignored (tile_rel_ignored[6]),
            .core_up          (core6_up),
            .core_desc_valid  (core6_desc_valid),
            .core_desc_ready  (core6_desc_ready),
            .core_desc_slot   (core6_desc_slot),
            .core_desc_handle (core6_desc_handle),
            .core_fill_valid  (core6_fill_valid),
            .core_fill_index  (core6_fill_index),
            .core_fill_handle (core6_fill_handle),
            .core_rd_valid    (core6_rd_valid),
            .core_rd_ready    (core6_rd_ready),
            .core_rd_array    (core6_rd_array),
            .core_rd_index    (core6_rd_index),
            .core_rsp_valid   (core6_rsp_valid),
            .core_rsp_ready   (core6_rsp_ready),
            .core_rsp_data    (core6_rsp_data),
            .core_rel_valid   (core6_rel_valid),
            .core_rel_ready   (core6_rel_ready),
            .core_rel_slot    (core6_rel_slot),
            .scan_en          (scan_en),
            .scan_in          (scan_in[27:24]),
            .scan_out         (tile_scan_out[27:24])
        );
    end else begin : g_idle6
        assign tile_egr_rsp_valid[6] = 1'b0;
        assign tile_scan_out[27:24] = 4'd0;
        assign tile_egr_rsp_data[3583:3072] = 512'd0;
        assign tile_lane0_valid[6] = 1'b0;
        assign tile_lane0_handle[223:192] = 32'd0;
        assign tile_lane1_valid[6] = 1'b0;
        assign tile_lane1_handle[223:192] = 32'd0;
        assign tile_pm_idle[6] = 1'b0;
        assign tile_rst_done[6] = 1'b0;
        assign tile_rel_ignored[6] = 1'b0;
        assign core6_up = 1'b0;
        assign core6_desc_valid = 1'b0;
        assign core6_desc_slot = 8'd0;
        assign core6_desc_handle = 32'd0;
        assign core6_fill_valid = 1'b0;
        assign core6_fill_index = 8'd0;
        assign core6_fill_handle = 32'd0;
        assign core6_rd_ready = 1'b0;
        assign core6_rsp_valid = 1'b0;
        assign core6_rsp_data = 512'd0;
        assign core6_rel_ready = 1'b0;
    end

    // tile 7, built when TILES is above 7
    if (TILES > 7) begin : g_tile7
        stash_tile u_tile7 (
            .clk              (tile_clk[7]),
            .rst              (tile_rst[7]),
            .ing_valid        (tile_ing_valid[7]),
            .ing_stash        (north_ing_stash),
            .ing_handle       (north_ing_handle),
            .ing_data         (north_ing_data),
            .egr_req_valid    (tile_egr_valid[7]),
            .egr_req_array    (north_egr_array),
            .egr_req_index    (north_egr_index),
            .egr_rsp_valid    (tile_egr_rsp_valid[7]),
            .egr_rsp_data     (tile_egr_rsp_data[4095:3584]),
            .cmp_lane0_valid  (tile_lane0_valid[7]),
            .cmp_lane0_handle (tile_lane0_handle[255:224]),
            .cmp_lane1_valid  (tile_lane1_valid[7]),
            .cmp_lane1_ready  (tile_lane1_ready[7]),
            .cmp_lane1_handle (tile_lane1_handle[255:224]),
            .pm_sleep         (tile_pm_sleep[7]),
            .pm_idle          (tile_pm_idle[7]),
            .rst_done         (tile_rst_done[7]),
            .link_up          (tile_link_up[7]),
            .stat_rel_ignored (tile_rel_ignored[7]),
            .core_up          (core7_up),
            .core_desc_valid  (core7_desc_valid),
            .core_desc_ready  (core7_desc_ready),
            .core_desc_slot   (core7_desc_slot),
            .core_desc_handle (core7_desc_handle),
            .core_fill_valid  (core7_fill_valid),
            .core_fill_index  (core7_fill_index),
            .core_fill_handle (core7_fill_handle),
            .core_rd_valid    (core7_rd_valid),
            .core_rd_ready    (core7_rd_ready),
            .core_rd_array    (core7_rd_array),
            .core_rd_index    (core7_rd_index),
            .core_rsp_valid   (core7_rsp_valid),
            .core_rsp_ready   (core7_rsp_ready),
            .core_rsp_data    (core7_rsp_data),
            .core_rel_valid   (core7_rel_valid),
            .core_rel_ready   (core7_rel_ready),
            .core_rel_slot    (core7_rel_slot),
            .scan_en          (scan_en),
            .scan_in          (scan_in[31:28]),
            .scan_out         (tile_scan_out[31:28])
        );
    end else begin : g_idle7
        assign tile_egr_rsp_valid[7] = 1'b0;
        assign tile_scan_out[31:28] = 4'd0;
        assign tile_egr_rsp_data[4095:3584] = 512'd0;
        assign tile_lane0_valid[7] = 1'b0;
        assign tile_lane0_handle[255:224] = 32'd0;
        assign tile_lane1_valid[7] = 1'b0;
        assign tile_lane1_handle[255:224] = 32'd0;
        assign tile_pm_idle[7] = 1'b0;
        assign tile_rst_done[7] = 1'b0;
        assign tile_rel_ignored[7] = 1'b0;
        assign core7_up = 1'b0;
        assign core7_desc_valid = 1'b0;
        assign core7_desc_slot = 8'd0;
        assign core7_desc_handle = 32'd0;
        assign core7_fill_valid = 1'b0;
        assign core7_fill_index = 8'd0;
        assign core7_fill_handle = 32'd0;
        assign core7_rd_ready = 1'b0;
        assign core7_rsp_valid = 1'b0;
        assign core7_rsp_data = 512'd0;
        assign core7_rel_ready = 1'b0;
    end

endmodule
