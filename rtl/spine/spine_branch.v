// Spine branch register

module spine_branch (
    input  wire          clk,
    input  wire          reset_early,
    input  wire          reset_delayed,
    input  wire          reset_spine,
    input  wire          link_early,

    // ingress from the foot
    input  wire [3:0]    ing_tile,
    input  wire          ing_stash,
    input  wire [31:0]   ing_handle,
    input  wire [511:0]  ing_data,

    // egress reads from the foot
    input  wire [3:0]    read_tile,
    input  wire          read_array,
    input  wire [7:0]    read_index,

    // lane 1 grant from the foot
    input  wire [3:0]    lane1_grant,

    // toward the tiles
    output reg  [3:0]    tile_ing_valid,
    output reg           tile_ing_stash,
    output reg  [31:0]   tile_ing_handle,
    output reg  [511:0]  tile_ing_data,
    output reg  [3:0]    tile_egr_valid,
    output reg           tile_egr_array,
    output reg  [7:0]    tile_egr_index,
    output reg  [3:0]    tile_lane1_ready,
    output reg  [3:0]    tile_rst,
    output reg  [3:0]    tile_link_up,

    // from the tiles
    input  wire [3:0]    tile_rsp_valid,
    input  wire [2047:0] tile_rsp_data,
    input  wire [3:0]    tile_lane0_valid,
    input  wire [127:0]  tile_lane0_handle,
    input  wire [3:0]    tile_lane1_valid,
    input  wire [127:0]  tile_lane1_handle,
    input  wire [3:0]    tile_rst_done,
    input  wire [3:0]    tile_rel_ignored,

    // toward the foot
    output reg           rsp_valid,
    output reg  [511:0]  rsp_data,
    output reg           lane0_valid,
    output reg  [31:0]   lane0_handle,
    output reg           lane1_valid,
    output reg  [31:0]   lane1_handle,
    output reg  [3:0]    lane1_pending,
    output reg  [3:0]    rst_done,
    output reg  [3:0]    rel_ignored
);

    wire [3:0]   lane1_transfer;
    wire [511:0] merged_rsp_data;
    wire [31:0]  merged_lane0_handle;
    wire [31:0]  merged_lane1_handle;

    // ingress stage
    always @(posedge clk) begin
        if (reset_spine) begin
            tile_ing_valid <= 4'd0;
        end else begin
            tile_ing_valid <= ing_tile;
        end
    end

    always @(posedge clk) begin
        if (|ing_tile) begin
            tile_ing_stash <= ing_stash;
            tile_ing_handle <= ing_handle;
            tile_ing_data <= ing_data;
        end
    end

    // egress request stage
    always @(posedge clk) begin
        if (reset_spine) begin
            tile_egr_valid <= 4'd0;
        end else begin
            tile_egr_valid <= read_tile;
        end
    end

    always @(posedge clk) begin
        if (|read_tile) begin
            tile_egr_array <= read_array;
            tile_egr_index <= read_index;
        end
    end

    // lane 1 ready, reset and link-up
    always @(posedge clk) begin
        if (reset_spine) begin
            tile_lane1_ready <= 4'd0;
        end else begin
            tile_lane1_ready <= lane1_grant;
        end
    end

    always @(posedge clk) begin
        tile_rst <= {4{reset_delayed}};
    end

    always @(posedge clk) begin
        if (reset_early) begin
            tile_link_up <= 4'd0;
        end else begin
            tile_link_up <= {4{link_early}};
        end
    end

    // merge read data
    // Tiles drive zero data and handles while their valid is low, so an OR merges them.
    assign merged_rsp_data = tile_rsp_data[511:0] | tile_rsp_data[1023:512] | tile_rsp_data[1535:1024] | tile_rsp_data[2047:1536];

    always @(posedge clk) begin
        if (reset_spine) begin
            rsp_valid <= 1'b0;
            rsp_data <= 512'd0;
        end else begin
            rsp_valid <= |tile_rsp_valid;
            if (|tile_rsp_valid | rsp_valid) begin
                rsp_data <= merged_rsp_data;
            end
        end
    end

    // merge lane 0 credits
    assign merged_lane0_handle = tile_lane0_handle[31:0] | tile_lane0_handle[63:32] | tile_lane0_handle[95:64] | tile_lane0_handle[127:96];

    always @(posedge clk) begin
        if (reset_spine) begin
            lane0_valid <= 1'b0;
            lane0_handle <= 32'd0;
        end else begin
            lane0_valid <= |tile_lane0_valid;
            if (|tile_lane0_valid | lane0_valid) begin
                lane0_handle <= merged_lane0_handle;
            end
        end
    end

    // capture lane 1 transfers at the tile pins
    assign lane1_transfer = tile_lane1_ready & tile_lane1_valid;

    assign merged_lane1_handle = ({32{lane1_transfer[0]}} & tile_lane1_handle[31:0])
                               | ({32{lane1_transfer[1]}} & tile_lane1_handle[63:32])
                               | ({32{lane1_transfer[2]}} & tile_lane1_handle[95:64])
                               | ({32{lane1_transfer[3]}} & tile_lane1_handle[127:96]);

    always @(posedge clk) begin
        if (reset_spine) begin
            lane1_valid <= 1'b0;
            lane1_handle <= 32'd0;
        end else begin
            lane1_valid <= |lane1_transfer;
            if (|lane1_transfer | lane1_valid) begin
                lane1_handle <= merged_lane1_handle;
            end
        end
    end

    // tile state toward the foot
    always @(posedge clk) begin
        if (reset_spine) begin
            lane1_pending <= 4'd0;
            rel_ignored <= 4'd0;
        end else begin
            lane1_pending <= tile_lane1_valid;
            rel_ignored <= tile_rel_ignored;
        end
    end

    always @(posedge clk) begin
        rst_done <= tile_rst_done;
    end

endmodule
