// Release path with and without mutant 102

module release_reset (
    input  wire        clk,
    input  wire        rst,
    input  wire        core_up,
    input  wire        pm_sleep,
    input  wire        link_up,
    input  wire        core_rel_valid,
    input  wire [7:0]  core_rel_slot,
    input  wire        check_hit,
    input  wire [2:0]  prebank_reads,
    input  wire        bank_read,
    input  wire        read_grant,
    input  wire [31:0] read_handle,
    input  wire        read_queued,
    input  wire        cmp_lane1_ready,
    input  wire        other_busy,
    input  wire        core_rd_ready
);

    wire        sleep_request_written, sleep_request_mutant;
    wire        rel_ready_written, rel_ready_mutant, ignored_written, ignored_mutant;
    wire        check_valid_written, check_valid_mutant;
    wire [7:0]  check_slot_written, check_slot_mutant;
    wire        read_request_written, read_request_mutant;
    wire [7:0]  read_slot_written, read_slot_mutant;
    wire        room_written, room_mutant;
    wire        apply_valid_written, apply_valid_mutant;
    wire [7:0]  apply_slot_written, apply_slot_mutant;
    wire [31:0] apply_handle_written, apply_handle_mutant;
    wire        busy_written, busy_mutant, lane_busy_written, lane_busy_mutant;
    wire        lane1_valid_written, lane1_valid_mutant;
    wire [31:0] lane1_handle_written, lane1_handle_mutant;
    wire        pm_idle_written, pm_idle_mutant;

    reg         tile_reset = 1'b0;

    // register the reset as the input register does
    always @(posedge clk)
        tile_reset <= rst;

    release_control u_control (
        .clk (clk), .rst (tile_reset), .core_up (core_up), .sleep_request (sleep_request_written),
        .core_rel_valid (core_rel_valid), .core_rel_ready (rel_ready_written), .core_rel_slot (core_rel_slot),
        .stat_rel_ignored (ignored_written), .check_valid (check_valid_written), .check_slot (check_slot_written), .check_hit (check_hit),
        .prebank_reads (prebank_reads), .bank_read (bank_read),
        .read_request (read_request_written), .read_slot (read_slot_written), .read_grant (read_grant), .read_handle (read_handle),
        .read_queued (read_queued), .lane_room (room_written),
        .apply_valid (apply_valid_written), .apply_slot (apply_slot_written), .apply_handle (apply_handle_written), .busy (busy_written)
    );

    release_control_mutant u_control_mutant (
        .clk (clk), .rst (tile_reset), .core_up (core_up), .sleep_request (sleep_request_mutant),
        .core_rel_valid (core_rel_valid), .core_rel_ready (rel_ready_mutant), .core_rel_slot (core_rel_slot),
        .stat_rel_ignored (ignored_mutant), .check_valid (check_valid_mutant), .check_slot (check_slot_mutant), .check_hit (check_hit),
        .prebank_reads (prebank_reads), .bank_read (bank_read),
        .read_request (read_request_mutant), .read_slot (read_slot_mutant), .read_grant (read_grant), .read_handle (read_handle),
        .read_queued (read_queued), .lane_room (room_mutant),
        .apply_valid (apply_valid_mutant), .apply_slot (apply_slot_mutant), .apply_handle (apply_handle_mutant), .busy (busy_mutant)
    );

    release_queue queue_written (
        .clk (clk), .rst (tile_reset), .push (apply_valid_written), .push_handle (apply_handle_written), .room (room_written),
        .cmp_lane1_valid (lane1_valid_written), .cmp_lane1_ready (cmp_lane1_ready), .cmp_lane1_handle (lane1_handle_written),
        .busy (lane_busy_written)
    );

    release_queue queue_mutant (
        .clk (clk), .rst (tile_reset), .push (apply_valid_mutant), .push_handle (apply_handle_mutant), .room (room_mutant),
        .cmp_lane1_valid (lane1_valid_mutant), .cmp_lane1_ready (cmp_lane1_ready), .cmp_lane1_handle (lane1_handle_mutant),
        .busy (lane_busy_mutant)
    );

    sleep_control sleep_written (
        .clk (clk), .rst (rst), .tile_reset (tile_reset), .pm_sleep (pm_sleep), .link_up (link_up),
        .tile_busy (busy_written | lane_busy_written | other_busy), .core_rd_ready (core_rd_ready), .core_rel_ready (rel_ready_written),
        .pm_idle (pm_idle_written), .rst_done (), .core_up (), .sleep_request (sleep_request_written)
    );

    sleep_control sleep_mutant (
        .clk (clk), .rst (rst), .tile_reset (tile_reset), .pm_sleep (pm_sleep), .link_up (link_up),
        .tile_busy (busy_mutant | lane_busy_mutant | other_busy), .core_rd_ready (core_rd_ready), .core_rel_ready (rel_ready_mutant),
        .pm_idle (pm_idle_mutant), .rst_done (), .core_up (), .sleep_request (sleep_request_mutant)
    );

    // Compare every output that leaves the tile or reaches the slot map. The
    // branch takes a lane-1 handle only with its valid, so the handle is
    // compared only then, and UNMASKED_HANDLE compares it always.
    always @* begin
        assert (rel_ready_written == rel_ready_mutant);
        assert (ignored_written == ignored_mutant);
        assert (check_valid_written == check_valid_mutant);
        assert (check_slot_written == check_slot_mutant);
        assert (read_request_written == read_request_mutant);
        assert (read_slot_written == read_slot_mutant);
        assert (apply_valid_written == apply_valid_mutant);
        assert (apply_slot_written == apply_slot_mutant);
        assert (!apply_valid_written || apply_handle_written == apply_handle_mutant);
        assert (lane1_valid_written == lane1_valid_mutant);
`ifdef UNMASKED_HANDLE
        assert (lane1_handle_written == lane1_handle_mutant);
`else
        assert (!lane1_valid_written || lane1_handle_written == lane1_handle_mutant);
`endif
        assert (pm_idle_written == pm_idle_mutant);
    end

endmodule
