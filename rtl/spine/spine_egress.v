// Egress engine

module spine_egress #(
    parameter TILES = 8
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         link_foot,

    // egress port
    input  wire         egr_req_valid,
    output wire         egr_req_ready,
    output wire         egr_up,
    input  wire [2:0]   egr_req_tile,
    input  wire         egr_req_array,
    input  wire [7:0]   egr_req_index,
    output reg          egr_rsp_valid,
    output reg  [511:0] egr_rsp_data,

    // accepted read, also the power manager's wake and the miss count
    output reg  [7:0]   read_tile,
    output reg          read_array,
    output reg  [7:0]   read_index,
    output reg          read_missing,

    // read data from the branches
    input  wire         south_rsp_valid,
    input  wire [511:0] south_rsp_data,
    input  wire         north_rsp_valid,
    input  wire [511:0] north_rsp_data
);

    localparam [7:0] BUILT = 8'hff >> (8 - TILES);

    reg  [7:0]   decoded_tile;
    reg          ready;
    wire         accept;
    wire [7:0]   request_tile;
    reg  [7:1]   missing_delay;
    reg          foot_valid;
    reg  [511:0] foot_data;

    // registered link-up as the ready
    always @(posedge clk) begin
        ready <= link_foot;
    end

    assign egr_req_ready = ready;
    assign egr_up = ready;
    assign accept = egr_req_valid & ready;

    // decode the tile ahead of the port register
    always @(*) begin
        decoded_tile = 8'd0;
        decoded_tile[egr_req_tile] = 1'b1;
    end

    assign request_tile = decoded_tile & BUILT;

    // port register
    always @(posedge clk) begin
        if (reset) begin
            read_tile <= 8'd0;
            read_missing <= 1'b0;
        end else begin
            read_tile <= {8{accept}} & request_tile;
            read_missing <= accept & ~|request_tile;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            read_array <= egr_req_array;
            read_index <= egr_req_index;
        end
    end

    // delay a read of a missing tile to the response latency
    always @(posedge clk) begin
        if (reset) begin
            missing_delay <= 7'd0;
        end else begin
            missing_delay <= {missing_delay[6:1], read_missing};
        end
    end

    // foot register
    always @(posedge clk) begin
        if (reset) begin
            foot_valid <= 1'b0;
            foot_data <= 512'd0;
        end else begin
            foot_valid <= south_rsp_valid | north_rsp_valid;
            if (south_rsp_valid | north_rsp_valid | foot_valid) begin
                foot_data <= south_rsp_data | north_rsp_data;
            end
        end
    end

    // output register, quiet while the link is down
    always @(posedge clk) begin
        if (reset | ~link_foot) begin
            egr_rsp_valid <= 1'b0;
            egr_rsp_data <= 512'd0;
        end else begin
            egr_rsp_valid <= foot_valid | missing_delay[7];
            if (foot_valid | egr_rsp_valid) begin
                egr_rsp_data <= foot_data;
            end
        end
    end

endmodule
