// Wrapping event counter

module spine_event_counter #(
    parameter STEP_WIDTH = 1
) (
    input  wire                  clk,
    input  wire                  reset,
    input  wire [STEP_WIDTH-1:0] step,
    output wire [31:0]           value
);

    reg  [15:0] low;
    reg  [15:0] high;
    reg         carry;
    wire [16:0] low_sum;

    // add into the low half and carry into the high half a cycle later
    // The split keeps each adder at 16 bits for the core clock.
    assign low_sum = {1'b0, low} + {{(17-STEP_WIDTH){1'b0}}, step};

    always @(posedge clk) begin
        if (reset) begin
            low <= 16'd0;
            high <= 16'd0;
            carry <= 1'b0;
        end else begin
            low <= low_sum[15:0];
            carry <= low_sum[16];
            high <= high + {15'd0, carry};
        end
    end

    // include a carry still on its way
    assign value = {high + {15'd0, carry}, low};

endmodule
