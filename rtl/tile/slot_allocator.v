// Slot allocator

module slot_allocator (
    input  wire         clk,
    input  wire         rst,

    // line from the input register
    input  wire         line_valid,
    input  wire         line_stash,
    input  wire [31:0]  line_handle,
    input  wire [511:0] line_data,

    // placement inputs
    input  wire [7:0]   read_busy,
    input  wire         descriptor_room,

    // allocation register
    output reg          alloc_scratch,
    output reg          alloc_l2,
    output reg  [7:0]   alloc_bank,
    output reg  [7:0]   alloc_index,
    output reg  [31:0]  alloc_handle,
    output reg  [511:0] alloc_data,

    // descriptor delivery
    input  wire         delivered_valid,
    input  wire [7:0]   delivered_slot,

    // release check, result in the next cycle
    input  wire         check_valid,
    input  wire [7:0]   check_slot,
    output wire         check_hit,

    // release applied
    input  wire         free_valid,
    input  wire [7:0]   free_slot,

    output wire         busy
);

    // Free map bit {bank, row} stands for slot {row, bank}. It is set while
    // the slot is free and not held as its bank's pre-granted slot.
    reg  [255:0] free_map;
    reg  [255:0] delivered_map;
    reg  [3:0]   pregrant_valid;
    reg  [23:0]  pregrant_row;
    reg  [5:0]   scratch_row;
    reg  [255:0] take_mask;
    reg  [255:0] release_mask;
    reg  [15:0]  check_row;
    reg  [3:0]   check_column;

    wire [3:0]   search_found;
    wire [23:0]  search_row;
    wire [255:0] search_select;
    wire [3:0]   scratch_usable;
    wire [3:0]   scratch_choice;
    wire [1:0]   scratch_bank;
    wire [3:0]   consume;
    wire         place_scratch;
    wire         place_l2;
    wire [3:0]   way_choice;
    wire [1:0]   l2_way;
    wire [7:0]   free_position;

    integer position;
    integer quarter;
    integer choice_quarter;
    integer map_bit;

    // search each bank quarter a cycle ahead of its grant
    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : gen_quarter
            slot_search u_search (
                .free_rows  (free_map[bank*64 +: 64]),
                .found      (search_found[bank]),
                .row        (search_row[bank*6 +: 6]),
                .row_select (search_select[bank*64 +: 64])
            );
        end
    endgenerate

    // scratchpad when a pre-granted slot sits in a bank no read takes
    assign scratch_usable = pregrant_valid & ~read_busy[3:0];
    assign place_scratch = line_valid & line_stash & descriptor_room & (|scratch_usable);
    assign place_l2 = line_valid & ~place_scratch;

    // scratchpad bank, rotating over the usable ones
    rotating_chooser u_bank_chooser (
        .clk        (clk),
        .rst        (rst),
        .candidates (scratch_usable),
        .advance    (place_scratch),
        .choice     (scratch_choice)
    );

    assign consume = place_scratch ? scratch_choice : 4'b0000;
    assign scratch_bank = {scratch_choice[3] | scratch_choice[2], scratch_choice[3] | scratch_choice[1]};

    always @* begin
        scratch_row = 6'd0;
        for (choice_quarter = 0; choice_quarter < 4; choice_quarter = choice_quarter + 1)
            scratch_row = scratch_row | (pregrant_row[choice_quarter*6 +: 6] & {6{scratch_choice[choice_quarter]}});
    end

    // L2 way, rotating over the ways no read takes
    rotating_chooser u_way_chooser (
        .clk        (clk),
        .rst        (rst),
        .candidates (~read_busy[7:4]),
        .advance    (place_l2),
        .choice     (way_choice)
    );

    assign l2_way = {way_choice[3] | way_choice[2], way_choice[3] | way_choice[1]};

    // allocation register
    always @(posedge clk) begin
        if (rst) begin
            alloc_scratch <= 1'b0;
            alloc_l2 <= 1'b0;
            alloc_bank <= 8'd0;
        end else begin
            alloc_scratch <= place_scratch;
            alloc_l2 <= place_l2;
            alloc_bank <= {way_choice & {4{place_l2}}, consume};
        end
    end

    always @(posedge clk) begin
        alloc_index <= place_scratch ? {scratch_row, scratch_bank} : {line_handle[7:2], l2_way};
        alloc_handle <= line_handle;
        alloc_data <= line_data;
    end

    // A granted bank refills in the next cycle, so the free map update never
    // waits for the placement decision.
    always @(posedge clk) begin
        if (rst)
            pregrant_valid <= 4'b0000;
        else
            pregrant_valid <= (pregrant_valid & ~consume) | (~pregrant_valid & search_found);
    end

    always @(posedge clk) begin
        for (quarter = 0; quarter < 4; quarter = quarter + 1)
            if (!pregrant_valid[quarter])
                pregrant_row[quarter*6 +: 6] <= search_row[quarter*6 +: 6];
    end

    // take the searched rows and return the released slot
    assign free_position = {free_slot[1:0], free_slot[7:2]};

    always @* begin
        for (map_bit = 0; map_bit < 256; map_bit = map_bit + 1) begin
            take_mask[map_bit] = ~pregrant_valid[map_bit / 64] & search_select[map_bit];
            release_mask[map_bit] = free_valid & (free_position == map_bit[7:0]);
        end
    end

    always @(posedge clk) begin
        if (rst)
            free_map <= {256{1'b1}};
        else
            free_map <= (free_map & ~take_mask) | release_mask;
    end

    // A release passes only for a delivered slot. The map is read in two
    // steps to keep the lookup short: the row of sixteen slots in the
    // arrival cycle, the slot within it in the next.
    always @(posedge clk) begin
        check_row <= delivered_map[check_slot[7:4]*16 +: 16];
        check_column <= check_slot[3:0];
    end

    assign check_hit = check_row[check_column];

    // Clearing the bit in the arrival cycle catches a second release of the
    // slot in the next cycle. The clear does not wait for the lookup,
    // because clearing a bit that is low changes nothing.
    always @(posedge clk) begin
        if (rst)
            delivered_map <= {256{1'b0}};
        else
            for (position = 0; position < 256; position = position + 1)
                if (delivered_valid && delivered_slot == position[7:0])
                    delivered_map[position] <= 1'b1;
                else if (check_valid && check_slot == position[7:0])
                    delivered_map[position] <= 1'b0;
    end

    assign busy = alloc_scratch | alloc_l2;

    // The checks wait for the first reset, because the top's simulation
    // starts the tile from a random state. Nothing else reads reset_seen,
    // so synthesis removes it.
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (rst)
            reset_seen <= 1'b1;
    end

    // a released slot is neither free nor delivered
    always @(posedge clk) begin
        if (reset_seen && !rst) begin
            assert (!(free_valid && free_map[free_position]));
            assert (!(free_valid && delivered_map[free_slot]));
            assert (!(delivered_valid && free_map[{delivered_slot[1:0], delivered_slot[7:2]}]));
        end
    end

endmodule
