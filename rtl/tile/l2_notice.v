// L2 fill notice and lane 0 credit

module l2_notice (
    input  wire        clk,
    input  wire        rst,

    // allocation register
    input  wire        alloc_l2,
    input  wire [7:0]  alloc_index,
    input  wire [31:0] alloc_handle,

    // core pins
    output reg         core_fill_valid,
    output reg  [7:0]  core_fill_index,
    output reg  [31:0] core_fill_handle,

    // spine pins, handle zero without a credit
    output reg         cmp_lane0_valid,
    output reg  [31:0] cmp_lane0_handle,

    output wire        busy
);

    always @(posedge clk) begin
        if (rst) begin
            core_fill_valid <= 1'b0;
            cmp_lane0_valid <= 1'b0;
            cmp_lane0_handle <= 32'd0;
        end else begin
            core_fill_valid <= alloc_l2;
            cmp_lane0_valid <= alloc_l2;
            cmp_lane0_handle <= alloc_l2 ? alloc_handle : 32'd0;
        end
    end

    always @(posedge clk) begin
        core_fill_index <= alloc_index;
        core_fill_handle <= alloc_handle;
    end

    assign busy = core_fill_valid | cmp_lane0_valid;

endmodule
