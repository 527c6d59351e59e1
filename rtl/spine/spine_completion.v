// Completion tracker

module spine_completion #(
    parameter TILES = 8
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        link_foot,

    // dropped lines from the translation register
    input  wire        drop_valid,
    input  wire [31:0] drop_handle,

    // lane 0 credits from the branches
    input  wire        south_lane0_valid,
    input  wire [31:0] south_lane0_handle,
    input  wire        north_lane0_valid,
    input  wire [31:0] north_lane0_handle,

    // lane 1 transfers and release queue state from the branches
    input  wire        south_lane1_valid,
    input  wire [31:0] south_lane1_handle,
    input  wire        north_lane1_valid,
    input  wire [31:0] north_lane1_handle,
    input  wire [7:0]  lane1_pending,
    output reg  [7:0]  lane1_grant,

    // distributor credits
    output reg  [1:0]  dist_credit_valid,
    output reg  [63:0] dist_credit_handle
);

    // A tile returns an L2 line's credit three cycles after the line is at its pins, and the
    // branch and foot registers add two more, so a drop waits five registers after translation.
    localparam TILE_CREDIT_CYCLE = 3;
    localparam DROP_STAGES = TILE_CREDIT_CYCLE + 2;
    localparam [7:0] BUILT = 8'hff >> (8 - TILES);

    reg  [DROP_STAGES-1:0]    drop_delay_valid;
    reg  [32*DROP_STAGES-1:0] drop_delay_handle;
    wire [31:0]               drop_credit_handle;
    reg  [7:0]                pending_foot;
    reg  [7:0]                priority_mask;
    wire [7:0]                request;
    wire [7:0]                masked_request;
    wire [7:0]                masked_lowest;
    wire [7:0]                plain_lowest;
    wire [7:0]                grant;
    reg  [7:0]                grant_below;
    integer                   stage;
    integer                   bit_index;

    // isolate the lowest set bit
    function [7:0] lowest_one;
        input [7:0] value;
        integer position;
        reg     seen;
        begin
            lowest_one = 8'd0;
            seen = 1'b0;
            for (position = 0; position < 8; position = position + 1) begin
                lowest_one[position] = value[position] & ~seen;
                seen = seen | value[position];
            end
        end
    endfunction

    // delay dropped lines to the lane 0 latency
    always @(posedge clk) begin
        if (reset) begin
            drop_delay_valid <= {DROP_STAGES{1'b0}};
        end else begin
            drop_delay_valid <= {drop_delay_valid[DROP_STAGES-2:0], drop_valid};
        end
    end

    always @(posedge clk) begin
        if (drop_valid) begin
            drop_delay_handle[31:0] <= drop_handle;
        end
        for (stage = 1; stage < DROP_STAGES; stage = stage + 1) begin
            if (drop_delay_valid[stage-1]) begin
                drop_delay_handle[stage*32 +: 32] <= drop_delay_handle[(stage-1)*32 +: 32];
            end
        end
    end

    assign drop_credit_handle = {32{drop_delay_valid[DROP_STAGES-1]}} & drop_delay_handle[(DROP_STAGES-1)*32 +: 32];

    // credit registers, quiet while the link is down
    always @(posedge clk) begin
        if (reset | ~link_foot) begin
            dist_credit_valid <= 2'b00;
            dist_credit_handle <= 64'd0;
        end else begin
            dist_credit_valid[0] <= south_lane0_valid | north_lane0_valid | drop_delay_valid[DROP_STAGES-1];
            dist_credit_handle[31:0] <= south_lane0_handle | north_lane0_handle | drop_credit_handle;
            dist_credit_valid[1] <= south_lane1_valid | north_lane1_valid;
            dist_credit_handle[63:32] <= south_lane1_handle | north_lane1_handle;
        end
    end

    // lane 1 round robin
    // A grant reaches the tile four cycles after the valid that asked for it, so it can find
    // a queue that has just emptied. Such a grant is lost harmlessly, because the branch
    // captures a handle only when the tile's valid is high in the same cycle.
    always @(posedge clk) begin
        if (reset) begin
            pending_foot <= 8'd0;
        end else begin
            pending_foot <= lane1_pending & BUILT;
        end
    end

    assign request = pending_foot;
    assign masked_request = request & priority_mask;
    assign masked_lowest = lowest_one(masked_request);
    assign plain_lowest = lowest_one(request);
    assign grant = |masked_request ? masked_lowest : plain_lowest;

    always @(*) begin
        grant_below = 8'd0;
        for (bit_index = 1; bit_index < 8; bit_index = bit_index + 1) begin
            grant_below[bit_index] = grant_below[bit_index-1] | grant[bit_index-1];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            lane1_grant <= 8'd0;
            priority_mask <= 8'hff;
        end else begin
            lane1_grant <= grant;
            if (|grant) begin
                priority_mask <= grant_below;
            end
        end
    end

endmodule
