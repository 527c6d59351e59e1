// Spine-edge input register

module tile_input_register (
    input  wire         clk,
    input  wire         rst,

    // spine pins
    input  wire         ing_valid,
    input  wire         ing_stash,
    input  wire [31:0]  ing_handle,
    input  wire [511:0] ing_data,
    input  wire         egr_req_valid,
    input  wire         egr_req_array,
    input  wire [7:0]   egr_req_index,

    // registered reset for the whole tile
    output reg          tile_reset,

    // registered line
    output reg          line_valid,
    output reg          line_stash,
    output reg  [31:0]  line_handle,
    output reg  [511:0] line_data,

    // registered egress read
    output reg          egress_valid,
    output reg          egress_array,
    output reg  [7:0]   egress_index
);

    // capture the reset
    always @(posedge clk) begin
        tile_reset <= rst;
    end

    // capture valids
    always @(posedge clk) begin
        if (tile_reset) begin
            line_valid <= 1'b0;
            egress_valid <= 1'b0;
        end else begin
            line_valid <= ing_valid;
            egress_valid <= egr_req_valid;
        end
    end

    // capture payloads
    always @(posedge clk) begin
        line_stash <= ing_stash;
        line_handle <= ing_handle;
        line_data <= ing_data;
        egress_array <= egr_req_array;
        egress_index <= egr_req_index;
    end

endmodule
