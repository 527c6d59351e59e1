// Clock gate model for the proofs

module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    reg latched;

    // Latch the enable while the clock is low, as the kit's cell does, so
    // the gated edge follows the enable set at the edge before it.
    always @*
        if (!clk)
            latched = enable | test_enable;

    assign gated_clk = clk & latched;

endmodule
