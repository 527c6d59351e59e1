// Cluster PLL model

`timescale 1ns/1ps

module cluster_pll (
    input  wire       ref_clk,
    input  wire       enable,
    input  wire [3:0] multiply,
    output wire       clk_out,
    output wire       lock
);

    localparam LOCK_EDGES = 32;

    realtime  reference_edge;
    realtime  reference_period;
    reg       edge_seen;
    reg       running;
    reg       locked;
    reg [3:0] active_multiply;
    integer   steady_edges;
    integer   multiply_changes;
    integer   changes_seen;
    event     period_start;
    realtime  origin;
    realtime  spacing;
    integer   edges;
    integer   step;
    reg       oscillator;
    wire      settled;

    // start stopped
    initial begin
        reference_edge = 0.0;
        reference_period = 0.0;
        edge_seen = 1'b0;
        running = 1'b0;
        locked = 1'b0;
        active_multiply = 4'd0;
        steady_edges = 0;
        multiply_changes = 0;
        changes_seen = 0;
        oscillator = 1'b0;
    end

    // count multiplier changes
    always @(multiply)
        multiply_changes = multiply_changes + 1;

    // follow the reference while enabled
    always begin
        @(posedge ref_clk or negedge enable);
        if (enable === 1'b1) begin
            if (!edge_seen || multiply_changes != changes_seen || multiply != active_multiply) begin
                active_multiply = multiply;
                changes_seen = multiply_changes;
                steady_edges = 1;
            end else if (steady_edges < LOCK_EDGES) begin
                steady_edges = steady_edges + 1;
            end
            locked = steady_edges == LOCK_EDGES && active_multiply != 4'd0;

            if (edge_seen)
                reference_period = $realtime - reference_edge;
            running = edge_seen && active_multiply != 4'd0;
            reference_edge = $realtime;
            edge_seen = 1'b1;

            if (running)
                -> period_start;
        end else begin
            edge_seen = 1'b0;
            running = 1'b0;
            locked = 1'b0;
            steady_edges = 0;
        end
    end

    // Place each output edge at its own offset from the reference edge, so that rounding
    // to the time precision never accumulates from one edge to the next.
    always @(period_start) begin
        origin = $realtime;
        edges = 2 * active_multiply;
        spacing = reference_period / edges;
        oscillator = 1'b1;
        for (step = 1; step < edges; step = step + 1) begin
            // verilator lint_off ZERODLY
            #(origin + step * spacing - $realtime);
            // verilator lint_on ZERODLY
            oscillator = ~step[0];
        end
    end

    // hold outputs low while disabled or while the multiplier settles
    assign settled = multiply_changes == changes_seen && multiply == active_multiply;
    assign clk_out = oscillator & running & settled & enable;
    assign lock = locked & settled & enable;

endmodule
