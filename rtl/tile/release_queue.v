// Release queue to lane 1

module release_queue (
    input  wire        clk,
    input  wire        rst,
    input  wire        push,
    input  wire [31:0] push_handle,
    output wire        room,

    // spine pins
    output wire        cmp_lane1_valid,
    input  wire        cmp_lane1_ready,
    output wire [31:0] cmp_lane1_handle,

    output wire        busy
);

    // entries held and not yet seen taken
    reg [2:0] held;
    reg       taken;

    always @(posedge clk) begin
        if (rst) begin
            held <= 3'd0;
            taken <= 1'b0;
        end else begin
            held <= held + {2'd0, push} - {2'd0, taken};
            taken <= cmp_lane1_valid & cmp_lane1_ready;
        end
    end

    // room for a push decided now, with the one in flight counted
    assign room = (held + {2'd0, push}) < 3'd4;
    assign busy = held != 3'd0;

    registered_fifo #(
        .WIDTH (32),
        .DEPTH (4)
    ) u_fifo (
        .clk       (clk),
        .rst       (rst),
        .push      (push),
        .push_data (push_handle),
        .pop_ready (cmp_lane1_ready),
        .out_valid (cmp_lane1_valid),
        .out_data  (cmp_lane1_handle)
    );

endmodule
