// Release check and pending queue

module release_control (
    input  wire        clk,
    input  wire        rst,
    input  wire        core_up,
    input  wire        sleep_request,

    // core pins
    input  wire        core_rel_valid,
    output reg         core_rel_ready,
    input  wire [7:0]  core_rel_slot,
    output reg         stat_rel_ignored,

    // check against the delivered map, result a cycle later
    output reg         check_valid,
    output reg  [7:0]  check_slot,
    input  wire        check_hit,

    // core reads ahead of their bank
    input  wire [2:0]  prebank_reads,
    input  wire        bank_read,

    // slot map read
    output wire        read_request,
    output wire [7:0]  read_slot,
    input  wire        read_grant,
    input  wire [31:0] read_handle,
    input  wire        read_queued,

    // apply register to the free map and the release queue
    input  wire        lane_room,
    output reg         apply_valid,
    output reg  [7:0]  apply_slot,
    output reg  [31:0] apply_handle,

    output wire        busy
);

    localparam [2:0] ENTRIES = 3'd4;

    // Each entry waits for the core reads that were ahead of their bank
    // when it arrived, counted down as reads reach a bank.
    reg  [3:0]   entry_valid;
    reg  [3:0]   entry_ignored;
    reg  [31:0]  entry_slot;
    reg  [11:0]  entry_wait;
    reg  [3:0]   entry_sent;
    reg  [3:0]   entry_loaded;
    reg  [127:0] entry_handle;
    reg  [1:0]   head;
    reg  [1:0]   tail;
    reg  [1:0]   read_pointer;
    reg          read_pending;
    reg  [1:0]   read_entry;
    reg          lookup_valid;
    reg  [1:0]   lookup_entry;

    wire [2:0]   head_wait;
    wire         head_loaded;
    wire         head_arriving;
    wire         head_done;
    wire [2:0]   count;
    wire [2:0]   count_bound;

    integer entry;
    integer load_entry;
    integer check_entry;

    // release input register and lookup stage
    always @(posedge clk) begin
        if (rst) begin
            check_valid <= 1'b0;
            lookup_valid <= 1'b0;
            stat_rel_ignored <= 1'b0;
        end else begin
            check_valid <= core_rel_valid & core_rel_ready;
            lookup_valid <= check_valid;
            stat_rel_ignored <= lookup_valid & ~check_hit;
        end
    end

    always @(posedge clk) begin
        check_slot <= core_rel_slot;
        lookup_entry <= tail;
    end

    // read the handle of the oldest entry not yet read
    assign read_request = entry_valid[read_pointer] & ~entry_sent[read_pointer];
    assign read_slot = entry_slot[read_pointer*8 +: 8];

    // retire the head once its reads are past and its handle is here
    assign head_wait = entry_wait[head*3 +: 3];
    assign head_loaded = entry_loaded[head];
    assign head_arriving = read_pending & (read_entry == head);
    assign head_done = entry_valid[head] & (head_wait == 3'd0) & (head_loaded | head_arriving) & lane_room;

    // apply register
    always @(posedge clk) begin
        if (rst)
            apply_valid <= 1'b0;
        else
            apply_valid <= head_done & ~entry_ignored[head];
    end

    always @(posedge clk) begin
        apply_slot <= entry_slot[head*8 +: 8];
        apply_handle <= head_loaded ? entry_handle[head*32 +: 32] : read_handle;
    end

    // Every checked release takes an entry, and a failed check marks it
    // ignored in the next cycle, which keeps the delivered map lookup off the
    // pointers. An ignored entry passes through the queue and retires
    // without effect. Its slot map read returns after the mark is written.
    always @(posedge clk) begin
        if (rst) begin
            entry_valid <= 4'd0;
            entry_sent <= 4'd0;
            entry_loaded <= 4'd0;
            entry_wait <= 12'd0;
            head <= 2'd0;
            tail <= 2'd0;
            read_pointer <= 2'd0;
            read_pending <= 1'b0;
        end else begin
            for (entry = 0; entry < 4; entry = entry + 1)
                if (entry_valid[entry] && bank_read && entry_wait[entry*3 +: 3] != 3'd0)
                    entry_wait[entry*3 +: 3] <= entry_wait[entry*3 +: 3] - 3'd1;
            if (read_pending)
                entry_loaded[read_entry] <= 1'b1;
            if (read_grant) begin
                entry_sent[read_pointer] <= 1'b1;
                read_pointer <= read_pointer + 2'd1;
            end
            read_pending <= read_grant;
            if (head_done) begin
                entry_valid[head] <= 1'b0;
                head <= head + 2'd1;
            end
            if (check_valid) begin
                entry_valid[tail] <= 1'b1;
                entry_sent[tail] <= 1'b0;
                entry_loaded[tail] <= 1'b0;
                for (entry = 0; entry < 4; entry = entry + 1)
                    if (tail == entry)
                        entry_wait[entry*3 +: 3] <= prebank_reads;
                tail <= tail + 2'd1;
            end
        end
    end

    // entry payloads
    // Fields are written at constant offsets, because the mutant runs
    // simulate this module as Yosys writes it, and Verilator misreads the
    // part-select that Yosys writes for a run-time offset.
    always @(posedge clk) begin
        read_entry <= read_pointer;
        for (load_entry = 0; load_entry < 4; load_entry = load_entry + 1)
            if (check_valid && tail == load_entry)
                entry_slot[load_entry*8 +: 8] <= check_slot;
        if (lookup_valid)
            entry_ignored[lookup_entry] <= ~check_hit;
        for (load_entry = 0; load_entry < 4; load_entry = load_entry + 1)
            if (read_pending && read_entry == load_entry)
                entry_handle[load_entry*32 +: 32] <= read_handle;
    end

    // Ready is registered, so it leaves room for the release that may be
    // accepted in the cycle it falls.
    assign count = {2'd0, entry_valid[0]} + {2'd0, entry_valid[1]} + {2'd0, entry_valid[2]} + {2'd0, entry_valid[3]};
    assign count_bound = count + {2'd0, check_valid} + {2'd0, core_rel_ready} - {2'd0, head_done};

    always @(posedge clk) begin
        if (rst)
            core_rel_ready <= 1'b0;
        else
            core_rel_ready <= core_up & ~sleep_request & (count_bound < ENTRIES);
    end

    assign busy = check_valid | lookup_valid | stat_rel_ignored | read_pending | (|entry_valid) | apply_valid;

    // The checks wait for the first reset, because the top's simulation
    // starts the tile from a random state. Nothing else reads reset_seen,
    // so synthesis removes it.
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (rst)
            reset_seen <= 1'b1;
    end

    // A release reaches the free map only after every core read accepted
    // before it has read its bank. The second check ties each countdown to
    // the reads still ahead of their bank.
    always @(posedge clk) begin
        if (reset_seen && !rst) begin
            assert (!(head_done && !entry_ignored[head] && head_wait != 3'd0));
            for (check_entry = 0; check_entry < 4; check_entry = check_entry + 1)
                assert (!(entry_valid[check_entry] && ({1'b0, entry_wait[check_entry*3 +: 3]} > ({1'b0, prebank_reads} + {3'd0, bank_read}))));
            assert (!(read_pending && !entry_ignored[read_entry] && !read_queued));
            assert (!(check_valid && entry_valid[tail]));
            assert (!(head_done && lookup_valid && lookup_entry == head));
        end
    end

endmodule
