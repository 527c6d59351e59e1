// Lowest free row of one scratchpad bank

module slot_search (
    input  wire [63:0] free_rows,
    output wire        found,
    output wire [5:0]  row,
    output wire [63:0] row_select
);

    reg  [7:0]  group_any;
    reg  [23:0] group_low;
    reg  [63:0] group_first;
    wire [7:0]  first_group;

    integer group;

    // search eight groups of eight rows side by side
    always @* begin
        for (group = 0; group < 8; group = group + 1) begin
            group_any[group] = |free_rows[group*8 +: 8];
            group_first[group*8 +: 8] = first_of_eight(free_rows[group*8 +: 8]);
            group_low[group*3 +: 3] = encode_eight(group_first[group*8 +: 8]);
        end
    end

    // pick the first group that has a free row
    assign first_group = first_of_eight(group_any);
    assign found = |group_any;
    assign row = {encode_eight(first_group), group_low[encode_eight(first_group)*3 +: 3]};

    // the same row as a one-hot select
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin : gen_select
            assign row_select[bit_index] = first_group[bit_index / 8] & group_first[bit_index];
        end
    endgenerate

    function [7:0] first_of_eight;
        input [7:0] bits;
        begin
            first_of_eight = bits & ~{bits[6:0], 1'b0} & ~{bits[5:0], 2'b0} & ~{bits[4:0], 3'b0} & ~{bits[3:0], 4'b0} & ~{bits[2:0], 5'b0} & ~{bits[1:0], 6'b0} & ~{bits[0], 7'b0};
        end
    endfunction

    function [2:0] encode_eight;
        input [7:0] one_hot;
        begin
            encode_eight = {|one_hot[7:4], |{one_hot[7:6], one_hot[3:2]}, |{one_hot[7], one_hot[5], one_hot[3], one_hot[1]}};
        end
    endfunction

endmodule
