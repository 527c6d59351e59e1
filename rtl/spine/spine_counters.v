// Core-domain event counters

module spine_counters (
    input  wire        clk,
    input  wire        reset,
    input  wire        line_accepted,
    input  wire        line_dropped,
    input  wire        read_missing,
    input  wire [7:0]  release_ignored,
    output wire [31:0] drop_count,
    output wire [31:0] miss_count,
    output wire [31:0] ignored_count,
    output wire [31:0] line_count
);

    reg [7:0] ignored_foot;
    reg [3:0] ignored_total;
    reg [3:0] ignored_sum;
    integer   tile;

    // count ignored releases over all tiles
    always @(posedge clk) begin
        if (reset) begin
            ignored_foot <= 8'd0;
        end else begin
            ignored_foot <= release_ignored;
        end
    end

    always @(*) begin
        ignored_total = 4'd0;
        for (tile = 0; tile < 8; tile = tile + 1) begin
            ignored_total = ignored_total + {3'd0, ignored_foot[tile]};
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            ignored_sum <= 4'd0;
        end else begin
            ignored_sum <= ignored_total;
        end
    end

    // wrapping counters
    spine_event_counter u_drop_counter (
        .clk   (clk),
        .reset (reset),
        .step  (line_dropped),
        .value (drop_count)
    );

    spine_event_counter u_miss_counter (
        .clk   (clk),
        .reset (reset),
        .step  (read_missing),
        .value (miss_count)
    );

    spine_event_counter #(
        .STEP_WIDTH (4)
    ) u_ignored_counter (
        .clk   (clk),
        .reset (reset),
        .step  (ignored_sum),
        .value (ignored_count)
    );

    spine_event_counter u_line_counter (
        .clk   (clk),
        .reset (reset),
        .step  (line_accepted),
        .value (line_count)
    );

endmodule
