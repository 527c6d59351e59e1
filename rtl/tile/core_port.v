// Core read port

module core_port (
    input  wire         clk,
    input  wire         rst,
    input  wire         core_up,
    input  wire         sleep_request,

    // read requests
    input  wire         core_rd_valid,
    output reg          core_rd_ready,
    input  wire         core_rd_array,
    input  wire [7:0]   core_rd_index,

    // bank issue
    input  wire [7:0]   egress_next_bank,
    output wire [7:0]   core_next_bank,
    output reg  [7:0]   issue_bank,
    output reg  [5:0]   issue_row,

    // responses
    input  wire         read_valid,
    input  wire [511:0] read_data,
    output wire         core_rsp_valid,
    input  wire         core_rsp_ready,
    output wire [511:0] core_rsp_data,

    // reads not yet at their bank
    output wire [2:0]   prebank_reads,
    output wire         bank_read,

    output wire         busy
);

    // Reads accepted and not yet seen leaving the response FIFO. The FIFO
    // holds all of them, so this count also bounds the waiting reads.
    localparam [2:0] CREDITS = 3'd6;

    reg         request_valid;
    reg  [8:0]  request;
    reg  [83:0] wait_entry;
    reg  [2:0]  wait_count;
    reg         waiting;
    reg  [83:0] wait_written;
    reg  [83:0] wait_next;
    reg  [2:0]  outstanding;
    reg         response_taken;

    wire [7:0]  request_bank;
    wire [13:0] request_entry;
    wire [5:0]  candidate_row;
    wire        issue;
    wire        wait_pop;
    wire        wait_push;
    wire [2:0]  wait_count_up;
    wire [2:0]  wait_count_down;
    wire [2:0]  wait_count_next;
    wire [2:0]  outstanding_next;

    integer entry;

    // request register
    always @(posedge clk) begin
        if (rst)
            request_valid <= 1'b0;
        else
            request_valid <= core_rd_valid & core_rd_ready;
    end

    always @(posedge clk) begin
        request <= {core_rd_array, core_rd_index};
    end

    // Waiting reads keep their bank one-hot, so the oldest read's bank
    // reaches the allocator through a single mux.
    assign request_bank = request_valid ? (8'd1 << {request[8], request[1:0]}) : 8'd0;
    assign request_entry = {request[7:2], request_bank};
    assign core_next_bank = waiting ? wait_entry[7:0] : request_bank;
    assign candidate_row = waiting ? wait_entry[13:8] : request[7:2];

    // oldest read goes first; it waits while the egress read takes its bank
    assign issue = (|core_next_bank) & ~(|(core_next_bank & egress_next_bank));

    // core issue register
    always @(posedge clk) begin
        if (rst)
            issue_bank <= 8'd0;
        else
            issue_bank <= issue ? core_next_bank : 8'd0;
    end

    always @(posedge clk) begin
        issue_row <= candidate_row;
    end

    // Wait queue, oldest entry at the bottom. A new read is written above
    // the last entry before the pop shifts the queue, so the late issue
    // decision only drives the final shift.
    assign wait_pop = issue & waiting;
    assign wait_push = request_valid & (waiting | ~issue);
    assign wait_count_up = wait_count + 3'd1;
    assign wait_count_down = wait_count - 3'd1;
    assign wait_count_next = (wait_push && !wait_pop) ? wait_count_up : ((wait_pop && !wait_push) ? wait_count_down : wait_count);

    always @* begin
        wait_written = wait_entry;
        for (entry = 0; entry < 6; entry = entry + 1)
            if (request_valid && wait_count == entry[2:0])
                wait_written[entry*14 +: 14] = request_entry;
        wait_next = wait_pop ? {14'd0, wait_written[83:14]} : wait_written;
    end

    always @(posedge clk) begin
        wait_entry <= wait_next;
    end

    always @(posedge clk) begin
        if (rst) begin
            wait_count <= 3'd0;
            waiting <= 1'b0;
        end else begin
            wait_count <= wait_count_next;
            waiting <= wait_push | (waiting & ~(wait_pop & (wait_count == 3'd1)));
        end
    end

    // Ready is registered, so it must leave room for the read that may be
    // accepted in the cycle it falls.
    assign outstanding_next = outstanding + {2'b00, request_valid} - {2'b00, response_taken};

    always @(posedge clk) begin
        if (rst) begin
            outstanding <= 3'd0;
            response_taken <= 1'b0;
            core_rd_ready <= 1'b0;
        end else begin
            outstanding <= outstanding_next;
            response_taken <= core_rsp_valid & core_rsp_ready;
            core_rd_ready <= core_up & ~sleep_request & ((outstanding_next + {2'b00, core_rd_ready}) < CREDITS);
        end
    end

    // response FIFO
    registered_fifo #(
        .WIDTH (512),
        .DEPTH (6)
    ) u_response_fifo (
        .clk       (clk),
        .rst       (rst),
        .push      (read_valid),
        .push_data (read_data),
        .pop_ready (core_rsp_ready),
        .out_valid (core_rsp_valid),
        .out_data  (core_rsp_data)
    );

    assign prebank_reads = {2'b00, request_valid} + wait_count;
    assign bank_read = |issue_bank;
    assign busy = request_valid | (outstanding != 3'd0);

    // The checks wait for the first reset, because the top's simulation
    // starts the tile from a random state. Nothing else reads reset_seen,
    // so synthesis removes it.
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (rst)
            reset_seen <= 1'b1;
    end

    // wait queue bounded by the credits
    always @(posedge clk) begin
        if (reset_seen && !rst)
            assert (!(request_valid && wait_count == CREDITS));
    end

endmodule
