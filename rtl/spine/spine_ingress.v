// Distributor port

module spine_ingress (
    input  wire         clk,
    input  wire         reset,
    input  wire         link_foot,
    input  wire         dist_valid,
    input  wire [511:0] dist_data,
    input  wire [31:0]  dist_handle,
    output wire         dist_ready,
    output reg          line_valid,
    output reg  [31:0]  line_handle,
    output reg  [511:0] line_data
);

    reg  ready;
    wire accept;

    // registered link-up as the ready
    always @(posedge clk) begin
        ready <= link_foot;
    end

    assign dist_ready = ready;
    assign accept = dist_valid & ready;

    // port register
    always @(posedge clk) begin
        if (reset) begin
            line_valid <= 1'b0;
        end else begin
            line_valid <= accept;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            line_handle <= dist_handle;
            line_data <= dist_data;
        end
    end

endmodule
