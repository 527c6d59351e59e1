// Queue with registered head

module registered_fifo #(
    parameter WIDTH = 32,
    parameter DEPTH = 4
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop_ready,
    output reg              out_valid,
    output reg  [WIDTH-1:0] out_data
);

    // entries behind the head register
    localparam STORE = DEPTH - 1;

    reg  [STORE*WIDTH-1:0] store_data;
    reg  [STORE-1:0]       store_valid;
    reg  [STORE-1:0]       write_pointer;
    reg  [STORE-1:0]       read_pointer;
    reg  [WIDTH-1:0]       store_head;

    wire                   store_empty;
    wire                   out_load;
    wire [STORE-1:0]       push_slot;
    wire [STORE-1:0]       valid_if_held;
    wire [STORE-1:0]       valid_if_loaded;
    wire [STORE-1:0]       write_advanced;
    wire [STORE-1:0]       read_advanced;

    integer entry;
    integer write_entry;

    // The head register loads whenever it is empty or taken. Every next
    // state is prepared both ways, so pop_ready only selects between them.
    assign store_empty = ~|store_valid;
    assign out_load = ~out_valid | pop_ready;
    assign push_slot = write_pointer & {STORE{push}};
    assign write_advanced = {write_pointer[STORE-2:0], write_pointer[STORE-1]};
    assign read_advanced = {read_pointer[STORE-2:0], read_pointer[STORE-1]};
    assign valid_if_held = store_valid | push_slot;
    assign valid_if_loaded = store_empty ? store_valid : ((store_valid & ~read_pointer) | push_slot);

    // select the oldest stored entry
    always @* begin
        store_head = {WIDTH{1'b0}};
        for (entry = 0; entry < STORE; entry = entry + 1)
            store_head = store_head | (store_data[entry*WIDTH +: WIDTH] & {WIDTH{read_pointer[entry]}});
    end

    // Write every push at the write pointer, bypassed or not, to keep
    // pop_ready off the storage enables.
    always @(posedge clk) begin
        for (write_entry = 0; write_entry < STORE; write_entry = write_entry + 1)
            if (push_slot[write_entry])
                store_data[write_entry*WIDTH +: WIDTH] <= push_data;
    end

    // pointers and entry flags
    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            store_valid <= {STORE{1'b0}};
            write_pointer <= {{(STORE-1){1'b0}}, 1'b1};
            read_pointer <= {{(STORE-1){1'b0}}, 1'b1};
        end else if (out_load) begin
            out_valid <= push | ~store_empty;
            store_valid <= valid_if_loaded;
            write_pointer <= (push && !store_empty) ? write_advanced : write_pointer;
            read_pointer <= store_empty ? read_pointer : read_advanced;
        end else begin
            store_valid <= valid_if_held;
            write_pointer <= push ? write_advanced : write_pointer;
        end
    end

    // head register
    always @(posedge clk) begin
        if (out_load)
            out_data <= store_empty ? push_data : store_head;
    end

    // The checks wait for the first reset, because the top's simulation
    // starts the tile from a random state. Nothing else reads reset_seen,
    // so synthesis removes it.
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (rst)
            reset_seen <= 1'b1;
    end

    // check that the caller's credits prevent overflow
    always @(posedge clk) begin
        if (reset_seen && !rst)
            assert (!(|(store_valid & push_slot) && !(out_load && |(store_valid & read_pointer & push_slot))));
    end

endmodule
