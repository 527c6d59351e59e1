// Rotating chooser

module rotating_chooser (
    input  wire       clk,
    input  wire       rst,
    input  wire [3:0] candidates,
    input  wire       advance,
    output wire [3:0] choice
);

    // candidates after the last choice
    reg  [3:0] after_last;
    wire [3:0] later;
    wire [3:0] later_first;
    wire [3:0] any_first;

    // Take the first candidate after the last choice, else the first of all.
    // Both picks are one-hot, so the result needs no adder or decoder.
    assign later = candidates & after_last;
    assign later_first = later & ~{later[2:0], 1'b0} & ~{later[1:0], 2'b00} & ~{later[0], 3'b000};
    assign any_first = candidates & ~{candidates[2:0], 1'b0} & ~{candidates[1:0], 2'b00} & ~{candidates[0], 3'b000};
    assign choice = (|later) ? later_first : any_first;

    // mark the positions above the choice
    always @(posedge clk) begin
        if (rst)
            after_last <= 4'b1111;
        else if (advance)
            after_last <= {choice[2:0], 1'b0} | {choice[1:0], 2'b00} | {choice[0], 3'b000};
    end

endmodule
