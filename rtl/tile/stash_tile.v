// Stash tile

module stash_tile (
    input  wire         clk,
    input  wire         rst,

    // ingress from the spine
    input  wire         ing_valid,
    input  wire         ing_stash,
    input  wire [31:0]  ing_handle,
    input  wire [511:0] ing_data,

    // egress reads from the spine
    input  wire         egr_req_valid,
    input  wire         egr_req_array,
    input  wire [7:0]   egr_req_index,
    output wire         egr_rsp_valid,
    output wire [511:0] egr_rsp_data,

    // credits to the completion tracker
    output wire         cmp_lane0_valid,
    output wire [31:0]  cmp_lane0_handle,
    output wire         cmp_lane1_valid,
    input  wire         cmp_lane1_ready,
    output wire [31:0]  cmp_lane1_handle,

    // power manager and link state
    input  wire         pm_sleep,
    output wire         pm_idle,
    output wire         rst_done,
    input  wire         link_up,
    output wire         stat_rel_ignored,

    // core port
    output wire         core_up,
    output wire         core_desc_valid,
    input  wire         core_desc_ready,
    output wire [7:0]   core_desc_slot,
    output wire [31:0]  core_desc_handle,
    output wire         core_fill_valid,
    output wire [7:0]   core_fill_index,
    output wire [31:0]  core_fill_handle,
    input  wire         core_rd_valid,
    output wire         core_rd_ready,
    input  wire         core_rd_array,
    input  wire [7:0]   core_rd_index,
    output wire         core_rsp_valid,
    input  wire         core_rsp_ready,
    output wire [511:0] core_rsp_data,
    input  wire         core_rel_valid,
    output wire         core_rel_ready,
    input  wire [7:0]   core_rel_slot,

    // scan
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out
);

    // input register
    wire         tile_reset;
    wire         core_up_next;
    wire         desc_valid;
    wire         fill_valid;
    wire         rsp_valid;
    wire         line_valid;
    wire         line_stash;
    wire [31:0]  line_handle;
    wire [511:0] line_data;
    wire         egress_valid;
    wire         egress_array;
    wire [7:0]   egress_index;
    wire [7:0]   egress_next_bank;

    // allocation
    wire         descriptor_room;
    wire         alloc_scratch;
    wire         alloc_l2;
    wire [7:0]   alloc_bank;
    wire [7:0]   alloc_index;
    wire [31:0]  alloc_handle;
    wire [511:0] alloc_data;

    // core reads
    wire [7:0]   core_next_bank;
    wire [7:0]   core_issue_bank;
    wire [5:0]   core_issue_row;
    wire         core_read_valid;
    wire [511:0] core_read_data;
    wire [2:0]   prebank_reads;
    wire         bank_read;

    // banks
    wire [7:0]    bank_enable;
    wire [7:0]    bank_write;
    wire [47:0]   bank_address;
    wire [511:0]  bank_write_data;
    wire [4095:0] bank_read_data;

    // releases
    wire         delivered_valid;
    wire [7:0]   delivered_slot;
    wire         check_valid;
    wire [7:0]   check_slot;
    wire         check_hit;
    wire         slot_read_request;
    wire [7:0]   slot_read_slot;
    wire         slot_read_grant;
    wire [31:0]  slot_read_handle;
    wire         slot_read_queued;
    wire         lane_room;
    wire         apply_valid;
    wire [7:0]   apply_slot;
    wire [31:0]  apply_handle;

    // sleep
    wire         sleep_request;
    wire         tile_busy;
    wire         allocator_busy;
    wire         notice_busy;
    wire         crossbar_busy;
    wire         core_busy;
    wire         descriptor_busy;
    wire         release_busy;
    wire         lane_busy;

    // scan chains are stitched after synthesis
    assign scan_out = 4'b0000;

    tile_input_register u_input_register (
        .clk           (clk),
        .rst           (rst),
        .tile_reset    (tile_reset),
        .ing_valid     (ing_valid),
        .ing_stash     (ing_stash),
        .ing_handle    (ing_handle),
        .ing_data      (ing_data),
        .egr_req_valid (egr_req_valid),
        .egr_req_array (egr_req_array),
        .egr_req_index (egr_req_index),
        .line_valid    (line_valid),
        .line_stash    (line_stash),
        .line_handle   (line_handle),
        .line_data     (line_data),
        .egress_valid  (egress_valid),
        .egress_array  (egress_array),
        .egress_index  (egress_index)
    );

    // bank of the egress read one cycle before its access
    assign egress_next_bank = egress_valid ? (8'd1 << {egress_array, egress_index[1:0]}) : 8'd0;

    slot_allocator u_slot_allocator (
        .clk             (clk),
        .rst             (tile_reset),
        .line_valid      (line_valid),
        .line_stash      (line_stash),
        .line_handle     (line_handle),
        .line_data       (line_data),
        .read_busy       (egress_next_bank | core_next_bank),
        .descriptor_room (descriptor_room),
        .alloc_scratch   (alloc_scratch),
        .alloc_l2        (alloc_l2),
        .alloc_bank      (alloc_bank),
        .alloc_index     (alloc_index),
        .alloc_handle    (alloc_handle),
        .alloc_data      (alloc_data),
        .delivered_valid (delivered_valid),
        .delivered_slot  (delivered_slot),
        .check_valid     (check_valid),
        .check_slot      (check_slot),
        .check_hit       (check_hit),
        .free_valid      (apply_valid),
        .free_slot       (apply_slot),
        .busy            (allocator_busy)
    );

    slot_map u_slot_map (
        .clk          (clk),
        .alloc_write  (alloc_scratch),
        .alloc_slot   (alloc_index),
        .alloc_handle (alloc_handle),
        .read_request (slot_read_request),
        .read_slot    (slot_read_slot),
        .read_grant   (slot_read_grant),
        .read_handle  (slot_read_handle),
        .read_queued  (slot_read_queued)
    );

    descriptor_queue u_descriptor_queue (
        .clk              (clk),
        .rst              (tile_reset),
        .room             (descriptor_room),
        .push             (alloc_scratch),
        .push_slot        (alloc_index),
        .push_handle      (alloc_handle),
        .core_desc_valid  (desc_valid),
        .core_desc_ready  (core_desc_ready & core_up),
        .core_desc_slot   (core_desc_slot),
        .core_desc_handle (core_desc_handle),
        .delivered_valid  (delivered_valid),
        .delivered_slot   (delivered_slot),
        .busy             (descriptor_busy)
    );

    l2_notice u_l2_notice (
        .clk              (clk),
        .rst              (tile_reset),
        .alloc_l2         (alloc_l2),
        .alloc_index      (alloc_index),
        .alloc_handle     (alloc_handle),
        .core_fill_valid  (fill_valid),
        .core_fill_index  (core_fill_index),
        .core_fill_handle (core_fill_handle),
        .cmp_lane0_valid  (cmp_lane0_valid),
        .cmp_lane0_handle (cmp_lane0_handle),
        .busy             (notice_busy)
    );

    core_port u_core_port (
        .clk              (clk),
        .rst              (tile_reset),
        .core_up          (core_up_next),
        .sleep_request    (sleep_request),
        .core_rd_valid    (core_rd_valid),
        .core_rd_ready    (core_rd_ready),
        .core_rd_array    (core_rd_array),
        .core_rd_index    (core_rd_index),
        .egress_next_bank (egress_next_bank),
        .core_next_bank   (core_next_bank),
        .issue_bank       (core_issue_bank),
        .issue_row        (core_issue_row),
        .read_valid       (core_read_valid),
        .read_data        (core_read_data),
        .core_rsp_valid   (rsp_valid),
        .core_rsp_ready   (core_rsp_ready & core_up),
        .core_rsp_data    (core_rsp_data),
        .prebank_reads    (prebank_reads),
        .bank_read        (bank_read),
        .busy             (core_busy)
    );

    bank_crossbar u_bank_crossbar (
        .clk               (clk),
        .rst               (tile_reset),
        .egress_next_bank  (egress_next_bank),
        .egress_next_row   (egress_index[7:2]),
        .core_issue_bank   (core_issue_bank),
        .core_issue_row    (core_issue_row),
        .write_bank        (alloc_bank),
        .write_row         (alloc_index[7:2]),
        .write_data        (alloc_data),
        .bank_enable       (bank_enable),
        .bank_write        (bank_write),
        .bank_address      (bank_address),
        .bank_write_data   (bank_write_data),
        .bank_read_data    (bank_read_data),
        .egress_read_valid (egr_rsp_valid),
        .egress_read_data  (egr_rsp_data),
        .core_read_valid   (core_read_valid),
        .core_read_data    (core_read_data),
        .busy              (crossbar_busy)
    );

    // scratchpad banks
    line_bank u_bank0 (
        .clk        (clk),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (bank_address[5:0]),
        .write_data (bank_write_data),
        .read_data  (bank_read_data[511:0])
    );

    line_bank u_bank1 (
        .clk        (clk),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank_address[11:6]),
        .write_data (bank_write_data),
        .read_data  (bank_read_data[1023:512])
    );

    line_bank u_bank2 (
        .clk        (clk),
        .enable     (bank_enable[2]),
        .write      (bank_write[2]),
        .address    (bank_address[17:12]),
        .write_data (bank_write_data),
        .read_data  (bank_read_data[1535:1024])
    );

    line_bank u_bank3 (
        .clk        (clk),
        .enable     (bank_enable[3]),
        .write      (bank_write[3]),
        .address    (bank_address[23:18]),
        .write_data (bank_write_data),
        .read_data  (bank_read_data[2047:1536])
    );

    // L2 banks, one way each
    line_bank u_bank4 (
        .clk        (clk),
        .enable     (bank_enable[4]),
        .write      (bank_write[4]),
        .address    (bank_address[29:24]),
        .write_data (bank_write_data),
        .read_data  (bank_read_data[2559:2048])
    );

    line_bank u_bank5 (
        .clk        (clk),
        .enable     (bank_enable[5]),
        .write      (bank_write[5]),
        .address    (bank_address[35:30]),
        .write_data (bank_write_data),
        .read_data  (bank_read_data[3071:2560])
    );

    line_bank u_bank6 (
        .clk        (clk),
        .enable     (bank_enable[6]),
        .write      (bank_write[6]),
        .address    (bank_address[41:36]),
        .write_data (bank_write_data),
        .read_data  (bank_read_data[3583:3072])
    );

    line_bank u_bank7 (
        .clk        (clk),
        .enable     (bank_enable[7]),
        .write      (bank_write[7]),
        .address    (bank_address[47:42]),
        .write_data (bank_write_data),
        .read_data  (bank_read_data[4095:3584])
    );

    release_control u_release_control (
        .clk              (clk),
        .rst              (tile_reset),
        .core_up          (core_up_next),
        .sleep_request    (sleep_request),
        .core_rel_valid   (core_rel_valid),
        .core_rel_ready   (core_rel_ready),
        .core_rel_slot    (core_rel_slot),
        .stat_rel_ignored (stat_rel_ignored),
        .check_valid      (check_valid),
        .check_slot       (check_slot),
        .check_hit        (check_hit),
        .prebank_reads    (prebank_reads),
        .bank_read        (bank_read),
        .read_request     (slot_read_request),
        .read_slot        (slot_read_slot),
        .read_grant       (slot_read_grant),
        .read_handle      (slot_read_handle),
        .read_queued      (slot_read_queued),
        .lane_room        (lane_room),
        .apply_valid      (apply_valid),
        .apply_slot       (apply_slot),
        .apply_handle     (apply_handle),
        .busy             (release_busy)
    );

    release_queue u_release_queue (
        .clk              (clk),
        .rst              (tile_reset),
        .push             (apply_valid),
        .push_handle      (apply_handle),
        .room             (lane_room),
        .cmp_lane1_valid  (cmp_lane1_valid),
        .cmp_lane1_ready  (cmp_lane1_ready),
        .cmp_lane1_handle (cmp_lane1_handle),
        .busy             (lane_busy)
    );

    // Every valid and ready of the core port falls with core_up, in the same cycle,
    // so the core never sees a transfer offered on a link that is down.
    assign core_up_next = link_up & ~tile_reset;
    assign core_desc_valid = desc_valid & core_up;
    assign core_fill_valid = fill_valid & core_up;
    assign core_rsp_valid = rsp_valid & core_up;

    // anything in flight keeps the tile awake
    assign tile_busy = line_valid | egress_valid | allocator_busy | notice_busy | crossbar_busy | core_busy | descriptor_busy | release_busy | lane_busy;

    sleep_control u_sleep_control (
        .clk            (clk),
        .rst            (rst),
        .tile_reset     (tile_reset),
        .pm_sleep       (pm_sleep),
        .link_up        (link_up),
        .tile_busy      (tile_busy),
        .core_rd_ready  (core_rd_ready),
        .core_rel_ready (core_rel_ready),
        .pm_idle        (pm_idle),
        .rst_done       (rst_done),
        .core_up        (core_up),
        .sleep_request  (sleep_request)
    );

endmodule
