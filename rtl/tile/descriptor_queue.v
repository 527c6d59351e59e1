// Descriptor ready queue

module descriptor_queue (
    input  wire        clk,
    input  wire        rst,

    // descriptor from the allocation register
    output wire        room,
    input  wire        push,
    input  wire [7:0]  push_slot,
    input  wire [31:0] push_handle,

    // core pins
    output wire        core_desc_valid,
    input  wire        core_desc_ready,
    output wire [7:0]  core_desc_slot,
    output wire [31:0] core_desc_handle,

    // descriptor taken by the core
    output reg         delivered_valid,
    output reg  [7:0]  delivered_slot,

    output wire        busy
);

    // Entries written and not yet seen taken. The placement decided in
    // this cycle is written a cycle later, so room leaves one entry for it.
    reg [4:0] reserved;

    always @(posedge clk) begin
        if (rst) begin
            reserved <= 5'd0;
            delivered_valid <= 1'b0;
        end else begin
            reserved <= reserved + {4'd0, push} - {4'd0, delivered_valid};
            delivered_valid <= core_desc_valid & core_desc_ready;
        end
    end

    always @(posedge clk) begin
        delivered_slot <= core_desc_slot;
    end

    assign room = reserved < 5'd15;
    assign busy = reserved != 5'd0;

    // sixteen entries including the output register
    registered_fifo #(
        .WIDTH (40),
        .DEPTH (16)
    ) u_fifo (
        .clk       (clk),
        .rst       (rst),
        .push      (push),
        .push_data ({push_slot, push_handle}),
        .pop_ready (core_desc_ready),
        .out_valid (core_desc_valid),
        .out_data  ({core_desc_slot, core_desc_handle})
    );

endmodule
