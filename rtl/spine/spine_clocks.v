// Cluster clock roots

module spine_clocks (
    input  wire       pll_clk,
    input  wire       apb_clk,
    input  wire       test_clk,
    input  wire       scan_mode,
    output wire       core_clk,
    output wire       apb_clock,
    output wire       fwd_clk_south,
    output wire [7:0] fwd_clk_core
);

    // select the test clock in scan mode
    clock_mux u_core_clock_mux (
        .clk0    (pll_clk),
        .clk1    (test_clk),
        .select  (scan_mode),
        .clk_out (core_clk)
    );

    clock_mux u_apb_clock_mux (
        .clk0    (apb_clk),
        .clk1    (test_clk),
        .select  (scan_mode),
        .clk_out (apb_clock)
    );

    // forward the ungated spine clock
    clock_buffer u_fwd_south_buffer (
        .clk     (core_clk),
        .clk_out (fwd_clk_south)
    );

    clock_buffer u_fwd_core_buffer0 (
        .clk     (core_clk),
        .clk_out (fwd_clk_core[0])
    );

    clock_buffer u_fwd_core_buffer1 (
        .clk     (core_clk),
        .clk_out (fwd_clk_core[1])
    );

    clock_buffer u_fwd_core_buffer2 (
        .clk     (core_clk),
        .clk_out (fwd_clk_core[2])
    );

    clock_buffer u_fwd_core_buffer3 (
        .clk     (core_clk),
        .clk_out (fwd_clk_core[3])
    );

    clock_buffer u_fwd_core_buffer4 (
        .clk     (core_clk),
        .clk_out (fwd_clk_core[4])
    );

    clock_buffer u_fwd_core_buffer5 (
        .clk     (core_clk),
        .clk_out (fwd_clk_core[5])
    );

    clock_buffer u_fwd_core_buffer6 (
        .clk     (core_clk),
        .clk_out (fwd_clk_core[6])
    );

    clock_buffer u_fwd_core_buffer7 (
        .clk     (core_clk),
        .clk_out (fwd_clk_core[7])
    );

endmodule
