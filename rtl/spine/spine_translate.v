// Handle translation

module spine_translate #(
    parameter TILES = 8
) (
    input  wire         clk,
    input  wire         reset,

    // descriptor write and read back
    input  wire         table_write,
    input  wire [3:0]   table_index,
    input  wire [31:0]  table_match_in,
    input  wire [31:0]  table_mask_in,
    input  wire [4:0]   table_ctrl_in,
    output wire [31:0]  table_match_out,
    output wire [31:0]  table_mask_out,
    output wire [4:0]   table_ctrl_out,

    // handle at the distributor's pins, and the line from the port register
    input  wire [31:0]  port_handle,
    input  wire         line_valid,
    input  wire [31:0]  line_handle,
    input  wire [511:0] line_data,

    // translated line
    output reg  [7:0]   route_tile,
    output reg          route_stash,
    output reg  [31:0]  route_handle,
    output reg  [511:0] route_data,
    output reg          drop_valid
);

    localparam [7:0] BUILT = 8'hff >> (8 - TILES);

    reg  [16*32-1:0] match_table;
    reg  [16*32-1:0] mask_table;
    reg  [16*5-1:0]  ctrl_table;
    reg  [16*8-1:0]  tile_table;
    reg  [7:0]       written_tile;
    wire [15:0]      hit;
    reg  [15:0]      hit_register;
    reg  [16*9-1:0]  leaf_register;
    wire [16*9-1:0]  leaf_pick;
    wire [7:0]       node_found_1;
    wire [8*9-1:0]   node_pick_1;
    wire [3:0]       node_found_2;
    wire [4*9-1:0]   node_pick_2;
    wire [1:0]       node_found_3;
    wire [2*9-1:0]   node_pick_3;
    wire [8:0]       winner_pick;
    wire [7:0]       winner_tile;
    wire             winner_stash;
    genvar           index;
    integer          entry;

    // decode the core field into a tile select
    // A core at or above TILES gives an empty select, so a line that picks it is dropped.
    always @(*) begin
        written_tile = 8'd0;
        written_tile[table_ctrl_in[4:2]] = 1'b1;
        written_tile = written_tile & BUILT;
    end

    // descriptor table, cleared by the core reset
    // Fields are written at constant offsets, because the mutant runs
    // simulate this module as Yosys writes it, and Verilator misreads the
    // part-select that Yosys writes for a run-time offset.
    always @(posedge clk) begin
        if (reset) begin
            match_table <= {16*32{1'b0}};
            mask_table <= {16*32{1'b0}};
            ctrl_table <= {16*5{1'b0}};
            tile_table <= {16*8{1'b0}};
        end else if (table_write) begin
            for (entry = 0; entry < 16; entry = entry + 1)
                if (table_index == entry) begin
                    match_table[entry*32 +: 32] <= table_match_in;
                    mask_table[entry*32 +: 32] <= table_mask_in;
                    ctrl_table[entry*5 +: 5] <= table_ctrl_in;
                    tile_table[entry*8 +: 8] <= written_tile;
                end
        end
    end

    assign table_match_out = match_table[table_index*32 +: 32];
    assign table_mask_out = mask_table[table_index*32 +: 32];
    assign table_ctrl_out = ctrl_table[table_index*5 +: 5];

    // match every enabled descriptor
    // The compare runs on the handle at the pins, beside the port register, because
    // compare and priority together do not fit one cycle. The hit register is loaded
    // every cycle and is read only when line_valid shows that the port register took the
    // same handle.
    for (index = 0; index < 16; index = index + 1) begin : g_entry
        assign hit[index] = ctrl_table[index*5] & ~|((port_handle ^ match_table[index*32 +: 32]) & mask_table[index*32 +: 32]);
        assign leaf_pick[index*9 +: 9] = {ctrl_table[index*5+1], tile_table[index*8 +: 8]};
    end

    // Match register, beside the port register. The picks are taken with the hits,
    // so that a descriptor written between the two edges never mixes its old match
    // with its new core.
    always @(posedge clk) begin
        hit_register <= hit;
        leaf_register <= leaf_pick;
    end

    // keep the lowest-numbered hit
    // A balanced tree of 2:1 picks keeps the priority at four mux levels instead of a
    // sixteen-entry chain.
    for (index = 0; index < 8; index = index + 1) begin : g_level1
        assign node_found_1[index] = hit_register[2*index] | hit_register[2*index+1];
        assign node_pick_1[index*9 +: 9] = hit_register[2*index] ? leaf_register[2*index*9 +: 9] : leaf_register[(2*index+1)*9 +: 9];
    end

    for (index = 0; index < 4; index = index + 1) begin : g_level2
        assign node_found_2[index] = node_found_1[2*index] | node_found_1[2*index+1];
        assign node_pick_2[index*9 +: 9] = node_found_1[2*index] ? node_pick_1[2*index*9 +: 9] : node_pick_1[(2*index+1)*9 +: 9];
    end

    for (index = 0; index < 2; index = index + 1) begin : g_level3
        assign node_found_3[index] = node_found_2[2*index] | node_found_2[2*index+1];
        assign node_pick_3[index*9 +: 9] = node_found_2[2*index] ? node_pick_2[2*index*9 +: 9] : node_pick_2[(2*index+1)*9 +: 9];
    end

    assign winner_pick = node_found_3[0] ? node_pick_3[8:0] : node_pick_3[17:9];
    assign winner_tile = {8{node_found_3[0] | node_found_3[1]}} & winner_pick[7:0];
    assign winner_stash = winner_pick[8];

    // translation register
    always @(posedge clk) begin
        if (reset) begin
            route_tile <= 8'd0;
            drop_valid <= 1'b0;
        end else begin
            route_tile <= {8{line_valid}} & winner_tile;
            drop_valid <= line_valid & ~|winner_tile;
        end
    end

    // The data enable is the port valid alone, so that the 512 enables never wait for the match.
    always @(posedge clk) begin
        if (line_valid) begin
            route_stash <= winner_stash;
            route_handle <= line_handle;
            route_data <= line_data;
        end
    end

endmodule
