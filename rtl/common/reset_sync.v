// Reset synchronizer

module reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    input  wire scan_mode,
    output wire reset_out
);

    wire reset_n_synced;

    synchronizer u_sync (
        .clk      (clk),
        .data_in  (reset_n_in),
        .data_out (reset_n_synced)
    );

    // pass the reset port straight through in test mode
    assign reset_out = scan_mode ? ~reset_n_in : ~reset_n_synced;

endmodule
