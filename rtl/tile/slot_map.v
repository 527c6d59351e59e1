// Slot map

module slot_map (
    input  wire        clk,

    // allocation write, first on the port
    input  wire        alloc_write,
    input  wire [7:0]  alloc_slot,
    input  wire [31:0] alloc_handle,

    // release read in a cycle without allocation
    input  wire        read_request,
    input  wire [7:0]  read_slot,
    output wire        read_grant,
    output wire [31:0] read_handle,
    output wire        read_queued
);

    // state recorded at allocation
    localparam [1:0] SLOT_QUEUED = 2'b01;

    wire [33:0] read_word;

    assign read_grant = read_request & ~alloc_write;

    sram_256x34 u_sram (
        .clk        (clk),
        .enable     (alloc_write | read_request),
        .write      (alloc_write),
        .address    (alloc_write ? alloc_slot : read_slot),
        .write_data ({SLOT_QUEUED, alloc_handle}),
        .read_data  (read_word)
    );

    assign read_handle = read_word[31:0];
    assign read_queued = read_word[33:32] == SLOT_QUEUED;

endmodule
